#!/usr/bin/env python3
# Test summary

import fnmatch
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MISSES = ROOT / "tests" / "known_misses.txt"


def read_misses(path):
    # one listed miss a line: a check name or glob, then its reason
    misses = []
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            pattern, _, reason = line.partition(" ")
            misses.append((pattern, reason.strip()))
    return misses


def stale_misses(misses, seen_misses, passed_names):
    # a listed miss that no check failed, but that a check of this run passed
    return [pattern for pattern, _ in misses
            if pattern not in seen_misses and any(fnmatch.fnmatchcase(name, pattern) for name in passed_names)]


def main():
    folder = pathlib.Path(sys.argv[1])
    misses = read_misses(pathlib.Path(sys.argv[2]) if len(sys.argv) > 2 else MISSES)
    passed = failed = missed = 0
    seen_misses = set()
    passed_names = []

    # collect one line per check: "<name> pass|fail <note>"
    for path in sorted(folder.glob("*.result")):
        for line in path.read_text().splitlines():
            if not line.strip():
                continue
            parts = line.split(maxsplit=2)
            if len(parts) < 2 or parts[1] not in ("pass", "fail"):
                print(f"FAIL {path.name}: unparsed line: {line}")
                failed += 1
                continue
            name, verdict = parts[0], parts[1]
            note = parts[2] if len(parts) > 2 else ""
            if verdict == "pass":
                passed += 1
                passed_names.append(name)
                continue
            listed = [(pattern, reason) for pattern, reason in misses if fnmatch.fnmatchcase(name, pattern)]
            if listed:
                missed += 1
                seen_misses.add(listed[0][0])
                print(f"MISS {name} {note} [listed: {listed[0][1]}]")
            else:
                failed += 1
                print(f"FAIL {name} {note}")

    # name listed misses that passed, and those that did not run
    stale = stale_misses(misses, seen_misses, passed_names)
    for pattern in stale:
        print(f"listed miss {pattern} passed: remove it from tests/known_misses.txt")
    for pattern, _ in misses:
        if pattern not in seen_misses and pattern not in stale:
            print(f"note: listed miss {pattern} did not run")

    if passed + failed + missed == 0:
        print("FAIL no results found")
        failed = 1
    print(f"{missed} listed misses (see README.md, known issues), {len(stale)} listed misses passed")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
