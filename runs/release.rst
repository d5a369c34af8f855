Release runs
============

Whole sign-off run 88: release 2.1
----------------------------------

Run 88 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit ac3da9a, the
release 2.1 commit, which holds runs/signoff.csv from runs 86 and 87 and a signoff/pending with the
compact product's row alone. It rebuilt the layout from rtl/ to the 6_final.def of runs 85 and 86
(1827d7143553c0f1...), built and read back the hand-off views with the spare table (``HANDOFF
PASS``), compared the LEF with release 1.4's (``LEF COMPARE PASS``), and passed the floorplan check,
the scan shift simulation, the four-state reset check and the port comparison with release 1.4's RTL
(eleven runs equal over the whole run). The verdict, with the release bars, in 50.3 minutes in all::

    PASS  slack        36 of 36 items passed, 262 s
    PASS  rtl          7 of 7 items passed, 1306 s
    PASS  lvs          11 of 11 items passed, 1385 s
    PASS  drc          3 of 3 items passed, 1395 s
    PASS  mutants      2 of 2 items passed, 1403 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       14 of 14 items passed, 131 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS tmcc_top: 31 passed; not applicable: frozen, rebuilt, levels

The record check held every figure within 2% of run 86's. ``make power-windows`` gave 7.22 mW in
standby and 11.50 mW in the BCH window, and ``make port-latency`` passed (1.583 ns and 0.699 ns, the
tree's mean 0.697 ns at the fast corner). The kit's extra DRC rule set was not run on this GDS.
Release 2.1 is commit ac3da9a; release 2.0 stays in commit 9996fbd.

Whole sign-off run 42: release 2.0
----------------------------------

Run 42 is ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8 SIGNOFF_CORES=8`` from a clean checkout
of commit 9996fbd, the release 2.0 commit, which holds runs/signoff.csv from run 41 and an empty
signoff/pending. It rebuilt the layout from rtl/ to the 6_final.def of runs 40 and 41
(5cdb4cfedafc1a4c...), built and read back the hand-off views with the spare table (``HANDOFF
PASS``), compared the LEF with release 1.4's (``LEF COMPARE PASS``), and passed the floorplan check,
the scan shift simulation, the four-state reset check and the port comparison with release 1.4's RTL
(ten runs equal over the whole run). ``strmcmp`` found its GDS equal to the one on which the kit's
extra rule set ran (runs/extra_rules.rst). The verdict, with the release bars, in 38.9 minutes in
all::

    PASS  slack        36 of 36 items passed, 152 s
    PASS  rtl          7 of 7 items passed, 1069 s
    PASS  mutants      2 of 2 items passed, 1132 s
    PASS  lvs          11 of 11 items passed, 1166 s
    PASS  drc          3 of 3 items passed, 1168 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       14 of 14 items passed, 136 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS tmcc_top: 31 passed; not applicable: frozen, rebuilt, levels

The record check found every figure equal to run 41's. ``make power-windows`` gave 6.97 mW in
standby and 11.26 mW in the BCH window, and ``make port-latency`` passed (1.594 ns and 0.692 ns, the
tree's mean 0.699 ns at the fast corner). Release 2.0 is commit 9996fbd. Release 1.4 stays in commit
d45af7b, whose own release run 35 is recorded below.

Whole sign-off run 35: release 1.4
----------------------------------

Run 35 is ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8 SIGNOFF_CORES=8`` from a clean checkout
of commit d45af7b, the release 1.4 commit, which holds runs/signoff.csv from run 34 and an empty
signoff/pending. It rebuilt release 1.3's layout with eight threads to the 6_final.def of release 1.3
(34107b4fd3fd58fc..., checked by the build), made the change on it (``CHANGE PASS``), built and read
back the hand-off views with the spare table and the mask list (``SPARES PASS``, ``MASKS PASS`` with
the seven masks of run 34, ``HANDOFF PASS``), and passed the floorplan check, the scan shift
simulation (``SCAN PASS: 9 chains, 2838 shift cycles``), the four-state reset check (``XCHECK PASS``)
and the port comparison with release 1.3's RTL (six runs whole, four up to the changed boundary). The
changed 6_final.def has the same sha256 as in run 34 (420b04779de89ab3...), and ``strmcmp`` found its
GDS equal to run 34's and to the one on which the kit's extra rule set runs (runs/extra_rules.rst).

The verdict, with the release bars::

    PASS  rtl          7 of 7 items passed, 1535 s
    PASS  drc          3 of 3 items passed, 1615 s
    PASS  lvs          11 of 11 items passed, 1650 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       13 of 13 items passed, 42 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS tmcc_top: 32 passed; not applicable: rebuilt, levels

The record check held the run's figures within 2% of runs/signoff.csv. Every figure of report.json
is equal to run 34's (setup +0.711 ns, hold +0.116 ns, drop 0.289%, power 69.53 mW at the peak,
54,047 placed cells, 0 cells added, removed, resized or moved, 15 nets routed again), except those
that a release counts on the locked bench alone, coverage 99.3% of lines and 99.2% of branches and
75% of the control mutants (15 of 20, against a bar of 70%), and the bench's time in Verilator,
21.5 s against 19.6 s. The standby and BCH power windows met their goals (7.08 mW against 8.0 mW,
12.27 mW against 30.8 mW), and the port latency goal passed at both corners (1.590 ns and 0.696 ns,
tree mean 0.685 ns). ``make signoff`` ended with exit 0 after 48.9 minutes. Release 1.3 (commit
afd2bf0) stays buildable by the same command from a clean checkout of that commit, as run 31 did.

Whole sign-off run 31: release 1.3
----------------------------------

Run 31 is ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8 SIGNOFF_CORES=8`` from a clean checkout
of commit afd2bf0, the release 1.3 commit, which holds runs/signoff.csv from run 30 and an empty
signoff/pending. Every stage was rebuilt with eight threads, the hand-off views with the spare table
were built and read back (``SPARES PASS``, ``HANDOFF PASS``), the floorplan check, the scan shift
simulation (``SCAN PASS: 9 chains, 2838 shift cycles``), the four-state reset check (``XCHECK PASS``)
and the port comparison with release 1.1's RTL on all nine bench runs passed. The rebuilt
6_final.def has the same sha256 as in runs 29 and 30 (34107b4fd3fd58fc...), and ``strmcmp`` found its
GDS equal to run 30's, on which the kit's extra rule set runs (runs/extra_rules.rst). This DEF is
the base database of a later metal-only change.

The verdict, with the release bars::

    PASS  drc          3 of 3 items passed, 1325 s
    PASS  lvs          11 of 11 items passed, 1348 s
    PASS  rtl          7 of 7 items passed, 1372 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       13 of 13 items passed, 90 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS tmcc_top: 31 passed; not applicable: frozen, rebuilt, levels

The record check held the run's figures within 2% of runs/signoff.csv. Every figure of report.json
is equal to run 30's (setup +0.711 ns, hold +0.116 ns, drop 0.289%, power 69.36 mW at the peak,
54,047 placed cells), except those that a release counts on the locked bench alone: coverage 99.3%
of lines and 99.2% of branches, and 75% of the control mutants (15 of 20, against a bar of 70%). The
standby and BCH power windows met their goals (7.12 mW against 8.0 mW, 12.30 mW against 30.8 mW),
and the port latency goal passed at both corners::

    PASS slow_1p08V_125C symbols  mean 1.590 ns, +0.002 ns from 1.588 (at most 0.010)
    PASS fast_1p32V_m40C symbols  mean 0.696 ns, +0.005 ns from 0.691 (at most 0.010)
    PASS fast_1p32V_m40C tree     mean 0.685 ns, -0.006 ns from 0.691 (at most 0.010)
    port latency PASS

