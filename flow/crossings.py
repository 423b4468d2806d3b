#!/usr/bin/env python3
# Clock crossing delays

import argparse
import collections
import copy
import json
import pathlib
import re
import sys

ASYNC_PORTS = {"LSR", "STOP", "RST"}
PINS = "<async>"

# Clocks made by one PLL from one VCO, each with its rising edge given as a
# fraction of the period after its reference's. Paths between them are
# synchronous and are bounded by the time from the launch edge to the next
# capture edge instead of being synchronized.
RELATED = {"sclk_90_a": ("sclk_a", 1 / 8), "sclk_90_b": ("sclk_b", 1 / 8)}
LOGIC = {"LUT4", "PFUMX", "L6MUX21", "CCU2C"}
CONE_DEPTH = 4

# Every held word of the design by the register that holds it, with its
# source and destination clocks. Each is bounded by two periods of its
# destination clock, and a held word found in the report that is not listed
# here, or listed and not found, fails the check.
HELD_WORDS = {
    "control.settings.lane[0].hold": ("clk_ref_27", "clk_dec"),
    "control.settings.lane[1].hold": ("clk_ref_27", "clk_byte"),
    "control.dec_stat.hold": ("clk_dec", "clk_ref_27"),
    "control.mem_stat.hold": ("clk_mem", "clk_ref_27"),
    "control.byte_stat.hold": ("clk_byte", "clk_ref_27"),
    "control.timestamp_stat.hold": ("clk_dec", "clk_ref_27"),
    "control.mem_test.hold": ("clk_mem", "clk_ref_27"),
    "control.adc_stat.hold": ("clk_dec", "clk_ref_27"),
}


def clock_name(event):
    name = event.split(" ", 1)[-1]
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def edge_time(event, period):
    """Time of a clock edge within its reference's period, or None if unrelated."""
    clock = clock_name(event)
    reference, shift = RELATED.get(clock, (clock, 0.0))
    time = shift * period + (period / 2 if event.startswith("negedge") else 0.0)
    return reference, time


def related_window(source_event, target_event, periods):
    """Launch-to-capture time of a path between two clocks of one VCO, or None."""
    source, target = clock_name(source_event), clock_name(target_event)
    if source not in RELATED and target not in RELATED:
        return None
    period = periods.get(source)
    if period is None or abs(periods.get(target, 0.0) - period) > 1e-3:
        return None
    source_reference, launch = edge_time(source_event, period)
    target_reference, capture = edge_time(target_event, period)
    if source_reference != target_reference:
        return None
    window = (capture - launch) % period
    return window if window > 1e-6 else period


class Netlist:
    """Flip-flops and logic of the synthesized netlist, indexed by net bit."""

    def __init__(self, design):
        top = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
        module = top[0] if top else next(iter(design["modules"].values()))
        self.cells = module["cells"]
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.loads[bit].append((name, port))

    def flop(self, name):
        cell = self.cells.get(name)
        return cell if cell and cell["type"] == "TRELLIS_FF" else None

    def bit(self, name, port):
        bits = self.cells[name]["connections"].get(port, ["0"])
        return bits[0]

    def driving_flop(self, bit):
        name, port = self.driver.get(bit, (None, None))
        return name if name and port == "Q" and self.flop(name) else None

    def enable_flops(self, name):
        """Flip-flops in the logic cone of a flop's clock enable."""
        cell = self.cells[name]
        if cell["parameters"].get("CEMUX", "").strip() != "CE":
            return set()
        return self.cone_flops(self.bit(name, "CE"))

    def cone_flops(self, bit):
        """Flip-flops reached from a net bit back through logic cells only."""
        found = set()
        frontier = [bit]
        for _ in range(CONE_DEPTH):
            following = []
            for bit in frontier:
                if isinstance(bit, str):
                    continue
                source, port = self.driver.get(bit, (None, None))
                if source is None:
                    continue
                if self.flop(source):
                    found.add(source)
                elif self.cells[source]["type"] in LOGIC:
                    for in_port, bits in self.cells[source]["connections"].items():
                        if self.cells[source].get("port_directions", {}).get(in_port) == "input":
                            following.extend(bits)
            frontier = following
        return found

    def first_stage(self, name):
        """A flop fed straight from another clock whose output goes only to free-running flops of its own clock."""
        clock = self.bit(name, "CLK")
        source = self.driving_flop(self.bit(name, "DI"))
        if source is None or self.bit(source, "CLK") == clock:
            return False
        if self.cells[name]["parameters"].get("CEMUX", "").strip() == "CE":
            return False
        loads = self.loads.get(self.bit(name, "Q"), [])
        return bool(loads) and all(
            port == "DI" and self.flop(load) and self.bit(load, "CLK") == clock
            and self.cells[load]["parameters"].get("CEMUX", "").strip() != "CE" for load, port in loads)

    def second_stage(self, name, from_clock):
        """A flop behind a first stage that samples from_clock."""
        stage = self.driving_flop(self.bit(name, "DI"))
        if stage is None or not self.first_stage(stage):
            return False
        source = self.driving_flop(self.bit(stage, "DI"))
        return self.bit(source, "CLK") == from_clock

    def registered_take(self, name, from_clock):
        """A free-running flop whose next state is computed from a second stage that samples from_clock.

        A round may be taken one cycle after the synchronized request, through
        one such flop, so that the load enables of a wide held word start from
        a flip-flop. Only one registered step is followed: the take itself
        must be computed from the second stage, not from another take.
        """
        if self.cells[name]["parameters"].get("CEMUX", "").strip() == "CE":
            return False
        return any(self.second_stage(f, from_clock) for f in self.cone_flops(self.bit(name, "DI")))

    def request_take(self, source, target_clock):
        """How a held word's source is loaded: 'synchronized', 'registered take' or None."""
        enables = self.enable_flops(source)
        if any(self.second_stage(f, target_clock) for f in enables):
            return "synchronized"
        if any(self.bit(f, "CLK") == self.bit(source, "CLK") and self.registered_take(f, target_clock)
               for f in enables):
            return "registered take"
        return None

    def held_word(self, source, target):
        """Target loads only on a synchronized answer, source only on a synchronized request."""
        source_clock = self.bit(source, "CLK")
        target_clock = self.bit(target, "CLK")
        answered = any(self.second_stage(f, source_clock) for f in self.enable_flops(target))
        requested = self.request_take(source, target_clock) is not None
        return answered and requested


