Release 1.4: slot index restart in Metal1 to Metal5
===================================================

Release 1.4 corrects the loss of lock after a commit that changes ``SLOT_LENGTH`` at a frame boundary
(doc/specification.rst, Release 1.4 change). The RTL change is eco/slot_restart.patch, and
flow/eco_slot_restart.tcl builds it from five spares of cluster ``spare_c11`` on release 1.3's routed
database. This record covers the runs that decided the layout. The bench's record is
runs/slot_restart_bench.rst, the port comparison's runs/port_compare_1_4.rst and the mask list's and
spare table's runs/masks_1_4.rst.

Runs 33a and 33: the change and a first sign-off of it
------------------------------------------------------

``make change NUM_CORES=4`` reads the base's final database, checks that its 6_final.def is release
1.3's (sha256 34107b4fd3fd58fc...), and runs the script. The router wired the changed nets with two
violations after its first pass and none after the second, and found no antenna fault::

    CHANGE PASS: slot_restart built from 5 spares of spare_c11, 15 nets routed again, 296179 instances in place

The first version of the script removed the tie nets ``spare_c11_low_3`` and ``spare_c11_high_0``,
whose only loads were the spare flop's inputs, and left their tie cells with open outputs as the
specification then said. Sign-off of that layout (run 33a, ``--only`` eleven checks: frozen,
equivalence, structure, slack, electrical, clocks, SDC, constraints, exceptions, corners, parasitics)
passed every check but gave ``cells_removed`` = 2. A cell with no connection is left out of the
netlist that the frozen check compares, so the two tie cells counted as removed although both stayed
in place (its placement and base-layer items read 0 changes). The script now keeps both nets on their
tie cells without a load, and the specification says so (Ties and outputs). Run 33 repeated frozen and
structure on that layout: ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
are 0, and 15 nets were routed again.

.. table:: Runs 33a and 33 against release 1.3 (run 30), sign-off figures

   ==========================  ==============  ==============  ===========
   figure                      release 1.3     run 33a         run 33
   ==========================  ==============  ==============  ===========
   setup, slow corner          +0.711 ns       +0.711 ns       as 33a
   hold, fast corner           +0.116 ns       +0.116 ns       as 33a
   clock latency, skew         1.652, 0.214    1.652, 0.214    as 33a
   port skew                   0.081 ns        0.081 ns        as 33a
   timed endpoints             34,991          34,996          as 33a
   cells added, removed        \-              0, 2            0, 0
   nets routed again           \-              15              15
   equivalence                 \-              6 of 6 items    not run
   ==========================  ==============  ==============  ===========

Run 33's layout differs from 33a's only in the two tie nets, which carry no wire, so its timing was
not repeated there. Equivalence in run 33a proved every register of the final netlist, the spare flop
as ``slot_restart`` included, against the synthesis of the patched RTL, with ``scan_en`` and
``test_mode`` at 0.

The new paths were read with OpenSTA on sign-off's layout and parasitics of run 33a, with the
committed constraints and one corner a session (a script outside the project, so these are the same
delays that sign-off reads but not its own report)::

    fast_1p32V_m40C func hold   spare_c11_flop_0/D                       +0.264 ns
    fast_1p32V_m40C func hold   spare_c11_flop_0/SCD (from index[7])     +0.218 ns
    fast_1p32V_m40C func hold   u_frame_sync.index[15]/SCD (from spare)  +0.164 ns
    fast_1p32V_m40C func hold   spare_c11_flop_0/RESET_B (removal)       +0.605 ns
    slow_1p08V_125C func setup  through spare_c11_and2_0 (to seed[2])    +3.136 ns

The scan shift mode gives the same hold figures. No delay cell or buffer was needed.

Run 34: whole sign-off of release 1.4
-------------------------------------

