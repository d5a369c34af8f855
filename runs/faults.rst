Bad inputs to the project's own checks
======================================

Each of the six checks that the project writes itself and judges by a planted fault was run on bad inputs. A bad input is planted
in a copy of the project and its layout database, either as a patch from tests/faults/ or by a script
there that damages a copy of a built file. All thirteen are caught and stand as ``[[fault]]`` entries at
the end of signoff/tmcc_top.common.toml, which signoff/tmcc_top.toml includes, so every whole
sign-off plants them again. The sign-off command runs
each command once on a clean copy, where it must pass, and once on the faulted copy, where it must fail
and print the text that the entry gives.

The first nine were caught on the database of run 7 (commit 388ebc7, supply pins at the strap ends).
Three more were missed at first and caught once their checks were mended (see below). The run below
is ``signoff run signoff/tmcc_top.toml --only faults -j 3`` with every command pinned to one thread,
on the database in build/flow as it stood after commit 2d5dea9 and with the mended checks. It passed
12 of 12 items in 131 s, and again in 122 s after a reordering of the constraint check that kept
its rules. The times in the table are those of the faulted command alone in the first run, in whole
seconds from the times of its log, with three commands running side by side.

.. list-table:: Faults caught
   :header-rows: 1

   * - check
     - bad input
     - command
     - printed
     - time (s)
   * - floorplan
     - posterior macro P1 moved 20 um west (``move_macro.tcl``)
     - ``make floorplan-check``
     - ``FAIL north_row P0 P1 P2 at the core top, gaps 19.68 and 60.16 um, planned 40``, and ``FAIL keep_outs``
     - 14
   * - floorplan
     - check-state macro C2 given a half turn, its pins towards the die edge (``move_macro.tcl``)
     - ``make floorplan-check``
     - ``FAIL macro_C2 u_ldpc.u_check2.u_macro at (2233.62 1258.74) R90, planned R270``, with ``keep_outs`` and ``sram_pins`` (352 of 2753 pins over 20 um from a legal row)
     - 14
   * - floorplan
     - ``ews_flag`` moved from the east to the west edge (``move_pin.tcl``)
     - ``make floorplan-check``
     - ``FAIL pin_sides 1 pins off their edge, such as {ews_flag on the west edge at y 103.7}``
     - 13
   * - constraints
     - the hold exception of the core reset names ``rst_ni`` (``sdc_unmatched_port.patch``)
     - ``check_constraints`` on the placed DEF
     - ``[ERROR FLW-0981] func.sdc names what is not in the design: get_ports rst_ni``
     - 5
   * - constraints
     - ``ews_flag`` left out of the stream's output delays (``sdc_flag_unbudgeted.patch``)
     - ``check_constraints`` on the placed DEF
     - ``[ERROR FLW-0983] func.sdc leaves 1 port or endpoint untimed, such as ews_flag``
     - 10
   * - constraints
     - ``set_false_path -to [get_ports ews_flag]`` (``sdc_flag_false_path.patch``)
     - ``check_constraints`` on the placed DEF
     - ``[ERROR FLW-0986] func.sdc has false paths without -hold: line 45: set_false_path -to [get_ports ews_flag]``
     - 5
   * - clock report
     - clock pin of ``u_output.tmcc_valid`` moved off its leaf net onto the ``clk`` port net (``move_clock_pin.tcl``)
     - ``clock_report`` on the clock tree DEF
     - ``clk flop 7326 pins insertion 0.515 to 2.551 ns`` and ``FAIL clk insertion 2.551 ns (limit 2.70), skew 2.035 ns (limit 0.60)``
     - 30
   * - clock report
     - clock pin of ``u_output.tmcc_valid`` left open (``move_clock_pin.tcl`` without a port)
     - ``clock_report`` on the clock tree DEF
     - ``FAIL clock pins 7811 of 7812 register clock pins on clk or hclk, missing {u_output.tmcc_valid$_DFFE_PP0P_/CLK}``
     - 28
   * - scan shift
     - scan input (SCD) of ``u_output.tmcc_valid`` tied low (``tie_scan_pin.tcl``)
     - ``make scan-check``
     - ``chain_lengths: chain 7 stops at net \u_output.skid_data[23] after 832 flops``
     - 17
   * - scan shift
     - scan enable (SCE) of the same flop tied low (``tie_scan_pin.tcl``)
     - ``make scan-check``
     - ``chain 7 (clk): 916 flops, marker never seen, 1913 of 1913 bits differ from cycle 916, FAIL`` and ``SCAN FAIL: 1 of 9 chains``
     - 13
   * - four-state reset
     - ``ews_flag`` register without its reset (``ews_flag_unreset.patch``)
     - ``make xcheck``
     - ``unknown at 77.8 ns: ews_flag is x`` and ``XCHECK FAIL: 461 unknown values in 457 clk and 254 hclk samples``
     - 2
   * - four-state reset
     - ``irq_enable`` register without its reset (``irq_enable_unreset.patch``)
     - ``make xcheck``
     - ``unknown at 363.1 ns: hrdata of a read at 0x010 is 000000xx`` and ``XCHECK FAIL: 2 unknown values in 457 clk and 254 hclk samples``
     - 2
   * - spare table
     - spare cell ``spare_c00_xor2_0`` removed from a copy of the routed database (``remove_spare_cell.tcl``)
     - ``make spare-table``
     - ``FAIL spare_c00 has 0 xor2 cells, not 1`` and ``SPARES FAIL: spare_c00 has 0 xor2 cells, not 1 (2 faults)``
     - \-