``make signoff`` ended with exit 0 after 40.3 minutes. Release 1.2 (commit 21d0164) stays buildable
by the same command from a clean checkout of that commit, as run 19 did.

Whole sign-off run 28: release 1.3 candidate
--------------------------------------------

Run 28 is ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8 SIGNOFF_CORES=8`` from a clean checkout
of commit 5a4b4d4, then named release 1.3, which holds runs/signoff.csv from run 27. It passed
sign-off as below, but the symbol port registers missed the project's port latency goal at the slow
corner, so run 31's layout replaced it and commit 5a4b4d4 is not a release. Every stage was
rebuilt with eight threads, the hand-off views with the spare table were built and read back
(``SPARES PASS``, ``HANDOFF PASS``), the floorplan check, the scan shift simulation (``SCAN PASS: 9
chains, 2838 shift cycles``), the four-state reset check (``XCHECK PASS``) and the port comparison
with release 1.1's RTL on all nine bench runs passed. The rebuilt 6_final.def has the same sha256 as
in run 27 (d478ba3c9ec2f5df...).

The verdict, with the release bars::

    PASS  drc          3 of 3 items passed, 2338 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       13 of 13 items passed, 124 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS tmcc_top: 31 passed; not applicable: frozen, rebuilt, levels

The record check held the run's figures within 2% of runs/signoff.csv. Every figure of report.json
is equal to run 27's (setup +0.711 ns, hold +0.116 ns, drop 0.289%, power 69.4 mW at the peak,
54,044 placed cells), except those that a release counts on the locked bench alone: coverage 99.3%
of lines and 99.2% of branches, and 75% of the control mutants (15 of 20, against a bar of 70%). The
sign-off verdict came 60 minutes after the start. The standby and BCH power windows met their goals (7.12 mW against 8.0 mW, 12.30 mW
against 30.8 mW). As in run 27, ``make signoff`` then ends
with the port latency goal's FAIL on the symbol registers at the slow corner (1.562 ns against
1.588 ns, runs/spares.rst), the item that run 31's layout closed.

