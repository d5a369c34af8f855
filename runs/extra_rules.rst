Kit deck with its extra rules on the release GDS
================================================

Sign-off's drc check leaves out the kit's extra rules on a design of over 10,000 cells
(``decks.extra_rules = false`` in signoff/tmcc_top.toml), and it treats the SRAM macros as black
boxes. The kit's own DRC script was therefore run once on the GDS of the released layout, with the main
rule tables and the extra rule set (rule_decks/sg13g2_maximal.drc) and without density, with three
parallel jobs::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=tmcc_top.gds \
        --topcell=tmcc_top --run_dir=run --mp=3 --no_density

The GDS came from the final stage built at commit 38ed824 (6_final.def sha256 e21a7c63...). The
clean checkout of the closure run (run 8) rebuilt the same DEF (same sha256), and ``strmcmp`` found
its GDS equal to the one checked here.

Main rule tables
----------------

All 37 tables ran to the end. 36 report no marker. The off-grid table reports 8,192 markers of
``metal1_pin_Offgrid``, exactly 1,024 in each of the eight SRAM macros: 1,024 in the cell
RM_IHPSG13_1P_512x64_c2_bm_bist itself, and 7,168 that the deck reports in the top cell, every one
of them inside the outline of one of the seven placed RM_IHPSG13_1P_2048x64_c2_bm_bist macros
(1,024 each). They are Metal1 pin shapes of the kit's macro layouts. No marker lies in the block's
own cells or wiring.

Extra rules
-----------

The first attempt ran the extra rule set as one KLayout job beside the main tables, from 00:00. It
had not finished at 04:28, after about 300 minutes of processor time, and it was stopped at 04:30
without a result. The deck writes its log only at its start and its end, and it prints a line a rule
to a buffered output, so that run showed nothing of its progress.

The second attempt started at 05:46 the next day on the same GDS, with only the deck's own options
(the main tables reduced to the pin and forbidden tables, which ended in minutes)::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=tmcc_top.gds \
        --topcell=tmcc_top --run_dir=run --mp=2 --density_thr=4 --no_density \
        --no_feol --no_beol --no_offgrid --no_angle [--run_mode=flat]

.. table:: Runs of the extra rule set on the release GDS

   ====================  =======  ==========================================================================
   run                   started  state at 10:12
   ====================  =======  ==========================================================================
   deep mode             05:46    running, no rule reported, 5 h 14 min of processor time
   flat mode             05:46    killed by the kernel for want of memory at 06:19, at 31 GB
   deep mode, on a       06:48    the same command with its output on a terminal, so that the deck's line
   terminal                       a rule is not held back: no rule by 08:19 (1 h 42 min), then stopped
   deep mode, verbose    08:04    KLayout on the deck with the same switches and ``-d 21``, which prints
                                  the deck line of every operation: no rule reported, 2 h 19 min
   deep mode, verbose,   08:19    as above with the deck's own switch ``latchUpRules=false``: no rule
   no latch-up                    reported, 2 h 4 min
   ====================  =======  ==========================================================================

The verbose runs show where the time goes. The deck's first rule (NW.a) stands at line 2,024, after
about 1,600 lines of layer derivations. Among them, line 1,657 grows every contact inside Activ by 6
um in 29 steps of 0.21 um (a sizing and an AND with Activ for each step, line 1,275). On this die a
step took about a minute, and both verbose runs had finished the 29 steps by 09:05. At 10:12 both
were still in the derivations after them, whose deck lines they print out of order. The latch-up
rules at line 2,838 repeat the same loop for every NWell tie in 200 steps of 0.1 um, and twice more
in 29 steps, so the whole set needs several more hours. The run without the latch-up rules skips
those loops only. The result of the extra rules is still open. The release GDS is the layout of runs
8 to 11, so the result, when it comes, applies to releases 1.0 and 1.1.

Third attempt
-------------

