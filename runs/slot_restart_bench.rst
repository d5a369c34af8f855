Bench of release 1.4: slot index restart
========================================

Release 1.4 gives the locked symbol after every frame boundary slot index 0, whatever slot length
is in force (eco/slot_restart.patch, the register ``slot_restart`` and ``index_next`` in
``frame_sync``). A commit that loads at that boundary and changes ``SLOT_LENGTH`` therefore starts
the next frame at index 0 of the new length, and the lock holds. The C model, the operation case and
the bench follow that function, and the bench has a seventh run, ``slot_change``, that changes
``SLOT_LENGTH`` twice while locked. The bench was built against release 1.3's RTL (rtl/) and
against release 1.4's (build/eco/rtl from ``make change-rtl``).

Changes
-------

The hunks of ``git diff afd2bf0 -- tb tests/cases model``, and the files that the diff does not show
because they are new, are listed below. design.json gained the run's plusargs line in
``"bench"."plusargs"`` and nothing else.

.. list-table:: Model and case generator
   :header-rows: 1

   * - hunk
     - change
     - reason
   * - model/tmcc_model.h, ``struct tmcc_receiver``
     - new field ``slot_restart``
     - the model's copy of the register of the same name
   * - model/tmcc_model.c, index step of ``tmcc_receiver_symbol``
     - the index takes 0 when ``slot_restart`` is set, else wraps at the slot length in force, and
       the flag clears on every symbol. The comment on release 1.3's wrap is replaced by one line.
     - the function of release 1.4
   * - model/tmcc_model.c, state LOCKED
     - ``slot_restart`` is set on the boundary symbol
     - the boundary is computed there, as ``frame_boundary`` is in the RTL
   * - model/tmcc_cases.c, operation case comment and constants
     - the comment states that the full-length frame starts on the symbol after the boundary,
       ``add_slot_rest`` is removed, and ``OPERATION_FULL_SLOTS`` goes from 3 to 4
     - the padding is gone. The decode, the BCH decoding and the readout now run through slot 2 of
       the full-length frame, so the standby window moves to slot 3 and the stream needs a fourth
       slot.
   * - model/tmcc_cases.c, ``operation_case``
     - the full-length frame's slots follow the dense frame's boundary symbol directly
     - the padding is gone
   * - model/tmcc_cases.c, new ``slot_change_scenario`` and ``slot_change_case``
     - the case of the new run. Two lead-in slots and three frames of 120 slots at 360, 376 and 356
       symbols with the dense slot map, then two slots at 356. The host commits the new
       ``SLOT_LENGTH`` after slot 60 of the first and of the second frame. Each frame carries a
       clean codeword, emergency bits 0, 1 and 0. The scenario asks for one lock held to the end, a
       load at each boundary, each frame's first TMCC symbol 64 symbols after the boundary, and
       three codewords that decode clean in one iteration to the sent messages.
     - the new run's stimulus and expected results come from the model
   * - model/tmcc_cases.c, ``generate``
     - calls ``slot_change_case``
     - the new case is written by ``make cases``

.. list-table:: Testbench
   :header-rows: 1

   * - hunk
     - change
     - reason
   * - tb/runs.txt
     - ``+test=slot_change +seed=5``
     - the new run
   * - tb/tmcc_tb.sv, constants
     - ``CHANGE_FRAMES`` (3)
     - the frames of the new run
   * - tb/tmcc_tb.sv, commit plan variables
     - ``update_after`` and ``update_first`` become queues with one entry for each commit block, and
       the write arrays grow from 16 to 64
     - slot_change has two commit blocks, operation one
   * - tb/tmcc_tb.sv, ``watch_lock`` and ``host_poll``
     - with ``lock_watch_on``, every status poll fails once for each drop of ``LOCKED`` after the
       lock, and counts the drops
     - the new run's check that the lock holds
   * - tb/tmcc_tb.sv, ``load_operation_plan`` (three hunks)
     - becomes ``load_commit_plan(name)``. It reads every commit block after the first sentinel of
       the case's .cfg, and the case's .frm, with the same format checks per block, and stops the run
       on a malformed plan. ``block_end`` and ``commit_block`` are new. The parse of the full-length
       settings moves into ``run_operation``. The header comment of ``run_operation`` no longer
       describes the index running on past the boundary.
     - one reader for both cases
   * - tb/tmcc_tb.sv, ``run_operation`` plan
     - settings from block 0, ``full_start`` is ``frame_start_index(1)``, and a new check that
       operation.cfg holds exactly one commit block
     - the full-length frame starts on the symbol after the boundary
   * - tb/tmcc_tb.sv, ``run_operation`` standby
     - ``standby_first`` is slot 3 of the full-length frame (was slot 2), and the commit index is
       ``update_after[0]``
     - without the padding, slot 2 overlaps the decode and the readout, which the run's standby
       checks rightly failed (25 errors, ``STATUS 00003ad4 in the standby slot``)
   * - tb/tmcc_tb.sv, ``run_operation`` commit
     - ``commit_block(0)`` replaces the loop of writes and ``commit_and_check_busy``
     - the same writes and the same check, through the common task
   * - tb/tmcc_tb.sv, new ``codeword_last_index`` and ``run_slot_change``
     - the new run, described below
     - a locked change of ``SLOT_LENGTH`` in both directions had no run
   * - tb/tmcc_tb.sv, run selection
     - ``"slot_change"``
     - the new run

