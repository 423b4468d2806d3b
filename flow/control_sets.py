#!/usr/bin/env python3
# Flip-flop control sets of the mapped netlist.
#
# nextpnr places the eight flip-flops of an ECP5 logic tile only if they share
# one clock and one set/reset (LSR) net, so every LSR net claims whole tiles.
# A synchronous reset that only a few flip-flops use is folded into their LUTs
# by flow/synth.tcl. This check counts what is left: the flip-flops outside
# the pad files that sit in a synchronous clock and reset group smaller than
# the fold threshold, against a limit. The pad files keep their resets,
# because an I/O register shares its reset with the pad's other registers,
# and so do the synchronizers, whose first stage takes the other clock's bit
# with no logic in front of it.

import argparse
import collections
import copy
import json
import re
import sys

PAD_FILES = ("ks_csi_phy.sv", "ks_io_sdram.sv", "ks_io_adc.sv")
SYNC_STAGE = re.compile(r"\.stage\[")  # flip-flops of a ks_sync stage array
SMALL = 8   # groups below this size are small (the fold threshold of flow/synth.tcl)
LIMIT = 32  # small-group flip-flops allowed outside the pad files


def groups(module):
    # (clock net, LSR net, mode) -> list of flip-flop names
    found = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        conn = cell["connections"]
        lsr = tuple(conn.get("LSR", []))
        if lsr in ((), ("0",)):
            lsr = None
        mode = cell["parameters"].get("SRMODE", "LSR_OVER_CE") if lsr else None
        found[(tuple(conn["CLK"]), lsr, mode)].append(name)
    return found


def in_pad_file(cell, name=""):
    source = cell.get("attributes", {}).get("src", "")
    return any(pad in source for pad in PAD_FILES) or bool(SYNC_STAGE.search(name))


def check(module):
    found = groups(module)
    if not found:
        return None, "no flip-flop found"
    small = []
    for (clock, lsr, mode), names in found.items():
        if lsr is None or mode == "ASYNC" or len(names) >= SMALL:
            continue
        small += [n for n in names if not in_pad_file(module["cells"][n], n)]
    return found, small


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        module = json.load(open(args.netlist))["modules"]["kingsnake_top"]
    except (OSError, ValueError, KeyError) as error:
        print(f"synth-control-sets fail cannot read {args.netlist}: {error}")
        return 1

    if args.self_test:
        # Give 40 flip-flops of the decoder clock a synchronous reset net of
        # their own each, as synthesis made of every conditional clear before
        # the fold, and expect a refusal
        planted = copy.deepcopy(module)
        taken = 0
        next_bit = 1 + max(b for n in planted["netnames"].values() for b in n["bits"] if isinstance(b, int))
        for name, cell in planted["cells"].items():
            if cell["type"] != "TRELLIS_FF" or in_pad_file(cell, name):
                continue
            cell["connections"]["LSR"] = [next_bit]
            cell["parameters"]["SRMODE"] = "LSR_OVER_CE"
            next_bit += 1
            taken += 1
            if taken == 40:
                break
        found, small = check(planted)
        if found is not None and len(small) > LIMIT:
            print(f"synth-control-sets-negative pass 40 planted one-flip-flop resets refused ({len(small)} flip-flops in small groups)")
            return 0
        print("synth-control-sets-negative fail 40 planted one-flip-flop resets were accepted")
        return 1

    found, small = check(module)
    if found is None:
        print(f"synth-control-sets fail {small}")
        return 1
    flops = sum(len(n) for n in found.values())
    verdict = "pass" if len(small) <= LIMIT else "fail"
    first = f", first {sorted(small)[0]}" if small else ""
    print(f"synth-control-sets {verdict} {flops} flip-flops in {len(found)} clock and reset groups; "
          f"{len(small)} outside the pad files and synchronizers in a synchronous reset group of fewer than {SMALL} "
          f"(limit {LIMIT}){first}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
