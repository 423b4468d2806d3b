#!/usr/bin/env python3
# Decode quality run

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys

SCENES = ["bars_100", "bars_75", "ramp_luma", "ramp_cb", "ramp_cr", "zone_plate", "text", "moving"]
OFFSETS = [-100, -50, 0, 50, 100]
NOISE = 2.0


def measure(tool, scene_folder, scene, ppm, frames, lines, seed):
    command = [str(tool), "--scene", str(scene_folder / f"{scene}.scene"), "--ppm", str(ppm),
               "--noise", str(NOISE), "--frames", str(frames), "--lines", str(lines), "--seed", str(seed)]
    result = subprocess.run(command, capture_output=True, text=True)
    fields = result.stdout.split()
    if result.returncode != 0 or "psnr_y" not in fields:
        return scene, ppm, None, None, (result.stderr.strip() or result.stdout.strip() or "no output")
    psnr_y = float(fields[fields.index("psnr_y") + 1])
    psnr_c = float(fields[fields.index("psnr_c") + 1])
    kind_errors = int(fields[fields.index("kind_errors") + 1])
    note = f"{kind_errors} kind errors" if kind_errors else ""
    return scene, ppm, psnr_y, psnr_c, note


def read_thresholds(path):
    thresholds = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f"quality: unparsed line in {path}: {line}")
        thresholds[fields[0]] = (float(fields[1]), float(fields[2]))
    return thresholds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True)
    parser.add_argument("--scenes", default="tests/cases/scenes")
    parser.add_argument("--thresholds", default="model/decode/quality_thresholds.txt")
    parser.add_argument("--report", required=True)
    parser.add_argument("--result")
    parser.add_argument("--frames", type=int, default=2)
    parser.add_argument("--lines", type=int, default=360)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 4)
    arguments = parser.parse_args()

    # run every scene at every offset
    runs = [(scene, ppm) for scene in SCENES for ppm in OFFSETS]
    print(f"quality: {len(runs)} runs of {arguments.frames} frames, noise seed {arguments.seed}, "
          f"{arguments.jobs} at a time", flush=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = [pool.submit(measure, arguments.tool, pathlib.Path(arguments.scenes), scene, ppm,
                               arguments.frames, arguments.lines, arguments.seed) for scene, ppm in runs]
        for future in concurrent.futures.as_completed(futures):
            scene, ppm, psnr_y, psnr_c, note = future.result()
            results[(scene, ppm)] = (psnr_y, psnr_c, note)
            shown = f"Y {psnr_y:.2f} C {psnr_c:.2f}" if psnr_y is not None else "failed"
            print(f"quality: {scene} {ppm:+d} ppm {shown} {note}", flush=True)

    # table of all runs
    lines = ["scene       " + "".join(f"{ppm:+5d} ppm Y/C   " for ppm in OFFSETS)]
    for scene in SCENES:
        cells = []
        for ppm in OFFSETS:
            psnr_y, psnr_c, _ = results[(scene, ppm)]
            cells.append("   failed      " if psnr_y is None else f"{psnr_y:6.2f}/{psnr_c:6.2f}  ")
        lines.append(f"{scene:12s}" + "".join(cells))
    report = "\n".join(lines) + "\n"
    pathlib.Path(arguments.report).write_text(report)
    print(report, end="")

    # check against the committed thresholds
    if arguments.result:
        thresholds = read_thresholds(pathlib.Path(arguments.thresholds))
        checks = []
        for scene, ppm in runs:
            psnr_y, psnr_c, note = results[(scene, ppm)]
            name = f"quality-{scene}-{ppm:+d}ppm"
            if psnr_y is None:
                checks.append(f"{name} fail {note}")
                continue
            if scene not in thresholds:
                checks.append(f"{name} fail no threshold for the scene")
                continue
            low_y, low_c = thresholds[scene]
            good = psnr_y >= low_y and psnr_c >= low_c and not note
            checks.append(f"{name} {'pass' if good else 'fail'} Y {psnr_y:.2f} >= {low_y} C {psnr_c:.2f} >= {low_c} {note}".rstrip())
        pathlib.Path(arguments.result).write_text("\n".join(checks) + "\n")
        failed = sum(" fail " in check for check in checks)
        print(f"quality: {len(checks) - failed} passed, {failed} failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
