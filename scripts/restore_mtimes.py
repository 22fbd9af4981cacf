#!/usr/bin/env python3
"""Source dates from the history.

Sets each tracked file without local changes to the time of the last commit
that touched it. A fresh checkout then looks no newer than the build folder
that it finds, and make reruns a stage only after a committed or local edit.
"""
import os
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def git(*args):
    return subprocess.run(["git", "-C", root, *args], check=True, capture_output=True,
                          text=True).stdout


try:
    changed = {line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()}
    tracked = set(git("ls-files").splitlines())
    times = {}
    stamp = None
    for line in git("log", "--format=@%ct", "--name-only", "--no-renames").splitlines():
        if line.startswith("@"):
            stamp = int(line[1:])
        elif line and line not in times:
            times[line] = stamp
except (OSError, subprocess.CalledProcessError) as error:
    print(f"restore_mtimes: no history read ({error}), dates left as they are", file=sys.stderr)
    sys.exit(0)

count = 0
for name in tracked - changed:
    path = os.path.join(root, name)
    if name in times and os.path.isfile(path) and not os.path.islink(path):
        os.utime(path, (times[name], times[name]))
        count += 1
print(f"restore_mtimes: {count} files dated from the history")
