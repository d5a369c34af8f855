# release 3.0: release 2.0's design and flow settings in a 2,500 x 2,500 um slot
include $(dir $(DESIGN_CONFIG))config.mk

# floorplan
# 5,208 sites by 655 rows, with release 2.0's margins to the die edge
export DIE_AREA = 0 0 2499.84 2497.32
export CORE_AREA = 10.08 11.34 2489.76 2487.24
export POST_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))compact/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))compact/macro_place.tcl
export PIN_PLAN = $(dir $(DESIGN_CONFIG))compact/pin_plan.tsv
# posterior_north: posterior macros in the north row; check_north swaps them with the check-state
# macros (the floorplan study of doc/specification.rst)
export MACRO_ARRANGEMENT = posterior_north

# clock tree
# the upper levels of the tree lie further from the north-east macro's clock pin on this outline:
# within 500 um no node of the free tree arrived early enough, and within 700 um the best put P2's
# pin only 0.01 ns ahead on estimated wires (+0.21 ns once extracted, +0.025 ns of setup)
export SRAM_CLOCK_REACH = 1000
