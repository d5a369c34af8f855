#!/usr/bin/env python3
"""Plans the clock balance of the final stage from the clock arrivals at both corners.

Usage: clock_balance.py plan   SLOW FAST SLOW_LIB FAST_LIB EDGE_SLOW EDGE_FAST OUT.tcl
       clock_balance.py adjust SLOW FAST SLOW_LIB FAST_LIB EDGE_SLOW EDGE_FAST OUT.tcl ROOT BRANCHES
       clock_balance.py trim   SLOW FAST SLOW_LIB FAST_LIB EDGE_SLOW EDGE_FAST OUT.tcl BRANCHES MEASURED

SLOW and FAST are flow/clock_arrivals.tcl's files, BRANCHES the present symbol branches as
flow/clock_balance.tcl writes them. The chip balances the front end's tree to the block's clk pin
with release 1.1's mean insertion delay (EDGE_SLOW, EDGE_FAST). A root delay takes the mean of the
core clock's registers to the edge at the fast corner, and the symbol port registers get branches
of their own: from a tap on the tree, a chain of buffers and delay cells, and leaf buffers of up to
seven registers each.

Every cell scales between the corners by about the same ratio, so a branch's cells move the
registers along one line, and the tap sets where that line passes the edge. Where no tap near the
registers lies on a line through the edge, two branches from taps whose lines differ share the
leaves, and the share sets the mean's ratio. 'plan' chooses taps, shares and cells, 'adjust' the
cells again with each branch's measured error taken as the model's, and 'trim' other cells of the
same footprint class where they stand, from the measured arrivals plus the change of the cells'
Liberty delay.
"""
import bisect
import itertools
import math
import re
import sys

# units of a chain: a buffer, a delay cell or a pair of inverters
INVERTER_PAIRS = [("sg13g2_inv_%d" % a, "sg13g2_inv_%d" % b) for a, b in ((2, 2), (2, 4), (4, 4), (4, 8), (8, 8))]
# the last pad drives every leaf, where a buf_1 feeding a buf_2 leaf gave the registers 154.6 ps of
# clock slew at the typical corner against the 150 ps limit, so no pad is a buf_1 and no leaf is
# weaker than a buf_4
PAD_UNITS = [("sg13g2_buf_2",), ("sg13g2_buf_4",), ("sg13g2_buf_8",), ("sg13g2_dlygate4sd1_1",),
             ("sg13g2_dlygate4sd2_1",), ("sg13g2_dlygate4sd3_1",)]
ROOT_UNITS = [("sg13g2_buf_2",), ("sg13g2_buf_4",), ("sg13g2_buf_8",), ("sg13g2_buf_16",),
              ("sg13g2_dlygate4sd1_1",)] + INVERTER_PAIRS
