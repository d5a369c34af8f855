Holding set without reset
=========================

A fabric reset cleared the configuration's holding set at once through the ``hresetn`` tree, while
the core end of the load saw the reset only at the second ``clk`` edge after it. A load at a frame
boundary in that window could take a set that was half committed and half reset, and a flop of the
shadows could go metastable. The holding set now has no reset. After a fabric reset it takes the
reset values through its own clock once ``fabric_up`` shows that the core end has seen the reset,
and the automatic load is issued in a later ``hclk`` cycle, so the set changes only while no load
request is outstanding. The runs below test the repair and lay out release 2.0 (``VARIANT=base``)
and release 3.0 (``VARIANT=compact``) again with it. Each layout run is ``make final`` with four
threads in a clone of commit a193622. Runs 52 on took run 49's placement (``-o`` on 3_place.def)
with the flow scripts of each run copied in or set on the command line. Commits f110c62, 7176ba7 and
08f747b hold the flow that the last of them reached, and the sign-off run 66 rebuilt that from a
clean checkout of 08f747b. Clock figures are
flow/clock_report.tcl on extracted wires, and slack is the final stage's report (slow corner, 5%
OCV, 0.33 ns uncertainty), which sign-off's slack check stood within 0.01 ns of in release 2.0.

The test
--------

The gating bench's run ``fabric_reset_load`` commits the register reset values with ``THRESHOLD``
at 0x17FF while locked to the operation case, and drops ``hresetn`` half a cycle before the edge at
which the core loads that commit at the dense frame's boundary (10 cycles after the edge that
samples the boundary symbol, measured on this RTL). The assertion ``a_hold_stable`` in
rtl/config_crossing.sv requires the holding set at every load to equal its value at the previous
``clk`` edge.

.. table:: Run fabric_reset_load in the simulator

   ==========================================  ==========================================================
   RTL                                         result
   ==========================================  ==========================================================
   before the repair, with ``a_hold_stable``   ``a_hold_stable`` fails at the load edge (977,472.636 ns at
                                               11.111 ns, 879,785 ns at 10 ns), exit 1; the bench's own
                                               port checks pass, since either whole set is allowed
   after the repair                            BENCH PASS, exit 0, seeds 1 to 3 at 10 ns and at 11.111 ns;
                                               also in Verilator
   after the repair, ``make port-compare``     equal to release 1.4's RTL and to release 2.0's over
                                               221,262 samples (THRESHOLD alone differs between the sets)
   ==========================================  ==========================================================

The run takes 147,509 ``clk`` cycles and about 10 s in the simulator. The ten earlier bench runs
passed the port comparison on the repaired RTL with the assertion in.

Layout runs
-----------

Run 49 (base, a193622) stopped in the tree stage with ``FLW-0963 no tree node within 500 um of
u_ldpc.u_check3.u_macro/A_CLK arrives by 1.748 ns``. The netlist differs from release 2.0's in the
holding set alone (163 flops without reset and their reset-value gates, 316 ``hresetn`` reset pins
instead of 478), yet placement and tree came out different throughout: the read registers arrived at
2.15 ns on the tree stage's estimated wires against 2.03 ns in release 2.0, over 1,730 tree buffers
against 1,639 (run 50, release 2.0's flow from 9996fbd to the tree stage, for comparison).

Run 51 (compact, a193622) routed, and the route stage's clock report stopped it: skew 0.700 ns
against 0.6 ns, between check-state macro C1's clock pin at 1.119 ns (0.421 ns ahead of its read
registers) and the symbol buffer's read registers at 1.819 ns.

Run 52 (base, reach 1,000 um for every macro, on the command line) placed the posterior macros'
pins 0.05 to 0.13 ns after their targets, and the router left one violation after all its rounds: a
Metal2 spacing knot in front of C1's pins between ``A_ADDR[5]``'s net and the tie net of
``A_BIST_ADDR[5]``, which extraction then refused (``RCX-0577 2 faults of the layout``). Run 53 let
only a macro without a node in reach look twice as far, and the same knot stopped it.

Run 54 (compact) built the kept symbol buffer macro's read registers with the tree, since its clock
stays on its leaf; it gave a different tree with a skew of 0.739 ns, the latest flop 0.29 ns after
the earliest read register and the 2048-word pins 0.32 to 0.50 ns ahead.

