Metal-only trial on release 1.3
===============================

Release 1.3 is the base layout for functional changes made in Metal1 to Metal5 alone. Run 32 tried
the rules of doc/specification.rst (Spare cells, Metal-only changes) on its routed database with a
change that keeps the function, so that the spares' use is exercised before a real change needs it.

The change
----------

``make eco-trial`` (flow/eco_trial.tcl, target in flow/stages.mk) reads the final database of the
base layout, whose 6_final.def is release 1.3's (sha256 34107b4fd3fd58fc..., rebuilt from commit
b255abf's flow), and cuts the net ``u_regfile.u_config.hold_slot_length[14]``. That net runs from the
fabric clock's hold register of bit 14 of ``SLOT_LENGTH`` to the core clock's ``cfg_slot_length[14]``
across the configuration crossing, and to the scan input of the next flop on its chain. The two
inverters of cluster ``spare_c87``, 5 um from the hold register, go into it in series: the register's
``Q`` drives the new net ``eco_trial_head`` into ``spare_c87_inv_0``, whose output drives the new net
``eco_trial_middle`` into ``spare_c87_inv_1``, and that drives the old net and its two loads.

As the specification asks, both inverters came off their tie net ``spare_c87_low_1``, which keeps its
other inputs and its ``dont_touch``, ``dont_touch`` was lifted from the two inverters only, and no
cell was added, moved, resized or removed, fillers included. The script compares every instance's
master, place and orientation before and after and stops on any difference. The cut net and the tie
net lost their wires, and the router wired them and the two new nets again on Metal1 to Metal5 with
no violation and no antenna fault::

    ECO TRIAL PASS: u_regfile.u_config.hold_slot_length\[14\] driven through spare_c87_inv_0 and spare_c87_inv_1, 2 nets routed again, 296179 instances in place

The flow then wrote the final reports, netlist, DEF and GDS of the variant ``eco_trial`` as it does
for the base. The spare table on that database (``make spare-table`` with the variant's results) gives
1,250 free spare cells of 1,252 and two used in ``spare_c87``, and keeps the largest distances
(142.93 um on ``clk``, 139.00 um on ``hclk``) and ``SPARES PASS``. The script failed, as it should, on
the trial's own result (``spare_c87_inv_0 is in use``) and on a register named as a spare (``is not a
spare inverter``).

Sign-off of the change
----------------------

``make eco-trial-signoff`` runs sign-off with signoff/tmcc_top_eco_trial.toml and ``-D
variant=eco_trial``: the block's configuration and limits, and a ``[frozen]`` table whose start is the
base's final DEF. It keeps the ports, the placement, the base layers (the same cells in the same
places, fill too), the pins, their order and the outline, and holds the wires and vias above Metal5.
The checks are those that a metal-only change can move: frozen, equivalence with the synthesized
netlist, structure, placement, macros, grid, routing, antennas, parasitics, corners, slack, clocks,
electrical, SDC, constraints, exceptions, DRC and LVS.

The first run (run 32a) listed Metal1 to Metal5 and Via1 to Via4 under ``[frozen] layers``, read as
the layers that the change may touch. Sign-off reads that list as the layers whose wires and vias
must stay, and failed frozen on the nine of them with the trial's new vias and wires, as it should;
its other 17 checks passed. The configuration now holds TopVia1, TopMetal1, TopVia2 and TopMetal2.

