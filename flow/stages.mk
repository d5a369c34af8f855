DESIGN_NAME := tmcc_top
export PDK_ROOT ?= /opt/pdk
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOW_DIR := build/flow
RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/$(DESIGN_NAME)/base
LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/$(DESIGN_NAME)/base
REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/$(DESIGN_NAME)/base

include tools/flow.mk

# libraries and cells of the flow's configuration, macros last
SYNTH_LIBS = $(call orfs_value,SLOW_LIB_FILES)
SYNTH_LEFS = $(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)
SYNTH_DONT_USE = $(call orfs_value,DONT_USE_CELLS)

# a stage is redone when the content of its inputs changes, whatever their dates. the thread count
# is no input, since the routed layout came out the same with 4 and 8 threads.
define write_checksum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place early floorplan-check FORCE

# both modes' constraints on a stage's DEF: every query matches, nothing is left untimed
define check_constraints
	for mode in func scan_shift; do \
		CHECK_DEF=$(abspath $(1)) CHECK_SDC=$(abspath constraints/$$mode.sdc) CHECK_LIBS="$(SYNTH_LIBS)" \
		CHECK_LEFS="$(SYNTH_LEFS)" CHECK_REPORT=$(abspath $(REPORTS))/$(2)_constraints_$$mode.rpt \
		$(OPEN_SCRIPT) flow/check_constraints.tcl > $(LOGS)/$(2)_constraints_$$mode.log 2>&1 \
			|| { tail -3 $(LOGS)/$(2)_constraints_$$mode.log; exit 1; }; \
	done
endef

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(if $(RTL_FILES),,$(error no RTL in RTL_FILES))
	$(if $(SYNTH_LIBS),,$(error flow/config.mk gives no libraries))
	$(call write_checksum,$(RTL_FILES) tools/synth.tcl tools/flow.mk constraints/func.sdc $(SYNTH_LIBS),$(SYNTH_LEFS) $(SYNTH_DONT_USE))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

# floorplan: outline, pins, scan flops, macros, rows and power grid
floorplan: $(RESULTS)/2_floorplan.def

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call write_checksum,$(SYNTH_NETLIST) constraints/func.sdc flow/config.mk flow/tracks.tcl flow/fastroute.tcl \
		flow/floorplan_post.tcl flow/pins.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/rows.tcl flow/pdn.tcl flow/pdn_post.tcl \
		flow/check_constraints.tcl constraints/scan_shift.sdc \
		tools/flow.mk)

$(RESULTS)/2_floorplan.def: $(FLOW_DIR)/floorplan.sha256
	rm -f $(RESULTS)/[2-6]_*
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call check_constraints,$(RESULTS)/2_floorplan.def,2_floorplan)

# placement: global placement, read registers at the macros, scan chains, repair and legalisation
place: $(RESULTS)/3_place.def $(FLOW_DIR)/layout_placed.png

$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/floorplan.sha256 FORCE
	$(call write_checksum,$(FLOW_DIR)/floorplan.sha256 flow/config.mk flow/global_place_post.tcl flow/read_registers.tcl \
		flow/scan_stitch.tcl flow/test_ports.tcl flow/detail_place_post.tcl flow/check_constraints.tcl constraints/scan_shift.sdc \
		tools/flow.mk)

$(RESULTS)/3_place.def: $(FLOW_DIR)/place.sha256 $(RESULTS)/2_floorplan.def
	rm -f $(RESULTS)/[3-6]_*
	$(ORFS) do-place
	$(call check_constraints,$(RESULTS)/3_place.def,3_place)
	grep -A2 -i "worst slack\|^tns" $(REPORTS)/3_place_timing.rpt | head -8

# picture of the placed layout
$(FLOW_DIR)/layout_placed.png: $(RESULTS)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_LEFS="$(SYNTH_LEFS)" \
		$(OPEN_SCRIPT) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -5 $(LOGS)/picture.log; exit 1; }

# early sign-off: constraints in every mode and corner on the placed DEF
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml

early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# the placed design and the flow's settings against the floorplan and scan targets
FLOORPLAN_CHECK_DEF ?= $(RESULTS)/3_place.def

floorplan-check: $(FLOORPLAN_CHECK_DEF)
	CHECK_DEF=$(abspath $<) CHECK_LEFS="$(SYNTH_LEFS)" CHECK_REPORT=$(abspath $(REPORTS))/floorplan_check.rpt \
	CHECK_MAX_ROUTING_LAYER=$(call orfs_value,MAX_ROUTING_LAYER) \
		$(OPEN_SCRIPT) flow/check_floorplan.tcl

# insertion delay and skew over every flop and SRAM clock pin at the slow corner
CLOCK_INSERTION_LIMIT := 2.7
CLOCK_SKEW_LIMIT := 0.6

define clock_report
	CLOCK_DEF=$(abspath $(1)) CLOCK_LEFS="$(SYNTH_LEFS)" CLOCK_LIBS="$(SYNTH_LIBS)" CLOCK_SDC=$(abspath constraints/func.sdc) \
	CLOCK_RC=$(call orfs_value,PLATFORM_DIR)/setRC.tcl CLOCK_RCX=$(3) CLOCK_REPORT=$(abspath $(2)) \
	CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
		$(OPEN_SCRIPT) flow/clock_report.tcl > $(LOGS)/$(notdir $(2:.rpt=.log)) 2>&1 \
		|| { rm -f $(2); tail -8 $(LOGS)/$(notdir $(2:.rpt=.log)); exit 1; }
	cat $(2)
