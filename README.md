# Bayreuth-TMCC

Bayreuth-TMCC is the ISDB-S3 TMCC and emergency-warning decoder of a SiGe satellite 4K/8K tuner. It
finds the frame in the 10-bit I/Q symbol stream of the front end, derotates and tracks the pi/2-BPSK
TMCC symbols, decodes the TMCC codeword with a 17-lane layered LDPC decoder and a BCH decoder, streams
the decoded TMCC to the host over a 32-bit valid/ready port, and raises `ews_flag` when a correctly
decoded TMCC carries the emergency start bit. It is one flat level, `tmcc_top`, in IHP SG13G2 at
90 MHz, with eight SRAM macros and an AHB-Lite slave for configuration.

![Routed layout](doc/layout.png)

Posterior macros lie along the north edge, the check-state macros in the turned west and east
columns, the symbol buffer in the south-west corner, and the logic in the centre and the south band.
The supply pins are the ends of the TopMetal1 straps at the north and south edges, and TopMetal2 is
left to the chip.

**Status: signed off, release 1.1 is commit bfd9ef4.** The whole sign-off run 10 (`make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 9a84e45, every stage rebuilt with eight
threads) gave SIGNOFF PASS with nothing pending, and the project's own checks and the standby and
BCH power windows passed in the same run. Its figures are recorded in runs/signoff.csv, and
runs/signoff_4.rst has the report's lines. Run 10 measures power in operation at 34 Mbaud
(runs/power.rst), where release 1.0 measured the workload run's decoder window. Run 11 (`make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of bfd9ef4) gave SIGNOFF PASS under the
release bars with the same figures (runs/release.rst). The layout is that of release 1.0, and RTL
freeze starts at commit 0ec17ce.

Release 1.0 is commit 80af312 (runs/release.rst, run 9). It stays buildable from that commit: check
it out in a fresh clone, link build/ to a cache folder, and run `make signoff
SIGNOFF_FLAGS=--release`. Its `.ci/run` passed again from a fresh clone of 80af312 with an empty
HOME in 15.9 minutes at four cores, with the tools of run 10.

## Targets and results

Figures are from the whole sign-off run 10 (commit 9a84e45), as recorded in runs/signoff.csv, and
from the project's own checks in the same run. The layout and every timing, area and layout figure
are equal to release 1.0's (runs 8 and 9). Slack is signoff's, on extracted parasitics with 5% OCV.
The integration notes are in doc/integration.rst, and the runs table in runs/README.rst.

