Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through
it: area and pins against the floorplan, timing budgets across boundaries and corners, clock and power
plans, and the design's own hazards (R1 to R12). A second reading of the plan added the cases S1 to
S6. Each row gives the failing case, its severity, the fix now in the specification, and the test or
run that covers it. A bench run is a run of tb/tmcc_tb.sv, and an assertion is a property in the RTL.
Sign-off builds the bench without assertions, so they are evaluated in the simulator runs of
``make port-compare``, which run every bench run, where a failed assertion fails the run.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A stall that also froze the write-back side held the word that a waiting read needed, so the decoder hung.
     - The stall holds only the read side. The write-back side, the check-state writes and the symbol buffer keep running.
     - Assertion a_stall_clears in ldpc_decoder (every stall clears within 17 cycles). The ROM keeps 144 stall cycles an iteration, and every bench run checks that count.
   * - R2
     - medium
     - A 4-edge layer after a 5-edge layer put its first write-back in its predecessor's last write slot.
     - A two-cycle read bubble before a layer with fewer edges than its predecessor. Block row 0 is contiguous in the ROM.
     - Assertions a_write_spacing, a_write_latency and a_write_follows in ldpc_decoder. Bench runs check 13,178 unstalled cycles an iteration.
   * - R3
     - medium
     - A full-size codeword needs 69,564 cycles to enter, so no sustained run with a full codeword fits in 50,000 cycles.
     - The 50,000-cycle bound applies to the decoder window. The specification states this reading.
     - Bench run workload (FIGURE lines and the goals bench_stall_pct and decode_slack_cycles).
   * - R4
     - medium
     - 34,782 TMCC symbols do not divide into 120 slots, and surplus symbols misalign every later codeword.
     - 290 TMCC symbols in each of the first 119 slots and 272 in the last. The loader takes exactly 34,782 from each frame start.
     - Bench run workload (the second of two consecutive frames decodes bit-exact).
   * - R5
     - low
     - 11 lanes were rejected for the wrong reason (posterior depth).
     - At 11 lanes 5,375 TMCC symbols arrive during a 20-iteration decode against 5,120 of buffer. The lane count is 17 or 22.
     - First synthesis, runs/README.rst (17 lanes kept).
   * - R6
     - high
     - With tmcc_ready held low the buffer overflowed and ews_flag never rose.
     - The emergency bit comes from the BCH result before the readout. A held readout is cut at the high-water mark.
     - Bench run workload (held readout across both frames).
   * - R7
     - high
     - A write in the first hclk cycle after hresetn rose was lost in a reset synchroniser.
     - hresetn is released synchronously as AHB-Lite defines, with no synchroniser on the fabric side.
     - Bench runs no_converge_hypotheses (a write and read-back in the first hclk cycle after hresetn rises at start-up) and bch_core_reset (reads, a write and a read-back in the first hclk cycle after the fabric reset alone in mid-frame).
   * - R8
     - medium-high
     - A fabric reset or a register write changed the configuration under a live qualifier in mid-frame.
     - Shadows in the clk domain, loaded only at a frame boundary or while not locked.
     - Bench run bch_core_reset (hresetn alone in mid-frame 1, in the data phase of a write: codeword 1 keeps its own emergency bit position and slot map, and the reset values load at the frame boundary; a slot-map commit in mid-frame 2), bench run noisy (a settings commit in mid-frame) and bench run operation (the reset values committed in mid-frame load at the dense frame's boundary, and the lock holds across the change of slot length).
   * - R9
     - medium
     - A reset of one domain cleared only one end of a toggle crossing, giving false interrupts or stale status.
     - Each reset is synchronised into the other domain and clears both ends.
     - Bench runs config (core reset alone after a serviced interrupt: no new interrupt, idle status) and bch_core_reset (fabric reset alone: IRQ_STATUS 0 and STATUS 3 in the first hclk cycle after it, then the locked core's status).
   * - R10
     - medium
     - A core reset in mid-packet dropped tmcc_valid inside the host's window.
     - Synchronous clear of the stream registers and a sticky STREAM_ABORTED.
     - Bench run bch_core_reset.
   * - R11
     - high
     - The north row, two columns and a 470 um south band left no rows under the posterior macros' pins.
     - Outline 2.85 x 2.80 mm with a 140 um channel under the north row.
     - Floorplan check (every used SRAM signal pin within 20 um of a row) and placed timing of the SRAM read paths.
   * - R12
     - medium
     - The turned macros' Metal4 supply bars run parallel to the Metal5 straps and had no supply connection.
     - A macro grid of stacked vias to vertical TopMetal1 straps for the turned macros.
     - The flow's unconnected-supply check in CI, and signoff's macros and grid checks.
   * - S1
     - high
     - A stall that froze words already read held a layer's last word in the shifter, so its write-back never came.
     - The stall blocks only new reads. Words already read carry a valid bit and finish their layer.
     - As R1.
   * - S2
     - high
     - After a core reset alone the receiver ran on reset settings and never got the programmed ones.
     - The fabric side requests a load each time the core leaves reset. The core loads at once while not locked and searches again.
     - Bench run bch_core_reset (rst_n alone in mid-packet, symbols from the first clk cycle after the core reset ends, and the programmed settings apply again).
   * - S3
     - high
     - A cut packet had no boundary in the stream.
     - The offered word stays until taken, then a closing word with tmcc_last and the new output tmcc_error.
     - Bench runs workload (a cut with a word on offer and its closing word, and a cut before the first word that gives the closing word alone) and noisy (the high-water mark in the cycle that takes word 379: no closing word).
   * - S4
     - high
     - Settings changed at a frame boundary reached the codeword still being decoded.
     - MAX_ITERATIONS and EWS_POSITION travel with the codeword from its first symbol.
     - Bench runs noisy (a commit in mid-frame does not reach that codeword) and operation (a commit of MAX_ITERATIONS 20 in mid-frame, and the codeword still stops unconverged after 3).
   * - S5
     - medium
     - An asynchronous assertion of rst_n could corrupt a word that the host accepted.
     - rst_n is synchronised for both edges, so the core reset is a clocked signal.
     - Bench run bch_core_reset (words before the reset whole), and the reset timed as a clk path.
   * - S6
     - high
     - The core could copy a half-written or changing configuration, also where a fabric reset cleared the holding set in the cycle of a load.
     - A commit copies all settings into a holding set that stays stable until the core acknowledges.
       The holding set has no reset. After a fabric reset it takes the reset values only once the core
       end has seen the reset, so a load in the two clk cycles before that takes the committed set whole.
     - Bench runs config (commit while busy ignored) and noisy, the assertion ``a_hold_stable``, and the
       gating bench's run fabric_reset_load, whose fabric reset falls in the cycle of a commit's load.

Clock gating for standby
------------------------

The clock gating of release 1.2 (specification, Clock gating and power) changed the architecture and
was reviewed in the same way, from the requirements, the specification and the new section alone.
The cases worked were a lock lost and regained, a lost frame start, commits at a frame boundary and
while unlocked, core and fabric resets in mid-decode and mid-readout, a decode that starts in the
cycle a gate opens, scan shift with every gate closed, the first cycle after each reset, symbols at
the full port rate and far apart, and the clock tree limits. The rows G1 to G11 were found in the
first version of the section, which gave the gates' enables in outline, and the fixes are in the RTL
and the section. In releases 1.2 and 1.3 the port comparison (``make port-compare``) ran every run
of both benches with release 1.1's RTL in lock step on the same inputs, and compared every output in
mid-cycle of both clocks. The extra bench is tests/gating/tmcc_gating_tb.sv.

.. list-table:: Findings on clock gating
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - An output gate open only while a word is offered or a packet is open was closed when the BCH
       result arrived 16 cycles before the first word, so ``ews_flag`` rose late and an early cut
       gave no closing word.
     - The output gate opens on ``result_valid``, ``word_valid`` and ``cut`` themselves, and passes
       one edge after any of them or a word, skid word, closing word or open packet.
     - Bench runs workload (early cut), operation (``ews_flag`` cycle), extra bench run core_reset
       (exact ``ews_flag`` cycle), and the port comparison on all eight runs.
   * - G2
     - high
     - A decoder gate closed after ``done`` stopped the hard-decision reads of the BCH decoder and the
       loader's writes, which both use the decoder's memory ports.
     - The load path, ``hd_issued``, ``hd_valid`` and the posterior read registers stay on the free
       clock, the read registers behind their own gates on ``read_issued`` or ``hd_issued``.
     - Every bench run that decodes, and the port comparison.
   * - G3
     - high
     - A symbol buffer clocked only with an LLR or a loader step missed ``lock_lost``, which falls
       outside the TMCC field, and went on counting the abandoned codeword.
     - ``lock_lost`` is in the buffer gate's enable, and the level, overflow, high-water flag and the
       loader's outputs stay on the free clock.
     - Bench run no_converge_hypotheses (lock lost), extra bench run core_reset (lock lost on zeros,
       then a clean decode), and the port comparison.
   * - G4
     - medium
     - The plan did not say whether the lock seed, ``integ`` and ``phase`` were gated, nor how the sync
       and pilot sums were cleared at a seed or a lost lock outside the fields.
     - The NCO runs on its own gates once a locked symbol, the field gate opens on ``seed_valid`` and
       ``lock_lost``, and the symbol after a seed is always taken as a possible field symbol.
     - Bench run no_converge_hypotheses (relocks), extra bench run core_reset, and the port
       comparison.
   * - G5
     - medium
     - A BCH gate formed only from free-clock registers learns of the decoder's ``done`` one edge
       late, and would miss it or count ``BCH_CYCLES`` one high.
     - The BCH gate's enable contains ``start`` (the decoder's ``done``) itself, so the edge that
       samples it passes. An enable may take a register behind another unit's gate where that
       register can change only while its own gate is open.
     - ``BCH_CYCLES`` in every bench run that decodes, checked against the model's cases.
   * - G6
     - medium
     - A pulse or macro enable set at a gate's last open edge stays high while the gate is closed.
     - Each unit's gate passes one edge after its last active cycle (``clock_hold``, ``active``), and
       pulses and macro enables that the next unit reads lie on the free clock.
     - The port comparison, and the assertion a_closed_idle in ldpc_decoder (decoder idle and no
       write in flight whenever its gate is closed).
   * - G7
     - medium
     - Gates of the register file's crossings hung from a unit's root would lose status and commit
       acknowledgements in standby.
     - The crossings and the register file get no root gate and keep their own gates on the free
       clock.
     - Bench run config and extra bench run lost_frame_start (commits and a fabric reset in
       standby).
   * - G8
     - medium
     - Two gates in series on the lanes, the correlator window and the Berlekamp-Massey registers add
       insertion delay on the longest branches, and the plan gave no budget.
     - No register lies behind two gates in series. The older gates take the free clock with enables
       that are low whenever their unit's root gate is closed. The first layout with gates in series
       read 2.76 ns at the tree stage against the 2.7 ns limit (runs/signoff_5.rst).
     - The clock report's table of gated branches, the assertions a_closed_idle and a_closed_fine in
       ldpc_decoder, and the port comparison.
   * - G9
     - low
     - The correlator section still said that the window is cleared when the search starts.
     - The sentence now says that the search ignores its first 31 metrics.
     - Bench runs noisy and no_converge_hypotheses (searches from reset and after a lost lock).
   * - G10
     - low
     - No run compared the gated design with the ungated one cycle by cycle.
     - The port comparison against release 1.1's RTL, and the extra bench with a lost frame start,
       commits in standby and core resets in mid-decode and mid-readout.
     - ``make port-compare`` with release 1.1's RTL, run in the release runs of releases 1.2 and 1.3.
   * - G11
     - low
     - The 8.0 mW target could not be checked from the plan.
     - The section gives a standby estimate by unit, and the standby window's configuration holds
       the goal, which ``make signoff`` judges.
     - The standby power window of the release run (runs/power.rst).

Spare cells for metal-only changes
----------------------------------

The spare cells of release 1.3 (specification, Spare cells) were reviewed from the requirements, the
specification and that section alone. The cases worked were a fix of one flop and three gates near
the lock state machine, one in the AHB register file on ``hclk`` and one at the east output port, a
spare flop in scan shift and after a core reset, used and unused, the clock tree's insertion and skew
with the spare flops on it, and a spare input whose tie cell is shared. The rows M1 to M14 were found
in the first version of the section, and the fixes are in the section and in flow/spares.tcl.

.. list-table:: Findings on spare cells
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - Two rules gave a cluster's flop its clock, so a ``clk`` cluster in the south band could get an
       ``hclk`` flop and leave the lock state machine without a ``clk`` spare flop in reach.
     - A cluster's flop takes the clock whose flops placed it, and distance is measured to a cluster
       of the flop's own clock.
     - The spare table check, which measures the largest distance for each clock on the final
       database.
   * - M2
     - high
     - A used spare flop could stay off the chains, which breaks full scan, and the chain checks
       skipped every ``spare_*`` cell, so a spliced spare went unchecked.
     - A used spare flop is spliced into a chain of its clock. The chain checks skip a spare flop
       only while its ``SCE`` is on its tie net.
     - The floorplan check, the scan shift test (tests/scan) and the chain table.
   * - M3
     - high
     - Nothing tied the database of a later change to release 1.3's base layers.
     - The change's own sign-off configuration has a ``[frozen]`` table whose start is release 1.3's
       final DEF, rebuilt from the release commit with the sha256 of the release record, and keeps
       the base layers, the pins and the outline.
     - The release record of release 1.3 (runs/release.rst).
   * - M4
     - medium
     - The section joined a used spare's reset to the synchronised core reset, which in test mode is
       bypassed and whose first stages lie on chains, and some ``clk`` flops take the fabric reset.
     - The reset pin joins the reset net that already drives the neighbouring flops of the same
       reset, a leaf behind the ``test_mode`` multiplexer.
     - The section's rule, applied by the later change and tested by its own bench run.
   * - M5
     - medium
     - A metal-only change cannot add a hold buffer, and a chain splice is a direct ``Q`` to ``SCD``
       path.
     - Each cluster holds a delay cell (``sg13g2_dlygate4sd3_1``).
     - The spare table check (cells of each cluster).
   * - M6
     - medium
     - A fix next to gated logic needs the cluster's only MUX2 for the enable, so a fix that needs a
       mux of its own must reach another cluster.
     - Not taken into the cluster, to keep the spares near 2% of the cells. The NAND2 pair and the
       AOI21 form a second multiplexer, and the next cluster lies within about 300 um.
     - Open as a limitation of the cluster (README).
   * - M7
     - medium
     - One spare flop at a port rarely covers a change to a port's word, and a spare flop at the
       symbol port would not sit at the symbol registers' latency.
     - The clusters at the symbol and the stream port registers hold four flops each, and those at
       the symbol port are built at the symbol registers' latency.
     - The spare table check and the clock report (spare flops listed apart).
   * - M8
     - medium
     - The plan gave no figure for the clock tree and the standby power with about 90 more clock pins.
     - The clock report lists the spare flops apart, and the run records give insertion, skew and
       the standby window with the spares against release 1.2.
     - The clock report and the standby power window of the sign-off run.
   * - M9
     - medium
     - Distance was not defined, and the 5 um margin did not allow for a cluster's own spread.
     - Distance is the straight line from a flop's centre to the mean of the cluster's cell centres,
       at most 150 um in the routed layout, and the check fails above it.
     - The spare table check.
   * - M10
     - medium
     - The section read as if ``dont_touch`` began at the first legalisation, after the repair
       that runs before it.
     - ``dont_touch`` from insertion, ``FIRM`` from their own legalisation. The check fails on a
       changed master or tie connection, and a missing cell.
     - The spare table check.
   * - M11
     - medium
     - The section did not say which steps a metal-only change may run, nor what becomes of a
       functional cell that a change frees.
     - Connectivity edits, incremental routing, antenna fixes by layer jumps and metal fill only,
       ``dont_touch`` lifted only from the used spares, and freed cells kept with their inputs tied.
     - The section's rule, and the ``[frozen]`` table of the later change (M3).
   * - M12
     - medium
     - The plan did not say how equivalence treats registers that the RTL lacks.
     - The spare flops have no fanout. The equivalence proof of the placed netlist and sign-off's
       equiv and rtl checks are run with the spares in.
     - ``make equivalence`` and sign-off's equiv and rtl checks (runs/spares.rst).
   * - M13
     - low
     - Taking a pin off a shared tie net could leave the pins behind it open, and the only tie high
       served the flop's reset.
     - The tie net is routed again from its tie cell, and the tie-high net also gives a constant 1.
     - The later change's LVS and routing checks.
   * - M14
     - low
     - The section gave no placed count, and a port cluster's target could fall inside a macro's halo.
     - The runs record the count and share. The port clusters go to the free site nearest the mean of
       the port registers.
     - The spare table summary in the run record.

Release 1.4 change
------------------

The plan of the release 1.4 change (doc/specification.rst, Release 1.4 change) was read against the
requirements by working commits to a longer and a shorter ``SLOT_LENGTH`` while locked with symbols
two and three cycles apart, a commit in the symbol of a lock loss or a restart, a core reset while a
commit is pending or ``slot_restart`` is set, scan shift and capture through the used spare flop,
and hold and setup on the new paths, on the changed RTL in a bench of ``frame_sync`` alone and on the
changed layout. The rows C1 to C7 were found on the first committed version of the change, whose
bench, case files and checks still followed release 1.3.

.. list-table:: Findings on the release 1.4 change
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - The C model and the operation case still ran the index on after the boundary and padded the
       last dense slot, so the operation run failed on the changed RTL (25 errors, ``BUFFER_LEVEL``
       and a lost lock), and its power windows came from the old stream.
     - The model restarts the index after a boundary, the operation stream starts the full-length
       frame right after it, and the cases are regenerated. The new run ``slot_change`` commits a
       longer and then a shorter ``SLOT_LENGTH`` while locked.
     - Bench runs ``operation`` and ``slot_change`` on the changed RTL and both netlists, and the
       power windows, in the whole sign-off run (runs/slot_restart_bench.rst).
   * - C2
     - high
     - ``make signoff`` named a target ``mask-list`` that no makefile defined, so the release run
       could not start.
     - flow/mask_diff.py and its make target. The mask list is a hand-off view that
       ``make handoff-check`` builds again and compares.
     - ``make handoff`` and ``make handoff-check`` in the whole sign-off run, and the failing inputs
       of runs/masks_1_4.rst.
   * - C3
     - medium
     - The scan shift check read the base's database, the four-state check release 1.3's RTL, and
       the port comparison compared release 1.3's RTL with release 1.1's, so no check shifted
       through the splice or simulated the change.
     - The scan check takes the change's database, the four-state check and the port comparison the
       changed RTL, and the comparison's reference is release 1.3.
     - ``make scan-check`` (chain 3 at 919 flops), ``make xcheck`` and ``make port-compare`` in the
       whole sign-off run.
   * - C4
     - low
     - doc/integration.rst gave release 1.3's chain table (7,824 scan flops, 95 free spare flops).
     - The tables are generated again from the change's DEF.
     - ``make tables`` in the whole sign-off run.
   * - C5
     - low
     - A load in the cycle of the correlator result that gains the lock is allowed as a load while
       not locked, but ``load_done`` then finds the core locked, so the search does not restart and
       the new settings apply in mid-slot. Release 1.3 behaves the same.
     - None in a metal-only change. The specification states the case and asks for no commit while
       the receiver verifies a lock.
     - Not covered by a bench run.
   * - C6
     - low
     - A load at a boundary that also changes ``SLOT_COUNT`` restarts the index but not the slot count,
       so until the next ``frame_start`` the wrap is judged against the new count, and a missed frame
       start can give a false boundary. Release 1.3 behaves the same.
     - None in a metal-only change. The specification states the case.
     - Not covered by a bench run.
   * - C7
     - low
     - The plan said that the change has a sign-off configuration of its own, while the block's
       configuration was rewritten for it.
     - The specification says that release 1.4's configuration is the block's signoff/tmcc_top.toml,
       and that release 1.3's stays in its commit afd2bf0.
     - ``signoff validate`` and the whole sign-off run.

The same reading found no fault in these cases: both commits traced cycle by cycle with symbols two
and three cycles apart (``slot_restart`` holds through an empty cycle, the sync test comes at the
32nd symbol and the next boundary at the new length's last index), a boundary without a commit (the
index wraps as in release 1.3), a core reset (``slot_restart`` clears, removal slack 0.616 ns at the
fast corner), a commit while not locked, scan (the chain stays on the free ``clk`` branch, so no
lockup latch is needed) and timing (every new hold path above 0.16 ns at the fast corner, setup
through the AND2 within 0.04 ns of the path it replaces).

Release 2.0 grade
-----------------

The timing plan of release 2.0 (doc/specification.rst, Release 2.0 grade) was read against the
requirements of the 10.000 ns grade by working an SRAM read at the slow corner with its scheduled
skew, hold and setup at the same macros' other pins, scan shift through the scheduled registers, a
stall raised in the last cycle of a layer, the write-back latency, the symbol port with its latency
goal, and the power windows at 10 ns. The figures come from release 1.4's layout timed at 10.000 ns
by flow/timing_classes.tcl, from the first routed trial at 10.000 ns (SRAM clock pins moved, read
registers not yet late) and a second trial with both, from the kit's SRAM views at
slow_1p08V_125C and fast_1p32V_m55C and the typical cell view, and from runs/power.rst. The rows D1
to D7 were found in the first version of the section, and their fixes are in the layout of release
2.0.

.. list-table:: Findings on the release 2.0 grade
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - high
     - The schedule breaks the 0.6 ns skew limit. The first routed trial, with the SRAM clock pins
       moved 0.32 to 0.41 ns ahead and no late read registers, read the SRAM pins at 1.161 to
       1.310 ns and the latest register at 1.793 ns on extracted wires at the route stage, a skew
       of 0.632 ns, and its clock report failed. The read registers built 0.12 ns late can only add
       to that. Setup needs less than the plan gives. The trial's worst read path (``A_CLK`` at
       1.376 ns late, read register at 1.521 ns early, 0.091 ns of reconvergence credit, 9.487 ns
       access, 0.321 ns setup, 0.33 ns uncertainty) read +0.098 ns, so +0.10 ns takes 0.238 ns of
       skew as timed, about 0.29 ns between the mean arrivals. The plan gives 0.47 ns (0.35 ns ahead
       and 0.12 ns late), and the moved pins spread over another 0.15 ns.
     - Each macro's clock pin aims at SRAM_CLOCK_AHEAD before the mean of its own read registers
       (flow/sram_clock.tcl), and the read registers are built 0.09 ns late. The schedule is sized
       from the setup need, about 0.30 to 0.45 ns between a macro's pin and its read registers
       (runs/grade_2_0.rst, runs 38 and 39).
     - The clock report on extracted wires at the route and final stages, the SRAM read class of
       ``make timing-classes``, and the whole sign-off run's slack check.
   * - D2
     - medium
     - ``make port-latency`` fails in both trials, although the plan says that the goal stands as it
       is. The final stage's balance measured the tree's mean at 0.741 ns and 0.727 ns at the fast
       corner against 0.691 ns within 0.010 ns, and its root delay, which can only add delay, stayed
       at none. In the first trial the trim rounds of the symbol branch alternated between 0.027 and
       0.049 ns of error and kept 0.0265 ns. The late read registers move the fast mean by a further
       +0.003 ns (453 of 7,449 pins at 0.05 ns).
     - The trim rounds change the symbol branch's pads and each of its leaves, two cells a round at
       most, and never return to cells already measured (flow/clock_balance.tcl and
       flow/clock_balance.py). The tree's mean came 0.004 to 0.008 ns after the edge at the fast corner
       in the later runs, where the root delay had room.
     - ``make port-latency`` in the whole sign-off run, and the balance's lines in the final stage's
       log.
   * - D3
     - medium
     - The bound on ``hresetn`` into the core side leaves less than the 2.0 ns that its comment
       names, and the crossing misses the +0.10 ns setup target. The input delay counts from the
       ``hclk`` reference pin, whose latency ``-ignore_clock_latency`` does not remove, so the path
       starts at 9.830 ns against 11.000 ns less 0.332 ns of setup. In the first routed trial the
       wire to the fabric reset synchroniser ran through five repair buffers of the reset fan-out
       (0.769 ns), and the path read +0.069 ns.
     - The bound stays 11.0 ns and its comment names what it leaves (about 1.2 ns after the budget
       and the reference latency). The synchroniser's first stage takes ``hresetn`` from the port's
       own buffer (flow/async_inputs.tcl), which put the path at +0.64 ns and more.
     - The crossings class of ``make timing-classes``, and the whole sign-off run's slack check
       (setup at least +0.10 ns).
   * - D4
     - medium
     - Standby has almost no room at 10 ns, and the plan gives no power figure. The bench keeps 17
       symbols in 45 cycles, so every window's activity per cycle stays release 1.4's and its power
       scales with the clock. Release 1.4's 7.08 mW (0.02 mW of it leakage) becomes 7.86 mW, 0.14 mW
       under the 8.0 mW bound, before the netlist of the high-effort synthesis and the 0.35 ns repair
       margin is counted, and before the eight ungated SRAM clock buffers (``sg13g2_buf_8``, about
       0.1 mW for the eight at 100 MHz from their internal energy and loads) less the leaves that
       they replace. The window also runs at 37.8 Mbaud, 11% above operation.
     - The windows were measured on a trial layout before the release runs, and standby read 8.48 mW.
       Each SRAM's clock is now gated by the macro's enable, which took standby to 6.98 mW (run 38).
       The bench stays locked at 17 symbols in 45 cycles, so the windows run at 37.8 Mbaud, and every
       figure that depends on it says so.
     - ``make power-windows`` (standby at most 8.0 mW) in the whole sign-off run.
   * - D5
     - medium
     - Nothing reads back the schedule that is built. Each of the 453 read registers sits behind a
       clock gate that clocks read registers alone (136 behind ``gen_post_read[m].u_gate_read``,
       256 behind ``u_check_state.gen_bank[k].u_gate_read`` and 61 behind
       ``u_symbol_buffer.u_read_gate``), so the 0.12 ns is the same on every sink of each gated net
       and can only be built above the gate. The tree builder turned a sink latency of -0.06 ns on a
       free branch into 0.06 to 0.12 ns (runs 17 and 23). The SRAM pins are moved by arrivals on
       estimated wires and came out 0.202 to 0.495 ns ahead in the second trial, and a macro's own
       read registers do not enter its target.
     - The clock report lists, for each macro on extracted wires at both corners, the arrival at its
       clock pin, the range of its read registers and their mean after the pin, and fails where the
       block's skew lies above the limit. Setup is judged by the slack check. flow/sram_clock.tcl
       takes each macro's target from its own read registers.
     - The clock report at the route and final stages, and the SRAM read class of
       ``make timing-classes``.
   * - D6
     - low
     - flow/sram_clock.tcl takes every ``clkbuf_*`` or ``clock_root_*`` output that arrives before
       its target as a candidate node, so it can hang a macro's clock pin on a gated branch or on the
       ``hclk`` tree. A posterior macro behind the decoder's gate would lose the loader's writes and
       the BCH decoder's reads while that gate is closed (row G2). Both trials chose nodes of the free
       ``clk`` tree, but nothing holds the script to them.
     - Only nodes whose way back to the ``clk`` port passes no clock gate are taken, with an error
       where none lies within reach. The macro's own clock gate, added in release 2.0, is the one
       gate between the node and the macro.
     - The branch table of the clock report at the final stage, and sign-off's equivalence check.
   * - D7
     - low
     - flow/clock_report.tcl reads the slow views alone and reports the slow corner, while the
       requirement and the plan hold insertion and skew at both corners. At the tree stage it now
       prints INFO whatever the skew (0.757 ns in the first trial), so the first judged reading of
       the schedule comes after routing.
     - The clock report also runs at the fast corner at the final stage, and the plan states that the
       route stage is the first that is judged.
     - The clock report at the route stage and at both corners at the final stage, and the fault
       ``clock_pin_off_tree``.

