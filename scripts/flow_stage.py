#!/usr/bin/env python3

import argparse
import hashlib
import os
import subprocess
import sys
import time


def hash_path(digest, path):
    if os.path.isdir(path):
        for root, dirs, files in os.walk(path):
            dirs.sort()
            for name in sorted(files):
                hash_path(digest, os.path.join(root, name))
        return
    if not os.path.isfile(path):
        sys.exit(f"flow_stage: input {path} not found")
    digest.update(os.path.relpath(path).encode())
    with open(path, "rb") as handle:
        digest.update(hashlib.sha256(handle.read()).digest())


def read(path):
    with open(path) as handle:
        return handle.read().strip()


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamps", required=True, help="folder of stage keys and times")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--after", help="stage whose key this one builds on")
    parser.add_argument("--result", required=True, help="file the stage must leave behind")
    parser.add_argument("--settings", default="", help="flow settings that change the result")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    # The build folder outlives the checkout, whose files all get new dates, so a stage is keyed
    # by its inputs' content, its settings and the key of the stage before it.
    digest = hashlib.sha256()
    digest.update(args.stage.encode())
    digest.update(args.settings.encode())
    if args.after:
        after_key = os.path.join(args.stamps, args.after + ".key")
        if not os.path.isfile(after_key):
            sys.exit(f"flow_stage: {args.after} has not run, so {args.stage} can't")
        digest.update(read(after_key).split()[0].encode())
    for path in args.inputs:
        hash_path(digest, path)
    key = digest.hexdigest()

    # A stamp holds the key and the hash of the result, so a result that another run overwrote is
    # made again.
    key_file = os.path.join(args.stamps, args.stage + ".key")
    time_file = os.path.join(args.stamps, args.stage + ".time")
    if os.path.isfile(key_file) and os.path.isfile(args.result):
        if read(key_file).split() == [key, file_hash(args.result)]:
            print(f"{args.stage}: up to date ({key[:12]})")
            return 0

    os.makedirs(args.stamps, exist_ok=True)
    if os.path.exists(key_file):
        os.remove(key_file)

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    print(f"{args.stage}: running ({key[:12]})", flush=True)
    start = time.monotonic()
    status = subprocess.call(command)
    elapsed = time.monotonic() - start
    if status != 0:
        print(f"{args.stage}: failed after {elapsed:.0f} s", file=sys.stderr)
        return status
    if not os.path.isfile(args.result):
        print(f"{args.stage}: {args.result} was not written", file=sys.stderr)
        return 1

    with open(key_file, "w") as handle:
        handle.write(f"{key} {file_hash(args.result)}\n")
    with open(time_file, "w") as handle:
        handle.write(f"{elapsed:.0f}\n")
    print(f"{args.stage}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