The third attempt started at 11:03 the next day on the GDS of release 1.1 rebuilt from commit bfd9ef4
(6_final.def sha256 e21a7c63..., the layout of runs 8 to 11), as two KLayout jobs on the deck with the
switches that run_drc.py gives it for the extra rule set in deep mode, ``-d 21`` for its progress,
two threads each, and only the deck's own options: one with the latch-up rules (the deck's default)
and one with ``latchUpRules=false``.

.. table:: Runs of the extra rule set, third attempt

   ================  =======  ========================================================================
   run               started  state
   ================  =======  ========================================================================
   no latch-up       11:03    ended at 13:30 (2 h 27 min, 5.4 GB): 287 rules, no marker
                              (``Number of DRC errors for maximum rule set: 0``, an empty report)
   with latch-up     11:03    ended at 15:35 (4 h 32 min, 5.7 GB): 292 rules with the latch-up rules
                              LU.a to LU.d1, no marker, an empty report
   no latch-up,      13:50    running at 15:38 on release 1.2's GDS, at deck line 1,992 after 1 h 48 min
   release 1.2
   ================  =======  ========================================================================

These are the first results of the extra rule set on this block. The whole set, latch-up rules
included, found no marker on the layout of releases 1.0 and 1.1, so with the main tables above the
kit's DRC is clean there apart from the off-grid pins inside the kit's SRAM layouts. The latch-up
rules spent most of their time in the 200 steps of 0.1 um for every NWell tie (deck line 2,838).
At 13:50 the run without the latch-up rules was started on the GDS of release 1.2 (run 18,
6_final.def sha256 4997a689..., GDS sha256 63f32fec...). It was still going when this record was
written, and it dies with the session, so for release 1.2 the extra rules are open.

Releases 1.2 and 1.3
--------------------

The next session started the whole set again, latch-up rules on as the deck's default, deep mode and
two threads, on release 1.2's GDS (the same file as above, GDS sha256 63f32fec...) at 16:30. Release
1.3's GDS got the same run from 18:14, on the layout of its record run 27 (6_final.def sha256
d478ba3c9ec2f5df..., GDS sha256 cb66b26f...), which the release run 28 rebuilt to the same DEF. A
first start at 17:25 on the layout of run 23 was stopped, since the clock balance changed that
layout. The whole set, latch-up rules included, found no marker on release 1.2's GDS, as on release 1.1's.
The run on release 1.3's GDS had not ended when this record was written, so for release 1.3 the
extra rules are open. A run that the end of the session stops is lost with it.

.. table:: Runs of the extra rule set with latch-up rules, releases 1.2 and 1.3

   ===========  =======  =========================================================================
   GDS          started  state at 20:56
   ===========  =======  =========================================================================
   release 1.2  16:30    ended at 20:53 (4 h 22 min, 5.8 GB): 292 rules with the latch-up rules
                         LU.a to LU.d1, no marker (``Number of DRC errors for maximum rule set:
                         0``, an empty report)
   release 1.3  18:14    running, at deck line 2,788 after 2 h 42 min, ahead of the latch-up rules
                         at line 2,836
   ===========  =======  =========================================================================

Release 1.3 after the trim round
--------------------------------

Release 1.3 is now the layout of runs 29 to 31, whose clock balance ends with a trim round
(runs/spares.rst), so the run above on the layout of run 27 no longer applies to it, and it died
with its session in any case. Run 27's layout was then rebuilt from commit 5a4b4d4 on a new machine
(6_final.def sha256 d478ba3c9ec2f5df..., as in run 27), and the whole set started on its GDS at
21:04. It was stopped at 21:48, once run 30 had passed, to give its threads to the release run. The
same whole set, latch-up rules on as the deck's default, deep mode and two threads, ran on release
1.3's GDS from the clean checkout of run 30 (6_final.def sha256 34107b4fd3fd58fc..., GDS sha256
c9856959...), started at 21:13.

.. table:: Runs of the extra rule set with latch-up rules, release 1.3

   ======================  =======  =========================================================================
   GDS                     started  state
   ======================  =======  =========================================================================
   run 27's layout         21:04    stopped at 21:48, superseded by the layout of run 30
   release 1.3 (run 30)    21:13    ended at 23:33 (2 h 20 min, 6.1 GB): 292 rules with the latch-up
                                    rules LU.a to LU.d1, no marker (``Number of DRC errors for maximum
                                    rule set: 0``, a report without items)
   ======================  =======  =========================================================================

