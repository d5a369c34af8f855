FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

GATESYN ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD_OPEN ?= openroad

# place and route through OpenROAD-flow-scripts, one stage at a time
# the tree builder takes a skew bound of its own, or it spends skew on timing. the bound leaves room
# for the 50 to 70 ps that routing adds; at 0.5 ns the tree spread its sinks over 0.52 ns.
CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25 -latency_as_skew
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) FLOW_VARIANT=$(VARIANT) WORK_HOME=$(abspath $(FLOW_DIR)) \
	OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) CTS_ARGS="$(CTS_ARGS)"

# settings of the flow's configuration, read once a run; spaces inside a value travel as ~
ORFS_NAMES = SLOW_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS MAX_ROUTING_LAYER PLATFORM_DIR RCX_RULES \
	DETAILED_ROUTE_ARGS
orfs_values := $(shell $(ORFS) $(addprefix print-,$(ORFS_NAMES)) 2>/dev/null | sed 's/: /:~/; s/ /~/g')
orfs_value = $(strip $(subst ~, ,$(patsubst $(1):~%,%,$(filter $(1):~%,$(orfs_values)))))

# one session of the place and route tool on a script of the flow
PNR_SCRIPT = $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES)

# OpenROAD itself draws the pictures and runs the constraint and floorplan checks on a DEF
OPEN_SCRIPT = $(OPENROAD_OPEN) -exit -no_init -threads $(NUM_CORES)

# synthesis of $(RTL_FILES) into $(SYNTH_NETLIST)
define run_synthesis
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)/stages
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_SOURCES="$(abspath $(RTL_FILES))" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(abspath constraints/func.sdc) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_STAGES=$(abspath $(SYNTH_DIR)/stages) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	SYNTH_THREADS=$(NUM_CORES) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
endef

# equivalence of the placed netlist to the RTL, with scan held off and the scan outputs left out;
# eqcheck takes no path through a link and no input in its own folder, so it runs in the real
# folder with the inputs one folder below. an x or an undriven net that the reference reports
# may take any value in the netlist.
EQ_DIR = $(shell realpath -m $(FLOW_DIR))/eqcheck
define run_eqcheck
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(abspath $(RTL_FILES)) > $(EQ_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	EQ_ODB=$(abspath $(1)) EQ_NETLIST=$(EQ_DIR)/in/net.v $(PNR_SCRIPT) flow/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(DESIGN_NAME)'" \
		"verilog_design2_top: '$(DESIGN_NAME)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/findings.txt && echo dont_care || echo free)" \
		"coarse_cells: true" \
		"clock: ['clk', 'hclk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"reset: {rst_n: 0, hresetn: 0}" \
		"reset_cycles: 3" \
		"hints: ['in/stages']" \
		"threads: $(NUM_CORES)" \
		"budget_wall_s: 3600" \
		"report_json: 'report.json'" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; \
		if [ $$status -ne 0 ]; then echo "equivalence not proved (exit $$status)"; exit 1; fi
endef
comma := ,
space := $(subst ,, )

.PHONY: equivalence
equivalence: $(RESULTS)/3_place.def
	$(call run_eqcheck,$(RESULTS)/3_place.odb)
