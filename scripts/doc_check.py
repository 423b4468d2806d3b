#!/usr/bin/env python3
# Documentation check

import argparse
import io
import pathlib
import re
import sys
import tempfile

import docutils.core
import docutils.utils

ROOT = pathlib.Path(__file__).resolve().parent.parent


def first_problem(path):
    # Build the chapter as HTML and stop on the first warning
    messages = io.StringIO()
    try:
        docutils.core.publish_file(
            source_path=str(path), destination=io.StringIO(), writer_name="html",
            settings_overrides={"halt_level": 2, "report_level": 2, "warning_stream": messages,
                                "output_encoding": "unicode"})
    except docutils.utils.SystemMessage as error:
        return str(error).splitlines()[0]
    except Exception as error:
        return f"{type(error).__name__}: {error}"
    text = messages.getvalue().strip()
    return text.splitlines()[0] if text else ""


def index_problem(folder):
    # Every chapter must be in the table of contents or included by one
    index = (folder / "index.rst").read_text()
    listed = set(re.findall(r"^   (\w+)$", index, re.M))
    included = set()
    for chapter in folder.glob("*.rst"):
        included |= set(re.findall(r"^\.\. include:: (\w+)\.rst$", chapter.read_text(), re.M))
    chapters = {p.stem for p in folder.glob("*.rst")} - {"index"}
    missing = sorted(name for name in listed if not (folder / f"{name}.rst").exists())
    orphans = sorted(chapters - listed - included)
    if missing:
        return "index names missing chapters " + ", ".join(missing)
    if orphans:
        return "chapters in no table of contents " + ", ".join(orphans)
    return ""


def check(folder, result, prefix):
    # Write one result line a chapter and one for the index
    failures = 0
    chapters = sorted(p for p in folder.glob("*.rst") if p.name != "index.rst")
    for chapter in chapters:
        problem = first_problem(chapter)
        print(f"docs: {chapter.name} {'fails' if problem else 'clean'}")
        if problem:
            result.append(f"{prefix}-{chapter.stem} fail {problem}")
            failures += 1
        else:
            result.append(f"{prefix}-{chapter.stem} pass docutils builds it without a warning")
    problem = index_problem(folder)
    if problem:
        result.append(f"{prefix}-index fail {problem}")
        failures += 1
    else:
        result.append(f"{prefix}-index pass {len(chapters)} chapters listed or included")
    return failures


def self_test():
    # Plant a table row in a column margin and a lost chapter, each must fail
    lines = []
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        for source in (ROOT / "doc").glob("*.rst"):
            (folder / source.name).write_text(source.read_text())
        chapter = folder / "output.rst"
        text = chapter.read_text()
        planted = text.replace("\n``ks_channel``        dec, byte  one channel",
                               "\n``ks_channel``           dec, byte  one channel", 1)
        if planted == text:
            return ["docs-negative fail the table row to plant was not found"]
        chapter.write_text(planted)
        (folder / "lost.rst").write_text("Lost\n====\n\nA chapter in no table of contents.\n")
        result = []
        check(folder, result, "planted")
    table = any(line.startswith("planted-output fail") for line in result)
    index = any(line.startswith("planted-index fail") for line in result)
    lines.append(f"docs-negative-table {'pass' if table else 'fail'} a row shifted into the column margin "
                 f"{'is refused' if table else 'went through'}")
    lines.append(f"docs-negative-index {'pass' if index else 'fail'} a chapter in no table of contents "
                 f"{'is refused' if index else 'went through'}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--result", required=True, type=pathlib.Path)
    args = parser.parse_args()
    result = []
    check(ROOT / "doc", result, "docs")
    print("docs: planted faults")
    result += self_test()
    args.result.write_text("\n".join(result) + "\n")
    failed = sum(" fail " in line for line in result)
    print(f"docs: {len(result) - failed} passed, {failed} failed")


if __name__ == "__main__":
    main()
