#!/usr/bin/env python3
# Check expected packet streams

import pathlib
import struct
import sys

# rules: frame start and end paired with equal numbers, numbers in sequence,
# full frames of the expected line count apart from cut frames, one embedded
# packet ahead of the first line carrying the frame number
folder = pathlib.Path(sys.argv[1])
lines_per_frame = int(sys.argv[2])


def packets(path):
    data = path.read_bytes()
    offset = 0
    while offset < len(data):
        kind, value, size, unpredictable = struct.unpack_from("<BHHB", data, offset)
        payload = data[offset + 6:offset + 6 + size]
        offset += 6 + size
        yield kind, value, payload


def check(channel):
    path = folder / f"vc{channel}.pkt"
    if not path.exists():
        return False, "missing " + path.name
    frames = 0
    number = None
    open_frame = None
    lines = 0
    embedded = 0
    for kind, value, payload in packets(path):
        size = len(payload)
        if kind == 0x00:
            if open_frame is not None:
                return False, f"frame start inside frame {open_frame}"
            expected = 1 if number in (None, 65535) else number + 1
            if value != expected:
                return False, f"frame number {value} after {number}"
            number = open_frame = value
            lines = 0
            embedded = 0
        elif kind == 0x12:
            if open_frame is None or lines > 0 or embedded > 0 or size != 16:
                return False, f"embedded packet out of place in frame {open_frame}"
            if payload[0] != 0x01 or payload[10] | payload[11] << 8 != open_frame:
                return False, f"embedded packet of frame {open_frame} reads {payload.hex()}"
            embedded += 1
        elif kind == 0x1E:
            if open_frame is None or size != 2560:
                return False, "line outside a frame or of wrong size"
            if embedded != 1:
                return False, f"frame {open_frame} has no embedded packet before its first line"
            lines += 1
        elif kind == 0x01:
            if open_frame != value:
                return False, f"frame end {value} does not close {open_frame}"
            if lines > lines_per_frame:
                return False, f"frame {value} has {lines} lines"
            open_frame = None
            frames += 1
        elif kind != 0x08:
            return False, f"data type 0x{kind:02x}"
    return frames > 0, f"{frames} frames"


for channel in range(4):
    passed, note = check(channel)
    print(f"system_model_stream_vc{channel} {'pass' if passed else 'fail'} {note}")

# the same rules on a stream with a second frame start, and on one that
# lacks its embedded packet, must fail
bad = folder / "vc9.pkt"
record = struct.pack("<BHHB", 0x00, 1, 0, 0)
bad.write_bytes(record + record)
passed, note = check(9)
print(f"system_model_stream_negative {'fail' if passed else 'pass'} doubled frame start: {note}")
line = struct.pack("<BHHB", 0x1E, 0, 2560, 0) + bytes(2560)
bad.write_bytes(record + line + struct.pack("<BHHB", 0x01, 1, 0, 0))
passed, note = check(9)
bad.unlink()
print(f"system_model_stream_embedded_negative {'fail' if passed else 'pass'} no embedded packet: {note}")
