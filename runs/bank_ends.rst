The ends of the hypothesis bank
===============================

Cause
-----

The correlator's weights ``W[(d * m) mod 16]`` act on segment sums of eight symbols, so they cannot
tell an offset ``d`` from ``d + 16``: ``d = -8`` and ``d = 8`` give the same weights, as do ``d = 7``
and ``d = -9``. The metric ``|Re| + |Im|`` prefers a neighbouring hypothesis up to 1.25 steps away,
and at either end of the bank that neighbour can be the alias. Near -8 steps the lock could take
h = 15, near +7 steps h = 0, and the derotator's loop was seeded 15 steps from the offset. At sigma
below about 9 the decision-directed loop settled about 2.2 steps from the seed and stayed there. The
sync fields still passed the threshold, so the lock held while every codeword failed after 20
iterations. The C model and the RTL agreed bit for bit.

In the model's own sweep at the ends (32 carrier phases, sigma 0, 3, 6 and 9), the correlator
before the fix missed 97 runs, every one locked at the far end: offsets from -8.00 to -7.875 and from
+6.8125 to +7.00 steps. At sigma 0, -8 steps and phase 0 no codeword came at all.

Fix
---

Each segment is also summed as two quarters of four symbols. Between the quarters the carrier turns
``4 d / 128`` of a cycle, a quarter turn back at -8 steps and forward at +8, which the segment sums
alone lose. ``U`` and ``V`` sum the first and the second quarters with the alternating signs of the
``d = -8`` weights, and ``U + jV`` gathers an offset near -8 steps, ``U - jV`` one near +8. Where the
best metric lies at h = 0 or 15, the larger of the two ``|Re| + |Im|`` sets ``h_best`` to 0 or 15.
The metrics, ``M_best`` and the search are unchanged (doc/specification.rst, Correlator).

In the RTL the quarter sums come out of the same adder trees as the segment sums. The first half's
parts of ``U`` and ``V`` wait a cycle with the first two segments, the totals are taken with the
segments, and the comparison is made in the next cycle and carried with its window's best to the
result (rtl/frame_sync_correlator.sv, 126 registers more).

The fix changes no existing case except hypotheses.sym, whose last segment, at +7 steps, now takes a
draw that the old correlator locked with h = 0 (25 segment draws before, 23 now). The new case
bank_ends (-8.00 steps at phase 0 and +7.00 steps at phase 3/32, sigma 3, four codewords) locks with
h = 15 and then 0 on the correlator before the fix and fails every codeword. Its gating-bench run
fails there at the first lock and passes on the fixed RTL. The model's sweep at the ends now passes
every run with seeds within 1.00 steps.

Ports against the older releases
--------------------------------

The port comparison runs every run of both benches against release 1.4's RTL (base) and release
2.0's RTL (compact), neither of which has the end test. Two runs differ, and the comparison now lists
them with the port groups in which they may differ (tools/checks.mk):

.. table:: Runs whose ports differ from release 1.4's and 2.0's RTL

   ======================================  ================================  =====================
   run                                     groups that differ                first difference (ns)
   ======================================  ================================  =====================
   tmcc_gating_tb bank_ends                hrdata, ews_flag, irq, tmcc       9,490 (hrdata)
                                           stream
   tmcc_tb no_converge_hypotheses          hrdata                            1,591,790
   ======================================  ================================  =====================

Every other run compares equal over the whole run in both products. ``hreadyout``, ``hresp`` and
``scan_out`` never differ.

Layout
------

The end test adds 126 registers on the correlator's gated clocks. On the new netlist the tree
builder made a different tree: the compact's clk tree came out with 15 to 20 levels and an estimated
latency of 1.99 to 2.27 ns, where the netlist of commit e924e6f gave 11 to 16 levels and 1.70 to
1.98 ns, and the base's with 12 to 16 levels where the last build had 10 to 14. Every way from the
pin now had at least two buffers that drive one buffer alone. Removing the symbol registers' latency
aim from the tree stage made both trees later still (base 1.81 to 2.10 ns, compact 2.22 to 2.54 ns),
so that aim stays. The final stage alone was then run on both products, each run from the routed
database of the one before wherever the tree stage stayed the same:

