CHECKS_DIR := build/checks
CHECK_THREADS ?= 3
POPPY ?= poppy

# kit models: cells with their primitives, SRAMs with the behavioural core that FUNCTIONAL selects
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_SRAM_MODELS := $(addprefix $(KIT_LIBS)/sg13g2_sram/verilog/,RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CHECK_SIM = timeout 600 $(POPPY) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -DFUNCTIONAL

.PHONY: scan-check xcheck

# scan shift through every chain of the routed netlist, or of the placed one before routing
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_DB ?= $(firstword $(wildcard $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb) $(RESULTS)/3_place.odb)
SCAN_NETLIST ?= $(SCAN_DIR)/$(DESIGN_NAME).v
SCAN_CHAINS := 9

$(SCAN_DIR)/$(DESIGN_NAME).v: FORCE
	$(if $(wildcard $(SCAN_DB)),,$(error $(SCAN_DB) is missing, run make place first))
	mkdir -p $(@D)
	NETLIST_DB=$(abspath $(SCAN_DB)) NETLIST_OUT=$(abspath $@) \
		$(OPENROAD_EXE) -exit -no_init -threads $(CHECK_THREADS) tests/scan/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
		|| { tail -5 $(SCAN_DIR)/netlist.log; exit 1; }
	@echo "netlist of $(SCAN_DB)"

scan-check: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	tclsh tests/scan/chain_lengths.tcl $< $(SCAN_CHAINS) $(SCAN_DIR)/lengths.args
	$(CHECK_SIM) -nospecify --top scan_shift_tb tests/scan/scan_shift_tb.sv $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $< \
		$$(cat $(SCAN_DIR)/lengths.args) > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
		grep -E '^(chain [0-9]+ |SCAN )|ERROR|FATAL|Fatal' $(SCAN_DIR)/sim.log; \
		if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log; then \
			echo "scan-check failed (exit $$status), see $(SCAN_DIR)/sim.log"; exit 1; fi

# power in scan shift on the routed netlist, chains loaded with pseudo-random data, typical corner
SCAN_POWER_DIR := $(CHECKS_DIR)/scan_power/$(VARIANT)
SCAN_POWER_NETLIST ?= $(RESULTS)/6_final.v
SCAN_POWER_DEF ?= $(RESULTS)/6_final.def
SCAN_POWER_SPEF ?= $(RESULTS)/6_final.spef
SCAN_POWER_VCD ?= $(SCAN_POWER_DIR)/shift.vcd
SCAN_POWER_WINDOW ?= 1000
SCAN_POWER_LIBS = $(filter-out TYP_LIB_FILES:,$(shell $(ORFS) print-TYP_LIB_FILES 2>/dev/null))
# release 2.0's functional peak at the typical corner
SCAN_POWER_PEAK_MW ?= 68.25
SCAN_POWER_PEAK_NAME ?= release 2.0, sign-off run 41

.PHONY: scan-power

scan-power:
	$(foreach file,$(SCAN_POWER_NETLIST) $(SCAN_POWER_DEF) $(SCAN_POWER_SPEF),$(if $(wildcard $(file)),,$(error $(file) is missing, run make final first)))
	$(if $(SCAN_POWER_LIBS),,$(error the flow's configuration gives no typical libraries))
	rm -rf $(SCAN_POWER_DIR)
	mkdir -p $(SCAN_POWER_DIR)
	tclsh tests/scan/chain_lengths.tcl $(SCAN_POWER_NETLIST) $(SCAN_CHAINS) $(SCAN_POWER_DIR)/lengths.args
	$(CHECK_SIM) -nospecify --top scan_power_tb tests/scan/scan_power_tb.sv $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) \
		$(SCAN_POWER_NETLIST) $$(cat $(SCAN_POWER_DIR)/lengths.args) +window=$(SCAN_POWER_WINDOW) +vcd=$(abspath $(SCAN_POWER_VCD)) \
		> $(SCAN_POWER_DIR)/sim.log 2>&1; status=$$?; \
		grep -E '^(window|scan_in|macro |SCAN )|ERROR|FATAL|Fatal' $(SCAN_POWER_DIR)/sim.log; \
		if [ $$status -ne 0 ] || ! grep -q '^SCAN POWER WORKLOAD PASS' $(SCAN_POWER_DIR)/sim.log; then \
			echo "scan-power failed (exit $$status), see $(SCAN_POWER_DIR)/sim.log"; exit 1; fi
	@test -s $(SCAN_POWER_VCD) || { echo "scan-power failed: no activity in $(SCAN_POWER_VCD)"; exit 1; }
	POWER_DEF=$(abspath $(SCAN_POWER_DEF)) POWER_SPEF=$(abspath $(SCAN_POWER_SPEF)) POWER_LEFS="$(SYNTH_LEFS)" \
	POWER_LIBS="$(SCAN_POWER_LIBS)" POWER_SDC=$(abspath constraints/scan_shift.sdc) POWER_VCD=$(abspath $(SCAN_POWER_VCD)) \
	POWER_SCOPE=scan_power_tb/dut POWER_OUT=$(abspath $(SCAN_POWER_DIR)) \
		$(OPEN_SCRIPT) flow/scan_power.tcl > $(SCAN_POWER_DIR)/power.log 2>&1 \
		|| { tail -5 $(SCAN_POWER_DIR)/power.log; echo "scan-power failed, see $(SCAN_POWER_DIR)/power.log"; exit 1; }
	set -o pipefail; python3 tests/scan/scan_power_summary.py --sim $(SCAN_POWER_DIR)/sim.log \
		--power-log $(SCAN_POWER_DIR)/power.log --power $(SCAN_POWER_DIR)/power.json --macros $(SCAN_POWER_DIR)/macros.json \
		--database $(SCAN_POWER_DEF) --peak-mw $(SCAN_POWER_PEAK_MW) --peak-name "$(SCAN_POWER_PEAK_NAME)" | tee $(SCAN_POWER_DIR)/summary.txt

# four-state reset check of the RTL
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_RTL ?= $(RTL_FILES)

xcheck:
	mkdir -p $(XCHECK_DIR)
	$(CHECK_SIM) --seed 1 --top reset_x_tb tests/xcheck/reset_x_tb.sv $(XCHECK_RTL) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) \
		> $(XCHECK_DIR)/sim.log 2>&1; status=$$?; \
		grep -E '^(XCHECK|unknown at)|ERROR|FATAL|Fatal' $(XCHECK_DIR)/sim.log; \
		if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log; then \
			echo "xcheck failed (exit $$status), see $(XCHECK_DIR)/sim.log"; exit 1; fi

# the block's ports against the reference release's RTL in lock step, on every run of both benches:
# release 2.0's RTL against release 1.4's, which is release 1.3's rtl/ with the patch of its commit,
# and the compact product's against release 2.0's (commit 9996fbd)
PORT_DIR := $(CHECKS_DIR)/ports
PORT_REFERENCE_base := d45af7b
PORT_REFERENCE_PATCH_base := eco/slot_restart.patch
PORT_REFERENCE_compact := 9996fbd
PORT_REFERENCE ?= $(PORT_REFERENCE_$(VARIANT))
PORT_REFERENCE_PATCH ?= $(PORT_REFERENCE_PATCH_$(VARIANT))
PORT_DESIGN_FILES ?= $(RTL_FILES)
PORT_PERIOD_NS ?= 10
PORT_BENCHES := tmcc_tb:tb/runs.txt tmcc_gating_tb:$(PORT_DIR)/gating_runs.txt
PORT_BENCH_FILES := $(sort $(wildcard tb/*.sv)) $(sort $(wildcard tests/gating/*.sv))

# runs whose ports may differ from the reference's, as bench:test:groups, the same for both products.
# Neither reference has the quarter test that chooses the end of the bank for h_best of 0 or 15.
# bank_ends: the reference locks the -8 step segment with h = 15 and the +7 step one with h = 0, and its codewords fail
# no_converge_hypotheses: the reference locks the last hypothesis segment, at +7 steps, with h = 0 instead of 15
PORT_DIFFERENCES ?= tmcc_gating_tb:bank_ends:tmcc_stream,ews_flag,hrdata,irq \
	tmcc_tb:no_converge_hypotheses:hrdata

.PHONY: port-compare

port-compare:
	rm -rf $(PORT_DIR)
	mkdir -p $(PORT_DIR)/reference
	$(if $(PORT_REFERENCE),,$(error no port comparison reference for VARIANT=$(VARIANT)))
	git archive $(PORT_REFERENCE) rtl $(PORT_REFERENCE_PATCH) | tar -x -C $(PORT_DIR)/reference
	$(if $(PORT_REFERENCE_PATCH),patch -p1 -s -d $(PORT_DIR)/reference --no-backup-if-mismatch < $(PORT_DIR)/reference/$(PORT_REFERENCE_PATCH))
	python3 tests/ports/prefix_modules.py reference_ $(PORT_DIR)/reference/rtl/*.sv > $(PORT_DIR)/reference.sv
	python3 -c 'import tomllib; config = tomllib.load(open("signoff/tmcc_top.common.toml", "rb")); \
		print("\n".join(run for bench in config["extra_bench"] if bench["top"] == "tmcc_gating_tb" for run in bench["plusargs"]))' \
		> $(PORT_DIR)/gating_runs.txt
	set -o pipefail; status=0; run=0; listed_seen=""; \
	for bench in $(PORT_BENCHES); do \
		top=$${bench%%:*}; list=$${bench#*:}; \
		if [ ! -s $$list ]; then echo "port-compare: no runs in $$list"; status=1; fi; \
		while read -r args; do \
			run=$$((run + 1)); log=$(PORT_DIR)/run_$$run.log; \
			test=$$(echo "$$args" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
			$(CHECK_SIM) --seed 1 --top port_compare_tb -DBENCH_TOP=$$top tests/ports/port_compare_tb.sv \
				$(PORT_BENCH_FILES) $(PORT_DESIGN_FILES) $(PORT_DIR)/reference.sv \
				$(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $$args +period_ns=$(PORT_PERIOD_NS) > $$log 2>&1; sim=$$?; \
			result=$$(grep -oE 'PORT COMPARE (PASS|FAIL).*' $$log | tail -1); \
			verdict=$$(grep -oE '^BENCH (PASS|FAIL).*' $$log | tail -1); \
			groups=$$(sed -n 's/^PORT GROUP \([a-z_]*\) differs.*/\1/p' $$log | paste -sd, -); \
			allowed=""; \
			for entry in $(PORT_DIFFERENCES); do \
				if [ "$${entry%:*}" = "$$top:$$test" ]; then allowed=$${entry##*:}; listed_seen="$$listed_seen $$entry"; fi; \
			done; \
			echo "$$top $$args: $${verdict:-no bench result}, $${result:-no result} (exit $$sim)"; \
			sed -n 's/^PORT GROUP /    /p' $$log; \
			if [ -z "$$allowed" ]; then \
				if [ $$sim -ne 0 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q '^PORT COMPARE PASS' $$log; then \
					echo "    not listed: FAIL"; status=1; \
				fi; \
			else \
				outside=$$(echo "$$groups" | tr , '\n' | grep -vxF -e "$$(echo "$$allowed" | tr , '\n')" | paste -sd, -); \
				if [ $$sim -gt 1 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q 'PORT COMPARE FAIL' $$log \
					|| [ -z "$$groups" ] || [ -n "$$outside" ]; then \
					echo "    differs in $${groups:-no group}, listed to differ in $$allowed only: FAIL"; status=1; \
				else \
					echo "    differs in $$groups, listed to differ in $$allowed"; \
				fi; \
			fi; \
		done < $$list; \
	done; \
	for entry in $(PORT_DIFFERENCES); do \
		case " $$listed_seen " in *" $$entry "*) ;; *) echo "port-compare: listed run $$entry never ran"; status=1;; esac; \
	done; \
	if [ $$run -eq 0 ]; then echo "port-compare: no run"; exit 1; fi; \
	exit $$status
