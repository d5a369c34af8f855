Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through
it: area and pins against the floorplan, timing budgets across boundaries and corners, clock and power
plans, and the design's own hazards. A second reading of the plan added the cases S1 to S6. Each row
gives the failing case, its severity, the fix now in the specification, and the test or run that
covers it. "Bench" names a run of tb/tmcc_tb.sv, and "assertion" a property in the RTL.

.. table:: Findings

   ====  ========  ============================================  ==========================================  ===========================================
   id    severity  failing case                                  fix                                         covered by
   ====  ========  ============================================  ==========================================  ===========================================
   R1    high      A stall that also froze the write-back side   The stall holds only the read side. The     Assertion that every stall clears within 17
                   held the word that a waiting read needed, so  write-back side, the check-state writes      cycles (ldpc_decoder), bench runs noisy and
                   the decoder hung.                             and the symbol buffer keep running.         no_converge.
   R2    medium    A 4-edge layer after a 5-edge layer put its   A two-cycle read bubble before a layer      Assertions: one write-back a cycle at most,
                   first write-back in its predecessor's last    with fewer edges than its predecessor.      first write-back within 9 cycles of the
                   write slot.                                   Block row 0 is contiguous in the ROM.       layer's last read.
   R3    medium    A full-size codeword needs 69,564 cycles to   The 50,000-cycle bound applies to the       Bench run workload (FIGURE lines, goals
                   enter, so no sustained run with a full        decoder window. The specification states    stall_pct and decode_slack_cycles).
                   codeword fits in 50,000 cycles.               this reading.
   R4    medium    34,782 TMCC symbols do not divide into 120    290 TMCC symbols in each of the first 119   Bench run two_frames (second codeword
                   slots, and surplus symbols misalign every     slots, 272 in the last; the loader takes    bit-exact).
                   later codeword.                               exactly 34,782 from each frame start.
   R5    low       11 lanes were rejected for the wrong reason   At 11 lanes 5,375 TMCC symbols arrive       Cell count at first synthesis
                   (posterior depth).                            during a 20-iteration decode against        (runs/README.rst).
                                                                 5,120 of buffer. P is 17 or 22.
   R6    high      With ``tmcc_ready`` held low the buffer       The emergency bit comes from the BCH        Bench run held.
                   overflowed and ``ews_flag`` never rose.       result before the readout. A held readout
                                                                 is cut at the high-water mark.
   R7    high      A write in the first ``hclk`` cycle after     ``hresetn`` is released synchronously as    Bench run fabric_reset.
                   ``hresetn`` rose was lost in a reset          AHB-Lite defines, with no synchroniser on
                   synchroniser.                                 the fabric side.
   R8    med-high  A fabric reset or register write changed     Shadows in the clk domain, loaded only at a  Bench runs fabric_reset and config.
                   the configuration under a live qualifier      frame boundary or while not locked.
                   in mid-frame.
   R9    medium    A reset of one domain cleared only one end    Each reset is synchronised into the other   Bench runs core_reset and fabric_reset.
                   of a toggle crossing, giving false            domain and clears both ends.
                   interrupts or stale status.
   R10   medium    A core reset in mid-packet dropped            Synchronous clear of the stream            Bench run core_reset.
                   ``tmcc_valid`` inside the host's window.      registers, sticky STREAM_ABORTED.
   R11   high      The north row, two columns and a 470 um       Outline 2.85 x 2.80 mm with a 140 um        Floorplan check (SRAM pin to row rule) and
                   south band left no rows under the             channel under the north row.                placed timing of the SRAM read paths.
                   posterior macros' pins.
   R12   medium    The turned macros' Metal4 supply bars run     A macro grid of vertical TopMetal1 straps   The flow's unconnected-supply check in CI,
                   parallel to the Metal5 straps and had no      with stacked vias for the turned macros.    signoff's macros and grid checks.
                   supply connection.
   S1    high      A stall that froze words already read held    Words already read carry a valid bit and    Assertion as R1.
                   a layer's last word in the shifter, so its    finish their layer. The stall blocks only
                   write-back never came.                        new reads.
   S2    high      After a core reset alone the receiver ran on  The fabric side requests a load each time   Bench run core_reset.
                   reset settings and never got the programmed   the core leaves reset. The core loads at
                   ones.                                         once while not locked and searches again.
   S3    high      A cut packet had no boundary in the stream.   The offered word stays until taken, then a  Bench run held.
                                                                 closing word with ``tmcc_last`` and the new
                                                                 output ``tmcc_error``.
   S4    high      Settings changed at a frame boundary reached  ``MAX_ITERATIONS`` and ``EWS_POSITION``    Bench run config.
                   the codeword still being decoded.             travel with the codeword from its first
                                                                 symbol.
   S5    medium    An asynchronous assertion of ``rst_n`` could  ``rst_n`` is synchronised for both edges,   Bench run core_reset, timing of the reset
                   corrupt a word that the host accepted.        so the core reset is a clocked signal.      as a clk path.
   S6    high      The core could copy a half-written or         A commit copies all settings into a         Bench run config.
                   changing configuration.                       holding set that stays stable until the
                                                                 core acknowledges.
   ====  ========  ============================================  ==========================================  ===========================================
