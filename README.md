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

**Status: not signed off.** The whole sign-off run on the routed database of commit 9ac239f (run 5) passed every
check it judged, timing at all three corners in both modes included. Its DRC and LVS found no GDS,
because a rebuild of the final stage removed it while the run went on. The database was rebuilt with
the same figures, and run 6 passed DRC (590 rules, no marker) and LVS on its GDS. The figures are not
yet recorded in runs/signoff.csv, which stands in signoff/pending. RTL freeze starts at commit
0ec17ce.

## Targets and results

Figures are from the whole sign-off run 5 (`make signoff` stages at commit 9ac239f, eight threads)
and from run 6 (DRC and LVS of the same database, rebuilt at commit 07ea930) as the run column says. Slack is signoff's, on extracted parasitics with 5% OCV.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup | 11.111 ns at slow_1p08V_125C, 0.33 ns uncertainty | +0.683 ns (typ +1.212, fast +1.517) | 5 |
| hold | met at fast_1p32V_m40C, 0.05 ns uncertainty | +0.029 ns fast, +0.177 ns slow | 5 |
| fabric clock and scan shift | 20 ns, 40 ns | met in both modes at every corner (scan shift +9.95 ns) | 5 |
| clock insertion delay | at most 2.7 ns to every flop and SRAM clock pin | 1.71 ns (flow/clock_report.tcl), mean arrival 1.68 ns (signoff) | 5 |
| clock skew | at most 0.6 ns | 0.316 ns over flops and SRAM pins, 0.212 ns over registers (signoff) | 5 |
| port budgets | 4.4 ns in, 5.5 ns stream, 9 ns AHB | met, port registers within 0.123 ns of the mean arrival | 5 |
| stall share | at most 10% of decoder cycles | 1.08% | bench workload |
| cycles an iteration | 13,158 plus drain and stall | 13,322 | bench workload |
| 20-iteration decode and BCH | before the next codeword arrives (2,946,494 cycles) | 279,430 cycles, 2,667,064 to spare | bench workload |
| static IR drop | at most 3% a rail | 0.04% (fed at the TopMetal1 straps, the block's pins) | 5 |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no wire above Metal5, TopMetal2 empty | 5 |
| outline and utilisation | 1:1 to 1.3:1, 54% start | 2,850.24 x 2,800.98 um (1.018), 56.5% | 5 |
| router DRC, antennas | none | 0 and 0 | 5 |
| DRC, LVS | none | no marker of 590 rules, LVS clean over 295,263 instances | 6 |
| cells | about 31,000 planned | 43,065 synthesized, 41,005 logic cells | 5 |
| power | none set | 61.5 mW in the workload's decoder window (typical corner) | 5 |
| coverage | 90% lines and branches | 98.8% lines, 98.7% branches | 5 |
| mutants | 85% of 30, 70% of 20 in control | 86.7% and 80% | 5 |


## Closed and open

Closed in runs 5 and 6: bench, coverage, mutants, gate-level simulation of the synthesized and final
netlists, size, equivalence (final to synthesized, and to the RTL), structure, crossings, placement,
macros, grid, routing, antennas, power, IR drop, corners, parasitics, slack, clocks, electrical, SDC,
constraints and exceptions, the goals (stall share and decode slack), DRC and LVS. The project's own checks
pass: floorplan, clock insertion and skew, scan shift through all nine chains, and the four-state
reset check.

Open:

- runs/signoff.csv holds no recorded figures yet, so signoff's record check fails until a whole
  run with `--record` is committed. Runs 5 and 6 together cover every other check, but no single
  whole run has passed, so the design is not signed off.
- The standard's LDPC parity-check table and frame tables are not available to the project. The
  schedule ROM holds a code of the standard's family shape from model/gen_schedule.py, and the frame
  model stands in for the standard's frame. Loading the standard's table changes only the ROM
  contents and the test cases.
- The design has 43,065 cells against the requirements' estimate of 31,000, mostly in the front end
  (runs/synthesis.rst). The locked limit of 62,000 planned cells is twice the requirements' figure.
- The testbench's runs take about 40 to 45 seconds together in Verilator, at the edge of the
  40-second budget, because the design simulates at 35,000 to 45,000 cycles a second.
- Mutants that survive the bench: a stuck bit of the BCH_CYCLES snapshot (no exact cycle count is
  specified to test against), the missing reset of `u_bch.u_stream.tmcc_mode`, an inverted clock on
  one check-state macro, the AHB write flag inverted under `hready`, `u_derotator.sync_complete` stuck
  at 1, `error_sync_end` inverted, `u_symbol_buffer.unpack_start` stuck at 1, and `read_valid`
  inverted in the decoder's lane load. Each needs a better test.
- Not provoked by the bench: a cut packet's closing word alone and word 379 taken in the cut cycle,
  derotator saturation, read sizes other than word and unaligned addresses. Internal rules (stall
  clears within 17 cycles, write-back bounds) are checked by assertions in the RTL, which the
  four-state simulator sees only after the core reset is known.
- The IR drop of 0.04% is fed at every TopMetal1 pin shape of the block, which flatters it. The
  chip's real feed points are not known here, and the requirement's 3% is shared with the chip's
  own drop. Metal fill, the density rules and the kit's extra DRC rules were not run.
- After a core reset the first frame can be missed, because a window over data can pass the
  detection threshold and cost a slot in verify. The bench restarts eight slots ahead of a frame for
  that reason.


## Building and testing

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, a C
compiler, the synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), and the `signoff` command, which is the project's sign-off. Only
its verdict SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: model self-test, sign-off of sources and bench (lock, design, bench, coverage, mutants), then synthesis, floorplan and placement with equivalence, early sign-off, floorplan check, scan shift simulation and four-state reset check |
| `make signoff` | every stage to GDS, the hand-off views in build/handoff/, the project's own checks, then the whole sign-off into build/signoff/tmcc_top/ |
| `make cases` | regenerates tests/cases/ from the C model |
| `make place`, `make final`, `make handoff` | the flow to placement, to the final routed database and GDS, and the hand-off views (GDS, LEF, Liberty at the slow and fast corners, scan-inserted netlist, SPEF, SDC of both modes) |

The project's own checks stand where the sign-off command does not measure: `flow/check_floorplan.tcl`
(utilisation, outline, macro places and orientations, keep-outs, pin sides, the SRAM pin to row rule,
routing layers, scan chains), `flow/clock_report.tcl` (insertion delay and skew over every flop and
SRAM clock pin), `tests/scan` (a shift through each of the nine chains on the scan-inserted netlist)
and `tests/xcheck` (no unknown control output after reset, in four states). The requirement-3 figures
come from the testbench's workload run and are judged by the goals in the locked limits.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench, its runs in tb/runs.txt |
| model/ | C reference model, test case generator, LDPC schedule generator |
| tests/ | generated test cases, scan shift simulation, four-state reset check |
| constraints/ | func.sdc and scan_shift.sdc |
| flow/ | layout settings, hooks and the flow's own checks |
| tools/ | tool commands, synthesis script, tool versions |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, design review |
| runs/ | runs table and run records |
