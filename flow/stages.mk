DESIGN_NAME := tmcc_top
export PDK_ROOT ?= /opt/pdk

# the product: base (release 2.0, 2,870.40 x 2,822.40 um) or compact (release 3.0, the derivative
# in a 2,500 x 2,500 um slot). a product other than the base has a configuration of its own,
# flow/VARIANT.mk on top of flow/config.mk, and scripts of its own in flow/VARIANT/.
VARIANT ?= base
FLOW_CONFIG := flow/$(if $(filter base,$(VARIANT)),config,$(VARIANT)).mk
VARIANT_FILES := $(if $(filter base,$(VARIANT)),,$(FLOW_CONFIG) $(sort $(wildcard flow/$(VARIANT)/*)))
$(if $(wildcard $(FLOW_CONFIG)),,$(error no configuration $(FLOW_CONFIG) for VARIANT=$(VARIANT)))
# folders of views, tables and sign-off runs carry the product's name, the base's none
VARIANT_SUFFIX := $(if $(filter base,$(VARIANT)),,_$(VARIANT))
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOW_DIR := build/flow
RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/$(DESIGN_NAME)/$(VARIANT)
LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/$(DESIGN_NAME)/$(VARIANT)
REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/$(DESIGN_NAME)/$(VARIANT)

include tools/flow.mk

# the front end's edge: release 1.1's mean clock arrival over the core clock's registers at each
# corner, to which the chip balances the front end's tree (doc/integration.rst)
export FRONT_END_EDGE_SLOW := 1.588
export FRONT_END_EDGE_FAST := 0.691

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
		tools/flow.mk $(VARIANT_FILES))

$(RESULTS)/2_floorplan.def: $(FLOW_DIR)/floorplan.sha256
	rm -f $(RESULTS)/[2-6]_*
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call check_constraints,$(RESULTS)/2_floorplan.def,2_floorplan)

# placement: global placement, read registers at the macros, scan chains, repair and legalisation
place: $(RESULTS)/3_place.def $(FLOW_DIR)/layout_placed$(VARIANT_SUFFIX).png

$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/floorplan.sha256 FORCE
	$(call write_checksum,$(FLOW_DIR)/floorplan.sha256 flow/config.mk flow/global_place_post.tcl flow/read_registers.tcl \
		flow/scan_stitch.tcl flow/test_ports.tcl flow/spares.tcl flow/detail_place_post.tcl flow/check_constraints.tcl constraints/scan_shift.sdc \
		tools/flow.mk $(VARIANT_FILES))

$(RESULTS)/3_place.def: $(FLOW_DIR)/place.sha256 $(RESULTS)/2_floorplan.def
	rm -f $(RESULTS)/[3-6]_*
	$(ORFS) do-place
	$(call check_constraints,$(RESULTS)/3_place.def,3_place)
	grep -A2 -i "worst slack\|^tns" $(REPORTS)/3_place_timing.rpt | head -8

# picture of the placed layout
$(FLOW_DIR)/layout_placed$(VARIANT_SUFFIX).png: $(RESULTS)/3_place.def flow/picture.tcl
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
	CHECK_MAX_ROUTING_LAYER=$(call orfs_value,MAX_ROUTING_LAYER) CHECK_VARIANT=$(VARIANT) \
		$(OPEN_SCRIPT) flow/check_floorplan.tcl

# insertion delay and skew over every flop and SRAM clock pin at the slow corner, and at the fast one
# for the final database
CLOCK_INSERTION_LIMIT := 2.7
CLOCK_SKEW_LIMIT := 0.6

define clock_report
	CLOCK_DEF=$(abspath $(1)) CLOCK_LEFS="$(SYNTH_LEFS)" CLOCK_LIBS="$(if $(4),$(HANDOFF_FAST_LIBS),$(SYNTH_LIBS))" \
	CLOCK_CORNER=$(if $(4),fast,slow) CLOCK_SDC=$(abspath constraints/func.sdc) \
	CLOCK_RC=$(call orfs_value,PLATFORM_DIR)/setRC.tcl CLOCK_RCX=$(3) CLOCK_REPORT=$(abspath $(2)) \
	CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_SKEW_JUDGED=$(if $(5),0,1) \
		$(OPEN_SCRIPT) flow/clock_report.tcl > $(LOGS)/$(notdir $(2:.rpt=.log)) 2>&1 \
		|| { rm -f $(2); grep -E '^(FAIL|\[ERROR)' $(LOGS)/$(notdir $(2:.rpt=.log)) || tail -8 $(LOGS)/$(notdir $(2:.rpt=.log)); exit 1; }
	cat $(2)
endef

.PHONY: cts route

# clock tree: clk from the south pin and a small hclk tree, then setup and hold repair on the built tree
cts: $(RESULTS)/4_cts.def $(REPORTS)/4_cts_clock.rpt

$(FLOW_DIR)/cts.sha256: $(FLOW_DIR)/place.sha256 FORCE
	$(call write_checksum,$(FLOW_DIR)/place.sha256 flow/config.mk flow/cts_pre.tcl flow/cts_post.tcl flow/clock_levels.tcl flow/sram_clock.tcl flow/async_inputs.tcl flow/stage_report.tcl \
		constraints/func.sdc tools/flow.mk $(VARIANT_FILES))

$(RESULTS)/4_cts.def: $(FLOW_DIR)/cts.sha256 $(RESULTS)/3_place.def
	rm -f $(RESULTS)/[4-6]_*
	$(ORFS) do-cts

$(REPORTS)/4_cts_clock.rpt: $(RESULTS)/4_cts.def flow/clock_report.tcl
	$(call clock_report,$<,$@,)

# routing: global route with repair and antenna diodes, fillers, detailed route on Metal1 to Metal5
route: $(RESULTS)/5_route.def $(REPORTS)/5_route_clock.rpt

$(FLOW_DIR)/route.sha256: $(FLOW_DIR)/cts.sha256 FORCE
	$(call write_checksum,$(FLOW_DIR)/cts.sha256 flow/config.mk flow/fastroute.tcl flow/global_route_post.tcl \
		flow/detail_route_pre.tcl flow/route_post.tcl flow/stage_report.tcl tools/flow.mk $(VARIANT_FILES))

$(RESULTS)/5_route.def: $(FLOW_DIR)/route.sha256 $(RESULTS)/4_cts.def
	rm -f $(RESULTS)/[5-6]_*
	$(ORFS) do-route

# the route stage's skew is reported and not judged, since the final stage can still move SRAM clock
# pins (flow/clock_skew.tcl); its insertion is judged
$(REPORTS)/5_route_clock.rpt: $(RESULTS)/5_route.def flow/clock_report.tcl
	$(call clock_report,$<,$@,$(call orfs_value,RCX_RULES),,no)

.PHONY: final gds

# final database: a repair on extracted wires where the route left misses, global connections,
# DEF, netlist without fillers, extraction and the final reports
final: $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(REPORTS)/4_cts_clock.rpt $(REPORTS)/5_route_clock.rpt \
	$(REPORTS)/6_final_clock.rpt $(REPORTS)/6_final_clock_fast.rpt

$(FLOW_DIR)/final.sha256: $(FLOW_DIR)/route.sha256 FORCE
	$(call write_checksum,$(FLOW_DIR)/route.sha256 flow/config.mk flow/eco.tcl flow/clock_balance.tcl flow/clock_arrivals.tcl \
		flow/clock_balance.py flow/clock_trunk.tcl flow/clock_skew.tcl flow/clock_skew.py flow/clock_advance.py flow/stage_report.tcl tools/flow.mk $(VARIANT_FILES),$(FRONT_END_EDGE_SLOW) $(FRONT_END_EDGE_FAST))

$(RESULTS)/6_final.def: $(FLOW_DIR)/final.sha256 $(RESULTS)/5_route.def
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish

$(REPORTS)/6_final_clock.rpt: $(RESULTS)/6_final.def flow/clock_report.tcl
	$(call clock_report,$<,$@,$(call orfs_value,RCX_RULES))

$(REPORTS)/6_final_clock_fast.rpt: $(RESULTS)/6_final.def flow/clock_report.tcl
	$(call clock_report,$<,$@,$(call orfs_value,RCX_RULES),fast)

# layout: the routed DEF streamed with the cells' and SRAMs' GDS
# the kit's layer map draws each pin on both the drawing and the pin datatype of its metal, so no
# pin shape needs copying between datatypes as on sky130
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	rm -f $@
	$(ORFS) do-gds

# hand-off views of the final database
HANDOFF := build/handoff$(VARIANT_SUFFIX)
HANDOFF_RESULTS := $(RESULTS)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN_NAME),.gds .lef _slow.lib _fast.lib .v _slow.spef _fast.spef \
	_func.sdc _scan_shift.sdc _spares.csv)
HANDOFF_FAST_LIBS = $(call orfs_value,FAST_LIB_FILES)

# the extraction rules are nominal only. the slow views take the maximum RC and the fast views the
# minimum, both as the nominal capacitance times the factors that sign-off applies.
HANDOFF_MAX_CAP := 1.12
HANDOFF_MIN_CAP := 0.88

.PHONY: handoff handoff-check
handoff: $(HANDOFF_VIEWS)

# the timing views are written from the constraints without their driving cells, which name the
# slow library and would add the clock driver's delay to every arc of both views
define handoff_view
	HANDOFF_VIEW=$(1) HANDOFF_LIBS="$(2)" HANDOFF_ODB=$(abspath $(HANDOFF_RESULTS)/6_final.odb) HANDOFF_SDC=$(abspath $(3)) \
	HANDOFF_SPEF=$(abspath $(4)) HANDOFF_CAP_SCALE=$(5) HANDOFF_CELL=$(DESIGN_NAME) HANDOFF_OUT=$(abspath $(6)) \
		$(PNR_SCRIPT) flow/handoff.tcl > $(6).log 2>&1 || { tail -8 $(6).log; exit 1; }
endef

# the spare table is written from the final database as a view, read back against it, and summed up
# for the documents. every flop must lie within SPARE_MAX_DISTANCE (um) of a cluster on its clock.
SPARE_MAX_DISTANCE := 150

define spare_table
	SPARE_ODB=$(abspath $(1)) SPARE_MODE=$(2) SPARE_VIEW=$(if $(3),$(abspath $(3))) SPARE_SUMMARY=$(if $(4),$(abspath $(4))) \
	SPARE_MAX_DISTANCE=$(SPARE_MAX_DISTANCE) $(PNR_SCRIPT) flow/spare_table.tcl > $(5) 2>&1 \
		|| { grep -E '^(FAIL|SPARES) ' $(5) || tail -5 $(5); exit 1; }
	grep -E '^(clusters|spare cells|largest distance|view|SPARES) ' $(5)
endef

$(HANDOFF_VIEWS) &: $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_RESULTS)/6_final.gds flow/handoff.tcl \
	constraints/func.sdc constraints/scan_shift.sdc flow/spare_table.tcl
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/$(DESIGN_NAME).gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/$(DESIGN_NAME).v
	$(call handoff_view,spef,,,$(HANDOFF_RESULTS)/6_final.spef,$(HANDOFF_MAX_CAP),$(HANDOFF)/$(DESIGN_NAME)_slow.spef)
	$(call handoff_view,spef,,,$(HANDOFF_RESULTS)/6_final.spef,$(HANDOFF_MIN_CAP),$(HANDOFF)/$(DESIGN_NAME)_fast.spef)
	grep -v '^set_driving_cell' constraints/func.sdc > $(HANDOFF)/views.sdc
	$(call handoff_view,lef,$(SYNTH_LIBS),,,,$(HANDOFF)/$(DESIGN_NAME).lef)
	$(call handoff_view,sdc,$(SYNTH_LIBS),constraints/func.sdc,,,$(HANDOFF)/$(DESIGN_NAME)_func.sdc)
	$(call handoff_view,sdc,$(SYNTH_LIBS),constraints/scan_shift.sdc,,,$(HANDOFF)/$(DESIGN_NAME)_scan_shift.sdc)
	$(call handoff_view,timing,$(SYNTH_LIBS),$(HANDOFF)/views.sdc,$(HANDOFF)/$(DESIGN_NAME)_slow.spef,,$(HANDOFF)/$(DESIGN_NAME)_slow.lib)
	$(call handoff_view,timing,$(HANDOFF_FAST_LIBS),$(HANDOFF)/views.sdc,$(HANDOFF)/$(DESIGN_NAME)_fast.spef,,$(HANDOFF)/$(DESIGN_NAME)_fast.lib)
	rm $(HANDOFF)/views.sdc
	$(call spare_table,$(HANDOFF_RESULTS)/6_final.odb,write,$(HANDOFF)/$(DESIGN_NAME)_spares.csv,,$(HANDOFF)/$(DESIGN_NAME)_spares.csv.log)
	ls -l $(HANDOFF_VIEWS)

# read-back of the views, each in a session of its own, against the timing of the database with
# the committed constraints and one corner a session. an arc of a view may differ from the
# database's by HANDOFF_TOLERANCE (ns); the Liberty views came within 0.04 ns on the database of
# runs/handoff.rst.
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_TOLERANCE := 0.05
# the abstract blocks every layer of the block, and the chip keeps TopMetal2 (GDS layer 134)
HANDOFF_OBS_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
HANDOFF_FREE_LAYER := TopMetal2
HANDOFF_FREE_LAYER_GDS := 134
# cells without function that the netlist view leaves out and the parasitics still name
HANDOFF_PHYSICAL_CELLS := sg13g2_antennanp

handoff-check: export CHECK_DIR = $(abspath $(HANDOFF_CHECK))
handoff-check: export CHECK_CELL = $(DESIGN_NAME)
handoff-check: export CHECK_LEFS = $(SYNTH_LEFS)
handoff-check: export CHECK_TECH_LEF = $(call orfs_value,TECH_LEF)
handoff-check: export CHECK_DEF = $(abspath $(HANDOFF_RESULTS)/6_final.def)
handoff-check: export CHECK_NOMINAL_SPEF = $(abspath $(HANDOFF_RESULTS)/6_final.spef)
handoff-check: export CHECK_NETLIST = $(abspath $(HANDOFF)/$(DESIGN_NAME).v)
handoff-check: export CHECK_VIEW_LEF = $(abspath $(HANDOFF)/$(DESIGN_NAME).lef)
handoff-check: export CHECK_SPEF_SLOW = $(abspath $(HANDOFF)/$(DESIGN_NAME)_slow.spef)
handoff-check: export CHECK_SPEF_FAST = $(abspath $(HANDOFF)/$(DESIGN_NAME)_fast.spef)
handoff-check: export CHECK_FUNC_SDC = $(abspath constraints/func.sdc)
handoff-check: export CHECK_SCAN_SDC = $(abspath constraints/scan_shift.sdc)
handoff-check: export CHECK_MAX_CAP = $(HANDOFF_MAX_CAP)
handoff-check: export CHECK_MIN_CAP = $(HANDOFF_MIN_CAP)
handoff-check: export CHECK_TOLERANCE = $(HANDOFF_TOLERANCE)
handoff-check: export CHECK_OBS_LAYERS = $(HANDOFF_OBS_LAYERS)
handoff-check: export CHECK_FREE_LAYER = $(HANDOFF_FREE_LAYER)
handoff-check: export CHECK_FREE_LAYER_GDS = $(HANDOFF_FREE_LAYER_GDS)
handoff-check: export CHECK_PHYSICAL_CELLS = $(HANDOFF_PHYSICAL_CELLS)

define handoff_check
	CHECK_STEP=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$(3)" CHECK_SPEF=$(abspath $(4)) CHECK_VIEW=$(abspath $(5)) \
	CHECK_SDC=$(abspath $(6)) $(OPEN_SCRIPT) flow/handoff_check.tcl > $(HANDOFF_CHECK)/$(1)_$(2).log 2>&1 \
		|| { grep -E '^(MISMATCH|\[ERROR)' $(HANDOFF_CHECK)/$(1)_$(2).log || tail -5 $(HANDOFF_CHECK)/$(1)_$(2).log; exit 1; }
endef

# no view is rebuilt here, so a missing one fails
handoff-check:
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "hand-off view $$view is missing"; exit 1; }; done
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	$(call handoff_check,database,slow,$(SYNTH_LIBS),$(CHECK_SPEF_SLOW),,constraints/func.sdc)
	$(call handoff_check,database,fast,$(HANDOFF_FAST_LIBS),$(CHECK_SPEF_FAST),,constraints/func.sdc)
	$(call handoff_check,netlist,slow,$(SYNTH_LIBS),$(CHECK_SPEF_SLOW),,$(HANDOFF)/$(DESIGN_NAME)_func.sdc)
	$(call handoff_check,netlist,fast,$(HANDOFF_FAST_LIBS),$(CHECK_SPEF_FAST),,$(HANDOFF)/$(DESIGN_NAME)_func.sdc)
	$(call handoff_check,liberty,slow,$(SYNTH_LIBS),,$(HANDOFF)/$(DESIGN_NAME)_slow.lib,constraints/func.sdc)
	$(call handoff_check,liberty,fast,$(HANDOFF_FAST_LIBS),,$(HANDOFF)/$(DESIGN_NAME)_fast.lib,constraints/func.sdc)
	$(call handoff_check,lef,all,,,,)
	$(call handoff_check,scan_sdc,slow,$(SYNTH_LIBS),,,$(HANDOFF)/$(DESIGN_NAME)_scan_shift.sdc)
	klayout -zz -r flow/handoff_gds.py -rd gds=$(abspath $(HANDOFF)/$(DESIGN_NAME).gds) -rd cell=$(DESIGN_NAME) \
		-rd free_layer=$(HANDOFF_FREE_LAYER_GDS) -rd out=$(CHECK_DIR)/gds.tsv > $(HANDOFF_CHECK)/gds.log 2>&1 \
		|| { tail -5 $(HANDOFF_CHECK)/gds.log; exit 1; }
	$(call spare_table,$(HANDOFF_RESULTS)/6_final.odb,check,$(HANDOFF)/$(DESIGN_NAME)_spares.csv,,$(HANDOFF_CHECK)/spares.log)
	$(call handoff_check,compare,all,,,,)
	grep -E '^(setup|clock_to_output_max) +(slow|fast) +(sym_valid|tmcc_valid)|^largest|^(netlist|liberty) ' \
		$(HANDOFF_CHECK)/handoff_check.rpt
	tail -1 $(HANDOFF_CHECK)/handoff_check.rpt

# the abstract against release 1.4's, so that a layout built afresh drops into the chip's floorplan
# with the same outline, pins and layers. the compact's abstract is held to its pin plan, and to
# release 1.4's (and so release 2.0's) pin names, edges, layers and order. no view is rebuilt here,
# so a missing LEF fails.
.PHONY: lef-compare
lef-compare:
ifeq ($(VARIANT),base)
	python3 tests/lef/lef_compare.py check $(HANDOFF)/$(DESIGN_NAME).lef tests/lef/release_1_4.tsv
else
	python3 tests/lef/lef_compare.py plan $(HANDOFF)/$(DESIGN_NAME).lef flow/$(VARIANT)/pin_plan.tsv tests/lef/release_1_4.tsv
endif

# tables of doc/integration.rst: outline and pins, scan chains, and the clock arrival behind the
# ports at each corner. they are read from the final DEF and SPEF as they stand, and no stage is
# rebuilt for them, so a missing DEF or SPEF fails.
TABLES := build/tables$(VARIANT_SUFFIX)
TABLES_RESULTS := $(RESULTS)
TABLES_CHAINS := 9

define port_clock_table
	PORTS_DEF=$(abspath $(TABLES_RESULTS)/6_final.def) PORTS_SPEF=$(abspath $(TABLES_RESULTS)/6_final.spef) \
	PORTS_LEFS="$(SYNTH_LEFS)" PORTS_LIBS="$(2)" PORTS_SDC=$(abspath constraints/func.sdc) PORTS_CORNER=$(1) \
	PORTS_REPORT=$(abspath $(TABLES))/port_clocks_$(1).rpt \
		$(OPEN_SCRIPT) flow/port_clock_report.tcl > $(TABLES)/port_clocks_$(1).log 2>&1 \
		|| { tail -3 $(TABLES)/port_clocks_$(1).log; exit 1; }
endef

.PHONY: tables
tables: flow/pin_table.tcl flow/scan_chain_table.tcl flow/port_clock_report.tcl
	@for file in $(TABLES_RESULTS)/6_final.def $(TABLES_RESULTS)/6_final.spef; do \
		test -s $$file || { echo "$$file is missing"; exit 1; }; done
	rm -rf $(TABLES)
	mkdir -p $(TABLES)
	PINS_DEF=$(abspath $(TABLES_RESULTS)/6_final.def) PINS_LEFS="$(SYNTH_LEFS)" PINS_OUT=$(abspath $(TABLES))/pins.rst \
		$(OPEN_SCRIPT) flow/pin_table.tcl > $(TABLES)/pins.log 2>&1 || { tail -3 $(TABLES)/pins.log; exit 1; }
	CHAINS_DEF=$(abspath $(TABLES_RESULTS)/6_final.def) CHAINS_LEFS="$(SYNTH_LEFS)" CHAINS_COUNT=$(TABLES_CHAINS) \
	CHAINS_OUT=$(abspath $(TABLES))/scan_chains.rst \
		$(OPEN_SCRIPT) flow/scan_chain_table.tcl > $(TABLES)/scan_chains.log 2>&1 || { tail -3 $(TABLES)/scan_chains.log; exit 1; }
	$(call port_clock_table,slow_1p08V_125C,$(SYNTH_LIBS))
	$(call port_clock_table,fast_1p32V_m40C,$(HANDOFF_FAST_LIBS))
	cat $(TABLES)/port_clocks_slow_1p08V_125C.rpt $(TABLES)/port_clocks_fast_1p32V_m40C.rpt

# summary of the spare table for the documents, from the final database as it stands
.PHONY: spare-table
spare-table: flow/spare_table.tcl
	@test -s $(TABLES_RESULTS)/6_final.odb || { echo "$(TABLES_RESULTS)/6_final.odb is missing"; exit 1; }
	mkdir -p $(TABLES)
	$(call spare_table,$(TABLES_RESULTS)/6_final.odb,write,,$(TABLES)/spares.rst,$(TABLES)/spares.log)
	cat $(TABLES)/spares.rst

# the symbol port registers at both corners, and the clk tree's mean at the fast corner, against the
# front end's edge, which the final stage's clock balance also takes
PORT_LATENCY_TOLERANCE := 0.010

.PHONY: port-latency
port-latency:
	python3 flow/port_latency_goal.py $(PORT_LATENCY_TOLERANCE) \
		slow_1p08V_125C=$(TABLES)/port_clocks_slow_1p08V_125C.rpt:$(FRONT_END_EDGE_SLOW) \
		fast_1p32V_m40C=$(TABLES)/port_clocks_fast_1p32V_m40C.rpt:$(FRONT_END_EDGE_FAST):tree

# metal-only trial on the final database (flow/eco_trial.tcl): two spare inverters of a fabric clock
# cluster near a configuration hold register (spare_c90 in the base and spare_c80 in the compact
# product, 41 and 46 um from it in releases 2.2 and 3.2) go in series into that register's net, so
# that the function stays as it was. The clusters are numbered afresh with each layout.
# The result is the flow's variant eco_trial (compact_eco_trial), whose final reports and GDS the
# flow writes as for the product, and which sign-off judges against the product's final DEF with
# signoff/tmcc_top_eco_trial.toml.
ECO_VARIANT := $(VARIANT_SUFFIX:_%=%_)eco_trial
ECO_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_NET := u_regfile.u_config.hold_slot_length\[14\]
ECO_SPARES_base := spare_c90_inv_0 spare_c90_inv_1
ECO_SPARES_compact := spare_c80_inv_0 spare_c80_inv_1
ECO_SPARES := $(ECO_SPARES_$(VARIANT))
ECO_CHECKS := frozen,equiv,structure,placement,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,drc,lvs

.PHONY: eco-trial eco-trial-signoff
eco-trial: $(RESULTS)/6_final.def
	rm -rf $(ECO_RESULTS) $(FLOW_DIR)/logs/ihp-sg13g2/$(DESIGN_NAME)/$(ECO_VARIANT) \
		$(FLOW_DIR)/reports/ihp-sg13g2/$(DESIGN_NAME)/$(ECO_VARIANT) $(FLOW_DIR)/objects/ihp-sg13g2/$(DESIGN_NAME)/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	ECO_START_ODB=$(abspath $(RESULTS)/6_final.odb) ECO_NET='$(ECO_NET)' ECO_SPARES="$(ECO_SPARES)" \
	ECO_OUT_ODB=$(abspath $(ECO_RESULTS)/6_1_fill.odb) ECO_FASTROUTE=$(abspath flow/fastroute.tcl) \
	ECO_ROUTE_ARGS="$(call orfs_value,DETAILED_ROUTE_ARGS)" \
		$(PNR_SCRIPT) flow/eco_trial.tcl > $(ECO_RESULTS)/eco_trial.log 2>&1 || { tail -5 $(ECO_RESULTS)/eco_trial.log; exit 1; }
	grep '^ECO TRIAL PASS' $(ECO_RESULTS)/eco_trial.log
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds > $(ECO_RESULTS)/final.log 2>&1 || { tail -20 $(ECO_RESULTS)/final.log; exit 1; }

eco-trial-signoff:
	signoff run signoff/tmcc_top_eco_trial.toml -D variant=$(ECO_VARIANT) -D start=$(VARIANT) -D synth=build/synth \
		--only $(ECO_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/tmcc_top$(VARIANT_SUFFIX)_eco_trial

# masks of the metal-only trial that differ from the base's GDS. a metal-only change may differ on
# Metal1 to Metal5 and Via1 to Via4 alone, and must differ on at least one of them.
MASKS := build/masks$(VARIANT_SUFFIX)
MASKS_BASE_GDS := $(RESULTS)/6_final.gds
MASKS_CHANGE_GDS := $(ECO_RESULTS)/6_final.gds
MASKS_ALLOWED := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

define mask_list
	mkdir -p $(dir $(1)) $(dir $(2))
	klayout -zz -r flow/mask_diff.py -rd base=$(abspath $(MASKS_BASE_GDS)) -rd change=$(abspath $(MASKS_CHANGE_GDS)) \
		-rd cell=$(DESIGN_NAME) -rd allowed="$(MASKS_ALLOWED)" -rd require_change=1 -rd out=$(abspath $(1)) \
		> $(2) 2>&1 || { grep -E '^(FAIL|MASKS) ' $(2) || tail -5 $(2); exit 1; }
	grep -E '^(mask|MASKS) ' $(2)
endef

.PHONY: mask-list
mask-list: flow/mask_diff.py
	$(call mask_list,$(MASKS)/$(ECO_VARIANT)_masks.txt,$(MASKS)/mask_diff.log)
