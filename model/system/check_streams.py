#!/usr/bin/env python3
# Check expected packet streams

import pathlib
import struct
import sys

# rules: frame start and end paired with equal numbers, numbers in sequence,
# full frames of the expected line count apart from cut frames, one embedded
# packet ahead of the first line carrying the frame number, and timestamps
# one frame period apart between live frames
folder = pathlib.Path(sys.argv[1])
lines_per_frame = int(sys.argv[2])

# A frame period is 2 (A + 15) lines of 3600 dec cycles. Cameras drift by up
# to 100 ppm and line lock moves a tick by a few samples, so allow 0.05 %.
FRAME_CYCLES = (lines_per_frame + 30) * 3600
TOLERANCE = FRAME_CYCLES // 2000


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
    steps = 0
    previous = None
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
            if open_frame is None or lines > 0 or embedded > 0 or size != 20:
                return False, f"embedded packet out of place in frame {open_frame}"
            if payload[0] != 0x02 or payload[10] | payload[11] << 8 != open_frame:
                return False, f"embedded packet of frame {open_frame} reads {payload.hex()}"
            embedded += 1
            live = (payload[1] >> 4) & 3 == 2
            timestamp = int.from_bytes(payload[16:20], "little")
            if live and previous is not None and previous[0] == (open_frame - 1) & 0xFFFF:
                step = (timestamp - previous[1]) & 0xFFFFFFFF
                if abs(step - FRAME_CYCLES) > TOLERANCE:
                    return False, f"frame {open_frame} timestamp {timestamp} is {step} cycles after frame {previous[0]}"
                steps += 1
            previous = (open_frame, timestamp) if live else None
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
    return frames > 0, f"{frames} frames, {steps} timestamp steps between live frames"


for channel in range(4):
    passed, note = check(channel)
    print(f"system_model_stream_vc{channel} {'pass' if passed else 'fail'} {note}")

# the same rules on a stream with a second frame start, on one that lacks its
# embedded packet, and on a copy of channel 0 with one timestamp byte changed
# in the middle, must fail
bad = folder / "vc9.pkt"
record = struct.pack("<BHHB", 0x00, 1, 0, 0)
bad.write_bytes(record + record)
passed, note = check(9)
print(f"system_model_stream_negative {'fail' if passed else 'pass'} doubled frame start: {note}")
line = struct.pack("<BHHB", 0x1E, 0, 2560, 0) + bytes(2560)
bad.write_bytes(record + line + struct.pack("<BHHB", 0x01, 1, 0, 0))
passed, note = check(9)
print(f"system_model_stream_embedded_negative {'fail' if passed else 'pass'} no embedded packet: {note}")

data = bytearray((folder / "vc0.pkt").read_bytes())
starts = []
offset = 0
while offset < len(data):
    kind, value, size, unpredictable = struct.unpack_from("<BHHB", data, offset)
    if kind == 0x12 and size == 20 and (data[offset + 7] >> 4) & 3 == 2:
        starts.append(offset + 6)
    offset += 6 + size
if len(starts) >= 3:
    data[starts[len(starts) // 2] + 18] ^= 0x01
    bad.write_bytes(bytes(data))
    passed, note = check(9)
    print(f"system_model_stream_timestamp_negative {'fail' if passed else 'pass'} timestamp byte 18 changed: {note}")
else:
    print(f"system_model_stream_timestamp_negative fail only {len(starts)} live frames to plant in")
bad.unlink()