The same reading found no fault in these cases. An SRAM read meets setup with the plan's schedule
(+0.098 ns in the first trial without late read registers, and about +0.21 ns with them). Setup into
the macros' address, data and enable pins loses the time by which the pins move ahead and kept
+2.889 ns or more in the first trial, where the views ask 0.28 to 0.52 ns of setup at ``A_MEN`` and
``A_WEN``, -0.52 to -0.76 ns at ``A_ADDR`` and -0.74 to -0.93 ns at ``A_DIN`` and ``A_BM``. Hold into
those pins gains, +0.126 ns or more against 0.12 to 0.41 ns of hold at the fast corner, and the read
registers keep +2.0 ns of hold because the fastest access is 3.29 ns. In scan shift the macros lie on
no chain, and a read register 0.12 ns late takes about 0.05 ns at the fast corner from the hold of
its chain neighbour's path into ``SCD``, against +0.120 ns or more at ``SCD`` endpoints in the trial.
These arcs are timed and repaired in functional mode on the same tree, and every chain stays on one
clock, so no lockup latch is needed. A stall raised in a layer's last cycle reaches the enables of
the seven decoder macros (the symbol buffer's macro takes no stall) with +3.375 ns or more in the
first trial, and the stall's path to ``A_ADDR`` took 5.63 ns in release 1.4. The write-back latency
(at most 9 cycles) and every port latency are counted in cycles of an unchanged RTL, which no clock
offset moves while setup and hold are met. The late read registers lie on no port path and move the
tree's mean by +0.007 ns (slow) and +0.003 ns (fast). ``at_mean_arrival`` leaves the SRAM pins out by
their masters in the timer's sessions, and a read register that becomes its reference pin is by
construction the register nearest the mean. At 10 ns the peak window scales to 77.25 mW against
83.8 mW, the BCH window to 13.63 mW against 30.8 mW and the static drop to about 0.32% against the
block's 1%, and the idle macros' clock pins draw no internal power in the SRAM views while
``A_MEN``, ``A_WEN`` and ``A_REN`` are low.

Release 3.0, the compact product
--------------------------------

The floorplan plan of the compact product (doc/specification.rst, Release 3.0, the compact product)
was read against the requirements and the specification by working these cases on the candidate
layout of the chosen arrangement (its placed, tree and final DEF with the final SPEF, the symbol
buffer already under C0): the symbol input at 4.4 ns from the west edge with the port latency goal;
a stall raised in a layer's last cycle reaching the SRAM enables across the new macro field; an
SRAM read at the slow corner with the schedule that the placement allowed, and hold at the fast
corner on the same macros' address, data and enable pins; routing demand in the channels at the
macros' pin sides; the grid and the static drop at the peak; the scan chains in the new placement;
and the spare clusters' reach. The rows E1 to E4 are its findings.

.. list-table:: Findings on the compact product
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The SRAM read of P2 misses the setup goal. The schedule left P2's clock pin 0.207 ns ahead of
       its eight read registers, against an aim of 0.40 ns and the 0.33 to 0.43 ns of release 2.0,
       which gave +0.024 ns of setup against at least +0.10 ns. The node that flow/sram_clock.tcl took
       was a leaf 186 um from the pin that also drove P2's read registers, since within the compact's
       reach of 700 um no node of the free tree arrived early enough. C0, P0 and C3 also ended under
       +0.08 ns.
     - The reach is 1,000 um, the 2048-word macros aim 0.44 ns ahead, and the symbol buffer's
       macro, whose read path keeps 2.4 ns without a schedule, stays on its leaf (flow/compact.mk).
       The macros then come 0.35 to 0.42 ns ahead and setup reaches +0.068 ns. Aiming further ahead,
       or building the read registers later, broke the 0.6 ns skew limit, so the setup goal stays
       open (signoff/pending, runs/compact.rst).
     - The sign-off run's setup goal (signoff/tmcc_top_compact.toml), the SRAM read class of ``make
       VARIANT=compact timing-classes`` and the schedule table of the clock report.
   * - E2
     - high
     - ``make port-latency`` fails at the fast corner: the clk tree's mean was 1.809 ns (slow) and
       0.801 ns (fast) against the front end's edge of 0.691 ns within 0.010 ns, while the symbol
       registers met the edge (1.592 and 0.694 ns). The final stage's balance can only add delay.
     - The first three buffers that drive a single buffer are taken off every way from the clk pin
       after the tree is built (flow/clock_levels.tcl); the tree's mean then lies under the
       edge and the balance's root delay takes it there (runs/compact.rst, run 45).
     - ``make VARIANT=compact port-latency`` in the whole sign-off run, and the balance's lines in the
       final stage's log.
   * - E3
     - low
     - The specification sent the chip to the supply pins of release 2.0 (150 VDD and 152 VSS shapes
       up to x 2,858.68 um), where the compact grid has 130 VDD and 132 VSS shapes up to x 2,480.68 um,
       inside a die of 2,499.84 um.
     - doc/integration.rst gives the compact's supply pins from its own LEF.
     - ``make VARIANT=compact lef-compare`` (power ports on TopMetal1 at the north and south edges)
       and the hand-off check.
   * - E4
     - low
     - flow/compact.mk gave the core as 5,208 sites, the die's width over the site; the core has
       5,166.
     - The comment is corrected.
     - The outline line of ``make VARIANT=compact floorplan-check``.

The same reading found no fault in these cases. The symbol input has +4.083 ns of setup at the slow
corner and +0.181 ns of hold at the fast corner, about +0.11 ns counted from the front end's edge on
the candidate, whose tree was later than the edge. The stall, driven by ``u_ldpc.u_hazard.stall``,
reaches the enables of the seven decoder macros 556 to 1,645 um away, the latest at 4.280 ns through
11 buffered stages, +4.757 ns before the schedule takes at most about 0.45 ns of it. Hold into every
macro's address, data, mask and enable pins is +0.230 ns or more at the fast corner. Every channel
offers more tracks than the pins that escape through it: 272 pins of P0 over C0 against 337 tracks
on each of Metal3 and Metal5 in the 141.6 um channel, 282 pins of C2 under C3 against 2 x 244
tracks in the 102.8 um channel, and 105 nets between the band and the middle through the 40 um gap
and the 85.8 um corridor beside the symbol buffer (83 and 178 tracks on each vertical layer). The
grid's 65 VDD straps of 2,497 um measure 23.8 ohm each, about 0.27% at the middle of a strap at
70 mA, or about 0.35% scaled from release 2.0's measured drop. The longest scan hop is 1,559 um
(chain 5 to ``scan_out[5]``), with +0.126 ns of hold in shift. The farthest flop lies 145.95 um
from a spare cluster of its clock, within the 150 um of release 1.3's rules.
