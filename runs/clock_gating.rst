Layouts of the clock gating
===========================

Release 1.2 gates the clocks of idle units (doc/specification.rst, Clock gating and power). Each
layout below was built with ``make final NUM_CORES=8`` from synthesis, so the figures of the flow
are the router's and the final report's, at the slow corner unless a line says otherwise. Runs 14
and 16 were trials whose settings were not committed.

Run 12: gates in series
-----------------------

The first layout (commit 0a19ee1, with the scan-enable fix 8c53631) put each unit's new root gate in
front of the unit's older gates. The project's clock report at the tree stage stopped the flow::

    clk   flop   7346 pins  insertion 2.286 to 2.764 ns  (earliest u_ldpc.gen_lane[11].u_lane.queue[1][4]$_DFF_P_/CLK, latest u_output.ews_flag$_DFFE_PP0P_/CLK)
    FAIL clk   insertion 2.764 ns (limit 2.70), skew 0.498 ns (limit 0.60), slow corner, wires estimated from placement

The tree builder gave a latency of 1.96 to 2.19 ns, against 1.59 to 1.86 ns in release 1.1, and
found that clk reached a clock gate 1.63 ns before its last register (0.98 ns in release 1.1). The
lane registers passed the decoder's root gate, four buffer levels, a lane gate and three more levels,
and the tree builder delayed every other branch to match. Built on past the tree stage, the routed
layout read 2.035 ns and 0.366 ns of skew with extracted wires, setup +0.704 ns and hold +0.134 ns
at the fast corner, and the standby window's power check gave 5.11 mW.

The fix put every older gate back on the free clock with an enable that is low while its unit's
root gate is closed, so that no register lies behind two gates (commits 21ffb99 to 884f865).

Run 13: one gate a path, a short at C1
--------------------------------------

The tree's latency fell to 1.65 to 1.94 ns. Detailed routing ended with one violation that four
rounds of repair did not remove, and extraction then refused the layout::

    Violations left: 1 Short on Metal2.
      1 at ( 637.34 827.67 ) - ( 637.54 827.72 ): more nets than tracks
    [WARNING RCX-0572] Net net160 touches metal of another net.
    [WARNING RCX-0572] Net net163 touches metal of another net.
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

Both nets were tie-low nets of C1's BIST address pins 2 and 5, which lie 0.51 um apart on the
macro's east edge. The flow gives every tied pin its own tie cell, 209 at each check-state macro and
1,417 at all eight, and the tie cell of pin 2 stood behind that of pin 5, with a repair inverter
below them. In run 14 a free site on either side of each tie cell in every legalisation moved the
cells by one site, and the same short came back at the same place.

Run 15: shared tie cells
------------------------

Neighbouring tied pins of one macro and one value now share a tie cell, eight pins at most, the
library's fanout limit (flow/macro_ties.tcl, commit 89d2808). The floorplan removed 1,232 tie cells,
and the route ended with no violation. Setup was +0.645 ns, hold +0.088 ns at the fast corner, and
the clock report read 2.629 ns at the tree stage and 1.852 ns with extracted wires.

The symbol port registers then came out at 1.624 to 1.709 ns (mean 1.653) at the slow corner and
0.722 to 0.750 ns at the fast corner, against the 1.588 ns and 0.691 ns that the front end's tree
is balanced to (doc/integration.rst). The whole tree's mean was 1.724 ns, against 1.588 ns in
release 1.1, because most registers now sit behind a gate.

Runs 16 and 17: symbol port registers ahead of the tree
-------------------------------------------------------

flow/cts_pre.tcl gives the 21 symbol port registers' clock pins a latency of their own, which the
tree builder builds as skew. An offset of -0.13 ns (run 16) put them at a mean of 1.515 ns, too
early, in a tree whose mean was 1.628 ns. An offset of -0.06 ns (run 17, commit b67c4bb) gave:

.. table:: Clock arrival at the symbol port registers (ns, mean of early and late, extracted wires)

   ===================  ===========  ========================  ========================
   layout               tree mean    symbols, slow             symbols, fast
   ===================  ===========  ========================  ========================
   release 1.1          1.588        1.550 / 1.588 / 1.600     0.677 / 0.697 / 0.702
   run 15               1.724        1.624 / 1.653 / 1.709     0.722 / 0.735 / 0.750
   run 16 (-0.13 ns)    1.628        1.489 / 1.515 / 1.535     0.661 / 0.670 / 0.678
   run 17 (-0.06 ns)    1.652        1.563 / 1.590 / 1.609     0.700 / 0.712 / 0.720
   ===================  ===========  ========================  ========================

At the slow corner the registers are back within 0.025 ns of 1.588 ns. At the fast corner their mean
is 0.021 ns later than release 1.1's, because one offset cannot match both corners' scaling, which
takes 0.021 ns from the hold margin of the front end's symbol paths.

Run 17's clock report with extracted wires, and its gated branches (excerpt)::

    PASS clk   insertion 1.789 ns (limit 2.70), skew 0.258 ns (limit 0.60), slow corner, wires extracted

Run 15's table of gated branches with extracted wires shows every branch within 0.12 ns, for
example::

      996  1.713 to 1.832  0.119  u_ldpc.u_gate_decode
      482  1.758 to 1.819  0.061  u_frame_sync.u_correlator.u_metric_gate
      540  1.728 to 1.773  0.045  u_frame_sync.u_correlator.u_older_gate
      298  1.724 to 1.759  0.035  u_derotator.u_field_gate
      159  1.700 to 1.780  0.080  u_symbol_buffer.u_buffer_gate
      160  1.764 to 1.777  0.013  u_bch.u_root_gate
       74  1.736 to 1.797  0.061  u_output.u_root_gate

Enables of the new gates
------------------------

The worst setup path into each new gate's enable, on run 15's final netlist with its extracted
wires at the slow corner, read with OpenSTA outside the flow:

.. table:: Worst path into each gate's enable (run 15)

   ============================================  ==========  ======================================
   gate                                          slack (ns)  from
   ============================================  ==========  ======================================
   ``u_frame_sync.u_correlator.u_older_gate``    8.103       ``u_frame_sync.index[12]``
   ``u_frame_sync.u_correlator.u_metric_gate``   7.920       ``u_frame_sync.index[12]``
   ``u_frame_sync.u_correlator.u_segment_gate``  7.576       ``u_frame_sync.index[12]``
   ``u_frame_sync.u_correlator.u_result_gate``   9.557       ``u_frame_sync.u_correlator.stage[8]``
   ``u_frame_sync.u_correlator.u_window_gate``   9.203       ``u_frame_sync.sample_valid``
   ``u_derotator.u_field_gate``                  7.608       ``u_frame_sync.lock_lost``
   ``u_derotator.u_step_gate``                   9.670       ``u_derotator.rotate_valid``
   ``u_derotator.u_phase_gate``                  8.891       ``u_frame_sync.seed_valid``
   ``u_symbol_buffer.u_buffer_gate``             6.664       ``u_symbol_buffer.word_valid``
   ``u_symbol_buffer.u_read_gate``               9.296       ``u_symbol_buffer.read_issued``
   ``u_symbol_buffer.u_word_gate``               9.075       ``u_symbol_buffer.read_landed``
   ``u_ldpc.u_gate_decode``                      8.449       ``u_symbol_buffer.load_done``
   ``u_bch.u_root_gate``                         8.831       ``u_ldpc.done``
   ``u_output.u_root_gate``                      7.757       ``u_bch.cut``
   ============================================  ==========  ======================================

The lowest is 6.7 ns, so no enable comes near its gate's earlier clock edge. Sign-off's slack check
times every gate's enable as a gating check in every mode and corner (runs/signoff_5.rst).
