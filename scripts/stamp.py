#!/usr/bin/env python3
# Content stamp of a flow stage

import argparse
import hashlib
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def name_of(path):
    # names inside the checkout are taken relative to it, so a checkout laid
    # anew in the same place or elsewhere gives the same stamp
    try:
        return str(path.resolve().relative_to(ROOT))
    except ValueError:
        return str(path)


def digest(settings, files):
    total = hashlib.sha256()
    for setting in settings:
        total.update(b"setting\0" + setting.encode() + b"\0")
    for file in files:
        path = pathlib.Path(file)
        total.update(b"file\0" + name_of(path).encode() + b"\0")
        if path.is_file():
            total.update(hashlib.sha256(path.read_bytes()).digest())
        else:
            total.update(b"missing\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("files", nargs="*")
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--stage", default=None)
    args = parser.parse_intermixed_args()
    stage = args.stage or str(args.stamp)

    # rewrite the stamp only when the hash changes, so make's date test
    # on the stamp follows the content of the inputs
    value = f"{digest(args.setting, args.files)} {len(args.files)} files\n"
    missing = [file for file in args.files if not pathlib.Path(file).is_file()]
    old = args.stamp.read_text() if args.stamp.is_file() else None
    if old == value:
        print(f"stamp: {stage} inputs unchanged, {len(args.files)} files")
        return 0
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    temporary = args.stamp.with_suffix(".new")
    temporary.write_text(value)
    temporary.replace(args.stamp)
    reason = "first stamp" if old is None else "inputs changed"
    print(f"stamp: {stage} {reason}, {len(args.files)} files" +
          (f", missing: {' '.join(missing)}" if missing else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
