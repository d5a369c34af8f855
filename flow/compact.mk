# release 3.0: release 2.0's design and flow settings in a 2,500 x 2,500 um slot
include $(dir $(DESIGN_CONFIG))config.mk

# floorplan
# a core of 5,166 sites by 655 rows, with release 2.0's margins to the die edge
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
# the 2048-word macros' reads need more than release 2.0's 0.40 ns once the tree is this deep: at
# 0.40 ns P1 and C0 came 0.31 to 0.32 ns ahead once extracted, +0.03 ns of setup at sign-off
export SRAM_CLOCK_AHEAD = 0.44
# the symbol buffer's macro gives its read data 6.79 ns after its clock at the slow corner, which
# leaves 2.4 ns without a schedule, and scheduled it was the earliest clock pin of the tree
export SRAM_CLOCK_KEEP = RM_IHPSG13_1P_512x64_c2_bm_bist

# the final stage delays an SRAM clock pin that lies more than this (ns) before the latest register at
# the slow corner, and that macro's read registers with it (flow/clock_skew.tcl): with the repaired
# holding set the tree's registers spread over 0.45 ns, and check-state macro C1's pin came 0.70 ns
# before the latest register at the route stage
export CLOCK_SKEW_TARGET = 0.54
# and before that, a 2048-word macro whose pin lies more than 0.03 ns under its aim on extracted wires
# gets its clock buffer on a node nearer the aim: the tree stage's estimated wires left posterior
# macro P0's pin 0.27 ns ahead of its read registers, and setup at -0.04 ns
export SRAM_CLOCK_FINAL_AHEAD = $(SRAM_CLOCK_AHEAD)
# and the tree stage takes each macro's best estimated node without measured tries: with the tries
# the timing repair after them moved a read register of P0 27 um, 154.5 um from its spare cluster
# against the 150 um limit, and the final stage measures and moves the buffers anyway
export SRAM_CLOCK_LATE_MAX =

# buffers of the tree that drive one buffer alone come out, up to three on every way from the pin
# (flow/clock_levels.tcl)
export CLOCK_LEVELS_REMOVE = 3
