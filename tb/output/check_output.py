#!/usr/bin/env python3
# Output path checker

import argparse
import os
import sys

DELAY = 6
LIVE = 10 + DELAY
DEC_PS = 12346
LINE_PS = 3600 * DEC_PS
WHEEL_PERIOD = 3600
WHEEL_LAG = 16
BYTE_PS = 13468
PACKET_CYCLES = 672


def set_active_lines(active):
    """Field and frame sizes follow ACTIVE_LINES, which the log states."""
    global A, FIELD, SLOT, LINES
    A = active
    FIELD = A + 15
    SLOT = 2 * FIELD
    LINES = 2 * A


set_active_lines(8)
BLACK = [0x10801080] * 640

OP_BARE, OP_BLACK, OP_PATTERN, OP_BLEND, OP_COPY = range(5)


def pixel_y(field, line, x):
    value = x * 3 + line * 17
    if x >= 640:
        value += field * 29
    if (x // 16) % 3 == 0:
        value += field * 5
    if 320 <= x < 640:
        value += field * ((x // 8) % 5)
    return 16 + value % 220


def pixel_c(field, line, x):
    value = x * 7 + line * 11
    if x >= 320:
        value += field * 3
    return 16 + value % 225


def camera_line(field, active):
    if active < 0:
        return [16] * 1280, [128] * 1280
    return ([pixel_y(field, active, x) for x in range(1280)],
            [pixel_c(field, active, x) for x in range(1280)])


def words_of(ys, cs):
    return [cs[2 * p] | ys[2 * p] << 8 | cs[2 * p + 1] << 16 | ys[2 * p + 1] << 24
            for p in range(640)]


BARS = [(180, 128, 128), (168, 44, 136), (145, 147, 44), (133, 63, 52),
        (63, 193, 204), (51, 109, 212), (28, 212, 120), (16, 128, 128)]


def pattern_words(kind, line, number):
    words = []
    for p in range(640):
        x = 2 * p
        if kind == 0:
            y, cb, cr = BARS[x // 160]
            y0 = y1 = y
        elif kind == 1:
            y0 = 16 + 219 * x // 1279
            y1 = 16 + 219 * (x + 1) // 1279
            cb = cr = 128
        elif kind == 2:
            white = (x // 64 + line // 64 + number) % 2 == 0
            y0 = y1 = 235 if white else 16
            cb = cr = 128
        else:
            y0 = y1 = 128
            cb = cr = 128
        words.append(cb | y0 << 8 | cr << 16 | y1 << 24)
    return words


def blend_line(t, b, a, bp, ap, bob_only):
    """t, b, a, bp, ap are (Y list, C list)."""
    if bob_only:
        alpha = [256] * 1280
    else:
        d = [abs(a[0][x] - ap[0][x]) + abs(b[0][x] - bp[0][x]) for x in range(1280)]
        alpha = []
        for x in range(1280):
            level = max(d[max(0, x - 2):min(1279, x + 2) + 1])
            alpha.append(min(max((level - 8) * 16, 0), 256))
    ys, cs = [], []
    for x in range(1280):
        for source, out in ((0, ys), (1, cs)):
            bob = (a[source][x] + b[source][x] + 1) >> 1
            tv = t[source][x]
            out.append((256 * tv + (bob - tv) * alpha[x] + 128) >> 8)
    return words_of(ys, cs)


def make_tag(has_line, start, end, flag_start, flag_end, reason, number):
    return (has_line << 25 | start << 24 | end << 23 | flag_start << 22
            | flag_end << 21 | reason << 16 | number)


class Timer:
    """The frame timer, field writes and de-interlacer at tick level."""

    def __init__(self):
        self.lock_miss = 8
        self.sync_miss = 8
        self.run = self.tops = self.bottoms = 0
        self.phase_valid = self.confirmed = False
        self.miss = 0
        self.strays = self.stray_position = self.gaps = 0
        self.position = 0
        self.parity = 0
        self.previous_parity = 0
        self.good = self.previous_good = False
        self.m = 0xFFFF
        self.valid = [False] * 4
        self.index = [0] * 4
        self.store = [[None] * A for _ in range(4)]
        self.arrival = [[None] * A for _ in range(4)]
        self.tick_number = 0
        self.source = None
        self.slot = SLOT - 1
        self.active = False
        self.frame = {}
        self.number = 0
        self.locked = False
        self.relocks = 0
        self.flagged = 0
        self.local = {}
        self.skipped = False
        self.after_gap = set()
        self.wheel_running = False
        self.wheel_due = 0
        self.camera_locked = False
        self.store_ok = False
        self.bottom_present = False

    def flywheel(self, limit, cfg):
        """Flywheel steps that no camera tick before limit (dec cycles) can replace."""
        entries = []
        while self.wheel_running and self.wheel_due + WHEEL_LAG + 2 < limit:
            self.wheel_due += WHEEL_PERIOD
            if not self.locked:
                entries += self.slot_step(cfg, camera=False, advance=True, usable=False, accept=False)
        return entries

    def tick(self, kind, locked, field, active, store_ok, cfg, number=0, cycle=0):
        entries = []
        self.tick_number = number
        lock_miss = 0 if locked else min(self.lock_miss + 1, 8)
        sync_miss = min(self.sync_miss + 1, 8) if kind == 3 else 0
        self.lock_miss, self.sync_miss = lock_miss, sync_miss
        signal = lock_miss < 8 and sync_miss < 8

        broad = kind in (1, 2)
        vs_end = not broad and self.run >= 3
        marker = 0 if self.tops > self.bottoms else (1 if self.bottoms > self.tops else None)
        if broad:
            self.run = min(self.run + 1, 15)
            self.tops = min(self.tops + (kind == 1), 15)
            self.bottoms = min(self.bottoms + (kind == 2), 15)
        else:
            self.run = self.tops = self.bottoms = 0

        wrap = self.position == FIELD - 1
        old_parity, old_good = self.parity, self.good
        field_start = accept = False
        repeat = self.strays != 0 and self.stray_position == self.position + 1
        if not signal:
            self.phase_valid = self.confirmed = False
            self.miss = 0
            self.position = 0 if wrap else self.position + 1
        elif vs_end and self.phase_valid and self.confirmed and not wrap and not (repeat and self.strays == 2):
            self.strays = self.strays + 1 if repeat else 1
            self.position += 1
            self.stray_position = self.position
        elif vs_end and (not self.phase_valid or not wrap):
            self.phase_valid, self.confirmed, self.miss = True, False, 0
            self.position = 0
            self.parity = 1 if marker == 1 else 0
            field_start = True
        elif vs_end:
            field_start = True
            self.position = 0
            predicted = 1 - self.parity
            self.parity = predicted
            self.strays = self.gaps = 0
            if not self.confirmed:
                if marker is not None and marker == predicted:
                    self.confirmed = True
                elif marker is not None:
                    self.parity = marker
            elif marker is None or marker == predicted:
                self.miss = 0
            elif self.miss == 2:
                self.parity = marker
                self.miss = 0
                accept = True
            else:
                self.miss += 1
        else:
            self.position = 0 if wrap else self.position + 1
            if self.phase_valid and wrap:
                field_start = True
                self.parity = 1 - self.parity
                self.miss = 0
                if self.confirmed:
                    self.gaps += 1
                    self.confirmed = self.gaps < 3
        if not self.confirmed:
            self.strays = self.gaps = 0

        camera_locked = signal and self.confirmed
        writes = camera_locked and store_ok

        if not store_ok:
            self.m = 0xFFFF
        if store_ok and field_start and self.parity == 0:
            self.m = (self.m + 1) & 0xFFFF
        buffer = 2 * (self.m & 1) + self.parity

        if not self.phase_valid:
            self.good = self.previous_good = False
        elif field_start:
            self.previous_good = old_good
            self.previous_parity = old_parity
            self.good = writes
        else:
            self.good = self.good and writes

        if field_start:
            self.valid[buffer] = False
        if self.phase_valid and self.good and self.position == 10 + A:
            self.valid[buffer] = True
            self.index[buffer] = self.m
        if not writes:
            self.valid = [False] * 4

        # field write of this tick's line
        if self.phase_valid and writes and 10 <= self.position < 10 + A:
            self.store[buffer][self.position - 10] = camera_line(field, active)
            self.arrival[buffer][self.position - 10] = self.tick_number

        usable = (camera_locked and store_ok and self.phase_valid and self.position == LIVE
                  and self.parity == 1 and self.good
                  and self.previous_parity == 0 and self.previous_good)
        previous_bottom = 2 * (1 - (self.m & 1)) + 1
        self.bottom_present = (self.valid[previous_bottom]
                               and self.index[previous_bottom] == (self.m - 1) & 0xFFFF)
        self.camera_locked = camera_locked
        self.store_ok = store_ok

        # the slot takes this tick, the flywheel's place or nothing
        take = self.locked or usable or accept or not self.wheel_running
        merged = not take and self.wheel_running and self.wheel_due <= cycle
        entries += self.slot_step(cfg, camera=True, advance=take or merged, usable=usable, accept=accept)
        if take:
            self.wheel_running = True
            self.wheel_due = cycle + WHEEL_PERIOD
        elif merged:
            self.wheel_due += WHEEL_PERIOD
        return entries

    def slot_step(self, cfg, camera, advance, usable, accept):
        entries = []
        camera_locked, store_ok = self.camera_locked, self.store_ok
        bottom_present = self.bottom_present
        slot = 0 if self.slot == SLOT - 1 else self.slot + 1
        starting = live_start = closing = False
        if usable:
            closing = self.active
            slot = 0
            starting = live_start = True
        elif accept:
            closing = self.active
            slot = SLOT - LIVE - 1 if self.parity == 1 else FIELD - LIVE - 1
        elif not advance:
            slot = self.slot
        elif slot == 0:
            starting = True

        if closing and self.frame.get("sent"):
            entries.append((make_tag(0, 0, 1, 0, 1, 0x10, self.number), None, None, None))
        if closing:
            self.active = False
        if camera and (not camera_locked or not store_ok or accept):
            self.locked = False
        if starting and not live_start:
            self.locked = False

        if starting:
            send = cfg["valid"] and cfg["enable"]
            if send:
                self.number = 1 if self.number == 0xFFFF else self.number + 1
                if self.skipped:
                    self.after_gap.add(self.number)
                self.skipped = False
            else:
                self.skipped = True
            self.active = True
            self.frame = dict(sent=send, pattern=cfg["pattern"], kind=cfg["kind"],
                              live=live_start, broken=False, m=self.m,
                              bob=not bottom_present, end_reason=0)
            if send and not live_start and not cfg["pattern"]:
                self.flagged += 1
            if live_start:
                if not self.locked:
                    self.relocks += 1
                self.locked = True
        self.slot = slot

        # a broken live frame collects its reasons on every step
        broken = False
        if self.active:
            frame = self.frame
            broken = (not starting and frame["live"]
                      and (frame["broken"] or not camera_locked or not store_ok))
            if broken:
                frame["broken"] = True
                frame["end_reason"] |= (0 if store_ok else 2) | (0 if camera_locked else 1)

        if advance and self.active and slot < LINES:
            frame = self.frame
            flagged = not frame["live"] and not frame["pattern"]
            first, last = slot == 0, slot == LINES - 1
            reason = 0
            flag_end = last and broken and not frame["pattern"]
            if first and flagged:
                reason = (0 if store_ok else 2) | (1 if (not camera_locked or store_ok) else 0)
            elif flag_end:
                reason = frame["end_reason"]
            if frame["pattern"]:
                op = OP_PATTERN
            elif frame["live"] and not broken:
                op = OP_COPY if slot % 2 else OP_BLEND
            else:
                op = OP_BLACK
            tag = make_tag(1, int(first), int(last), int(first and flagged), int(flag_end),
                           reason, self.number)
            if frame["sent"]:
                self.source = None
                words = self.line_words(op, slot, frame)
                entries.append((tag, op, words, self.source))
            if last:
                self.active = False
        return entries

    def line_words(self, op, line, frame):
        if op == OP_BLACK:
            return BLACK
        if op == OP_PATTERN:
            return pattern_words(frame["kind"], line, self.number)
        pair = frame["m"] & 1
        k = line // 2
        top, bottom, previous = 2 * pair, 2 * pair + 1, 2 * (1 - pair) + 1
        if op == OP_COPY:
            self.source = self.local.get("b_arrival")
            return words_of(*self.local["b"])
        b = self.store[bottom][k]
        t = self.store[top][k]
        a = self.local.get("b") if k > 0 else b
        bp = self.store[previous][k] if not frame["bob"] else None
        ap = self.local.get("bp") if k > 0 else bp
        if b is None or t is None or a is None or (not frame["bob"] and (bp is None or ap is None)):
            return None
        self.local["b"] = b
        self.local["b_arrival"] = self.arrival[bottom][k]
        self.source = self.arrival[top][k]
        if not frame["bob"]:
            self.local["bp"] = bp
        return blend_line(t, b, a, bp, ap, frame["bob"])


def parse(path):
    ticks, released, summary, resets = [], [], None, []
    byte_resets = []
    window = None
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "A":
                set_active_lines(int(parts[1]))
            elif parts[0] == "T":
                values = [int(v) for v in parts[1:]]
                ticks.append(dict(n=values[0], kind=values[1], locked=values[2], field=values[3],
                                  active=values[4], store_ok=values[5],
                                  time=values[10] if len(values) > 10 else 0,
                                  cfg=dict(valid=values[6], enable=values[7],
                                           pattern=values[8], kind=values[9])))
            elif parts[0] == "E":
                tag = int(parts[2], 16)
                words = [int(w, 16) for w in parts[3:]] or None
                released.append((int(parts[1]), tag, words))
            elif parts[0] == "X":
                resets.append(int(parts[1]))
            elif parts[0] == "R":
                byte_resets.append(int(parts[1]))
            elif parts[0] == "S":
                summary = [int(v) for v in parts[1:]]
            elif parts[0] == "W":
                window = (int(parts[1]), int(parts[2]))
    return ticks, released, summary, resets, byte_resets, window


def describe(tag):
    return (f"line={tag >> 25 & 1} fs={tag >> 24 & 1} fe={tag >> 23 & 1} "
            f"flag={tag >> 22 & 1}{tag >> 21 & 1} reason={tag >> 16 & 31:#04x} n={tag & 0xFFFF}")


def run_checks(log, scenario, quiet=False):
    checks = []

    def check(name, ok, note):
        checks.append((name, ok, note))
        if not quiet:
            print(f"check_output: {name} {'pass' if ok else 'fail'} {note}")

    try:
        ticks, released, summary, resets, byte_resets, window = parse(log)
    except OSError as error:
        check(f"output-{scenario}-log", False, str(error))
        ticks, released, summary, resets, byte_resets, window = [], [], None, [], [], None

    if summary is None:
        check(f"output-{scenario}-run", False, "testbench did not finish")
    else:
        # replay the model, restarting at a reset
        timer = Timer()
        earlier_relocks = 0
        gaps = set()
        unpredictable = set()
        segments = [[]]
        for position, tick in enumerate(ticks):
            if resets and tick["n"] == resets[0]:
                resets.pop(0)
                earlier_relocks += timer.relocks
                gaps.update((len(segments) - 1, n) for n in timer.after_gap)
                timer = Timer()
                segments.append([])
            cycle = tick["time"] // DEC_PS
            entries = timer.flywheel(cycle, tick["cfg"])
            entries += timer.tick(tick["kind"], tick["locked"], tick["field"], tick["active"],
                                  bool(tick["store_ok"]), tick["cfg"], position, cycle)
            next_ok = ticks[position + 1]["store_ok"] if position + 1 < len(ticks) else 1
            for tag, op, words, source in entries:
                skip = op == OP_BLEND and not next_ok
                segments[-1].append((tag, None if skip else words, source))
        model_relocks = earlier_relocks + timer.relocks
        gaps.update((len(segments) - 1, n) for n in timer.after_gap)

        # group both sides into frames, a reset close starts a new segment
        def frames_of(entries_by_segment):
            frames = {}
            for segment, entries in enumerate(entries_by_segment):
                for entry in entries:
                    frames.setdefault((segment, entry[0] & 0xFFFF), []).append(entry)
            return frames

        rtl_segments = [[]]
        for cycle, tag, words in released:
            rtl_segments[-1].append((tag, words, cycle))
            if tag >> 25 == 0 and tag >> 16 & 31 == 0x04:
                rtl_segments.append([])
        if len(segments) > 1:
            check(f"output-{scenario}-reset-close", len(rtl_segments) == len(segments),
                  f"{len(rtl_segments) - 1} bare frame ends with reason 0x04 for "
                  f"{len(segments) - 1} resets")
        model_frames = frames_of(segments)
        rtl_frames = frames_of(rtl_segments)

        compared = skipped = 0
        first_bad = ""
        worst = None
        for key, rtl in sorted(rtl_frames.items()):
            end_reason = rtl[-1][0] >> 16 & 31 if rtl[-1][0] >> 23 & 1 else 0
            if end_reason & 0x0C or key not in model_frames:
                skipped += 1
                continue
            model = model_frames[key]
            complete = rtl[-1][0] >> 23 & 1
            if not complete:
                skipped += 1
                continue
            compared += 1
            problem = ""
            if len(rtl) != len(model):
                problem = f"{len(rtl)} entries, model {len(model)}"
            else:
                for position, ((got_tag, got_words, cycle), (tag, words, source)) in enumerate(zip(rtl, model)):
                    if source is not None:
                        # from the tick of the camera line to the end of its packet
                        latency = ((cycle + PACKET_CYCLES) * BYTE_PS - ticks[source]["time"]) / LINE_PS
                        if worst is None or latency > worst[0]:
                            worst = (latency, key, position)
                    if got_tag != tag:
                        problem = f"entry {position} got {describe(got_tag)}, expected {describe(tag)}"
                        break
                    if words is not None and got_words != words:
                        bad = next(w for w in range(640) if got_words[w] != words[w])
                        problem = (f"entry {position} word {bad} got {got_words[bad]:08x}, "
                                   f"expected {words[bad]:08x}")
                        break
            if problem and not first_bad:
                first_bad = f"frame {key}: {problem}"
        check(f"output-{scenario}-entries", not first_bad and compared >= 3,
              first_bad or f"{compared} frames match the model, {skipped} flagged or cut skipped")
        if worst is not None:
            check(f"output-{scenario}-latency", worst[0] < SLOT,
                  f"longest {worst[0]:.1f} of {SLOT} line periods, frame {worst[1][1]} line {worst[2]}")

        # frame structure and spacing
        damaged = {key for key, rtl in rtl_frames.items()
                   if rtl[-1][0] >> 23 & 1 and rtl[-1][0] >> 16 & 0x08}

        # a byte reset ends whatever frame the byte side had open, and a
        # disabled frame slot leaves a gap
        open_frame = None
        structure = ""
        last_start = None
        longest = 0
        segment = 0
        pending_resets = list(byte_resets)
        for cycle, tag, _ in released:
            while pending_resets and pending_resets[0] < cycle:
                pending_resets.pop(0)
                open_frame = last_start = None
            if tag >> 24 & 1:
                if open_frame is not None and not structure:
                    structure = f"frame start inside frame {open_frame}"
                open_frame = tag & 0xFFFF
                # a frame after one that overran or ran dry follows a stalled packet side
                after_damage = (segment, (open_frame - 1) & 0xFFFF) in damaged
                if last_start is not None and (segment, open_frame) not in gaps and not after_damage:
                    longest = max(longest, cycle - last_start)
                last_start = cycle
            if tag >> 25 == 0 and tag >> 16 & 31 == 0x04:
                # the first frame after a dec reset can be lost in the crossing handshake
                segment += 1
                last_start = None
            if tag >> 23 & 1:
                if open_frame != tag & 0xFFFF and not structure:
                    structure = f"frame end {tag & 0xFFFF} without its start"
                open_frame = None
        check(f"output-{scenario}-frames", not structure,
              structure or f"starts and ends paired, longest interval {longest} byte cycles")
        limit = (SLOT + 2) * 3300
        check(f"output-{scenario}-spacing", longest <= limit,
              f"longest frame start interval {longest} of {limit} byte cycles")

        # single glitches in the vertical interval, before the phase really
        # changes, must leave every frame unflagged
        if window is not None:
            times = [tick["time"] for tick in ticks if window[0] <= tick["field"] <= window[1]]
            flags = [(cycle, tag) for cycle, tag, _ in released
                     if times and times[0] <= cycle * BYTE_PS <= times[-1] and tag >> 21 & 3]
            check(f"output-{scenario}-glitch", bool(times) and not flags,
                  (f"{len(flags)} flagged entries, first {describe(flags[0][1])}" if flags else
                   f"no flag in fields {window[0]} to {window[1]}") if times else "window not in the log")

        relocks, flagged, overruns, underruns, gaps, unknowns, queue_peak = (summary + [0, 99])[:7]
        check(f"output-{scenario}-unknown", unknowns == 0,
              f"{unknowns} cycles with an unknown control output after reset")
        check(f"output-{scenario}-words", gaps == 0, f"{gaps} cycles without a word in a line")
        check(f"output-{scenario}-queue", queue_peak <= 5,
              f"command queue held at most {queue_peak} of 8, limit 5")
        if scenario in ("stall", "stall_long", "late"):
            check(f"output-{scenario}-counters", overruns > 0,
                  f"overrun {overruns}, underrun {underruns}")
        else:
            check(f"output-{scenario}-counters",
                  overruns == 0 and underruns == 0 and relocks == model_relocks,
                  f"relock {relocks} (model {model_relocks}), overrun {overruns}, underrun {underruns}")

    return checks


def corrupt(lines, kind):
    """One planted fault per check, applied to the log of a passing run."""
    out = list(lines)
    entries = [i for i, line in enumerate(out) if line.startswith("E ")]
    if kind == "entries":
        # change one word of a line in the middle of the run
        for i in entries[len(entries) // 2:]:
            parts = out[i].split()
            if len(parts) > 10:
                parts[10] = f"{int(parts[10], 16) ^ 1:08x}"
                out[i] = " ".join(parts) + "\n"
                break
    elif kind == "frames":
        # lose one frame end
        for i in entries[len(entries) // 2:]:
            if int(out[i].split()[2], 16) >> 23 & 1:
                del out[i]
                break
    elif kind == "spacing":
        # delay the second half of the run by half a frame
        for i in entries[len(entries) // 2:]:
            parts = out[i].split()
            parts[1] = str(int(parts[1]) + 80000)
            out[i] = " ".join(parts) + "\n"
    elif kind == "latency":
        # every entry ten line periods late
        for i in entries:
            parts = out[i].split()
            parts[1] = str(int(parts[1]) + 10 * 3300)
            out[i] = " ".join(parts) + "\n"
    elif kind == "words":
        out = [line if not line.startswith("S ") else
               " ".join(line.split()[:5] + ["1"]) + "\n" for line in out]
    elif kind == "counters":
        out = [line if not line.startswith("S ") else
               " ".join(line.split()[:3] + ["1"] + line.split()[4:]) + "\n" for line in out]
    elif kind == "unknown":
        out = [line if not line.startswith("S ") else
               " ".join(line.split()[:6] + ["1"]) + "\n" for line in out]
    elif kind == "queue":
        out = [line if not line.startswith("S ") else
               " ".join(line.split()[:7] + ["8"]) + "\n" for line in out]
    elif kind == "glitch":
        # flag the frame start nearest the middle of the glitch window
        window = next(line.split()[1:3] for line in out if line.startswith("W "))
        times = [int(line.split()[11]) for line in out
                 if line.startswith("T ") and int(window[0]) <= int(line.split()[4]) <= int(window[1])]
        middle = (times[0] + times[-1]) // 2
        starts = [i for i in entries if int(out[i].split()[2], 16) >> 24 & 1]
        i = min(starts, key=lambda i: abs(int(out[i].split()[1]) * BYTE_PS - middle))
        parts = out[i].split()
        parts[2] = f"{int(parts[2], 16) | 1 << 22 | 1 << 16:07x}"
        out[i] = " ".join(parts) + "\n"
    elif kind == "reset-close":
        out = [line for line in out
               if not (line.startswith("E ") and int(line.split()[2], 16) >> 16 & 0x3FF == 0x0A4)]
    return out


def self_test(log, reset_log, parity_log, workdir):
    results = []
    for kind, source, scenario in (("entries", log, "live"), ("latency", log, "live"),
                                   ("frames", log, "live"),
                                   ("spacing", log, "live"), ("words", log, "live"),
                                   ("counters", log, "live"), ("unknown", log, "live"),
                                   ("queue", log, "live"),
                                   ("reset-close", reset_log, "reset"),
                                   ("glitch", parity_log, "parity")):
        try:
            with open(source) as handle:
                lines = handle.readlines()
            planted_lines = corrupt(lines, kind)
        except (OSError, TypeError, StopIteration, ValueError, IndexError) as error:
            results.append((f"output-negative-{kind}", False, f"no fault planted: {error!r}"))
            continue
        planted = os.path.join(workdir, f"planted_{kind}.log")
        with open(planted, "w") as handle:
            handle.writelines(planted_lines)
        checks = run_checks(planted, scenario, quiet=True)
        caught = [name for name, ok, _ in checks if not ok and name.endswith(kind)]
        results.append((f"output-negative-{kind}", bool(caught),
                        "planted fault caught" if caught else "planted fault not caught"))
        print(f"check_output: planted {kind} fault {'caught' if caught else 'missed'}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--scenario", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--self-test", metavar="RESET_LOG")
    parser.add_argument("--parity-log")
    options = parser.parse_args()

    if options.self_test:
        checks = self_test(options.log, options.self_test, options.parity_log,
                           os.path.dirname(options.result) or ".")
    else:
        checks = run_checks(options.log, options.scenario)
    with open(options.result, "w") as handle:
        for name, ok, note in checks:
            handle.write(f"{name} {'pass' if ok else 'fail'} {note}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
