#!/usr/bin/env python3
# Planted faults for the CSI-2 smoke test

import pathlib
import sys

# name: file, text to replace, replacement, description
PLANTS = {
    "link-wait": (
        "rtl/ks_port_sched.sv",
        "assign link_up = cfg_port_enable & running_q;",
        "assign link_up = cfg_port_enable;",
        "scheduler that waits on pkt_ready while the link is down",
    ),
    "link-late": (
        "rtl/ks_port_sched.sv",
        "running_q <= port_running;",
        "running_q <= $past(port_running);",
        "scheduler that sees its link two cycles after the port",
    ),
    "phase-even": (
        "rtl/ks_port_sched.sv",
        "|| balance_send[c]);",
        "|| !balance_send[c]);",
        "decimation that keeps the even frames",
    ),
    "enable-drop": (
        "rtl/ks_port_sched.sv",
        "would_send[c] = port_usable[c]",
        "would_send[c] = cfg_ch_enable[c] && port_usable[c]",
        "scheduler that drops a queued frame of a disabled channel",
    ),
    "init-runs-on": (
        "rtl/ks_csi_sequencer.sv",
        "INIT:\n                    if (!port_enable)\n                        state <= OFF;\n"
        "                    else if (timer_done) begin",
        "INIT:\n                    if (timer_done) begin",
        "t_init that ignores a cleared enable",
    ),
    "zero-aborts": (
        "rtl/ks_csi_sequencer.sv",
        "CLK_ZERO:\n                    if (timer_done) begin",
        "CLK_ZERO:\n                    if (!port_enable)\n                        state <= OFF;\n"
        "                    else if (timer_done) begin",
        "clock HS-0 that returns to LP-11 at a cleared enable",
    ),
}


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: plant_fault.py NAME OUTDIR SOURCE...")
    name, outdir, sources = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3:]
    if name not in PLANTS:
        sys.exit(f"unknown plant {name}")
    path, old, new, description = PLANTS[name]

    # Refuse a plant whose text is gone, so a stale table cannot pass
    text = pathlib.Path(path).read_text()
    if text.count(old) != 1:
        sys.exit(f"{name}: the text to replace occurs {text.count(old)} times in {path}")

    outdir.mkdir(parents=True, exist_ok=True)
    planted = outdir / pathlib.Path(path).name
    planted.write_text(text.replace(old, new))
    (outdir / "sources").write_text(
        " ".join(str(planted) if s == path else s for s in sources) + "\n")
    (outdir / "description").write_text(description + "\n")
    print(f"csi2 plant {name}: {description} in {planted}")


if __name__ == "__main__":
    main()
