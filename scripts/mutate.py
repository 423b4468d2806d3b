#!/usr/bin/env python3
# Planted faults

import argparse
import csv
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "cases" / "mutations.csv"
FIELDS = ["id", "path", "occurrence", "line", "operator", "check", "result_prefix"]


def op_cond_invert(text):
    match = re.search(r"\bif\s*\((.*)\)", text)
    if not match:
        return None
    return text[:match.start(1)] + "!(" + match.group(1) + ")" + text[match.end(1):]


def op_eq_swap(text):
    if "==" in text:
        return text.replace("==", "!=", 1)
    if "!=" in text:
        return text.replace("!=", "==", 1)
    return None


def op_logic_swap(text):
    if "&&" in text:
        return text.replace("&&", "||", 1)
    if "||" in text:
        return text.replace("||", "&&", 1)
    return None


def op_arith_swap(text):
    match = re.search(r"(?<=\w|\)|\]) ([+-]) (?=[\w(])", text)
    if not match:
        return None
    swapped = "-" if match.group(1) == "+" else "+"
    return text[:match.start(1)] + swapped + text[match.end(1):]


def op_const_off(text):
    match = re.search(r"(?<!['\w])(\d+)(?![\w'])", text.split("//")[0])
    if not match:
        return None
    return text[:match.start(1)] + str(int(match.group(1)) + 1) + text[match.end(1):]


def op_assign_invert(text):
    match = re.search(r"<=\s*([^;]+);", text)
    if not match or "?" in match.group(1):
        return None
    return text[:match.start(1)] + "~(" + match.group(1).strip() + ")" + text[match.end(1):]


def op_iotype(text):
    for old, new in (("LVCMOS12", "LVCMOS33"), ("LVCMOS33", "LVCMOS12"), ("LVDS", "LVCMOS25"),
                     ("LVCMOS25", "LVCMOS12")):
        if old in text:
            return text.replace(old, new, 1)
    return None


OPERATORS = {
    "cond_invert": op_cond_invert,
    "eq_swap": op_eq_swap,
    "logic_swap": op_logic_swap,
    "arith_swap": op_arith_swap,
    "const_off": op_const_off,
    "assign_invert": op_assign_invert,
    "iotype": op_iotype,
}
RTL_OPERATORS = ["cond_invert", "eq_swap", "logic_swap", "arith_swap", "const_off", "assign_invert"]


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        handle.write("# Planted-fault table, drawn by scripts/mutate.py draw; rows are only added\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def locate(path, line, occurrence):
    lines = (ROOT / path).read_text().splitlines(keepends=True)
    seen = 0
    for index, text in enumerate(lines):
        if text.strip() == line:
            if seen == occurrence:
                return lines, index
            seen += 1
    return lines, None


def draw(args):
    rows = [row for row in read_table()]
    rng = random.Random(args.seed)
    candidates = []
    print(f"mutate: drawing {args.count} from {', '.join(args.files)}"
          + (f" on lines matching {args.match}" if args.match else ""))
    for pattern in args.files:
        for path in sorted(ROOT.glob(pattern)):
            rel = str(path.relative_to(ROOT))
            counts = {}
            for text in path.read_text().splitlines():
                stripped = text.strip()
                occurrence = counts.get(stripped, 0)
                counts[stripped] = occurrence + 1
                if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                    continue
                if args.match and not re.search(args.match, stripped):
                    continue
                candidates.append((rel, stripped, occurrence))
    operators = [args.operator] if args.operator else RTL_OPERATORS
    added = 0
    attempts = 0
    while added < args.count and attempts < 100000:
        attempts += 1
        rel, stripped, occurrence = rng.choice(candidates)
        operator = rng.choice(operators)
        if OPERATORS[operator](stripped) in (None, stripped):
            continue
        if any(row["path"] == rel and row["line"] == stripped for row in rows):
            continue
        rows.append({"id": f"M{len(rows) + 1}", "path": rel, "occurrence": occurrence,
                     "line": stripped, "operator": operator, "check": args.check,
                     "result_prefix": args.result_prefix})
        print(f"drew M{len(rows)}: {rel}: {operator}: {stripped}")
        added += 1
    if added < args.count:
        print("could not draw enough faults")
        return 1
    write_table(rows)
    return 0


def apply_fault(tree, row):
    lines, index = locate(row["path"], row["line"], int(row["occurrence"]))
    if index is None:
        return f"line not found in {row['path']}: {row['line']}"
    text = lines[index]
    indent = text[:len(text) - len(text.lstrip())]
    mutated = OPERATORS[row["operator"]](text.strip())
    if mutated is None:
        return f"operator {row['operator']} does not apply to {row['line']}"
    lines[index] = indent + mutated + "\n"
    (tree / row["path"]).write_text("".join(lines))
    return None


def copy_tree(tree):
    if tree.exists():
        shutil.rmtree(tree)
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True)
    for rel in tracked.stdout.split():
        source = ROOT / rel
        target = tree / rel
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_file():
            shutil.copy2(source, target)