The whole set, latch-up rules included, found no marker on release 1.3's GDS, as on the GDS of
releases 1.1 and 1.2. Sign-off's drc check, which runs the kit's main rule tables with the SRAM
macros as black boxes, passed in runs 30 and 31. The run took 2 h 20 min on this machine, against 4 h 22 min for release
1.2's GDS on the machine before. The GDS of the release run 31 is equal to the one checked here
(``strmcmp``, runs/release.rst).

Release 1.4
-----------

Release 1.4 changes Metal1 to Metal4 and Via1 to Via3 of release 1.3's layout (runs/slot_restart.rst).
The same whole set, latch-up rules on, deep mode and two threads, was started on its GDS at 00:47,
three minutes after the layout's final version was built (6_final.def sha256 420b04779de89ab3...,
GDS sha256 6d60ddc2...). ``strmcmp`` found this GDS equal to the GDS of the whole sign-off run 34 and
of the release run 35.

.. table:: Runs of the extra rule set with latch-up rules, release 1.4

   ======================  =======  =========================================================================
   GDS                     started  state
   ======================  =======  =========================================================================
   release 1.4             00:47    ended at 03:28 (2 h 41 min, 6.2 GB): 292 rules with the latch-up
                                    rules LU.a to LU.d1, no marker (``Number of DRC errors for maximum
                                    rule set: 0``, a report without items)
   ======================  =======  =========================================================================

The whole set, latch-up rules included, found no marker on release 1.4's GDS, as on the GDS of
releases 1.1 to 1.3. It took 21 minutes longer than release 1.3's run, with runs 34 and 35 beside it
on eight threads each. Sign-off's drc check, with the kit's main rule tables, passed
in both runs.

Release 2.0
-----------

Release 2.0 is a new layout (runs/grade_2_0.rst). The same whole set, latch-up rules on, deep mode
and two threads, was started on its GDS at 05:36, two minutes after the layout's final version was
built (6_final.def sha256 5cdb4cfedafc1a4c..., GDS sha256 9af05e48c9d30903...), which the whole
sign-off runs 40 and 41 rebuilt to the same DEF.

.. table:: Runs of the extra rule set with latch-up rules, release 2.0

   ======================  =======  =========================================================================
   GDS                     started  state
   ======================  =======  =========================================================================
   release 2.0             05:36    ended at 07:57 (2 h 21 min, 6.4 GB): the whole set with the latch-up
                                    rules LU.a to LU.d1, no marker (``Number of DRC errors for maximum
                                    rule set: 0``, a report without items)
   ======================  =======  =========================================================================

The whole set, latch-up rules included, found no marker on release 2.0's GDS, as on the GDS of
releases 1.1 to 1.4. ``strmcmp`` found this GDS equal to the GDS of the release run 42. Sign-off's
drc check, with the kit's main rule tables, passed in runs 40 to 42.

Release 3.0
-----------

Release 3.0 is the compact product's layout (runs/compact.rst). The same whole set, latch-up rules
on, deep mode and two threads, was started on its GDS at 18:00, three minutes after the layout was
built at commit b10ba1a (6_final.def sha256 96d6486516b01688..., GDS sha256 31858376f64f8dcf...).
The whole sign-off run 47 rebuilt the same DEF from a clean checkout.

.. table:: Runs of the extra rule set with latch-up rules, release 3.0

   ======================  =======  =========================================================================
   GDS                     started  state
   ======================  =======  =========================================================================
   release 3.0             18:00    running at 20:16 (2 h 16 min), past the pin and forbidden tables; no
                                    result of the extra rules when this record was written
   ======================  =======  =========================================================================

Release 2.0's run on a layout of the same size took 2 h 21 min. The result for release 3.0 is open
until a run of the whole set ends on this GDS; a run that the end of a session stops is lost with it.
