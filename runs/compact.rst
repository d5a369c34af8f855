Release 3.0, the compact product
================================

Release 3.0 puts release 2.0's design into a slot of at most 2,500 x 2,500 um (doc/specification.rst,
Release 3.0, the compact product). The runs below took it there. Each layout run is ``make
VARIANT=compact final`` with the flow of the commit named, eight threads unless it says four, and
3.5 to 5 minutes from synthesis to GDS. The study runs went to global route only. Placed timing is
the flow's report at the end of placement (slow corner, ideal clocks, scan flops, clock gates, 5%
OCV and 0.33 ns uncertainty in). Clock figures are flow/clock_report.tcl on extracted wires.

Run 43: floorplan study
-----------------------

The two arrangements of the specification's study, posterior north and check north, were placed
and routed globally on the same outline, pins and settings, first with the symbol buffer in the
south-west corner (geometry 1), then with it under the west side macro (geometry 2). Within
geometry 1 two faults of the first drafts had already been mended (the channel under C3 and the
spare reach in a soft channel between the south pair, below).

.. table:: Floorplan study, placement and global route

   ==========================  ==============  ==============  ==============  ==============
   figure                      posterior       check north,    posterior       check north,
                               north, 1        1               north, 2        2
   ==========================  ==============  ==============  ==============  ==============
   placed worst setup (ns)     -0.32           -0.48           -0.30           -0.31
   placed TNS (ns)             -54.1           -64.2           -51.1           -59.1
   worst placed class          SRAM read       derotator       SRAM read       SRAM read
   global route setup (ns)     -0.102          -0.133          +0.020          -0.008
   last overflow (tracks,      195 on 97       372 on 155      1 on 1          7 on 7
   gcell edges)
   congested edges after the   74              101             0               4
   route's repairs
   ==========================  ==============  ==============  ==============  ==============

In geometry 1 every congested edge of the posterior-north run lay between x 700 and 900 um and y 100
and 300 um, where the symbol buffer's east edge and the south pair's west macro leave a gap: 6 um
at first, 86 um once the pair stood 40 um apart. The nets on those edges were the configuration's
holding registers and shadows (``u_regfile.u_config``), the frame sync's outputs and the symbol
buffer's write data, so the front end lay on both sides of it. Geometry 2 moved the symbol buffer
under C0 with its pins facing south, which joined the front end and the band into one region; the
congestion went and the global route ended without overflow in the posterior-north run. The
posterior-north arrangement is the better in both geometries and is the one built.

The first drafts failed as follows before the study's geometry 1:

- The south pair's east macro 40 um under C3: C3's hard keep-out covered the rows in front of C2's
  pins, and C2's read registers were legalised up to 400 um away. ``A_DOUT[48]`` drove 0.09 pF and
  the read path was placed at -0.53 ns. The channel became 100 um (40 um keep-out, 60 um of rows).
- A soft 80 um channel between the south pair for the clock trunk: the spare clusters' placement
  stopped with ``FLW-0963 1 flops are out of reach of every site``, because the spare sites keep
  40 um from every macro and the channel's middle lay over 140 um from any site.

Run 44: first route of the chosen floorplan
-------------------------------------------

The posterior-north floorplan of geometry 2 routed with 0 violations of the router and 0 antenna
violations. The tree stage stopped first with ``FLW-0963 no tree node within 500 um of
u_ldpc.u_post2.u_macro/A_CLK arrives by 1.820 ns``, so the compact's reach became 700 um. The
signed-off slack (``signoff run --only slack,electrical,clocks,corners,parasitics``) was then
+0.025 ns of setup, on ``u_post2`` ``A_DOUT[1]`` into its read register, and +0.115 ns of hold: the
schedule had put P2's clock pin only 0.207 ns ahead of its eight read registers (the target is 0.40
ns), because the node that it took was a leaf 186 um from the pin. With a reach of 1,000 um P2 came
0.371 ns ahead, and C0 0.257 ns.

Run 45: the tree's depth
------------------------

``make VARIANT=compact port-latency`` failed on run 44's layout: the clk tree's mean arrival was
1.809 ns at the slow corner and 0.801 ns at the fast corner, against the front end's edge of 0.691
ns within 0.010 ns, and the final stage's balance can only add delay (``root delay none``). The
symbol registers met the edge (1.592 and 0.694 ns). A sink's way from the clk pin held 14.7 cells on
average against 12.9 in release 2.0, and 2 to 7 buffers that drive a single buffer, against 0 to 2
in release 2.0. The trials below looked for the cause.

.. table:: Trials on the tree (tree stage on estimated wires unless marked extracted)

   ============================================  =========================================  =================
   trial                                         insertion of the flops (ns)                fast mean (ns)
   ============================================  =========================================  =================
   run 44's settings                             2.293 to 2.713                             0.801, extracted
   ``-max_skew 0.40``                            2.814 to 3.174                             \-
   ``-sink_clustering_max_diameter 150``         2.293 to 2.713, no change                  \-
   ``-sink_clustering_max_diameter 60``          2.419 to 2.865                             \-
   ``-distance_between_buffers 400``             2.961 to 3.359                             \-
   clock pins in the south-west, trunk through   2.360 to 2.734                             0.811, extracted
   the corridor by the symbol buffer
   two single-load buffers off every way         1.442 to 1.824 extracted, skew 0.574       0.711, extracted
   up to three off every way                     1.319 to 1.763 extracted, skew 0.610       0.687, extracted
   ============================================  =========================================  =================