The second run (run 32) gave every check that it ran a pass, from ``make eco-trial-signoff`` with
eight threads in 20.8 minutes::

    PASS  structure    7 of 7 items passed, 33 s
    PASS  antenna      1 of 1 items passed, 91 s
    PASS  grid         7 of 7 items passed, 98 s
    PASS  placement    3 of 3 items passed, 115 s
    PASS  parasitics   3 of 3 items passed, 141 s
    PASS  electrical   19 of 19 items passed, 143 s
    PASS  slack        36 of 36 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  corners      12 of 12 items passed, 147 s
    PASS  macros       11 of 11 items passed, 164 s
    PASS  constrained  19 of 19 items passed, 227 s
    PASS  clocks       16 of 16 items passed, 230 s
    PASS  exceptions   3 of 3 items passed, 232 s
    PASS  sdc          21 of 21 items passed, 232 s
    PASS  frozen       10 of 10 items passed, 275 s
    PASS  routing      6 of 6 items passed, 905 s
    PASS  drc          3 of 3 items passed, 1224 s
    PASS  lvs          11 of 11 items passed, 1244 s
    SIGNOFF PARTIAL tmcc_top_eco_trial (not signed off): 18 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, crossings, power, ir, rebuilt, levels, goals, faults, record

Frozen found no change in the ports, the placement, the base layers, the pins, their order, the
outline and the layers above Metal5, and counted 0 cells added, removed, resized or moved and 4 nets
routed again (the cut net, the tie net and the two new nets). Equivalence with the synthesized
netlist holds with the two inverters in the net. Setup is +0.710 ns and hold +0.116 ns, as in the
base. The checks left out need the bench, the activity or the planted faults, which a change with a
new function would run again with its own RTL; as ``PARTIAL`` says, the trial is not signed off and
is no release.

What the trial shows and leaves open
------------------------------------

A spare gate of release 1.3 can be taken off its tie net, driven from a functional net and made to
drive that net's loads on Metal1 to Metal5 alone, and sign-off's frozen check then confirms that no
base layer changed. The trial used two inverters of one fabric-clock cluster. It did not use a spare
flop, whose reset, scan enable and chain splice (doc/specification.rst, Metal-only changes) stay
untried, nor a cluster on the core clock, nor a change that alters the function and with it the RTL,
the bench and the equivalence reference.

Release 2.0
-----------

The trial ran again on release 2.0's final database (run 40's layout, 6_final.def sha256
5cdb4cfedafc1a4c), so that the new grade is ready for a metal-only change. Cluster ``spare_c87`` of
release 1.3 is not in release 2.0's layout, whose 87 clusters are numbered anew, and the script
stopped on the first try (``ECO TRIAL FAIL: no spare spare_c87_inv_0``). The trial now takes the two
inverters of ``spare_c86``, the ``hclk`` cluster 98 um from the same hold register, and cuts the same
net::

    ECO TRIAL PASS: u_regfile.u_config.hold_slot_length\[14\] driven through spare_c86_inv_0 and spare_c86_inv_1, 2 nets routed again, 295315 instances in place

``make eco-trial-signoff`` with four threads, beside the whole sign-off run 40, passed all 18 checks
that it runs (``SIGNOFF PARTIAL``, 18 passed, the last being lvs after 1,846 s). Frozen counted
0 cells added, removed, resized or moved, 4 nets routed again, and no change in the ports, the
placement, the base layers, the pins, their order, the outline and the layers above Metal5. Setup is
+0.138 ns and hold +0.117 ns at the fast corner, as in the base. ``make mask-list`` lists the nine
masks that the trial changed, Metal1 to Metal5 and Via1 to Via4, and none other (``MASKS PASS``).

Release 3.0
-----------

