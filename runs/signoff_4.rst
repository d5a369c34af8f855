Whole sign-off run 10: power in operation
=========================================

Run 10 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=8`` from a clean checkout
of commit 9a84e45. It is the first run with the bench run ``operation`` and with the sign-off power
measured at its peak window, so that ``ir`` judges the drop at the highest power of operation. Every
stage was rebuilt from synthesis to GDS with eight threads, then the hand-off views and their
read-back, the project's own checks, the whole ``signoff run`` with ``--record``, and the standby and
BCH power windows with ``--only power`` (``make power-windows``). It took 72.3 minutes. The rebuilt
6_final.def has the sha256 e21a7c63..., the same as in runs 8 and 9, so the layout is release 1.0's.

The verdict and one line a check, from the run's log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  bench        10 of 10 items passed, 89 s
    PASS  crossings    7 of 7 items passed, 297 s
    PASS  electrical   19 of 19 items passed, 373 s
    PASS  parasitics   3 of 3 items passed, 374 s
    PASS  slack        36 of 36 items passed, 384 s
    PASS  antenna      1 of 1 items passed, 415 s
    PASS  grid         7 of 7 items passed, 415 s
    PASS  corners      12 of 12 items passed, 415 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  placement    3 of 3 items passed, 426 s
    PASS  coverage     3 of 3 items passed, 433 s
    PASS  constrained  19 of 19 items passed, 610 s
    PASS  clocks       16 of 16 items passed, 610 s
    PASS  exceptions   3 of 3 items passed, 610 s
    PASS  sdc          21 of 21 items passed, 611 s
    PASS  gatesim      12 of 12 items passed, 1001 s
    PASS  macros       11 of 11 items passed, 1067 s
    PASS  routing      6 of 6 items passed, 1755 s
    PASS  power        4 of 4 items passed, 1785 s
    PASS  ir           2 of 2 items passed, 2360 s
    PASS  mutants      2 of 2 items passed, 2393 s
    PASS  rtl          7 of 7 items passed, 2445 s
    PASS  lvs          11 of 11 items passed, 2793 s
    PASS  drc          3 of 3 items passed, 2809 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       12 of 12 items passed, 122 s
    N/A   record       29 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tmcc_top: 30 passed; not applicable: frozen, rebuilt, levels, record

``frozen`` and ``rebuilt`` have nothing to judge. The record check wrote runs/signoff.csv in this run,
so it compared nothing. The two power windows ended with::

    PASS  power        4 of 4 items passed, 306 s
    figures: power_mw=26.538
    SIGNOFF PARTIAL tmcc_top_standby (not signed off): 1 passed; not run: ...
    PASS  power        4 of 4 items passed, 347 s
    figures: power_mw=30.823
    SIGNOFF PARTIAL tmcc_top_bch (not signed off): 1 passed; not run: ...

The project's own checks passed before the command ran::

    PASS clk   insertion 1.710 ns (limit 2.70), skew 0.311 ns (limit 0.60), slow corner, wires extracted
    PASS hclk  insertion 0.756 ns (limit 2.70), skew 0.037 ns (limit 0.60), slow corner, wires extracted
    PASS clock pins 7812 of 7812 register clock pins on clk or hclk
    HANDOFF PASS
    PASS scan_chains            9 chains of 916 916 915 916 916 916 915 916 478 flops
    SCAN PASS: 9 chains, 2829 shift cycles
    XCHECK PASS: 457 clk and 254 hclk samples, 27 reads, no X or Z

.. table:: Figures of run 10 that differ from run 8 (report.json)

   ===============================================  ==========================  ==========================
   figure                                           run 8 (1.0)                 run 10
   ===============================================  ==========================  ==========================
   power window                                     workload decoder window     operation peak window
   power (typical corner)                           61.5 mW                     83.8 mW
   macro, sequential, combinational, clock power    33.7, 16.1, 4.0, 7.8 mW     43.8, 21.3, 10.2, 8.5 mW
   static drop, VDD                                 0.259% (3.11 mV)            0.340% (4.08 mV)
   bench in Verilator                               22.0 s, five runs           25.7 s, six runs
   ===============================================  ==========================  ==========================

Every other figure of report.json is equal to run 8's (setup +0.684 ns slow, hold +0.088 ns fast,
clock latency 1.684 ns, skew 0.207 ns, 43,065 cells, cell area 921,775 um2, coverage 99.3% and
99.2%, mutants 27 of 30 and 16 of 20 with the same seven survivors). The standby and BCH windows and
the breakdown by unit and class are in runs/power.rst.