LEAF_CELL = "sg13g2_buf_4"
LEAF_OPTIONS = ["sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
LEAF_PINS = 7
MAX_PADS = 4
TAP_REACH_UM = 300.0
WIRE_PF_PER_UM = 0.0002
ROOT_LOAD_PF = 0.02
FLOP_CLOCK_PF = 0.0025
SLEW_NS = {"slow": 0.06, "fast": 0.03}
# the project's bound on the symbol registers' mean from the edge (flow/port_latency_goal.py)
GOAL_NS = 0.010
# and how far from the slow edge each of two branches may lie on its own
SPREAD_NS = 0.05
# A branch without pads loads its tap with the whole wire to its leaves, which the chain model
# leaves out. A plan of leaves 242 um from such a tap measured their registers 0.25 ns late, so a
# branch without pads is planned only where its leaves lie within one chain spacing of the tap.
BARE_REACH_UM = 30.0


def fail(message):
    print(f"clock balance FAIL: {message}")
    sys.exit(1)


class Library:
    def __init__(self, path):
        with open(path) as lib_file:
            self.text = lib_file.read()
        self.cells = {m.group(1): m.end() for m in
                      re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', self.text)}
        self.memo = {}

    def _block(self, cell, start_pattern):
        if cell not in self.cells:
            fail(f"no cell {cell} in the library")
        start = self.cells[cell]
        end = min([p for p in (self.text.find("\n  cell", start), self.text.find("\ncell", start)) if p > 0]
                  or [len(self.text)])
        match = re.search(start_pattern, self.text[start:end])
        if not match:
            fail(f"{cell} has no {start_pattern}")
        return self.text[start + match.start():end]

    def capacitance(self, cell, pin="A"):
        if ("cap", cell, pin) not in self.memo:
            self.memo[("cap", cell, pin)] = self._capacitance(cell, pin)
        return self.memo[("cap", cell, pin)]

    def delay(self, cell, slew, load, edge="rise"):
        return self.table(cell, f"cell_{edge}", slew, load)

    def transition(self, cell, slew, load, edge="rise"):
        return self.table(cell, f"{edge}_transition", slew, load)

    def table(self, cell, name, slew, load):
        key = (name, cell, round(slew, 4), round(load, 4))
        if key not in self.memo:
            self.memo[key] = self._table(cell, name, round(slew, 4), round(load, 4))
        return self.memo[key]

    def _capacitance(self, cell, pin):
        block = self._block(cell, r'pin\s*\(\s*"?%s"?\s*\)' % pin)
        match = re.search(r'\bcapacitance\s*:\s*([0-9.eE+-]+)', block)
        if not match:
            fail(f"{cell}/{pin} has no capacitance")
        return float(match.group(1))

    def _table(self, cell, name, slew, load):
        block = self._block(cell, r'\b%s\s*\(' % name)
        block = block[:block.find("}")]
        index_1 = [float(x) for x in re.search(r'index_1\s*\(\s*"([^"]*)"', block).group(1).split(",")]
        index_2 = [float(x) for x in re.search(r'index_2\s*\(\s*"([^"]*)"', block).group(1).split(",")]
        values = re.search(r'values\s*\((.*?)\)\s*;', block, re.S).group(1)
        rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
        return interpolate(index_1, index_2, rows, slew, load)


def interpolate(index_1, index_2, rows, first, second):
    def bracket(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    def line(x0, x1, y0, y1, x):
        return y0 + (y1 - y0) * (x - x0) / (x1 - x0)

    low, high = bracket(index_1, first)
    left, right = bracket(index_2, second)
    at_low = line(index_2[left], index_2[right], rows[low][left], rows[low][right], second)
    at_high = line(index_2[left], index_2[right], rows[high][left], rows[high][right], second)
    return line(index_1[low], index_1[high], at_low, at_high, first)


def read_arrivals(path):
    registers, symbols, nodes = [], [], []
    with open(path) as arrivals:
        for line in arrivals:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "register" and len(fields) == 4:
                registers.append((float(fields[2]) + float(fields[3])) / 2)
            elif fields[0] == "symbol" and len(fields) == 6:
                symbols.append(((float(fields[2]) + float(fields[3])) / 2, float(fields[4]), float(fields[5]),
                                fields[1].startswith("spare_")))
            elif fields[0] == "node" and len(fields) == 9:
                nodes.append({"inst": fields[1], "pin": fields[2], "net": fields[3],
                              "arrival": (float(fields[4]) + float(fields[5])) / 2,
                              "x": float(fields[6]), "y": float(fields[7]), "loads": int(fields[8])})
            else:
                fail(f"unread line in {path}: {line.strip()}")
    if not registers or not symbols:
        fail(f"{path} has no registers or no symbol registers")
    return registers, symbols, nodes


def chain(libraries, corner, cells, last_load, spacing_um=30.0):
    """Delay and output slew of a chain of cells, each driving the next over spacing_um of wire, the
    last driving last_load. Each cell takes the slew of the one before it: a weak last pad before
    the leaves slowed them by up to 0.07 ns more than a fixed slew gave (run 81)."""
    library = libraries[corner]
    total = 0.0
    slew = SLEW_NS[corner]
    edge = "rise"
    for position, cell in enumerate(cells):
        if position + 1 < len(cells):
            load = library.capacitance(cells[position + 1]) + WIRE_PF_PER_UM * spacing_um
        else:
            load = last_load
        if "_inv_" in cell:
            edge = "fall" if edge == "rise" else "rise"
        total += library.delay(cell, slew, load, edge)
        slew = library.transition(cell, slew, load, edge)
    return total, slew


def chain_delay(libraries, corner, cells, last_load, spacing_um=30.0):
    return chain(libraries, corner, cells, last_load, spacing_um)[0]


def leaf_delay_at(library, master, slew):
    """A leaf buffer driving its registers, from the slew of the pad before it."""
    return library.delay(master, slew, LEAF_PINS * FLOP_CLOCK_PF + WIRE_PF_PER_UM * 60)


def leaf_groups(symbols):
    """Symbol lines in order of x, LEAF_PINS a leaf, as flow/clock_balance.tcl groups them."""
    order = sorted(range(len(symbols)), key=lambda index: symbols[index][1])
    return [order[first:first + LEAF_PINS] for first in range(0, len(order), LEAF_PINS)]


def read_branches(path):
    """Present branches: taps, pad spacing and pads; leaves: master, branch and registers."""
    branches, leaves = {}, []
    with open(path) as branch_file:
        for line in branch_file:
            fields = line.split()
            if fields and fields[0] == "branch" and len(fields) >= 4:
                branches[int(fields[1])] = {"tap": fields[2], "spacing": float(fields[3]),
                                            "pads": tuple(fields[4:])}
            elif fields and fields[0] == "leaf" and len(fields) == 5:
                leaves.append({"master": fields[2], "branch": int(fields[3]), "registers": int(fields[4])})
            elif fields and fields[0] == "member" and len(fields) == 3:
                continue
            elif fields:
                fail(f"unread line in {path}: {line.strip()}")
    if sorted(branches) != list(range(len(branches))) or not branches or not leaves:
        fail(f"{path} holds no branch or no leaf")
    if any(leaf["branch"] not in branches for leaf in leaves):
        fail(f"{path} has a leaf on a branch that it does not list")
    return [branches[number] for number in range(len(branches))], leaves


def cells_key(pads, leaf_masters):
    return f"{';'.join(','.join(branch) for branch in pads)} {','.join(leaf_masters)}"


def trim(arrivals, libraries, edge, tree, out_path):
    corners = ("slow", "fast")
    if len(sys.argv) != 11:
        fail("trim needs the present branches and the list of measured cells")
    branches, leaves = read_branches(sys.argv[9])
    total = sum(leaf["registers"] for leaf in leaves)
    if total == 0:
        fail("no symbol port register on the leaves")
    with open(sys.argv[10]) as measured_file:
        visited = {line.strip() for line in measured_file if line.strip()}
    goal = {}
    for c in corners:
        registers = [a for a, _, _, spare in arrivals[c][1] if not spare]
        if len(registers) != total:
            fail(f"{len(registers)} symbol port registers measured, {total} on the leaves")
        goal[c] = sum(registers) / len(registers)

    # delay of each branch, over its registers
    def branch_delays(pads, leaf_masters, corner):
        library = libraries[corner]
        delays = []
        for number, branch in enumerate(branches):
            own = [(master, leaf["registers"]) for master, leaf in zip(leaf_masters, leaves)
                   if leaf["branch"] == number]
            load = sum(library.capacitance(master) for master, _ in own) + WIRE_PF_PER_UM * 60
            pad_delay, slew = chain(libraries, corner, list(pads[number]), load, branch["spacing"])
            registers = sum(count for _, count in own)
            delays.append(pad_delay + sum(count * leaf_delay_at(library, master, slew) for master, count in own)
                          / max(registers, 1))
        return delays

    shares = [sum(leaf["registers"] for leaf in leaves if leaf["branch"] == number) / total
              for number in range(len(branches))]
    # each branch's own registers, as measured
    membership = read_membership(sys.argv[9])
    measured_branches = {c: [] for c in corners}
    for c, path in zip(corners, sys.argv[2:4]):
        by_name = dict(arrivals_by_name(path))
        for number in range(len(branches)):
            names = [name for name, leaf in membership.items() if leaves[leaf]["branch"] == number]
            if not names or any(name not in by_name for name in names):
                fail(f"the registers of branch {number} are not all measured")
            measured_branches[c].append(sum(by_name[name] for name in names) / len(names))

    current = tuple(branch["pads"] for branch in branches)
    masters = tuple(leaf["master"] for leaf in leaves)
    now = {c: branch_delays(current, masters, c) for c in corners}
    measured = max(abs(goal[c] - edge[c]) for c in corners)
    print(f"trim: symbol port registers {goal['slow']:.3f} / {goal['fast']:.3f} ns, tree mean "
          f"{tree['slow']:.3f} / {tree['fast']:.3f} ns, cells {cells_key(current, masters)}, "
          f"symbols' error {measured:.3f} ns")

    # every choice of at most two cells changed among the pads and the leaves
    pad_options = [unit[0] for unit in PAD_UNITS]
    slots = [(number, position) for number, branch in enumerate(branches) for position in range(len(branch["pads"]))]
    cells = [current[number][position] for number, position in slots] + list(masters)
    choices = [pad_options] * len(slots) + [LEAF_OPTIONS] * len(masters)

    def split(candidate):
        pads = [list(branch["pads"]) for branch in branches]
        for (number, position), cell in zip(slots, candidate):
            pads[number][position] = cell
        return tuple(tuple(branch) for branch in pads), tuple(candidate[len(slots):])

    candidates = {tuple(cells)}
    for first in range(len(cells)):
        for one in choices[first]:
            single = list(cells)
            single[first] = one
            candidates.add(tuple(single))
            for second in range(first + 1, len(cells)):
                for two in choices[second]:
                    double = list(single)
                    double[second] = two
                    candidates.add(tuple(double))
    best = None
    best_changed = None
    for candidate in sorted(candidates):
        pads, leaf_masters = split(candidate)
        changes = sum(1 for old, new in zip(cells, candidate) if old != new)
        if changes and cells_key(pads, leaf_masters) in visited:
            continue
        delays = {c: branch_delays(pads, leaf_masters, c) for c in corners}
        result = {c: goal[c] + sum(share * (new - old) for share, new, old in zip(shares, delays[c], now[c]))
                  for c in corners}
        error = max(abs(result[c] - edge[c]) for c in corners)
        # each branch stays near the slow edge, so that the registers' spread stays small
        spread = max(abs(measured + new - old - edge["slow"])
                     for measured, new, old in zip(measured_branches["slow"], delays["slow"], now["slow"]))
        key = (math.floor(max(0.0, spread - SPREAD_NS) / 0.001), math.floor(error / 0.001), changes, error)
        if best is None or key < best[0]:
            best = (key, pads, leaf_masters, result)
        if changes and (best_changed is None or key < best_changed[0]):
            best_changed = (key, pads, leaf_masters, result)
    # the present cells end the trim only once they meet the goal: the compact's trim stopped on them
    # at 0.011 ns, where other cells were still untried
    if best[0][2] == 0 and measured > GOAL_NS and best_changed is not None:
        best = best_changed
    key, pads, leaf_masters, result = best
    print(f"trim: cells {cells_key(pads, leaf_masters)}: {result['slow']:.3f} / {result['fast']:.3f} ns, "
          f"error {key[3]:.3f} ns")
    with open(out_path, "w") as out:
        out.write(f"set balance_measured_error {measured:.4f}\n")
        out.write(f"set balance_predicted_error {key[3]:.4f}\n")
        out.write(f"set symbol_pads {{{' '.join('{' + ' '.join(branch) + '}' for branch in pads)}}}\n")
        out.write(f"set symbol_leaf_cells {{{' '.join(leaf_masters)}}}\n")


def main():
    if len(sys.argv) < 9:
        fail("usage: clock_balance.py plan|adjust|trim SLOW FAST SLOW_LIB FAST_LIB EDGE_SLOW EDGE_FAST OUT.tcl ...")
    mode = sys.argv[1]
    corners = ("slow", "fast")
    arrivals = dict(zip(corners, (read_arrivals(sys.argv[2]), read_arrivals(sys.argv[3]))))
    libraries = dict(zip(corners, (Library(sys.argv[4]), Library(sys.argv[5]))))
    edge = dict(zip(corners, (float(sys.argv[6]), float(sys.argv[7]))))
    out_path = sys.argv[8]

    tree = {c: sum(arrivals[c][0]) / len(arrivals[c][0]) for c in corners}
    symbols = {c: sum(a for a, _, _, spare in arrivals[c][1] if not spare)
               / sum(1 for *_, spare in arrivals[c][1] if not spare) for c in corners}
    print(f"tree mean {tree['slow']:.3f} / {tree['fast']:.3f} ns, symbol registers {symbols['slow']:.3f} / "
          f"{symbols['fast']:.3f} ns, edge {edge['slow']:.3f} / {edge['fast']:.3f} ns")
    if mode == "trim":
        trim(arrivals, libraries, edge, tree, out_path)
        return

    leaf_delay = {c: libraries[c].delay(LEAF_CELL, SLEW_NS[c], LEAF_PINS * FLOP_CLOCK_PF + WIRE_PF_PER_UM * 60)
                  for c in corners}
    # the cells' common ratio between the corners, along which the trim moves the registers
    ratio = leaf_delay["fast"] / leaf_delay["slow"]

    # root delay: the tree's mean to the edge at the fast corner
    def root_shift(cells):
        if not cells:
            return {c: 0.0 for c in corners}
        return {c: chain_delay(libraries, c, cells, ROOT_LOAD_PF) for c in corners}

    if mode == "adjust":
        if len(sys.argv) != 11:
            fail("adjust needs the current root cells and the present branches")
        current_root = [cell for cell in sys.argv[9].split(",") if cell]
        branches, present_leaves = read_branches(sys.argv[10])
        base_tree = {c: tree[c] - root_shift(current_root)[c] for c in corners}
    elif mode == "plan":
        current_root = []
        base_tree = dict(tree)
    else:
        fail(f"unknown mode {mode}")

    root_options = [()] + [sum(combo, ()) for size in (1, 2)
                           for combo in itertools.combinations_with_replacement(ROOT_UNITS, size)]
    best_root = min(root_options, key=lambda cells: (abs(base_tree["fast"] + root_shift(cells)["fast"] - edge["fast"]), len(cells)))
    shift = root_shift(best_root)
    shift_now = root_shift(current_root)
    print(f"root delay {' '.join(best_root) or 'none'}: tree mean {base_tree['slow'] + shift['slow']:.3f} / "
          f"{base_tree['fast'] + shift['fast']:.3f} ns")

    # leaves of the symbol registers and the taps within reach of them
    symbol_lines = arrivals["slow"][1]
    groups = leaf_groups(symbol_lines)
    counts = [sum(1 for index in group if not symbol_lines[index][3]) for group in groups]
    total = sum(counts)

    def centre(indices):
        return (sum(symbol_lines[index][1] for index in indices) / len(indices),
                sum(symbol_lines[index][2] for index in indices) / len(indices))

    centre_x, centre_y = centre(range(len(symbol_lines)))
    fast_nodes = {node["inst"]: node for node in arrivals["fast"][2]}
    nodes, taps = {}, {}
    for node in arrivals["slow"][2]:
        if node["inst"] not in fast_nodes:
            continue
        nodes[node["inst"]] = (node, {"slow": node["arrival"], "fast": fast_nodes[node["inst"]]["arrival"]})
        # only the free branch of clk, never a gated branch or the fabric clock's tree
        if not node["net"].endswith("_clk") or node["net"].endswith("_hclk") or node["loads"] > 7:
            continue
        if math.hypot(node["x"] - centre_x, node["y"] - centre_y) <= TAP_REACH_UM:
            taps[node["inst"]] = nodes[node["inst"]]
    if mode == "plan" and not taps:
        fail(f"no tap on the tree within {TAP_REACH_UM} um of the symbol registers")
    if mode == "adjust":
        for branch in branches:
            if branch["tap"] not in nodes:
                fail(f"the tap {branch['tap']} is gone")
            taps[branch["tap"]] = nodes[branch["tap"]]

    pad_options = [sum(combo, ()) for size in range(1, MAX_PADS + 1)
                   for combo in itertools.combinations_with_replacement(PAD_UNITS, size)]
    pad_cache = {}

    def pad_delay(combo, distance, leaves):
        """The pads' delay and the leaves' behind them."""
        key = (combo, round(distance / 50.0), leaves)
        if key not in pad_cache:
            load = {c: libraries[c].capacitance(LEAF_CELL) * leaves + WIRE_PF_PER_UM * 60 for c in corners}
            spacing = distance / (len(combo) + 1)
            pad_cache[key] = {}
            for c in corners:
                delay, slew = chain(libraries, c, list(combo), load[c], spacing)
                pad_cache[key][c] = delay + leaf_delay_at(libraries[c], LEAF_CELL, slew)
        return pad_cache[key]

    def branch_options(tap_name, leaf_indices, correction, combos):
        """Each choice of pads for a branch from a tap to the given leaves, with its registers' arrival."""
        node, tap = taps[tap_name]
        x, y = centre([index for leaf in leaf_indices for index in groups[leaf]])
        distance = math.hypot(node["x"] - x, node["y"] - y)
        options = []
        for combo in combos:
            if not combo and mode == "plan" and distance > BARE_REACH_UM:
                continue
            delays = pad_delay(combo, distance, len(leaf_indices))
            options.append((combo, distance, {c: tap[c] + shift[c] - shift_now[c] + delays[c] + correction[c]
                                              for c in corners}))
        return options

    def judge(parts):
        """The mean of the branches' registers: its error, and the error left once cells move it along the ratio."""
        mean = {c: sum(share * result[c] for share, result in parts) for c in corners}
        error = max(abs(mean[c] - edge[c]) for c in corners)
        offset = (mean["fast"] - edge["fast"]) - ratio * (mean["slow"] - edge["slow"])
        return mean, error, abs(offset) / (1.0 + ratio)

    best = None

    def consider(line_error, error, branch_count, distance, pad_count, plan):
        nonlocal best
        # among the plans that the model puts within the goal, the one that the trim can take nearest,
        # two branches before one: a single branch moves its registers along one line, and the line
        # that a plan put through the edge measured 0.016 ns early at the slow corner, which the trim
        # cannot leave. Two branches give it a second direction.
        key = (error > GOAL_NS, math.floor(line_error / 0.002), -branch_count, math.floor(error / 0.002), distance,
               pad_count, error)
        if best is None or key < best[0]:
            best = (key, plan)

    if mode == "plan":
        # one branch to every leaf
        everything = list(range(len(groups)))
        for tap_name in sorted(taps):
            for combo, distance, result in branch_options(tap_name, everything, {c: 0.0 for c in corners}, pad_options):
                mean, error, line_error = judge([(1.0, result)])
                consider(line_error, error, 1, distance, len(combo),
                         ([tap_name], [combo], [0] * len(groups), mean))
        # two branches, the second to the leaves nearest its tap. A late tap may drive its leaves
        # without pads. Each branch alone lies near the slow edge, so that the registers' spread
        # stays small
        branch_pads = [()] + pad_options
        for second in sorted(taps):
            node = taps[second][0]
            nearest = sorted(range(len(groups)), key=lambda leaf: math.hypot(
                centre(groups[leaf])[0] - node["x"], centre(groups[leaf])[1] - node["y"]))
            for count in range(1, len(groups)):
                own = sorted(nearest[:count])
                rest = sorted(nearest[count:])
                share = sum(counts[leaf] for leaf in own) / total
                if share == 0.0 or share == 1.0:
                    continue
                seconds = [option for option in branch_options(second, own, {c: 0.0 for c in corners}, branch_pads)
                           if abs(option[2]["slow"] - edge["slow"]) <= SPREAD_NS]
                for first in sorted(taps):
                    if first == second:
                        continue
                    firsts = [option for option in branch_options(first, rest, {c: 0.0 for c in corners}, branch_pads)
                              if abs(option[2]["slow"] - edge["slow"]) <= SPREAD_NS]
                    for combo_1, distance_1, result_1 in firsts:
                        for combo_2, distance_2, result_2 in seconds:
                            mean, error, line_error = judge([(1.0 - share, result_1), (share, result_2)])
                            consider(line_error, error, 2, distance_1 + distance_2, len(combo_1) + len(combo_2),
                                     ([first, second], [combo_1, combo_2],
                                      [1 if leaf in own else 0 for leaf in range(len(groups))], mean))
    else:
        # the present taps and shares, with each branch's measured error taken as the model's
        if len(present_leaves) != len(groups):
            fail(f"{len(present_leaves)} leaves present, {len(groups)} groups of symbol registers measured")
        by_register = {}
        for c, path in zip(corners, sys.argv[2:4]):
            for name, arrival in arrivals_by_name(path):
                by_register.setdefault(name, {})[c] = arrival
        membership = read_membership(sys.argv[10])
        branch_pads = ([()] if len(branches) > 1 else []) + pad_options
        parts = []
        for number, branch in enumerate(branches):
            leaf_indices = [index for index, leaf in enumerate(present_leaves) if leaf["branch"] == number]
            names = [name for name, leaf in membership.items() if leaf in leaf_indices]
            if any(name not in by_register or len(by_register[name]) != 2 for name in names):
                fail(f"a register of branch {number} has no measured arrival at both corners")
            if not names:
                fail(f"branch {number} clocks no symbol port register")
            measured = {c: sum(by_register[name][c] for name in names) / len(names) for c in corners}
            model = branch_options(branch["tap"], leaf_indices, {c: 0.0 for c in corners}, [branch["pads"]])[0][2]
            correction = {c: measured[c] - model[c] - shift[c] + shift_now[c] for c in corners}
            options = [option for option in branch_options(branch["tap"], leaf_indices, correction, branch_pads)
                       if abs(option[2]["slow"] - edge["slow"]) <= SPREAD_NS or len(branches) == 1]
            if not options:
                fail(f"no pads put branch {number} within {SPREAD_NS} ns of the slow edge")
            parts.append((len(names) / total, options))
        for choice in itertools.product(*[options for _, options in parts]):
            mean, error, line_error = judge([(share, option[2]) for (share, _), option in zip(parts, choice)])
            # the taps and shares stay, so only the error counts
            consider(0.0, error, len(parts), sum(option[1] for option in choice),
                     sum(len(option[0]) for option in choice),
                     ([branch["tap"] for branch in branches], [option[0] for option in choice],
                      [leaf["branch"] for leaf in present_leaves], mean))
    key, (tap_names, combos, leaf_branches, mean) = best
    key = key[1:]
    for number, (tap_name, combo) in enumerate(zip(tap_names, combos)):
        node = taps[tap_name][0]
        share = sum(count for count, branch in zip(counts, leaf_branches) if branch == number) / total
        print(f"symbol branch {number} from {node['inst']}/{node['pin']} ({node['net']}), pads {' '.join(combo)}, "
              f"{leaf_branches.count(number)} leaves of {LEAF_CELL}, {share:.2f} of the registers")
    print(f"symbol registers {mean['slow']:.3f} / {mean['fast']:.3f} ns, error {key[5]:.3f} ns, "
          f"{key[0] * 0.002:.3f} ns or more off the cells' line through the edge")

    measured = max(abs(symbols["slow"] - edge["slow"]), abs(symbols["fast"] - edge["fast"]),
                   abs(tree["fast"] - edge["fast"]))
    print(f"measured error {measured:.3f} ns")
    with open(out_path, "w") as out:
        out.write(f"set balance_measured_error {measured:.4f}\n")
        out.write(f"set balance_symbols_error {max(abs(symbols[c] - edge[c]) for c in corners):.4f}\n")
        out.write(f"set clock_root_cells {{{' '.join(best_root)}}}\n")
        out.write(f"set symbol_taps {{{' '.join('{' + taps[name][0]['inst'] + ' ' + taps[name][0]['pin'] + '}' for name in tap_names)}}}\n")
        out.write(f"set symbol_pads {{{' '.join('{' + ' '.join(combo) + '}' for combo in combos)}}}\n")
        out.write(f"set symbol_leaf_branches {{{' '.join(str(branch) for branch in leaf_branches)}}}\n")
        out.write(f"set symbol_leaf_cell {LEAF_CELL}\n")
        out.write(f"set symbol_leaf_pins {LEAF_PINS}\n")


def arrivals_by_name(path):
    """Each symbol port register's clock pin and its arrival, the spare flops left out."""
    with open(path) as arrivals:
        for line in arrivals:
            fields = line.split()
            if fields and fields[0] == "symbol" and not fields[1].startswith("spare_"):
                yield fields[1], (float(fields[2]) + float(fields[3])) / 2


def read_membership(path):
    """The leaf of each symbol port register's clock pin, from the branches file."""
    membership = {}
    with open(path) as branch_file:
        for line in branch_file:
            fields = line.split()
            # the database escapes the brackets of bus bits, timing names do not
            if fields and fields[0] == "member" and len(fields) == 3:
                membership[fields[1].replace("\\", "")] = int(fields[2])
    if not membership:
        fail(f"{path} names no register on a leaf")
    return membership

if __name__ == "__main__":
    main()