.. list-table:: Generated case files (``make cases``)
   :header-rows: 1

   * - file
     - change
   * - tests/cases/operation.sym
     - 81,088 symbols, was 80,728. Symbols 0 to 43,919 (lead-in and dense frame, up to the boundary)
       are unchanged. The 8,916 main-signal symbols after the boundary are gone, and the full-length
       frame runs from symbol 43,920 for four slots and 64 symbols.
   * - tests/cases/operation.frm
     - the full-length frame's first TMCC symbol is 43,984 (0xABD0), was 52,900. The load stays at
       boundary symbol 43,919.
   * - tests/cases/operation.cfg, .out, .res, .cyc
     - regenerated unchanged
   * - tests/cases/slot_change.cfg
     - new: the dense settings, then two commit blocks (after symbols 22,320 and 66,480) that write
       ``SLOT_LENGTH`` 376 and 356 with the other registers unchanged
   * - tests/cases/slot_change.sym
     - new: 132,472 symbols
   * - tests/cases/slot_change.out
     - new: three packets, 1,140 words
   * - tests/cases/slot_change.res
     - new: one lock at hypothesis 12, results 0x61, 0x1061 and 0x61, flags 0, 1 and 0
   * - tests/cases/slot_change.cyc
     - new: 12,983 cycles for each codeword
   * - tests/cases/slot_change.frm
     - new: first TMCC symbols 784, 43,984 and 89,104, loads at boundary symbols 43,919 and 89,039
   * - every other case
     - regenerated byte for byte unchanged

No check was removed or narrowed. The operation run keeps all its checks, and only the frame start
and the standby slot that the checks measure moved with the stream. The plan reader's checks now
apply to every block, and a malformed plan stops the run.

The run slot_change
-------------------

The run programs the dense settings and feeds the case at the port's peak rate, spaced to one symbol
in seven cycles from each codeword's last symbol until its packet has been taken, so that the buffer
stays under the high-water mark while a codeword holds the posterior memory. Both boundaries fall in
such a spaced stretch, so the symbol after a boundary arrives seven cycles after it. ``tmcc_ready``
is high. After symbol 22,320 and after symbol 66,480 the host writes the next commit block and
commits. The run checks:

* The case holds two commits, three frame starts and two loads. Each commit lies in the frame before
  its boundary, each frame starts on the symbol after its boundary, and the slot length grows and
  then shrinks.
* There is one lock, at the model's hypothesis, before each commit, and every status poll from the
  lock to the end shows ``LOCKED``.
* No LOCK_LOST, BUFFER_OVERFLOW or STREAM_OVERRUN event occurs. LOCK_LOST is not an allowed event.
* ``COMMIT_BUSY`` stays set until each boundary symbol has been sampled and clears within 10 us
  after it.
* The three packets match word for word, and ``DECODE_RESULT``, ``BCH_CYCLES``, ``CODEWORD_COUNT``
  and ``ews_flag`` after each codeword are the model's. ``ews_flag`` rises once.
* At the end ``SLOT_LENGTH`` reads 356, ``STATUS`` shows the core locked with no commit pending and
  no decoding, and ``CODEWORD_COUNT`` reads 3.

On release 1.4's RTL it takes 343,095 clk cycles, and the highest buffer level seen is 373 words.

Release 1.3's RTL
-----------------

