First whole sign-off run
========================

Run 4 was the first route to GDS and the first whole `signoff run`, on RTL older than commit
0ec17ce (before the stream-abort change). It ended in SIGNOFF FAIL after 65 minutes. The
failing items and their fixes:

.. list-table:: Failing items of run 4
   :header-rows: 1

   * - item
     - report line
     - cause and fix
   * - crossings reset/rst_n
     - stage 1 of 2 (u_reset_sync.stage1) must feed one flip-flop of its own clock and nothing
       else, and feeds u_regfile.u_status.abort_toggle
     - the stream-abort detector read the synchroniser's first stage to see the reset coming. It
       now takes packet_open at the edge where the core reset asserts, in flops that only the
       fabric reset clears (commit 0ec17ce).
   * - slack recovery/scan_shift
     - -3.10 ns, hresetn to u_regfile.u_status.snapshot_status[4]/RESET_B, 119 endpoints
     - in test mode the reset synchronisers are bypassed and hresetn reached clk flops with the
       10 ns port budget. The tester holds both resets inactive while shifting, which the
       scan_shift constraints now state by case analysis (commit 0ec17ce).
   * - drc rule/NW.b1
     - 416 markers, min. p-well width between n-well regions 1.8 um, at x = 2232.58
     - rows ran up to the turned macros' pin sides, where the halo is soft, and the SRAMs' n-well
       reaches 0.23 um past their outline. Rows now end 3 um short of every macro side
       (flow/rows.tcl).
   * - gatesim
     - unexpected stream word at 11 ns, from random starts
     - the testbench took stream words before the core reset had acted (two clk edges after
       rst_n falls). It now judges the stream from the fourth edge.
   * - power, ir
     - power.workload is plusargs, or one of the bench's runs
     - the workload was named without its seed; it is now test=workload,seed=6.
   * - record
     - runs/signoff.csv has no row for tmcc_top
     - the figures of a whole run are recorded once the run passes its other checks.

Every other check passed, among them bench, coverage, mutants, equivalence, rtl, structure,
placement, macros, grid, routing, antenna, LVS, clocks, electrical, sdc, constrained and exceptions.
