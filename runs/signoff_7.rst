Whole sign-off run 30: release 1.3 with the trimmed clock balance
=================================================================

Run 30 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=8`` from a clean checkout
of commit b255abf, the flow of run 27 with the trim rounds of the clock balance (runs/spares.rst,
Run 29). Every stage was rebuilt from synthesis to GDS with eight threads, then the hand-off views
with the spare table and their read-back, the project's own checks, the whole ``signoff run`` with
``--record``, the standby and BCH power windows with their goals and the port latency goal. The
whole command took 36.7 minutes and ended with exit 0. Up to the route the layout is run 27's. The
final stage kept two balance rounds and one trim round, as in run 29, and its 6_final.def is the
same file as run 29's (sha256 34107b4fd3fd58fc...).

The verdict and one line a check, from the run's log::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  bench        10 of 10 items passed, 132 s
    PASS  crossings    7 of 7 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  parasitics   3 of 3 items passed, 193 s
    PASS  placement    3 of 3 items passed, 193 s
    PASS  electrical   19 of 19 items passed, 194 s
    PASS  slack        36 of 36 items passed, 197 s
    PASS  corners      12 of 12 items passed, 203 s
    PASS  grid         7 of 7 items passed, 218 s
    PASS  antenna      1 of 1 items passed, 224 s
    PASS  coverage     3 of 3 items passed, 272 s
    PASS  constrained  19 of 19 items passed, 318 s
    PASS  clocks       16 of 16 items passed, 318 s
    PASS  exceptions   3 of 3 items passed, 319 s
    PASS  sdc          21 of 21 items passed, 319 s
    PASS  macros       11 of 11 items passed, 384 s
    PASS  gatesim      12 of 12 items passed, 578 s
    PASS  power        4 of 4 items passed, 850 s
    PASS  routing      6 of 6 items passed, 976 s
    PASS  ir           2 of 2 items passed, 1207 s
    PASS  rtl          7 of 7 items passed, 1222 s
    PASS  mutants      2 of 2 items passed, 1306 s
    PASS  lvs          11 of 11 items passed, 1321 s
    PASS  drc          3 of 3 items passed, 1326 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       13 of 13 items passed, 89 s
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmcc_top: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's own checks in the same run::

    PASS scan_chains            9 chains of 918 919 918 918 918 919 918 918 478 flops, 8 on clk and 1 on hclk
    SCAN PASS: 9 chains, 2838 shift cycles
    XCHECK PASS: 457 clk and 254 hclk samples, 27 reads, no X or Z
    view tmcc_top_spares.csv, 89 lines, 0 clusters differ from the database
    SPARES PASS
    HANDOFF PASS
    power goal PASS: 7.12 mW in tmcc_top_standby, at most 8.00 mW
    power goal PASS: 12.30 mW in tmcc_top_bch, at most 30.80 mW
    PASS slow_1p08V_125C symbols  mean 1.590 ns, +0.002 ns from 1.588 (at most 0.010)
    PASS fast_1p32V_m40C symbols  mean 0.696 ns, +0.005 ns from 0.691 (at most 0.010)
    PASS fast_1p32V_m40C tree     mean 0.685 ns, -0.006 ns from 0.691 (at most 0.010)
    port latency PASS

and every one of the nine runs of the port comparison with release 1.1's RTL passed (``PORT COMPARE
PASS``). The peak, from the main run, is 69.36 mW against 83.8 mW. Every unit of the power breakdown
equals run 27's to 0.01 mW in all three windows (runs/power.rst).

.. table:: Run 30 against runs 18 (release 1.2) and 27

   =========================================  ==================  ==================  ==================
   figure                                     run 18              run 27              run 30
   =========================================  ==================  ==================  ==================
   setup slack, slow (ns)                     +0.663              +0.711              +0.711
   hold slack, fast (ns)                      +0.044              +0.116              +0.116
   clock latency at the reference (ns, slow)  1.771               1.652               1.652
   clock skew over registers (ns)             0.176               0.200               0.214
   port skew (ns)                             0.100               0.063               0.081
   clock insertion, flops and SRAMs (ns)      1.789, skew 0.258   1.656, skew 0.268   1.663, skew 0.276
   symbol port registers, slow / fast (ns)    1.590 / 0.712       1.562 / 0.686       1.590 / 0.696
   tree mean, fast (ns)                       0.741               0.685               0.685
   cells from synthesis                       42,766              42,766              42,766
   placed cells                               52,134              54,044              54,047
   cell area (um2)                            922,388             942,398             942,425
   utilisation (%)                            56.5                56.8                56.8
   wire length (um)                           3,240,937           3,260,577           3,260,598
   peak power (mW)                            68.86               69.36               69.36
   IR drop on VDD at the peak                 0.29% (3.42 mV)     0.29% (3.47 mV)     0.29% (3.47 mV)
   standby power (mW)                         6.60                7.12                7.12
   BCH window power (mW)                      11.83               12.30               12.30
   mutants caught                             28 of 30, 16 of 20  28 of 30, 16 of 20  28 of 30, 16 of 20
   lines and branches covered (%)             99.4, 99.3          99.4, 99.3          99.4, 99.3
   =========================================  ==================  ==================  ==================

