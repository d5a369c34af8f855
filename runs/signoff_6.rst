Whole sign-off run 27: release 1.3 with spare cells
===================================================

Run 27 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=8`` from a clean checkout
of commit 8807aa6, the RTL of release 1.2 with the spare clusters, the timing repair and the clock
balance of release 1.3. Every stage was rebuilt from synthesis to GDS with eight threads, then the
hand-off views with the spare table and their read-back, the project's own checks, the whole
``signoff run`` with ``--record``, the standby and BCH power windows with their goals and the port
latency goal. The main sign-off run gave its verdict 62 minutes after the start. The rebuilt
6_final.def has the sha256 d478ba3c9ec2f5df.... Up to the route it is run 23's layout again, and the
clock balance kept two rounds (run 26 took three).

The verdict and one line a check, from the run's log::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  crossings    7 of 7 items passed, 279 s
    PASS  placement    3 of 3 items passed, 289 s
    PASS  coverage     3 of 3 items passed, 293 s
    PASS  grid         7 of 7 items passed, 445 s
    PASS  bench        10 of 10 items passed, 563 s
    PASS  electrical   19 of 19 items passed, 567 s
    PASS  parasitics   3 of 3 items passed, 568 s
    PASS  slack        36 of 36 items passed, 574 s
    PASS  corners      12 of 12 items passed, 576 s
    PASS  antenna      1 of 1 items passed, 658 s
    PASS  gatesim      12 of 12 items passed, 1157 s
    PASS  constrained  19 of 19 items passed, 1236 s
    PASS  exceptions   3 of 3 items passed, 1236 s
    PASS  clocks       16 of 16 items passed, 1237 s
    PASS  sdc          21 of 21 items passed, 1287 s
    PASS  macros       11 of 11 items passed, 1473 s
    PASS  power        4 of 4 items passed, 1690 s
    PASS  routing      6 of 6 items passed, 1936 s
    PASS  ir           2 of 2 items passed, 2258 s
    PASS  mutants      2 of 2 items passed, 2410 s
    PASS  rtl          7 of 7 items passed, 2410 s
    PASS  drc          3 of 3 items passed, 2551 s
    PASS  lvs          11 of 11 items passed, 2551 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       13 of 13 items passed, 123 s
    SIGNOFF PASS tmcc_top: 30 passed; not applicable: frozen, rebuilt, levels, record

The goals include the two of release 1.3 in signoff/tmcc_top.toml, hold at least 0.088 ns and setup
at least 0.6 ns. The planted faults include the spare table's (a spare cell removed). The project's
own checks in the same run::

    PASS scan_chains            9 chains of 918 919 918 918 918 919 918 918 478 flops, 8 on clk and 1 on hclk
    SCAN PASS: 9 chains, 2838 shift cycles
    XCHECK PASS: 457 clk and 254 hclk samples, 27 reads, no X or Z
    view tmcc_top_spares.csv, 89 lines, 0 clusters differ from the database
    SPARES PASS
    HANDOFF PASS
    FAIL slow_1p08V_125C symbols  mean 1.562 ns, -0.026 ns from 1.588 (at most 0.010)
    PASS fast_1p32V_m40C symbols  mean 0.686 ns, -0.005 ns from 0.691 (at most 0.010)
    PASS fast_1p32V_m40C tree     mean 0.685 ns, -0.006 ns from 0.691 (at most 0.010)

and every one of the nine runs of the port comparison passed.

The power windows and goals::

    power goal PASS: 7.12 mW in tmcc_top_standby, at most 8.00 mW
    power goal PASS: 12.30 mW in tmcc_top_bch, at most 30.80 mW

The peak, from the main run, is 69.36 mW against 83.8 mW. The spares add 0.50 mW at the peak,
0.52 mW in standby and 0.47 mW in the BCH window against run 18, with the root and branch cells of
the clock balance and the other differences of the layout (runs/power.rst).

