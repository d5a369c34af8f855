# Bayreuth-TMCC

Bayreuth-TMCC is the ISDB-S3 TMCC and emergency-warning decoder of a SiGe satellite 4K/8K tuner. It
finds the frame in the 10-bit I/Q symbol stream of the front end, derotates and tracks the pi/2-BPSK
TMCC symbols, decodes the TMCC codeword with a 17-lane layered LDPC decoder and a BCH decoder, streams
the decoded TMCC to the host over a 32-bit valid/ready port, and raises `ews_flag` when a correctly
decoded TMCC carries the emergency start bit. It is one flat level, `tmcc_top`, in IHP SG13G2 at
100 MHz (90 MHz up to release 1.4), with eight SRAM macros and an AHB-Lite slave for configuration.
The tree holds two products of one RTL: the base product on 2,870.40 x 2,822.40 um (`VARIANT=base`,
the default), which is release 2.2 at the head, release 2.1 at commit ac3da9a and release 2.0 at
commit 9996fbd, and the compact product for a slot of 2,500 x 2,500 um (`VARIANT=compact`), which is
release 3.2 at the head, release 3.1 at commit ac3da9a and release 3.0 at commit 0069d58.
Releases 2.2 and 3.2 differ from releases 2.1 and 3.1 in the correlator alone. Where the best metric
lies at either end of the hypothesis bank, h = 0 or 15, an end test from the quarter sums of the
sync segments sets the hypothesis to the end that the offset lies at, so a lock near -8 or +7 steps
is seeded near its offset and its codewords decode at low noise, where the earlier releases could
seed the loop 15 steps away and fail every codeword (doc/specification.rst, Correlator, and Releases
2.2 and 3.2). Release 2.1 differs from release 2.0 in the configuration crossing alone: the holding
set has no reset and takes the reset values after a fabric reset through its own clock, once the
core end has seen the reset (doc/specification.rst, Release 2.1).

| release 2.2 (base, run 111) | release 3.2 (compact, run 112) |
|---|---|
| ![Routed layout of release 2.2](doc/layout.png) | ![Routed layout of release 3.2](doc/layout_compact.png) |

Posterior macros lie along the north edge, the check-state macros in the turned west and east
columns, the symbol buffer in the south-west corner, and the logic in the centre and the south band.
The supply pins are the ends of the TopMetal1 straps at the north and south edges, and TopMetal2 is
left to the chip. [doc/layout_spares.png](doc/layout_spares.png) marks the spare clusters.

**Status of release 2.2, the base product at the head: SIGNOFF PASS in the whole recorded sign-off run 111 (clean checkout of 272693c, 30 checks passed with the fourteen planted faults among them); open on the project's port latency goal, whose tree's mean at the fast corner lies 0.020 ns after the front end's edge.** Setup is +0.112 ns and hold +0.105 ns. `make port-latency` failed in the run: the symbol registers arrive 1.581 and 0.699 ns after the pin, within 0.010 ns of the edge, but the tree's mean at the fast corner is 0.711 ns against 0.691 ns (at most 0.010 ns off). The end test's 126 registers gave the tree builder a deeper tree, and taking a second buffer off every way of it met the edge but spread the registers past the 0.6 ns skew limit, or, with the skew step, cost an SRAM read its setup (runs/bank_ends.rst). Every other project check in and after the run passed: hand-off read-back and spare table, LEF comparison, floorplan, constraints, scan shift, four-state reset check, and the port comparison, which finds the ports equal to release 1.4's in ten runs and different, as listed, in the two runs whose locks fall at an end of the bank. Standby is 7.90 mW against the 8.0 mW bound, the BCH window 12.17 mW and the peak 69.26 mW. On the same layout (6_final.def sha256 46f6e44780e19a26...) the metal-only trial with spare_c90 passed its 18 checks, scan shift takes 43.91 mW at 25 MHz, and the timing tables by class were taken from run 111's parasitics. No run under the release bars was made, and the kit's extra DRC rules were not run on this GDS.

