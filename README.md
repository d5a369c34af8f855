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
left to the chip. [doc/layout_spares.png](doc/layout_spares.png) marks the spare clusters.

**Status: release 1.4 is commit d45af7b, signed off: SIGNOFF PASS under the release bars, and every
one of the project's own checks and goals passes.** Open beside it: the spare cells' share lies above
the 2% aimed at, and two edge cases of a commit that release 1.3 shares are stated but not changed
(Closed and open below). Release 1.4 is release 1.3's layout with one functional change made in
Metal1 to Metal4 and Via1 to Via3 alone: while the core is locked, the symbol after a frame boundary
takes slot index 0, so a commit that changes `SLOT_LENGTH` at that boundary no longer loses the lock
(doc/specification.rst, Release 1.4 change). The RTL change is eco/slot_restart.patch, which make
applies to a copy of rtl/, and flow/eco_slot_restart.tcl wires it from five spare cells of cluster
`spare_c11` on release 1.3's routed database, which make rebuilds from rtl/ and checks against release
1.3's 6_final.def (sha256 34107b4fd3fd58fc...). No cell is added, removed, moved or resized, and 15
nets are routed again. The whole sign-off run 34 (`make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit a7f52a9) gave SIGNOFF PASS with nothing pending, and the project's own
checks passed in the same run, the port comparison with release 1.3's RTL and the port latency goal
included. Its figures are recorded in runs/signoff.csv, and runs/slot_restart.rst has the report's
lines. Run 35 (`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of d45af7b) gave
SIGNOFF PASS under the release bars with the same layout and figures (runs/release.rst).

Release 1.3 is commit afd2bf0, release 1.2 is commit 21d0164, release 1.1 is commit bfd9ef4 and
release 1.0 is commit 80af312 (runs/release.rst). Each stays buildable from its commit: check it out
in a fresh clone, link build/ to a cache folder, and run `make signoff SIGNOFF_FLAGS=--release`.
Release 1.3's run 31 did exactly that from afd2bf0, and release 1.4's build rebuilds its layout from
rtl/ and the flow's scripts, which are release 1.3's, to the same 6_final.def (runs 34 and 35). Release 1.2's run 19 rebuilt it from 21d0164, and its layout was rebuilt
from 21d0164 once more beside run 28 (`make final NUM_CORES=4`) to the same 6_final.def (sha256
4997a689...). Release 1.1's layout was rebuilt from bfd9ef4 to the same 6_final.def (sha256
e21a7c63...) with the tools of run 18.

## Targets and results

Figures are from the whole sign-off runs 30 (release 1.3, commit b255abf) and 34 (release 1.4,
commit a7f52a9), as recorded in runs/signoff.csv at each, and from the project's own checks in the
same runs. Slack is signoff's, on extracted parasitics with 5% OCV. The integration notes are in
doc/integration.rst, the run record of release 1.4 in runs/slot_restart.rst, and the runs table in
runs/README.rst.