The bench ran on rtl/ from a temporary copy of design.json in build/bench13 whose files are
``rtl/*.sv``, and a temporary configuration build/bench13/tmcc_top.toml that includes the limits and
names that copy and the two SRAM macros. Neither is part of the repository::

   signoff run build/bench13/tmcc_top.toml --only design,bench -j 4 --out build/signoff/bench13

It gave ``FAIL bench 9 of 11 items passed``. The five older runs passed, and both runs that change
the slot length at a boundary failed. The run slot_change printed, after its three lines of case
and plan and the lock at 10769 ns::

   979489 ns: commit loaded 394 ns after the boundary symbol
   ERROR 1070929 ns: unexpected IRQ_STATUS bits 10
   1070989 ns: lock lost
   ERROR 1071109 ns: STATUS 000457c0: LOCKED dropped after the lock, symbol 45103 sent
   ERROR 1128269 ns: lock 2, the case holds 1
   1128269 ns: lock 2, hypothesis 13
   1270269 ns: codeword 1: DECODE_RESULT 00000061 (iterations 1, converged 1, BCH success, 0 corrected, ews bit 0), decode 13323, stall 144, BCH 12983 cycles
   ERROR 1736900 ns: slot_change: 2 locks before commit 2, expected 1
   ERROR 2250729 ns: COMMIT_BUSY still set 10 us after the frame boundary
   ERROR 2360369 ns: unexpected IRQ_STATUS bits 10
   2360429 ns: lock lost
   ERROR 2360549 ns: STATUS 000000d0: LOCKED dropped after the lock, symbol 90583 sent
   ERROR 2437229 ns: lock 3, the case holds 1
   2437229 ns: lock 3, hypothesis 13
   ERROR 4444806 ns: watchdog: run still going after 400000 clk cycles, waiting for 3 codewords and 3 packets (1 and 1 so far, symbol 89171 of 132472)
   run stopped early
   BENCH FAIL: 9 errors

The index runs on from 359 to 375 after the first boundary, so every sync test of the 376-symbol
frame falls 16 symbols late, and the lock is lost at the fourth (the poll saw it 1,184 symbols after
the boundary). The receiver locks again within that frame but misses its frame start, so its
codeword is lost and the second commit is still pending 10 us after the second boundary. The lock is
lost again in the third frame, whose codeword is lost too.

The run operation printed 25 errors from its first poll after the boundary on, the first being::

   ERROR 981709 ns: STATUS.BUFFER_LEVEL 0 with the memory held at symbol 44054, the frame start at symbol 43984 gives 1 to 8

and every one of the 25 polls, up to symbol 44,935, found the buffer empty where the full-length
frame's first slot should have filled it with up to 30 words.

In the run bch_core_reset, whose stream keeps the old length after a boundary at which a longer
``SLOT_LENGTH`` loads, the lock is lost 1,141 symbols after the boundary on release 1.3 and 1,501
symbols after it on release 1.4, one slot later because the index now restarts at the boundary. Both
lie within the run's bound of eight slots.

Release 1.4's RTL
-----------------

::

   signoff run signoff/tmcc_top.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/bench14

.. table:: Release 1.4's bench, coverage and mutants

   =====================================  ==================================================
   figure                                 result
   =====================================  ==================================================
   design                                 PASS, 14 of 14 items
   bench                                  PASS, 11 of 11 items, all seven runs BENCH PASS
   bench time (``rtl_simulation_s``)      17.9 s (14.4 and 15.5 s in earlier runs of the same runs)
   slot_change alone                      3.2 to 3.7 s
   lines                                  99.434%, 2,108 of 2,120 (bar 90%)
   branches                               99.312%, 1,011 of 1,018 (bar 90%)
   mutants, all                           28 of 30 caught (bar 26)
   mutants, control                       16 of 20 caught (bar 14)
   =====================================  ==================================================

The bench time is the sum of the seven runs' wall times and moves with the load of the machine,
which ran other jobs beside it. The design's own bench alone reaches 99.3% of lines and 99.2% of
branches, 28 of 30 and 15 of 20 mutants. The six survivors are those listed in the README, and the
extra bench's run early_crossing catches ``u_frame_sync.searching`` as before. The extra bench
tests/gating/tmcc_gating_tb.sv reads the cases two_frames and bch, which did not change, and its
three runs passed in the mutants check's run without a mutant, so it needed no change.

The draw holds no mutant of ``slot_restart`` or ``index_next``. Its five mutants in ``frame_sync``
and its correlator (a sample bit, a symbol position bit, the restart condition in ``tmcc_top``, the
state test of ``searching`` and the seed pulse) are caught by noisy, bch_core_reset and the extra
bench's early_crossing. The changed logic was mutated by hand instead:

* Release 1.3's RTL is the patch with ``slot_restart`` stuck at 0 in ``index_next``, which fails
  slot_change and operation as shown above.
* ``slot_restart <= frame_boundary`` without its hold term, in a copy of build/eco/rtl under
  build/bench13 built with the same Verilator options, fails slot_change with the same first lines
  as release 1.3 (``ERROR 1070929 ns: unexpected IRQ_STATUS bits 10``), because its boundaries lie in
  the stretches of one symbol in seven cycles, where the next symbol comes after the pulse. The run
  operation passes with this mutant, because its first symbol after the boundary comes two cycles
  after the boundary symbol.

The run's plan checks were seen to fail on two edited copies of slot_change.cfg, which ``make
cases`` then wrote back. With the second commit block removed the run stopped at once with
``ERROR 1629 ns: slot_change: the case does not hold two commit blocks, three frame starts and two
loads``, and with the first block's ``SLOT_LENGTH`` set to 360 it printed ``slot_change: slot
lengths 360, 360 and 356, expected longer and then shorter`` and then lost the lock.

``make model-check`` passed (88 passed, 0 failed), and ``make cases`` wrote the cases above.

Not run
-------

Gate-level simulation of the synthesized and final netlists (signoff's gatesim) was not run, nor
the port comparison, the four-state reset check, the power windows or any other check of the whole
sign-off. The run uses the ports alone, like the other runs. The power figures recorded for the
operation run's standby window were measured on the earlier stream, whose standby window was slot 2
after 8,916 symbols of main signal, and were not measured again.
