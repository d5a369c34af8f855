Layouts with spare cells
========================

Release 1.3 adds spare clusters for metal-only changes (doc/specification.rst, Spare cells) and takes
back the timing margins that release 1.2 gave away. Each layout below was built with ``make final
NUM_CORES=8`` on the RTL of release 1.2. Figures are the router's and the final report's at the slow
corner unless a line names sign-off, whose runs here were ``signoff run --only`` with the checks
named. The port clock figures are flow/port_clock_report.tcl's on the final SPEF, and the distance
is flow/spare_table.tcl's.

Run 20: clusters after global placement
---------------------------------------

The first layout placed 84 clusters of 13 cells (1,512 cells with their tie cells) from the global
placement at a reach of 145 um. Detailed routing ended with one short on Metal2 at the BIST address
pins of C1, where a tree inverter (``sg13g2_inv_16``) and a scan-enable buffer now stood among the
pin's tie cells, and extraction refused the layout::

    Violations left: 1 Short on Metal2.
      1 at ( 637.34 827.67 ) - ( 637.54 827.78 ): more nets than tracks
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

This is the short of release 1.2's run 13, at the same pins. The layout was not mended, since the
next runs changed the placement, and none of them met it again.

Run 21: fourteen cells, four flops at the ports
-----------------------------------------------

The review's findings added a delay cell to each cluster and four flops to the clusters at the symbol
and stream port registers (84 clusters, 1,182 spare cells, 422 tie cells). The layout routed clean.
Sign-off's slack check read setup +0.430 ns and hold +0.035 ns. The worst setup path ran from the
correlator's butterfly into a metric register, whose capture clock arrived 0.16 ns before its
launch clock::

    clock network delay (propagated)   1.70   x_u_re[0][0]/CLK (launch)
    clock network delay (propagated)   1.54   metric[2][15]/CLK (capture)

The worst hold path ran from a lane's check-state register into C1's data pins. The largest distance
from a flop to a cluster of its clock was 149.65 um, 0.35 um inside the 150 um limit.

Run 22: setup and hold repair, reach 140 um
-------------------------------------------

The repair after the tree now works to a setup margin of 0.65 ns, and the repair on extracted wires
runs below 0.6 ns of setup or 0.1 ns of hold, with 0.1 ns more hold margin at the SRAM clock pins
(flow/config.mk, flow/eco.tcl). Sign-off read setup +0.786 ns and hold +0.118 ns, and its equiv,
rtl, structure, crossings and placement checks passed with the spares in. The spare table failed::

    SPARES FAIL: u_ldpc.gen_post_read\[0\].part\[2\]$_DFF_P_ is 153.04 um from the nearest clk cluster spare_c80, over 150 um

The clusters had been placed from the global placement, and legalisation then moved that posterior
read register 36 um along the crowded channel under P0. From run 23 on, the clusters are placed from
the legal placement and legalised at once.

Hold at the fast corner
-----------------------

The fall from +0.088 ns (release 1.1, run 10) to +0.044 ns (release 1.2, run 18) was traced on both
releases' databases, timed as sign-off times them, one corner a session. The binding paths run from
the lanes' ``final_state`` registers and from ``write_word`` into the data pins of the check-state and
posterior macros. Their hold requirement is the ``hold_rising`` arc of ``A_DIN`` on ``A_CLK`` in the
2048x64 macro's fast Liberty, 0.367 to 0.399 ns at the paths' slews.

