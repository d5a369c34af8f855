Clock tree insertion delay
==========================

The first clock tree (run 3) was built with the tree builder's buffer distance forced to 100 um and
eight sinks a cluster. The project's clock report (flow/clock_report.tcl, slow corner, extracted
wires) read:

.. code-block:: text

   clk   flop  insertion 2.70 to 3.16 ns, skew 0.464 ns

against a limit of 2.7 ns to every flop and SRAM clock pin. The trunk from the clock pin at the
middle of the south edge to the north row had 23 to 29 buffer levels, because the forced distance
put a buffer every 100 um along a path of up to 2.8 mm, and every level added its own delay.

The buffer distance was taken out, so that the tree builder sizes the trunk buffers for the wire
itself. The cluster size stays at 8, the library's fanout limit, and the skew bound is passed to the
builder with its other options. Hold into the SRAM data pins needed a margin of 0.15 ns, since 0.1 ns
repaired on estimated wires left 0.02 ns once extracted at the fast corner.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 3
     - run 5
   * - clk insertion (ns)
     - 2.70 to 3.16
     - 1.71 at most
   * - clk skew (ns)
     - 0.464
     - 0.316
   * - hclk insertion (ns)
     - \-
     - 0.757
   * - setup WNS after the tree (ns)
     - +0.55
     - +0.65