| target | requirement | measured in run 10 |
|---|---|---|
| core clock, setup | 11.111 ns at slow_1p08V_125C, 5% OCV, 0.33 ns uncertainty | +0.684 ns (typical +1.213, fast +1.518) |
| hold | met at fast_1p32V_m40C, 0.05 ns uncertainty | +0.088 ns fast, +0.306 ns slow |
| fabric clock and scan shift | 20 ns, 40 ns | met in both modes at every corner (scan shift setup +9.957 ns) |
| clock insertion delay | at most 2.7 ns to every flop and SRAM clock pin | 1.710 ns (flow/clock_report.tcl), mean arrival 1.684 ns (signoff) |
| clock skew | at most 0.6 ns | 0.311 ns over flops and SRAM pins, 0.207 ns over registers (signoff) |
| port budgets | 4.4 ns symbols, 5.5 ns stream and flag, 9 ns AHB | met, port registers within 0.122 ns of the mean arrival |
| stall share | at most 10% of decoder cycles | 1.081% (bench workload) |
| cycles an iteration | 13,158 plus stall | 13,322 (bench workload) |
| 20-iteration decode and BCH | before the next codeword arrives (2,946,494 cycles) | 279,430 cycles, 2,667,064 to spare |
| static IR drop | at most 3% a rail, 1% of it for the block | 0.34% (4.1 mV) at the peak of operation, fed at the strap ends |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as required |
| outline | die at most 8,101,417 um2, aspect 1.0 to 1.3 | 2,870.40 x 2,822.40 um (8,101,417 um2), 1.017 |
| utilisation | 54% at the start | 56.1% placed, 56.5% routed |
| router DRC, antennas, DRC, LVS | none | 0, 0, no marker, clean |
| cells | 43,065 planned (corrected to the synthesized figure), at most 1.5 x 62,000 from synthesis | 43,065 from synthesis, 52,042 placed with scan, tree and repair |
| power | none set | standby 26.5 mW, peak 83.8 mW, average 31.7 mW over a codeword period at 20 iterations (typical corner, bench run operation, run 10; runs/power.rst) |
| coverage | 90% of lines and branches | 99.3% lines, 99.2% branches |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 |
| bench time | all runs under 40 s, about 30 s aimed | 25.7 s for six runs in Verilator (signoff's figure) |

## Closed and open

Closed in run 10: every check of the sign-off command (lock, design, bench, coverage, mutants, gate-level
simulation of the synthesized and final netlists, size, equivalence to the synthesized netlist and
to the RTL, structure, crossings, placement, macros, grid, routing, antennas, power, IR drop, DRC,
LVS, corners, parasitics, slack, clocks, electrical, SDC, constraints, exceptions, the six goals and
the twelve planted faults), the project's own checks (floorplan, constraints, clock insertion and
skew, scan shift through all nine chains, four-state reset check) and the read-back of the hand-off
views. The kit's own DRC script ran its 37 main rule tables on the same GDS and found markers only
inside the kit's SRAM layouts. Its extra rule set has no result yet: in flat mode it ran out of
memory, and in deep mode it had not reached its first rule after more than five hours of processor
time when this page was last written, held up by stepwise sizing loops of the deck's layer
derivations (runs/extra_rules.rst).

Open and known weaknesses:

- Standby power is 26.5 mW, 76% of the energy of a codeword period at 20 iterations. The correlator
  forms its 16 metrics for every symbol while locked (11.1 mW), and the idle decoder's registers are
  clocked (6.5 mW). runs/power.rst lists the causes with estimated savings of about 22 mW in all;
  none of them is made, since the RTL stays frozen.

- The standard's LDPC parity-check table and frame tables are not available to the project. The
  schedule ROM holds a code of the standard's family shape from model/gen_schedule.py, and the frame
  model stands in for the standard's frame. Loading the standard's table changes only the ROM
  contents and the test cases.
- Seven mutants of signoff's draw survive the bench (27 of 30 and 16 of 20 are caught, against bars
  of 26 and 14). By the reasoning below, which is not a proof, none of them can be reached by a valid
  input:
  - `u_regfile.u_status.result_bch_cycles[11]` stuck at 0: every count that the specification allows
    lies between 12,983 and 13,049, where bit 11 is 0. The bench checks the exact count.
  - `u_bch.u_stream.tmcc_mode` without reset: it is read only with column group 33, and the pass that
    reaches that group loads it first.
  - clock inverted at `u_ldpc.u_check1.u_macro`: in zero-delay simulation the macro samples the same
    inputs half a cycle early. Its reads are at least two cycles apart and a write never drives its
    output, so no port sees the change.
  - `u_derotator.sync_complete` stuck at 1 and `error_sync_end` inverted: both act only in a slot whose
    sync field is partly seen, which is only the slot of the lock, and there the sync sum is 0.
  - `u_symbol_buffer.unpack_start` stuck at 1 (the iteration limit that travels with a codeword): the
    copies differ only if the next codeword's first LLR arrives before the current load ends, and the
    loader drains faster than symbols arrive.
  - `read_valid` inverted in the lane's check-state load: the lane loads one cycle early from prefetch
    registers that are already stable.
- When a second cut meets the closing word of an earlier cut still on offer, no closing word follows
  for the second packet. No word of it has left the block, and the specification states this, but the
  host learns of that cut only from STREAM_OVERRUN.