.. table:: Worst fast-corner hold by endpoint class (ns, sign-off's timing)

   ===================================  =====  ===========  ===================  ===========  ===================
   endpoint class                       count  release 1.1  under 0.1 ns, 1.1    release 1.2  under 0.1 ns, 1.2
   ===================================  =====  ===========  ===================  ===========  ===================
   ``A_DIN`` of the check-state macros  256    +0.118       0                    +0.044       32
   ``A_DIN`` of the posterior macros    192    +0.088       3                    +0.047       6
   SRAM address, enable and mask        290    +0.134       0                    +0.113       0
   symbol buffer SRAM pins              137    +0.100       0                    +0.113       0
   flop data, scan and gate enables     15517  +0.104       0                    +0.085       1
   asynchronous resets (removal)        1534   +0.172       0                    +0.155       0
   output ports                         78     +0.192       0                    +0.191       0
   ===================================  =====  ===========  ===================  ===========  ===================

Two causes add up. The gated tree of release 1.2 padded the free SRAM clock branches to the gated
latency, so the check-state macros' clock arrived 0.164 ns later than in release 1.1 while the
launching lanes moved 0.060 ns, which took 0.10 ns from these pins. The flow repairs hold to 0.15 ns
on estimated wires after the tree, and both releases lost 0.10 to 0.12 ns of it once routed and
extracted (0.027 ns in release 1.1, 0.052 ns in release 1.2). Release 1.1 then fell below the final
repair's trigger of 0.03 ns, so the repair ran and sign-off read 0.088 ns. Release 1.2 stayed above
it, no repair ran, and sign-off read 0.044 ns.

The fix repairs on extracted wires whenever hold is under 0.1 ns, and gives the SRAM clock pins 0.1 ns
more hold margin in that repair, since their data paths are the ones that extraction shortens most.
On a copy of release 1.2's routed database this read +0.110 ns at sign-off's fast corner for 499 more
cells (+0.5% of cell area), with setup unchanged, against +0.149 ns for 1,335 cells with 0.12 ns
everywhere. Runs 22 and 23 read +0.118 and +0.103 ns in sign-off.

Run 23: clusters after legalisation
-----------------------------------

With the clusters placed from the legal placement, 89 clusters (83 on ``clk``, 6 on ``hclk``) hold
1,252 spare cells and 447 tie cells. The largest distance is 142.93 um on ``clk`` and 139.00 um on
``hclk``. Sign-off read setup +0.711 ns and hold +0.103 ns, and the floorplan check and the scan shift
through all nine chains passed. The clock tree came out earlier than any before, and the symbol
registers, built 0.06 ns ahead as in release 1.2, came out 0.12 ns ahead of the tree's mean.

.. table:: Clock arrival against the front end's edge (ns, flow's extraction)

   ========================  ==================  ==================  ==================  ==================
   layout                    tree mean, slow     tree mean, fast     symbols, slow       symbols, fast
   ========================  ==================  ==================  ==================  ==================
   front end's edge          1.588               0.691               1.588               0.691
   release 1.2 (run 18)      1.652               0.741               1.590               0.712
   run 21                    1.565               0.694               1.507               0.670
   run 22 (no build-ahead)   1.738               0.760               1.725               0.746
   run 23                    1.461               0.650               1.341               0.606
   ========================  ==================  ==================  ==================  ==================

The tree builder's mean moved by 0.28 ns at the slow corner between layouts that differ in a few
hundred cells, so no setting of the tree can hold it within 0.010 ns of the edge. The mean is
therefore measured on the routed tree and set there.

Runs 24 to 26: the clock balance
--------------------------------

The final stage now measures the routed tree at both corners (flow/clock_arrivals.tcl, one corner a
session), puts a root delay between the clock pin and the tree's first cell so that the mean meets
the edge at the fast corner, and hangs the symbol port registers and the spare flops beside them on
a branch of their own. The branch starts at a tap on the free tree within 300 um of them and carries
a chain of buffers and four leaf buffers. flow/clock_balance.py chooses root cells, tap and chain from
the measured arrivals and the cells' Liberty delays, and chooses them once more from the routed
branch, taking its measured error as the model's. Each round routes the new cells incrementally and
extracts again. All three runs started from run 23's routed database.

