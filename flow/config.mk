# design
export DESIGN_NAME = tmcc_top
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(dir $(DESIGN_CONFIG))../constraints/func.sdc
export CORNERS = slow fast

# macros
export ADDITIONAL_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

# cells
# scan flops come only from the swap after the floorplan
export DONT_USE_CELLS = sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 \
	sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*

# floorplan
export DIE_AREA = 0 0 2870.40 2822.40
export CORE_AREA = 10.08 11.34 2860.32 2812.32
export MAKE_TRACKS = $(dir $(DESIGN_CONFIG))tracks.tcl
export FASTROUTE_TCL = $(dir $(DESIGN_CONFIG))fastroute.tcl
export POST_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))macro_place.tcl
# the macro script draws its own keep-outs, so the macro placer adds none
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(dir $(DESIGN_CONFIG))rows.tcl
export PDN_TCL = $(dir $(DESIGN_CONFIG))pdn.tcl
export POST_PDN_TCL = $(dir $(DESIGN_CONFIG))pdn_post.tcl
export REMOVE_ABC_BUFFERS = 0

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(dir $(DESIGN_CONFIG))global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(dir $(DESIGN_CONFIG))detail_place_post.tcl

# clock tree
# fanout of 8 at the leaves, from the library's limit; the skew bound is given to the tree builder
# with the other tree options. a forced buffer distance is left out: at 100 um it made a trunk of
# 23 to 29 levels from the south pin and an insertion delay of 2.7 to 3.16 ns.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(dir $(DESIGN_CONFIG))cts_pre.tcl
# the first buffer that drives one buffer alone comes out of every way from the pin, which takes the
# tree's mean at the fast corner towards the front end's edge (flow/clock_levels.tcl)
export CLOCK_TREE_STEP = $(dir $(DESIGN_CONFIG))clock_levels.tcl
export CLOCK_LEVELS_REMOVE = 1
# the SRAM clock gates are moved up the built tree, each behind a buffer of its own, to nodes that
# put the macro's clock pin this much ahead of its read registers, within the reach (um) of the
# macro's clock pin (flow/sram_clock.tcl)
export SRAM_CLOCK_AHEAD = 0.47
export SRAM_CLOCK_REACH = 500
# a pin that no node within the reach brings within 0.02 ns of its target looks twice as far, and
# the best nodes are measured in turn: the estimate alone left two posterior macros 0.13 ns late
export SRAM_CLOCK_LATE_MAX = 0.02
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
# and the registers that capture their read data are built this much after the tree (flow/cts_pre.tcl)
export READ_REGISTER_LATE = 0.09
# the final stage puts a 2048-word macro whose pin lies more than 0.03 ns under its aim on extracted
# wires on a node nearer the aim, within SRAM_CLOCK_FINAL_REACH (um) of its clock gate, and then
# delays any SRAM pin more than 0.02 ns past CLOCK_SKEW_TARGET before the latest register
# (flow/clock_skew.tcl). With the correlator's end test the tree stage left posterior macro P0's pin
# 0.391 ns ahead of its read registers and setup at +0.050 ns, and no node within 500 um was nearer
# the aim.
export SRAM_CLOCK_FINAL_AHEAD = $(SRAM_CLOCK_AHEAD)
export SRAM_CLOCK_FINAL_REACH = 1000
export CLOCK_SKEW_TARGET = 0.57
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(dir $(DESIGN_CONFIG))cts_post.tcl
# hold into the SRAMs needs a margin of its own. 0.1 ns, repaired on estimated wires, left 0.02 ns
# at the SRAM data pins once extracted at the fast corner.
export HOLD_SLACK_MARGIN = 0.15
# the tree can put a capture branch 0.15 ns before its launch branch, so setup is repaired with a
# margin above the release target of 0.10 ns here
export SETUP_SLACK_MARGIN = 0.35

# global route
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_GLOBAL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))global_route_post.tcl

# detailed route
# fillers go in before detailed routing, and never decap cells, whose Metal1 breaks M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))detail_route_pre.tcl
export DETAILED_ROUTE_ARGS = -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 -drc_report_iter_step 5
export POST_FILLCELL_TCL = $(dir $(DESIGN_CONFIG))route_post.tcl

# final
# a repair on extracted wires runs where the routed design has under 0.2 ns of setup or 0.1 ns of
# hold, then routes the touched nets again; the route's own settings are passed on under names of
# their own because the final stage clears them. the SRAM clock pins take 0.1 ns more hold margin
# in that repair, since sign-off's extraction reads their data paths shorter again.
export POST_DENSITY_FILL_TCL = $(dir $(DESIGN_CONFIG))eco.tcl
export ECO_SETUP_SLACK = 0.2
export ECO_SETUP_MARGIN = 0.25
export ECO_HOLD_SLACK = 0.1
export ECO_HOLD_MARGIN = 0.06
export ECO_MACRO_HOLD_MARGIN = 0.1
export ECO_FILL_CELLS = $(FILL_CELLS)
export ECO_ROUTE_ARGS = $(DETAILED_ROUTE_ARGS)
