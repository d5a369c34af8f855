Run 7: supply pins at the strap ends
====================================

Runs 1 to 6 made every TopMetal1 strap a supply pin over its whole length, and sign-off fed the
grid at all of them (75 VDD and 76 VSS pin shapes). That assumes a supply mesh on TopMetal2 over
the block, which the chip cannot give, because TopMetal2 over the block is kept for the tuner's RF
routing. The 0.04% drop of run 5 therefore did not describe the chip.

The straps now run out to the south and north die edges (``-extend_to_boundary``), and
flow/pdn_post.tcl puts a 2.2 x 5 um pin on TopMetal1 at each end of every full-height strap. Every
strap runs the full height, so each net has two pins a strap: 150 for VDD and 152 for VSS. The
grid itself is unchanged, so placement and routing are the same as before apart from the router's
own choices near the new strap ends.

The database was rebuilt from the floorplan at commit 388ebc7 (``make final``, eight threads), and
``signoff run --only grid,power,ir`` judged it::

    PASS  grid         7 of 7 items passed, 142 s
    PASS  power        4 of 4 items passed, 410 s
    PASS  ir           2 of 2 items passed, 671 s
            note: static, with ideal supplies: VDD over its 300 pin shapes on TopMetal1; VSS over its 304 pin shapes on TopMetal1

Sign-off reports 300 and 304 pin shapes for the 150 and 152 pins. The grid generator had already
marked each strap end at the die edge with a pin of its own (2.2 x 1.64 um), and flow/pdn_post.tcl
added its 5 um pins beside them. The script now removes the generator's pins first, and the
floorplan then holds 302 pin shapes in all. The solver's own log gives the drop on each net::

    Net              : VDD
    Worstcase IR drop: 3.14e-03 V
    Percentage drop  : 0.26 %
    Net              : VSS
    Worstcase IR drop: 3.05e-03 V
    Percentage drop  : 0.25 %

.. table:: Before and after

   =========================  ==========================  ==========================
   figure                     run 5 (straps as pins)      run 7 (pins at strap ends)
   =========================  ==========================  ==========================
   feed                       every strap, full length    both ends of every strap
   power (typical corner)     61.5 mW                     61.5 mW
   worst static drop          0.04%                       0.26% (3.1 mV)
   setup slack, flow report   +0.71 ns                    +0.71 ns
   clk insertion, skew        1.71 ns, 0.316 ns           1.71 ns, 0.311 ns
   =========================  ==========================  ==========================

The drop is well inside the block's 1% share of the 3% limit (doc/specification.rst, section
Floorplan and power grid), and near the estimate of one evenly loaded strap (0.19%). Current
density was not judged; the solver's largest current in one VDD segment is 0.66 mA.

The same database then passed sign-off's layout checks (``--only
routing,antenna,macros,placement,slack,clocks,electrical,lvs``), so the new pins leave LVS clean::

    PASS  placement    3 of 3 items passed, 53 s
    PASS  antenna      1 of 1 items passed, 201 s
    PASS  electrical   19 of 19 items passed, 389 s
    PASS  slack        36 of 36 items passed, 406 s
    PASS  macros       11 of 11 items passed, 427 s
    PASS  clocks       16 of 16 items passed, 717 s
    PASS  routing      6 of 6 items passed, 1354 s
    PASS  lvs          11 of 11 items passed, 2291 s
    figures: ... setup_slack_ns=0.68397 hold_slack_ns=0.088325

DRC was left to the kit's deck on the release GDS.
