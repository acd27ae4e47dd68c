#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views with their sizes and digests.")
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
        rows = []
        for path in args.views:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise RuntimeError(f"{path} is missing or empty")
            rows.append((os.path.basename(path), os.path.getsize(path), digest(path)))
    except (OSError, RuntimeError) as error:
        print(f"manifest: {error}", file=sys.stderr)
        return 1

    width = max(len(name) for name, _, _ in rows)
    with open(args.out, "w") as manifest:
        manifest.write(f"commit {commit}\n")
        manifest.write(f"dirty {'yes' if changes else 'no'}\n")
        for line in changes:
            manifest.write(f"changed {line}\n")
        manifest.write("\n")
        manifest.write(f"{'file':<{width}} {'bytes':>10} sha256\n")
        for name, size, sha in rows:
            manifest.write(f"{name:<{width}} {size:>10} {sha}\n")
    print(f"{args.out}: {len(rows)} views of commit {commit[:12]}{', dirty tree' if changes else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
