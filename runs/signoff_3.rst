Whole sign-off run 8: closure
=============================

Run 8 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=8`` from a clean checkout
of commit 050db3d. Every stage was rebuilt from synthesis to GDS with eight threads, then the
hand-off views and their read-back, the floorplan check, the scan shift simulation and the
four-state reset check, and then the whole ``signoff run`` with ``--record``. It took 68.6 minutes,
51 of them in the sign-off command, whose DRC and LVS ended last. The rebuilt
6_final.def has the sha256 e21a7c63..., the same as the database of run 7 after its pin fix, and
``strmcmp`` found the GDS equal to the one that the kit's deck checked (runs/extra_rules.rst).

The verdict and one line a check, from the run's log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  bench        9 of 9 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  crossings    7 of 7 items passed, 304 s
    PASS  parasitics   3 of 3 items passed, 393 s
    PASS  electrical   19 of 19 items passed, 394 s
    PASS  placement    3 of 3 items passed, 410 s
    PASS  slack        36 of 36 items passed, 418 s
    PASS  antenna      1 of 1 items passed, 429 s
    PASS  corners      12 of 12 items passed, 433 s
    PASS  coverage     3 of 3 items passed, 478 s
    PASS  constrained  19 of 19 items passed, 577 s
    PASS  clocks       16 of 16 items passed, 577 s
    PASS  exceptions   3 of 3 items passed, 577 s
    PASS  sdc          21 of 21 items passed, 578 s
    PASS  grid         7 of 7 items passed, 702 s
    PASS  gatesim      10 of 10 items passed, 716 s
    PASS  macros       11 of 11 items passed, 1466 s
    PASS  power        4 of 4 items passed, 1893 s
    PASS  routing      6 of 6 items passed, 2198 s
    PASS  mutants      2 of 2 items passed, 2244 s
    PASS  ir           2 of 2 items passed, 2574 s
    PASS  rtl          7 of 7 items passed, 2636 s
    PASS  drc          3 of 3 items passed, 3031 s
    PASS  lvs          11 of 11 items passed, 3060 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       12 of 12 items passed, 142 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmcc_top: 30 passed; not applicable: frozen, rebuilt, levels, record

``frozen`` and ``rebuilt`` have nothing to judge (no ECO freezes the design, and no view is
committed). The record check wrote runs/signoff.csv in this run, so it compared nothing; later runs
are held within 2% of these figures. The project's own checks passed before the command ran::

    PASS clk   insertion 1.710 ns (limit 2.70), skew 0.311 ns (limit 0.60), slow corner, wires extracted
    PASS hclk  insertion 0.756 ns (limit 2.70), skew 0.037 ns (limit 0.60), slow corner, wires extracted
    PASS clock pins 7812 of 7812 register clock pins on clk or hclk
    HANDOFF PASS
    PASS scan_chains            9 chains of 916 916 915 916 916 916 915 916 478 flops
    SCAN PASS: 9 chains, 2829 shift cycles
    XCHECK PASS: 457 clk and 254 hclk samples, 27 reads, no X or Z

.. table:: Main figures of run 8 (report.json)

   ==============================================  =====================================
   figure                                          value
   ==============================================  =====================================
   setup slack, func, slow / typical / fast        +0.684 / +1.213 / +1.518 ns
   hold slack, func, fast / typical / slow         +0.088 / +0.182 / +0.306 ns
   setup and hold slack, scan_shift                +9.957 ns, +0.088 ns (fast)
   clock latency (mean arrival), skew, port skew   1.684 ns, 0.207 ns, 0.122 ns
   static drop, power (typical corner)             0.259% (3.11 mV), 61.5 mW
   cells from synthesis, registers                 43,065, 7,804
   cell area, utilisation, wire length             921,775 um2, 56.5%, 3,188,018 um
   die, aspect                                     2,870.40 x 2,822.40 um (8,101,417 um2), 1.017
   coverage, lines and branches                    99.3%, 99.2%
   mutants caught, all and control                 90% (27 of 30), 80% (16 of 20)
   bench in Verilator, all five runs               22.0 s
   stall share, cycles an iteration                1.081%, 13,322
   decode and BCH, next codeword's arrival         279,430 and 2,946,494 cycles
   ==============================================  =====================================

Compared with run 5, setup and the clock figures are unchanged. Hold at the fast corner is +0.088 ns
against +0.029 ns; the layout was routed again in run 7, and the cause of that difference was not
traced. The drop rose from 0.04% to
0.26% with the supply pins at the strap ends (runs/supply.rst), and coverage and mutants rose with
the new directed tests.
