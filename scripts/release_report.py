#!/usr/bin/env python3
# Release report

import argparse
import hashlib
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from summary import MISSES, patterns, read_misses, stale_misses  # noqa: E402


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                           capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown", False
    return head.stdout.strip(), not dirty.stdout.strip()


def limit_reached(note):
    # Tell how far a run got when its wall time limit stopped it, from the
    # last progress line of its log. GNU timeout exits with status 124.
    found = re.search(r"exited with status 124, see (\S+)", note)
    if not found:
        return note
    log = pathlib.Path(found.group(1))
    reached = None
    if log.exists():
        for line in log.read_text(errors="replace").splitlines():
            progress = re.search(r": ([0-9.]+) ms, [0-9]+ and [0-9]+ packets on ports A and B$", line)
            if progress:
                reached = progress.group(1)
    if reached is None:
        return f"{note}, stopped by its time limit, simulated time reached unknown (no progress line in the log)"
    return f"{note}, stopped by its time limit at {reached} ms of simulated time"


def section(lines, title, path):
    lines += ["", f"## {title}", ""]
    if not path.exists():
        lines.append(f"missing: {path}")
        return False
    lines += ["```"] + path.read_text().rstrip().splitlines() + ["```"]
    return True


def models(lines, path):
    # one row per model run, the nominal run first, then each planted fault
    lines += ["", "## Murphi models", ""]
    if not path.exists():
        lines.append(f"missing: {path}")
        return False
    table = {}
    complete = True
    for line in path.read_text().splitlines():
        parts = line.split(maxsplit=2)
        if len(parts) == 3 and parts[:2] == ["model", "fail"]:
            lines.append(f"failed: {parts[2]}")
            complete = False
            continue
        if len(parts) < 2 or not parts[0].startswith("model-"):
            lines.append(f"unparsed: {line}")
            return False
        model, _, run = parts[0][len("model-"):].partition("-")
        table.setdefault(model, []).append((run, parts[1], parts[2] if len(parts) > 2 else ""))
    lines += ["| Model | Run | Result | Note |", "|---|---|---|---|"]
    for model in ("fs_protocol", "sdram_pipeline"):
        runs = table.get(model, [])
        planted = [run for run in runs if run[0] != "nominal"]
        if not any(run[0] == "nominal" for run in runs) or not planted:
            lines.append(f"| {model} | missing | fail | no nominal run or no planted fault |")
            complete = False
        for run, verdict, note in runs:
            kind = "nominal" if run == "nominal" else f"planted {run}"
            lines.append(f"| {model} | {kind} | {verdict} | {note.replace('|', '/')} |")
    found = sum(1 for runs in table.values() for run in runs if run[0] != "nominal" and run[1] == "pass")
    total = sum(1 for runs in table.values() for run in runs if run[0] != "nominal")
    lines += ["", f"{found} of {total} planted faults found"]
    return complete


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--misses", type=pathlib.Path, default=MISSES)
    args = parser.parse_args()

    head, clean = commit()
    lines = [f"# Release report of {head}", ""]
    complete = True
    if not clean:
        lines.append("The tree had uncommitted changes to tracked files, so this is not a release run.")
        complete = False

    # bitstream checksum, its seed and the build identity of its netlist
    bitstream = args.build / "flow" / "pnr" / "kingsnake_top.bit"
    seed_file = args.build / "flow" / "pnr" / "bitstream_seed.txt"
    source_file = args.build / "flow" / "synth" / "source_id.txt"
    lines += ["## Bitstream", ""]
    seed = seed_file.read_text().strip() if seed_file.exists() else ""
    source_id = source_file.read_text().strip() if source_file.exists() else ""
    if bitstream.exists() and seed and source_id:
        digest = hashlib.sha256(bitstream.read_bytes()).hexdigest()
        lines.append(f"`kingsnake_top.bit`, seed {seed}, SOURCE_ID `0x{source_id}`, "
                     f"{bitstream.stat().st_size} bytes, SHA-256 `{digest}`")
    else:
        for path, present in ((bitstream, bitstream.exists()), (seed_file, seed), (source_file, source_id)):
            if not present:
                lines.append(f"missing: {path}")
        complete = False

    # tool versions, which SOURCE_ID leaves out
    lines += ["", "Tools:", ""]
    for command in (["yosys", "-V"], ["nextpnr-ecp5", "--version"], ["ecppack", "--version"],
                    ["verilator", "--version"], ["iverilog", "-V"]):
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
            text = (result.stdout or result.stderr).strip().splitlines()
        except (OSError, subprocess.TimeoutExpired):
            text = []
        if text:
            lines.append(f"- `{command[0]}`: {text[0].strip()}")
        else:
            lines.append(f"- `{command[0]}`: no version reported")
            complete = False

    pnr = args.build / "flow" / "pnr"
    for title, path in (("Timing per seed (MHz)", pnr / "summary.txt"),
                        ("Resources after pack", args.build / "flow" / "synth" / "resources.txt"),
                        ("Crossings on the committed seed (ns)", pnr / "crossings.txt")):
        complete &= section(lines, title, path)

    # Murphi models and their planted faults
    complete &= models(lines, args.build / "results" / "model.result")

    # every result line of the run
    misses = read_misses(args.misses)
    listed_names = {name for name, _ in misses}
    passed = failed = listed = 0
    rows = []
    seen_misses = set()
    passed_names = []
    for name in patterns(misses):
        rows.append(f"| known misses | fail | {name} is a pattern, list each miss by its full check name |")
        failed += 1
    for path in sorted((args.build / "results").glob("*.result")):
        for line in path.read_text().splitlines():
            parts = line.split(maxsplit=2)
            if len(parts) < 2 or parts[1] not in ("pass", "fail"):
                rows.append(f"| {path.stem} | unparsed | {line} |")
                failed += 1
                continue
            name, verdict = parts[0], parts[1]
            note = parts[2] if len(parts) > 2 else ""
            if verdict == "fail":
                note = limit_reached(note)
            if verdict == "fail" and name in listed_names:
                verdict = "listed miss"
                listed += 1
                seen_misses.add(name)
            elif verdict == "fail":
                failed += 1
            else:
                passed += 1
                passed_names.append(name)
            rows.append(f"| {name} | {verdict} | {note.replace('|', '/')} |")
    stale = stale_misses(misses, seen_misses, passed_names)
    lines += ["", "## Checks", "",
              f"{passed} passed, {failed} failed, {listed} listed misses, {len(stale)} listed misses passed", ""]
    lines += [f"- listed miss {pattern} passed: remove it from tests/known_misses.txt" for pattern in stale]
    lines += [""] if stale else []
    lines += ["| Check | Result | Note |", "|---|---|---|"] + rows
    if not rows:
        complete = False

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    for pattern in stale:
        print(f"listed miss {pattern} passed: remove it from tests/known_misses.txt")
    print(f"release: report of {head} in {args.out}, {passed} passed, {failed} failed, {listed} listed misses, "
          f"{len(stale)} listed misses passed")
    print(f"{passed} passed, {failed} failed")
    return 0 if complete and failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