**Status of release 3.2, the compact product at the head: not signed off.** Its whole recorded sign-off run 112 (clean checkout of 272693c) gave SIGNOFF OPEN: every check of the sign-off command passed, the fourteen planted faults among them, and every goal but the setup margin, +0.090 ns at the slow corner against the +0.10 ns kept for metal-only changes, on C2's read (25 read registers under +0.10 ns) and the correlator's end test (+0.091 ns) (signoff/pending), above release 3.0's +0.068 ns. `make VARIANT=compact port-latency` failed: the symbol registers arrive 1.581 and 0.680 ns after the pin, 0.011 ns before the edge at the fast corner, and the tree's mean at the fast corner is 0.768 ns, 0.077 ns after it. The tree builder gave the new netlist a tree of 15 to 20 levels, where e924e6f's had 11 to 16; taking four to eight buffers off every way brought its mean to 0.744 to 0.718 ns, but at five the skew step delayed SRAM pins and left P0's read at -0.012 ns, and at eight the skew passed 0.6 ns, and the trim of the symbol branches ended 0.0108 ns off the edge at best (runs/bank_ends.rst). Every other project check in and after the run passed, the port comparison with release 2.0's RTL among them (ten runs equal, the two listed runs different in their listed groups). Hold is +0.121 ns, standby 7.88 mW and the BCH window 12.17 mW. On the same layout (6_final.def sha256 f0cd56a01bffd0b3...) the metal-only trial with spare_c80 passed its 18 checks, scan shift takes 44.32 mW at 25 MHz, and the timing tables by class were taken from run 112's parasitics. No run under the release bars was made, and the kit's extra DRC rules were not run on this GDS.

**Status of release 2.1, commit ac3da9a: signed off.** SIGNOFF PASS in the whole recorded sign-off run 86 (clean checkout of e924e6f) and under the release bars in run 88, with every project check, `make port-latency` among them (runs/symbol_branches.rst, runs/release.rst, and the README of that commit). Release 3.1, the compact layout of the same commit, gave SIGNOFF OPEN on the setup goal alone (+0.075 ns, run 87). Release 3.0, the compact layout of the RTL before the holding-set repair, stays buildable from 0069d58, its figures in runs/compact.rst. In the compact layout the posterior macros form the north row, one turned check-state macro stands at each side, two check-state macros lie mirrored over a south band and the symbol buffer under the west one (doc/specification.rst, Release 3.0, the compact product); the die is 2,499.84 x 2,497.32 um, 23% less than release 2.0's, with the same pin names, edges, layers and order (`make VARIANT=compact lef-compare`).

**Status: release 2.0, the 100 MHz grade, is commit 9996fbd, signed off: SIGNOFF PASS in the whole
recorded sign-off run 41 (from a clean checkout of commit 802934c) and under the release bars in run
42 (from a clean checkout of 9996fbd).** Every one of the project's own checks and goals passes in
both runs, and the kit's extra DRC rule set found no marker on its GDS. Open beside it: the spare cells' share lies above the 2% aimed at, the
testbench paces symbols at 37.8 Mbaud at 10.000 ns where operation has 34 Mbaud, and two edge cases of
a commit that release 1.3 shares are stated but not changed (Closed and open below).

Release 2.0 runs `clk` at 10.000 ns (100 MHz) at slow_1p08V_125C with 5% OCV and the uncertainties
of earlier releases, on release 1.4's outline, pins and abstract and with release 1.4's function at
every port in every cycle (doc/specification.rst, Release 2.0 grade). It is implemented afresh from
rtl/, into which release 1.4's slot index restart is folded. The SRAM read sets the period: the
macro's clock-to-output is 9.50 ns with the late derate, so each macro's clock gate hangs on a node
of the tree 0.33 to 0.43 ns ahead of the registers that take its read data, which are built 0.09 ns
late. Each SRAM's clock is now gated by the macro's enable, which took standby from 8.48 mW to within
the 8.0 mW bound. The LEF abstract equals release 1.4's in outline, pins, supply shapes and layers
(`make lef-compare`), and the port comparison with release 1.4's RTL found every output equal over
every run of both testbenches.

