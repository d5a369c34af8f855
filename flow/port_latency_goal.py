#!/usr/bin/env python3
"""Judges the clock arrival at the symbol port registers, and the block's mean, at each corner.

Usage: port_latency_goal.py TOLERANCE CORNER=REPORT:EDGE_NS[:tree] ...

The front end's tree is balanced to the block's clk pin with release 1.1's mean insertion delay at
each corner, EDGE_NS. The symbol port registers' mean, as flow/port_clock_report.tcl writes it, must
lie within TOLERANCE ns of it, and so must the mean of the whole clk tree at a corner marked tree.
"""
import re
import sys

LINE = re.compile(r"^(\w+)\s+(clk|hclk)\s+(\d+) registers\s+min (\S+)\s+mean (\S+)\s+max (\S+)")


def fail(message):
    print(f"port latency FAIL: {message}")
    sys.exit(1)


def read_means(path):
    means = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if len(lines) < 4 or not lines[0].startswith("corner "):
        fail(f"{path} is not a port clock report")
    for line in lines[3:]:
        match = LINE.match(line)
        if not match:
            fail(f"unread line in {path}: {line}")
        means[(match.group(1), match.group(2))] = float(match.group(5))
    for key in (("tree", "clk"), ("symbols", "clk")):
        if key not in means:
            fail(f"{path} has no line for {key[0]} on {key[1]}")
    return means


def main():
    if len(sys.argv) < 3:
        fail("usage: port_latency_goal.py TOLERANCE CORNER=REPORT:EDGE_NS[:tree] ...")
    tolerance = float(sys.argv[1])
    failed = False
    for argument in sys.argv[2:]:
        match = re.match(r"^([\w.]+)=(.+):([0-9.]+)(:tree)?$", argument)
        if not match:
            fail(f"unread argument {argument}")
        corner, path, target = match.group(1), match.group(2), float(match.group(3))
        means = read_means(path)
        for name in ("symbols", "tree") if match.group(4) else ("symbols",):
            mean = means[(name, "clk")]
            offset = mean - target
            verdict = "PASS" if abs(offset) <= tolerance else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {corner} {name:8s} mean {mean:.3f} ns, {offset:+.3f} ns from {target:.3f} "
                  f"(at most {tolerance:.3f})")
    if failed:
        fail("a mean lies off the front end's edge")
    print("port latency PASS")


if __name__ == "__main__":
    main()