| target | requirement | run 30 (release 1.3) | run 34 (release 1.4) |
|---|---|---|---|
| function of release 1.4 | a locked commit of a new `SLOT_LENGTH` keeps the lock and the next frame decodes; nothing else changes | the lock is lost | bench run `slot_change` (a longer and a shorter length while locked) and `operation` pass on the RTL and both netlists, and fail on release 1.3's RTL; the port comparison with release 1.3's RTL passed whole on six runs and up to the changed boundary on four |
| metal-only change | Metal1 to Metal5 only, no cell added, removed, moved or resized, TopMetal1 and TopMetal2 unchanged | \- | frozen against release 1.3's DEF with 0 changes in all eleven items, 0 cells added, removed, resized or moved, 15 nets routed again, 7 masks differ (Metal1 to Metal4, Via1 to Via3), 5 spares of `spare_c11` used |
| core clock, setup | 11.111 ns at slow_1p08V_125C, 5% OCV, 0.33 ns uncertainty; at least +0.6 ns | +0.711 ns (typical +1.220, fast +1.516) | +0.711 ns (typical +1.220, fast +1.516) |
| hold | met at fast_1p32V_m40C, 0.05 ns uncertainty; at least release 1.1's +0.088 ns | +0.116 ns fast, +0.358 ns slow | +0.116 ns fast, +0.358 ns slow; the new paths +0.164 ns and more |
| fabric clock and scan shift | 20 ns, 40 ns | met in both modes at every corner (scan shift setup +9.772 ns) | the same |
| clock insertion delay | at most 2.7 ns to every flop, SRAM clock pin and spare flop | 1.663 ns (flow/clock_report.tcl), reference arrival 1.652 ns (signoff) | the same |
| clock skew | at most 0.6 ns | 0.276 ns over flops, spare flops and SRAM pins, 0.214 ns over registers (signoff) | the same |
| port budgets | 4.4 ns symbols, 5.5 ns stream and flag, 9 ns AHB | met, port registers within 0.081 ns of the mean arrival | the same |
| symbol port latency | within 0.010 ns of 1.588 ns slow and 0.691 ns fast | 1.590 ns, 0.696 ns (flow/port_latency_goal.py) | 1.590 ns, 0.696 ns |
| tree mean at the fast corner | within 0.010 ns of the front end's edge, 0.691 ns | 0.685 ns | 0.685 ns |
| spare cells | a cluster within about 150 um of every flop of its clock, about 1.5 to 2% of the placed cells | 89 clusters, 142.93 um on clk and 139.00 um on hclk, 1,252 cells (2.3%, above the aim) | the same, 1,247 free and 5 used |
| stall share | at most 10% of decoder cycles | 1.081% (bench workload) | 1.081% |
| cycles an iteration | 13,158 plus stall | 13,322 (bench workload) | 13,322 |
| 20-iteration decode and BCH | before the next codeword arrives (2,946,494 cycles) | 279,430 cycles, 2,667,064 to spare | the same |
| static IR drop | at most 3% a rail, 1% of it for the block | 0.29% (3.47 mV) at the peak of operation, fed at the strap ends | 0.29% (3.47 mV) |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as required | as required |
| outline | die at most 8,101,417 um2, aspect 1.0 to 1.3 | 2,870.40 x 2,822.40 um, 1.017 | unchanged |
| utilisation | 54% at the start | 56.4% placed, 56.8% routed | unchanged |
| router DRC, antennas, DRC, LVS | none | 0, 0, no marker, clean | 0, 0, no marker, clean |
| cells | at most 1.5 x 62,000 from synthesis | 42,766 from synthesis, 54,047 placed with scan, tree, repair and spares | 42,935 from synthesis of the patched RTL (equivalence's reference), 54,047 placed |
| standby power | at most 8.0 mW at the typical corner | 7.12 mW, 5.9 mA (bench run operation's standby window) | 7.08 mW, 5.9 mA |
| peak and BCH power | no higher than release 1.1's 83.8 mW and 30.8 mW | 69.4 mW (57.8 mA) and 12.3 mW | 69.5 mW (57.9 mA) and 12.3 mW |
| average power | none set | 12.8 mW (10.6 mA) over a codeword period at 20 iterations, 8.0 mW at 3 (runs/power.rst) | 12.8 mW (10.6 mA) at 20 iterations, 8.0 mW at 3 |
| coverage | 90% of lines and branches | 99.4% lines, 99.3% branches | 99.4% lines, 99.3% branches |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 |
| bench time | all runs under 40 s | 15.8 s for six runs in Verilator (signoff's figure) | 19.6 s for seven runs |

## Closed and open

Closed in runs 34 and 35: every check of the sign-off command (lock, design, bench, coverage, mutants,
gate-level simulation of the synthesized and final netlists, size, equivalence to the patched RTL's
synthesis and to the patched RTL, structure, crossings, frozen against release 1.3's DEF, placement,
macros, grid, routing, antennas, power, IR drop, DRC, LVS, corners, parasitics, slack, clocks,
electrical, SDC, constraints, exceptions, the thirteen goals with the four cell goals of the change,
and the thirteen planted faults), the project's own checks (floorplan, constraints, clock insertion
and skew with the spare flops listed apart and a table of every gated branch, scan shift through all
nine chains with the used spare flop on chain 3, four-state reset check, the port comparison with
release 1.3's RTL, the spare table and its read-back, the mask list and its read-back, the standby and
BCH power goals, and the symbol port latency at both corners) and the read-back of the hand-off
views. The extra bench tests/gating/tmcc_gating_tb.sv counts for coverage and mutants at an ordinary
run and not at a release. The kit's extra DRC rule set (sg13g2_maximal.drc), run on its own in deep
mode, found no marker in its 292 rules, latch-up rules included, on the GDS of releases 1.1, 1.2, 1.3
and 1.4 (2 h 41 min for release 1.4's, started as soon as its GDS existed, runs/extra_rules.rst).

Open and known weaknesses:

- The spare cells are 2.3% of the placed cells, above the 1.5 to 2% aimed at, because clusters are
  placed at a reach of 140 um to keep the 150 um limit after legalisation (a reach of 145 um gave
  149.65 um and 84 clusters). Each cluster has one MUX2, so a fix that needs a multiplexer next to
  gated logic takes a second one from the NAND2 pair and the AOI21 or from the next cluster.
- The clock balance adds two inverters at the root of ``clk`` and a branch of eight cells for the
  symbol registers, chosen by flow/clock_balance.py from Liberty delays and the measured arrivals. A
  rebuilt branch missed its model by up to 0.06 ns, so the stage ends with trim rounds that change
  the routed branch's cells in place, which met their model within 0.004 ns in runs 29 and 30. The
  symbol registers' mean is measured, not held by a constraint: a later change of the tree must run
  the balance again, and `make port-latency` judges it.
- Standby is 7.08 mW (7.12 mW in release 1.3), against 6.60 mW in release 1.2: the spare flops' clock pins (0.36 mW), their
  leaf buffers, and the balance's cells. The older clock gates of the decoder lanes and the BCH decoder
  run on the free clock, so that no register lies behind two gates (runs/clock_gating.rst). The SRAM
  clock pins are not gated (0.2 mW estimated).
- Release 1.4 used one core-clock cluster, `spare_c11`, with its spare flop's reset, scan enable and
  chain splice. Its buffer and delay cell were not needed, so no hold fix with spare cells has been
  made yet. A metal-only trial that keeps the function (`make eco-trial`,
  run 32, runs/eco_trial.rst) remains as it was run on release 1.3.
- Sign-off builds the bench without assertions, so the RTL's assertions (including a_closed_idle and
  a_closed_fine, which state that the decoder's fine gates stay shut while its root gate is closed)
  are evaluated only in the simulator runs of the port comparison and the four-state reset check.
- Six mutants of signoff's draw survive both benches (28 of 30 and 16 of 20 are caught, against
  bars of 26 and 14). None of the draw falls in release 1.4's new logic, which the bench run
  `slot_change` checks instead: with `slot_restart` stuck at 0 (release 1.3's RTL) or without its
  hold term it fails (runs/slot_restart_bench.rst). By the reasoning below, which is not a proof, five of them cannot be reached by a
  valid input, and the second only by a core reset in one exact cycle:
  - `u_regfile.u_status.result_bch_cycles[11]` stuck at 0: every count that the specification allows
    lies between 12,983 and 13,049, where bit 11 is 0. The bench checks the exact count.
  - `u_bch.cut` without reset: it is a one-cycle pulse that the BCH gate's extra edge clears, so only a
    core reset that lands in its cycle shows it. The extra bench's run cut_reset times that reset from
    a measured constant and catches the mutant in Verilator, but fails on the design in the port
    comparison's simulator, which orders the same edge's reset and pulse the other way (and where
    the run's `tmcc_ready` rises one edge before the reset lands). It is kept callable
    (`+test=cut_reset`) and out of the run list. `test_mode`, which would give an asynchronous reset,
    must be 0 in functional operation, so it cannot serve.
  - clock inverted at `u_ldpc.u_check1.u_macro`: in zero-delay simulation the macro samples the same
    inputs half a cycle early. Its reads are at least two cycles apart and a write never drives its
    output, so no port sees the change.
  - `u_derotator.post_sync` stuck at 1: it acts only in a slot whose sync field is partly seen, which
    is only the slot of the lock, and there the sync sum is 0.
  - `u_symbol_buffer.unpack_start` stuck at 1 (the iteration limit that travels with a codeword): the
    copies differ only if the next codeword's first LLR arrives before the current load ends, and the
    loader drains faster than symbols arrive.
  - `read_valid` inverted in the lane's check-state load: the lane loads one cycle early from prefetch
    registers that are already stable.
  - `u_frame_sync.searching` taking PEAK as a locked state was a survivor of the first draw and is now
    caught by the extra bench's run early_crossing, whose threshold makes the peak search move past
    its crossing.
- The standard's LDPC parity-check table and frame tables are not available to the project. The
  schedule ROM holds a code of the standard's family shape from model/gen_schedule.py, and the frame
  model stands in for the standard's frame. Loading the standard's table changes only the ROM
  contents and the test cases.
- When a second cut meets the closing word of an earlier cut still on offer, no closing word follows
  for the second packet. No word of it has left the block, and the specification states this, but the
  host learns of that cut only from STREAM_OVERRUN.
- The bench's aim at word 379 in the cycle of a cut is a measured cycle (the specification gives no
  latency from a symbol to the high-water decision), and the window in which a cut gives the closing
  word alone (about 67 cycles) is not specified.
- Two cases of a commit are left as release 1.3 has them, and the specification states both
  (Configuration and status). A load in the cycle of the correlator result that gains the lock finds
  the core locked, so the search does not restart and the new settings apply in mid-slot. A load at a
  frame boundary that changes `SLOT_COUNT` restarts the slot index but not the slot count, which the
  next frame start sets, so a missed frame start can give a false boundary. No bench run covers
  either case (doc/design_review.rst, C5 and C6).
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
| `make ci` | the test command, which `.ci/run` calls: model self-test, sign-off of sources and bench (lock, design, bench, coverage, mutants), then synthesis, floorplan and placement with equivalence, early sign-off, floorplan check, scan shift simulation, four-state reset check and port comparison |
| `make port-compare` | every run of both benches with release 1.4's RTL (`make change-rtl`) and release 1.3's (commit afd2bf0, from git) in lock step on the same inputs, comparing every output in mid-cycle of both clocks until a commit that changes `SLOT_LENGTH` loads at a locked frame boundary (runs/port_compare_1_4.rst) |
| `make signoff` | every stage of release 1.3's layout to GDS, release 1.4's change on it, the hand-off views and their read-back, the project's own checks and tables, then the whole sign-off of release 1.4 into build/signoff/tmcc_top/ (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv, `--release` applies the release bars), then `make power-windows` and `make port-latency` |
| `make power-windows` | the standby and BCH power windows of the bench run operation, each from its own configuration with `--only power`, their breakdown by unit and class in build/signoff/power_breakdown.rst, and their power goals (flow/power_goal.py) |
| `make cases` | regenerates tests/cases/ from the C model |
| `make place`, `make final` | the flow to placement, and to the final routed database and GDS of release 1.3's layout, the base of release 1.4 |
| `make change-rtl`, `make change-synth` | release 1.4's RTL (eco/slot_restart.patch on a copy of rtl/ in build/eco/rtl), and its synthesis, which sign-off's equivalence takes |
| `make change` | release 1.4's layout: flow/eco_slot_restart.tcl on the base's final database, checked against release 1.3's 6_final.def, as the flow's variant slot_restart, with its GDS and clock report |
| `make mask-list` | the GDS layers of release 1.4 that differ from release 1.3's (flow/mask_diff.py), which must be Metal1 to Metal5 and Via1 to Via4 alone |
| `make handoff`, `make handoff-check` | the hand-off views of release 1.4 in build/handoff/ (GDS, LEF, Liberty at slow_1p08V_125C and fast_1p32V_m40C, scan-inserted netlist, SPEF at maximum and minimum RC, SDC of both modes, the spare table, the mask list), and each view read back against the database |
| `make tables` | the pin, scan chain and port clock tables of doc/integration.rst, from the final database |
| `make spare-table` | the spare table's summary (clusters, cells, free and used cells, cells left without function and the largest flop distance of each clock) from release 1.4's final database, with the same checks as the hand-off view |
| `make port-latency` | the symbol port registers at both corners and the tree's mean at the fast corner against the front end's edge, from `make tables` (flow/port_latency_goal.py) |
| `make hold-classes` | the worst fast-corner hold of each endpoint class (SRAM data, address and control pins, flop data, resets, outputs) on the layout and parasitics of the last whole sign-off run, for the run records (flow/hold_classes.tcl) |
| `make eco-trial`, `make eco-trial-signoff` | the metal-only trial on the final database as the flow's variant eco_trial (flow/eco_trial.tcl), and sign-off of it against the base's final DEF with signoff/tmcc_top_eco_trial.toml (runs/eco_trial.rst) |
| `make picture` | doc/layout.png and doc/layout_spares.png from the final DEF |

The project's own checks stand where the sign-off command does not measure: `flow/check_floorplan.tcl`
(utilisation, outline, macro places and orientations, keep-outs, pin sides, the SRAM pin to row rule,
routing layers, scan chains), `flow/check_constraints.tcl` (every query of both modes matches, no
endpoint is untimed, false paths are hold-only), `flow/clock_report.tcl` (insertion delay and skew over
every flop and SRAM clock pin), `tests/scan` (a shift through each of the nine chains on the
scan-inserted netlist), `tests/xcheck` (no unknown control output or register after reset, in four
states), `flow/handoff_check.tcl`, `make port-compare` (tests/ports), `flow/power_goal.py` (the
standby and BCH goals, since a run of the power check alone judges no goal), `flow/spare_table.tcl`
(every cluster against the specification, its ties, `dont_touch` and `FIRM`, and the largest distance
from a flop to a cluster of its clock) and `flow/port_latency_goal.py`. Each was seen to fail on a bad
input: the first five and the spare table through the thirteen faults entries of the sign-off
configuration (runs/faults.rst), the hand-off check as runs/handoff.rst records, the port comparison
on a copy of release 1.4's RTL whose emergency flag resets to 1 and without its stop at the frame
boundary (runs/port_compare_1_4.rst), the power goal on release 1.1's standby
(26.54 mW), and the port latency goal on release 1.2's tables (0.021 ns and 0.050 ns off at the fast
corner) and on run 27's (0.026 ns off at the slow corner). The spare table also failed on a moved
cluster (187.62 um), an edited view and a tie net with nine loads. `flow/hold_classes.tcl`, which
only writes the run records' hold table, stops with a failure on a missing setting, file or class. `flow/eco_trial.tcl` stopped on its own result (a spare already in use) and on a register named
as a spare.
The requirement-3 figures come from the testbench's workload run and are judged by the goals in the
locked limits, beside the die area, the aspect ratio and the block's 1% share of the static drop.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, as release 1.3 has it |
| eco/ | the RTL change of release 1.4 as a patch on rtl/ |
| tb/ | self-checking top-level testbench, its runs in tb/runs.txt |
| model/ | C reference model, test case generator, LDPC schedule generator |
| tests/ | generated test cases, planted faults, scan shift simulation, four-state reset check, port comparison, the extra bench for the clock gates (tests/gating) |
| constraints/ | func.sdc and scan_shift.sdc |
| flow/ | layout settings, hooks, hand-off scripts and the flow's own checks |
| tools/ | tool commands, synthesis script, tool versions |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | runs table, run records and runs/signoff.csv |
