Port comparison of release 1.4 with release 1.3
===============================================

``make port-compare`` runs release 1.4's RTL beside release 1.3's in lock step on the inputs of
every run of both benches (tb/runs.txt and the extra bench's runs in signoff/tmcc_top.common.toml).
The design is build/eco/rtl, which ``make change-rtl`` writes from rtl/ and eco/slot_restart.patch
and which the target builds first. The reference is the rtl/ folder of commit afd2bf0, taken from
git, with every module renamed with the prefix ``reference_``. tests/ports/port_compare_tb.sv
compares all outputs of the two in mid-cycle of ``clk`` and of ``hclk``. A run passes when its bench
passes, the simulator exits with 0 and no compared sample differs.

End of the comparison
---------------------

The two releases differ only after a commit that changes ``SLOT_LENGTH`` loads at a frame boundary
while the core is locked. Release 1.4 gives the next symbol slot index 0 at the new length, and
release 1.3 runs on from the old last index (doc/specification.rst, Release 1.4 change). The
comparison therefore ends at that load, as the reference design itself shows it. The stop is armed
when, in mid-cycle of ``clk``, all of the following hold in the reference:

* ``u_regfile.u_config.load`` is high
* ``locked`` is high
* ``u_regfile.u_config.hold_slot_length`` differs from ``u_regfile.u_config.cfg_slot_length``

The shadows load at the next rising edge of ``clk``, which is the frame boundary. No sample from
that edge on is compared, and every sample before it is compared as in a whole run. A difference
before the edge fails the run, and so does a run that has taken no sample when it is cut. The bench
runs on to its end, so its own checks and the RTL's assertions still cover the whole run. Only the
first such load of a run counts, and later commits of a cut run are not compared. The cut is
reported with its ``clk`` cycle, counted in rising edges from the start of the simulation up to and
including the edge of the load, and with the time of that edge.

Results
-------

``make port-compare CHECK_THREADS=3`` ran the ten runs in 1 min 22 s and exited with 0, on the bench
that has the run slot_change and the operation stream whose full-length frame starts right after
the boundary. Six runs passed whole and four were cut.

.. table:: Runs of the port comparison

   ==============  ======================  =========  ===================================  ===============
   bench           run                     samples    compared                             ``SLOT_LENGTH``
   ==============  ======================  =========  ===================================  ===============
   tmcc_tb         noisy                   229,793    whole run
   tmcc_tb         bch_core_reset          137,081    to cycle 88,122 (979,206.108 ns)     360 to 9,276
   tmcc_tb         no_converge_hypotheses  582,110    whole run
   tmcc_tb         workload                393,361    whole run
   tmcc_tb         config                  5,090      whole run
   tmcc_tb         operation               136,897    to cycle 88,004 (977,894.892 ns)     360 to 9,276
   tmcc_tb         slot_change             137,081    to cycle 88,122 (979,206.108 ns)     360 to 376
   tmcc_gating_tb  lost_frame_start        289,914    to cycle 186,369 (2,070,926.772 ns)  360 to 9,276
   tmcc_gating_tb  core_reset              520,734    whole run
   tmcc_gating_tb  early_crossing          188,097    whole run
   ==============  ======================  =========  ===================================  ===============

Each line of the make output gives the bench's verdict and the comparison's, for example::

   tmcc_tb +test=noisy +seed=2: BENCH PASS, PORT COMPARE PASS: 229793 samples equal over the whole run (exit 0)
   tmcc_tb +test=slot_change +seed=5: BENCH PASS, PORT COMPARE PASS up to the frame boundary at clk cycle 88122 (979206.108 ns): 137081 samples equal, then SLOT_LENGTH 360 to 376 loaded while locked and the comparison stopped (exit 0)

Before the bench gained slot_change and the new operation stream, the same target on the nine runs
of that bench gave the same cuts and samples, but the bench run operation failed on release 1.4
(``BENCH FAIL``, ``LOCKED dropped after the lock``), because its stream still padded the dense
frame's last slot to the full length, as release 1.3's slot index needs.

Failing inputs
--------------

The check was run on two bad inputs, both in build/checks/port_fault.

The first is a copy of build/eco/rtl in which ``ews_flag`` of ``tmcc_output`` resets to 1, run as
``make port-compare CHECK_THREADS=3 PORT_DESIGN_FILES="$(echo build/checks/port_fault/rtl/*.sv)"``.
Every one of the ten runs failed, and make exited with 2. The first difference is at 17 ns on
``hclk``, and the four cut runs failed on the samples before their cut::

   tmcc_tb +test=noisy +seed=2: BENCH FAIL: 7 errors, PORT COMPARE FAIL: 229731 of 229793 samples differ (exit 1)
   tmcc_tb +test=operation +seed=8: BENCH FAIL: 9 errors, PORT COMPARE FAIL: 136896 of 136897 samples differ (exit 1)
   tmcc_gating_tb +test=early_crossing +seed=9: BENCH FAIL: 5 errors, PORT COMPARE FAIL: 177922 of 188097 samples differ (exit 1)

The second is a copy of port_compare_tb.sv whose stop is never armed (``slot_length_load`` tied
low), so that the comparison of the four cut runs goes on past the boundary. It was run with the
simulator by hand, with the options of the target and release 1.4's RTL. Three of the runs failed,
and in each the first difference is a ``STATUS`` read whose ``BUFFER_LEVEL`` is higher in release
1.4.

.. table:: Cut runs compared past the boundary

   ================  ================  ================  ==========================  =================
   run               first difference  after the cut     ``BUFFER_LEVEL`` 1.4, 1.3   samples differing
   ================  ================  ================  ==========================  =================
   bch_core_reset    985,112 ns        532 cycles        1, 0                        2,844 of 371,908
   operation         980,612 ns        245 cycles        2, 0                        4,338 of 290,961
   slot_change       986,090 ns        620 cycles        2, 0                        383,930 of 533,742
   lost_frame_start  none                                                            0 of 350,383
   ================  ================  ================  ==========================  =================

The stop is therefore needed in three of the four runs. In lost_frame_start the ports stayed equal
to the end, and the cut leaves 60,469 samples that would have matched uncompared.

Not run
-------

The failure of a run that is cut before its first sample was not provoked, and the stop that was
never armed was not run through make. The comparison takes the RTL only, and no netlist of release
1.4 was compared with release 1.3's.