def word_name(net):
    """Register of a net bit: the net name without its bit index."""
    return re.sub(r"\[\d+\]$", "", net)


def classify(netlist, report, periods=None):
    """Sort every crossing endpoint of a routed report, using the netlist that was placed."""
    worst = collections.defaultdict(lambda: (0.0, "", ""))
    unsynchronized = []
    related = {}
    counts = collections.Counter()
    held = {}
    for net in report["detailed_net_timings"]:
        source = clock_name(net["event"])
        for end in net["endpoints"]:
            target = clock_name(end["event"])
            if target == source:
                continue
            if PINS in (source, target):
                counts["pins"] += 1
                continue
            window = related_window(net["event"], end["event"], periods or {})
            if window is not None:
                counts["related"] += 1
                key = (source, target)
                delay = max(end["delay"])
                if key not in related or window - delay < related[key][1] - related[key][0]:
                    related[key] = (delay, window, net["net"])
                continue
            if end["port"] in ASYNC_PORTS:
                counts["asserts"] += 1
                continue
            cell = end["cell"]
            if not netlist.flop(cell):
                unsynchronized.append(f"{net['net']} -> {cell}.{end['port']} (not a flip-flop of the netlist)")
                continue
            driver = netlist.driving_flop(netlist.bit(cell, "DI"))
            if netlist.first_stage(cell):
                kind = "synchronizer"
            elif driver and netlist.held_word(driver, cell):
                kind = "held word"
            else:
                unsynchronized.append(f"{net['net']} -> {cell}.{end['port']}")
                continue
            counts[kind] += 1
            delay = max(end["delay"])
            key = (source, target)
            if delay > worst[key][0]:
                worst[key] = (delay, net["net"], kind)
            if kind == "held word":
                word = word_name(net["net"])
                endpoints, longest, _ = held.get(word, (0, 0.0, key))
                held[word] = (endpoints + 1, max(longest, delay), key)
    return worst, unsynchronized, counts, related, held


def held_rows(held, periods):
    """One row a listed held word, and the faults of the listing."""
    rows, faults = [], []
    for word, (source, target) in HELD_WORDS.items():
        if word not in held:
            faults.append(f"listed held word {word} not found")
            continue
        endpoints, delay, clocks = held[word]
        bound = 2 * periods.get(target, 0.0)
        rows.append(f"{source:<10} {target:<10} {delay:6.2f} {bound:7.2f}  {'held word':<12}  "
                    f"{word} ({endpoints} endpoint{'' if endpoints == 1 else 's'})")
        if clocks != (source, target):
            faults.append(f"held word {word} runs from {clocks[0]} to {clocks[1]}")
        elif delay > bound:
            faults.append(f"held word {word} {delay:.2f} ns over its bound of {bound:.2f} ns")
    for word in sorted(set(held) - set(HELD_WORDS)):
        faults.append(f"held word {word} is not listed")
    return rows, faults