``make VARIANT=compact eco-trial`` ran the same change on the compact product's final database
(6_final.def sha256 96d6486516b01688..., commit b10ba1a's flow), with the two inverters of
``spare_c73``, the fabric clock's cluster nearest the hold register (about 90 um away), as the
variant ``compact_eco_trial``::

    ECO TRIAL PASS: u_regfile.u_config.hold_slot_length\[14\] driven through spare_c73_inv_0 and spare_c73_inv_1, 2 nets routed again, 164629 instances in place

``make VARIANT=compact eco-trial-signoff`` then passed all 18 checks of the trial (frozen, equiv,
structure, placement, macros, grid, routing, antenna, parasitics, corners, slack, clocks, electrical,
sdc, constrained, exceptions, drc, lvs), with 0 cells added, removed, resized or moved against the
compact's final DEF and no change above Metal5. ``make VARIANT=compact mask-list`` found 9 masks
changed, Metal1 to Metal5 and Via1 to Via4, and no other.

Releases 2.1 and 3.1
--------------------

The trial ran on the final databases of commit e924e6f, the layouts that the whole sign-off runs 86
(base, 6_final.def sha256 1827d7143553c0f1...) and 87 (compact, 4a4223b595011a59...) rebuilt, each built
beside them in a clone of its own with the same DEF.

In the base, ``spare_c86`` lies 54 um from the hold register (``spare_c85``, 36 um away, is the
nearest ``hclk`` cluster)::

    ECO TRIAL PASS: u_regfile.u_config.hold_slot_length\[14\] driven through spare_c86_inv_0 and spare_c86_inv_1, 2 nets routed again, 295739 instances in place

``make eco-trial-signoff`` passed all 18 checks (``SIGNOFF PARTIAL``, 18 passed, lvs last after
2,101 s), and ``make mask-list`` found seven masks changed, Metal1 to Metal4 and Via1 to Via3
(``MASKS PASS``).

In the compact, the clusters are numbered anew with the layout, and ``spare_c73`` lies at the west
die edge, about 2,000 um from the register at (1422, 74) um. The trial with it routed, but its
sign-off failed the electrical check on the long wire, 17 checks passing::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst spare_c73_inv_1/Y 365 fF (at most 300), u_regfile.u_config.hold_slot_length[14]$_DFF_P_/Q 342.3 fF (at most 300)

The compact's trial therefore takes ``spare_c76``, the nearest ``hclk`` cluster, 69 um from the
register (flow/stages.mk)::

    ECO TRIAL PASS: u_regfile.u_config.hold_slot_length\[14\] driven through spare_c76_inv_0 and spare_c76_inv_1, 2 nets routed again, 163675 instances in place

``make VARIANT=compact eco-trial-signoff`` then passed all 18 checks, frozen counting 0 cells added,
removed, resized or moved, and ``make VARIANT=compact mask-list`` found 9 masks changed, Metal1 to
Metal5 and Via1 to Via4 (``MASKS PASS``).

Releases 2.2 and 3.2
--------------------

The trial ran on the final databases of commit 272693c, the layouts that the whole sign-off runs 111
(base, 6_final.def sha256 46f6e44780e19a26...) and 112 (compact, f0cd56a01bffd0b3...) rebuilt, each built
beside them in a clone of its own with the same DEF. The clusters are numbered anew with the
layout: ``spare_c86`` now lies 778 um from the hold register at (1352.64, 189.00) um in the base,
and ``spare_c76`` 1,324 um from it at (1516.80, 102.06) um in the compact. A first base trial with
``spare_c86`` passed its 18 checks on that long wire. The trials therefore take the nearest ``hclk``
clusters, ``spare_c90`` (41 um) in the base and ``spare_c80`` (46 um) in the compact
(flow/stages.mk)::

    ECO TRIAL PASS: u_regfile.u_config.hold_slot_length\[14\] driven through spare_c90_inv_0 and spare_c90_inv_1, 2 nets routed again, 296154 instances in place

``make eco-trial-signoff`` passed all 18 checks (``SIGNOFF PARTIAL``, 18 passed), and ``make
mask-list`` found five masks changed, Metal1 to Metal3 and Via1 and Via2 (``MASKS PASS``). The first
trial with ``spare_c86`` had also passed its 18 checks, with nine masks changed.

In the compact::

    ECO TRIAL PASS: u_regfile.u_config.hold_slot_length\[14\] driven through spare_c80_inv_0 and spare_c80_inv_1, 2 nets routed again, 164617 instances in place

``make VARIANT=compact eco-trial-signoff`` passed all 18 checks, and ``make VARIANT=compact
mask-list`` found nine masks changed, Metal1 to Metal5 and Via1 to Via4 (``MASKS PASS``). The
trials of releases 2.1 and 3.1, with ``spare_c86`` and ``spare_c76``, run at commit c9200c4.