endef

.PHONY: cts route

# clock tree: clk from the south pin and a small hclk tree, then setup and hold repair on the built tree
cts: $(RESULTS)/4_cts.def $(REPORTS)/4_cts_clock.rpt

$(FLOW_DIR)/cts.sha256: $(FLOW_DIR)/place.sha256 FORCE
	$(call write_checksum,$(FLOW_DIR)/place.sha256 flow/config.mk flow/cts_post.tcl flow/stage_report.tcl \
		constraints/func.sdc tools/flow.mk)

$(RESULTS)/4_cts.def: $(FLOW_DIR)/cts.sha256 $(RESULTS)/3_place.def
	rm -f $(RESULTS)/[4-6]_*
	$(ORFS) do-cts

$(REPORTS)/4_cts_clock.rpt: $(RESULTS)/4_cts.def flow/clock_report.tcl
	$(call clock_report,$<,$@,)

# routing: global route with repair and antenna diodes, fillers, detailed route on Metal1 to Metal5
route: $(RESULTS)/5_route.def $(REPORTS)/5_route_clock.rpt

$(FLOW_DIR)/route.sha256: $(FLOW_DIR)/cts.sha256 FORCE
	$(call write_checksum,$(FLOW_DIR)/cts.sha256 flow/config.mk flow/fastroute.tcl flow/global_route_post.tcl \
		flow/detail_route_pre.tcl flow/route_post.tcl flow/stage_report.tcl tools/flow.mk)

$(RESULTS)/5_route.def: $(FLOW_DIR)/route.sha256 $(RESULTS)/4_cts.def
	rm -f $(RESULTS)/[5-6]_*
	$(ORFS) do-route

$(REPORTS)/5_route_clock.rpt: $(RESULTS)/5_route.def flow/clock_report.tcl
	$(call clock_report,$<,$@,$(call orfs_value,RCX_RULES))

.PHONY: final gds

# final database: a repair on extracted wires where the route left misses, global connections,
# DEF, netlist without fillers, extraction and the final reports
final: $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(REPORTS)/4_cts_clock.rpt $(REPORTS)/5_route_clock.rpt \
	$(REPORTS)/6_final_clock.rpt

$(FLOW_DIR)/final.sha256: $(FLOW_DIR)/route.sha256 FORCE
	$(call write_checksum,$(FLOW_DIR)/route.sha256 flow/config.mk flow/eco.tcl flow/stage_report.tcl tools/flow.mk)

$(RESULTS)/6_final.def: $(FLOW_DIR)/final.sha256 $(RESULTS)/5_route.def
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish

$(REPORTS)/6_final_clock.rpt: $(RESULTS)/6_final.def flow/clock_report.tcl
	$(call clock_report,$<,$@,$(call orfs_value,RCX_RULES))

# layout: the routed DEF streamed with the cells' and SRAMs' GDS
# the kit's layer map draws each pin on both the drawing and the pin datatype of its metal, so no
# pin shape needs copying between datatypes as on sky130
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	rm -f $@
	$(ORFS) do-gds

# hand-off views of the final database
HANDOFF := build/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN_NAME),.gds .lef _slow.lib _fast.lib .v .spef _func.sdc _scan_shift.sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# the timing views are written from the constraints without their driving cells, which name the
# slow library and would add the clock driver's delay to every arc of both views
define handoff_view
	HANDOFF_VIEW=$(1) HANDOFF_LIBS="$(2)" HANDOFF_ODB=$(abspath $(RESULTS)/6_final.odb) HANDOFF_SDC=$(abspath $(3)) \
	HANDOFF_SPEF=$(abspath $(RESULTS)/6_final.spef) HANDOFF_CELL=$(DESIGN_NAME) HANDOFF_OUT=$(abspath $(4)) \
		$(PNR_SCRIPT) flow/handoff.tcl > $(4).log 2>&1 || { tail -8 $(4).log; exit 1; }
endef

$(HANDOFF_VIEWS) &: $(RESULTS)/6_final.def $(RESULTS)/6_final.gds flow/handoff.tcl constraints/func.sdc constraints/scan_shift.sdc
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(DESIGN_NAME).gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/$(DESIGN_NAME).v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/$(DESIGN_NAME).spef
	grep -v '^set_driving_cell' constraints/func.sdc > $(HANDOFF)/views.sdc
	$(call handoff_view,lef,$(SYNTH_LIBS),$(HANDOFF)/views.sdc,$(HANDOFF)/$(DESIGN_NAME).lef)
	$(call handoff_view,sdc,$(SYNTH_LIBS),constraints/func.sdc,$(HANDOFF)/$(DESIGN_NAME)_func.sdc)
	$(call handoff_view,sdc,$(SYNTH_LIBS),constraints/scan_shift.sdc,$(HANDOFF)/$(DESIGN_NAME)_scan_shift.sdc)
	$(call handoff_view,timing,$(SYNTH_LIBS),$(HANDOFF)/views.sdc,$(HANDOFF)/$(DESIGN_NAME)_slow.lib)
	$(call handoff_view,timing,$(call orfs_value,FAST_LIB_FILES),$(HANDOFF)/views.sdc,$(HANDOFF)/$(DESIGN_NAME)_fast.lib)
	rm $(HANDOFF)/views.sdc
	ls -l $(HANDOFF_VIEWS)