Runs 55 to 57 (base) mended the knot in the route stage (flow/route_post.tcl). Routing the two nets
again left it (run 55), and so did handing the knotted tie pin to its neighbour's tie cell (run 56).
Run 57 takes every signal net within 3 um of the violation with it (18 nets, six of them tie nets,
which join the nearest tie cell of the same value at C1) and routed clean. Its setup was -0.006 ns,
on posterior macro P0's read: the estimated nodes had left P0 at 0.273 ns and C2 at 0.244 ns ahead.

Runs 58 to 62 (base) measured instead of estimating. A pin whose best estimate stays more than
SRAM_CLOCK_LATE_MAX (0.02 ns) after its target looks twice as far (run 58: -0.000 ns, P1 0.262 ns
ahead on a node shared with C0), then the best nodes are hung in turn and the pin measured (run 59,
four tries: +0.051 ns, P1 0.311 ns ahead). Run 60 aimed at 0.45 ns with eight tries and the tolerance
both ways (+0.070 ns, on C3's read: C3's read registers arrive 0.08 ns before the others, and no
node within 1,000 um brought its pin closer than 0.062 ns after its target). Run 61 let a late pin
look three times as far, which brought C3 to 0.399 ns ahead (+0.084 ns, sign-off +0.097 ns). Run 62
aimed at 0.47 ns: every 2048-word macro came 0.37 to 0.51 ns ahead, and ``signoff run --only
slack,clocks,electrical`` gave setup +0.146 ns, hold +0.101 ns and PASS. Its tree missed the front
end's edge, though: ``make port-latency`` read the tree's mean at the fast corner at 0.747 ns (+0.056
ns) and the symbol registers at 1.523 and 0.675 ns, since the balance can only add delay.

Runs 63 to 65 (base) took single-load buffers out of the tree as the compact product does. Two on
every way (run 63, 81 cells) broke the skew limit at 0.664 ns. One (run 64, 30 cells) gave skew 0.574
ns, the tree's mean at 0.708 ns and the symbol registers at 1.570 and 0.693 ns, but its balance left a
buf_1 leaf on four symbol registers, whose slew of 154.42 ps at the typical corner failed sign-off's
clocks check. Without buf_1 among the leaf cells (run 65) the balance's best round missed the edge by
0.032 ns.

.. table:: Base layout runs, final stage unless stated

   ====  ==============================================  ==========  =========  ====================
   run   change                                          setup (ns)  skew (ns)  least ahead (ns)
   ====  ==============================================  ==========  =========  ====================
   49    a193622                                         tree stage  \-         \-
   52    reach 1,000 um for every macro                  route DRC   \-         \-
   57    knot mended in the route stage                  -0.006      0.450      0.244 (C2)
   58    late pins look twice as far                     -0.000      0.450      0.262 (P1)
   59    four measured tries                             +0.051      0.518      0.287 (C3)
   60    aim 0.45 ns, eight tries, both ways             +0.070      0.451      0.290 (C3)
   61    late pins look three times as far               +0.084      0.531      0.384 (C0)
   62    aim 0.47 ns                                     +0.137      0.551      0.371 (C2)
   63    two single-load buffers off every way           +0.120      0.664      \-
   64    one single-load buffer off every way            +0.116      0.574      \-
   ====  ==============================================  ==========  =========  ====================

Setup here is the final stage's report; sign-off read runs 61, 62 and 64 at +0.097, +0.146 and
+0.135 ns.

Whole sign-off runs 66 and 67
-----------------------------

Run 66 was ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=8`` from a clean
checkout of 08f747b. It rebuilt run 64's tree and schedule, and sign-off's clocks check failed on the
same four symbol port registers (154.6 ps of clock slew at the typical corner against 150 ps). The
leaf that drives them was a buf_2 fed by a buf_1 pad that drives all four leaves, so leaving buf_1
out of the leaf cells alone had not been enough. Every check that had reported by then passed. The
run was stopped in its DRC check to start run 67.

Run 67 is the same command from a clean checkout of e678ef2, whose balance takes no buf_1 pad and no
leaf under buf_4. It took 68 minutes (6_final.def sha256 77883441036f9a7f..., GDS sha256
849f1a675ccef692...)::

    PASS  crossings    8 of 8 items passed, 243 s
    PASS  slack        36 of 36 items passed, 305 s
    PASS  clocks       16 of 16 items passed, 641 s
    PASS  drc          3 of 3 items passed, 2407 s
    PASS  lvs          11 of 11 items passed, 2440 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       14 of 14 items passed, 246 s
    figures: ... setup_slack_ns=0.13451 hold_slack_ns=0.1132 power_mw=68.604 ...
    SIGNOFF PASS tmcc_top: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's own checks in the run passed (HANDOFF PASS, LEF COMPARE PASS in 178 pins and 478 port
