include Makefile

.PHONY: constraints-check scan-enable-tied scan-input-tied

# the constraint check of the flow's stages, on the placed DEF as it stands
constraints-check:
	$(call check_constraints,$(RESULTS)/3_place.def,3_place)

# one scan flop of the routed database with a pin on the tie-low net
FAULT_FLOP ?= u_output.tmcc_valid*

scan-enable-tied scan-input-tied: scan-%-tied:
	FAULT_DB=$(RESULTS)/6_final.odb FAULT_INSTANCE='$(FAULT_FLOP)' FAULT_PIN=$(if $(filter enable,$*),SCE,SCD) \
		$(PNR_SCRIPT) tests/faults/tie_scan_pin.tcl
