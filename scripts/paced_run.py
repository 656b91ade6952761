#!/usr/bin/env python3
"""Run a command and hold its tools back while the machine runs short of memory."""

import argparse
import os
import signal
import subprocess
import sys
import time

GIB = 2**30


def available():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) * 1024
    raise SystemExit("paced_run: /proc/meminfo has no MemAvailable line")


def descendants(pid):
    """Every process below pid. A tool started from a worker thread is a child of that thread, not of the process."""
    parents = {}
    for entry in os.listdir("/proc"):
        if entry.isdigit():
            try:
                with open(f"/proc/{entry}/stat") as file:
                    parents.setdefault(int(file.read().rsplit(")", 1)[1].split()[1]), []).append(int(entry))
            except OSError:
                continue
    found, waiting = [], [pid]
    while waiting:
        kids = parents.get(waiting.pop(), [])
        found += kids
        waiting += kids
    return found


def stat(pid):
    """(state, start time in ticks), or None once the process is gone."""
    try:
        with open(f"/proc/{pid}/stat") as file:
            fields = file.read().rsplit(")", 1)[1].split()
    except OSError:
        return None
    return fields[0], int(fields[19])


def parent(pid):
    try:
        with open(f"/proc/{pid}/stat") as file:
            return int(file.read().rsplit(")", 1)[1].split()[1])
    except OSError:
        return None


def command_line(pid):
    try:
        with open(f"/proc/{pid}/cmdline") as file:
            return file.read().replace("\0", " ")[:160]
    except OSError:
        return "?"


def say(text):
    print(time.strftime("%H:%M:%S paced_run: ") + text, file=sys.stderr, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", type=float, default=0, help="GiB free before the command starts")
    parser.add_argument("--hold", type=float, default=900, help="seconds that the start's room must last")
    parser.add_argument("--floor", type=float, required=True, help="GiB free below which the newest tool is paused")
    parser.add_argument("--resume", type=float, required=True, help="GiB free above which a paused tool goes on")
    parser.add_argument("--settle", type=float, default=180, help="seconds between two resumes")
    parser.add_argument("--plenty", type=float, default=6, help="GiB above --resume at which a new tool starts at once")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")
    if args.resume <= args.floor:
        parser.error("--resume must lie above --floor")

    # The kernel's out-of-memory killer takes this command's processes before any other run's.
    with open("/proc/self/oom_score_adj", "w") as file:
        file.write("1000")

    # WAIT FOR ROOM
    # A run beside starts and ends steps that take gigabytes within minutes, so the room must last.
    since = None
    while args.start:
        free = available()
        if free < args.start * GIB:
            since = None
        elif since is None:
            since = time.monotonic()
            say(f"{free / GIB:.1f} GiB free, starting if {args.start:g} GiB stay free for {args.hold:g} s")
        elif time.monotonic() - since >= args.hold:
            say(f"{free / GIB:.1f} GiB free, starting")
            break
        time.sleep(10)

    child = subprocess.Popen(command)
    paused, seen, last_resume, pauses = set(), set(), 0.0, 0
    try:
        while child.poll() is None:
            free = available()
            tools = [pid for pid in descendants(child.pid) if stat(pid)]
            running = [pid for pid in tools if stat(pid)[0] not in "Tt"]
            paused = {pid for pid in paused if stat(pid)}

            # HOLD A NEW TOOL
            # A tool held at its start takes little, and one held once grown keeps what it has taken.
            holders = {parent(pid) for pid in tools}
            for pid in [pid for pid in running if pid not in holders and pid not in seen]:
                seen.add(pid)
                if free >= (args.resume + args.plenty) * GIB:
                    continue
                if free >= args.resume * GIB and time.monotonic() - last_resume > args.settle:
                    last_resume = time.monotonic()
                    continue
                os.kill(pid, signal.SIGSTOP)
                paused.add(pid)
                pauses += 1
                say(f"{free / GIB:.1f} GiB free, held {pid} at its start ({command_line(pid)})")
            running = [pid for pid in running if pid not in paused]

            # PAUSE THE NEWEST TOOL
            # A timing session grows for minutes after it starts, so the newest one is held first, and the
            # processes that wait on tools only when no tool is left to hold.
            if free < args.floor * GIB and running:
                leaves = [pid for pid in running if pid not in holders] or running
                newest = max(leaves, key=lambda pid: stat(pid)[1])
                os.kill(newest, signal.SIGSTOP)
                paused.add(newest)
                pauses += 1
                say(f"{free / GIB:.1f} GiB free, paused {newest} ({command_line(newest)})")

            # RESUME THE OLDEST
            elif paused and free > args.resume * GIB and time.monotonic() - last_resume > args.settle:
                oldest = min(paused, key=lambda pid: stat(pid)[1])
                os.kill(oldest, signal.SIGCONT)
                paused.discard(oldest)
                last_resume = time.monotonic()
                say(f"{free / GIB:.1f} GiB free, resumed {oldest}")
            time.sleep(10)
    finally:
        for pid in paused:
            if stat(pid):
                os.kill(pid, signal.SIGCONT)
    say(f"command ended with {child.returncode} after {pauses} pauses")
    return child.returncode


if __name__ == "__main__":
    sys.exit(main())
