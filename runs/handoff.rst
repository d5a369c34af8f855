Hand-off views
==============

The hand-off views are written from the final database by ``make handoff`` (flow/handoff.tcl) and
read back by ``make handoff-check`` (flow/handoff_check.tcl and flow/handoff_gds.py). The figures
below come from the final database rebuilt at commit 38ed824, with one 2.2 x 5 um supply pin on
TopMetal1 at the north and south end of every strap. Its routed netlist, DEF, GDS and SPEF were
copied before the views were written, and the views went to a folder of their own (``HANDOFF`` and
``HANDOFF_RESULTS`` on the make command line, two threads). The database of run 7
(runs/supply.rst), which held every supply pin twice, gave the same SPEF and netlist, byte for
byte, and the same figures.

Views
-----

.. list-table:: Views of the final database
   :header-rows: 1

   * - file
     - contents
     - size (bytes)
   * - tmcc_top.gds
     - the final layout, cells and SRAMs merged
     - 87,227,668
   * - tmcc_top.lef
     - abstract: signal pins as placed, the database's supply pins (150 on VDD, 152 on VSS),
       obstructions over the outline on Metal1 to TopMetal1
     - 115,083
   * - tmcc_top_slow.lib
     - timing model at slow_1p08V_125C with the maximum RC, functional mode
     - 563,088
   * - tmcc_top_fast.lib
     - timing model at fast_1p32V_m40C (SRAMs at fast_1p32V_m55C) with the minimum RC
     - 574,686
   * - tmcc_top.v
     - scan-inserted routed netlist, without fillers and antenna diodes
     - 7,092,293
   * - tmcc_top_slow.spef
     - maximum RC: nominal extraction, capacitance times 1.12
     - 70,597,688
   * - tmcc_top_fast.spef
     - minimum RC: nominal extraction, capacitance times 0.88
     - 70,630,082
   * - tmcc_top_func.sdc, tmcc_top_scan_shift.sdc
     - constraints of both modes as the timer reads them on the routed netlist
     - 80,933 and 82,088

Each timing model is written in a session that loads one corner only. The models come from the
constraints without their ``set_driving_cell`` lines, so that no driver of the slow library enters
the arcs.

The kit's extraction rules (IHP_rcx_patterns.rules) hold one nominal model, so no true minimum or
maximum extraction exists. The hand-off SPEF files are therefore the flow's nominal extraction of
the final database with every ground and coupling capacitance scaled, by 1.12 for the slow corner
and 0.88 for the fast one. Resistance stays nominal. Sign-off scales its parasitics by the same
factors, but it extracts the layout again with the kit's copy of the rules and its own via
resistances. On the database of run 7 (``signoff run --only slack``) its nominal extraction holds
422.0 pF (90.6 pF of coupling) against the flow's 435.5 pF (179.0 pF of coupling), so the hand-off
SPEF is not sign-off's parasitics. The last column of the table below times the reference session
again with sign-off's SPEF files of that run in place of the hand-off ones.

Read-back
---------

Every view is read back in an OpenROAD session of its own, one corner a session:

* the reference: the database's DEF with the committed constraints/func.sdc and the corner's
  hand-off SPEF, as sign-off times a corner;
* the netlist view with the func SDC view and the corner's SPEF view;
* the Liberty view alone, in a wrapper with the clocks, drivers, loads and derates of the committed
  func.sdc and propagated clocks;
* the LEF view beside the database's DEF;
* the scan_shift SDC view on the netlist view;
* the GDS in KLayout.

Each compared port is timed from its clock pin with no port delay and no clock uncertainty. Setup
and hold are then the port's own requirements against the clock edge at the pin, and the
clock-to-output is the arrival at the port. The check compares setup and hold of ``sym_*``,
``tmcc_ready`` and the AHB-Lite inputs, the latest and earliest clock-to-output of the stream
outputs, ``ews_flag``, ``hrdata`` and ``irq``, and the minimum period of ``clk``. That makes 287
figures a corner, of which the two of ``htrans[0]``, an input that is not read, have no path in any
session. The check also compares the port lists of the DEF, netlist, Liberty, LEF, SPEF and GDS,
the LEF's pins shape by shape with the DEF's, the outline, the obstructions, TopMetal2 (empty in
LEF and GDS), the clocks and unmatched queries of both SDC views, and the SPEF totals against the
nominal extraction. A view may differ from the reference by 0.05 ns.