.. table:: Run 27 against run 18 (release 1.2)

   =========================================  ==================  ==================
   figure                                     run 18              run 27
   =========================================  ==================  ==================
   setup slack, slow (ns)                     +0.663              +0.711
   hold slack, fast (ns)                      +0.044              +0.116
   clock latency at the reference (ns, slow)  1.771               1.652
   clock skew over registers (ns)             0.176               0.200
   port skew (ns)                             0.100               0.063
   clock insertion, flops and SRAMs (ns)      1.789, skew 0.258   1.656, skew 0.268
   cells from synthesis                       42,766              42,766
   placed cells                               52,134              54,044
   cell area (um2)                            922,388             942,398
   utilisation (%)                            56.5                56.8
   wire length (um)                           3,240,937           3,260,577
   peak power (mW)                            68.86               69.36
   IR drop on VDD at the peak                 0.29% (3.42 mV)     0.29% (3.47 mV)
   standby power (mW)                         6.60                7.12
   BCH window power (mW)                      11.83               12.30
   mutants caught                             28 of 30, 16 of 20  28 of 30, 16 of 20
   lines and branches covered (%)             99.4, 99.3          99.4, 99.3
   =========================================  ==================  ==================

The worst paths of sign-off's slack check, from its reports of the functional mode::

    setup, slow:  0.7105  hresetn -> u_regfile.u_reset_crossing.u_fabric_reset_sync.stage1
    setup, slow:  0.7462  u_frame_sync.u_correlator.x_u_im[0][1] -> u_frame_sync.u_correlator.metric[7][15]
    hold, fast:   0.1162  hwdata[16] -> u_regfile.u_config.u_pilot_field.g_lane[2].stored[0]
    hold, fast:   0.1167  hwdata[24] -> u_regfile.u_config.u_sync_word.g_lane[3].stored[0]
    hold, fast:   0.1205  scan_in[1] -> u_frame_sync.u_correlator.older_q[15][1]

The worst setup path is the fabric reset into its synchroniser, bounded by the crossing's maximum
delay, and the correlator's butterfly follows. The worst hold paths are now AHB write data into the
register file and a scan input, and the SRAM data pins, which bound hold in releases 1.1 and 1.2, have
0.2 ns. The table below was read from sign-off's layout and fast-corner parasitics of runs 18 and 27,
timed as sign-off times them (runs/spares.rst gives the method).

.. table:: Worst fast-corner hold by endpoint class (ns)

   ===================================  =====  ===========  ====================  ===========  ====================
   endpoint class                       count  run 18       under 0.1 ns, run 18  run 27       under 0.1 ns, run 27
   ===================================  =====  ===========  ====================  ===========  ====================
   ``A_DIN`` of the check-state macros  256    +0.044       32                    +0.203       0
   ``A_DIN`` of the posterior macros    192    +0.047       6                     +0.195       0
   SRAM address, enable and mask        290    +0.113       0                     +0.219       0
   symbol buffer SRAM pins              137    +0.113       0                     +0.216       0
   flop data, scan and gate enables     15517  +0.085       1                     +0.116       0
   asynchronous resets (removal)        1534   +0.155       0                     +0.237       0
   output ports                         78     +0.191       0                     +0.160       0
   ===================================  =====  ===========  ====================  ===========  ====================

The project's clock report on the final database, with extracted wires::

    clk   flop   7346 pins  insertion 1.520 to 1.656 ns
    clk   spare    89 pins  insertion 1.466 to 1.638 ns
    clk   sram      8 pins  insertion 1.388 to 1.498 ns
    PASS clk   insertion 1.656 ns (limit 2.70), skew 0.268 ns (limit 0.60), slow corner, wires extracted
    hclk  flop    478 pins  insertion 0.812 to 0.867 ns
    hclk  spare     6 pins  insertion 0.812 to 0.848 ns
    PASS hclk  insertion 0.867 ns (limit 2.70), skew 0.055 ns (limit 0.60), slow corner, wires extracted

The spare table's summary (``make spare-table``)::

    clusters 89: clk 83, hclk 6
    spare cells 1252, free 1252, used 0
    largest distance clk 142.93 um, from u_ldpc.gen_post_read\[0\].part\[26\]$_DFF_P_ to spare_c51, over 7346 flops
    largest distance hclk 139.00 um, from u_regfile.u_status.decode_result\[12\]$_DFF_PN0_ to spare_c87, over 478 flops

The spare cells are 2.3% of the placed cells (1,252 of 54,044), and 3.1% with their tie cells. The
placed cells grew by 1,910 against run 18, of which 1,699 are spare and tie cells, and the cell area
by 20,010 um2 (2.2%).

Not met: the symbol port registers at the slow corner, 0.026 ns before the front end's edge against
a tolerance of 0.010 ns (runs/spares.rst, Runs 24 to 26). The clock balance meets the fast corner, at
which the chip checks the front end's hold, and the tree's mean there.