Release 2.2 and release 3.2 are the head (commit 272693c's RTL and flow), release 2.1 and release 3.1 are commit ac3da9a, release 2.0 is commit 9996fbd, release 1.4 is commit d45af7b, release 1.3 is commit afd2bf0, release 1.2 is commit 21d0164, release
1.1 is commit bfd9ef4 and release 1.0 is commit 80af312 (runs/release.rst). Each stays buildable from
its commit: check it out in a fresh clone, link build/ to a cache folder, and run `make signoff
SIGNOFF_FLAGS=--release`. Release 1.4's commit holds its change as a patch and a script on the layout
that it rebuilds from release 1.3's rtl/ and flow, which its run 35 did from d45af7b. Release 1.3's
run 31 did the same from afd2bf0, and release 1.2's run 19 from 21d0164.

## Targets and results

Figures of release 2.0 are from the whole sign-off run 41 (commit 802934c) and from the project's own
checks in the same run. Run 40 (commit c778103) built the same layout (6_final.def sha256
5cdb4cfedafc1a4c...) and failed only on a planted fault whose command's output the clock report had
cut short (runs/grade_2_0.rst); the timing tables by path class are from its sign-off parasitics.
Figures of release 2.2 are from the whole sign-off run 111 and those of release 3.2 from run 112, both
from clean checkouts of commit 272693c, with the project's own checks in and after each run;
runs/signoff.csv holds their figures, and runs/bank_ends.rst their records. The figures of releases
2.1 and 3.1 (runs 86 and 87) are in runs/symbol_branches.rst and the README of commit ac3da9a. Slack is signoff's, on extracted parasitics with 5% OCV.
The integration notes are in doc/integration.rst, the run records of release 2.0 in
runs/grade_2_0.rst, and the runs table in runs/README.rst. Release 3.0's figures are those of run 47
(commit baafe0e, 6_final.def sha256 96d6486516b01688...), its records in
runs/compact.rst. The testbench paces 17 symbols in 45 cycles, which is 37.8 Mbaud at
10.000 ns and 34 Mbaud at 11.111 ns, and every figure from a bench run is taken at that pace.

| target | requirement | run 111 (release 2.2, base, 10.000 ns) | run 41 (release 2.0, 10.000 ns) | run 112 (release 3.2, compact) |
|---|---|---|---|---|
| function | release 1.4's at every port in every cycle, except where a lock falls at an end of the hypothesis bank (2.2, 3.2) | the port comparison with release 1.4's RTL: every output equal over ten of the twelve runs of both benches; bank_ends (stream, `ews_flag`, `hrdata`, `irq`) and no_converge_hypotheses (`hrdata`) differ where a lock falls at an end of the bank, as listed | the port comparison with release 1.4's RTL: every output equal over all ten runs of both benches | the port comparison with release 2.0's RTL: every output equal over ten of the twelve runs; bank_ends and no_converge_hypotheses differ in their listed groups, as in the base |
| core clock, setup | `clk` at 10.000 ns (11.111 ns up to 1.4) at slow_1p08V_125C, 5% OCV, 0.33 ns uncertainty; at least +0.10 ns (+0.6 ns at 1.4) | +0.112 ns (typical +1.174, fast +1.448), P0's read of bit 17 the worst path, the next read +0.159 ns, the correlator +0.313 ns (`make timing-classes`) | +0.138 ns (typical +1.140, fast +1.427), an SRAM read the worst path (`make timing-classes`) | +0.090 ns (typical +1.075, fast +1.383), under the +0.10 ns margin (open, signoff/pending), above release 3.0's +0.068 ns; C2's read the worst path, the correlator's end test +0.091 ns (`make timing-classes`) |
| hold | met at fast_1p32V_m40C, 0.05 ns uncertainty; at least +0.088 ns | +0.105 ns fast, +0.365 ns slow | +0.117 ns fast, +0.365 ns slow | +0.121 ns fast, +0.321 ns slow |
| fabric clock and scan shift | 20 ns, 40 ns | met in both modes at every corner (scan shift setup +8.747 ns) | met in both modes at every corner (scan shift setup +8.887 ns) | met in both modes at every corner (scan shift setup +8.960 ns) |
| clock insertion delay | at most 2.7 ns to every flop, SRAM clock pin and spare flop | 1.787 ns slow, 0.844 ns fast (flow/clock_report.tcl), reference arrival 1.714 ns (signoff) | 1.726 ns slow, 0.815 ns fast (flow/clock_report.tcl), reference arrival 1.690 ns (signoff) | 1.900 ns slow, 0.902 ns fast, reference arrival 1.846 ns (signoff) |
| clock skew | at most 0.6 ns | 0.575 ns slow and 0.281 ns fast over flops, spare flops and SRAM pins, the 2048-word pins 0.45 to 0.54 ns ahead of their read registers; 0.250 ns over registers (signoff) | 0.483 ns slow and 0.221 ns fast over flops, spare flops and SRAM pins, the SRAM pins 0.33 to 0.43 ns ahead of their read registers by design; 0.240 ns over registers (signoff) | 0.543 ns slow and 0.253 ns fast, the 2048-word macros' pins 0.37 to 0.46 ns ahead of their read registers; 0.337 ns over registers (signoff) |
| port budgets | 4.4 ns symbols, 5.5 ns stream and flag, 9 ns AHB | met, port registers within 0.082 ns of the mean arrival | met, port registers within 0.117 ns of the mean arrival | met, port registers within 0.220 ns of the mean arrival |
| symbol port latency | within 0.010 ns of 1.588 ns slow and 0.691 ns fast | 1.581 ns, 0.699 ns | 1.594 ns, 0.692 ns (flow/port_latency_goal.py) | 1.581 ns, 0.680 ns: 0.011 ns before the edge at the fast corner (open) |
| tree mean at the fast corner | within 0.010 ns of the front end's edge, 0.691 ns | 0.711 ns, 0.020 ns after the edge (open) | 0.699 ns | 0.768 ns, 0.077 ns after the edge (open) |
| spare cells | a cluster within about 150 um of every flop of its clock, about 1.5 to 2% of the placed cells | 94 clusters, 1,322 cells, 140.90 um on clk and 141.14 um on hclk, all free | 87 clusters, 1,224 cells (2.3%, above the aim), 141.6 um on clk and 138.6 um on hclk, all free | 84 clusters, 1,182 cells, 143.63 um on clk and 142.22 um on hclk, all free |
| stall share | at most 10% of decoder cycles | 1.081% | 1.081% | 1.081% |
| cycles an iteration | 13,178 plus stall | 13,322 | 13,322 | 13,322 |
| 20-iteration decode and BCH | before the next codeword arrives | 279,430 cycles against the bench's 2,946,494 | 279,430 cycles against 3,273,882 at 100 MHz and the bench's 2,946,494 | 279,430 cycles against 3,273,882 at 100 MHz and the bench's 2,946,494 |
| static IR drop | at most 3% a rail, 1% of it for the block | 0.32% (3.82 mV) at the peak of operation | 0.32% (3.86 mV) at the peak of operation | 0.28% (3.39 mV) at the peak of operation |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as required | as required | as required |
| outline and pins | die at most 8,101,417 um2, aspect 1.0 to 1.3; 2.0: release 1.4's outline, pins and LEF | unchanged: `make lef-compare` equal in outline, 178 pins, 478 port shapes and 6 obstruction layers | unchanged: `make lef-compare` equal in outline, 178 pins, 478 port shapes and 6 obstruction layers | 2,499.84 x 2,497.32 um (6,242,900 um2, at most 6,250,000), 1.001; `make VARIANT=compact lef-compare` against the pin plan and release 2.0's names, edges, layers and order |
| utilisation | 54% at the start | 57.1% routed | 56.7% routed | 74.3% routed |
| router DRC, antennas, DRC, LVS | none | 0, 0, no marker, clean; the kit's extra rules not run | 0, 0, no marker, clean | 0, 0, no marker, clean; the kit's extra rules not run |
| cells | at most 1.5 x 62,000 from synthesis | 43,616 from synthesis, 55,135 placed; 964,990 um2 of cells, 3.333 m of wire | 42,143 from synthesis, 53,145 placed with scan, tree, repair and spares | 43,616 from synthesis, 55,103 placed; 967,331 um2 of cells, 3.191 m of wire |
| standby power | at most 8.0 mW at the typical corner | 7.90 mW, 6.6 mA | 6.97 mW, 5.8 mA | 7.88 mW, 6.6 mA |
| peak and BCH power | no higher than release 1.1's 83.8 mW and 30.8 mW | 69.26 mW (57.7 mA) and 12.17 mW | 68.3 mW (56.9 mA) and 11.3 mW | 69.14 mW (57.6 mA) and 12.17 mW |
| average power | none set | 12.9 mW at 20 iterations, 8.7 mW at 3, derived from the three windows as for release 2.0 | 12.0 mW (10.0 mA) at 20 iterations, 7.7 mW at 3, over a codeword period at 100 MHz (runs/power.rst) | 12.9 mW at 20 iterations, 8.6 mW at 3, derived from the three windows |
| coverage | 90% of lines and branches | 99.3% lines, 99.2% branches | 99.4% lines, 99.3% branches | 99.3% lines, 99.2% branches |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | 29 of 30, 16 of 20 | 29 of 30, 16 of 20 |
| bench time | all runs under 40 s | passed (bench check) | 16.3 s for seven runs (signoff's figure) | passed (bench check) |
| metal-only readiness | a trial with 0 cells changed | `make eco-trial` on this layout with spare_c90: 0 cells changed, 2 nets routed again, 18 checks passed, 5 masks (runs/eco_trial.rst) | `make eco-trial` on release 2.0: 0 cells changed, 4 nets routed again, 18 checks passed (runs/eco_trial.rst) | `make VARIANT=compact eco-trial` on this layout with spare_c80: 0 cells changed, 2 nets routed again, 18 checks passed, 9 masks (runs/eco_trial.rst) |

## Closed and open

Release 2.2, closed in run 111 (272693c): every check of the sign-off command (30 passed, the
fourteen planted faults among them) and the project's own checks in and after the run (hand-off
read-back with the spare table, LEF comparison, floorplan, constraints, scan shift through all nine
chains, four-state reset check, port comparison with release 1.4's RTL over twelve runs with the two
listed to differ, the clock report's insertion and skew at both corners, standby and BCH power, and
the symbol registers' port latency), with the correlator's end test, the case bank_ends, its gating
run and the model's sweep at the ends of the bank. On the same layout: the metal-only trial with its
18 checks and mask list, the timing tables by class and scan shift power.

Open on release 2.2:

- The tree's mean at the fast corner is 0.711 ns, 0.020 ns after the front end's edge, against the
  port latency goal's 0.010 ns (`make port-latency` FAIL). The symbol registers meet the edge.
  Taking a second buffer off every way of the tree (runs 92, 95, 98) met the edge but spread the
  registers to 0.70 ns of skew, and the skew step that then delayed C0's pin left its read +0.049 ns
  of setup (runs/bank_ends.rst).
- Standby rose to 7.90 mW from release 2.1's 7.22 mW, within the 8.0 mW bound; the BCH window and
  the peak rose by about as much (12.17 and 69.26 mW). Release 2.1's breakdown by unit was not kept,
  so the rise is not broken down.
- No run under the release bars was made, and the kit's extra DRC rules were not run on its GDS.

Release 3.2, the compact product at the head, closed in run 112 (272693c): every check of the
sign-off command (29 passed, the fourteen faults among them), every goal but the setup margin, and
the project's own checks in and after the run but port latency (hand-off read-back with the spare
table, LEF comparison with the pin plan, floorplan, constraints, scan shift through all nine chains,
four-state reset check, port comparison with release 2.0's RTL over twelve runs with the two listed
to differ, the clock report's insertion and skew at both corners, standby and BCH power). On the
same layout: the metal-only trial with its checks and mask list, the timing tables by class and scan
shift power.

Open on release 3.2:

- The setup margin: +0.090 ns against +0.10 ns (signoff/pending), on C2's read and on the end test's
  accumulation in the correlator (+0.091 ns).
- Port latency: the tree's mean at the fast corner is 0.768 ns, 0.077 ns after the front end's edge,
  and the symbol registers 0.680 ns, 0.011 ns before it (`make VARIANT=compact port-latency` FAIL).
- Standby rose to 7.88 mW from release 3.1's 6.90 mW, within the 8.0 mW bound, and the BCH window
  and the peak by about as much; not broken down against release 3.1.
- No run under the release bars; the kit's extra DRC rules were not run on its GDS. The compact's
  spare reach is 143.63 um against the 150 um limit.

The metal-only trials of releases 2.2 and 3.2 take spare_c90 and spare_c80, the nearest ``hclk``
clusters, 41 and 46 um from the hold register; those of releases 2.1 and 3.1, with spare_c86 and
spare_c76, run at commit c9200c4 (778 and 1,324 um away in the new layouts), release 3.0's, with
spare_c73, at 0069d58, and release 1.4's change at d45af7b. The figures of release 2.0 below are
those of commit 9996fbd.

Weaknesses found in the change of the correlator:

- The port comparison takes a listed run's exit code 1, which its PORT COMPARE FAIL gives, so a
  crash that exits with 1 after the bench's and the comparison's lines would pass there.
- The list of runs that may differ is keyed by bench and test name, not by seed.
- The case generator checks the fixed correlator only; the case's failure on the correlator before
  the fix was shown once by hand, and the port comparison shows it on every run against the older
  RTL.
- The model's ends sweep runs only with `make -C model sweep` without arguments, not with `frame` or
  with sigmas given.
- The end test's accumulation is on the correlator's setup paths: +0.091 ns in run 112 of the compact
  layout, +0.313 ns in the base.
- The timing model windows of the integration notes are read from the hand-off views by a reading
  that is not committed.

Closed in run 41: every check of the sign-off command (lock, design, bench, coverage, mutants,
gate-level simulation of the synthesized and final netlists, size, equivalence to the synthesis and to
the RTL, structure, crossings, placement, macros, grid, routing, antennas, power, IR drop, DRC, LVS,
corners, parasitics, slack, clocks, electrical, SDC, constraints, exceptions, the ten goals with the
period of 10.0 ns, and the fourteen planted faults), the project's own checks (floorplan,
constraints, clock insertion and skew at both corners with each macro's schedule listed, scan shift
through all nine chains, four-state reset check, the port comparison with release 1.4's RTL, the
LEF comparison, the spare table and its read-back, the standby and BCH power goals, and the symbol
port latency at both corners) and the read-back of the hand-off views. The extra bench
tests/gating/tmcc_gating_tb.sv counts for coverage and mutants at an ordinary run and not at a
release. The kit's extra DRC rule set (sg13g2_maximal.drc), run on its own in deep mode with the
latch-up rules, was started on release 2.0's GDS as soon as it existed and found no marker (2 h 21 min,
runs/extra_rules.rst), as on the GDS of releases 1.1 to 1.4. The release run 42 gave SIGNOFF PASS
under the release bars with the same layout and figures (runs/release.rst).

