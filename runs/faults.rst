Bad inputs to the project's own checks
======================================

Each of the five checks that the project writes itself was run on bad inputs. A bad input is planted
in a copy of the project and its layout database, either as a patch from tests/faults/ or by a script
there that damages a copy of a built file. The nine that were caught stand as ``[[fault]]`` entries at
the end of signoff/tmcc_top.toml, so every whole sign-off plants them again. The sign-off command runs each
command once on a clean copy, where it must pass, and once on the faulted copy, where it must fail and
print the text that the entry gives.

The database was that of run 7 (commit 388ebc7, supply pins at the strap ends). The run below is
``signoff run signoff/tmcc_top.toml --only faults -j 3`` with every command pinned to one thread. It
passed 9 of 9 items in 93 s, and again in 114 s on a busier machine. The times in the table are those
of the faulted command alone, from the first run.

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
     - 12
   * - constraints
     - the hold exception of the core reset names ``rst_ni`` (``sdc_unmatched_port.patch``)
     - ``check_constraints`` on the placed DEF
     - ``[ERROR FLW-0981] func.sdc names what is not in the design: get_ports rst_ni``
     - 5
   * - constraints
     - ``ews_flag`` left out of the stream's output delays (``sdc_flag_unbudgeted.patch``)
     - ``check_constraints`` on the placed DEF
     - ``[ERROR FLW-0983] func.sdc leaves 2 ports or endpoints untimed, such as ews_flag ews_flag``
     - 12
   * - clock report
     - clock pin of ``u_output.tmcc_valid`` moved off its leaf net onto the ``clk`` port net (``move_clock_pin.tcl``)
     - ``clock_report`` on the clock tree DEF
     - ``clk flop 7326 pins insertion 0.515 to 2.551 ns`` and ``FAIL clk insertion 2.551 ns (limit 2.70), skew 2.035 ns (limit 0.60)``
     - 31
   * - scan shift
     - scan input (SCD) of ``u_output.tmcc_valid`` tied low (``tie_scan_pin.tcl``)
     - ``make scan-check``
     - ``chain_lengths: chain 7 stops at net \u_output.skid_data[23] after 832 flops``
     - 14
   * - scan shift
     - scan enable (SCE) of the same flop tied low (``tie_scan_pin.tcl``)
     - ``make scan-check``
     - ``chain 7 (clk): 916 flops, marker never seen, 1913 of 1913 bits differ from cycle 916, FAIL`` and ``SCAN FAIL: 1 of 9 chains``
     - 16
   * - four-state reset
     - ``ews_flag`` register without its reset (``ews_flag_unreset.patch``)
     - ``make xcheck``
     - ``unknown at 77.8 ns: ews_flag is x`` and ``XCHECK FAIL: 461 unknown values in 457 clk and 254 hclk samples``
     - 1.4

The constraint check has no make target of its own, because the floorplan and placement stages call it
inside their recipes. tests/faults/faults.mk calls the same ``check_constraints`` macro on the placed
DEF, so that a fault does not rebuild the stage. The floorplan and clock commands name their DEF with
``make -o`` for the same reason, and the clock command reruns the report with ``-W
flow/clock_report.tcl``. The tied scan pins are written into a copy of the routed database, from which
``make scan-check`` writes its netlist as usual.

A tied scan input is found by the chain trace before the simulation starts. A tied scan enable leaves
the chain whole in the netlist, so only the shift simulation finds it.

Inputs not caught
-----------------

Three bad inputs pass the check that should reject them. Their patches and scripts stay in
tests/faults/ and have no ``[[fault]]`` entry, because an entry would fail until the check is mended.
Each was planted by hand in a copy of the project and its database and run with the same command as
the caught faults of its check.

.. list-table:: Faults not caught
   :header-rows: 1

   * - check
     - bad input
     - result
     - fix
   * - constraints
     - ``set_false_path -to [get_ports ews_flag]`` (``sdc_flag_false_path.patch``)
     - exit 0 in 21 s
     - fail on a false path without ``-hold``, caught as the queries are
   * - clock report
     - clock pin of ``u_output.tmcc_valid`` left open in the clock tree DEF (``move_clock_pin.tcl`` without a port)
     - ``clk flop 7325 pins`` and ``PASS clk``, exit 0 in 33 s
     - fail where the clocked pins are fewer than all register clock pins
   * - four-state reset
     - ``irq_enable`` register without its reset (``irq_enable_unreset.patch``)
     - ``XCHECK PASS: 457 clk and 254 hclk samples, 10 reads, no X or Z``
     - read every register once after the reset, before the first write

A false path to a port leaves the port's output delay in place, so check_setup does not list the port
as unconstrained. A sweep over every port with ``find_timing_paths -unconstrained`` found ``ews_flag``
untimed, besides the 12 ports that are untimed by design (``hburst``, ``hprot``, ``htrans[0]``,
``scan_en``, ``test_mode``, ``hreadyout`` and ``hresp``). Every false path of both modes is a hold
exception, so the plainer fix is to reject one that covers setup.

The clock report collects the pins of each clock from ``all_registers -rise_clock``, and a register
whose clock pin is open belongs to no clock. On the clean clock tree DEF ``all_registers
-edge_triggered -clock_pins`` gives 7812 pins and the two clocks 7812 together. With the open pin the
clocks give 7811. Only the SRAM pins are counted against a fixed number now.

The interrupt output is the AND of the status and enable registers, and the status register is reset,
so an unknown enable never reaches ``irq`` in the check's window. The testbench writes IRQ_ENABLE
(0x010) before it reads it. With one read of 0x010 ahead of that write the check printed ``unknown at
283.1 ns: hrdata of a read at 0x010 is 000000xx`` and failed, and it still passed on the clean design
with 11 reads.

The missing reset of ``u_bch.u_stream.tmcc_mode``, which the bench does not catch either, also passes
the four-state check. That register acts only on a decoded codeword, and the 400 symbols of the check
never make one.

The message of the second constraint fault counts ``ews_flag`` twice, because check_setup lists the
port both as an unconstrained endpoint and as an output without a delay. A ``lsort -unique`` on the
list would count each name once.