shapes, SCAN PASS over nine chains, XCHECK PASS, the port comparison with release 1.4's RTL over all
eleven runs, the floorplan check), and so did the power goals (standby 7.19 mW, BCH 11.47 mW). ``make
port-latency`` failed on the tree's mean alone::

    PASS slow_1p08V_125C symbols  mean 1.586 ns, -0.002 ns from 1.588 (at most 0.010)
    PASS fast_1p32V_m40C symbols  mean 0.696 ns, +0.005 ns from 0.691 (at most 0.010)
    FAIL fast_1p32V_m40C tree     mean 0.708 ns, +0.017 ns from 0.691 (at most 0.010)

The final balance met the symbol registers within 0.005 ns in its seventh round. The tree's mean
stays open (signoff/pending): the balance only adds delay, one single-load buffer off every way
brought the mean from 0.747 ns to 0.708 ns, and two broke the skew limit. A removal that takes
buffers off the latest ways first would lower the mean without spreading the tree, and was not
built. ``make spare-table`` on the layout: 89 clusters, 1,252 spare cells, all free, at most 142.65
um (``clk``) and 135.89 um (``hclk``) from a flop. Not run on this layout: the metal-only trial
(``make eco-trial``, which runs at 9996fbd and 0069d58), the kit's extra DRC rule set, the power
breakdown by unit beyond the windows, ``make timing-classes`` and ``make scan-power``. No run under
the release bars was made, since ``make port-latency`` fails.

.. table:: Release 2.1 against release 2.0, sign-off figures

   ===================================  ===============  ===============
   figure                               run 41 (2.0)     run 67 (2.1)
   ===================================  ===============  ===============
   setup, slow corner (ns)              +0.138           +0.135
   hold, fast corner (ns)               +0.117           +0.113
   skew, slow and fast (ns)             0.483, 0.221     0.574, 0.263
   insertion, slow and fast (ns)        1.726, 0.815     1.814, 0.853
   tree mean, fast (ns)                 0.699            0.708
   cells from synthesis                 42,143           42,375
   cell area (um2)                      \-               944,080
   wire (m)                             \-               3.300
   standby, BCH, peak (mW)              6.97, 11.26,     7.19, 11.47,
                                        68.25            68.60
   ===================================  ===============  ===============

The tree's mean, runs 68 to 71
------------------------------

Run 67's tree met the front end's edge at the symbol registers, but its mean at the fast corner lay
0.017 ns after it, and the final stage's root delay can only add delay. The trunk of the tree, two
sg13g2_inv_4 between the clk pin and its first branch on 310 and 350 um of wire, carries every
sink's clock. On run 67's routed database a stronger inverter in it took the mean at the fast corner
from 0.713 to 0.698 ns (``clkbuf_1_0_0_clk``) and to 0.685 ns (both) in a timing session with the
routed wires kept, and left the skew as it was.

Run 68 (base) made both trunk inverters sg13g2_inv_8 in the tree stage. The SRAM clock schedule then
chose other nodes and the route stage's skew rose to 0.594 ns, and the tree's mean came out at 0.678
ns, 0.013 ns before the edge, where the smallest root delay cell would add about 0.03 ns, so the
balance added none (``make port-latency`` would fail on the mean).

Runs 69 and 70 (base) took run 67's routed database and chose the trunk's inverters in the final
stage instead (flow/clock_trunk.tcl): each of sg13g2_inv_4, _8 and _16 in each trunk position is
timed on the routed wires, one corner a session, and the choice nearest the edge is built. Chosen by
the fast corner alone (run 69, ``clkbuf_1_0_0_clk`` to sg13g2_inv_8, mean 0.692 ns) the symbol
registers ended 0.011 ns early at the slow corner and 0.010 ns late at the fast one: the trunk's
delay scales by about 2.5 between the corners where the edge scales by 2.3, and no cells of the
symbol branch could move the two corners apart again (``make port-latency`` failed on both symbol
lines). Chosen by both corners, with the slow corner's distance scaled by the edge's ratio (run 70,
``clkbuf_0_clk`` to sg13g2_inv_8, means 1.575 and 0.697 ns), ``make port-latency`` passed: symbol
registers 1.582 and 0.700 ns, tree mean 0.697 ns. The skew stayed 0.574 ns and the final stage's
setup +0.12 ns. Run 70's final stage with 6 and with 8 threads gave the same 6_final.def (sha256
c0dd8dbbc0599a64...). Commit 27e6b8e holds it.

