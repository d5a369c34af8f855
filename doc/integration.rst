Bayreuth-TMCC integration notes
===============================

``tmcc_top`` is a hard block of 2,870.40 x 2,822.40 um in IHP SG13G2. It is one flat level with eight
SRAM macros and about 42,000 cells from synthesis, its own clock trees for ``clk`` and ``hclk``, and a
supply grid on Metal1, Metal5 and TopMetal1 that the chip feeds at the north and south ends of the
TopMetal1 straps. Its signals use Metal1 to Metal5. TopMetal2 is free over the whole block for the
chip's RF routing. The symbol input faces the front end on the west edge, the TMCC stream and
``ews_flag`` face the host interface on the east edge, and the AHB-Lite slave, clocks, resets and
scan ports are on the south edge. The block is delivered without metal fill, with 94 clusters of
spare cells for metal-only changes (doc/specification.rst, Spare cells).

The head hands over release 2.2 of the base product and release 3.2 of the compact product
(Releases 2.2 and 3.2). Figures of the base product are taken from the final database of the whole
sign-off run 111, built from a clean checkout of commit 272693c (release 2.2, 10.000 ns), whose
``6_final.def`` has the sha256 46f6e44780e19a26, and figures of the compact product from run 112 of
the same commit. The outline, pin, chain and insertion delay tables below are generated from the
base's DEF and its SPEF by ``make tables`` (see Generated tables), and are not edited by hand.
Figures named for release 2.0 are those of its runs 40 and 41 (commit 9996fbd), and releases 2.1 and
3.1 are commit ac3da9a.

Releases 2.2 and 3.2
--------------------

Releases 2.2 and 3.2 are releases 2.1 and 3.1 with one change of the RTL, in the correlator. Where
the best metric lies at either end of the hypothesis bank, an end test sets the hypothesis to the
end that the offset lies at, so a lock near -8 or +7 steps is seeded near its offset and its
codewords decode at low noise (doc/specification.rst, Correlator). The ports behave as those of
release 2.0 in every cycle of every bench run but where a lock falls at an end of the bank: there
``STATUS.HYPOTHESIS`` differs, and where the earlier releases failed the codewords, the stream,
``ews_flag`` and ``irq`` as well (``make port-compare`` lists the two runs). The outline, the pins,
the supply pins, the port budgets, the clocks, scan shift and the front end's edge are those of the
earlier releases. Both layouts are built again, so the netlist, the parasitics, the timing models,
the GDS and the spare table are new, and the chip reads them in place of releases 2.1's and 3.1's.

.. table:: Releases at the head (whole sign-off runs of commit 272693c)

   ==============================  =====================  =========================
   figure                          2.2, base (run 111)    3.2, compact (run 112)
   ==============================  =====================  =========================
   verdict                         SIGNOFF PASS           SIGNOFF OPEN (setup goal)
   ``6_final.def`` sha256          46f6e44780e19a26       f0cd56a01bffd0b3
   setup, slow corner              +0.112 ns              +0.090 ns
   hold, fast corner               +0.105 ns              +0.121 ns
   clock insertion, slow / fast    1.787 / 0.844 ns       1.900 / 0.902 ns
   clock skew, slow / fast         0.575 / 0.281 ns       0.543 / 0.253 ns
   symbol registers, slow / fast   1.581 / 0.699 ns       1.581 / 0.680 ns
   tree's mean, fast               0.711 ns               0.768 ns
   static drop, worst rail         0.32% (3.82 mV)        0.28% (3.39 mV)
   peak, BCH, standby power        69.26, 12.17, 7.90 mW  69.14, 12.17, 7.88 mW
   spare clusters, cells           94, 1,322              84, 1,182
   ==============================  =====================  =========================

The tree's mean at the fast corner lies 0.020 ns (base) and 0.077 ns (compact) after the front end's
edge, beyond the 0.010 ns that the project aims at, while the symbol registers meet it in the base and
lie 0.011 ns before it at the fast corner in the compact. The chip's tree, balanced to release 1.1's edge, therefore reaches the block's other
registers that much later at the fast corner than the earlier releases' did. The symbol registers
take one or two branches of the ``clk`` tree of their own, whose share of the registers sets their
mean's ratio between the corners (Clocks). Inside the block, each 2048-word SRAM's clock pin runs 0.45
to 0.54 ns (base) and 0.37 to 0.46 ns (compact) ahead of the registers that take its read data at the
slow corner. None of this reaches a port.

.. table:: Timing model windows of releases 2.2 and 3.2 (ns, largest value of the view's tables)

   ==============================================  ==============  ==============  ==============  ==============
   arc                                             2.2 slow        3.2 slow        2.2 fast        3.2 fast
   ==============================================  ==============  ==============  ==============  ==============
   setup of ``sym_*`` at ``clk``                   -0.287          -0.374          -0.082          -0.115
   setup of ``tmcc_ready`` at ``clk``              1.398           1.119           0.546           0.431
   clock to ``tmcc_*`` and ``ews_flag``            4.748           4.323           1.926           1.790
   ==============================================  ==============  ==============  ==============  ==============

The windows are read from the hand-off Liberty views of runs 111 and 112, over the setup constraint
tables of every ``sym_*`` bit and of ``tmcc_ready``, and over the delay tables of the clock-to-output
arcs.

Release 2.0 grade
-----------------

Release 2.0 is the 100 MHz grade of the block. The chip clocks ``clk`` at 10.000 ns in place of
11.111 ns, with the same 5% OCV and uncertainties, and bounds the wire of ``rst_n`` to the same
10.000 ns. The outline, every pin with its name, edge, layer and position, the supply pins and
straps, TopMetal2 left free, the port budgets in ns, the clock ``hclk``, scan shift at 40 ns, the
registers and the function at the ports cycle for cycle are release 1.4's. The block is
implemented afresh from its RTL, so every other view is new: the netlist, the parasitics, the timing
models, the GDS and the spare table. The front end's tree stays balanced to the same edge (1.588 ns
slow, 0.691 ns fast), which the symbol port registers meet (Clocks).

The LEF view equals release 1.4's in its outline, pins, port shapes, supply shapes and obstruction
layers (``make lef-compare``), and only its antenna figures, which follow the routing, differ. The
timing models change by the new layout. The largest values of their tables:

.. table:: Timing model windows (ns, largest value of the view's tables)

   ==============================================  ==============  ==============  ==============  ==============
   arc                                             1.4 slow        2.0 slow        1.4 fast        2.0 fast
   ==============================================  ==============  ==============  ==============  ==============
   setup of ``sym_*`` at ``clk``                   0.243           0.178           0.214           0.203
   setup of ``tmcc_ready`` at ``clk``              1.323           1.563           0.541           0.644
   clock to ``tmcc_*`` and ``ews_flag``            4.782           4.660           1.932           1.919
   ==============================================  ==============  ==============  ==============  ==============

Inside the block, each SRAM's clock is gated by the macro's enable, the SRAM clock pins run about
0.33 to 0.43 ns ahead of the registers that take their read data at the slow corner, and those
registers 0.09 ns after the rest
of the tree (doc/specification.rst, Release 2.0 grade). None of this reaches a port.

The grade was checked by the testbench on the RTL and on both netlists at 10.000 ns, by the port
comparison of every bench run with release 1.4's RTL, by equivalence of the final netlist to the RTL,
by the whole sign-off of the layout, and by the kit's extra DRC rule set (runs/grade_2_0.rst,
runs/extra_rules.rst). The testbench paces 17 symbols in 45 cycles, which at 10.000 ns is
37.8 Mbaud, above the 34 Mbaud of operation, and the power figures below are taken at that pace.
Release 1.4's views stay in its commit d45af7b, from which that release is rebuilt.

Release 3.0, the compact product
--------------------------------

Release 3.0 is the same block for the tuner's cost-down chip, in a slot of at most 2,500 x 2,500 um.
It is built with ``VARIANT=compact`` (doc/specification.rst, Release 3.0, the compact product) and
handed over as views of its own, which the chip reads in place of release 2.0's.

For the chip, the outline, the pin positions and the supply pins change. The die is 2,499.84 x
2,497.32 um (6.243 mm2, against 8.101 mm2). Every signal pin keeps its name, direction, edge, layer
and order along its edge, and moves to the position of the pin plan (flow/compact/pin_plan.tsv),
given below. The function at the ports, cycle for cycle, the registers, the 100 MHz grade, the port
budgets in ns, the clocks, scan shift at 40 ns, TopMetal2 left free and the front end's edge of
1.588 ns (slow) and 0.691 ns (fast), which the symbol registers and the tree's mean meet, are those
of release 2.0. The LEF view is checked against the pin plan and against release 2.0's names, edges,
layers and order by ``make VARIANT=compact lef-compare``.

.. generated by flow/pin_table.tcl (make VARIANT=compact tables)

.. table:: Outline (um, origin at the lower left corner of the die)

   ====  ============  ================  =================
   area  lower left    upper right       size
   ====  ============  ================  =================
   die   0.00, 0.00    2499.84, 2497.32  2499.84 x 2497.32
   rows  10.08, 11.34  2489.76, 2487.24  2479.68 x 2475.90
   ====  ============  ================  =================

.. table:: Signal pins (um, centre of the pin along its edge)

   ===================  =========  =====  ======  ===========  =================================================
   port                 direction  edge   layer   x by y       position
   ===================  =========  =====  ======  ===========  =================================================
   ``sym_valid``        input      west   Metal3  0.72 x 0.20  y 480.06
   ``sym_i[9:0]``       input      west   Metal3  0.72 x 0.20  y 486.78 (bit 0) to 547.26 (bit 9), pitch 6.72
   ``sym_q[9:0]``       input      west   Metal3  0.72 x 0.20  y 553.98 (bit 0) to 614.46 (bit 9), pitch 6.72
   ``tmcc_valid``       output     east   Metal3  0.72 x 0.20  y 20.16
   ``tmcc_ready``       input      east   Metal3  0.72 x 0.20  y 23.94
   ``tmcc_last``        output     east   Metal3  0.72 x 0.20  y 27.72
   ``tmcc_error``       output     east   Metal3  0.72 x 0.20  y 31.50
   ``ews_flag``         output     east   Metal3  0.72 x 0.20  y 35.28
   ``tmcc_data[31:0]``  output     east   Metal3  0.72 x 0.20  y 39.06 (bit 0) to 156.24 (bit 31), pitch 3.78
   ``scan_in[0]``       input      south  Metal2  0.20 x 0.72  x 860.16
   ``scan_out[0]``      output     south  Metal2  0.20 x 0.72  x 872.16
   ``scan_in[1]``       input      south  Metal2  0.20 x 0.72  x 960.00
   ``scan_out[1]``      output     south  Metal2  0.20 x 0.72  x 972.00
   ``scan_in[2]``       input      south  Metal2  0.20 x 0.72  x 1059.84
   ``scan_out[2]``      output     south  Metal2  0.20 x 0.72  x 1071.84
   ``scan_en``          input      south  Metal2  0.20 x 0.72  x 1129.92
   ``test_mode``        input      south  Metal2  0.20 x 0.72  x 1153.92
   ``scan_in[3]``       input      south  Metal2  0.20 x 0.72  x 1229.76
   ``scan_out[3]``      output     south  Metal2  0.20 x 0.72  x 1242.24
   ``hsel``             input      south  Metal2  0.20 x 0.72  x 1358.40
   ``haddr[11:0]``      input      south  Metal2  0.20 x 0.72  x 1363.20 (bit 0) to 1416.00 (bit 11), pitch 4.80
   ``htrans[1:0]``      input      south  Metal2  0.20 x 0.72  x 1420.80 (bit 0) to 1425.60 (bit 1), pitch 4.80
   ``hwrite``           input      south  Metal2  0.20 x 0.72  x 1430.40
   ``hsize[2:0]``       input      south  Metal2  0.20 x 0.72  x 1435.20 (bit 0) to 1444.80 (bit 2), pitch 4.80
   ``hburst[2:0]``      input      south  Metal2  0.20 x 0.72  x 1449.60 (bit 0) to 1459.20 (bit 2), pitch 4.80
   ``hprot[3:0]``       input      south  Metal2  0.20 x 0.72  x 1464.00 (bit 0) to 1478.40 (bit 3), pitch 4.80
   ``hready``           input      south  Metal2  0.20 x 0.72  x 1483.20
   ``hwdata[31:0]``     input      south  Metal2  0.20 x 0.72  x 1488.00 (bit 0) to 1636.80 (bit 31), pitch 4.80
   ``rst_n``            input      south  Metal2  0.20 x 0.72  x 1660.80
   ``clk``              input      south  Metal2  0.20 x 0.72  x 1684.80
   ``hclk``             input      south  Metal2  0.20 x 0.72  x 1708.80
   ``hresetn``          input      south  Metal2  0.20 x 0.72  x 1732.80
   ``hreadyout``        output     south  Metal2  0.20 x 0.72  x 1756.80
   ``hresp``            output     south  Metal2  0.20 x 0.72  x 1761.60
   ``irq``              output     south  Metal2  0.20 x 0.72  x 1766.40
   ``hrdata[31:0]``     output     south  Metal2  0.20 x 0.72  x 1771.20 (bit 0) to 1920.00 (bit 31), pitch 4.80
   ``scan_in[8]``       input      south  Metal2  0.20 x 0.72  x 1965.12
   ``scan_out[8]``      output     south  Metal2  0.20 x 0.72  x 1989.12
   ``scan_in[4]``       input      south  Metal2  0.20 x 0.72  x 2040.00
   ``scan_out[4]``      output     south  Metal2  0.20 x 0.72  x 2052.00
   ``scan_in[5]``       input      south  Metal2  0.20 x 0.72  x 2160.00
   ``scan_out[5]``      output     south  Metal2  0.20 x 0.72  x 2172.00
   ``scan_in[6]``       input      south  Metal2  0.20 x 0.72  x 2280.00
   ``scan_out[6]``      output     south  Metal2  0.20 x 0.72  x 2292.00
   ``scan_in[7]``       input      south  Metal2  0.20 x 0.72  x 2400.00
   ``scan_out[7]``      output     south  Metal2  0.20 x 0.72  x 2412.00
   ===================  =========  =====  ======  ===========  =================================================

