#!/usr/bin/env python3
"""Run a command and record the peak resident memory of its whole process tree.

The resident sizes of the command and every descendant are summed every few seconds, so pages
shared between processes count more than once and the figure is an upper bound.
"""
import argparse
import os
import subprocess
import sys
import time


def children_map():
    parents = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parents.setdefault(int(fields[1]), []).append(int(name))
    return parents


def tree_rss_kib(root):
    parents = children_map()
    total = 0
    pending = [root]
    while pending:
        pid = pending.pop()
        pending.extend(parents.get(pid, []))
        try:
            with open(f"/proc/{pid}/status") as status:
                for line in status:
                    if line.startswith("VmRSS:"):
                        total += int(line.split()[1])
                        break
        except OSError:
            continue
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="file that receives the summary line")
    parser.add_argument("--name", required=True, help="label of the run in the summary line")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    start = time.time()
    process = subprocess.Popen(command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_rss_kib(process.pid))
        time.sleep(args.interval)
    elapsed = time.time() - start
    line = (f"{args.name} peak_tree_rss_gib {peak / 1048576:.1f} elapsed_s {elapsed:.0f} "
            f"exit {process.returncode}\n")
    with open(args.out, "a") as out:
        out.write(line)
    sys.stdout.write(line)
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
