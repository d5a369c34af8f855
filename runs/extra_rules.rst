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

The extra rule set runs as one KLayout job on one core. It started at 00:00 together with the main
tables and had not finished at 04:28, after about 300 minutes of processor time, when this record was last
committed; it writes no progress of its own. Its result is still open. The release GDS is the same
layout (runs/release.rst), so the result, when it comes, applies to release 1.0.