Release 3.0 (commit 0069d58), the compact product before the holding-set repair, closed in run 47: every check of the sign-off command but the
setup goal (29 passed, the fourteen faults among them, now planted in the compact's own variant), the
project's own checks (floorplan with the compact's plan, constraints, clock insertion and skew at both
corners with each macro's schedule, scan shift through all nine chains, four-state reset check, the
port comparison with release 2.0's RTL, the LEF comparison with the pin plan, the spare table, the
hand-off read-back, standby and BCH power, port latency with the tree's mean), the metal-only trial
and its 18 checks, and the rebuild of release 2.0's layout from the head (run 48). Scan shift takes
43.53 mW at 25 MHz on the compact layout, 63% of its functional peak, and no macro needs reloading
after a test (doc/specification.rst).

Open on release 3.0:

- Setup is +0.068 ns at the slow corner, under the +0.10 ns kept for metal-only changes; 83 read
  registers of P1, C0 and P0 lie under it. Three attempts ended at the 0.6 ns skew limit, since the
  compact's tree spreads its flops over 0.47 ns (signoff/pending, runs/compact.rst, run 46). The
  requirement's setup bar itself is met. By the specification's rule for a slot that does not close,
  the fallback is a larger outline; none was built in this release, and the slot is listed as open
  with this figure.
- Release 3.0 has no run under the release bars, which admit no open item.
- The compact's tree relies on flow/clock_levels.tcl, which takes three single-load buffers
  off every way from the clk pin after the tree builder; another netlist can give the builder another
  tree, and `make VARIANT=compact port-latency` and the clock report judge the result.
- The kit's extra DRC rule set was started on the compact GDS at 18:00 and had not ended at the last
  check (runs/extra_rules.rst).
- Standby rose to 7.60 mW from release 2.0's 6.97 mW, within the 8.0 mW bound, most of it in the
  clock tree.

Open and known weaknesses of release 2.0, which release 3.0 shares where they concern the RTL, the
bench or the flow:

- The testbench, which is locked, paces 17 symbols in 45 cycles. At 10.000 ns that is 37.8 Mbaud,
  11% above the 34 Mbaud of operation, so the power windows, the IR drop and the gate-level runs
  take more symbol-rate activity than operation does. The bench's arrival of a codeword is counted
  at 90 MHz (2,946,494 cycles), which is tighter than the 3,273,882 cycles at 100 MHz.
- Setup has +0.138 ns at the slow corner, +0.038 ns above the margin kept for metal-only changes,
  and the SRAM reads set it. A change that moves an SRAM's clock gate or its read registers' branch
  must keep each macro's schedule (listed by the clock report) at about 0.33 ns or more.
- The spare cells are 2.3% of the placed cells, above the 1.5 to 2% aimed at, because clusters are
  placed at a reach of 140 um to keep the 150 um limit after legalisation. Each cluster has one MUX2.
- The clock balance's trim rounds follow a model that missed single changes by up to 0.13 ns where a
  delay cell moved along the symbol branch. They keep the best measured cells and met the edge within
  0.006 ns here, but a later change of the tree must run the balance again, and `make port-latency`
  judges it. The tree's mean at the fast corner is 0.699 ns, 0.008 ns after the edge.
- The clock report at the tree stage prints its figures without judging them, since wires estimated
  from placement read the tree 0.5 to 0.8 ns late and the SRAM pins' schedule with it. The route and
  final stages are judged on extracted wires.
- Sign-off builds the bench without assertions, so the RTL's assertions (including a_closed_idle and
  a_closed_fine, which state that the decoder's fine gates stay shut while its root gate is closed)
  are evaluated only in the simulator runs of the port comparison and the four-state reset check.
- Five mutants of signoff's draw survive both benches (29 of 30 and 16 of 20 are caught, against
  bars of 26 and 14). By the reasoning below, which is not a proof, four of them cannot be reached by
  a valid input, and the second only by a core reset in one exact cycle:
  - `u_regfile.u_status.result_bch_cycles[11]` stuck at 0: every count that the specification allows
    lies between 12,983 and 13,049, where bit 11 is 0. The bench checks the exact count.
  - `u_bch.cut` without reset: it is a one-cycle pulse that the BCH gate's extra edge clears, so only a
    core reset that lands in its cycle shows it. The extra bench's run cut_reset times that reset from
    a measured constant and catches the mutant in Verilator, but fails on the design in the port
    comparison's simulator, which orders the same edge's reset and pulse the other way. It is kept
    callable (`+test=cut_reset`) and out of the run list.
  - `u_derotator.post_sync` stuck at 1: it acts only in a slot whose sync field is partly seen, which
    is only the slot of the lock, and there the sync sum is 0.
  - `u_symbol_buffer.unpack_start` stuck at 1 (the iteration limit that travels with a codeword): the
    copies differ only if the next codeword's first LLR arrives before the current load ends, and the
    loader drains faster than symbols arrive.
  - `read_valid` inverted in the lane's check-state load: the lane loads one cycle early from prefetch
    registers that are already stable.