def prune(tree):
    """Drop a judged copy but its results, so a run holds at most one build per worker."""
    for child in tree.iterdir():
        if child.name != "build":
            if child.is_dir():
                shutil.rmtree(child, ignore_errors=True)
            else:
                child.unlink()
    build = tree / "build"
    if build.is_dir():
        for child in build.iterdir():
            if child.name != "results":
                if child.is_dir():
                    shutil.rmtree(child, ignore_errors=True)
                else:
                    child.unlink()


def run_check(tree, check, prefix, timeout):
    build = tree / "build"
    started = time.time()
    try:
        subprocess.run(["make", "-k", f"BUILD={build}", check], cwd=tree,
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, time.time() - started
    verdicts = {}
    for result in sorted((build / "results").glob(prefix + "*.result")):
        for line in result.read_text().splitlines():
            parts = line.split()
            if len(parts) >= 2 and parts[1] in ("pass", "fail"):
                verdicts[parts[0]] = parts[1]
    return verdicts, time.time() - started


def judge(row, work, baselines, timeout):
    tree = pathlib.Path(work) / row["id"]
    copy_tree(tree)
    problem = apply_fault(tree, row)
    if problem:
        return row["id"], "fail", f"could not plant: {problem}"
    verdicts, elapsed = run_check(tree, row["check"], row["result_prefix"], timeout)
    prune(tree)
    baseline = baselines[(row["check"], row["result_prefix"])]
    if baseline is None or not baseline:
        return row["id"], "fail", f"check {row['check']} gave no result on the clean tree"
    if verdicts is None:
        return row["id"], "fail", f"check {row['check']} timed out on the planted fault"
    caught = sorted(name for name, verdict in baseline.items()
                    if verdict == "pass" and verdicts.get(name) != "pass")
    if caught:
        return row["id"], "pass", f"caught by {', '.join(caught[:3])} ({elapsed:.0f} s)"
    return row["id"], "fail", f"not caught by {row['check']} ({elapsed:.0f} s)"


def run(args):
    from concurrent.futures import ThreadPoolExecutor
    rows = [row for row in read_table() if not args.only or row["id"] in args.only]
    if not rows:
        print("no planted faults in the table")
        return 1
    results = pathlib.Path(args.results)
    results.mkdir(parents=True, exist_ok=True)
    checks = sorted({(row["check"], row["result_prefix"]) for row in rows})

    # run each check once on a clean copy
    def baseline(key):
        tree = pathlib.Path(args.work) / ("clean_" + key[0])
        copy_tree(tree)
        print(f"mutate: clean run of {key[0]}")
        verdicts = run_check(tree, key[0], key[1], args.timeout)[0]
        prune(tree)
        return key, verdicts

    with ThreadPoolExecutor(max_workers=8) as pool:
        baselines = dict(pool.map(baseline, checks))
        for key, verdicts in baselines.items():
            print(f"mutate: clean {key[0]}: {sorted(verdicts.items()) if verdicts else 'no result'}")
        outcome = list(pool.map(lambda row: judge(row, args.work, baselines, args.timeout), rows))
    for name, verdict, note in outcome:
        print(f"mutate: {name} {verdict} {note}")
    with (results / "mutation.result").open("w") as handle:
        for name, verdict, note in outcome:
            handle.write(f"mutation_{name} {verdict} {note}\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawer = sub.add_parser("draw")
    drawer.add_argument("--seed", type=int, required=True)
    drawer.add_argument("--count", type=int, default=1)
    drawer.add_argument("--operator")
    drawer.add_argument("--match", help="draw only lines that match this regular expression")
    drawer.add_argument("--check", required=True)
    drawer.add_argument("--result-prefix", required=True)
    drawer.add_argument("files", nargs="+")
    runner = sub.add_parser("run")
    runner.add_argument("--results", required=True)
    runner.add_argument("--work", required=True)
    runner.add_argument("--timeout", type=int, default=1500)
    runner.add_argument("--only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        return draw(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
