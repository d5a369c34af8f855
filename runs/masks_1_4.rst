Mask list and spare table of release 1.4
========================================

Release 1.4 is a metal-only change on release 1.3's routed database (doc/specification.rst, Release
1.4 change). Two project scripts describe it for the hand-off. flow/mask_diff.py lists the masks
whose GDS layers differ from release 1.3's, and flow/spare_table.tcl gives each spare cluster's
state from the database. Both ran on the layout of the flow's variant ``slot_restart`` whose
change.txt lists five used cells of ``spare_c11``, 15 nets routed again and the two tie nets
``spare_c11_low_3`` and ``spare_c11_high_0`` left without a load.

Mask list
---------

``make mask-list`` runs flow/mask_diff.py in KLayout on the base's and the change's 6_final.gds and
writes build/handoff/tmcc_top_masks.txt. The script compares the top cell's instances by cell and
transformation, each cell's own shapes and instances layer by layer, and the top cell's own shapes
layer by layer as a region XOR. Only the places of differing instances and of differing top-cell
shapes are then compared flattened, layer by layer, so the geometry of the whole die is never
flattened. Layer names come from the kit's sg13g2.lyp, read at run time. A layer that differs and
is not one of ``MASKS_ALLOWED`` (Metal1 to Metal5 and Via1 to Via4, any datatype), or that the kit
does not name, fails the run, and so do an unreadable file, a missing top cell and unequal database
units. No view is left behind by a failed run.

Two equal files pass with no mask, because a rebuilt release must compare that way. The make target
passes ``require_change=1``, so that release 1.4 fails when no mask differs.

The base's results folder holds no 6_final.gds, since its final stage ran again after its GDS was
written. The base GDS was therefore streamed from the base's 6_final.def (sha256
34107b4fd3fd58fc..., release 1.3's) with the flow's own GDS step in build/masks/flow, with
``OPENROAD_EXE`` as tools/flow.mk sets it, and the target was pointed at it::

    W=$PWD/build/masks/flow
    mkdir -p $W/results/ihp-sg13g2/tmcc_top/base $W/logs/ihp-sg13g2/tmcc_top/base
    cp build/flow/results/ihp-sg13g2/tmcc_top/base/6_final.def $W/results/ihp-sg13g2/tmcc_top/base/
    make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$W \
        OPENROAD_EXE=$OPENROAD_EXE NUM_CORES=4 do-gds
    make mask-list MASKS_BASE_GDS=build/masks/flow/results/ihp-sg13g2/tmcc_top/base/6_final.gds

The same step on the change's DEF gave a file that the mask list found equal to the flow's own (no
mask, no differing instance), although their bytes differ in the time stamps. The run took 25 s and
passed::

    instances of tmcc_top: 57 only in the base, 86 only in the change, 0 cells changed below it
    MASKS PASS: masks that differ: 7 (Metal1 drawing, Metal2 drawing, Via1 drawing, Via2 drawing, Metal3 drawing, Via3 drawing, Metal4 drawing)

.. table:: Masks of release 1.4 that differ from release 1.3

   =============  =============  ==================
   GDS layer      kit name       XOR area (um2)
   =============  =============  ==================
   8/0            Metal1         1.116
   19/0           Via1           0.975
   10/0           Metal2         54.126
   29/0           Via2           2.924
   30/0           Metal3         69.025
   49/0           Via3           0.325
   50/0           Metal4         29.154
   =============  =============  ==================

