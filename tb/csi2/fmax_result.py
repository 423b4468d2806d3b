#!/usr/bin/env python3
# Fmax result line from a nextpnr log

import re
import sys

log_path, clock, target, name = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

# Take only the report printed after "Routing complete". nextpnr also prints
# an estimate after placement, which must never pass for a run whose routing
# failed or was stopped.
found = None
routed = False
try:
    for line in open(log_path):
        if "Routing complete" in line:
            routed = True
            found = None
        match = re.search(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz", line)
        if routed and match and match.group(1) == clock:
            found = float(match.group(2))
except OSError as error:
    print(f"{name} fail cannot read {log_path}: {error.strerror}")
    sys.exit(0)

if not routed:
    print(f"{name} fail no routed report in {log_path}")
elif found is None:
    print(f"{name} fail no routed Fmax for {clock} in {log_path}")
elif found >= target:
    print(f"{name} pass {clock} {found:.1f} MHz against {target:g} MHz")
else:
    print(f"{name} fail {clock} {found:.1f} MHz against {target:g} MHz")