Release 1.2 (commit 21d0164) is rebuilt by ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of that commit, as run 19 did. Beside run 28 its layout was rebuilt from a clean checkout of
21d0164 with ``make final NUM_CORES=4`` to the same 6_final.def (sha256 4997a689...).

Whole sign-off run 19: release 1.2
----------------------------------

Run 19 is ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8 SIGNOFF_CORES=8`` from a clean checkout
of commit 21d0164, the release 1.2 commit, which holds runs/signoff.csv from run 18. Every stage was
rebuilt with eight threads, the hand-off views were built and read back (HANDOFF PASS), the
floorplan check, the scan shift simulation (``SCAN PASS: 9 chains, 2838 shift cycles``), the
four-state reset check (``XCHECK PASS``) and the port comparison with release 1.1's RTL on all nine
bench runs passed, and the standby and BCH power windows met their goals (6.60 mW against 8.0 mW,
11.83 mW against 30.8 mW). The rebuilt 6_final.def has the same sha256 as in run 18 (4997a689...).

The verdict, with the release bars::

    PASS  drc          3 of 3 items passed, 2532 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       12 of 12 items passed, 135 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS tmcc_top: 31 passed; not applicable: frozen, rebuilt, levels

The record check held the run's figures within 2% of runs/signoff.csv. Every figure of report.json
is equal to run 18's (setup +0.663 ns, hold +0.044 ns, drop 0.285%, power 68.9 mW at the peak,
42,766 cells), except those that a release counts on the locked bench alone: coverage 99.3% of lines
and 99.2% of branches, and 75% of the control mutants (15 of 20, against a bar of 70%), where run 18
with the extra bench gave 99.4%, 99.3% and 80%. The bench's time in Verilator was 25.7 s against
14.9 s, on a machine that also ran the kit's deck and a CI run. The run took 68.0 minutes.
``.ci/run`` passed from a fresh clone of commit 21d0164 with an empty HOME in 18.8 minutes at four
cores, beside this run.

