Whole sign-off run 18: release 1.2 with clock gating
====================================================

Run 18 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=8`` from a clean checkout
of commit 0c0469d, the RTL and flow of release 1.2. Every stage was rebuilt from synthesis to GDS
with eight threads, then the hand-off views and their read-back, the project's own checks (floorplan,
scan shift, four-state reset check and the port comparison with release 1.1's RTL), the whole
``signoff run`` with ``--record``, and the standby and BCH power windows with their goals. It took
52.3 minutes. The rebuilt 6_final.def has the sha256 4997a68965a92f89..., the layout of run 17.

The verdict and one line a check, from the run's log::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  placement    3 of 3 items passed, 161 s
    PASS  bench        10 of 10 items passed, 166 s
    PASS  crossings    7 of 7 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  grid         7 of 7 items passed, 199 s
    PASS  antenna      1 of 1 items passed, 200 s
    PASS  parasitics   3 of 3 items passed, 232 s
    PASS  electrical   19 of 19 items passed, 232 s
    PASS  slack        36 of 36 items passed, 235 s
    PASS  corners      12 of 12 items passed, 238 s
    PASS  macros       11 of 11 items passed, 304 s
    PASS  coverage     3 of 3 items passed, 306 s
    PASS  constrained  19 of 19 items passed, 389 s
    PASS  clocks       16 of 16 items passed, 389 s
    PASS  exceptions   3 of 3 items passed, 389 s
    PASS  sdc          21 of 21 items passed, 390 s
    PASS  gatesim      12 of 12 items passed, 786 s
    PASS  power        4 of 4 items passed, 962 s
    PASS  routing      6 of 6 items passed, 1392 s
    PASS  mutants      2 of 2 items passed, 1578 s
    PASS  ir           2 of 2 items passed, 1633 s
    PASS  rtl          7 of 7 items passed, 1852 s
    PASS  drc          3 of 3 items passed, 1869 s
    PASS  lvs          11 of 11 items passed, 1909 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       12 of 12 items passed, 117 s
    SIGNOFF PASS tmcc_top: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  power        4 of 4 items passed, 248 s

The project's own checks in the same run::

    PASS clk   insertion 1.789 ns (limit 2.70), skew 0.258 ns (limit 0.60), slow corner, wires extracted
    PASS hclk  insertion 0.724 ns (limit 2.70), skew 0.025 ns (limit 0.60), slow corner, wires extracted
    HANDOFF PASS
    SCAN PASS: 9 chains, 2838 shift cycles
    XCHECK PASS: 457 clk and 254 hclk samples, 27 reads, no X or Z
    tmcc_gating_tb +test=early_crossing +seed=9: PORT COMPARE PASS: 188097 samples equal (exit 0)
    power goal PASS: 6.60 mW in tmcc_top_standby, at most 8.00 mW
    power goal PASS: 11.83 mW in tmcc_top_bch, at most 30.80 mW

Every one of the nine runs of the port comparison passed. The figures that moved against release 1.1
(run 10):

.. table:: Run 18 against run 10

   =========================================  ==================  ==================
   figure                                     run 10              run 18
   =========================================  ==================  ==================
   setup slack, slow (ns)                     +0.684              +0.663
   hold slack, fast (ns)                      +0.088              +0.044
   clock latency at the reference (ns, slow)  1.684               1.771
   clock skew over registers (ns)             0.207               0.176
   port skew (ns)                             0.122               0.100
   cells from synthesis                       43,065              42,766
   placed cells                               52,042              52,134
   cell area (um2)                            921,775             922,388
   wire length (um)                           3,188,020           3,240,937
   peak power (mW)                            83.76               68.86
   IR drop on VDD at the peak                 0.34%               0.29% (3.42 mV)
   standby power (mW)                         26.54               6.60
   BCH window power (mW)                      30.82               11.83
   mutants caught                             27 of 30, 16 of 20  28 of 30, 16 of 20
   lines and branches covered (%)             99.3, 99.2          99.4, 99.3
   =========================================  ==================  ==================

The worst paths of sign-off's slack check, from its reports of the functional mode::

    setup, slow:  0.6627  u_frame_sync.u_correlator.x_u_re[2][0] -> u_frame_sync.u_correlator.metric[3][15]
    setup, slow:  0.6734  u_frame_sync.u_correlator.x_u_re[2][0] -> u_frame_sync.u_correlator.metric[3][14]
    hold, fast:   0.0437  u_ldpc.gen_lane[12].u_lane.final_state[11] -> u_ldpc.u_check3.u_macro
    hold, fast:   0.0438  u_ldpc.gen_lane[10].u_lane.final_state[9] -> u_ldpc.u_check1.u_macro
    hold, fast:   0.0471  u_ldpc.write_word[28] -> u_ldpc.u_post0.u_macro

The worst setup path is the correlator's butterfly into a metric register, as in release 1.1, now
behind the metric gate. The worst hold paths run from the lanes' check-state and write registers
into the SRAM data pins, which bound hold in release 1.1 too (the note on HOLD_SLACK_MARGIN in
flow/config.mk).
Hold at the fast corner is half of release 1.1's. The flow repairs hold to a margin of 0.15 ns on
estimated wires and repairs again on extracted wires below 0.03 ns (flow/config.mk), and sign-off's
own extraction reads 0.044 ns. Cells from synthesis fell by 299 although the gates added logic, since
1,232 tie cells at the SRAM pins are now shared, which placement counts and synthesis does not.