The compact layout, runs 72 to 75
---------------------------------

Runs 51 and 54 had stopped at the route stage's skew of 0.700 and 0.739 ns. In run 51's routed
design the flops spread from 1.301 to 1.776 ns at the slow corner, check-state macro C1's read
registers sat early in that spread (1.527 ns) and its clock pin 0.42 ns ahead of them (1.106 ns),
while the symbol buffer's read registers, built 0.09 ns late, were the latest registers. The tree
stage schedules on estimated wires, which read the spread 1.4 times too wide, so the skew is now
held on the routed design (flow/clock_skew.tcl): a pin more than CLOCK_SKEW_TARGET before the latest
register at the slow corner gets a delay chain in front of its clock gate, and its read registers,
group by group on their clock nets, a chain of about the same delay ending in a buffer, never past
the latest register. The route stage's clock report shows the skew without judging it; the final
stage's reports judge it. Each run is ``make final VARIANT=compact`` from a clone of the head with
the scripts of the run.

.. table:: Compact layout runs, final stage

   ====  ==============================================  ==========  =========  =====================
   run   change                                          setup (ns)  skew (ns)  macros ahead (ns)
   ====  ==============================================  ==========  =========  =====================
   72    skew target 0.55 ns, one round; the flow of     -0.01       0.589      0.27 (C2) to 0.43
         27e6b8e otherwise (rebuilt run 51 up to the
         route stage exactly)
   73    target 0.54 ns, two rounds; the measured node   -0.04       0.571      0.27 (P0) to 0.44
         tries of the base product
   74    a macro more than 0.03 ns under 0.44 ns gets    +0.08       0.571      0.35 (P1) to 0.44
         its clock buffer on an earlier node, measured
         in two rounds (flow/clock_advance.py)
   75    run 74 with the symbol branch's tap sought      \-          0.571      as run 74
         within 600 um
   ====  ==============================================  ==========  =========  =====================

Setup is the final stage's report (slow corner, 5% OCV). In run 72 the skew step delayed C1's and
P2's pins by a buf_2 (0.126 ns by the Liberty model) and lifted their 72 read registers by a buf_4,
which took the skew on the step's own measure from 0.674 to 0.55 ns; the final report read 0.589
ns. Its setup miss was C2's read: the tree stage had left C2 0.27 ns ahead. With the measured node
tries (run 73) posterior macro P0 came 0.27 ns ahead instead, since the tree stage's estimate put
the best node 0.1 ns off. Run 74 measures on the routed design and moves the clock buffer of each
macro under its aim to the node of the free tree whose arrival, with the present way's delay, comes
nearest it: five buffers in the first round and two in the second, after which every 2048-word
macro lies 0.35 to 0.44 ns ahead. The skew step of run 74 then delayed five pins in one round (C1
by a sg13g2_dlygate4sd1_1, C2, C3, P1 and P2 by a buf_2) and lifted 22 groups of read registers; the
read registers of P1 and half of C3's stayed where they were, since the leaf buffer alone would have
taken them past the latest register. At the final report P1 lies 0.35 ns ahead and C1 0.37 ns.

In run 74 the symbol branch missed the front end's edge the other way round from run 69: its
balance ended with the symbol registers at 1.602 ns (slow) and 0.676 ns (fast), 0.014 ns late and
0.015 ns early, and the trim rounds found no cells of the branch that move the corners towards each
other. The tree's mean is 0.700 ns at the fast corner. A tap sought within 600 um (run 75) gave
1.597 and 0.677 ns. Commit 1b4da73 holds run 74's flow.

Run 76 was ``make VARIANT=compact signoff SIGNOFF_FLAGS=--record`` from a clean checkout of e8b30ab.
It stopped after 11 minutes in the hand-off views, whose spare table found a read register of P0
154.50 um from its nearest spare cluster against the 150 um limit. The register had moved 27 um in
the tree stage (from 360.48 to 333.60 um in x), in the timing repair that followed the measured node
tries; in run 51's tree stage, without the tries, it had stayed. Run 77 locked every cell that the
final stage's steps do not insert or move while the router legalises them (balance_lock) and kept
the tries: the register stood as in run 76, 154.50 um from its cluster. Run 78 also takes the tree
stage's best estimated node again (SRAM_CLOCK_LATE_MAX empty) and leaves the measuring to the final
stage's advance step: skew 0.565 ns at the slow corner and 0.296 ns at the fast one, 2048-word macros
0.33 to 0.46 ns ahead (C1 0.33 ns, its pin delayed by the skew step with its read registers left
where they were), setup +0.07 ns in the final stage's report, and the spare table passed at 149.95
um. Commit 241881d holds it.

