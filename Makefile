SHELL := /bin/bash

all: place

include flow/stages.mk
include tools/checks.mk

# each product's sign-off configuration: signoff/tmcc_top.toml for the base, signoff/tmcc_top_VARIANT.toml
# for another product, with its runs in build/signoff/ under the configuration's name
SIGNOFF_NAME := tmcc_top$(VARIANT_SUFFIX)
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT := build/signoff/$(SIGNOFF_NAME)
SIGNOFF_CORES ?= 8
# --record for a run whose figures are committed to runs/signoff.csv, --release at a release
SIGNOFF_FLAGS ?=

.PHONY: all cases model-check test ci ci-flow ci-compact signoff power-windows picture timing-classes

# reference model and test cases
cases:
	$(MAKE) -C model cases

model-check:
	$(MAKE) -C model check

# the landing check: model, sources and bench, then the flow through placement
test: model-check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/test

ci-flow: floorplan place equivalence early floorplan-check scan-check xcheck port-compare

# the compact product through placement, with its equivalence, early sign-off and floorplan check
ci-compact:
	$(MAKE) VARIANT=compact floorplan place equivalence early floorplan-check

ci: test ci-flow ci-compact

# whole sign-off from a clean checkout: every stage to GDS, the hand-off views, the project's own
# checks, then the sign-off command
signoff: model-check final handoff handoff-check lef-compare floorplan-check scan-check xcheck port-compare tables
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)
	status=0; $(MAKE) power-windows || status=1; $(MAKE) port-latency || status=1; exit $$status

# the operation run's other power windows, each from a configuration that differs only in [power]
# and its power goal, which flow/power_goal.py judges. both products take the same windows and
# goals, each on its own layout.
POWER_WINDOWS := standby bch

power-windows:
	set -o pipefail; for window in $(POWER_WINDOWS); do \
		signoff run signoff/tmcc_top_$$window.toml -D variant=$(VARIANT) --only power -j $(SIGNOFF_CORES) \
			--out $(SIGNOFF_OUT)_$$window | tee $(SIGNOFF_OUT)_power_$$window.log || exit 1; \
		tail -1 $(SIGNOFF_OUT)_power_$$window.log | grep -q '^SIGNOFF PARTIAL' || exit 1; \
	done
	python3 flow/power_breakdown.py "peak=$(SIGNOFF_OUT)" "bch=$(SIGNOFF_OUT)_bch" \
		"standby=$(SIGNOFF_OUT)_standby" > $(SIGNOFF_OUT)_power_breakdown.rst
	status=0; for window in $(POWER_WINDOWS); do \
		python3 flow/power_goal.py signoff/tmcc_top_$$window.toml $(SIGNOFF_OUT)_$$window/report.json \
			|| status=1; \
	done; exit $$status

# worst setup at the slow corner and hold at the fast corner by path class, on the layout and
# parasitics of the last whole sign-off run, for the run records (flow/timing_classes.tcl)
TIMING_SIGNOFF := $(SIGNOFF_OUT)

timing-classes:
	@test -s $(TIMING_SIGNOFF)/parasitics/slow_1p08V_125C.spef || { echo "no sign-off parasitics in $(TIMING_SIGNOFF)"; exit 1; }
	set -e; for check in setup hold; do \
		if [ $$check = setup ]; then corner=slow_1p08V_125C; role=slow; libs="$(SYNTH_LIBS)"; \
		else corner=fast_1p32V_m40C; role=fast; libs="$(HANDOFF_FAST_LIBS)"; fi; \
		TIMING_DEF=$(abspath $(RESULTS)/6_final.def) TIMING_LEFS="$(SYNTH_LEFS)" TIMING_LIBS="$$libs" \
		TIMING_SPEF=$(abspath $(TIMING_SIGNOFF))/parasitics/$$corner.spef TIMING_SDC=$(abspath constraints/func.sdc) \
		TIMING_HELPER=/opt/signoff/sdc.tcl TIMING_CORNER=$$corner TIMING_ROLE=$$role TIMING_CHECK=$$check \
		TIMING_OUT=$(abspath $(SIGNOFF_OUT))_timing_$$check.txt TIMING_PATHS=$(abspath $(SIGNOFF_OUT))_timing_$${check}_paths.txt \
			$(OPEN_SCRIPT) flow/timing_classes.tcl > $(SIGNOFF_OUT)_timing_$$check.log 2>&1 \
			|| { tail -3 $(SIGNOFF_OUT)_timing_$$check.log; exit 1; }; \
		cat $(SIGNOFF_OUT)_timing_$$check.txt; \
	done

# pictures of the routed layout, committed as doc/layout.png and doc/layout_spares.png, and for the
# compact product as doc/layout_compact.png and doc/layout_spares_compact.png
picture: $(FLOW_DIR)/layout_final$(VARIANT_SUFFIX).png $(FLOW_DIR)/layout_spares$(VARIANT_SUFFIX).png

$(FLOW_DIR)/layout_spares$(VARIANT_SUFFIX).png: $(RESULTS)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_LEFS="$(SYNTH_LEFS)" PICTURE_WIDTH=640 \
		PICTURE_SPARES=1 $(OPEN_SCRIPT) flow/picture.tcl > $(LOGS)/picture_spares.log 2>&1 || { tail -5 $(LOGS)/picture_spares.log; exit 1; }

$(FLOW_DIR)/layout_final$(VARIANT_SUFFIX).png: $(RESULTS)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_LEFS="$(SYNTH_LEFS)" PICTURE_WIDTH=640 \
		$(OPEN_SCRIPT) flow/picture.tcl > $(LOGS)/picture_final.log 2>&1 || { tail -5 $(LOGS)/picture_final.log; exit 1; }
