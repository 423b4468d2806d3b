#!/usr/bin/env python3
# Build identity

import argparse
import hashlib
import json
import pathlib
import sys


def source_id(root, files, settings):
    digest = hashlib.sha256()

    # hash each file under its checkout name, then each setting
    for name in files:
        if pathlib.PurePath(name).is_absolute() or ".." in pathlib.PurePath(name).parts:
            raise ValueError(f"{name} is not a path inside the checkout")
        path = root / name
        if not path.is_file():
            raise ValueError(f"{name} is missing")
        content = path.read_bytes()
        digest.update(f"file {name} {len(content)}\n".encode())
        digest.update(content)
    for setting in settings:
        text = setting.encode()
        digest.update(f"setting {len(text)}\n".encode())
        digest.update(text)
    return digest.hexdigest()[:8]


def netlist_value(path, wire):
    # The kept wire holds constant bits, least significant first.
    modules = json.loads(path.read_text())["modules"]
    found = [(name, net["bits"]) for module in modules.values()
             for name, net in module.get("netnames", {}).items()
             if name == wire or name.endswith("." + wire)]
    if len(found) != 1:
        raise ValueError(f"{len(found)} nets named {wire} in {path}")
    name, bits = found[0]
    if len(bits) != 32 or any(bit not in ("0", "1") for bit in bits):
        raise ValueError(f"{name} is not 32 constant bits")
    return f"{int(''.join(reversed(bits)), 2):08x}", name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*")
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    parser.add_argument("--netlist", type=pathlib.Path,
                        help="compare the kept source_id_word of this netlist with --expect")
    parser.add_argument("--expect", default="")
    parser.add_argument("--prefix", default="synth-source-id")
    args = parser.parse_intermixed_args()

    # check a netlist
    if args.netlist:
        try:
            value, wire = netlist_value(args.netlist, "source_id_word")
        except (OSError, ValueError, KeyError) as error:
            print(f"{args.prefix} fail {error}")
            return 1
        if value == args.expect.lower():
            print(f"{args.prefix} pass {wire} holds 0x{value}, the flow's value")
            return 0
        print(f"{args.prefix} fail {wire} holds 0x{value}, the flow gave 0x{args.expect or 'nothing'}")
        return 1

    # hash the inputs
    if not args.files:
        print("source_id: no input files", file=sys.stderr)
        return 1
    try:
        print(source_id(args.root, args.files, args.setting))
    except (OSError, ValueError) as error:
        print(f"source_id: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