def planted_cases(netlist, report):
    """Copies of the real netlist and report, each with one crossing made unsafe."""
    cases = []
    held = synchronized = None
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            if clock_name(end["event"]) == clock_name(net["event"]) or end["port"] != "M":
                continue
            cell = end["cell"]
            if not netlist.flop(cell):
                continue
            driver = netlist.driving_flop(netlist.bit(cell, "DI"))
            if held is None and driver and not netlist.first_stage(cell) and netlist.held_word(driver, cell):
                held = cell
            if synchronized is None and netlist.first_stage(cell):
                synchronized = cell

    # compute the registered take of a held word from the request before it is synchronized
    taken = None
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            cell = end["cell"]
            if taken or clock_name(end["event"]) == clock_name(net["event"]) or not netlist.flop(cell):
                continue
            driver = netlist.driving_flop(netlist.bit(cell, "DI"))
            if driver and netlist.held_word(driver, cell) and \
                    netlist.request_take(driver, netlist.bit(cell, "CLK")) == "registered take":
                taken = (cell, driver)
    if taken:
        cell, driver = taken
        target_clock = netlist.bit(cell, "CLK")
        cells = copy.deepcopy(netlist.cells)
        for take in netlist.enable_flops(driver):
            if not netlist.registered_take(take, target_clock):
                continue
            request = None
            for flop in netlist.cone_flops(netlist.bit(take, "DI")):
                if netlist.second_stage(flop, target_clock):
                    first = netlist.driving_flop(netlist.bit(flop, "DI"))
                    request = netlist.driving_flop(netlist.bit(first, "DI"))
            cells[take]["connections"]["DI"] = [10 ** 9 + 2]
            cells[f"planted_take_{take}"] = {
                "type": "LUT4", "parameters": {}, "port_directions": {"A": "input", "Z": "output"},
                "connections": {"A": [netlist.bit(request, "Q")], "Z": [10 ** 9 + 2]}}
        cases.append(("registered take computed from the unsynchronized request", cell, cells))

    # remove the load enable of a held word
    if held:
        cells = copy.deepcopy(netlist.cells)
        cells[held]["parameters"]["CEMUX"] = "1 "
        cases.append(("held word loaded on every cycle", held, cells))

    # tap the first synchronizer stage with logic
    if synchronized:
        cells = copy.deepcopy(netlist.cells)
        cells["planted_tap"] = {"type": "LUT4", "parameters": {}, "port_directions": {"A": "input", "Z": "output"},
                                "connections": {"A": [netlist.bit(synchronized, "Q")], "Z": [10 ** 9]}}
        cases.append(("first stage that also drives logic", synchronized, cells))

    # feed a first stage through a gate of the other clock
    if synchronized:
        cells = copy.deepcopy(netlist.cells)
        bit = netlist.bit(synchronized, "DI")
        source, port = netlist.driver[bit]
        cells[source]["connections"][port] = [10 ** 9 + 1]
        cells["planted_gate"] = {"type": "LUT4", "parameters": {},
                                 "port_directions": {"A": "input", "Z": "output"},
                                 "connections": {"A": [10 ** 9 + 1], "Z": [bit]}}
        cases.append(("logic between the clocks ahead of a first stage", synchronized, cells))
    return cases


