#!/usr/bin/env python3
"""Plans new tree nodes for the SRAM clock buffers whose macro lies too little ahead of its read registers.

Usage: clock_advance.py SLOW GROUPS AHEAD_NS TOLERANCE_NS REACH_UM SKEW_NS OUT.tcl

SLOW is flow/clock_arrivals.tcl's file of the routed design at the slow corner, GROUPS the file that
flow/clock_skew.tcl writes: for each SRAM macro its clock pin, its read registers and the way from
the tree to the pin ('feed MACRO BUFFER NODE X Y': the macro's own clock buffer, the tree cell that
drives it and the place of the macro's clock gate). A macro whose clock pin lies less than AHEAD_NS
minus TOLERANCE_NS before the mean of its read registers gets its buffer on another node of the free
clk tree, with fewer than eight loads and within REACH_UM of the clock gate: the node whose arrival,
with the present way's delay from node to pin and the change of the wire to the gate, comes nearest
AHEAD_NS before the read registers, among the nodes that leave the pin no more than SKEW_NS before
the latest register. Where no node does better than the present one, the buffer is listed to take
the strongest buffer, since its wire to the clock gate can be long, and the leaves of the macro's
read registers to take the next weaker cell, which the caller applies once the buffer is the
strongest.
"""
import math
import sys

from clock_balance import fail

# delay of the buffer's wire to the clock gate at the slow corner, per um, from the routed designs
WIRE_NS_PER_UM = 0.0001
MAX_LOADS = 8
# a weaker leaf delays its group by up to this much, which must stay under the latest register
LEAF_ROOM_NS = 0.06


def main():
    if len(sys.argv) != 8:
        fail("usage: clock_advance.py SLOW GROUPS AHEAD_NS TOLERANCE_NS REACH_UM SKEW_NS OUT.tcl")
    ahead, tolerance, reach, skew = float(sys.argv[3]), float(sys.argv[4]), float(sys.argv[5]), float(sys.argv[6])
    registers, nodes = {}, {}
    with open(sys.argv[1]) as arrivals:
        for line in arrivals:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "register" and len(fields) == 4:
                registers[fields[1]] = (float(fields[2]) + float(fields[3])) / 2
            elif fields[0] == "node" and len(fields) == 9:
                nodes[fields[1]] = {"net": fields[3], "arrival": (float(fields[4]) + float(fields[5])) / 2,
                                    "x": float(fields[6]), "y": float(fields[7]), "loads": int(fields[8])}
            elif fields[0] not in ("symbol",):
                fail(f"unread line in {sys.argv[1]}: {line.strip()}")
    pins, reads, feeds, read_nets = {}, {}, {}, {}
    with open(sys.argv[2]) as groups:
        for line in groups:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "pin" and len(fields) == 6:
                pins[fields[1]] = fields[2]
            elif fields[0] == "read" and len(fields) == 6:
                reads.setdefault(fields[1], []).append(fields[2])
                read_nets.setdefault(fields[1], {}).setdefault(fields[3], []).append(fields[2])
            elif fields[0] == "feed" and len(fields) == 6:
                feeds[fields[1]] = {"buffer": fields[2], "node": fields[3], "x": float(fields[4]), "y": float(fields[5])}
            else:
                fail(f"unread line in {sys.argv[2]}: {line.strip()}")
    if not feeds:
        fail(f"{sys.argv[2]} names no macro with a clock buffer of its own")

    # a pin moved under the skew step's floor is delayed again by a whole cell: the base's P0 went
    # 0.049 ns past its aim and 0.037 ns under the floor, and a 0.126 ns buffer took it back. The
    # compact product's moved pins landed up to 0.036 ns before their prediction, so the floor is
    # kept with the tolerance to spare, and the skew step leaves a pin less than 0.02 ns under it.
    flops = [arrival for name, arrival in registers.items() if name not in pins.values()]
    if not flops:
        fail(f"{sys.argv[1]} has no register")
    floor = max(flops) - skew + tolerance
    latest = max(flops)
    plan = []
    resizes = []
    leaves = []
    for macro in sorted(feeds):
        feed = feeds[macro]
        if macro not in pins or not reads.get(macro):
            fail(f"{macro} has no clock pin or no read register in {sys.argv[2]}")
        missing = [name for name in [pins[macro]] + reads[macro] if name not in registers]
        if missing:
            fail(f"{missing[0]} has no arrival")
        if feed["node"] not in nodes:
            fail(f"the node {feed['node']} of {macro} is not in {sys.argv[1]}")
        pin = registers[pins[macro]]
        mean = sum(registers[name] for name in reads[macro]) / len(reads[macro])
        lead = mean - pin
        if lead >= ahead - tolerance:
            print(f"advance: {macro} pin {pin:.3f} ns, {lead:.3f} ns ahead of its read registers")
            continue
        target = mean - ahead
        present = nodes[feed["node"]]
        way = pin - present["arrival"]
        distance_now = math.hypot(present["x"] - feed["x"], present["y"] - feed["y"])
        best = None
        for name, node in nodes.items():
            if not node["net"].endswith("_clk") or node["net"].endswith("_hclk"):
                continue
            if name != feed["node"] and node["loads"] >= MAX_LOADS:
                continue
            distance = math.hypot(node["x"] - feed["x"], node["y"] - feed["y"])
            # the present node stays a choice wherever it lies: the tree stage may have looked twice
            # as far, and without it the base's P0 went to a node 0.209 ns off its aim from one 0.090 ns off
            if distance > reach and name != feed["node"]:
                continue
            predicted = node["arrival"] + way + WIRE_NS_PER_UM * (distance - distance_now)
            if predicted < floor and name != feed["node"]:
                continue
            key = (abs(predicted - target), distance)
            if best is None or key < best[0]:
                best = (key, name, node, predicted)
        if best is None or best[1] == feed["node"]:
            print(f"advance: {macro} pin {pin:.3f} ns, {lead:.3f} ns ahead, no better node within {reach:.0f} um: "
                  f"{feed['buffer']} to the strongest buffer")
            resizes.append((macro, feed["buffer"]))
            # once the buffer is the strongest, each group of read registers with room under the
            # latest register gets a weaker leaf, about 0.04 ns later at the slow corner
            for net, names in sorted(read_nets.get(macro, {}).items()):
                if latest - max(registers[name] for name in names) >= LEAF_ROOM_NS:
                    leaves.append((macro, net))
            continue
        _, name, node, predicted = best
        plan.append((macro, feed["buffer"], name, node["x"], node["y"]))
        print(f"advance: {macro} pin {pin:.3f} ns, {lead:.3f} ns ahead of its read registers: from {feed['node']} "
              f"to {name} ({node['arrival']:.3f} ns), pin predicted at {predicted:.3f} ns against {target:.3f} ns")
    with open(sys.argv[7], "w") as out:
        out.write("set advance_moves {\n")
        for macro, buffer, name, x, y in plan:
            out.write(f"    {{{macro} {buffer} {name} {x:.2f} {y:.2f}}}\n")
        out.write("}\n")
        out.write("set advance_resizes {\n")
        for macro, buffer in resizes:
            out.write(f"    {{{macro} {buffer}}}\n")
        out.write("}\n")
        out.write("set advance_leaves {\n")
        for macro, net in leaves:
            out.write(f"    {{{macro} {net}}}\n")
        out.write("}\n")
    print(f"advance: {len(plan)} SRAM clock buffers moved")


if __name__ == "__main__":
    main()