.. list-table:: Compared figures (ns)
   :header-rows: 1

   * - figure
     - corner
     - database
     - netlist view
     - Liberty view
     - database, sign-off's parasitics
   * - setup ``sym_valid``
     - slow
     - -0.812
     - -0.815
     - -0.800
     - -0.857
   * - setup ``sym_valid``
     - fast
     - -0.349
     - -0.350
     - -0.339
     - -0.395
   * - setup ``sym_i[3]`` (largest of ``sym_*``)
     - slow
     - -0.628
     - -0.628
     - -0.630
     - -0.678
   * - setup ``sym_i[3]`` (largest of ``sym_*``)
     - fast
     - -0.294
     - -0.294
     - -0.295
     - -0.338
   * - hold ``sym_valid``
     - slow
     - 1.136
     - 1.138
     - 1.126
     - 1.183
   * - hold ``sym_valid``
     - fast
     - 0.475
     - 0.476
     - 0.466
     - 0.525
   * - clock-to-output ``tmcc_valid``, latest
     - slow
     - 2.540
     - 2.540
     - 2.547
     - 2.578
   * - clock-to-output ``tmcc_valid``, latest
     - fast
     - 1.023
     - 1.023
     - 1.028
     - 1.083
   * - clock-to-output ``tmcc_valid``, earliest
     - slow
     - 2.254
     - 2.254
     - 2.260
     - 2.291
   * - clock-to-output ``tmcc_valid``, earliest
     - fast
     - 0.909
     - 0.909
     - 0.912
     - 0.963
   * - minimum period ``clk``
     - slow
     - 10.349
     - 10.349
     - 10.349
     - 10.195
   * - minimum period ``clk``
     - fast
     - 4.381
     - 4.381
     - 4.381
     - 4.352

A negative setup lets data arrive after the clock edge at the pin, because the clock tree delays
the capturing registers by about 1.5 ns. Over the 570 timed figures the Liberty views came within
0.038 ns of the database (hold of ``tmcc_ready``, slow) and within 0.012 ns on every ``sym_*``
setup, and the netlist views within 0.003 ns. The last line of the check's report
(check/handoff_check.rpt beside the views) read ``HANDOFF PASS``.

The Liberty models carry the 5% derates in their setup and hold but not in their delays. Read
without derates, the slow clock-to-output of ``tmcc_valid`` came out 0.114 ns short (2.426 against
2.540), so a chip must apply its own OCV to the model's delays, as the check does.

Findings
--------

* The database of run 7 held every supply pin twice at each strap end, as a 2.2 x 1.64 um shape
  and a 2.2 x 5 um shape (300 shapes on VDD, 304 on VSS), and its LEF copied both. The rebuilt
  database holds the 5 um pins alone, and its LEF matches them.
* The netlist view, as the flow writes it, leaves out the three antenna diodes (ANTENNA_1 to
  ANTENNA_3) that the SPEF names, so a timer reading both drops their pin capacitance. The check
  lists them as notes.
* 59 drivers carry no parasitics in the reference and in the netlist session alike. They are the
  unused SRAM outputs (56 of ``u_ldpc.u_post2``, three of the symbol buffer). With sign-off's
  parasitics the same session found 67.
* Against sign-off's own parasitics the compared arcs move by up to 0.074 ns (setup of ``sym_*`` at
  slow) and the slow minimum period of ``clk`` by 0.154 ns, which is more than the check's
  tolerance. The views follow the flow's extraction, not sign-off's.
* The Liberty model gives ``hclk`` a minimum period of 3.80 ns at slow, where the same router reads
  3.26 ns on the database. The cause was not found, and the figure is not compared.
* Written with both corners loaded, the router's fast model kept the fast clock-to-output but took
  the slow minimum period of ``clk`` (10.35 ns for 4.38).
* The SDC views name register clock pins as the reference of the port delays and carry no comments,
  so they serve the netlist view. The written reasons of every exception stay in constraints/.

Bad inputs
----------

The check was run on two bad copies of the views of the rebuilt database. With the fast Liberty
view removed it stopped at once::

   hand-off view build/handoff_dev/final_missing/tmcc_top_fast.lib is missing

With the LEF of the previous hand-off (supply pins over the whole straps) and a fast model written
with both corners loaded, it failed with::

   MISMATCH lef: pin VDD differs from the database's shapes (75 against 150)
   MISMATCH lef: pin VSS differs from the database's shapes (76 against 152)
   MISMATCH liberty fast: minimum_period of clk is 10.3494, the database's 4.3808
   [ERROR FLW-0766] 3 mismatches between the hand-off views and the database

Not compared
------------

The GDS was read for its top cell, outline, pin labels and TopMetal2 only, since DRC and LVS
belong to sign-off. Not compared were the LEF's antenna figures, the Liberty's pin capacitances,
slew and load limits and pulse widths, recovery and removal of ``rst_n`` and ``hresetn``, the
``hclk`` minimum period, ``scan_in``, ``scan_out`` and the test inputs, timing in scan_shift mode
(that SDC view was read back for its clocks and queries only), the typical corner, which has no
view, and each view against a chip's own environment.