- The standard's LDPC parity-check table and frame tables are not available to the project. The
  schedule ROM holds a code of the standard's family shape from model/gen_schedule.py, and the frame
  model stands in for the standard's frame. Loading the standard's table changes only the ROM
  contents and the test cases.
- When a second cut meets the closing word of an earlier cut still on offer, no closing word follows
  for the second packet. No word of it has left the block, and the specification states this, but the
  host learns of that cut only from STREAM_OVERRUN.
- The bench's aim at word 379 in the cycle of a cut is a measured cycle, since the specification
  gives no latency from a symbol to the high-water decision.
- Two cases of a commit are left as releases 1.3 and 1.4 have them, and the specification states both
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
| `make ci` | the test command, which `.ci/run` calls: model self-test, sign-off of sources and bench (lock, design, bench, coverage, mutants), then synthesis, floorplan and placement with equivalence, early sign-off, floorplan check, scan shift simulation, four-state reset check and port comparison for release 2.2, and floorplan, placement, equivalence, early sign-off and floorplan check for release 3.2 |
| `make port-compare` | every run of both benches with rtl/ and release 1.4's RTL (commit d45af7b's rtl/ with its patch, from git; release 2.0's, 9996fbd, for `VARIANT=compact`) in lock step on the same inputs at 10 ns, comparing every output in mid-cycle of both clocks; the runs listed in tools/checks.mk (`PORT_DIFFERENCES`), where a lock falls at an end of the hypothesis bank, must differ, and only in their listed port groups, and every other run must compare equal |
| `VARIANT=compact` | added to any command below, works on release 3.2, the compact product (flow/compact.mk, signoff/tmcc_top_compact.toml), in build folders of its own; the default `VARIANT=base` is release 2.2 |
| `make signoff` | every stage to GDS, the hand-off views and their read-back, the LEF comparison, the project's own checks and tables, then the whole sign-off into build/signoff/tmcc_top/ (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv, `--release` applies the release bars), then `make power-windows` and `make port-latency` |
| `make power-windows` | the standby and BCH power windows of the bench run operation, each from its own configuration with `--only power`, their breakdown by unit and class in build/signoff/power_breakdown.rst, and their power goals (flow/power_goal.py) |
| `make scan-power` | scan shift power at 25 MHz at the typical corner on the routed netlist (tests/scan/scan_power_tb.sv, flow/scan_power.tcl) |
| `make cases` | regenerates tests/cases/ from the C model |
| `make -C model sweep` | the model's sweep over the hypothesis bank: offsets from -8 to +7 steps in quarter steps at sigma 60 and 100, and the ends of the bank at 32 carrier phases and sigma 0 to 9; every run must lock once, decode its codeword and seed within 1.25 steps |
| `make place`, `make final` | the flow to placement, and to the final routed database and GDS |
| `make handoff`, `make handoff-check` | the hand-off views in build/handoff/ (GDS, LEF, Liberty at slow_1p08V_125C and fast_1p32V_m40C, scan-inserted netlist, SPEF at maximum and minimum RC, SDC of both modes, the spare table), and each view read back against the database |
| `make lef-compare` | the LEF view against release 1.4's outline, pins, port and supply shapes and obstruction layers (tests/lef/lef_compare.py and tests/lef/release_1_4.tsv) |
| `make tables` | the pin, scan chain and port clock tables of doc/integration.rst, from the final database |
| `make spare-table` | the spare table's summary (clusters, cells, free and used cells, cells left without function and the largest flop distance of each clock) from the final database, with the same checks as the hand-off view |
| `make port-latency` | the symbol port registers at both corners and the tree's mean at the fast corner against the front end's edge, from `make tables` (flow/port_latency_goal.py) |
| `make timing-classes` | the worst slow-corner setup and fast-corner hold of each path class (SRAM read data, SRAM pins, correlator, derotator, decoder control and lanes, crossings, ports and the rest by unit) on the final DEF and the parasitics of the last whole sign-off run, for the run records (flow/timing_classes.tcl) |
| `make eco-trial`, `make eco-trial-signoff`, `make mask-list` | the metal-only trial on the final database as the flow's variant eco_trial (flow/eco_trial.tcl), sign-off of it against the base's final DEF with signoff/tmcc_top_eco_trial.toml, and the GDS layers that it changed (flow/mask_diff.py) (runs/eco_trial.rst) |
| `make picture` | doc/layout.png and doc/layout_spares.png from the final DEF |