.. table:: Final-stage runs on the netlist with the end test (port latency from ``make port-latency``,
   setup from ``signoff run --only slack`` where it was run)

   ====  =======  =========================================  =======================================================
   run   product  change                                     result
   ====  =======  =========================================  =======================================================
   89    base     none                                       tree's mean 0.710 ns fast (+0.019, FAIL), symbols
                                                             pass, skew 0.575 ns
   90    compact  none                                       clock balance FAIL: a branch without pads from a tap
                                                             242 um away measured 0.25 ns late
   91    compact  no bare branch beyond 30 um                tree 0.768 ns (+0.077), symbols 0.680 ns fast
                                                             (-0.011), skew 0.522 ns
   92    base     two buffers off each way                   tree 0.702 ns (trunk inv_4, inv_8), skew 0.704 ns
                                                             (FAIL)
   93    compact  five buffers off each way                  tree 0.731 ns, skew 0.563 ns after two SRAM pins were
                                                             delayed
   94    compact  four buffers off each way                  tree 0.744 ns, skew 0.544 ns after six SRAM pins were
                                                             delayed
   95    base     as 92, skew step at 0.54 ns, trunk chosen  tree 0.690 ns, skew 0.546 ns, symbols 1.571 ns slow
                  within 0.008 ns at the fast corner         (FAIL) on one branch
   96    compact  as 93, tree builder's skew bound 0.30 ns   tree 0.733 ns, skew 0.629 ns (FAIL)
   97    compact  eight buffers off each way                 tree 0.718 ns, skew 0.609 ns (FAIL)
   98    base     as 95, two branches before one             port latency PASS (1.583 / 0.698 ns, tree 0.690 ns);
                                                             setup +0.049 ns, C0's pin delayed 0.143 ns
   99    compact  as 93                                      tree 0.731 ns (FAIL), symbols pass; setup -0.012 ns
                                                             on P0's read
   100   base     as 89 with the plan and trunk rules        tree 0.710 ns (FAIL); setup +0.050 ns on P0's read,
                                                             its pin 0.391 ns ahead against 0.47
   101   compact  as 91 with the plan and trunk rules        tree 0.768 ns, symbols -0.011 ns (FAIL); setup
                                                             +0.092 ns on the correlator's end test
   103   compact  trim goes on while the present cells miss  symbols' best 0.0108 ns in seven rounds
   104   base     as 100, final-stage advance of the SRAM    setup -0.001 ns: P0's buffer went to a node 0.209 ns
                  pins                                       off its aim from one 0.090 ns off
   105   base     present node kept, reach 1000 um           P0 0.049 ns past its aim and 0.037 ns under the skew
                                                             floor, delayed 0.126 ns again
   106   base     advance above the skew floor               P0: no better node within 1000 um; setup +0.050 ns
   107   compact  advance above the floor with the           moved pins landed up to 0.036 ns before their
                  tolerance                                  prediction, P0 0.005 ns under the floor and delayed
                                                             0.126 ns; setup +0.045 ns on P0's read
   108   base     P0's clock buffer made sg13g2_buf_16       P0 0.412 ns ahead; setup +0.081 ns on P0's bit 17
                                                             read, the next +0.127 ns
   109   base     then P0's read leaves one size down; the   setup +0.112 ns, P0 0.452 ns ahead; symbols 1.581 /
                  skew step leaves a pin within 0.02 ns of   0.699 ns, tree 0.711 ns (+0.020, FAIL); skew 0.575 ns;
                  its floor, target 0.57 ns                  kept
   110   compact  the same                                   P0 left 0.005 ns under the floor; setup +0.090 ns;
                                                             tree 0.768 ns (+0.077) and symbols 0.680 ns fast
                                                             (-0.011), FAIL; skew 0.543 ns; kept
   ====  =======  =========================================  =======================================================

