Runs
====

Every run of the layout flow that decided something is listed here, failed ones too. Figures are at
the slow corner (slow_1p08V_125C, 5% OCV, 0.33 ns setup uncertainty) unless a column says otherwise.
Hold is the worst hold slack of the run. Area is the standard-cell area without the macros
(3,591,538 um2 for the eight SRAMs). The records beside this file give cause and fix for each run
that changed the design or the flow.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1 synthesis
     - synthesis, 42,861 cells
     - \-
     - \-
     - \-
     - \-
     - \-
     - 726,646
     - synthesis.rst
   * - 2 placement
     - detailed placement
     - +0.72
     - 0
     - -0.47 (before the tree)
     - \-
     - \-
     - 888,426
     - placement.rst
   * - 3 clock tree trial
     - global route
     - +0.55
     - 0
     - repaired, 316 buffers
     - 7
     - \-
     - \-
     - clock_tree.rst
   * - 4 first route and sign-off
     - GDS, whole sign-off
     - +0.67 (flow's final report)
     - 0
     - \-
     - \-
     - 416 (NW.b1)
     - \-
     - signoff_1.rst
   * - 5 final
     - GDS, whole sign-off
     - +0.683
     - 0
     - +0.029 (fast)
     - 2
     - 0 (router), deck not judged
     - 921,568
     - clock_tree.rst, signoff_2.rst
   * - 6 decks
     - DRC and LVS of the rebuilt database
     - +0.712 (flow's final report, as run 5)
     - 0
     - +0.050 (fast, flow)
     - 2
     - 0 (590 rules), LVS clean
     - 921,568
     - signoff_2.rst
   * - 7 supply pins
     - GDS, sign-off grid, power, IR, layout checks and LVS
     - +0.684
     - 0
     - +0.088 (fast)
     - 3
     - 0 (router), LVS clean
     - 921,775
     - supply.rst
   * - 8 closure, whole sign-off
     - GDS, hand-off views, own checks, whole sign-off with --record: SIGNOFF PASS
     - +0.684
     - 0
     - +0.088 (fast)
     - 3
     - 0 (router), 0 (deck), LVS clean
     - 921,775
     - signoff_3.rst, extra_rules.rst
   * - 9 release 1.0, whole sign-off
     - GDS, hand-off views, own checks, whole sign-off with --release: SIGNOFF PASS
     - +0.684
     - 0
     - +0.088 (fast)
     - 3
     - 0 (router), 0 (deck), LVS clean
     - 921,775
     - release.rst
   * - 10 power in operation, whole sign-off
     - GDS, hand-off views, own checks, whole sign-off with --record and the operation run's peak power: SIGNOFF PASS
     - +0.684
     - 0
     - +0.088 (fast)
     - 3
     - 0 (router), 0 (deck), LVS clean
     - 921,775
     - signoff_4.rst, power.rst
   * - 11 release 1.1, whole sign-off
     - GDS, hand-off views, own checks, whole sign-off with --release: SIGNOFF PASS
     - +0.684
     - 0
     - +0.088 (fast)
     - 3
     - 0 (router), 0 (deck), LVS clean
     - 921,775
     - release.rst
   * - 12 clock gating, gates in series
     - tree stage: clock report 2.764 ns over the 2.7 ns limit; built on to GDS as a trial
     - +0.704 (flow's final report)
     - 0
     - +0.134 (fast, flow)
     - \-
     - 0 (router)
     - \-
     - clock_gating.rst
   * - 13 one gate a path
     - detailed route: one Metal2 short between two tie nets at C1, extraction refused
     - \-
     - \-
     - \-
     - \-
     - 1 (router)
     - \-
     - clock_gating.rst
   * - 14 padded tie cells (trial)
     - detailed route: the same short
     - \-
     - \-
     - \-
     - \-
     - 1 (router)
     - \-
     - clock_gating.rst
   * - 15 shared tie cells
     - GDS; symbol port registers 0.065 ns later than the front end's balance
     - +0.645 (flow's final report)
     - 0
     - +0.088 (fast, flow)
     - \-
     - 0 (router)
     - 921,018
     - clock_gating.rst
   * - 16 symbol registers -0.13 ns (trial)
     - GDS; symbol port registers 0.073 ns early
     - +0.777 (flow's final report)
     - 0
     - +0.076 (fast, flow)
     - \-
     - 0 (router)
     - \-
     - clock_gating.rst
   * - 17 symbol registers -0.06 ns
     - GDS; symbol port registers at 1.590 ns slow
     - +0.705 (flow's final report)
     - 0
     - +0.052 (fast, flow)
     - \-
     - 0 (router)
     - 922,388
     - clock_gating.rst
   * - 18 release 1.2 candidate, whole sign-off
     - GDS, hand-off views, own checks, whole sign-off with --record: SIGNOFF PASS, standby 6.60 mW
     - +0.663
     - 0
     - +0.044 (fast)
     - \-
     - 0 (router), 0 (deck), LVS clean
     - 922,388
     - signoff_5.rst, power.rst
   * - 19 release 1.2, whole sign-off
     - GDS, hand-off views, own checks, whole sign-off with --release: SIGNOFF PASS
     - +0.663
     - 0
     - +0.044 (fast)
     - \-
     - 0 (router), 0 (deck), LVS clean
     - 922,388
     - release.rst
   * - 20 spare clusters after global placement
     - detailed route: one Metal2 short at C1's BIST tie pins, extraction refused
     - \-
     - \-
     - \-
     - \-
     - 1 (router)
     - 955,630 (global route)
     - spares.rst
   * - 21 fourteen-cell clusters
     - GDS; sign-off slack only
     - +0.430
     - 0
     - +0.035 (fast)
     - \-
     - 0 (router)
     - 948,028
     - spares.rst
   * - 22 setup and hold repair, reach 140 um
     - GDS; sign-off slack, clocks, equiv, rtl, structure, crossings; spare table failed at 153.04 um
     - +0.786
     - 0
     - +0.118 (fast)
     - \-
     - 0 (router)
     - 947,342
     - spares.rst
   * - 23 clusters after legalisation
     - GDS; sign-off slack, clocks, equiv, structure; spare table, floorplan and scan checks
     - +0.711
     - 0
     - +0.103 (fast)
     - \-
     - 0 (router)
     - 942,196
     - spares.rst
   * - 24 clock balance trial
     - GDS from run 23's route; symbol registers 1.515 / 0.676 ns
     - +0.760 (flow's final report)
     - 0
     - +0.099 (fast, flow)
     - \-
     - 0 (router)
     - 942,234
     - spares.rst
   * - 25 clock balance, far taps
     - GDS from run 23's route; symbol registers off by up to 0.25 ns
     - +0.714 (flow's final report)
     - 0
     - +0.127 (fast, flow)
     - \-
     - 0 (router)
     - 942,185
     - spares.rst
   * - 26 clock balance, near taps
     - GDS from run 23's route; sign-off slack, clocks, electrical, equiv, structure, crossings, placement, routing
     - +0.711
     - 0
     - +0.116 (fast)
     - \-
     - 0 (router)
     - 942,456
     - spares.rst
   * - 27 release 1.3 candidate, whole sign-off
     - GDS, hand-off views with the spare table, own checks, whole sign-off with --record: SIGNOFF PASS, standby 7.12 mW; symbol registers 0.026 ns early at the slow corner
     - +0.711
     - 0
     - +0.116 (fast)
     - \-
     - 0 (router), 0 (deck), LVS clean
     - 942,398
     - signoff_6.rst, spares.rst, power.rst
   * - 28 release 1.3 candidate, whole sign-off
     - GDS, hand-off views with the spare table, own checks, whole sign-off with --release from 5a4b4d4: SIGNOFF PASS; superseded by run 31, since the port latency goal failed
     - +0.711
     - 0
     - +0.116 (fast)
     - \-
     - 0 (router), 0 (deck), LVS clean
     - 942,398
     - release.rst
   * - 29 clock balance with a trim round
     - GDS from run 27's route; sign-off slack, clocks and constraints (``--only timing``); symbol registers 1.590 / 0.696 ns, port latency goal met
     - +0.711
     - 0
     - +0.116 (fast)
     - \-
     - 0 (router)
     - 942,425
     - spares.rst
   * - 30 release 1.3, whole sign-off
     - GDS, hand-off views with the spare table, own checks, whole sign-off with --record: SIGNOFF PASS, standby 7.12 mW, port latency goal met
     - +0.711
     - 0
     - +0.116 (fast)
     - \-
     - 0 (router), 0 (deck), LVS clean
     - 942,425
     - signoff_7.rst, power.rst
   * - 31 release 1.3, whole sign-off
     - GDS, hand-off views with the spare table, own checks, whole sign-off with --release from afd2bf0: SIGNOFF PASS, port latency goal met
     - +0.711
     - 0
     - +0.116 (fast)
     - \-
     - 0 (router), 0 (deck), LVS clean
     - 942,425
     - release.rst
   * - 32a metal-only trial
     - two spare inverters into a functional net of release 1.3's database; sign-off of the change: frozen FAILED on a configuration that held Metal1 to Metal5, 17 other checks passed
     - +0.710
     - 0
     - +0.116 (fast)
     - \-
     - 0 (router), 0 (deck), LVS clean
     - 942,425
     - eco_trial.rst
   * - 32 metal-only trial
     - the same change; sign-off of the change with the layers above Metal5 held: 18 of 18 checks passed, frozen with 0 cells changed and 4 nets routed again (not a release)
     - +0.710
     - 0
     - +0.116 (fast)
     - \-
     - 0 (router), 0 (deck), LVS clean
     - 942,425
     - eco_trial.rst
   * - 33a release 1.4 change
     - five spares of ``spare_c11`` wired into the frame sync on release 1.3's database; sign-off of eleven checks passed, but ``cells_removed`` read 2 for the two tie cells left with open outputs
     - +0.711
     - 0
     - +0.116 (fast)
     - \-
     - 0 (router)
     - 942,425
     - slot_restart.rst
   * - 33 release 1.4 change
     - the same change with the two emptied tie nets kept on their tie cells; frozen with 0 cells added, removed, resized or moved and 15 nets routed again
     - +0.711
     - 0
     - +0.116 (fast)
     - \-
     - 0 (router)
     - 942,425
     - slot_restart.rst
   * - 34 release 1.4, whole sign-off
     - base rebuilt to release 1.3's DEF, the change, hand-off views with the spare table and the mask list, own checks, whole sign-off with --record from a7f52a9: SIGNOFF PASS, frozen with 0 cells changed, power and port latency goals met
     - +0.711
     - 0
     - +0.116 (fast)
     - \-
     - 0 (router), 0 (deck), LVS clean
     - 942,425
     - slot_restart.rst
   * - 35 release 1.4, whole sign-off
     - base rebuilt to release 1.3's DEF, the change, hand-off views with the spare table and the mask list, own checks, whole sign-off with --release from d45af7b: SIGNOFF PASS, power and port latency goals met
     - +0.711
     - 0
     - +0.116 (fast)
     - \-
     - 0 (router), 0 (deck), LVS clean
     - 942,425
     - release.rst
   * - 36 release 1.4 at 10.000 ns
     - timing by path class of release 1.4's final DEF and hand-off parasitics with the constraints at 10.000 ns
     - -0.493
     - \-
     - +0.113 (fast)
     - \-
     - \-
     - 942,425
     - grade_2_0.rst
   * - 37a SRAM pins ahead in the tree builder
     - tree stage: the builder delayed every other sink, skew 0.848 ns on estimated wires; stopped
     - -0.29 (placed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - grade_2_0.rst
   * - 37b SRAM pins on higher tree nodes
     - tree stage: the macros' wires delayed the nodes' other sinks, skew 1.162 ns on estimated wires; stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - grade_2_0.rst
   * - 37c SRAM pins behind buffers of their own
     - route: skew 0.632 ns on extracted wires, over the limit
     - +0.094
     - 0
     - \-
     - \-
     - \-
     - \-
     - grade_2_0.rst
   * - 37d read registers late
     - route: skew 0.614 ns, over the limit
     - +0.110
     - 0
     - \-
     - \-
     - \-
     - \-
     - grade_2_0.rst
   * - 37e less schedule, ``hresetn`` from its port buffer
     - GDS: skew 0.598 ns; symbol port registers 0.037 ns off the edge
     - +0.208
     - 0
     - +0.111 (fast)
     - \-
     - 0 (router)
     - \-
     - grade_2_0.rst
   * - 37f to 37h trim of the symbol branch
     - GDS: skew 0.549 ns; trim rounds left 0.0145 and 0.0097 ns of error, and the port latency goal failed at the slow corner
     - +0.190
     - 0
     - +0.118 (fast)
     - \-
     - 0 (router)
     - \-
     - grade_2_0.rst
   * - 38 SRAM clock gates
     - GDS and the three power windows: standby 6.98 mW (8.48 mW in run 37h); skew 0.598 ns
     - +0.155
     - 0
     - +0.129 (fast)
     - \-
     - 0 (router)
     - \-
     - grade_2_0.rst
   * - 39a, 39b a target for each macro
     - GDS: schedules +0.33 to +0.43 ns, skew 0.483 ns slow and 0.221 ns fast, port latency within 0.008 ns
     - +0.133
     - 0
     - +0.128 (fast)
     - \-
     - 0 (router)
     - \-
     - grade_2_0.rst
   * - 40 release 2.0, whole sign-off
     - layout, hand-off views, LEF comparison and own checks passed, whole sign-off with --record from c778103: FAILED on the fault ``clock_pin_off_tree`` alone, whose command's output lacked the FAIL line; 29 checks passed
     - +0.138
     - 0
     - +0.117 (fast)
     - \-
     - 0 (router), 0 (deck), LVS clean
     - 938,279
     - grade_2_0.rst
   * - 41 release 2.0, whole sign-off
     - the same layout, hand-off views, LEF comparison and own checks, whole sign-off with --record from 802934c: SIGNOFF PASS, power and port latency goals met
     - +0.138
     - 0
     - +0.117 (fast)
     - \-
     - 0 (router), 0 (deck), LVS clean
     - 938,279
     - grade_2_0.rst
   * - 42 release 2.0, whole sign-off
     - the same layout, hand-off views, LEF comparison and own checks, whole sign-off with --release from 9996fbd: SIGNOFF PASS, record equal to run 41, power and port latency goals met
     - +0.138
     - 0
     - +0.117 (fast)
     - \-
     - 0 (router), 0 (deck), LVS clean
     - 938,279
     - release.rst
   * - 43 release 3.0, floorplan study
     - global route of both arrangements on the compact outline (2,499.84 x 2,497.32 um) with the symbol buffer in the south-west corner and under C0: posterior north chosen
     - -0.30 placed, +0.020 global route (posterior north, symbol buffer under C0)
     - -51.1 placed
     - \-
     - 1 track on 1 edge (check north: 7 on 7)
     - \-
     - 901,528 placed
     - compact.rst
   * - 44 release 3.0, first route
     - final from the posterior-north floorplan at 0ba45a3 with an SRAM clock reach of 700 um: signed-off slack only (slack, electrical, clocks, corners, parasitics)
     - +0.025 (P2's read, 0.207 ns of schedule)
     - 0
     - +0.115 (fast)
     - 0
     - 0 (router)
     - \-
     - compact.rst
   * - 45 release 3.0, tree trials
     - tree stage and final of eight trials on the clock tree's depth (builder options, clock entry, single-load buffers taken off): the tree's mean at the fast corner from 0.801 to 0.686 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - compact.rst
   * - 46 release 3.0, layout
     - final at b10ba1a (three single-load buffers off every way, SRAM aim 0.44 ns, symbol buffer's macro unscheduled): clock report, hand-off views and check, LEF comparison, port latency and slack (6_final.def sha256 96d6486516b01688)
     - +0.068
     - 0
     - +0.105 (fast)
     - 0
     - 0 (router)
     - \-
     - compact.rst
   * - 47 release 3.0, whole sign-off
     - the layout of run 46 rebuilt, hand-off views, LEF comparison and own checks, whole sign-off with --record from baafe0e: SIGNOFF OPEN on the setup goal alone (+0.068 against +0.10 ns, signoff/pending), power and port latency goals met
     - +0.068
     - 0
     - +0.105 (fast)
     - \-
     - 0 (router), 0 (deck), LVS clean
     - 944,460
     - compact.rst
   * - 48 release 2.0 rebuilt
     - ``make final`` of the base configuration from clean checkouts of b10ba1a and 9ee16a4: release 2.0's 6_final.def, sha256 5cdb4cfedafc1a4c, both times
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - compact.rst
   * - 49 release 2.1, base
     - tree stage at a193622: ``FLW-0963``, no node within 500 um of C3's clock pin early enough
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - holding_set.rst
   * - 50 release 2.0, for comparison
     - tree stage at 9996fbd: read registers at 2.03 ns on estimated wires (2.15 ns in run 49), 1,639 tree buffers (1,730)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - holding_set.rst
   * - 51 compact, repaired RTL
     - route at a193622: clock report skew 0.700 ns against 0.6 ns (C1's pin 0.421 ns ahead, symbol buffer's read registers latest)
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - holding_set.rst
   * - 52 to 53 base
     - route: the router left one Metal2 spacing knot at C1's pins, extraction refused the short (reach 1,000 um for every macro, then only for a macro without a node in reach)
     - \-
     - \-
     - \-
     - 0
     - 1 (router)
     - \-
     - holding_set.rst
   * - 54 compact
     - route: the kept macro's read registers built with the tree; skew 0.739 ns
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - holding_set.rst
   * - 55 to 57 base
     - route stage routes the knot's nets again: two nets (1 left), tie pin handed over (1 left), every signal net within 3 um (18 nets, clean); final
     - -0.006
     - -0.006
     - +0.119 (fast)
     - 0
     - 0 (router)
     - 946,246
     - holding_set.rst
   * - 58 to 62 base
     - final: late pins look further, measured tries (4, then 8, both ways), aim 0.45 then 0.47 ns; run 62 sign-off slack +0.146 ns, hold +0.101 ns, port latency missed (tree mean 0.747 ns at the fast corner)
     - +0.137
     - 0
     - +0.126 (fast)
     - 0
     - 0 (router)
     - \-
     - holding_set.rst
   * - 63 to 65 base
     - final: one or two single-load buffers off every way; two broke the skew limit (0.664 ns), one gave skew 0.574 ns and tree mean 0.708 ns, and a buf_1 leaf of the balance broke the clock slew limit (154.42 ps)
     - +0.116
     - 0
     - +0.121 (fast)
     - 0
     - 0 (router)
     - \-
     - holding_set.rst
   * - 66 release 2.1, whole sign-off
     - clean checkout of 08f747b, --record: clocks failed on the symbol registers' slew (154.6 ps, a buf_1 pad before a buf_2 leaf); stopped in DRC
     - +0.135
     - 0
     - +0.113 (fast)
     - 0
     - 0 (router)
     - 944,056
     - holding_set.rst
   * - 67 release 2.1, whole sign-off
     - clean checkout of e678ef2, --record: SIGNOFF PASS, power goals met, port latency failed on the tree's mean (0.708 ns at the fast corner, +0.017 ns; signoff/pending); 6_final.def sha256 77883441036f9a7f
     - +0.135
     - 0
     - +0.113 (fast)
     - 0
     - 0 (router), 0 (deck), LVS clean
     - 944,080
     - holding_set.rst
   * - 68 base
     - final: both trunk inverters sg13g2_inv_8 in the tree stage; route-stage skew 0.594 ns, tree mean 0.678 ns at the fast corner, no root delay small enough
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - holding_set.rst
   * - 69 base
     - final from run 67's routed design: trunk chosen by the fast corner alone (tree mean 0.692 ns); symbol registers 0.011 ns early (slow) and 0.010 ns late (fast)
     - +0.12
     - 0
     - \-
     - 0
     - 0 (router)
     - \-
     - holding_set.rst
   * - 70 base
     - final: trunk chosen by both corners (clkbuf_0_clk sg13g2_inv_8); tree mean 0.697 ns, symbol registers 1.582 and 0.700 ns, port latency PASS; same 6_final.def with 6 and 8 threads
     - +0.12
     - 0
     - \-
     - 0
     - 0 (router)
     - \-
     - holding_set.rst
   * - 71 release 2.1, whole sign-off
     - clean checkout of 27e6b8e, --record: SIGNOFF FAIL on one planted fault (clock_pin_off_tree, whose report no longer judged the skew); faults passed again with e8b30ab; 6_final.def sha256 c0dd8dbbc0599a64
     - +0.135
     - 0
     - +0.114 (fast)
     - 0
     - 0 (router), 0 (deck), LVS clean
     - 944,138
     - holding_set.rst
   * - 72 compact
     - final: skew held on the routed design, target 0.55 ns, one round; skew 0.589 ns, C2 0.27 ns ahead
     - -0.01
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - holding_set.rst
   * - 73 compact
     - final: target 0.54 ns, two rounds, measured node tries; skew 0.571 ns, P0 0.27 ns ahead
     - -0.04
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - holding_set.rst
   * - 74 compact
     - final: clock buffers of macros under their aim moved to earlier nodes on the routed design; macros 0.35 to 0.44 ns ahead, skew 0.571 ns; symbol registers 1.602 and 0.676 ns, port latency FAIL
     - +0.08
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - holding_set.rst
   * - 75 compact
     - final: run 74 with the symbol branch's tap within 600 um; symbol registers 1.597 and 0.677 ns; not kept
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - holding_set.rst
   * - 76 release 3.1, whole sign-off
     - clean checkout of e8b30ab, --record: stopped in the hand-off views, a read register of P0 154.50 um from its spare cluster (limit 150 um), moved 27 um in the tree stage
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - holding_set.rst
   * - 77 compact
     - final: cells other than the final stage's own locked while legalised; the register still 154.50 um from its cluster
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - holding_set.rst
   * - 78 compact
     - final: the tree stage's best estimated node again; skew 0.565 ns, macros 0.33 to 0.46 ns ahead, spare table PASS at 149.95 um
     - +0.07
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - holding_set.rst
   * - 79 release 3.1, whole sign-off
     - clean checkout of 241881d, --record: SIGNOFF OPEN on the setup goal (+0.075 ns against +0.10 ns), power goals met, port latency failed on the symbol registers at the slow corner (1.599 ns, +0.011 ns); 6_final.def sha256 75e79d9a09ee2c06
     - +0.075
     - 0
     - +0.098 (fast)
     - 0
     - 0 (router), 0 (deck), LVS clean
     - 953,567
     - holding_set.rst
   * - 80 compact
     - final from run 79's routed design: two symbol branches, adjust rebuilt them for the mean alone; symbol registers 1.590 and 0.691 ns, but spread 1.330 to 2.024 ns, final clock report FAIL on skew 0.694 ns
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - symbol_branches.rst
   * - 81 base
     - final from run 71's routed design, same code: one branch, trim swung 0.014 to 0.172 ns on a buf_2 last pad (fixed slew in the model); best 0.014 ns restored
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - symbol_branches.rst
   * - 82 compact
     - final: slews carried through the chain, each branch within 0.05 ns of the slow edge; stopped in the trim on a branch without pads
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - symbol_branches.rst
   * - 83 base
     - final: two branches (clkbuf_5_0_0_clk, clkbuf_6_0_0_clk); best trim round 1.582 and 0.697 ns
     - +0.12
     - 0
     - \-
     - 0
     - 0 (router)
     - \-
     - symbol_branches.rst
   * - 84 compact
     - final, kept: branches from clkbuf_leaf_90_clk and clkbuf_10_2_0_clk; symbol registers 1.587 and 0.692 ns, port latency PASS; skew 0.565 ns
     - +0.07
     - 0
     - \-
     - 0
     - 0 (router)
     - 953,665
     - symbol_branches.rst
   * - 85 base
     - final, kept: branches from clkbuf_5_0_0_clk and clkbuf_6_0_0_clk; symbol registers 1.583 and 0.699 ns, port latency PASS; skew 0.574 ns
     - +0.12
     - 0
     - \-
     - 0
     - 0 (router)
     - 944,192
     - symbol_branches.rst
   * - 86 release 2.1, whole sign-off
     - clean checkout of e924e6f, --record: SIGNOFF PASS (30 checks, the fourteen faults among them), power goals and port latency passed (1.583 and 0.699 ns); 6_final.def sha256 1827d7143553c0f1, as run 85
     - +0.135
     - 0
     - +0.114 (fast)
     - 0
     - 0 (router), 0 (deck), LVS clean
     - 944,192
     - symbol_branches.rst
   * - 87 release 3.1, whole sign-off
     - clean checkout of e924e6f, --record: SIGNOFF OPEN on the setup goal alone (+0.075 ns against +0.10 ns), power goals and port latency passed (1.587 and 0.692 ns); 6_final.def sha256 4a4223b595011a59, as run 84
     - +0.075
     - 0
     - +0.098 (fast)
     - 0
     - 0 (router), 0 (deck), LVS clean
     - 953,665
     - symbol_branches.rst
   * - 88 release 2.1, release run
     - clean checkout of ac3da9a, --release: SIGNOFF PASS (31 checks, record among them), power goals and port latency passed; 6_final.def sha256 1827d7143553c0f1, as run 86
     - +0.135
     - 0
     - +0.114 (fast)
     - 0
     - 0 (router), 0 (deck), LVS clean
     - 944,192
     - release.rst
   * - 89 base
     - final on the netlist with the end test (de8e690): tree's mean 0.710 ns fast, port latency FAIL; skew 0.575 ns
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 90 compact
     - final: clock balance FAIL, a branch without pads from a tap 242 um away measured 0.25 ns late
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - bank_ends.rst
   * - 91 compact
     - final, bare branches within 30 um: tree 0.768 ns, symbols 0.680 ns fast, port latency FAIL; skew 0.522 ns
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 92 base
     - tree stage takes two buffers off each way: tree 0.702 ns, skew 0.704 ns (FAIL)
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 93 compact
     - five buffers off each way: tree 0.731 ns, skew 0.563 ns after two SRAM pins were delayed
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 94 compact
     - four buffers off each way: tree 0.744 ns, skew 0.544 ns after six SRAM pins were delayed
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 95 base
     - as 92 with the skew step at 0.54 ns and the trunk rule: tree 0.690 ns, skew 0.546 ns, symbols 1.571 ns slow (FAIL)
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 96 compact
     - as 93 with the tree builder's skew bound at 0.30 ns: tree 0.733 ns, skew 0.629 ns (FAIL)
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 97 compact
     - eight buffers off each way: tree 0.718 ns, skew 0.609 ns (FAIL)
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 98 base
     - as 95, two branches before one: port latency PASS, skew 0.546 ns
     - +0.049
     - 0
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 99 compact
     - as 93 with the plan rules: tree 0.731 ns (FAIL); setup on P0's read
     - -0.012
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 100 base
     - as 89 with the plan and trunk rules: tree 0.710 ns (FAIL); setup on P0's read, pin 0.391 ns ahead
     - +0.050
     - 0
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 101 compact
     - as 91 with the plan rules: tree 0.768 ns, symbols -0.011 ns (FAIL); skew 0.522 ns
     - +0.092
     - 0
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 102 both
     - tree stage alone without the symbol latency aim (base 1.81 to 2.10 ns, compact 2.22 to 2.54 ns estimated), and the compact from e924e6f (1.70 to 1.98 ns, 11 to 16 levels)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - bank_ends.rst
   * - 103 compact
     - trim goes on while the present cells miss: symbols' best 0.0108 ns in seven rounds
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 104 base
     - final-stage SRAM advance: P0 moved to a node 0.209 ns off its aim from one 0.090 ns off
     - -0.001
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 105 base
     - present node kept, reach 1000 um: P0 0.037 ns under the skew floor, delayed 0.126 ns
     - \-
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 106 base
     - advance above the skew floor: no better node for P0
     - +0.050
     - 0
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 107 compact
     - advance above the floor with the tolerance: P0 landed 0.036 ns before its prediction, 0.005 ns under the floor, delayed
     - +0.045
     - 0
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 108 base
     - P0's clock buffer sg13g2_buf_16: 0.412 ns ahead
     - +0.081
     - 0
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 109 base
     - final, kept: P0's read leaves one size down; skew step leaves pins within 0.02 ns of its floor; symbols 1.581 and 0.699 ns, tree 0.711 ns (port latency FAIL); skew 0.575 ns
     - +0.112
     - 0
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 110 compact
     - final, kept: as 109; P0 left 0.005 ns under the floor; tree 0.768 ns, symbols 0.680 ns fast (port latency FAIL); skew 0.543 ns
     - +0.090
     - 0
     - \-
     - 0
     - 0 (router)
     - \-
     - bank_ends.rst
   * - 111 release 2.2, whole sign-off
     - clean checkout of 272693c, --record: SIGNOFF PASS (30 checks, the fourteen faults among them), power goals passed, port latency FAIL on the tree's mean (0.711 ns fast, +0.020 ns), symbols 1.581 and 0.699 ns; 6_final.def sha256 46f6e44780e19a26, as run 109
     - +0.112
     - 0
     - +0.105 (fast)
     - 0
     - 0 (router), 0 (deck), LVS clean
     - 964,990
     - bank_ends.rst
   * - 112 release 3.2, whole sign-off
     - clean checkout of 272693c, --record: SIGNOFF OPEN on the setup goal alone (+0.090 ns against +0.10 ns), power goals passed, port latency FAIL (symbols 1.581 and 0.680 ns, tree's mean 0.768 ns fast); 6_final.def sha256 f0cd56a01bffd0b3, as run 110
     - +0.090
     - 0
     - +0.121 (fast)
     - 0
     - 0 (router), 0 (deck), LVS clean
     - 967,331
     - bank_ends.rst
