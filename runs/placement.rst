Placement on the planned floorplan
==================================

Run 2 placed the design on the 2.85 x 2.80 mm core of the plan, with scan flops swapped in after the
floorplan (7,802 flops) and stitched by location after global placement into eight chains of 915 or
916 flops on clk and one of 478 on hclk. The read registers of the SRAMs were moved next to their
pins (452 flops). Utilisation came to 56.1% against the planned start of 54%, because the logic is
larger than planned (runs/synthesis.rst).

Timing met at the slow corner with ideal clocks, 5% OCV and 0.33 ns uncertainty.

.. list-table:: Worst paths after placement
   :header-rows: 1

   * - path
     - slack (ns)
     - cause
   * - u_derotator.phase[19] and [18]
     - +0.72
     - phase accumulator, two cycles a symbol with the sine table and multiply
   * - u_frame_sync.u_correlator.metric[7][15]
     - +0.86
     - correlator butterfly to metric
   * - u_ldpc.gen_post_read[0].part[*]
     - +0.96
     - SRAM clock-to-output of 9.45 ns with derate, then the scan flop's setup
   * - hresetn to its clk synchroniser
     - +1.24
     - 9 ns input budget and wire

Hold was -0.47 ns before the clock tree, at the posterior macros' data inputs, which have a hold
requirement of about 1 ns. The flow's own checks passed: constraints match objects in both modes
with no unconstrained endpoint, and the floorplan check found every macro at its planned place and
orientation and every used SRAM signal pin within 20 um of a row.