Run 102 was the tree stage alone of both products without the symbol latency aim, and of the
compact product from commit e924e6f. The clock report's skew counts the SRAM pins, which the tree
stage puts 0.44 to 0.47 ns ahead of their read registers, so every buffer taken off the ways in
runs 92 to 99 widened it and the skew step then delayed SRAM pins and cost the reads their setup.

Whole sign-off runs 111 and 112
-------------------------------

Both runs are ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=8`` from clean
checkouts of 272693c, the base (run 111, 62 min) and then the compact product (run 112,
``VARIANT=compact``, 48 min). Each rebuilt the final DEF of its final-stage run (runs 109 and
110, same sha256: 46f6e44780e19a26 and f0cd56a01bffd0b3).

.. code-block:: text

    SIGNOFF PASS tmcc_top: 30 passed; not applicable: frozen, rebuilt, levels, record
    power goal PASS: 7.90 mW in tmcc_top_standby, at most 8.00 mW
    power goal PASS: 12.17 mW in tmcc_top_bch, at most 30.80 mW
    PASS slow_1p08V_125C symbols  mean 1.581 ns, -0.007 ns from 1.588 (at most 0.010)
    PASS fast_1p32V_m40C symbols  mean 0.699 ns, +0.008 ns from 0.691 (at most 0.010)
    FAIL fast_1p32V_m40C tree     mean 0.711 ns, +0.020 ns from 0.691 (at most 0.010)

    SIGNOFF OPEN tmcc_top_compact (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
            fail setup_slack_ns: 0.090105 (at least 0.1) [open: ...]
    power goal PASS: 7.88 mW in tmcc_top_standby, at most 8.00 mW
    power goal PASS: 12.17 mW in tmcc_top_bch, at most 30.80 mW
    PASS slow_1p08V_125C symbols  mean 1.581 ns, -0.007 ns from 1.588 (at most 0.010)
    FAIL fast_1p32V_m40C symbols  mean 0.680 ns, -0.011 ns from 0.691 (at most 0.010)
    FAIL fast_1p32V_m40C tree     mean 0.768 ns, +0.077 ns from 0.691 (at most 0.010)

The project's own checks in both runs passed but the port latency goal: hand-off read-back and
spare table, LEF comparison, floorplan, constraints, scan shift (9 chains), four-state reset check,
and the port comparison, where ten runs compare equal over the whole run and the two listed runs
differ in their listed groups alone.

.. table:: Runs 111 and 112 against releases 2.1 and 3.1 (runs 86 and 87)

   ==========================  ===============  ===============  ===============  ===============
   figure                      86 (base)        111 (base)       87 (compact)     112 (compact)
   ==========================  ===============  ===============  ===============  ===============
   setup, slow (ns)            +0.135           +0.112           +0.075           +0.090
   hold, fast (ns)             +0.114           +0.105           +0.098           +0.121
   symbols, slow / fast (ns)   1.583 / 0.699    1.581 / 0.699    1.587 / 0.692    1.581 / 0.680
   tree's mean, fast (ns)      0.697            0.711            0.697            0.768
   skew, slow / fast (ns)      0.574 / 0.263    0.575 / 0.281    0.565 / 0.301    0.543 / 0.253
   peak power (mW)             68.63            69.26            68.21            69.14
   standby, BCH (mW)           7.22, 11.50      7.90, 12.17      6.90, 11.22      7.88, 12.17
   static drop (%)             0.34             0.32             0.28             0.28
   cell area (um2)             944,192          964,990          953,665          967,331
   ==========================  ===============  ===============  ===============  ===============

The timing tables by class (``make timing-classes``) ran on each run's database afterwards. Setup's
worst class is the SRAM read data in the base, +0.112 ns on P0's bit 17, then the correlator at
+0.313 ns; in the compact the SRAM read data, +0.090 ns on C2 (25 read registers under +0.10 ns),
then the correlator's end test at +0.091 ns (two endpoints under +0.10 ns). Not run: a run under the release bars, and the kit's extra DRC rule set.