Whole sign-off run 71 and the faults again
------------------------------------------

Run 71 was ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=8`` from a clean checkout
of 27e6b8e, 66 minutes. It rebuilt run 70's layout (6_final.def sha256 c0dd8dbbc0599a64..., GDS sha256
2a401bfa912da5c4...). Every check but one passed::

    PASS  slack        36 of 36 items passed, 356 s
    PASS  clocks       16 of 16 items passed, 526 s
    PASS  drc          3 of 3 items passed, 2303 s
    PASS  lvs          11 of 11 items passed, 2330 s
    PASS  goals        10 of 10 items passed, 0 s
    FAIL  faults       13 of 14 items passed, 206 s
            fail clock_pin_off_tree: the command exited with 0 and did not print 'FAIL clk'
    figures: ... setup_slack_ns=0.13451 hold_slack_ns=0.11393 power_mw=68.604 ...
    SIGNOFF FAIL tmcc_top (not signed off): 29 passed; failed: faults

The planted fault moves a flop's clock pin onto the clk port and ran the route stage's clock report,
which since 27e6b8e shows the skew without judging it. Commit e8b30ab moves the fault to the final
database and the final stage's report, which judges it. ``signoff run signoff/tmcc_top.toml --only
faults`` on run 71's build with that commit then passed (14 of 14). The power windows, ``make
port-latency`` and the spare table were run after it on the same layout (below). The final stage's
clock report of run 71:

.. table:: Clock of release 2.1 as laid out in run 71 (flow/clock_report.tcl, final stage)

   ====================  =====================  =====================
   figure                slow_1p08V_125C        fast_1p32V_m40C
   ====================  =====================  =====================
   flop insertion        1.540 to 1.785 ns      0.734 to 0.844 ns
   SRAM clock pins       1.212 to 1.412 ns      0.581 to 0.662 ns
   skew                  0.574 ns               0.263 ns
   macros ahead          0.37 to 0.48 ns        0.17 to 0.23 ns
   tree mean             1.575 ns               0.697 ns
   symbol registers      1.582 ns               0.700 ns
   ====================  =====================  =====================


Whole sign-off run 79 of the compact product
--------------------------------------------

Run 79 was ``make VARIANT=compact signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=8`` from a
clean checkout of 241881d, 64 minutes. It rebuilt run 78's layout (6_final.def sha256
75e79d9a09ee2c06..., GDS sha256 1444d010bc8a086a...). The project's checks before the sign-off
passed (hand-off views and their read-back with the spare table, LEF comparison, floorplan, scan
shift, four-state reset check, port comparison with release 2.0's RTL), and the command ended::

    PASS  slack        36 of 36 items passed, 202 s
    PASS  clocks       16 of 16 items passed, 296 s
    PASS  lvs          11 of 11 items passed, 2051 s
    PASS  drc          3 of 3 items passed, 2080 s
    PASS  faults       14 of 14 items passed, 167 s
    OPEN  goals        10 of 11 items passed, 0 s
            fail setup_slack_ns: 0.075092 (at least 0.1)
    SIGNOFF OPEN tmcc_top_compact (not signed off): 29 passed; open: goals

The worst setup path is C1's read into its read registers. Hold is +0.098 ns against the goal of
+0.088 ns. After it the power windows passed (standby 6.87 mW, BCH 11.19 mW) and ``make
port-latency`` failed on the symbol registers at the slow corner alone::

    FAIL slow_1p08V_125C symbols  mean 1.599 ns, +0.011 ns from 1.588 (at most 0.010)
    PASS fast_1p32V_m40C symbols  mean 0.683 ns, -0.008 ns from 0.691 (at most 0.010)
    PASS fast_1p32V_m40C tree     mean 0.697 ns, +0.006 ns from 0.691 (at most 0.010)

Both stay open (signoff/pending). Not run on this layout: the metal-only trial, the kit's extra DRC
rule set, the timing tables by class and scan shift power.
