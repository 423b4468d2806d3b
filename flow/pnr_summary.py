#!/usr/bin/env python3
# Place and route summary

import argparse
import json
import pathlib
import re

HOLD = re.compile(r"Hold/min time violation")
FMAX = re.compile(r"Max frequency for clock +'([^']+)': ([\d.]+) MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)")
NO_PATHS = re.compile(r"Clock '([^']+)' has no interior paths")

# Every clock of every seed keeps at least this much above its target
MARGIN_AIM = 5.0


def clock_name(net):
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def seed_result(folder):
    status_file = folder / "status"
    log_file = folder / "nextpnr.log"
    report_file = folder / "report.json"
    result = {"routed": False, "clocks": {}, "hold": 0, "idle": [], "problem": ""}

    if not status_file.exists() or not log_file.exists():
        result["problem"] = "no run"
        return result
    log = log_file.read_text(errors="replace")
    result["hold"] = len(HOLD.findall(log))
    result["idle"] = sorted({clock_name(c) for c in NO_PATHS.findall(log)})
    if status_file.read_text().strip() != "0":
        # A run that routed but missed timing still reports every clock.
        # The last line of each clock is the one after routing.
        errors = [line for line in log.splitlines() if line.startswith("ERROR")]
        result["problem"] = errors[0] if errors else "nextpnr failed"
        if "Routing complete" in log:
            for net, achieved, target in FMAX.findall(log):
                result["clocks"][clock_name(net)] = (float(achieved), float(target))
            result["routed"] = bool(result["clocks"])
        return result

    try:
        report = json.loads(report_file.read_text())
        for net, entry in report["fmax"].items():
            result["clocks"][clock_name(net)] = (entry["achieved"], entry["constraint"])
    except (OSError, ValueError, KeyError):
        result["problem"] = "unparsed report"
        return result
    result["routed"] = True
    return result


def verdict(result):
    if not result["routed"]:
        return False
    met = all(achieved >= target for achieved, target in result["clocks"].values())
    return met and result["hold"] == 0 and bool(result["clocks"])


def margin(achieved, target):
    return 100.0 * (achieved / target - 1)


def margin_line(seed, result):
    """One line for a seed: every clock at least MARGIN_AIM % above its target"""
    name = f"pnr-margin-seed-{seed}"
    if not result["routed"] or not result["clocks"]:
        return f"{name} fail seed {seed}: no routed timing ({result['problem'] or 'no clocks'})"
    short = [(c, a, t) for c, (a, t) in sorted(result["clocks"].items()) if margin(a, t) < MARGIN_AIM]
    if short:
        named = ", ".join(f"{c} {a:.2f} MHz is {margin(a, t):.1f} % over {t:.2f}" for c, a, t in short)
        return f"{name} fail seed {seed}: {named}, under the {MARGIN_AIM:.0f} % aim"
    clock, (achieved, target) = min(result["clocks"].items(), key=lambda item: margin(*item[1]))
    return (f"{name} pass seed {seed}: {len(result['clocks'])} clocks at least {MARGIN_AIM:.0f} % over target, "
            f"least {clock} {margin(achieved, target):.1f} %")


def self_test(folder):
    """Planted seed folders: a clock 4.4 % over must fail, 5.0 % must pass,
    and a seed without a report must fail"""
    cases = {"short": ("dec", 84.60), "even": ("dec", 85.05), "empty": None}
    lines = []
    for name, clock in cases.items():
        seed_folder = folder / f"seed_{name}"
        seed_folder.mkdir(parents=True, exist_ok=True)
        (seed_folder / "status").write_text("0\n")
        (seed_folder / "nextpnr.log").write_text("Info: Program finished normally.\n")
        fmax = {"$glbnet$clk_mem": {"achieved": 150.0, "constraint": 133.0}}
        if clock:
            fmax[f"$glbnet$clk_{clock[0]}"] = {"achieved": clock[1], "constraint": 81.0}
            (seed_folder / "report.json").write_text(json.dumps({"fmax": fmax}))
        else:
            (seed_folder / "report.json").write_text("{}")
        lines.append(margin_line(name, seed_result(seed_folder)))
    ok = " fail " in lines[0] and "clk_dec 84.60 MHz is 4.4 %" in lines[0] \
        and " pass " in lines[1] and " fail " in lines[2]
    status = "pass" if ok else "fail"
    print(f"pnr-margin-selftest {status} a clock 4.4 % over its target and a seed without timing are refused, "
          f"5.0 % is accepted" if ok else f"pnr-margin-selftest fail gave: {' | '.join(lines)}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--seeds", nargs="+")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test(args.folder) else 1
    if not args.seeds:
        parser.error("--seeds is needed")
    results = {seed: seed_result(args.folder / f"seed_{seed}") for seed in args.seeds}
    clocks = sorted({c for r in results.values() for c in r["clocks"]})

    # Fmax table, one row per clock and one column per seed
    header = f"{'clock':<12} {'target':>8}" + "".join(f" {'seed ' + s:>11}" for s in args.seeds)
    print(header + f" {'worst margin':>13}")
    for clock in clocks:
        targets = [r["clocks"][clock][1] for r in results.values() if clock in r["clocks"]]
        row = f"{clock:<12} {targets[0]:8.2f}"
        for seed in args.seeds:
            entry = results[seed]["clocks"].get(clock)
            row += f" {entry[0]:11.2f}" if entry else f" {'-':>11}"

        # A seed without this clock leaves the margin open
        achieved = [results[s]["clocks"][clock][0] for s in args.seeds if clock in results[s]["clocks"]]
        if len(achieved) == len(args.seeds):
            row += f" {margin(min(achieved), targets[0]):12.1f}%"
        else:
            row += f" {'-':>13}"
        print(row)
    print(f"{'hold':<12} {'':>8}" + "".join(f" {results[s]['hold']:11d}" for s in args.seeds))

    # One result line per seed, committed seed first
    lines = []
    for index, seed in enumerate(args.seeds):
        result = results[seed]
        name = "pnr-committed-seed" if index == 0 else f"pnr-seed-{seed}"
        if not result["routed"]:
            lines.append(f"{name} fail seed {seed}: {result['problem']}")
            continue
        failing = [c for c, (a, t) in result["clocks"].items() if a < t]
        status = "pass" if verdict(result) else "fail"
        note = f"seed {seed}, {len(result['clocks'])} clocks met" if status == "pass" else \
            f"seed {seed}, failing {' '.join(failing) or 'none'}, {result['hold']} hold violations"
        if result["idle"]:
            note += f", no paths on {' '.join(result['idle'])}"
        lines.append(f"{name} {status} {note}")
    others = sum(verdict(results[s]) for s in args.seeds[1:])
    lines.append(f"pnr-other-seeds {'pass' if others else 'fail'} {others} of {len(args.seeds) - 1} "
                 f"other seeds meet every clock")
    lines += [margin_line(seed, results[seed]) for seed in args.seeds]
    print()
    print("\n".join(lines))
    (args.folder / "pnr.result").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    raise SystemExit(main())