.. table:: Clock balance rounds (ns, flow's extraction)

   ==============================================  ===============  ===============  ===============
   round                                           tree mean, fast  symbols, slow    symbols, fast
   ==============================================  ===============  ===============  ===============
   run 23, before                                  0.650            1.342            0.607
   run 24, first round, inverter pairs in chain    0.683            1.594            0.703
   run 24, second round                            0.685            1.515            0.676
   run 25, first round, tap up to 800 um away      0.683            1.733            0.756
   run 26, first round                             0.683            1.558            0.691
   run 26, second round                            0.685            1.561            0.686
   run 26, third round                             0.691            1.619            0.713
   ==============================================  ===============  ===============  ===============

The model's delay of an inverter pair took the rise arc for both cells (run 24), and a tap far from
the registers left a long wire that the model does not see (run 25, whose third round also took a
tap on the ``hclk`` tree). Both were mended: the chain takes buffers and delay cells only, and the tap must lie
on the free ``clk`` tree within 300 um. The root delay met the fast corner's edge in every round. The
symbol registers did not converge at both corners. Their branch's fast-to-slow ratio follows the
tree near its leaves, about 0.44, while the edge's is 0.435, release 1.1's ungated tree, so a round
that meets one corner misses the other by about 0.03 ns. The final stage keeps two rounds.

Run 29: trim rounds
-------------------

The reading above was wrong. With a tolerance of 0.010 ns at each corner, a branch whose
fast-to-slow ratio is 0.44 can meet both edges: 0.026 ns more at the slow corner costs about 0.011 ns
at the fast one. What kept the rounds off was the rebuild. Each round removed the branch and built
it again from a new tap or with new pads at new places, and the new wires and the tap's new load
moved the arrival by up to 0.06 ns from the model, whose correction came from the old branch.

The final stage now ends with trim rounds (flow/clock_balance.tcl, mode ``trim`` of
flow/clock_balance.py). The routed branch stays where it is. From the measured arrival of the 21
symbol port registers (the spare flops left out, as in the goal), the script chooses other cells for
the branch's pads from the same list of buffers and delay cells, with the change of their Liberty
delay as the only model term, and swaps them in place. The nets on the changed pads' pins are routed
again and the design is extracted and measured once more. Rounds stop when the symbol registers lie
within 0.004 ns of the edge at both corners, when the script finds no better cells, or after three
rounds, and the pads of the best measured round are kept.

Run 29 ran the final stage with the trim rounds on run 27's routed database (the layout of
commit 5a4b4d4, rebuilt on this machine with eight threads to the same 6_final.def as run 27,
sha256 d478ba3c9ec2f5df...). The two rounds before the trim came out as in run 27.

.. table:: Clock balance with a trim round, run 29 (ns, flow's extraction)

   ==============================================  ===============  ===============  ===============
   round                                           tree mean, fast  symbols, slow    symbols, fast
   ==============================================  ===============  ===============  ===============
   second round, pads buf_1 buf_2 buf_2 buf_8      0.685            1.561            0.686
   trim, model for buf_1 buf_1 buf_4 buf_8         \-               1.586            0.696
   trim, measured with buf_1 buf_1 buf_4 buf_8     0.685            1.590            0.696
   ==============================================  ===============  ===============  ===============

The trim round met its model within 0.004 ns at the slow corner and exactly at the fast one. Its
error, 0.005 ns at the fast corner, lies above the trim's stop of 0.004 ns, but the script found no
cells that do better, so the stage kept one trim round. The timing repair that follows added 339 hold
buffers and resized 223 cells, as before. On the final database the port clock tables read 1.590 ns
(min 1.580, max 1.626) at the slow corner and 0.696 ns (0.692 to 0.712) at the fast corner for the
symbol registers, and a tree mean of 0.685 ns at the fast corner: ``port latency PASS``, +0.002 ns,
+0.005 ns and -0.006 ns from the edges. Sign-off's timing group (``--only timing``) read setup
+0.711 ns and hold +0.116 ns, as in run 27, and passed its clock checks. The whole sign-off of this
layout from a clean checkout is run 30 (runs/signoff_7.rst).
