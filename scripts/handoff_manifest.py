#!/usr/bin/env python3

import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", nargs=4, action="append", default=[], metavar=("PATH", "TOOL", "SCRIPT", "RULE"))
    parser.add_argument("--state", default="", help="the checkout as make found it, which a run's own records then change")
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD")
        modified = git("status", "--porcelain") != ""
    except (OSError, subprocess.CalledProcessError) as error:
        print("FAIL: no commit to record: %s" % error)
        return 1
    if args.state.strip():
        if not commit.startswith(args.state.split()[0]):
            print("FAIL: the checkout moved from %s to %s during the run" % (args.state, commit))
            return 1
        modified = "local changes" in args.state

    # every file of the folder is listed, and every listed file is there
    present = set()
    for root, _, names in os.walk(args.folder):
        for name in names:
            present.add(os.path.relpath(os.path.join(root, name), args.folder))
    present.discard(os.path.relpath(args.out, args.folder))
    listed = {entry[0] for entry in args.file}
    errors = ["%s is listed but missing" % path for path in sorted(listed - present)]
    errors += ["%s is in the folder but not listed" % path for path in sorted(present - listed)]
    errors += ["%s names no %s" % (entry[0], field) for entry in args.file
               for field, value in zip(("tool", "script", "rule"), entry[1:]) if not value.strip()]
    if errors or not listed:
        for error in errors or ["nothing to list"]:
            print("FAIL: " + error)
        return 1

    lines = ["# made by scripts/handoff_manifest.py",
             "# commit %s%s" % (commit, " with uncommitted changes" if modified else ""),
             "\t".join(["file", "bytes", "sha256", "tool", "script", "rule"])]
    for path, tool, script, rule in sorted(args.file):
        full = os.path.join(args.folder, path)
        lines.append("\t".join([path, str(os.path.getsize(full)), sha256(full), tool, script, rule]))
    text = "\n".join(lines) + "\n"

    # rewritten only when its content changes
    if os.path.exists(args.out):
        with open(args.out) as handle:
            if handle.read() == text:
                print("%s unchanged, %d files" % (args.out, len(listed)))
                return 0
    with open(args.out + ".part", "w") as handle:
        handle.write(text)
    os.replace(args.out + ".part", args.out)
    print("%s written, %d files" % (args.out, len(listed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
