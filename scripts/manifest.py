#!/usr/bin/env python3
"""The hand-off's list of files: each file under the given folders with its
size and SHA-256, and the commit of the checkout that made them. A folder
given as FOLDER=TEXT is named in the header with TEXT, such as the layout
and metal revision it holds. Lists in the folders are left out.

usage: manifest.py ROOT FOLDER[=TEXT]... > MANIFEST.txt
"""
import hashlib
import os
import subprocess
import sys


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout.strip()


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    root = sys.argv[1]
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    state = "clean" if not changed else f"dirty, {len(changed.splitlines())} tracked files changed"
    rows = []
    labels = []
    for argument in sys.argv[2:]:
        folder, _, label = argument.partition("=")
        if label:
            labels.append(f"# {folder}/: {label}")
        for base, _, names in sorted(os.walk(os.path.join(root, folder))):
            for name in sorted(names):
                if name.startswith("MANIFEST.txt"):
                    continue
                path = os.path.join(base, name)
                digest = hashlib.sha256()
                with open(path, "rb") as handle:
                    for block in iter(lambda: handle.read(1 << 20), b""):
                        digest.update(block)
                rows.append((os.path.relpath(path, root), os.path.getsize(path), digest.hexdigest()))
    if not rows:
        sys.exit("manifest: no files")
    print("# Padauk-REL hand-off views, written by make handoff (scripts/manifest.py)")
    print(f"# commit {commit}, tree {state}")
    for line in labels:
        print(line)
    width = max(len(path) for path, _, _ in rows)
    print(f"{'file':<{width}} {'bytes':>12}  sha256")
    for path, size, digest in rows:
        print(f"{path:<{width}} {size:>12}  {digest}")


if __name__ == "__main__":
    main()