def self_test(netlist, report, periods):
    results = []
    if len(planted_cases(netlist, report)) < 4:
        return ["pnr-crossings-negative fail the report holds no held word behind a registered take, "
                "held word and synchronizer to plant faults on"]
    for label, cell, cells in planted_cases(netlist, report):
        planted = Netlist({"modules": {"top": {"attributes": {"top": 1}, "cells": cells}}})
        _, unsynchronized, _, _, _ = classify(planted, report)
        caught = any(f"-> {cell}." in line for line in unsynchronized)
        results.append(f"pnr-crossings-negative {'pass' if caught else 'fail'} {label} at {cell} "
                       f"{'refused' if caught else 'accepted'}")

    # take the timestamp word out of the report, and stretch a held word past its bound
    _, _, _, _, held = classify(netlist, report, periods)
    missing = {word: value for word, value in held.items() if word != "control.timestamp_stat.hold"}
    _, faults = held_rows(missing, periods)
    caught = any("control.timestamp_stat.hold not found" in fault for fault in faults)
    results.append(f"pnr-crossings-negative {'pass' if caught else 'fail'} the timestamp held word left out "
                   f"of the report {'refused' if caught else 'accepted'}")
    if held:
        word = sorted(held)[0]
        endpoints, _, clocks = held[word]
        slow_word = dict(held)
        slow_word[word] = (endpoints, 2 * periods.get(clocks[1], 0.0) + 0.5, clocks)
        _, faults = held_rows(slow_word, periods)
        caught = any(f"held word {word} " in fault and "over its bound" in fault for fault in faults)
        results.append(f"pnr-crossings-negative {'pass' if caught else 'fail'} held word {word} past two "
                       f"destination periods {'refused' if caught else 'accepted'}")
    else:
        results.append("pnr-crossings-negative fail the report holds no held word to stretch")

    # stretch one path between clocks of one VCO past its window
    slow = copy.deepcopy(report)
    stretched = None
    for net in slow["detailed_net_timings"]:
        for end in net["endpoints"]:
            window = related_window(net["event"], end["event"], periods)
            if stretched is None and window is not None and clock_name(net["event"]) != clock_name(end["event"]):
                end["delay"] = [window + 0.5]
                stretched = end["cell"]
    if stretched is None:
        results.append("pnr-crossings-negative fail the report holds no path between clocks of one VCO")
    else:
        _, _, _, related, _ = classify(netlist, slow, periods)
        caught = any(delay > window for delay, window, _ in related.values())
        results.append(f"pnr-crossings-negative {'pass' if caught else 'fail'} path between clocks of one VCO "
                       f"past its window at {stretched} {'refused' if caught else 'accepted'}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=pathlib.Path, help="routed timing report of nextpnr")
    parser.add_argument("netlist", type=pathlib.Path, help="synthesized netlist that was placed")
    parser.add_argument("--table", type=pathlib.Path)
    parser.add_argument("--self-test", action="store_true",
                        help="plant unsafe crossings in copies of the netlist and check that each is refused")
    args = parser.parse_args()

    try:
        report = json.loads(args.report.read_text())
        report["detailed_net_timings"]
        periods = {clock_name(net): 1000.0 / entry["constraint"]
                   for net, entry in report["fmax"].items()}
        netlist = Netlist(json.loads(args.netlist.read_text()))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"pnr-crossings fail unparsed input: {error}")
        return 1

    if args.self_test:
        lines = self_test(netlist, report, periods)
        print("\n".join(lines))
        return 0 if all(" pass " in line for line in lines) else 1

    print("crossings: sorting crossing endpoints by structure", file=sys.stderr)
    worst, unsynchronized, counts, related, held = classify(netlist, report, periods)

    # bound every synchronized crossing by the shorter of its two periods
    rows = []
    over = []
    for (source, target), (delay, name, kind) in sorted(worst.items()):
        bound = min(periods.get(source, float("inf")), periods.get(target, float("inf")))
        rows.append(f"{source:<10} {target:<10} {delay:6.2f} {bound:7.2f}  {kind:<12}  {name}")
        if delay > bound:
            over.append(f"{source}->{target} {delay:.2f} ns")
    # bound every path between related clocks by its launch-to-capture time
    for (source, target), (delay, window, name) in sorted(related.items()):
        rows.append(f"{source:<10} {target:<10} {delay:6.2f} {window:7.2f}  {'related':<12}  {name}")
        if delay > window:
            over.append(f"{source}->{target} {delay:.2f} ns")
    # list every held word and bound it by two destination periods
    word_rows, word_faults = held_rows(held, periods)
    rows += word_rows
    if args.table:
        args.table.write_text("from       to          worst   bound  kind          net\n" + "\n".join(rows) + "\n")
    print("\n".join(rows))

    if unsynchronized:
        print(f"pnr-crossings fail {len(unsynchronized)} crossing nets without a synchronizer, "
              f"first {unsynchronized[0]}")
        return 1
    if over:
        print(f"pnr-crossings fail over bound: {', '.join(over)}")
        return 1
    if word_faults:
        print(f"pnr-crossings fail {'; '.join(word_faults)}")
        return 1
    if not worst:
        print("pnr-crossings fail no crossing found in the report")
        return 1
    print(f"pnr-crossings pass {len(worst)} clock pairs within their bound, "
          f"{counts['synchronizer']} synchronizer and {counts['held word']} held-word endpoints "
          f"in {len(word_rows)} listed held words, "
          f"{counts['related']} endpoints between clocks of one VCO, "
          f"{counts['asserts']} asynchronous reset and stop inputs, {counts['pins']} pin paths left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