Neither the tree builder's options nor the clock entry changed the depth: the ring of macros leaves
many of the tree's branch regions without sinks, and the builder keeps a buffer there that drives one
buffer further on. flow/compact/clock_levels.tcl takes the first of them out on every way from the
pin. Two on every way left the mean 0.020 ns over the edge's tolerance. Three brought it under the
edge, but the symbol buffer's clock pin, scheduled 0.366 ns ahead of its read registers, became the
tree's earliest sink and the skew 0.610 ns. The symbol buffer's macro gives its data 6.79 ns after
its clock, so its read path keeps 2.4 ns without a schedule, and its clock stays on its leaf
(SRAM_CLOCK_KEEP).

Run 46: the layout of release 3.0
---------------------------------

Commit b10ba1a takes the first three single-load buffers off every way from the pin, aims the
2048-word macros 0.44 ns ahead and keeps the symbol buffer's macro on its leaf. Trials with an aim
of 0.48 ns, and with read registers built 0.13 ns late, broke the skew limit at the route stage
(0.620 and 0.653 ns), and one with the read registers of the four least-ahead macros built later
still came out as another tree, with its fast mean at 0.781 ns. The chosen layout (6_final.def
sha256 96d6486516b01688...) gave these figures on extracted wires:

.. table:: Clock of release 3.0 (flow/clock_report.tcl, final stage)

   ====================  =====================  =====================
   figure                slow_1p08V_125C        fast_1p32V_m40C
   ====================  =====================  =====================
   flop insertion        1.298 to 1.770 ns      0.613 to 0.829 ns
   SRAM clock pins       1.205 to 1.392 ns      0.571 to 0.663 ns
   skew                  0.564 ns               0.257 ns
   tree mean             1.536 ns               0.686 ns
   symbol registers      1.587 ns               0.691 ns
   ====================  =====================  =====================

.. table:: Schedule of release 3.0, slow corner (clock pin against the mean of its read registers)

   ======================================  ========  ==================  ========
   macro                                   pin (ns)  registers (ns)      ahead
   ======================================  ========  ==================  ========
   ``u_ldpc.u_check0.u_macro``             1.206     1.560 to 1.566      +0.358
   ``u_ldpc.u_check1.u_macro``             1.294     1.658 to 1.687      +0.375
   ``u_ldpc.u_check2.u_macro``             1.284     1.700 to 1.717      +0.423
   ``u_ldpc.u_check3.u_macro``             1.255     1.638 to 1.659      +0.393
   ``u_ldpc.u_post0.u_macro``              1.267     1.607 to 1.650      +0.361
   ``u_ldpc.u_post1.u_macro``              1.393     1.741 to 1.747      +0.352
   ``u_ldpc.u_post2.u_macro``              1.300     1.710 to 1.711      +0.410
   ``u_symbol_buffer.u_fifo_mem.u_macro``  1.254     1.513 to 1.524      +0.264, on its leaf
   ======================================  ========  ==================  ========

The scan chain trace stopped on this layout at the last flop of chain 2, whose ``scan_out[2]`` a
hold buffer drives without an assignment in the netlist; tests/scan/chain_lengths.tcl now takes a
cell's output on a scan output port as the chain's end, and ``make VARIANT=compact scan-check``
shifted all nine chains (SCAN PASS, 2,838 shift cycles).

Run 47: whole sign-off of release 3.0
-------------------------------------

``make VARIANT=compact signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=8`` from a clean
checkout of commit baafe0e, 86 minutes. The flow rebuilt the same 6_final.def (sha256
96d6486516b01688...), whose GDS ``strmcmp`` found equal to the one of runs/extra_rules.rst. Every
project check before the sign-off passed: floorplan check, hand-off views and their read-back
(HANDOFF PASS), LEF comparison with the pin plan and release 2.0's pins, scan shift, four-state
reset check and the port comparison with release 2.0's RTL. The sign-off command ended::

    SIGNOFF OPEN tmcc_top_compact (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

The open goal is ``setup_slack_ns``, +0.068 ns against +0.10 ns, which signoff/pending lists.
Every other check passed, among them the 14 planted faults, and ``make power-windows`` and ``make
port-latency`` passed after it (standby 7.60 mW, BCH 11.83 mW, symbol registers 1.587 and 0.691 ns,
tree mean 0.686 ns at the fast corner). The worst path of each class, from ``make VARIANT=compact
timing-classes`` on the run's parasitics:

.. table:: Worst setup (slow corner) and hold (fast corner) by class, run 47

   ============================================  ==========  =========
   class                                         setup (ns)  hold (ns)
   ============================================  ==========  =========
   SRAM read data into the read registers        +0.068      +2.126
   derotator                                     +0.133      +0.130
   crossings between clk and hclk                +0.224      \-
   correlator                                    +0.241      +0.140
   input ports                                   +1.235      +0.118
   BCH decoder                                   +1.632      +0.132
   decoder control into the lanes                +2.139      +0.131
   decoder control                               +2.657      +0.105
   SRAM write data and mask, address, enables    +2.777      +0.201
   ============================================  ==========  =========

83 of the 453 read registers have under +0.10 ns of setup, those of P1, C0 and P0. The setup goal is
the margin kept for metal-only changes; the requirement's own bar, setup met at the slow corner, is
met. Raising it needs more schedule on those three macros, which the 0.6 ns skew limit bounds on
this tree (run 46).

Run 48: release 2.0 rebuilt from the head
-----------------------------------------

``make final NUM_CORES=4`` with the base configuration from clean checkouts of commits b10ba1a and
9ee16a4, which hold every shared script change of the compact product (the tree stage's hook, the
SRAM clock schedule's list of kept macros), rebuilt release 2.0's 6_final.def with its sha256
5cdb4cfedafc1a4cabd21ecbca1a30ac751e1ca0d54af519a03e4bf63bea74d7 both times, in 12 and 13
minutes. Release 2.0 stays buildable from 9996fbd.
