Whole sign-off run 5
====================

Run 5 is the whole `signoff run signoff/tmcc_top.toml` on the routed database that the stages of
commit 9ac239f built with eight threads. It took about 40 minutes with `-j 8` and ended in SIGNOFF FAIL
on three items, none of them a fault of the design as judged: the GDS was gone when the decks ran,
because a make call with another thread count rebuilt the final stage during the run (the stage
checksums held the thread count, which commit 07ea930 removed), and the figures were not recorded.
The rebuilt database reproduced the run's flow figures exactly. The checks as the run reported them,
one line each, condensed from build/signoff/full/report.json:

.. code-block:: text

   PASS   lock         2 of 2 items passed, 0 s
   PASS   design       14 of 14 items passed, 5 s
   PASS   bench        11 of 11 items passed, 98 s
   PASS   coverage     3 of 3 items passed, 390 s
   PASS   mutants      2 of 2 items passed, 2094 s
   PASS   gatesim      14 of 14 items passed, 880 s
   PASS   size         2 of 2 items passed, 18 s
   PASS   equiv        6 of 6 items passed, 343 s
   PASS   rtl          7 of 7 items passed, 2253 s
   PASS   structure    7 of 7 items passed, 52 s
   PASS   crossings    7 of 7 items passed, 366 s
   N/A    frozen       0 of 0 items passed, 0 s
   PASS   placement    3 of 3 items passed, 370 s
   PASS   macros       11 of 11 items passed, 724 s
   PASS   grid         7 of 7 items passed, 370 s
   PASS   routing      6 of 6 items passed, 1879 s
   PASS   antenna      1 of 1 items passed, 273 s
   PASS   power        4 of 4 items passed, 1852 s
   PASS   ir           2 of 2 items passed, 2061 s
   ERROR  drc          2 of 3 items passed, 1744 s
   ERROR  lvs          3 of 4 items passed, 1744 s
   PASS   corners      12 of 12 items passed, 424 s
   PASS   parasitics   3 of 3 items passed, 414 s
   PASS   slack        36 of 36 items passed, 420 s
   PASS   clocks       16 of 16 items passed, 583 s
   PASS   electrical   19 of 19 items passed, 414 s
   PASS   sdc          21 of 21 items passed, 585 s
   PASS   constrained  19 of 19 items passed, 582 s
   PASS   exceptions   3 of 3 items passed, 581 s
   N/A    rebuilt      0 of 0 items passed, 0 s
   N/A    levels       0 of 0 items passed, 0 s
   PASS   goals        2 of 2 items passed, 0 s
   N/A    faults       0 of 0 items passed, 0 s
   ERROR  record       0 of 1 items passed, 0 s

The two error items of drc and lvs read "files.gds: there is no file
build/flow/results/ihp-sg13g2/tmcc_top/base/6_final.gds", and record read "runs/signoff.csv has no
row for tmcc_top". Main figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast (ns)
     - +0.683 / +1.212 / +1.517
   * - hold slack, func, fast / typical / slow (ns)
     - +0.029 / +0.083 / +0.177
   * - clock latency and skew over registers (ns)
     - 1.679 and 0.212
   * - port registers from the mean arrival (ns)
     - 0.123 at most
   * - clock slew at typical (ps)
     - 54
   * - utilisation, cell area
     - 56.5%, 921,568 um2
   * - router violations, wire length
     - 0, 3.19 m
   * - power in the workload window, typical corner
     - 61.5 mW (macros 33.7 mW, clock 7.8 mW)
   * - static IR drop
     - 0.04% (0.49 mV)
   * - lines and branches covered
     - 98.8% and 98.7%
   * - mutants caught, all and control
     - 86.7% and 80%

Run 6 rebuilt the final database with the stages of commit 07ea930, which gave run 5's flow figures
exactly (clk insertion 1.710 ns, skew 0.316 ns, WNS +0.712 ns and fast-corner hold +0.050 ns in the
flow's report), and ran `signoff run --only drc,lvs` on it in 46 minutes:

.. code-block:: text

   drc   gds/wires: 0 shapes of the database are missing from the GDS
         gds/cells: 0 cells differ between the GDS and the database
         deck: ran 590 KLayout rules (no marker)
   lvs   opens 0, shorts 0, port faults 0, macros 0 faults at their edges
         top/tmcc_top: compared 295263 instances, 52625 nets and 178 ports

The kit's extra rules were left out, as decks.extra_rules = false allows above 10,000 cells, and
density was not checked. The SRAMs are the kit's black boxes.