The constraint check has no make target of its own, because the floorplan and placement stages call it
inside their recipes. tests/faults/faults.mk calls the same ``check_constraints`` macro on the placed
DEF, so that a fault does not rebuild the stage. The floorplan and clock commands name their DEF with
``make -o`` for the same reason, and the clock command reruns the report with ``-W
flow/clock_report.tcl``. The tied scan pins are written into a copy of the routed database, from which
``make scan-check`` writes its netlist as usual.

The spare table's fault was added with release 1.3 and planted by hand on the database of run 21,
then by the faults checks of runs 27, 30 and 31 (13 of 13 items each), whose time for it is not
broken out. The second
line also names the tie net that lost its ``dont_touch`` when the cell was taken out.

A tied scan input is found by the chain trace before the simulation starts. A tied scan enable leaves
the chain whole in the netlist, so only the shift simulation finds it.

Misses and their fixes
----------------------

The false path, the open clock pin and the unreset interrupt enable first passed the check that should
reject them. Each was planted by hand in a copy of the constraints, the clock tree DEF or the RTL and
run with the same check as the caught faults of its kind, once with the check as it was and once with
the mended one. The clean design passed the mended checks on the same database: both modes'
constraints on the placed DEF, the clock report on the clock tree DEF, and the four-state check on the
RTL.

.. list-table:: Misses, before and after the fix
   :header-rows: 1

   * - check
     - bad input
     - before
     - after
     - clean design after
   * - constraints
     - ``set_false_path -to [get_ports ews_flag]``
     - exit 0 in 10 s
     - ``[ERROR FLW-0986] func.sdc has false paths without -hold: line 45: ...``, exit 1 in 3 s
     - exit 0 in 9 s for ``func`` and 10 s for ``scan_shift``
   * - clock report
     - clock pin of ``u_output.tmcc_valid`` left open
     - ``clk flop 7325 pins``, ``PASS clk`` and ``PASS hclk``, exit 0 in 32 s
     - ``FAIL clock pins 7811 of 7812 ...`` and ``[ERROR FLW-0725] 1 of 7812 register clock pins are on no clock``, exit 1 in 32 s
     - ``PASS clock pins 7812 of 7812 register clock pins on clk or hclk``
   * - four-state reset
     - ``irq_enable`` without its reset
     - ``XCHECK PASS: 457 clk and 254 hclk samples, 10 reads, no X or Z``
     - ``unknown at 363.1 ns: hrdata of a read at 0x010 is 000000xx`` and ``XCHECK FAIL``
     - ``XCHECK PASS: 457 clk and 254 hclk samples, 27 reads, no X or Z``

A false path to a port leaves the port's output delay in place, so check_setup does not list the port
as unconstrained. Every false path of both modes is a hold exception (the hold of ``rst_n`` and of the
two crossings between ``clk`` and ``hclk``), so the check now wraps ``set_false_path`` as it wraps the
queries and rejects one that lacks ``-hold`` or names ``-setup``. The message gives the line of the
constraint file. The untimed-output message now lists each name once, where it had counted
``ews_flag`` twice because check_setup lists the port both as an unconstrained endpoint and as an
output without a delay.

The clock report collects the pins of each clock from ``all_registers -rise_clock``, and a register
whose clock pin is open belongs to no clock, so it left the figures as they were. The report now
compares the pins that ``clk`` and ``hclk`` reach with all edge-triggered register clock pins
(``all_registers -edge_triggered -clock_pins``, 7,812 on the clean clock tree DEF) and names the ones
that neither reaches. The same DEF has no level-sensitive register, so the count holds every register.

The interrupt output is the AND of the status and enable registers, and the status register is reset,
so an unknown enable never reaches ``irq`` in the check's window. The testbench wrote IRQ_ENABLE
(0x010) before it first read it. It now reads every register of the register map once after the
reset, ahead of the first write, and every unknown bit of ``hrdata`` counts as a failure. The 400 symbols
still set the length of the window, so the sample counts did not change.

Not covered
-----------

- The missing reset of ``u_bch.u_stream.tmcc_mode``, which the bench does not catch either, passes the
  four-state check. That register acts only on a decoded codeword, and the 400 symbols of the check
  never make one.
- The register reads after the reset are judged for unknown bits only, not against the reset values
  of the register map.
- Only ``set_false_path`` is held to the hold-only rule. A ``set_multicycle_path``,
  ``set_disable_timing`` or ``set_case_analysis`` that takes a budgeted port out of setup timing was not
  planted and is not looked for.