.. table:: Supply pin shapes (um)

   ===  =========  =====  ======  ===========  ==================  =====
   net  layer      edge   shapes  x by y       centres             pitch
   ===  =========  =====  ======  ===========  ==================  =====
   VDD  TopMetal1  north  65      2.20 x 5.00  x 42.58 to 2461.78  37.80
   VDD  TopMetal1  south  65      2.20 x 5.00  x 42.58 to 2461.78  37.80
   VSS  TopMetal1  north  66      2.20 x 5.00  x 23.68 to 2480.68  37.80
   VSS  TopMetal1  south  66      2.20 x 5.00  x 23.68 to 2480.68  37.80
   ===  =========  =====  ======  ===========  ==================  =====

The supply pins are the ends of the TopMetal1 straps, 2.2 x 5 um each, at the north and south die
edges, as in release 2.0, on the compact's outline:

.. table:: Supply pin shapes of release 3.0 (um)

   ===  =========  =====  ======  ===========  ==================  =====
   net  layer      edge   shapes  x by y       centres             pitch
   ===  =========  =====  ======  ===========  ==================  =====
   VDD  TopMetal1  north  65      2.20 x 5.00  x 42.58 to 2461.78  37.80
   VDD  TopMetal1  south  65      2.20 x 5.00  x 42.58 to 2461.78  37.80
   VSS  TopMetal1  north  66      2.20 x 5.00  x 23.68 to 2480.68  37.80
   VSS  TopMetal1  south  66      2.20 x 5.00  x 23.68 to 2480.68  37.80
   ===  =========  =====  ======  ===========  ==================  =====

The timing models change with the layout. The largest values of their tables, read from the
hand-off Liberty views of release 2.0 (rebuilt from its commit) and of release 3.0:

.. table:: Timing model windows (ns, largest value of the view's tables)

   ==============================================  ==============  ==============  ==============  ==============
   arc                                             2.0 slow        3.0 slow        2.0 fast        3.0 fast
   ==============================================  ==============  ==============  ==============  ==============
   setup of ``sym_*`` at ``clk``                   0.178           -0.273          0.203           -0.024
   setup of ``tmcc_ready`` at ``clk``              1.563           1.689           0.644           0.560
   clock to ``tmcc_*`` and ``ews_flag``            4.660           4.903           1.919           1.974
   ==============================================  ==============  ==============  ==============  ==============

Inside the block the macro arrangement, the clock tree (three single-load buffers taken off every way
from the pin), the SRAM clock schedule (0.44 ns aim, the symbol buffer's macro on its leaf) and the
spare clusters (79, 1,112 cells) are new. The release was checked by the testbench on the RTL and
both netlists at 10.000 ns, by the port comparison of every bench run with release 2.0's RTL, by
equivalence of the netlist to the RTL, by the whole sign-off of the layout with the product's own
configuration (signoff/tmcc_top_compact.toml), by the hand-off check and the LEF comparison, and by
the kit's extra DRC rule set (runs/compact.rst, runs/extra_rules.rst). Its setup margin at the slow
corner is +0.068 ns, under the +0.10 ns kept for metal-only changes in release 2.0 (signoff/pending).

Release 1.4 change
------------------

Release 1.4 changes one function of release 1.3. While the core is locked, the symbol after a frame
boundary takes slot index 0, so a commit that changes ``SLOT_LENGTH`` at that boundary is followed by
a stream whose next frame starts right after the boundary at the new length. In release 1.3 such a
stream lost the lock and its frame's codeword. Nothing else at the ports changes, and the registers,
their addresses and reset values are those of release 1.3 (doc/interface.rst, Configuration).

The change is made in Metal1 to Metal4 and Via1 to Via3 alone (the mask list of release 1.4's
hand-off, seven masks). Five spare cells of cluster ``spare_c11`` (a scan flop, an inverter, a NOR2, an OR2 and an
AND2) are wired into the frame sync logic, and 15 nets are routed again. Every other mask, every cell
and its place, the outline, the pins, the LEF abstract, the power grid and the clock tree are those of
release 1.3. The new flop lengthens scan chain 3 by one, to 919 flops, and the scan ports are
unchanged.

The change was checked by the bench on the changed RTL and on both netlists, by equivalence of the
final netlist to the changed RTL's synthesis, by the port comparison with release 1.3's RTL, by
sign-off of the layout with a frozen table against release 1.3's DEF, and by the kit's extra DRC rule
set. The timing views, parasitics, netlist and SDC of the hand-off are written again from the changed
layout, and the chip reads them in place of release 1.3's.

Outline and pins
----------------

The origin is the lower left corner of the die, and the abstract (LEF) has the same origin and a size
of 2870.4 by 2822.4 um. The pin sides are part of the floorplan, so the block is placed in R0. A
mirrored placement puts the symbol pins on the east side, away from the front end. The chip may route
over the block only on TopMetal2, since the abstract obstructs Metal1 to TopMetal1.

.. generated by flow/pin_table.tcl from 6_final.def, sha256 46f6e44780e19a26380b808d07472421bb96976df40a6cb0250524ce591cfa53

.. table:: Outline (um, origin at the lower left corner of the die)

   ====  ============  ================  =================
   area  lower left    upper right       size
   ====  ============  ================  =================
   die   0.00, 0.00    2870.40, 2822.40  2870.40 x 2822.40
   rows  10.08, 11.34  2860.32, 2812.32  2850.24 x 2800.98
   ====  ============  ================  =================

.. table:: Signal pins (um, centre of the pin along its edge)

   ===================  =========  =====  ======  ===========  =================================================
   port                 direction  edge   layer   x by y       position
   ===================  =========  =====  ======  ===========  =================================================
   ``sym_valid``        input      west   Metal3  0.72 x 0.20  y 254.94
   ``sym_i[9:0]``       input      west   Metal3  0.72 x 0.20  y 261.66 (bit 0) to 322.14 (bit 9), pitch 6.72
   ``sym_q[9:0]``       input      west   Metal3  0.72 x 0.20  y 328.86 (bit 0) to 389.34 (bit 9), pitch 6.72
   ``tmcc_valid``       output     east   Metal3  0.72 x 0.20  y 70.14
   ``tmcc_ready``       input      east   Metal3  0.72 x 0.20  y 78.54
   ``tmcc_last``        output     east   Metal3  0.72 x 0.20  y 86.94
   ``tmcc_error``       output     east   Metal3  0.72 x 0.20  y 95.34
   ``ews_flag``         output     east   Metal3  0.72 x 0.20  y 103.74
   ``tmcc_data[31:0]``  output     east   Metal3  0.72 x 0.20  y 112.14 (bit 0) to 372.54 (bit 31), pitch 8.40
   ``scan_in[0]``       input      south  Metal2  0.20 x 0.72  x 188.16
   ``scan_out[0]``      output     south  Metal2  0.20 x 0.72  x 200.16
   ``scan_in[1]``       input      south  Metal2  0.20 x 0.72  x 544.32
   ``scan_out[1]``      output     south  Metal2  0.20 x 0.72  x 556.32
   ``scan_in[2]``       input      south  Metal2  0.20 x 0.72  x 900.96
   ``scan_out[2]``      output     south  Metal2  0.20 x 0.72  x 912.96
   ``scan_en``          input      south  Metal2  0.20 x 0.72  x 935.04
   ``test_mode``        input      south  Metal2  0.20 x 0.72  x 959.04
   ``scan_in[3]``       input      south  Metal2  0.20 x 0.72  x 1055.04
   ``scan_out[3]``      output     south  Metal2  0.20 x 0.72  x 1067.04
   ``hsel``             input      south  Metal2  0.20 x 0.72  x 1108.80
   ``haddr[11:0]``      input      south  Metal2  0.20 x 0.72  x 1113.60 (bit 0) to 1166.40 (bit 11), pitch 4.80
   ``htrans[1:0]``      input      south  Metal2  0.20 x 0.72  x 1171.20 (bit 0) to 1176.00 (bit 1), pitch 4.80
   ``hwrite``           input      south  Metal2  0.20 x 0.72  x 1180.80
   ``hsize[2:0]``       input      south  Metal2  0.20 x 0.72  x 1185.60 (bit 0) to 1195.20 (bit 2), pitch 4.80
   ``hburst[2:0]``      input      south  Metal2  0.20 x 0.72  x 1200.00 (bit 0) to 1209.60 (bit 2), pitch 4.80
   ``hprot[3:0]``       input      south  Metal2  0.20 x 0.72  x 1214.40 (bit 0) to 1228.80 (bit 3), pitch 4.80
   ``hready``           input      south  Metal2  0.20 x 0.72  x 1233.60
   ``hwdata[31:0]``     input      south  Metal2  0.20 x 0.72  x 1238.40 (bit 0) to 1387.20 (bit 31), pitch 4.80
   ``rst_n``            input      south  Metal2  0.20 x 0.72  x 1411.20
   ``clk``              input      south  Metal2  0.20 x 0.72  x 1435.20
   ``hclk``             input      south  Metal2  0.20 x 0.72  x 1459.20
   ``hresetn``          input      south  Metal2  0.20 x 0.72  x 1483.20
   ``hreadyout``        output     south  Metal2  0.20 x 0.72  x 1507.20
   ``hresp``            output     south  Metal2  0.20 x 0.72  x 1512.00
   ``irq``              output     south  Metal2  0.20 x 0.72  x 1516.80
   ``hrdata[31:0]``     output     south  Metal2  0.20 x 0.72  x 1521.60 (bit 0) to 1670.40 (bit 31), pitch 4.80
   ``scan_in[8]``       input      south  Metal2  0.20 x 0.72  x 1715.04
   ``scan_out[8]``      output     south  Metal2  0.20 x 0.72  x 1739.04
   ``scan_in[4]``       input      south  Metal2  0.20 x 0.72  x 1815.36
   ``scan_out[4]``      output     south  Metal2  0.20 x 0.72  x 1827.36
   ``scan_in[5]``       input      south  Metal2  0.20 x 0.72  x 1969.44
   ``scan_out[5]``      output     south  Metal2  0.20 x 0.72  x 1981.44
   ``scan_in[6]``       input      south  Metal2  0.20 x 0.72  x 2326.08
   ``scan_out[6]``      output     south  Metal2  0.20 x 0.72  x 2338.08
   ``scan_in[7]``       input      south  Metal2  0.20 x 0.72  x 2682.24
   ``scan_out[7]``      output     south  Metal2  0.20 x 0.72  x 2694.24
   ===================  =========  =====  ======  ===========  =================================================

.. table:: Supply pin shapes (um)

   ===  =========  =====  ======  ===========  ==================  =====
   net  layer      edge   shapes  x by y       centres             pitch
   ===  =========  =====  ======  ===========  ==================  =====
   VDD  TopMetal1  north  75      2.20 x 5.00  x 42.58 to 2839.78  37.80
   VDD  TopMetal1  south  75      2.20 x 5.00  x 42.58 to 2839.78  37.80
   VSS  TopMetal1  north  76      2.20 x 5.00  x 23.68 to 2858.68  37.80
   VSS  TopMetal1  south  76      2.20 x 5.00  x 23.68 to 2858.68  37.80
   ===  =========  =====  ======  ===========  ==================  =====

The requirement allows 3% static drop on each rail, from the chip's supply to the cells. The block
takes 1% of it, from its pins to the cells' rails, and the chip keeps 2% for its bumps, ring and grid
up to the block's pins (doc/specification.rst, Floorplan and power grid).

.. table:: Static drop

   ====  ===========  ===============  ===============
   rail  block share  measured         run
   ====  ===========  ===============  ===============
   VDD   1% (12 mV)   0.32% (3.82 mV)  sign-off, run 111
   VSS   1% (12 mV)   0.31% (3.76 mV)  sign-off, run 111
   ====  ===========  ===============  ===============

The measurement is static, at the peak power of operation (69.3 mW at the typical corner) with an
ideal supply at every pin shape, so every strap is held at both ends. A strap fed from one end only
has four times the drop of one fed from both, which puts the specification's one-strap estimate of
0.26% at about 1.0%. That case was not analysed, and neither were dynamic drop and current density.
The mean current of a VDD strap end is about 0.38 mA at the peak (58 mA over 150 ends).

.. table:: Power and supply current at the typical corner, 1.2 V, release 2.2 at 10.000 ns (run 111)

   =====================  ======================================================  ========  =======
   state                  workload                                                power     current
   =====================  ======================================================  ========  =======
   standby                locked, full-length slots at the bench's 37.8 Mbaud,     7.90 mW   6.6 mA
                          the loader writing TMCC LLRs, decoder and BCH idle
   peak                   LDPC decoding while full-length slots arrive at the      69.3 mW   57.7 mA
                          bench's 37.8 Mbaud
   BCH decoding           BCH decoding while the slots arrive                      12.2 mW   10.1 mA
   average, 20            a codeword period of 3,273,882 cycles with 20            12.9 mW   10.8 mA
   iterations             iterations, derived from the three windows
   average, 3 iterations  the same with 3 iterations (the noisy case)              8.7 mW    7.2 mA
   =====================  ======================================================  ========  =======

Power is sign-off's, on the final netlist with extracted parasitics and the activity of the bench run
``operation`` in the simulator without cell delays, so glitch power is left out. The peak is the
power of sign-off run 111 (signoff/tmcc_top.toml), and standby and BCH decoding come from
signoff/tmcc_top_standby.toml and signoff/tmcc_top_bch.toml in the same run, which differ from it only
in the window and its goal. The averages weight the windows by their time in a codeword period, and
runs/power.rst breaks each window down by unit and class. The clock gating of release 1.2 took
standby from 26.5 mW (22.1 mA) to 6.60 mW, the peak from 83.8 mW and the average at 20 iterations
from 31.7 mW (run 10, release 1.1) to 12.3 mW, and the spare cells and the clock balance of release
1.3 add about 0.5 mW to each window. The operation run of release 1.4 starts the full-length
frame right after the boundary and takes its standby window from slot 3 (doc/specification.rst,
Operation run), and its three windows differ from release 1.3's by less than 0.2 mW. Release 2.0
runs them at 10.000 ns and gates each SRAM's clock by the macro's enable, which more than makes up
for the faster clock. Release 2.1's layout took 0.25 mW more in standby than release 2.0's (6.97 mW,
run 40), and release 2.2's takes 0.68 mW more than release 2.1's (7.22 mW, run 86), 0.10 mW under
the bound; its peak and BCH windows rose by about as much. Release 1.0 gave 61.5 mW from the workload run's decoder window, in which the
next frame arrives in dense slots, one symbol every 68 cycles.

Clocks
------

.. table:: Clocks at the pins

   =========  ============  ===========  ===========================================================
   port       mode          period       source
   =========  ============  ===========  ===========================================================
   ``clk``    func          10.000 ns    core clock, 100 MHz, from the chip's tree, driver ``sg13g2_buf_8`` assumed
   ``hclk``   func          20 ns        fabric clock, 50 MHz, from the chip's tree, driver ``sg13g2_buf_8`` assumed
   ``clk``    scan_shift    40 ns        tester
   ``hclk``   scan_shift    40 ns        tester, in any phase to ``clk``
   =========  ============  ===========  ===========================================================

Both trees are built inside the block from its clock pins at the middle of the south edge. The
insertion delay below is the arrival at the rising clock pin of each register, measured from the
block's clock pin, as the mean of the early and the late reading so that the 5% OCV derates cancel.
It is measured by flow/port_clock_report.tcl on the database above with its extracted parasitics
(``6_final.spef``) and ``constraints/func.sdc``, in one OpenROAD session a corner. A port's registers
are those that take its data or give it, through any logic between.

.. table:: Insertion delay (ns, min / mean / max)

   ==================================  =====  =====  =====================  =====================
   registers                           clock  count  slow_1p08V_125C        fast_1p32V_m40C
   ==================================  =====  =====  =====================  =====================
   every flop and SRAM clock pin       clk    7,575  1.169 / 1.606 / 1.731  0.518 / 0.711 / 0.761
   behind ``sym_*``                    clk    21     1.549 / 1.581 / 1.655  0.684 / 0.699 / 0.733
   behind ``tmcc_ready``               clk    73     1.494 / 1.633 / 1.643  0.657 / 0.723 / 0.728
   before ``tmcc_*`` and ``ews_flag``  clk    36     1.628 / 1.634 / 1.636  0.721 / 0.723 / 0.727
   every flop                          hclk   485    0.679 / 0.702 / 0.723  0.295 / 0.305 / 0.312
   behind the AHB inputs               hclk   196    0.692 / 0.704 / 0.723  0.299 / 0.305 / 0.312
   before the AHB outputs              hclk   299    0.680 / 0.702 / 0.723  0.295 / 0.304 / 0.312
   ==================================  =====  =====  =====================  =====================

Port budgets count from the mean clock arrival over the registers of the port's clock, the reference
of the constraints' input and output delays. The counts include the spare flops (94 on ``clk``, 6 on
``hclk``). The SRAM clock pins are the earliest sinks of ``clk`` (1.169 ns at the slow corner), ahead
of the registers that take their read data by design (doc/specification.rst, Release 2.0 grade). The symbols cross from the front end without a FIFO, so the chip balances the front end's
tree to the block's latency. The chip's tree takes the block's ``clk`` pin as a sink with an internal
delay of 1.588 ns at the slow corner and 0.691 ns at the fast corner, the mean of release 1.1, so
that the front end's launching registers see the same edge as the block's symbol registers.

The final stage sets these arrivals on the routed tree (flow/clock_balance.tcl). It measures the
tree at both corners, chooses the trunk's inverters between the ``clk`` pin and the tree's first
branch so that the mean comes near the edge, and gives the 21 symbol registers and the spare flops
beside them leaf buffers of their own on one or two branches from taps on the free tree, with
chains of buffers and delay cells. Since every cell scales between the corners by about the same
ratio, the taps and the share of the registers on each branch set the ratio of the registers' mean,
and trim rounds then change the chains' and the leaves' cells in place until the symbol registers
meet the edge at both corners (doc/specification.rst, Clock gating and power). In release 2.2 the
symbol registers sit at 1.581 ns at the slow corner and 0.699 ns at the fast corner, 0.007 ns before
and 0.008 ns after the edge, within the tolerance of 0.010 ns, and the tree's mean is 0.711 ns at the
fast corner, 0.020 ns after the edge and beyond that tolerance (``make port-latency``). At the fast
corner the symbol registers' late edge takes 0.008 ns from the front end's hold margin and adds as
much to its setup; at the slow corner their early edge does the opposite by 0.007 ns. In release 3.2 they sit at 1.581 ns and 0.680 ns, 0.007 ns and 0.011 ns before the edge, and the tree's mean at the fast corner is 0.768 ns. The
stream and AHB ports are timed from the ``clk`` mean and the ``hclk`` mean (0.702 ns at the slow
corner and 0.305 ns at the fast corner in release 2.2).

The two functional clocks are asynchronous, with no relation of phase or frequency. ``hclk`` must run
while the core is out of reset, because a commit waits for ``hclk`` edges to reach the core, and the
results of a codeword wait on the core side only until the next codeword ends, so with ``hclk``
stopped the registers can pair the results of one codeword with the count of another. Every crossing
between them is inside the block: toggles and levels into two-flop synchronisers for the
configuration load, the status snapshot, the stream-abort event and the reset crossing, with the
words that they carry held stable (doc/specification.rst, Configuration and status). The block's constraints bound each crossing by
``set_max_delay 10.000 -ignore_clock_latency`` in both directions and time no hold across them.
``hresetn`` has a bound of its own of 11.0 ns into the ``clk`` side, counted from its 9.0 ns budget
on ``hclk``, since it reaches only the first stage of the fabric reset's synchroniser there. A
chip that times the block flat keeps these bounds and declares no clock groups between ``clk`` and
``hclk``, since a clock group would remove them.

Port budgets
------------

An input delay is the part of the period that the chip takes before the pin, counted from the
reference edge above, and an output delay the part it takes after the pin. The minimum of 0 ns means
that an input may not change before the reference edge and that an output is held until it. The
drivers and loads are those of signoff/tmcc_top.limits.toml and constraints/.

.. table:: Budgets (ns, minimum and maximum)

   ===================================================================  =====  ==========  ===========  ============  ================  ======
   ports                                                                clock  mode        input delay  output delay  driver            load
   ===================================================================  =====  ==========  ===========  ============  ================  ======
   ``sym_valid``, ``sym_i``, ``sym_q``                                  clk    func        0 / 4.4                    ``sg13g2_buf_4``
   ``tmcc_ready``                                                       clk    func        0 / 5.5                    ``sg13g2_buf_4``
   ``tmcc_valid``, ``tmcc_data``, ``tmcc_last``, ``tmcc_error``,        clk    func                     0 / 5.5                         20 fF
   ``ews_flag``
   ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,  hclk   func        0 / 9.0                    ``sg13g2_buf_4``
   ``hprot``, ``hwdata``, ``hready``, ``hresetn``
   ``hreadyout``, ``hresp``, ``hrdata``, ``irq``                        hclk   func                     0 / 9.0                         20 fF
   ``scan_in[7:0]``, ``scan_out[7:0]``                                  clk    func        0 / 5.5      0 / 5.5       ``sg13g2_buf_4``  20 fF
   ``scan_in[8]``, ``scan_out[8]``                                      hclk   func        0 / 9.0      0 / 9.0       ``sg13g2_buf_4``  20 fF
   every port but the clocks, ``scan_en``, ``test_mode``,               chain  scan_shift  0 / 10.0     0 / 10.0      ``sg13g2_buf_4``  20 fF
   ``rst_n`` and ``hresetn``
   ``rst_n``                                                            none   func        10.000 max                 ``sg13g2_buf_4``
   ``clk``, ``hclk``                                                           both                                   ``sg13g2_buf_8``
   ===================================================================  =====  ==========  ===========  ============  ================  ======

``rst_n`` is asynchronous. Its wire to the core's reset synchroniser is bounded to one ``clk`` period
(``set_max_delay -ignore_clock_latency``) and has no hold check, so the core reset still follows
``rst_n`` two cycles later.

In scan shift the core ports and chains 0 to 7 are timed on ``clk`` and the fabric ports and chain 8
on ``hclk``. The constraints hold ``scan_en``, ``test_mode``, ``rst_n`` and ``hresetn`` constant in
scan shift, and ``scan_en`` and ``test_mode`` constant in functional mode, so ``scan_en`` and
``test_mode`` are timed in no mode, and the delay of the ``scan_en`` tree to the scan flops and clock
gates is not verified.

``sym_valid`` may be high in at most one of any two consecutive ``clk`` cycles. The port has no
back-pressure and does not check the rate, so a faster front end loses symbols without an error.
Symbols that arrive while the core is in reset are lost (doc/interface.rst, Symbol input).

Resets
------

.. table:: Resets

   ===========  =====  ====================================================================================
   reset        clock  how it is taken
   ===========  =====  ====================================================================================
   ``rst_n``    clk    asynchronous at the pin, and sampled by a two-flop synchroniser on ``clk`` when it
                       falls and when it rises, so the core reset asserts and releases two ``clk`` edges
                       after ``rst_n`` changes
   ``hresetn``  hclk   asserted asynchronously and released on ``hclk`` as AHB-Lite defines, timed as an
                       AHB input, and also sampled by a two-flop synchroniser on ``clk`` for the core-side
                       ends of the crossings
   ===========  =====  ====================================================================================

The resets have no required order. At power-up both are asserted with both clocks running, and
either may be released first. The synchronisers have no asynchronous path, so ``clk`` must run while
``rst_n`` is low, and each reset must stay low for at least two ``clk`` cycles to be taken for
certain. ``hresetn`` is released synchronously to ``hclk`` by the chip's reset controller. The symbol
port takes a symbol from the third rising edge of ``clk`` after ``rst_n`` rises, and an AHB transfer in
the first ``hclk`` cycle after ``hresetn`` rises completes with no wait state.

Either reset may be asserted alone while the other domain runs. A core reset alone stops the receiver
and decoder and drops ``tmcc_valid`` at a clock edge, so the host discards the open packet on
``STREAM_ABORTED``, while the registers keep their values and are loaded again when the core comes
out of reset. A fabric reset alone restores the register reset values, the codeword in progress
finishes with its own settings, and the stream goes on. The core takes the reset values at its next
frame boundary, once the fabric reset has reached it through its synchroniser. The full behaviour is
given in doc/specification.rst (Clocks, resets and modes) and doc/interface.rst (Resets). In
``test_mode`` the synchronisers are bypassed and the core reset follows ``rst_n`` directly.

Test
----

Scan is full scan with mux-D flops, shifted at 25 MHz on both clocks with ``scan_en`` and
``test_mode`` high and both resets held inactive. ``scan_en`` is also the test enable of every clock
gate, so gated flops shift. The nine chains never mix clocks. Each enters and leaves at the foot of
its part of the core, and the ``hclk`` chain beside the AHB pins.

.. generated by flow/scan_chain_table.tcl from 6_final.def, sha256 46f6e44780e19a26380b808d07472421bb96976df40a6cb0250524ce591cfa53

.. table:: Scan chains (7952 scan flops)

   =====  ========  =====  ==============  =======  ===============  =======
   chain  clock     flops  scan input      x (um)   scan output      x (um)
   =====  ========  =====  ==============  =======  ===============  =======
   0      ``clk``   934    ``scan_in[0]``  188.16   ``scan_out[0]``  200.16
   1      ``clk``   934    ``scan_in[1]``  544.32   ``scan_out[1]``  556.32
   2      ``clk``   934    ``scan_in[2]``  900.96   ``scan_out[2]``  912.96
   3      ``clk``   935    ``scan_in[3]``  1055.04  ``scan_out[3]``  1067.04
   4      ``clk``   934    ``scan_in[4]``  1815.36  ``scan_out[4]``  1827.36
   5      ``clk``   934    ``scan_in[5]``  1969.44  ``scan_out[5]``  1981.44
   6      ``clk``   934    ``scan_in[6]``  2326.08  ``scan_out[6]``  2338.08
   7      ``clk``   934    ``scan_in[7]``  2682.24  ``scan_out[7]``  2694.24
   8      ``hclk``  479    ``scan_in[8]``  1715.04  ``scan_out[8]``  1739.04
   =====  ========  =====  ==============  =======  ===============  =======

Every register of the block is a scan flop on one of these chains, apart from the 100 free spare
flops (doc/specification.rst, Spare cells), and the longest chain takes 935 shift cycles (37.4 us at 25 MHz). The SRAMs are not on the chains. Their BIST ports are tied off
inside the SRAM wrappers (``A_BIST_EN``, ``A_BIST_CLK`` and the other BIST inputs to 0) and ``A_DLY``
is tied to 1, so no block pin reaches them and the arrays can be tested only through the decoder's
own accesses.

The scan shift simulation (``make scan-check``, tests/scan and tools/checks.mk) shifts every chain of
the netlist written from the final database, in the simulator with the kit's cell models and no
delays. Both clocks run at 40 ns with ``hclk`` a quarter period behind ``clk``, so a ``clk`` flop that
fed an ``hclk`` chain would show. Each chain is flushed with zeros, then a single one marks its length
and a pseudo-random payload follows. A chain passes when the marker leaves after exactly the length
that tests/scan/chain_lengths.tcl counts in the netlist and every payload bit comes out unchanged. On
the database of run 111 all nine chains passed (2,886 shift cycles).

.. table:: What the scan shift simulation leaves out

   ==========================================  ================================================================
   not covered                                 where it stands
   ==========================================  ================================================================
   shift timing                                sign-off's ``scan_shift`` mode, 40 ns with 10 ns port budgets
   capture cycles (``scan_en`` low)            not simulated, and no constraint mode of its own
   reset paths with ``test_mode`` high         untimed: ``rst_n`` reaches the core's reset pins directly only
                                               in test, which neither mode times
   ATPG patterns and fault coverage            no ATPG was run
   SRAM arrays and the logic at their pins     not on the chains and not tested from the pins
   ==========================================  ================================================================

Estimates and checks not run
----------------------------

.. table:: Open items for the chip

   ==================================  =====================================================================
   item                                state
   ==================================  =====================================================================
   metal fill and the kit's density    The block is delivered without fill, and the density rules were not
   rules                               run on it. TopMetal2 is empty and TopMetal1 holds only the straps.
                                       The chip fills over the block too, and the density rules are judged
                                       on the filled chip.
   the kit's extra DRC rules           Left out of sign-off's runs (``[decks] extra_rules = false`` in
                                       signoff/tmcc_top.common.toml). The deck's sg13g2_maximal rule set
                                       is run on the release GDS by the kit's run_drc.py without
                                       ``--disable_extra_rules``, and the result is recorded in
                                       runs/extra_rules.rst. The main deck (590 rules) found no marker on
                                       the database of run 6. The extra rules were not run on the GDS of
                                       releases 2.1, 3.1, 2.2 and 3.2.
   LDPC parity-check table             The schedule ROM holds a stand-in code of the standard's family
                                       shape from model/gen_schedule.py, and the frame model stands in for
                                       the standard's frame tables.
   supply                              Static drop only, fed at both strap ends. Dynamic drop, current
                                       density and a feed from one edge were not analysed.
   insertion delay                     On the flow's nominal extraction. Sign-off's own reading is given
                                       under Clocks.
   fast corner of the SRAMs            The kit has SRAM timing at 1.32 V and -55 C only, which the fast
                                       corner uses beside the cells' -40 C.
   ==================================  =====================================================================

The standard's table is loaded by entering its block rows (column groups and circulant shifts) in
model/gen_schedule.py in place of the seeded choice, and running it. It rewrites
rtl/ldpc_schedule_rom.sv and model/ldpc_schedule.h. It fails on a table that the decoder cannot run
(more than five edges in a block row, a stall over 17 cycles, queues too shallow) and on an order
whose stall share exceeds 2%. ``make cases`` then regenerates the test cases
in tests/cases/ from the C model (README.md, doc/specification.rst). The ROM is logic, so a new table
is a new netlist and layout with the same outline, pins and views, and the testbench, the flow and
sign-off run again. The frame's figures are registers (doc/interface.rst), so a frame of the standard
that fits the frame model is set by software.

Hand-off views
--------------

``make handoff`` writes the views of the final database into build/handoff/.

.. table:: Views

   ===========================  ========================================================================
   file                         view
   ===========================  ========================================================================
   ``tmcc_top.gds``             layout with the cells' and SRAMs' GDS, without metal fill
   ``tmcc_top.lef``             abstract with the outline, signal pins and supply pins (150 VDD, 152
                                VSS), obstructions on Metal1 to TopMetal1 and nothing on TopMetal2
   ``tmcc_top_slow.lib``        timing model at slow_1p08V_125C, on the slow parasitics
   ``tmcc_top_fast.lib``        timing model at fast_1p32V_m40C, on the fast parasitics
   ``tmcc_top.v``               scan-inserted netlist of the final database, without fill cells and
                                antenna diodes
   ``tmcc_top_slow.spef``       the nominal extraction with every capacitance times 1.12
   ``tmcc_top_fast.spef``       the nominal extraction with every capacitance times 0.88
   ``tmcc_top_func.sdc``        functional constraints as the timer reads them on the database
   ``tmcc_top_scan_shift.sdc``  scan shift constraints as the timer reads them on the database
   ``tmcc_top_spares.csv``      spare table, one row for each cluster of spare cells
   ===========================  ========================================================================

The kit's extraction rules hold one nominal model. The SPEF views are therefore the flow's nominal
extraction of the final database with every ground and coupling capacitance scaled, by 1.12 for the
slow corner and 0.88 for the fast corner, and with nominal resistance. Sign-off extracts the layout
again with its own rules and finds less capacitance (422.0 pF against the flow's 435.5 pF, both
nominal, on the database of run 7). Timed on sign-off's parasitics instead of the views', the port
arcs of the block differ by up to 0.074 ns, the largest being the setup of ``sym_*`` at the slow
corner (runs/handoff.rst).

The timing models carry the 5% OCV derates in their setup and hold checks but not in their delay
arcs, so the chip applies its own 5% OCV to the models' delays. Without it the latest slow
clock-to-output of ``tmcc_valid`` comes out 0.114 ns short (2.426 ns against 2.540 ns).

The SDC views name internal register clock pins as the reference of the port delays, so they work
with the netlist view and not with the timing models. They carry no comments, and the written reason
of every exception stays in constraints/.

The spare table has the columns ``cluster``, ``clock``, ``x_um`` and ``y_um`` (the mean of the
centres of the cluster's spare and tie cells), ``cells`` (spare cells), ``free``, ``used`` and
``without_function``. The last two are space-separated lists: the spare cells that a change has
wired up (an input taken off the cluster's ties, or an output with a net), and the cells that a
change has left without a load, such as a tie cell whose inputs were all taken. In releases 2.2 and
3.2 every cell is free. ``make handoff-check`` reads the table back against the database and fails on a
missing or extra cluster, a centre moved by more than 0.01 um, or a different clock, count or list.
``make lef-compare`` compares the LEF view with release 1.4's outline, pins and layers
(tests/lef/lef_compare.py against tests/lef/release_1_4.tsv).

The netlist view leaves out the three antenna diodes (``sg13g2_antennanp``, ``ANTENNA_1`` to
``ANTENNA_3``) that the SPEF views name, so a timer that reads both drops their pin capacitance.

Generated tables
----------------

``make tables`` regenerates the tables into build/tables/ from the final DEF and SPEF as they stand.
It rebuilds no stage and fails when either file is missing. The outline, pin and supply tables are
written by flow/pin_table.tcl (``pins.rst``), and the chain table by flow/scan_chain_table.tcl
(``scan_chains.rst``), each run by ``openroad`` on the final DEF with the flow's LEF files. The
insertion delay comes from flow/port_clock_report.tcl (``port_clocks_<corner>.rpt``), run by
``openroad`` once a corner with that corner's Liberty files, the DEF, ``6_final.spef`` and
``constraints/func.sdc``. The scripts take their inputs from the environment, and the target sets
them as the table below names them.

.. table:: Scripts

   ===============================  ================================================================  =====================
   script                           inputs                                                            output
   ===============================  ================================================================  =====================
   flow/pin_table.tcl               ``PINS_DEF``, ``PINS_LEFS``                                       ``PINS_OUT`` (rst)
   flow/scan_chain_table.tcl        ``CHAINS_DEF``, ``CHAINS_LEFS``, ``CHAINS_COUNT`` (9)             ``CHAINS_OUT`` (rst)
   flow/port_clock_report.tcl       ``PORTS_DEF``, ``PORTS_LEFS``, ``PORTS_LIBS``, ``PORTS_SDC``,     ``PORTS_REPORT``
                                    ``PORTS_SPEF``, ``PORTS_CORNER``
   ===============================  ================================================================  =====================

Each script stops with an error on an input that does not fit: a pin off the die edge or a bus whose
bits differ in layer, a chain that breaks, branches, inverts, mixes clocks or ends at another chain's
output, a scan flop on no chain or a register without scan, and a loaded net without parasitics or a
port with no register behind it.

``make spare-table`` writes ``spares.rst`` into build/tables/, with the clusters, spare cells and free
cells of each clock and the largest distance from a flop to the nearest cluster of its clock. It runs
flow/spare_table.tcl in the place and route tool on ``6_final.odb``, because DEF holds no
``dont_touch`` and writes ``FIRM`` as ``FIXED``. The same script writes and reads back the hand-off
view, and it fails on any departure from the spare clusters of doc/specification.rst and on a
distance above the specification's limit (``SPARE_MAX_DISTANCE`` in flow/stages.mk).
