#!/usr/bin/env python3
import argparse
import itertools
import random
import sys
from pathlib import Path

Z = 374
LANES = 17
LAYERS_PER_ROW = Z // LANES
INFO_GROUPS = 33
GROUPS = 93
BLOCK_ROWS = 60
MAX_EDGES = 5
INFO_EDGES = 3
SEED = 20240611

# pipeline figures of ldpc_decoder
WRITE_LATENCY = 9
STALL_LIMIT = 17
ADDRESS_QUEUE_DEPTH = 8
Q_FIFO_DEPTH = 5

ROOT = Path(__file__).resolve().parent.parent


class ScheduleError(Exception):
    pass


def information_weights():
    heavy = 3 * BLOCK_ROWS - 5 * INFO_GROUPS
    weights = [5] * INFO_GROUPS
    for k in range(heavy):
        weights[(k * INFO_GROUPS) // heavy] = 6
    return weights


def assign_groups(rng):
    weights = information_weights()
    for _ in range(1000):
        slots = [g for g in range(INFO_GROUPS) for _ in range(weights[g])]
        rng.shuffle(slots)
        rows = [slots[3 * r:3 * r + 3] for r in range(BLOCK_ROWS)]
        for _ in range(10000):
            bad = [r for r in range(BLOCK_ROWS) if len(set(rows[r])) < INFO_EDGES]
            if not bad:
                return rows
            r = bad[0]
            i = next(i for i in range(INFO_EDGES) if rows[r].count(rows[r][i]) > 1)
            r2 = rng.randrange(BLOCK_ROWS)
            j = rng.randrange(INFO_EDGES)
            if rows[r2][j] in rows[r] or rows[r][i] in rows[r2]:
                continue
            rows[r][i], rows[r2][j] = rows[r2][j], rows[r][i]
    raise ScheduleError("no group assignment without repeats")


def parity_groups(row):
    if row == 0:
        return [INFO_GROUPS]
    return [INFO_GROUPS - 1 + row, INFO_GROUPS + row]


def four_cycles(circulants):
    by_group = {}
    for (row, group), shift in circulants.items():
        by_group.setdefault(group, []).append((row, shift))
    pair_delta = {}
    found = []
    for group in sorted(by_group):
        for (r1, s1), (r2, s2) in itertools.combinations(sorted(by_group[group]), 2):
            delta = (s1 - s2) % Z
            for other, other_delta in pair_delta.get((r1, r2), []):
                if other != group and other_delta == delta:
                    found.append((r1, r2, other, group))
            pair_delta.setdefault((r1, r2), []).append((group, delta))
    return found


def choose_shifts(rng, info_rows):
    circulants = {}
    for row in range(BLOCK_ROWS):
        for group in parity_groups(row):
            circulants[(row, group)] = 0
    for row in range(BLOCK_ROWS):
        for group in info_rows[row]:
            for _ in range(1000):
                circulants[(row, group)] = rng.randrange(Z)
                if not four_cycles(circulants):
                    break
            else:
                raise ScheduleError(f"no shift for block row {row} group {group}")
    return circulants


def layer_words(groups, shifts, t):
    return [LAYERS_PER_ROW * g + (t + s) % LAYERS_PER_ROW for g, s in zip(groups, shifts)]


# one iteration from an empty pipeline: a read at edge T waits in two-cycle slots
# while an earlier read of its word is written at T+1 or later
def simulate(layers):
    time = 0
    pending = []
    stall = 0
    longest_stall = 0
    bubbles = 0
    reads = []
    writes = []
    previous_edges = None
    for words in layers:
        if previous_edges is not None and len(words) < previous_edges:
            time += 2
            bubbles += 2
        layer_reads = []
        for word in words:
            run = 0
            while any(w == word and when >= time + 1 for w, when in pending):
                time += 2
                stall += 2
                run += 2
            longest_stall = max(longest_stall, run)
            layer_reads.append(time)
            time += 2
        last = layer_reads[-1]
        layer_writes = [last + WRITE_LATENCY + 2 * e for e in range(len(words))]
        pending = [(w, when) for w, when in pending if when >= last]
        pending += list(zip(words, layer_writes))
        reads += layer_reads
        writes += layer_writes
        previous_edges = len(words)
    return {
        "stall": stall,
        "longest_stall": longest_stall,
        "bubbles": bubbles,
        "reads": reads,
        "writes": writes,
        "last_write": writes[-1],
    }


def occupancy(pushes, pops):
    events = sorted([(t, 1) for t in pushes] + [(t, -1) for t in pops], key=lambda x: (x[0], x[1]))
    level = 0
    peak = 0
    for _, step in events:
        level += step
        peak = max(peak, level)
    return peak


def iteration_layers(order, edges):
    layers = []
    for row in order:
        groups = [g for g, _ in edges[row]]
        shifts = [s for _, s in edges[row]]
        for t in range(LAYERS_PER_ROW):
            layers.append(layer_words(groups, shifts, t))
    return layers


def transition_cost(edges, first, second):
    layers = iteration_layers([first], edges)[-3:] + iteration_layers([second], edges)[:3]
    return simulate(layers)["stall"]


def choose_order(rng, edges, adverse=False):
    rows = list(range(BLOCK_ROWS))
    sign = -1 if adverse else 1
    cost = {(a, b): transition_cost(edges, a, b) for a in rows for b in rows if a != b}
    best = None
    for attempt in range(200):
        start = rng.choice(rows[1:])
        order = [start]
        left = set(rows) - {start}
        while left:
            options = sorted(left)
            rng.shuffle(options)
            options.sort(key=lambda b: sign * cost[(order[-1], b)])
            order.append(options[0])
            left.remove(options[0])
        total = sign * sum(cost[(a, b)] for a, b in zip(order, order[1:]))
        if best is None or total < best[0]:
            best = (total, order)
        if total == 0 and not adverse:
            break
    return best[1]


def order_edges(rng, info_rows, circulants):
    edges = []
    for row in range(BLOCK_ROWS):
        row_edges = [(g, circulants[(row, g)]) for g in info_rows[row] + parity_groups(row)]
        rng.shuffle(row_edges)
        edges.append(row_edges)
    return edges


def build(adverse=False):
    rng = random.Random(SEED)
    info_rows = assign_groups(rng)
    circulants = choose_shifts(rng, info_rows)
    edges = order_edges(rng, info_rows, circulants)
    order = choose_order(rng, edges, adverse)
    return order, edges


def check(order, edges):
    if sorted(order) != list(range(BLOCK_ROWS)):
        raise ScheduleError("row order is not a permutation of the block rows")
    if order[0] == 0:
        raise ScheduleError("block row 0 must follow a full block row, which gives the read bubble")
    circulants = {}
    weights = [0] * GROUPS
    for row, row_edges in enumerate(edges):
        groups = [g for g, _ in row_edges]
        if len(set(groups)) != len(groups):
            raise ScheduleError(f"block row {row} uses a group twice")
        info = sorted(g for g in groups if g < INFO_GROUPS)
        parity = sorted(g for g in groups if g >= INFO_GROUPS)
        if len(info) != INFO_EDGES or parity != parity_groups(row):
            raise ScheduleError(f"block row {row} has the wrong edges")
        for group, shift in row_edges:
            if not 0 <= shift < Z:
                raise ScheduleError(f"block row {row} shift {shift} out of range")
            if group >= INFO_GROUPS and shift != 0:
                raise ScheduleError(f"block row {row} parity group {group} has a shift")
            circulants[(row, group)] = shift
            weights[group] += 1
    if sorted(set(weights[:INFO_GROUPS])) != [5, 6]:
        raise ScheduleError(f"information column weights {sorted(set(weights[:INFO_GROUPS]))}")
    cycles = four_cycles(circulants)
    if cycles:
        r1, r2, g1, g2 = cycles[0]
        raise ScheduleError(f"4-cycle through block rows {r1}, {r2} and groups {g1}, {g2} ({len(cycles)} in all)")
    result = simulate(iteration_layers(order, edges))
    if result["stall"] > 0.02 * (2 * len(result["reads"]) + result["bubbles"]):
        raise ScheduleError(f"stall of {result['stall']} cycles an iteration, over 2 %")
    if result["longest_stall"] > STALL_LIMIT:
        raise ScheduleError(f"a stall of {result['longest_stall']} cycles")
    queue_pops = [w - 4 for w in result["writes"]]
    result["address_queue"] = occupancy(result["reads"], queue_pops)
    result["q_fifo"] = occupancy([r + 4 for r in result["reads"]], queue_pops)
    if result["address_queue"] > ADDRESS_QUEUE_DEPTH or result["q_fifo"] > Q_FIFO_DEPTH:
        raise ScheduleError(f"queues too shallow: {result['address_queue']} addresses, {result['q_fifo']} Q values")
    return result


def write_rom(path, order, edges):
    short = [p for p, row in enumerate(order) if len(edges[row]) < MAX_EDGES]
    if len(short) != 1:
        raise ScheduleError("exactly one block row must be short")
    lines = [
        "// generated by model/gen_schedule.py, do not edit",
        "module ldpc_schedule_rom (",
        "  input  logic [5:0] position,",
        "  input  logic [2:0] edge_index,",
        "  output logic [6:0] group,",
        "  output logic [4:0] offset,",
        "  output logic [4:0] rotation,",
        "  output logic       last_edge,",
        "  output logic       bubble",
        ");",
        "",
        "  // block row 0 has four edges, and a bubble before it",
        f"  localparam logic [5:0] SHORT_POSITION = 6'd{short[0]};",
        "",
        "  logic [16:0] entry;",
        "",
        "  assign group = entry[16:10];",
        "  assign offset = entry[9:5];",
        "  assign rotation = entry[4:0];",
        "  assign last_edge = (position == SHORT_POSITION) ? (edge_index == 3'd3) : (edge_index == 3'd4);",
        "  assign bubble = (position == SHORT_POSITION);",
        "",
        "  always_comb begin",
        "    case ({position, edge_index})",
    ]
    for position, row in enumerate(order):
        for e, (group, shift) in enumerate(edges[row]):
            offset = shift % LAYERS_PER_ROW
            rotation = shift // LAYERS_PER_ROW
            value = (group << 10) | (offset << 5) | rotation
            lines.append(f"      9'd{position * 8 + e}: entry = 17'h{value:05x};  // row {row} shift {shift}")
    lines += [
        "      default: entry = 17'h00000;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def c_table(values):
    return "{" + ", ".join(str(v) for v in values) + "}"


def write_header(path, order, edges):
    row_edges = [len(edges[r]) for r in range(BLOCK_ROWS)]
    groups = [[g for g, _ in edges[r]] + [0] * (MAX_EDGES - len(edges[r])) for r in range(BLOCK_ROWS)]
    shifts = [[s for _, s in edges[r]] + [0] * (MAX_EDGES - len(edges[r])) for r in range(BLOCK_ROWS)]
    lines = [
        "/* generated by model/gen_schedule.py, do not edit */",
        "#define LDPC_BLOCK_ROWS 60",
        "#define LDPC_MAX_EDGES 5",
        "",
        "/* block rows in processing order */",
        f"static const int ldpc_row_order[60] = {c_table(order)};",
        "",
        "/* edge count of block row r (indexed by row number) */",
        f"static const int ldpc_row_edges[60] = {c_table(row_edges)};",
        "",
        "/* column group of edge e of block row r, edge order */",
        "static const int ldpc_edge_group[60][5] = {",
    ]
    lines += [f"    {c_table(g)}," for g in groups]
    lines += [
        "};",
        "",
        "/* circulant shift, 0..373; unused entries 0 */",
        "static const int ldpc_edge_shift[60][5] = {",
    ]
    lines += [f"    {c_table(s)}," for s in shifts]
    lines += ["};"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rom", type=Path, default=ROOT / "rtl" / "ldpc_schedule_rom.sv")
    parser.add_argument("--header", type=Path, default=ROOT / "model" / "ldpc_schedule.h")
    parser.add_argument("--fewest-stalls", action="store_true",
                        help="order the same code for the fewest stalls")
    args = parser.parse_args()

    # the committed order keeps the hazards, so that every decode runs the stall path
    order, edges = build(adverse=not args.fewest_stalls)
    try:
        result = check(order, edges)
    except ScheduleError as error:
        print(f"gen_schedule: {error}", file=sys.stderr)
        return 1

    reads = len(result["reads"])
    cycles = 2 * reads + result["bubbles"] + result["stall"]
    print(f"reads an iteration        {reads}")
    print(f"read bubbles              {result['bubbles']} cycles")
    print(f"predicted stall           {result['stall']} cycles ({100.0 * result['stall'] / cycles:.2f} %)")
    print(f"longest stall             {result['longest_stall']} cycles")
    print(f"read slots an iteration   {cycles} cycles")
    print(f"address and q queues      {result['address_queue']}, {result['q_fifo']} entries")
    write_rom(args.rom, order, edges)
    write_header(args.header, order, edges)
    return 0


if __name__ == "__main__":
    sys.exit(main())
