#!/usr/bin/env python3
# Test summary

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MISSES = ROOT / "tests" / "known_misses.txt"
WILDCARDS = set("*?[]")


def read_misses(path):
    # one listed miss a line: the full check name, then its reason
    misses = []
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            pattern, _, reason = line.partition(" ")
            misses.append((pattern, reason.strip()))
    return misses


def patterns(misses):
    # A wildcard would also hide any later check whose name it matches, so a
    # listed miss must name exactly one check.
    return [name for name, _ in misses if WILDCARDS & set(name)]


def stale_misses(misses, seen_misses, passed_names):
    # a listed miss that no check failed, but that a check of this run passed
    passed = set(passed_names)
    return [name for name, _ in misses if name not in seen_misses and name in passed]


def main():
    folder = pathlib.Path(sys.argv[1])
    misses = read_misses(pathlib.Path(sys.argv[2]) if len(sys.argv) > 2 else MISSES)
    passed = failed = missed = 0
    seen_misses = set()
    passed_names = []
    listed_reasons = dict(misses)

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
            if name in listed_reasons:
                missed += 1
                seen_misses.add(name)
                print(f"MISS {name} {note} [listed: {listed_reasons[name]}]")
            else:
                failed += 1
                print(f"FAIL {name} {note}")

    # name listed misses that passed, and those that did not run
    stale = stale_misses(misses, seen_misses, passed_names)
    for name in stale:
        print(f"listed miss {name} passed: remove it from tests/known_misses.txt")
    for name, _ in misses:
        if name not in seen_misses and name not in stale:
            print(f"note: listed miss {name} did not run")

    if passed + failed + missed == 0:
        print("FAIL no results found")
        failed = 1

    # refuse a listed miss that is a pattern
    for name in patterns(misses):
        print(f"FAIL known misses: {name} is a pattern, list each miss by its full check name")
        failed += 1

    print(f"{missed} listed misses (see README.md, known issues), {len(stale)} listed misses passed")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
