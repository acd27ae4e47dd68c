#!/usr/bin/env python3
"""usage: rtl_identity.py [--root DIR] [--work DIR] [--patch FILE] [--digests FILE] [--changed "A B"]
"""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
PATCH = "eco/release_1_3.patch"
DIGESTS = "eco/rtl_1_2.sha256"

# The files that release 1.3 changes. Every other RTL file must stay as it
# was in release 1.2.
CHANGED = ["rtl/dfe_config.sv", "rtl/dfe_decision_out.sv"]


class Unreadable(Exception):
    pass


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def git_blob(path):
    data = path.read_bytes()
    return hashlib.sha1(b"blob %d\0" % len(data) + data).hexdigest()


# DIGEST LIST
def read_digests(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise Unreadable(f"{path}: the first line is not a comment")
    digests = {}
    for number, line in enumerate(lines[1:], start=2):
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not match:
            raise Unreadable(f"{path}, line {number}: not a digest line: {line!r}")
        digest, name = match.groups()
        if name in digests:
            raise Unreadable(f"{path}, line {number}: {name} is listed twice")
        digests[name] = digest
    if not digests:
        raise Unreadable(f"{path}: no digest")
    return digests


# PATCH
# The patch is a header line and the output of git diff. Every line after
# the header must belong to a file's block or to one of its hunks, and each
# hunk must hold exactly the lines that its header counts.
def read_patch(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].startswith(("diff ", "--- ", "+++ ", "@@")):
        raise Unreadable(f"{path}: no header line")
    files = {}
    current = None
    old_left = new_left = 0
    state = "header"
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}, line {number}"
        if old_left or new_left:
            if line.startswith("\\ No newline"):
                continue
            tag = line[:1]
            if tag == " " or line == "":
                old_left -= 1
                new_left -= 1
            elif tag == "-":
                old_left -= 1
            elif tag == "+":
                new_left -= 1
            else:
                raise Unreadable(f"{where}: not a hunk line: {line!r}")
            if old_left < 0 or new_left < 0:
                raise Unreadable(f"{where}: the hunk is longer than its header says")
            continue
        if line.startswith("\\ No newline") and state == "hunk":
            continue
        match = re.fullmatch(r"diff --git a/(\S+) b/(\S+)", line)
        if match:
            if match.group(1) != match.group(2):
                raise Unreadable(f"{where}: the patch renames {match.group(1)}")
            if state == "block":
                raise Unreadable(f"{where}: the block of {current} has no hunk")
            current = match.group(1)
            if current in files:
                raise Unreadable(f"{where}: {current} has two blocks")
            files[current] = {"old_blob": None, "new_blob": None, "hunks": 0}
            state = "block"
            continue
        if state == "header":
            if line.strip():
                raise Unreadable(f"{where}: text between the header and the first file: {line!r}")
            continue
        if state == "block":
            match = re.fullmatch(r"index ([0-9a-f]{7,40})\.\.([0-9a-f]{7,40})( \d{6})?", line)
            if match:
                files[current]["old_blob"], files[current]["new_blob"] = match.group(1), match.group(2)
                continue
            if line == f"--- a/{current}" or line == f"+++ b/{current}":
                continue
        match = re.fullmatch(r"@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@.*", line)
        if match and state in ("block", "hunk"):
            old_left = int(match.group(2) or 1)
            new_left = int(match.group(4) or 1)
            files[current]["hunks"] += 1
            state = "hunk"
            continue
        raise Unreadable(f"{where}: not a patch line: {line!r}")
    if old_left or new_left:
        raise Unreadable(f"{path}: the last hunk ends early")
    if state == "block":
        raise Unreadable(f"{path}: the block of {current} has no hunk")
    if not files:
        raise Unreadable(f"{path}: the patch touches no file")
    return files


def reverse_patch(patch, tree):
    """Take the patch back in tree, with no fuzz, and fail on any reject."""
    result = subprocess.run(["patch", "-R", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
                             "-d", str(tree), "-i", str(patch.resolve())],
                            text=True, capture_output=True)
    rejects = sorted(str(path.relative_to(tree)) for path in tree.rglob("*.rej"))
    if result.returncode != 0 or rejects:
        text = " ".join((result.stdout + result.stderr).split())
        raise Unreadable(f"the reverse patch did not apply cleanly: {text}")


def design_files(root):
    try:
        files = json.loads((root / "design.json").read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"design.json: {error}")
    if not isinstance(files, list) or not files:
        raise Unreadable("design.json: no RTL file list")
    return files