Release 1.1 (commit bfd9ef4) is rebuilt by ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of that commit. Its layout was rebuilt on the machine of run 19 to the same 6_final.def
(sha256 e21a7c63...), and its three power windows gave 83.76, 30.82 and 26.54 mW, the figures of
run 10.

Whole sign-off run 11: release 1.1
----------------------------------

Run 11 is ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8 SIGNOFF_CORES=8`` from a clean checkout
of commit bfd9ef4, the release 1.1 commit, which holds runs/signoff.csv from run 10. Every stage was
rebuilt with eight threads, the hand-off views were built and read back (HANDOFF PASS), the
floorplan check, the scan shift simulation (``SCAN PASS: 9 chains, 2829 shift cycles``) and the
four-state reset check (``XCHECK PASS``) passed, and the standby and BCH power windows ran after the
command. The rebuilt 6_final.def has the same sha256 as in runs 8 to 10 (e21a7c63...).

The verdict, with the release bars::

    PASS  lvs          11 of 11 items passed, 2852 s
    PASS  drc          3 of 3 items passed, 2881 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       12 of 12 items passed, 125 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS tmcc_top: 31 passed; not applicable: frozen, rebuilt, levels

The record check held the run's figures within 2% of runs/signoff.csv. Every figure of report.json
is equal to run 10's (setup +0.684 ns, hold +0.088 ns, drop 0.340%, power 83.8 mW at the peak,
43,065 cells, coverage 99.3% and 99.2%, mutants 90% and 80%), except the bench's time in Verilator,
24.8 s against 25.7 s. The standby and BCH windows gave 26.5 mW and 30.8 mW, as in run 10, and
``strmcmp`` found the GDS equal to the one that the kit's deck reads (runs/extra_rules.rst). The run
took 72.1 minutes. ``.ci/run`` passed from a fresh clone of commit c5a9541, which differs from
bfd9ef4 only in the power breakdown's row names and runs/power.rst, with an empty HOME in 13.7
minutes at four cores.

Release 1.0 (commit 80af312) is rebuilt by ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of that commit. Its ``.ci/run`` passed again from a fresh clone with an empty HOME
(15.9 minutes at four cores) on the machine of run 11.

Whole sign-off run 9: release 1.0
---------------------------------

Run 9 is ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8 SIGNOFF_CORES=8`` from a clean checkout
of commit 80af312, the release 1.0 commit, which holds runs/signoff.csv from run 8. Every stage was
rebuilt with eight threads, the hand-off views were built and read back (HANDOFF PASS), and the
floorplan check, the scan shift simulation (``SCAN PASS: 9 chains, 2829 shift cycles``) and the
four-state reset check (``XCHECK PASS``) passed before the command ran. It took 62 minutes. The
rebuilt 6_final.def has the same sha256 as in run 8 (e21a7c63...), and ``strmcmp`` found the GDS
equal to the one that the kit's deck checked (runs/extra_rules.rst).

The verdict, with the release bars::

    PASS  drc          3 of 3 items passed, 2827 s
    PASS  lvs          11 of 11 items passed, 2842 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       12 of 12 items passed, 131 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tmcc_top: 31 passed; not applicable: frozen, rebuilt, levels

The record check held the run's figures within 2% of runs/signoff.csv. Every figure of
report.json that the README's table quotes is equal to run 8's (setup +0.684 ns, hold +0.088 ns,
clock latency 1.684 ns, skew 0.207 ns, drop 0.259%, power 61.5 mW, 43,065 cells, coverage 99.3%
and 99.2%, mutants 90% and 80%, stall share 1.081%, 13,322 cycles an iteration), except the bench's
time in Verilator, 24.3 s against 22.0 s.
