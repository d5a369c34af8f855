"""Writes the pin plan of the compact outline, flow/compact/pin_plan.tsv.

Each signal pin keeps release 2.0's name, edge, layer and order along its edge; only the
positions are new. Positions are pin centres on the die edge in microns, on the routing tracks
of flow/tracks.tcl (0.48 um across vertical wires, 0.42 um across horizontal ones).
"""

import sys
from decimal import Decimal, ROUND_HALF_EVEN

DIE_WIDTH = Decimal("2499.84")
DIE_HEIGHT = Decimal("2497.32")
X_PITCH = Decimal("0.48")
Y_PITCH = Decimal("0.42")

# centre of the gap between the south pair (flow/compact/macro_place.tcl), where the clock
# enters the core
TRUNK = Decimal("1684.96")


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def row(names, start, pitch):
    return [(name, Decimal(start) + index * Decimal(pitch)) for index, name in enumerate(names)]


def snap(value, pitch):
    return (value / pitch).quantize(Decimal(1), rounding=ROUND_HALF_EVEN) * pitch


SYMBOL = ["sym_valid"] + bus("sym_i", 10) + bus("sym_q", 10)
STREAM = ["tmcc_valid", "tmcc_ready", "tmcc_last", "tmcc_error", "ews_flag"] + bus("tmcc_data", 32)
AHB_INPUTS = (["hsel"] + bus("haddr", 12) + bus("htrans", 2) + ["hwrite"] + bus("hsize", 3)
              + bus("hburst", 3) + bus("hprot", 4) + ["hready"] + bus("hwdata", 32))
AHB_OUTPUTS = ["hreadyout", "hresp", "irq"] + bus("hrdata", 32)

# symbol pins on the west edge, under the symbol buffer's keep-out, in front of the front end
west = row(SYMBOL, "480.0", "6.72")

# stream pins low on the east edge, under the keep-out of the south pair's east macro
east = row(STREAM, "20.0", "3.78")

# south edge, in release 2.0's order from west to east: chains 0 to 2,
# scan_en and test_mode, chain 3, the AHB inputs, the clocks and resets at the trunk
# channel, the AHB outputs, the fabric chain, chains 4 to 7
south = []
for chain, x in zip((0, 1, 2), ("860.0", "960.0", "1060.0")):
    south += row([f"scan_in[{chain}]", f"scan_out[{chain}]"], x, "12.0")
south += row(["scan_en", "test_mode"], "1130.0", "24.0")
south += row(["scan_in[3]", "scan_out[3]"], "1230.0", "12.0")
south += row(AHB_INPUTS, str(TRUNK - 48 - 58 * Decimal("4.8")), "4.8")
south += row(["rst_n", "clk", "hclk", "hresetn"], str(TRUNK - 24), "24.0")
south += row(AHB_OUTPUTS, str(TRUNK + 72), "4.8")
south += row(["scan_in[8]", "scan_out[8]"], str(TRUNK + 280), "24.0")
for chain, x in zip((4, 5, 6, 7), ("2040.0", "2160.0", "2280.0", "2400.0")):
    south += row([f"scan_in[{chain}]", f"scan_out[{chain}]"], x, "12.0")

lines = ["# written by flow/compact/pin_plan.py: pin centres on the die edge (um)",
         f"# die {DIE_WIDTH} by {DIE_HEIGHT} um",
         "name\tedge\tlayer\tx\ty"]
for name, y in west:
    lines.append(f"{name}\twest\tMetal3\t0\t{snap(y, Y_PITCH)}")
for name, y in east:
    lines.append(f"{name}\teast\tMetal3\t{DIE_WIDTH}\t{snap(y, Y_PITCH)}")
for name, x in south:
    lines.append(f"{name}\tsouth\tMetal2\t{snap(x, X_PITCH)}\t0")

names = [line.split("\t")[0] for line in lines[3:]]
if len(names) != len(set(names)):
    sys.exit("pin_plan.py: a name is planned twice")
sys.stdout.write("\n".join(lines) + "\n")
