#!/usr/bin/env python3
# Top-level scenario pool

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time


def jobserver_fifo():
    flags = os.environ.get("MAKEFLAGS", "")
    match = re.search(r"--jobserver-auth=fifo:(\S+)", flags)
    if match:
        return match.group(1)
    if re.search(r"--jobserver-(auth|fds)=\d+,\d+", flags):
        raise SystemExit("scenarios: make passed a pipe jobserver, which this pool does not take; "
                         "run make with --jobserver-style=fifo")
    return None


def order(scenarios, first):
    rank = {name: index for index, name in enumerate(first)}
    return sorted(scenarios, key=lambda name: (rank.get(name, len(rank)), scenarios.index(name)))


def count(path, word):
    if not path.exists():
        return 0
    return sum(f" {word}" in line for line in path.read_text(errors="replace").splitlines())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--build-status", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--timeout", type=int, required=True)
    parser.add_argument("--first", default="", help="scenarios to start ahead of the rest, longest first")
    parser.add_argument("scenarios", nargs="+")
    arguments = parser.parse_args()

    results = pathlib.Path(arguments.results)
    logs = pathlib.Path(arguments.logs)
    results.mkdir(parents=True, exist_ok=True)
    status_path = pathlib.Path(arguments.build_status)
    build_status = status_path.read_text().strip() if status_path.exists() else "has no build status"
    pending = order(list(dict.fromkeys(arguments.scenarios)), arguments.first.split())

    # a failed build fails every scenario
    if build_status != "ok":
        for name in pending:
            (results / f"tb_{name}.result").write_text(f"tb_{name} fail testbench {build_status}\n")
            print(f"tb: {name} 0 passed, 1 failed", flush=True)
        return 0

    # one scenario runs on this job's own slot, every further one on a token from make
    fifo_path = jobserver_fifo()
    fifo = os.open(fifo_path, os.O_RDWR | os.O_NONBLOCK) if fifo_path else None
    print(f"scenarios: {len(pending)} to run, "
          f"{'slots from make' if fifo is not None else 'one at a time (no jobserver)'}", flush=True)
    running = {}
    own_slot_free = True
    try:
        while pending or running:
            while pending:
                if own_slot_free:
                    token = None
                    own_slot_free = False
                elif fifo is not None:
                    try:
                        token = os.read(fifo, 1)
                    except BlockingIOError:
                        break
                    if not token:
                        break
                else:
                    break
                name = pending.pop(0)
                result = results / f"tb_{name}.result"
                result.unlink(missing_ok=True)
                print(f"tb: scenario {name}", flush=True)
                log = open(logs / f"{name}.log", "w")
                process = subprocess.Popen(["timeout", str(arguments.timeout), arguments.sim, "--scenario", name,
                                            "--result", str(result)], stdout=log, stderr=subprocess.STDOUT)
                running[process] = (name, token, log)

            time.sleep(0.05)
            for process in [process for process in running if process.poll() is not None]:
                name, token, log = running.pop(process)
                log.close()
                if token is None:
                    own_slot_free = True
                else:
                    os.write(fifo, token)

                # judge the run as the single scenario targets do
                result = results / f"tb_{name}.result"
                if process.returncode != 0:
                    with open(result, "a") as file:
                        file.write(f"tb_{name} fail exited with status {process.returncode}, see {logs / name}.log\n")
                if not result.exists() or result.stat().st_size == 0:
                    result.write_text(f"tb_{name} fail no checks recorded\n")
                print(f"tb: {name} {count(result, 'pass')} passed, {count(result, 'fail')} failed", flush=True)
    finally:
        for process, (name, token, log) in running.items():
            process.kill()
            if token is not None:
                os.write(fifo, token)
    return 0


if __name__ == "__main__":
    sys.exit(main())