def release_tree(root, patch, work):
    """A scratch copy of the design's RTL files with the patch taken back."""
    tree = work / "release_1_2"
    shutil.rmtree(tree, ignore_errors=True)
    for name in design_files(root):
        (tree / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(root / name, tree / name)
    reverse_patch(patch, tree)
    return tree


def check(root, work, patch_path, digest_path, changed):
    """One line for each file and one for each problem; returns (lines, problems)."""
    lines = []
    problems = 0

    def fail(name, reason):
        nonlocal problems
        problems += 1
        lines.append(f"FAIL     {name}: {reason}")

    files = design_files(root)
    digests = read_digests(digest_path)
    patched = read_patch(patch_path)

    for name in sorted(set(patched) - set(changed)):
        fail(name, "the patch touches it, but release 1.3 changes only " + " ".join(changed))
    for name in sorted(set(changed) - set(patched)):
        fail(name, "release 1.3 changes it, but the patch does not touch it")
    for name in sorted(set(digests) - set(files)):
        fail(name, "has a release 1.2 digest but is not an RTL file of design.json")
    for name in sorted(set(files) - set(digests)):
        fail(name, "is an RTL file of design.json but has no release 1.2 digest")
    if len(set(files)) != len(files):
        fail("design.json", "lists an RTL file twice")

    missing = [name for name in files if not (root / name).is_file()]
    for name in missing:
        fail(name, "missing, so the reverse patch was not applied")
    tree = None
    if not missing:
        try:
            tree = release_tree(root, patch_path, work)
        except Unreadable as error:
            fail(patch_path.name, str(error))
    width = max(len(name) for name in files)
    for name in files:
        if name in missing:
            continue
        now = sha256(root / name)
        back = sha256(tree / name) if tree else None
        release = digests.get(name)
        if release is None:
            continue
        if name not in patched:
            if now != release:
                fail(name, f"{now[:12]} differs from release 1.2 ({release[:12]}), "
                           "and the patch does not touch it")
            elif tree is None:
                lines.append(f"same     {name:{width}}  {now[:12]}  as release 1.2, untouched by the patch, "
                             "reverse patch not applied")
            elif back != release:
                fail(name, f"the reverse patch changed it to {back[:12]}")
            else:
                lines.append(f"same     {name:{width}}  {now[:12]}  as release 1.2, untouched by the patch")
            continue
        blobs = patched[name]
        if now == release:
            fail(name, f"the patch touches it, but it equals release 1.2 ({release[:12]})")
        elif tree is None:
            fail(name, "the reverse patch was not applied, so it was not compared with release 1.2")
        elif back != release:
            fail(name, f"the reverse patch gives {back[:12]}, not the release 1.2 digest {release[:12]}")
        elif blobs["new_blob"] and not git_blob(root / name).startswith(blobs["new_blob"]):
            fail(name, f"its blob {git_blob(root / name)[:12]} is not the patch's new blob {blobs['new_blob']}")
        elif blobs["old_blob"] and not git_blob(tree / name).startswith(blobs["old_blob"]):
            fail(name, f"its reversed blob {git_blob(tree / name)[:12]} is not the patch's old blob "
                       f"{blobs['old_blob']}")
        else:
            lines.append(f"changed  {name:{width}}  {now[:12]}  back to release 1.2 ({release[:12]}) "
                         f"under the reverse patch, {blobs['hunks']} hunks")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("usage: ")[1])
    parser.add_argument("--root", type=Path, default=ROOT)
    parser.add_argument("--work", type=Path)
    parser.add_argument("--patch", type=Path)
    parser.add_argument("--digests", type=Path)
    parser.add_argument("--changed", default=" ".join(CHANGED))
    args = parser.parse_args()
    root = args.root.resolve()
    patch = args.patch or root / PATCH
    digest_path = args.digests or root / DIGESTS
    changed = args.changed.split()

    print(f"RTL IDENTITY of {root} against release 1.2: digests {digest_path.name}, patch {patch.name}")
    with tempfile.TemporaryDirectory() as scratch:
        work = (args.work or Path(scratch)).resolve()
        work.mkdir(parents=True, exist_ok=True)
        try:
            lines, problems = check(root, work, patch, digest_path, changed)
        except (Unreadable, OSError) as error:
            print(f"RTL IDENTITY FAIL: {error}")
            return 1
    for line in lines:
        print(line)
    same = sum(line.startswith("same ") for line in lines)
    restored = sum(line.startswith("changed ") for line in lines)
    if problems:
        print(f"RTL IDENTITY FAIL: {problems} failed item{'s' if problems > 1 else ''}, {same} files as in "
              f"release 1.2, {restored} changed and restored by the reverse patch")
        return 1
    print(f"RTL IDENTITY PASS: {same} files byte-identical to release 1.2, {restored} changed by the patch "
          f"({' '.join(changed)}) and back to release 1.2 under its reverse")
    return 0


if __name__ == "__main__":
    sys.exit(main())
