#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed.

usage: stage.py NAME --in PATH [PATH ...] [--out PATH ...] -- COMMAND ...
"""
import argparse
import glob
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256()
    h.update("\0".join(command).encode())
    files = []
    for pattern in paths:
        matches = sorted(glob.glob(pattern, recursive=True))
        if not matches:
            sys.exit(f"stage: input {pattern} matches no file")
        files.extend(m for m in matches if os.path.isfile(m))
    for name in sorted(set(files)):
        h.update(name.encode() + b"\0")
        with open(name, "rb") as f:
            h.update(hashlib.sha256(f.read()).digest())
    return h.hexdigest()


def main():
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stage: missing -- before the command")
    split = argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--in", dest="inputs", nargs="+", required=True)
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("stage: empty command")

    stamp_dir = os.path.join("build", "stamps")
    os.makedirs(stamp_dir, exist_ok=True)
    stamp = os.path.join(stamp_dir, args.name + ".sha256")
    key = digest(args.inputs, command)
    have_outputs = all(os.path.exists(p) for p in args.outputs)
    if have_outputs and os.path.exists(stamp) and open(stamp).read().strip() == key:
        print(f"stage {args.name}: inputs unchanged, kept")
        return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {args.name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [p for p in args.outputs if not os.path.exists(p)]
    if missing:
        print(f"stage {args.name}: outputs missing: {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(stamp, "w") as f:
        f.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