The trim round put the symbol registers 0.028 ns later at the slow corner and 0.010 ns later at the
fast corner. Their latest register is now the latest ``clk`` flop (1.626 ns slow), which raises the
skew over registers by 0.014 ns and the port skew by 0.018 ns, far inside their limits.

The worst paths of sign-off's slack check, from its reports of the functional mode::

    setup, slow:  0.7105  hresetn -> u_regfile.u_reset_crossing.u_fabric_reset_sync.stage1
    setup, slow:  0.7462  u_frame_sync.u_correlator.x_u_im[0][1] -> u_frame_sync.u_correlator.metric[7][15]
    setup, slow:  0.7709  u_frame_sync.u_correlator.x_u_im[0][1] -> u_frame_sync.u_correlator.metric[3][15]
    hold, fast:   0.1162  hwdata[16] -> u_regfile.u_config.u_pilot_field.g_lane[2].stored[0]
    hold, fast:   0.1167  hwdata[24] -> u_regfile.u_config.u_sync_word.g_lane[3].stored[0]
    hold, fast:   0.1178  u_frame_sync.u_correlator.older_i[20][6] -> u_frame_sync.u_correlator.first_re[1][12]

The worst setup path is the fabric reset into its synchroniser, bounded by the crossing's maximum
delay, and the correlator's butterfly follows. The worst hold paths are AHB write data into the
register file and the correlator's shift registers. The table below is ``make hold-classes``
(flow/hold_classes.tcl) on sign-off's layout and fast-corner parasitics of this run. It counts the
same endpoints in the same classes as the tables of runs 18 and 27 (signoff_6.rst), and its worst
flop-data slack equals sign-off's hold slack.

.. table:: Worst fast-corner hold by endpoint class, run 30 (ns)

   ===================================  =====  ===========  ============
   endpoint class                       count  worst        under 0.1 ns
   ===================================  =====  ===========  ============
   ``A_DIN`` of the check-state macros  256    +0.202       0
   ``A_DIN`` of the posterior macros    192    +0.194       0
   SRAM address, enable and mask        290    +0.219       0
   symbol buffer SRAM pins              137    +0.216       0
   flop data, scan and gate enables     15517  +0.116       0
   asynchronous resets (removal)        1534   +0.237       0
   output ports                         78     +0.160       0
   ===================================  =====  ===========  ============

The project's clock report on the final database, with extracted wires::

    clk   flop   7346 pins  insertion 1.520 to 1.663 ns
    clk   spare    89 pins  insertion 1.466 to 1.638 ns
    clk   sram      8 pins  insertion 1.388 to 1.498 ns
    PASS clk   insertion 1.663 ns (limit 2.70), skew 0.276 ns (limit 0.60), slow corner, wires extracted
    hclk  flop    478 pins  insertion 0.812 to 0.867 ns
    hclk  spare     6 pins  insertion 0.812 to 0.848 ns
    PASS hclk  insertion 0.867 ns (limit 2.70), skew 0.055 ns (limit 0.60), slow corner, wires extracted

The spare table's summary (``make spare-table``)::

    clusters 89: clk 83, hclk 6
    spare cells 1252, free 1252, used 0
    largest distance clk 142.93 um, from u_ldpc.gen_post_read\[0\].part\[26\]$_DFF_P_ to spare_c51, over 7346 flops
    largest distance hclk 139.00 um, from u_regfile.u_status.decode_result\[12\]$_DFF_PN0_ to spare_c87, over 478 flops

The spare cells are 2.3% of the placed cells (1,252 of 54,047), and 3.1% with their 447 tie cells.