- The bench's aim at word 379 in the cycle of a cut is a measured cycle (the specification gives no
  latency from a symbol to the high-water decision), and the window in which a cut gives the closing
  word alone (about 67 cycles) is not specified.
- A commit that changes `SLOT_LENGTH` while the core is locked loads at the frame boundary but does
  not restart the slot index, so a stream whose next frame starts right after the boundary loses the
  lock within four slots and that frame's codeword is lost. The specification states this and asks
  for slot length changes while the core is not locked. The bench run operation pads the last dense
  slot to the new length to keep the lock.
- After a core reset the first frame can be missed, because a window over data can pass the detection
  threshold and cost a slot in verify. The bench starts 20 data symbols ahead of a sync field.
- The block is delivered without metal fill, so the kit's density rules are left to the filled chip
  (doc/integration.rst). Current density in the grid is not judged (the largest segment current is
  0.66 mA, runs/supply.rst).
- The hand-off SPEF is the flow's nominal extraction with its capacitance scaled by 1.12 and 0.88.
  Sign-off extracts less capacitance, so hand-off arcs read up to 0.074 ns later than sign-off's
  (runs/handoff.rst). The Liberty views' delay arcs carry no OCV derate.
- Capture mode (`scan_en` low, `test_mode` high) has no constraint mode of its own, and no ATPG was
  run. The SRAM arrays are not testable from the pins, since their BIST ports are tied off.

## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, a C
compiler, KLayout, the synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), and the `signoff` command, which is the project's sign-off. Only
its verdict SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: model self-test, sign-off of sources and bench (lock, design, bench, coverage, mutants), then synthesis, floorplan and placement with equivalence, early sign-off, floorplan check, scan shift simulation and four-state reset check |
| `make signoff` | every stage to GDS, the hand-off views and their read-back, the project's own checks, then the whole sign-off into build/signoff/tmcc_top/ (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv, `--release` applies the release bars), then `make power-windows` |
| `make power-windows` | the standby and BCH power windows of the bench run operation, each from its own configuration with `--only power`, and their breakdown by unit and class in build/signoff/power_breakdown.rst |
| `make cases` | regenerates tests/cases/ from the C model |
| `make place`, `make final` | the flow to placement, and to the final routed database and GDS |
| `make handoff`, `make handoff-check` | the hand-off views in build/handoff/ (GDS, LEF, Liberty at slow_1p08V_125C and fast_1p32V_m40C, scan-inserted netlist, SPEF at maximum and minimum RC, SDC of both modes), and each view read back against the database |
| `make tables` | the pin, scan chain and port clock tables of doc/integration.rst, from the final database |

The project's own checks stand where the sign-off command does not measure: `flow/check_floorplan.tcl`
(utilisation, outline, macro places and orientations, keep-outs, pin sides, the SRAM pin to row rule,
routing layers, scan chains), `flow/check_constraints.tcl` (every query of both modes matches, no
endpoint is untimed, false paths are hold-only), `flow/clock_report.tcl` (insertion delay and skew over
every flop and SRAM clock pin), `tests/scan` (a shift through each of the nine chains on the
scan-inserted netlist), `tests/xcheck` (no unknown control output or register after reset, in four
states) and `flow/handoff_check.tcl`. Each was seen to fail on a bad input: the first five through
the twelve faults entries of the sign-off configuration (runs/faults.rst), and the hand-off check as
runs/handoff.rst records. The
requirement-3 figures come from the testbench's workload run and are judged by the goals in the
locked limits, beside the die area, the aspect ratio and the block's 1% share of the static drop.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench, its runs in tb/runs.txt |
| model/ | C reference model, test case generator, LDPC schedule generator |
| tests/ | generated test cases, planted faults, scan shift simulation, four-state reset check |
| constraints/ | func.sdc and scan_shift.sdc |
| flow/ | layout settings, hooks, hand-off scripts and the flow's own checks |
| tools/ | tool commands, synthesis script, tool versions |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | runs table, run records and runs/signoff.csv |