The change therefore needs seven masks, all drawing layers. Metal5 and Via4 are unchanged, as are
every pin and text layer. The instances that differ are vias only: 57 removed and 86 added on Via1
to Via3. As a cross-check outside the project, a hierarchical XOR of all 34 layers of both files
(KLayout's deep regions) found the same seven layers with the same areas, in 4 min 45 s.

.. table:: Runs of the mask list on other inputs

   ==========================================  =====================================================
   input                                       result
   ==========================================  =====================================================
   build/masks/bad_topmetal1.gds               fails: ``TopMetal1 drawing (126/0) differs (78.000
                                               um2)``, 26 s
   build/masks/bad_activ.gds                   fails: ``Activ drawing (1/0) differs (531.180 um2)``,
                                               with one cell changed below the top, 84 s
   the change's GDS as both files              fails in make (``no mask differs``), passes with no
                                               mask without ``require_change``
   a missing base file                         fails: ``was not read``
   the default base, $(RESULTS)/6_final.gds    fails: ``was not read``, as the file does not exist
   ==========================================  =====================================================

The two bad files are copies of the change's GDS, one with a 10 um square on TopMetal1 in the top
cell and one with a 0.3 um square on Activ inside ``sg13g2_inv_1``, written with::

    $PYTHON_EXE -c '
    import klayout.db as db
    layout = db.Layout()
    layout.read("build/flow/results/ihp-sg13g2/tmcc_top/slot_restart/6_final.gds")
    layout.cell("tmcc_top").shapes(layout.layer(126, 0)).insert(db.DBox(1000, 1000, 1010, 1010))
    layout.write("build/masks/bad_topmetal1.gds")
    layout = db.Layout()
    layout.read("build/flow/results/ihp-sg13g2/tmcc_top/slot_restart/6_final.gds")
    layout.cell("sg13g2_inv_1").shapes(layout.layer(1, 0)).insert(db.DBox(0.2, 0.2, 0.5, 0.5))
    layout.write("build/masks/bad_activ.gds")'
    for bad in bad_topmetal1 bad_activ; do
        make mask-list MASKS_BASE_GDS=build/masks/flow/results/ihp-sg13g2/tmcc_top/base/6_final.gds \
            MASKS_CHANGE_GDS=build/masks/$bad.gds MASKS_VIEW=build/masks/${bad}_masks.txt MASKS=build/masks/$bad
    done

The other rows overrode ``MASKS_BASE_GDS`` with the change's GDS or with build/masks/none.gds, and
``MASKS_VIEW`` and ``MASKS`` with folders of build/masks.

Spare table
-----------

flow/spare_table.tcl reads each spare cell's state from its pins. A free cell has every input on a
tie net of its cluster, a flop's clock pin aside, and drives nothing. A used cell drives a load and
has no input left on a tie. A spare cell that takes a functional input and drives nothing fails the
table. A cell without function is a tie cell that drives nothing, allowed only in a cluster with a
used cell, or a cell outside the clusters that a change parked on a tie net. The checks of the free
cells (ties and their values, ``dont_touch``, ``FIRM``) are those of release 1.3, and ``FIRM`` is
checked for every cell of a cluster, used or not. The view gains the column ``without_function``, a
space-separated list like ``used``, and the read-back compares both lists.

``make spare-table NUM_CORES=4`` ran on the change's database, and with
``TABLES_RESULTS=build/flow/results/ihp-sg13g2/tmcc_top/base`` on the base's. Both passed in about
two seconds with the same largest distances as release 1.3 (142.93 um on ``clk``, 139.00 um on
``hclk``)::

    base: spare cells 1252, free 1252, used 0, cells without function 0
    1.4:  spare cells 1252, free 1247, used 5 (spare_c11_and2_0 spare_c11_flop_0 spare_c11_inv_0 spare_c11_nor2_0 spare_c11_or2_0), cells without function 2 (spare_c11_tiehigh_0 spare_c11_tielow_3)

Both databases also report one other cell that drives nothing, ``rebuffer9323``, an inverter of the
timing repair whose output net has no load. It is counted and does not fail the table, because it
is in release 1.3 already.

The view was written and read back on both databases with the environment of the make's
``spare_table`` call, into build/tables rather than build/handoff, where ``$PNR`` stands for the
place and route command of tools/flow.mk (``PNR_SCRIPT``)::

    for v in base slot_restart; do for mode in write check; do
        SPARE_ODB=$PWD/build/flow/results/ihp-sg13g2/tmcc_top/$v/6_final.odb SPARE_MODE=$mode \
        SPARE_VIEW=$PWD/build/tables/tmcc_top_spares_$v.csv SPARE_SUMMARY= SPARE_MAX_DISTANCE=150 \
            $PNR flow/spare_table.tcl > build/tables/spares_${v}_$mode.log 2>&1
    done; done

Each read-back found 0 clusters differing from the database. The used and left cells of the change's view match change.txt exactly, with the
tie nets' names mapped to their tie cells::

    C=build/flow/results/ihp-sg13g2/tmcc_top/slot_restart/change.txt
    V=build/tables/tmcc_top_spares_slot_restart.csv
    diff <(awk '$1 == "used" {print $2}' $C | sort) <(tail -n +2 $V | cut -d, -f7 | tr ' ' '\n' | grep . | sort)
    diff <(awk '$1 == "unloaded" {print $2}' $C | sed 's/_low_/_tielow_/; s/_high_/_tiehigh_/' | sort) \
        <(tail -n +2 $V | cut -d, -f8 | tr ' ' '\n' | grep . | sort)

Both diffs were empty, and the base's view lists no used or left cell.

.. table:: Runs of the spare table on other inputs

   ==============================================  =================================================
   input                                           result
   ==============================================  =================================================
   change's database, ``spare_c11_and2_0/B`` put   fails: used cell spare_c11_and2_0 has B on
   back on ``spare_c11_low_0``                     spare_c11_low_0
   change's database, ``spare_c11_and2_0/X``       fails: spare_c11_and2_0 takes a functional
   disconnected                                    input and drives nothing
   change's view without ``spare_c11_tielow_3``    fails: ``view: spare_c11 leaves
                                                   {spare_c11_tiehigh_0} without function, the
                                                   database {spare_c11_tiehigh_0
                                                   spare_c11_tielow_3}``
   change's view with ``spare_c11``'s last column  fails: ``view line 13 is not read``
   cut off
   ==============================================  =================================================

The first bad database was written in the place and route tool by::

    read_db build/flow/results/ihp-sg13g2/tmcc_top/slot_restart/6_final.odb
    set block [ord::get_db_block]
    set tie [$block findNet spare_c11_low_0]
    set iterm [[$block findInst spare_c11_and2_0] findITerm B]
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tie
    $tie setDoNotTouch 1
    write_db bad_tied.odb

The second disconnects ``X`` of the same cell in the same way, and the views were edited with sed.

Not run
-------

``make handoff`` and ``make handoff-check`` were not run, so build/handoff/tmcc_top_spares.csv was
not written by make. ``make mask-list`` on its default inputs fails until the base's 6_final.gds is
built again with ``make gds``.

In the whole sign-off run 34 (runs/slot_restart.rst) the hand-off built the mask list from the base's
own 6_final.gds, rebuilt from a clean checkout, and listed the same seven masks, and
``make handoff-check`` built it a second time and found it equal.