The project's own checks stand where the sign-off command does not measure: `flow/check_floorplan.tcl`
(utilisation, outline, macro places and orientations, keep-outs, pin sides, the SRAM pin to row rule,
routing layers, scan chains), `flow/check_constraints.tcl` (every query of both modes matches, no
endpoint is untimed, false paths are hold-only), `flow/clock_report.tcl` (insertion delay and skew over
every flop, SRAM clock pin and spare flop on extracted wires, at both corners at the final stage, with
each macro's clock pin against its read registers), `tests/scan` (a shift through each of the nine
chains on the scan-inserted netlist), `tests/xcheck` (no unknown control output or register after
reset, in four states), `flow/handoff_check.tcl`, `tests/lef/lef_compare.py`, `make port-compare`
(tests/ports), `flow/power_goal.py` (the standby and BCH goals, since a run of the power check alone
judges no goal), `flow/spare_table.tcl` (every cluster against the specification, its ties,
`dont_touch` and `FIRM`, and the largest distance from a flop to a cluster of its clock) and
`flow/port_latency_goal.py`. Each was seen to fail on a bad input: the first five, the spare table and
the LEF comparison through the fourteen faults entries of the sign-off configuration
(runs/faults.rst; the LEF comparison also on 17 bad copies of release 1.4's LEF, runs/grade_2_0.rst),
the hand-off check as runs/handoff.rst records, the port comparison on a copy of release 1.4's RTL
whose emergency flag resets to 1 (runs/port_compare_1_4.rst) and on a copy of release 2.0's RTL with
the same fault (all ten runs failed, runs/grade_2_0.rst), the power goal on release 1.1's standby
(26.54 mW), and the port latency goal on release 1.2's tables (0.021 ns and 0.050 ns off at the fast
corner), on run 27's (0.026 ns off at the slow corner) and on runs 37e and 37h of release 2.0. The
spare table also failed on a moved cluster (187.62 um), an edited view and a tie net with nine loads.
`flow/timing_classes.tcl`, which only writes the run records' tables, stops with a failure on a
missing setting or file and on a run that finds no path. `flow/eco_trial.tcl` stopped on its own result
(a spare already in use), on a register named as a spare, and on release 2.0's layout on a cluster
that it no longer has (``spare_c87``).
The requirement-3 figures come from the testbench's workload run and are judged by the goals in the
locked limits, beside the die area, the aspect ratio and the block's 1% share of the static drop.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench, its runs in tb/runs.txt |
| model/ | C reference model, test case generator, LDPC schedule generator |
| tests/ | generated test cases, planted faults, scan shift simulation, four-state reset check, port comparison, LEF comparison, the extra bench for the clock gates (tests/gating) |
| constraints/ | func.sdc and scan_shift.sdc |
| flow/ | layout settings, hooks, hand-off scripts and the flow's own checks |
| tools/ | tool commands, synthesis script, tool versions |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | runs table, run records and runs/signoff.csv |
