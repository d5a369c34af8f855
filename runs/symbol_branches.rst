Symbol registers on two branches
================================

Release 3.1's whole sign-off run 79 left ``make VARIANT=compact port-latency`` failing on the symbol
registers at the slow corner::

    FAIL slow_1p08V_125C symbols  mean 1.599 ns, +0.011 ns from 1.588 (at most 0.010)
    PASS fast_1p32V_m40C symbols  mean 0.683 ns, -0.008 ns from 0.691 (at most 0.010)

Cause
-----

The final stage gave the symbol registers one branch from a tap on the free tree, a chain of pads
and four leaf buffers, and the trim rounds swapped those cells in place. Every buffer and delay cell
of the kit scales from the slow to the fast corner by 0.41 to 0.43 (sg13g2_inv_16 alone by 0.45),
and the front end's edge scales by 0.435 (0.691 / 1.588 ns). The branch's cells therefore move the
registers along one line, and only the tap decides where that line passes the edge.

The arrivals that run 79's final stage measured (trim round 5, compact) show two kinds of tap within
300 um of the registers. The figure on the right is the fast arrival once a branch with the cells'
ratio of 0.424 takes the registers to 1.588 ns at the slow corner:

.. table:: Taps of run 79 (compact), arrivals at the slow and fast corner (ns)

   ======================  ========  =============  =====  =============================
   tap                     distance  arrival        ratio  fast, branch met at the slow
                           (um)                            edge
   ======================  ========  =============  =====  =============================
   clkbuf_leaf_45_clk      89        1.099 / 0.463  0.421  0.670
   clkbuf_leaf_6_clk       99        0.807 / 0.347  0.430  0.678
   clkbuf_leaf_16_clk      112       0.914 / 0.392  0.429  0.678
   clkbuf_leaf_90_clk      180       1.357 / 0.612  0.451  0.710
   clkbuf_11_6__f_clk      286       1.224 / 0.554  0.453  0.708
   ======================  ========  =============  =====  =============================

Early nodes scale like the cells, and nodes behind long wires scale by about 0.45, so every tap put
the line 0.012 ns or more from the edge at the fast corner. The best that cells along that line can
reach is then about 0.009 ns at both corners, which the trim could not hold: run 79 ended at 0.011 ns
and runs 74 and 75 at 0.015 and 0.014 ns. Taps whose ratio lies between the two kinds exist only
700 um and more from the registers. The base product's taps are all of the second kind, and run 71's
trim met the edge within 0.0088 ns in its fourth round.

Fix
---

The plan of the final stage may now give the registers two branches from taps of the two kinds,
the second to the leaves nearest its tap. The share of registers on each branch sets the mean's
ratio between the corners, and the pads of each branch its delay. Among the plans that the model
puts within the goal, the plan is chosen by the error that remains once cells move the mean along
their ratio, and one branch is kept where two do no better. Each branch stays within 0.05 ns of the
slow edge, so that the registers spread little. The model now carries each cell's output slew into
the next cell and into the leaves; the trim predicts each branch over its own registers; and the
adjust step keeps the taps and shares and rebuilds the branches only where the registers miss the
goal of 0.010 ns, since a rebuilt branch lands up to 0.1 ns from the model (flow/clock_balance.py,
flow/clock_balance.tcl).

Runs
----

All runs below are the final stage alone, on the routed databases of runs 71 (base) and 79
(compact), rebuilt from their commits on this machine with the same 6_final.def as before (sha256
c0dd8dbbc0599a64 and 75e79d9a09ee2c06).

Run 80 (compact) took two branches, from clkbuf_11_6__f_clk and clkbuf_10_2_0_clk. The first build
measured 1.585 / 0.691 ns, and the trim's third round 1.590 / 0.691 ns, but the adjust step had
rebuilt the branches with pads chosen for the mean alone, so that the two branches lay far apart.
The symbol registers spread from 1.330 to 2.024 ns, and the final clock report failed::

    FAIL clk   insertion 2.024 ns (limit 2.70), skew 0.694 ns (limit 0.60), slow corner, wires extracted

Run 81 (base) kept one branch, since no two taps of the base tree bracket the edge. Its trim rounds
swung between 0.014 and 0.172 ns: a swap of the last pad between sg13g2_buf_2 and sg13g2_buf_4
moved the registers by up to 0.07 ns more than predicted, because the model took a fixed slew into
the leaves. The best round, 0.014 ns, was restored, which misses the goal.

