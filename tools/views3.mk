# views of the derivative's top
LANE_BUILD ?= build/hns3_lane
LANE_VIEWS := hns3_lane.v hns3_lane_physical.v $(foreach corner,slow typical fast,hns3_lane_$(corner).spef)

# $(1) mode of scripts/views_gds.py, $(2) its files, $(3) log name
define run_views_gds
$(PYTHON_EXE) scripts/views_gds.py $(1) $(2) > $(BUILD)/logs/$(3).log 2>&1; \
  status=$$?; tail -$(if $(filter check,$(1)),4,1) $(BUILD)/logs/$(3).log; exit $$status
endef

# the GDS against the lane's own, the routed DEF and the abstract
VIEWS_GDS_CHECK_FILES = $(VIEWS_DIR)/$(DESIGN_TOP).gds $(LANE_BUILD)/final.gds $(BUILD)/final.def $(VIEWS_DIR)/$(DESIGN_TOP).lef

# The top's Liberty models are written from the flat design that flat timing reads, and
# read back against it: both levels' routed netlists and OpenRCX parasitics as flat-parasitics
# copies and extracts them under $(STA3), the platform's cell Liberty and the kit's SRAMs.
ifeq ($(DESIGN_TOP),hns3)
VIEWS_FLAT_TOP = $(STA3)/levels/$(notdir $(BUILD))/final
VIEWS_FLAT_LANE = $(STA3)/levels/$(notdir $(LANE_BUILD))/$(call routed_stage,$(LANE_BUILD))
VIEWS_FLAT_MACROS := $(SRAMS)
export VIEWS_FLAT_TOP VIEWS_FLAT_LANE VIEWS_FLAT_MACROS

# Both levels' parasitics, which flat-parasitics copies and extracts for every corner at
# once. The lock keeps the corners' models, made side by side, from copying or extracting
# a level twice at the same time.
$(VIEWS_FLAT_TOP)/%.spef $(VIEWS_FLAT_LANE)/%.spef: $(BUILD)/final.odb $(BUILD)/final.v $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.v
	mkdir -p $(STA3)
	flock $(STA3)/parasitics.lock $(MAKE) --no-print-directory flat-parasitics DESIGN=hns3 TOP3=$(BUILD) LANE3=$(LANE_BUILD)
endif

# Bad inputs of the derivative's own checks, each planted by the sign-off run's fault check
# in its copy of the build. As for the released block, a plant writes a new file and moves
# it over the built one, so that a copy sharing its files with the real build is never
# written through. The top's plants run with DESIGN=hns3 and BUILD and TOP3 at the top's
# folder, the lane's with DESIGN=hns3_lane.
.PHONY: fault-views-lef fault-lane-band fault-flat-spef fault-flat-clock fault-typical-period
.PHONY: fault-skid-count fault-lane-bist fault-lane-scan fault-em-power3

# one VDD shape of the level's abstract moved 30 um
fault-views-lef:
	mkdir -p $(FAULT_DIR)
	$(move_vdd_shape) $(VIEWS_DIR)/$(DESIGN_TOP).lef > $(FAULT_DIR)/$(DESIGN_TOP).lef
	! cmp -s $(FAULT_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).lef
	mv $(FAULT_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).lef

# lane 1 off its band and load_tvalid on the south edge, in the top's last saved database
fault-lane-band:
	mkdir -p $(FAULT_DIR)
	$(call floorplan_session,hns3,$(TOP3),$(TOP3)/$(TOP3_SAVED).odb,FLOORPLAN_PLANT=$(FAULT_DIR)/plant.odb,plant_fault_hns3)
	mv $(FAULT_DIR)/plant.odb $(TOP3)/$(TOP3_SAVED).odb

# The lane's slow parasitics as flat-timing-bad slows them (ring_out[0] at a thousand times
# its resistance and 1 pF), in place of the extracted ones, which flat timing then keeps
# because they are newer than the lane's copy.
fault-flat-spef: flat-timing-bad
	cp $(FLAT_BAD_SPEF) $(FLAT_LANE_DIR)/slow.spef.new
	mv $(FLAT_LANE_DIR)/slow.spef.new $(FLAT_LANE_DIR)/slow.spef

# the top's slow parasitics with 1 pF more at lane 2's clock pin, as flat-clock-bad loads them
fault-flat-clock: flat-clock-bad
	cp $(CLOCK_BAD_SPEF) $(FLAT_TOP_DIR)/slow.spef.new
	mv $(FLAT_TOP_DIR)/slow.spef.new $(FLAT_TOP_DIR)/slow.spef

# the lane's functional constraints with the core clock at 2 ns
fault-typical-period:
	mkdir -p $(FAULT_DIR)
	sed 's/^set core_period 7.8125$$/set core_period 2.0/' constraints/hns3_lane/func.sdc > $(FAULT_DIR)/func.sdc
	grep -q "^set core_period 2.0$$" $(FAULT_DIR)/func.sdc
	mv $(FAULT_DIR)/func.sdc constraints/hns3_lane/func.sdc

# the entry count of the valve port's skid buffer without reset, in the top's netlist
fault-skid-count:
	mkdir -p $(FAULT_DIR)
	python3 tests/faults/tie_pin.py $(TOP3_NETLIST) $(FAULT_DIR)/count0.v \
	  --instance '\u_hns.u_valve_in.u_skid.count[0]' --pin RESET_B --value "1'b1"
	python3 tests/faults/tie_pin.py $(FAULT_DIR)/count0.v $(FAULT_DIR)/top.v \
	  --instance '\u_hns.u_valve_in.u_skid.count[1]' --pin RESET_B --value "1'b1"
	mv $(FAULT_DIR)/top.v $(TOP3_NETLIST)

# the march engine of the lane's characteristic history never sets its fail flag
fault-lane-bist:
	mkdir -p $(FAULT_DIR)
	python3 tests/faults/tie_pin.py $(LANE3_NETLIST) $(FAULT_DIR)/lane.v \
	  --instance '\u_lane.u_mbist.u_march_hist_char.fail$$' --pin D --value "1'b0"
	mv $(FAULT_DIR)/lane.v $(LANE3_NETLIST)

# one SCD pin of the lane's netlist skips a flip-flop of chain 5
fault-lane-scan:
	mkdir -p $(FAULT_DIR)/scan
	python3 scripts/scan_shift3.py break $(LANE3_NETLIST) $(FAULT_DIR)/scan/lane.v \
	  --level lane --chain $(SCAN3_BROKEN_LANE_CHAIN) --models $(SIM3_MODELS)
	mv $(FAULT_DIR)/scan/lane.v $(LANE3_NETLIST)

# Both levels' instance powers from their sign-off runs, three times over, which the flat
# grid then carries. They exist only after those runs.
fault-em-power3:
	mkdir -p $(FAULT_DIR)
	for power in $(EM3_TOP_POWER) $(EM3_LANE_POWER); do \
	  awk 'BEGIN { FS = OFS = "\t" } NR > 1 { $$NF *= 3 } { print }' $$power > $(FAULT_DIR)/instances.tsv \
	  && mv $(FAULT_DIR)/instances.tsv $$power || exit 1; \
	done
