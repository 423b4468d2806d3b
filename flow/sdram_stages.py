#!/usr/bin/env python3
# SDRAM pin stage check

import argparse
import copy
import json
import re
import sys

PIN = re.compile(r"^io_sdram\.g_data\[(\d+)\]\.(data_reg|tristate_reg)$")


def drivers(cells):
    # net bit to the cell that drives it
    driven = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driven[bit] = name
    return driven


def check(module):
    # Every data and drive enable I/O register of a pin must take its D from
    # a flip-flop of its own pin's stages, and no stage may feed two pins
    cells = module["cells"]
    driven = drivers(cells)
    problems = []
    seen = {"data_reg": {}, "tristate_reg": {}}
    for name, cell in cells.items():
        match = PIN.match(name)
        if not match:
            continue
        pin, kind = match.groups()
        source = driven.get(cell["connections"]["DI"][0], "a constant or a port")
        if not source.startswith(f"io_sdram.g_data[{pin}]."):
            problems.append(f"{name} is fed by {source}")
        elif cells[source]["type"] != "TRELLIS_FF":
            problems.append(f"{name} is fed through {cells[source]['type']} {source}")
        seen[kind][pin] = source
    for kind, pins in seen.items():
        if len(pins) != 64:
            problems.append(f"{len(pins)} {kind} cells found, 64 expected")
        if len(set(pins.values())) != len(pins):
            problems.append(f"{kind} cells share a stage")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        module = json.load(open(args.netlist))["modules"]["kingsnake_top"]
    except (OSError, ValueError, KeyError) as error:
        print(f"synth-sdram-stages fail cannot read {args.netlist}: {error}")
        return 1

    if args.self_test:
        # Feed pin 62's drive enable from pin 26's stage, the merge that
        # synthesis once made, and expect a refusal
        planted = copy.deepcopy(module)
        source = planted["cells"]["io_sdram.g_data[26].tristate_reg"]["connections"]["DI"]
        planted["cells"]["io_sdram.g_data[62].tristate_reg"]["connections"]["DI"] = list(source)
        problems = check(planted)
        if problems:
            print(f"synth-sdram-stages-negative pass pin 62 fed from pin 26 refused: {problems[0]}")
            return 0
        print("synth-sdram-stages-negative fail pin 62 fed from pin 26 was accepted")
        return 1

    problems = check(module)
    if problems:
        print(f"synth-sdram-stages fail {len(problems)} problems, first: {problems[0]}")
        return 1
    print("synth-sdram-stages pass 64 data and 64 drive enable I/O registers, each fed by a flip-flop of its own pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
