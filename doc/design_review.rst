Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through
it: area and pins against the floorplan, timing budgets across boundaries and corners, clock and power
plans, and the design's own hazards (R1 to R12). A second reading of the plan added the cases S1 to
S6. Each row gives the failing case, its severity, the fix now in the specification, and the test or
run that covers it. A bench run is a run of tb/tmcc_tb.sv, and an assertion is a property in the RTL.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A stall that also froze the write-back side held the word that a waiting read needed, so the decoder hung.
     - The stall holds only the read side. The write-back side, the check-state writes and the symbol buffer keep running.
     - Assertion a_stall_clears in ldpc_decoder (every stall clears within 17 cycles). The ROM keeps 144 stall cycles an iteration, and every bench run checks that count.
   * - R2
     - medium
     - A 4-edge layer after a 5-edge layer put its first write-back in its predecessor's last write slot.
     - A two-cycle read bubble before a layer with fewer edges than its predecessor. Block row 0 is contiguous in the ROM.
     - Assertions a_write_spacing, a_write_latency and a_write_follows in ldpc_decoder. Bench runs check 13,178 unstalled cycles an iteration.
   * - R3
     - medium
     - A full-size codeword needs 69,564 cycles to enter, so no sustained run with a full codeword fits in 50,000 cycles.
     - The 50,000-cycle bound applies to the decoder window. The specification states this reading.
     - Bench run workload (FIGURE lines and the goals bench_stall_pct and decode_slack_cycles).
   * - R4
     - medium
     - 34,782 TMCC symbols do not divide into 120 slots, and surplus symbols misalign every later codeword.
     - 290 TMCC symbols in each of the first 119 slots and 272 in the last. The loader takes exactly 34,782 from each frame start.
     - Bench run workload (the second of two consecutive frames decodes bit-exact).
   * - R5
     - low
     - 11 lanes were rejected for the wrong reason (posterior depth).
     - At 11 lanes 5,375 TMCC symbols arrive during a 20-iteration decode against 5,120 of buffer. The lane count is 17 or 22.
     - First synthesis, runs/README.rst (17 lanes kept).
   * - R6
     - high
     - With tmcc_ready held low the buffer overflowed and ews_flag never rose.
     - The emergency bit comes from the BCH result before the readout. A held readout is cut at the high-water mark.
     - Bench run workload (held readout across both frames).
   * - R7
     - high
     - A write in the first hclk cycle after hresetn rose was lost in a reset synchroniser.
     - hresetn is released synchronously as AHB-Lite defines, with no synchroniser on the fabric side.
     - Bench runs no_converge_hypotheses (a write and read-back in the first hclk cycle after hresetn rises at start-up) and bch_core_reset (reads, a write and a read-back in the first hclk cycle after the fabric reset alone in mid-frame).
   * - R8
     - medium-high
     - A fabric reset or a register write changed the configuration under a live qualifier in mid-frame.
     - Shadows in the clk domain, loaded only at a frame boundary or while not locked.
     - Bench run bch_core_reset (hresetn alone in mid-frame 1, in the data phase of a write: codeword 1 keeps its own emergency bit position and slot map, and the reset values load at the frame boundary; a slot-map commit in mid-frame 2), bench run noisy (a settings commit in mid-frame) and bench run operation (the reset values committed in mid-frame load at the dense frame's boundary, and the lock holds across the change of slot length).
   * - R9
     - medium
     - A reset of one domain cleared only one end of a toggle crossing, giving false interrupts or stale status.
     - Each reset is synchronised into the other domain and clears both ends.
     - Bench runs config (core reset alone after a serviced interrupt: no new interrupt, idle status) and bch_core_reset (fabric reset alone: IRQ_STATUS 0 and STATUS 3 in the first hclk cycle after it, then the locked core's status).
   * - R10
     - medium
     - A core reset in mid-packet dropped tmcc_valid inside the host's window.
     - Synchronous clear of the stream registers and a sticky STREAM_ABORTED.
     - Bench run bch_core_reset.
   * - R11
     - high
     - The north row, two columns and a 470 um south band left no rows under the posterior macros' pins.
     - Outline 2.85 x 2.80 mm with a 140 um channel under the north row.
     - Floorplan check (every used SRAM signal pin within 20 um of a row) and placed timing of the SRAM read paths.
   * - R12
     - medium
     - The turned macros' Metal4 supply bars run parallel to the Metal5 straps and had no supply connection.
     - A macro grid of stacked vias to vertical TopMetal1 straps for the turned macros.
     - The flow's unconnected-supply check in CI, and signoff's macros and grid checks.
   * - S1
     - high
     - A stall that froze words already read held a layer's last word in the shifter, so its write-back never came.
     - The stall blocks only new reads. Words already read carry a valid bit and finish their layer.
     - As R1.
   * - S2
     - high
     - After a core reset alone the receiver ran on reset settings and never got the programmed ones.
     - The fabric side requests a load each time the core leaves reset. The core loads at once while not locked and searches again.
     - Bench run bch_core_reset (rst_n alone in mid-packet, symbols from the first clk cycle after the core reset ends, and the programmed settings apply again).
   * - S3
     - high
     - A cut packet had no boundary in the stream.
     - The offered word stays until taken, then a closing word with tmcc_last and the new output tmcc_error.
     - Bench runs workload (a cut with a word on offer and its closing word, and a cut before the first word that gives the closing word alone) and noisy (the high-water mark in the cycle that takes word 379: no closing word).
   * - S4
     - high
     - Settings changed at a frame boundary reached the codeword still being decoded.
     - MAX_ITERATIONS and EWS_POSITION travel with the codeword from its first symbol.
     - Bench runs noisy (a commit in mid-frame does not reach that codeword) and operation (a commit of MAX_ITERATIONS 20 in mid-frame, and the codeword still stops unconverged after 3).
   * - S5
     - medium
     - An asynchronous assertion of rst_n could corrupt a word that the host accepted.
     - rst_n is synchronised for both edges, so the core reset is a clocked signal.
     - Bench run bch_core_reset (words before the reset whole), and the reset timed as a clk path.
   * - S6
     - high
     - The core could copy a half-written or changing configuration.
     - A commit copies all settings into a holding set that stays stable until the core acknowledges.
     - Bench runs config (commit while busy ignored) and noisy.
