# Bad inputs for the sign-off run's fault check, each planted in its copy of the build.
# A plant writes a new file and moves it over the built one, so that a copy which shares
# its files with the real build is never written through.
FAULT_DIR = $(BUILD)/faults

.PHONY: fault-scan-chain fault-bist-compare fault-macro-halo fault-em-current

# one SCD pin of the final netlist skips a flip-flop
fault-scan-chain:
	mkdir -p $(FAULT_DIR)
	python3 scripts/scan_shift.py break $(BUILD)/final.v $(FAULT_DIR)/final.v \
	  --chain $(SCAN_BROKEN_CHAIN) --models $(SCAN_MODELS)
	mv $(FAULT_DIR)/final.v $(BUILD)/final.v

# the march engine of the characteristic history never sets its fail flag
fault-bist-compare:
	mkdir -p $(FAULT_DIR)
	python3 tests/faults/tie_pin.py $(BUILD)/final.v $(FAULT_DIR)/final.v \
	  --instance '\gen_lane[0].u_lane.u_mbist.u_march_hist_char.fail$$' --pin D --value "1'b0"
	mv $(FAULT_DIR)/final.v $(BUILD)/final.v

# the south history SRAM moved into the halo of the north one
fault-macro-halo:
	mkdir -p $(FAULT_DIR)
	FAULT_DB=$(BUILD)/floorplan.odb FAULT_DB_OUT=$(FAULT_DIR)/floorplan.odb \
	  $(call run_script,tests/faults/move_macro.tcl,$(FAULT_DIR)/move_macro.log)
	grep "^moved" $(FAULT_DIR)/move_macro.log
	mv $(FAULT_DIR)/floorplan.odb $(BUILD)/floorplan.odb

# The grid currents that em-check solved, three times over. A Metal5 strap narrowed to a sixth
# of its width in the DEF passed once the grid was solved again, because its current moved to
# the straps beside it.
fault-em-current:
	mkdir -p $(FAULT_DIR)
	for net in VDD VSS; do \
	  awk 'BEGIN { FS = OFS = "," } NR > 1 { $$7 *= 3 } { print }' $(GRID_DIR)/$$net.current.csv > $(FAULT_DIR)/$$net.current.csv \
	  && mv $(FAULT_DIR)/$$net.current.csv $(GRID_DIR)/$$net.current.csv || exit 1; \
	done