Run 34 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=8`` from a clean checkout
of commit a7f52a9. It rebuilt release 1.3's layout from rtl/ and the flow's scripts (its 6_final.def
has release 1.3's sha256, 34107b4fd3fd58fc..., which the build checks), made the change on it
(6_final.def sha256 420b04779de89ab3...), synthesized the patched RTL for equivalence, wrote and read
back the hand-off views with the spare table and the mask list (HANDOFF PASS), and ran the project's
own checks before the command. It took 45.1 minutes with eight threads. The project's checks::

    CHANGE PASS: slot_restart built from 5 spares of spare_c11, 15 nets routed again, 296179 instances in place
    MASKS PASS: masks that differ: 7 (Metal1 drawing, Metal2 drawing, Via1 drawing, Via2 drawing, Metal3 drawing, Via3 drawing, Metal4 drawing)
    SCAN PASS: 9 chains, 2838 shift cycles
    XCHECK PASS: 457 clk and 254 hclk samples, 27 reads, no X or Z
    tmcc_tb +test=slot_change +seed=5: BENCH PASS, PORT COMPARE PASS up to the frame boundary at clk cycle 88122 ...
    power goal PASS: 7.08 mW in tmcc_top_standby, at most 8.00 mW
    power goal PASS: 12.27 mW in tmcc_top_bch, at most 30.80 mW
    port latency PASS

The port comparison with release 1.3's RTL passed whole on six of the ten runs of both benches and up
to the first locked frame boundary with a new ``SLOT_LENGTH`` on the other four (runs/port_compare_1_4.rst).
The sign-off command's verdict::

    PASS  equiv        6 of 6 items passed, 292 s
    PASS  frozen       11 of 11 items passed, 360 s
    PASS  gatesim      14 of 14 items passed, 476 s
    PASS  ir           2 of 2 items passed, 1400 s
    PASS  rtl          7 of 7 items passed, 1427 s
    PASS  mutants      2 of 2 items passed, 1455 s
    PASS  drc          3 of 3 items passed, 1500 s
    PASS  lvs          11 of 11 items passed, 1554 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       13 of 13 items passed, 37 s
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmcc_top: 31 passed; not applicable: rebuilt, levels, record

Every item of frozen read 0 changes (ports, placement, base layers, pins, pin order, outline, clock
tree, and the wires and vias of TopVia1, TopMetal1, TopVia2 and TopMetal2), and the cell goals read
0 added, removed, resized and moved, with 15 nets routed again. Equivalence proved all 7,825
registers, 71 outputs and 2,300 macro inputs against the synthesis of the patched RTL, and the
comparison with the patched RTL itself proved 7,668 registers' next states and found no difference in
64 random runs of 20,000 cycles for the rest, as sign-off's note says.

.. table:: Release 1.4 (run 34) against release 1.3 (run 30)

   ===================================  ======================  ======================
   figure                               release 1.3, run 30     release 1.4, run 34
   ===================================  ======================  ======================
   setup, slow corner                   +0.711 ns               +0.711 ns
   hold, fast corner                    +0.116 ns               +0.116 ns
   hold, slow corner                    +0.358 ns               +0.358 ns
   clock latency and skew (signoff)     1.652 ns, 0.214 ns      1.652 ns, 0.214 ns
   clock insertion and skew (own)       1.663 ns, 0.276 ns      1.663 ns, 0.276 ns
   port skew                            0.081 ns                0.081 ns
   symbol port registers, slow, fast    1.590 ns, 0.696 ns      1.590 ns, 0.696 ns
   tree mean, fast                      0.685 ns                0.685 ns
   peak, BCH and standby power          69.36, 12.30, 7.12 mW   69.53, 12.27, 7.08 mW
   static drop                          0.289% (3.47 mV)        0.289% (3.47 mV)
   cells from synthesis                 42,766                  42,935 (patched RTL)
   placed cells, cell area              54,047, 942,425 um2     54,047, 942,425 um2
   timed endpoints                      34,991                  34,996
   coverage, lines and branches         99.4%, 99.3%            99.4%, 99.3%
   mutants, all and control             28 of 30, 16 of 20      28 of 30, 16 of 20
   bench time (Verilator)               15.8 s, six runs        19.6 s, seven runs
   ===================================  ======================  ======================

The patched RTL synthesizes to 42,935 cells, 169 more than release 1.3's. That netlist serves only as
the reference of equivalence, and the layout keeps release 1.3's cells with five spares wired in. The
hold table by endpoint class on run 34's layout and fast parasitics (``make hold-classes``) gives the
same worst slack as release 1.3's in every class. The used spare flop adds two data endpoints and one
reset endpoint (15,519 and 1,535 against 15,517 and 1,534)::

    flop data, scan and gate enables      15519  worst +0.116  under 0.1 ns 0
    asynchronous resets (removal)          1535  worst +0.237  under 0.1 ns 0
    output ports                             78  worst +0.160  under 0.1 ns 0

The spare table of run 34 gives 1,252 spare cells, 1,247 free and 5 used, two cells without function
(the tie cells ``spare_c11_tielow_3`` and ``spare_c11_tiehigh_0``), and largest distances of 142.9 um
on ``clk`` and 139.0 um on ``hclk``. The clock report lists the 89 spare flops of ``clk`` between
1.466 and 1.638 ns, the used one among them, and ``PASS clk insertion 1.663 ns, skew 0.276 ns``.
