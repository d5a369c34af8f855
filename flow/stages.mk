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

# a stage is redone when the content of its inputs changes, whatever their dates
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
		flow/floorplan_post.tcl flow/pins.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/pdn_post.tcl \
		flow/check_constraints.tcl constraints/scan_shift.sdc \
		tools/flow.mk,$(NUM_CORES))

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
		tools/flow.mk,$(NUM_CORES))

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
