#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_manifest(path):
    rows = {}
    commit = None
    with open(path) as manifest:
        lines = manifest.read().splitlines()
    table = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if not table:
            if words[0] == "commit" and len(words) == 2:
                commit = words[1]
            elif words[0] == "dirty":
                if words[1:] != ["no"]:
                    raise ValueError("the manifest was written from a changed tree")
            elif words == ["file", "bytes", "sha256"]:
                table = True
            elif words[0] != "changed":
                raise ValueError(f"unread manifest line: {line}")
            continue
        if len(words) != 3 or not words[1].isdigit() or len(words[2]) != 64:
            raise ValueError(f"unread manifest line: {line}")
        rows[words[0]] = (int(words[1]), words[2])
    if commit is None or not rows:
        raise ValueError("the manifest names no commit or no file")
    return commit, rows


def main():
    parser = argparse.ArgumentParser(description="Compare files of the rebuilt base layout with the digests "
                                                 "of a clean build of its release commit.")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--out", required=True, help="written only when every file matches")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    try:
        commit, rows = read_manifest(args.manifest)
    except (OSError, ValueError) as error:
        print(f"FAIL manifest: {error}")
        return 1

    lines = []
    failed = 0
    for path in args.files:
        name = os.path.basename(path)
        if name not in rows:
            lines.append(f"FAIL {name}: not in the manifest")
            failed += 1
            continue
        size, sha = rows[name]
        if not os.path.isfile(path):
            lines.append(f"FAIL {name}: {path} is missing")
            failed += 1
        elif os.path.getsize(path) != size or digest(path) != sha:
            lines.append(f"FAIL {name} digest: {path} differs from the build of {commit[:12]} "
                         f"({os.path.getsize(path)} bytes, expected {size})")
            failed += 1
        else:
            lines.append(f"PASS {name}: equal to the build of {commit[:12]}")
    verdict = f"base {'differs' if failed else 'equal'}: {len(args.files) - failed} of {len(args.files)} files " \
              f"equal to the build of {commit[:12]}"
    print("\n".join(lines))
    print(verdict)
    if os.path.exists(args.out):
        os.remove(args.out)
    if failed:
        return 1
    with open(args.out, "w") as record:
        record.write("\n".join(lines + [verdict]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
