#!/usr/bin/env python3

import argparse
import hashlib
import os
import subprocess
import sys


def commit_of(root):
    try:
        head = subprocess.run(["git", "-C", root, "rev-parse", "--short=12", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"], check=True,
                                 capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit("handoff: no commit for the manifest (%s)" % error)
    return head + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="manifest of a hand-off folder")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True, help="what made the files, e.g. the make target")
    parser.add_argument("--item", action="append", default=[], help="FILE=CONTENT, one for each file")
    parser.add_argument("--grade", required=True, help="speed grade, e.g. '1.3 GHz (core 769 ps)'")
    args = parser.parse_args()

    rows = []
    for item in args.item:
        name, _, content = item.partition("=")
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit("handoff: %s is missing or empty" % path)
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()[:16]
        rows.append((name, content, os.path.getsize(path), digest))
    listed = {row[0] for row in rows}
    extra = sorted(set(os.listdir(args.dir)) - listed - {"MANIFEST.rst"})
    if extra:
        sys.exit("handoff: files without a manifest entry: %s" % ", ".join(extra))

    widths = [max(len(row[0]) for row in rows), max(len(row[1]) for row in rows), 11, 16]
    rule = " ".join("=" * width for width in widths)
    title = "Grackle-BIST hand-off, %s" % args.grade
    lines = [title, "=" * len(title), "",
             "Commit %s, made by %s." % (commit_of("."), args.run), "",
             rule,
             " ".join(title.ljust(width) for title, width in zip(("file", "content", "bytes", "sha256 (first 16)"), widths)),
             rule]
    for name, content, size, digest in rows:
        lines.append(" ".join(str(value).ljust(width) for value, width in zip((name, content, size, digest), widths)))
    lines += [rule, ""]
    open(os.path.join(args.dir, "MANIFEST.rst"), "w").write("\n".join(lines))
    print("handoff: %d files in %s" % (len(rows), args.dir))
    return 0


if __name__ == "__main__":
    sys.exit(main())
