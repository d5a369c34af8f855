#!/usr/bin/env python3
"""Plans the delays that hold every SRAM clock pin within the skew target of the latest register.

Usage: clock_skew.py SLOW FAST SLOW_LIB FAST_LIB TARGET_NS GROUPS OUT.tcl

SLOW and FAST are flow/clock_arrivals.tcl's files of the routed design. GROUPS lists, for each SRAM
macro, its clock pin and the cell that drives it ('pin MACRO PIN DRIVER INPUT MASTER'), and its read
registers by the clock net that they hang on ('read MACRO PIN NET X Y'). A macro whose clock pin
arrives more than TARGET_NS plus LEFT_NS before the latest register of clk at the slow corner gets a
delay chain in front of that pin's driver, and each group of its read registers a chain of the same
delay ending in a buffer, so that the pin keeps the lead over its read registers that the tree stage
gave it.
"""
import itertools
import sys

from clock_balance import Library, chain_delay, fail

# units of a chain in front of the pin's driver; a lift chain ends in LIFT_LEAF, which drives the
# registers of its group
# a pin less than LEFT_NS under the floor is left where it is: the shortest chain adds 0.126 ns,
# which cost the compact's P0 0.05 ns of setup for a pin 0.005 ns under the floor
LEFT_NS = 0.02
UNITS = ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
LIFT_LEAF = "sg13g2_buf_4"
MAX_UNITS = 3
WIRE_PF_PER_UM = 0.0002
FLOP_CLOCK_PF = 0.0025


def read_arrivals(path):
    registers = {}
    with open(path) as arrivals:
        for line in arrivals:
            fields = line.split()
            if fields and fields[0] == "register":
                if len(fields) != 4:
                    fail(f"unread line in {path}: {line.strip()}")
                registers[fields[1]] = (float(fields[2]) + float(fields[3])) / 2
    if not registers:
        fail(f"{path} has no registers")
    return registers


def read_groups(path):
    pins, reads = {}, {}
    with open(path) as groups:
        for line in groups:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "pin" and len(fields) == 6:
                pins[fields[1]] = {"pin": fields[2], "driver": fields[3], "input": fields[4], "master": fields[5]}
            elif fields[0] == "read" and len(fields) == 6:
                reads.setdefault(fields[1], {}).setdefault(fields[3], []).append(
                    (fields[2], float(fields[4]), float(fields[5])))
            elif fields[0] == "feed" and len(fields) == 6:
                continue
            else:
                fail(f"unread line in {path}: {line.strip()}")
    if not pins:
        fail(f"{path} names no SRAM clock pin")
    return pins, reads


def main():
    if len(sys.argv) != 8:
        fail("usage: clock_skew.py SLOW FAST SLOW_LIB FAST_LIB TARGET_NS GROUPS OUT.tcl")
    corners = ("slow", "fast")
    arrivals = dict(zip(corners, (read_arrivals(sys.argv[1]), read_arrivals(sys.argv[2]))))
    libraries = dict(zip(corners, (Library(sys.argv[3]), Library(sys.argv[4]))))
    target = float(sys.argv[5])
    pins, reads = read_groups(sys.argv[6])
    slow = arrivals["slow"]
    sram_pins = {entry["pin"] for entry in pins.values()}
    registers = [a for name, a in slow.items() if name not in sram_pins]
    latest = max(registers)
    floor = latest - target
    print(f"skew: latest register {latest:.3f} ns, SRAM clock pins {min(slow[p] for p in sram_pins):.3f} to "
          f"{max(slow[p] for p in sram_pins):.3f} ns, floor {floor:.3f} ns (target {target:.3f} ns)")

    chains = [()] + [combo for size in range(1, MAX_UNITS + 1)
                     for combo in itertools.combinations_with_replacement(UNITS, size)]
    pin_plan, lift_plan = [], []
    for macro in sorted(pins):
        entry = pins[macro]
        if entry["pin"] not in slow:
            fail(f"{entry['pin']} has no arrival")
        need = floor - slow[entry["pin"]]
        if need <= 0:
            continue
        if need < LEFT_NS:
            print(f"skew: {macro} pin {slow[entry['pin']]:.3f} ns, {need:.3f} ns under the floor, left")
            continue
        # the shortest chain that brings the pin to the floor
        load = libraries["slow"].capacitance(entry["master"], entry["input"]) + WIRE_PF_PER_UM * 20
        options = sorted((chain_delay(libraries, "slow", list(c), load), len(c), c) for c in chains if c)
        fitting = [option for option in options if option[0] >= need]
        delay, _, cells = fitting[0] if fitting else options[-1]
        pin_plan.append((macro, entry["driver"], entry["input"], cells))
        print(f"skew: {macro} pin {slow[entry['pin']]:.3f} ns, {need:.3f} ns under the floor: "
              f"{' '.join(cells)} ({delay:.3f} ns)")
        # each group of its read registers the same delay, ending in the leaf buffer, never past the
        # latest register
        for net, group in sorted(reads.get(macro, {}).items()):
            names = [name for name, _, _ in group]
            missing = [name for name in names if name not in slow]
            if missing:
                fail(f"{missing[0]} has no arrival")
            group_latest = max(slow[name] for name in names)
            leaf_load = FLOP_CLOCK_PF * len(names) + WIRE_PF_PER_UM * 40
            lifts = []
            for c in chains:
                cells_lift = c + (LIFT_LEAF,)
                lift = chain_delay(libraries, "slow", list(cells_lift), leaf_load)
                if group_latest + lift > latest:
                    continue
                lifts.append((abs(lift - delay), len(cells_lift), cells_lift, lift))
            if not lifts:
                print(f"skew: {macro} read registers on {net} left as they are, the leaf buffer alone "
                      f"would take them past the latest register")
                continue
            _, _, cells_lift, lift = min(lifts)
            x = sum(x for _, x, _ in group) / len(group)
            y = sum(y for _, _, y in group) / len(group)
            lift_plan.append((macro, net, cells_lift, x, y, names))
            print(f"skew: {macro} {len(names)} read registers on {net} at {group_latest:.3f} ns: "
                  f"{' '.join(cells_lift)} ({lift:.3f} ns)")
    with open(sys.argv[7], "w") as out:
        out.write(f"set skew_latest {latest:.4f}\n")
        out.write(f"set skew_floor {floor:.4f}\n")
        out.write("set skew_pin_chains {\n")
        for macro, driver, input_pin, cells in pin_plan:
            out.write(f"    {{{macro} {driver} {input_pin} {{{' '.join(cells)}}}}}\n")
        out.write("}\n")
        out.write("set skew_lift_chains {\n")
        for macro, net, cells, x, y, names in lift_plan:
            out.write(f"    {{{macro} {{{net}}} {{{' '.join(cells)}}} {x:.2f} {y:.2f} {{{' '.join('{' + n + '}' for n in names)}}}}}\n")
        out.write("}\n")
    print(f"skew: {len(pin_plan)} SRAM clock pins delayed, {len(lift_plan)} groups of read registers lifted")


if __name__ == "__main__":
    main()