Run 82 (compact) had each branch held within 0.05 ns of the slow edge in the adjust step and the
trim, and the slew carried through the chain. The first build measured 1.592 / 0.695 ns; the adjust
step rebuilt (its bound was then the trim's tolerance of 0.004 ns) and measured 1.584 / 0.690 ns,
and the trim stopped on a branch without pads, which the branch file's reader did not take.

Run 83 (base) with the same code planned two branches from clkbuf_5_0_0_clk and clkbuf_6_0_0_clk,
whose line through the edge the model put 0.002 ns off against 0.006 ns for one branch. The trim's
best round measured 1.582 / 0.697 ns (0.0065 ns).

Run 84 (compact) is the final code: branches from clkbuf_leaf_90_clk (no pads, two leaves) and
clkbuf_10_2_0_clk (three pads, two leaves), 0.48 and 0.52 of the registers. The first build measured
1.592 / 0.695 ns, within the goal, so the branches stayed, and the trim's third round measured
1.587 / 0.692 ns (0.0015 ns), under the trim's tolerance of 0.004 ns.

Run 85 (base) is the final code: branches from clkbuf_5_0_0_clk and clkbuf_6_0_0_clk. The first
build measured 1.592 / 0.701 ns (0.0095 ns), and the best of seven trim rounds 1.582 / 0.699 ns
(0.0080 ns). The base tree offers no tap of the early kind, and its measured line lies 0.006 ns off
the edge, more than the model's 0.002 ns, so the base's margin stays small.

.. table:: Symbol registers and tree (``make port-latency`` on the final database, ns)

   ===  =======  ===============  ===============  ========  ==============  ===============
   run  product  symbols, slow    symbols, fast    tree,     symbols' range  clk skew, slow
                                                   fast                      / fast
   ===  =======  ===============  ===============  ========  ==============  ===============
   79   compact  1.599 (FAIL)     0.683            0.697     0.664 to 0.708  0.565 / 0.296
   84   compact  1.587            0.692            0.697     0.647 to 0.758  0.565 / 0.301
   71   base     1.582            0.700            0.697     0.683 to 0.730  0.574 / 0.263
   85   base     1.583            0.699            0.697     0.672 to 0.724  0.574 / 0.263
   ===  =======  ===============  ===============  ========  ==============  ===============

The symbols' range is the fast corner's, from ``make tables``. The compact's two branches widen it
from 0.044 to 0.111 ns, and at the slow corner the registers lie 1.520 to 1.696 ns, at most 0.119 ns
from the tree's mean (sign-off's clocks check judges this spread in the whole runs). The final
stage's setup (slow corner) stays at +0.072 ns for the compact and +0.116 ns for the base, as on run
79's and run 71's databases, and the cell area at 953,665 and 944,192 um2 (953,567 and 944,138).

Whole sign-off runs 86 and 87
-----------------------------

Both runs are ``make signoff SIGNOFF_FLAGS=--record`` from clean checkouts of e924e6f, the base (run
86, 59 min) and then the compact product (run 87, ``VARIANT=compact``, 52 min). Each rebuilt the
final DEF of the final stage's run before it (runs 85 and 84, same sha256).

.. code-block:: text

    SIGNOFF PASS tmcc_top: 30 passed; not applicable: frozen, rebuilt, levels, record
    power goal PASS: 7.22 mW in tmcc_top_standby, at most 8.00 mW
    power goal PASS: 11.50 mW in tmcc_top_bch, at most 30.80 mW
    PASS slow_1p08V_125C symbols  mean 1.583 ns, -0.005 ns from 1.588 (at most 0.010)
    PASS fast_1p32V_m40C symbols  mean 0.699 ns, +0.008 ns from 0.691 (at most 0.010)
    PASS fast_1p32V_m40C tree     mean 0.697 ns, +0.006 ns from 0.691 (at most 0.010)

    SIGNOFF OPEN tmcc_top_compact (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record
            fail setup_slack_ns: 0.075092 (at least 0.1) [open: ...]
    power goal PASS: 6.90 mW in tmcc_top_standby, at most 8.00 mW
    power goal PASS: 11.22 mW in tmcc_top_bch, at most 30.80 mW
    PASS slow_1p08V_125C symbols  mean 1.587 ns, -0.001 ns from 1.588 (at most 0.010)
    PASS fast_1p32V_m40C symbols  mean 0.692 ns, +0.001 ns from 0.691 (at most 0.010)
    PASS fast_1p32V_m40C tree     mean 0.697 ns, +0.006 ns from 0.691 (at most 0.010)

The project's own checks in both runs passed: hand-off read-back and spare table, LEF comparison,
floorplan, constraints, scan shift (9 chains, 2,838 shift cycles), four-state reset check and the
port comparison over eleven runs. Sign-off's clocks check, which judges the registers at ports
against their mean, passed with the compact's symbol registers spread from 1.520 to 1.696 ns, and
port registers within 0.195 ns of the mean arrival (0.097 ns in the base).

.. table:: Runs 86 and 87 against the last whole runs of the same products

   ==========================  ===============  ===============  ===============  ===============
   figure                      71 (base)        86 (base)        79 (compact)     87 (compact)
   ==========================  ===============  ===============  ===============  ===============
   setup, slow (ns)            +0.135           +0.135           +0.075           +0.075
   hold, fast (ns)             +0.114           +0.114           +0.098           +0.098
   symbols, slow / fast (ns)   1.582 / 0.700    1.583 / 0.699    1.599 / 0.683    1.587 / 0.692
   tree's mean, fast (ns)      0.697            0.697            0.697            0.697
   skew, slow / fast (ns)      0.574 / 0.263    0.574 / 0.263    0.565 / 0.296    0.565 / 0.301
   peak power (mW)             68.60            68.63            68.18            68.21
   standby, BCH (mW)           7.19, 11.47      7.22, 11.50      6.87, 11.19      6.90, 11.22
   static drop (%)             \-               0.34             \-               0.28
   ==========================  ===============  ===============  ===============  ===============

The timing tables by class (``make timing-classes``) and scan shift power (``make scan-power``) ran
on each run's database afterwards. Setup's worst class is the SRAM read data in both, +0.135 ns
(base, P1) and +0.075 ns (compact, C1, 62 read registers under +0.10 ns), then the correlator at
+0.189 ns (base) and the derotator at +0.310 ns (compact). Scan shift at 25 MHz takes 43.60 mW
(base) and 43.34 mW (compact). The metal-only trial on the same layouts is in runs/eco_trial.rst.
Not run: a run under the release bars, and the kit's extra DRC rule set.
