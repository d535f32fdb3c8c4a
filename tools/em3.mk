# Flat IR drop and electromigration of the three-lane derivative. The top's routed DEF and
# the lane's, placed at each of its three instances, make one grid, which the layout tool's
# static solver takes with every level's instance powers and the top's taps. flat-em judges
# the drop by share and every supply wire and via; flat-em-bad draws the edge ring of a copy
# at EM3_BAD_RING_UM and passes only when the electromigration check fails on it.
EM3_DIR ?= build/em3
EM3_TOP_DEF ?= build/hns3/final.def
EM3_LANE_DEF ?= build/hns3_lane/final.def
EM3_TOP_POWER ?= build/hns3/power/instances.tsv
EM3_LANE_POWER ?= build/hns3_lane/power/instances.tsv
EM3_CONFIG ?= signoff/hns3.toml
EM3_SOURCE_UM ?= 10
EM3_BAD_RING_UM ?= 6

# Each level's instance powers are those that make signoff keeps in its build after a whole run
# (make keep-power). Until both levels have them, the released run's power stands in: its power
# per instance of the released layout at the stage of each level's DEF, shared by each master's
# mean power.
EM3_RELEASED_POWER ?= build/signoff/hns/power/instances.tsv
EM3_RELEASED_TOP_DEF ?= build/hns/final.def
EM3_RELEASED_LANE_DEF ?= build/hns/final.def

EM3_SRAM_LEFS = $(foreach macro,$(SRAMS),$(firstword $(wildcard $(PLATFORM_LEF)/$(macro).lef) $(KIT)/sg13g2_sram/lef/$(macro).lef))

ifeq ($(wildcard $(EM3_TOP_POWER))$(wildcard $(EM3_LANE_POWER)),$(EM3_TOP_POWER)$(EM3_LANE_POWER))
EM3_POWER_ARGS = --top-power $(EM3_TOP_POWER) --lane-power $(EM3_LANE_POWER)
else
EM3_POWER_ARGS = --standin-power $(EM3_RELEASED_POWER) --standin-top-def $(EM3_RELEASED_TOP_DEF) --standin-lane-def $(EM3_RELEASED_LANE_DEF)
endif

# the taps as the top's sign-off configuration gives them, else its DEF's supply pins
EM3_TAPS = $(if $(shell grep -s '^\[power\]' $(EM3_CONFIG)),toml,pins)

# One flat run in folder $(1), with extra arguments $(2) for the flat DEF. The solver reads
# the released block's settings, whose views are those of the cells and SRAMs in the grid.
define em3_run
mkdir -p $(1)/grid
python3 scripts/flat_grid.py build --top $(EM3_TOP_DEF) --lane $(EM3_LANE_DEF) \
  $(addprefix --lef ,$(PLATFORM_LEF)/sg13g2_stdcell.lef $(EM3_SRAM_LEFS)) $(EM3_POWER_ARGS) $(2) \
  --out-def $(1)/flat.def --out-power $(1)/power.tsv --out-probe-lef $(1)/probes.lef --out-regions $(1)/regions.tsv
python3 scripts/rail_pins_lef.py $(PLATFORM_LEF)/sg13g2_stdcell.lef $(1)/sg13g2_stdcell_rails.lef
$(if $(filter toml,$(EM3_TAPS)),python3 scripts/flat_grid.py sources $(EM3_CONFIG) $(1)/taps --size $(EM3_SOURCE_UM),@echo "flat_grid: taps are the supply pins of $(EM3_TOP_DEF), $(EM3_CONFIG) has no [power] table")
DESIGN_TOP=hns GRID_DIR=$(1)/grid GRID_POWER=$(1)/power.tsv GRID_DEF=$(1)/flat.def \
  GRID_CELL_LEF=$(1)/sg13g2_stdcell_rails.lef GRID_EXTRA_LEFS=$(1)/probes.lef \
  $(if $(filter toml,$(EM3_TAPS)),GRID_VSRC_DIR=$(1)/taps) \
  $(call run_script,scripts/grid_currents.tcl,$(1)/grid.log)
grep -E "^grid:|Worstcase IR drop|Percentage drop" $(1)/grid.log
endef

EM3_EM_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(1)/sg13g2_stdcell_rails.lef $(EM3_SRAM_LEFS) $(1)/probes.lef

.PHONY: flat-em flat-em-bad
flat-em:
	$(call em3_run,$(EM3_DIR)/flat,)
	python3 scripts/flat_grid.py ir $(EM3_DIR)/flat/grid $(EM3_DIR)/flat/regions.tsv > $(EM3_DIR)/flat/ir.txt; \
	  ir=$$?; cat $(EM3_DIR)/flat/ir.txt; \
	  python3 scripts/em_check.py $(EM3_DIR)/flat/grid $(EM3_DIR)/flat/flat.def $(call EM3_EM_LEFS,$(EM3_DIR)/flat) \
	    --regions $(EM3_DIR)/flat/regions.tsv > $(EM3_DIR)/flat/em.txt; \
	  em=$$?; cat $(EM3_DIR)/flat/em.txt; test $$ir -eq 0 -a $$em -eq 0

flat-em-bad:
	$(call em3_run,$(EM3_DIR)/bad,--plant-narrow-ring $(EM3_BAD_RING_UM))
	python3 scripts/em_check.py $(EM3_DIR)/bad/grid $(EM3_DIR)/bad/flat.def $(call EM3_EM_LEFS,$(EM3_DIR)/bad) \
	  --regions $(EM3_DIR)/bad/regions.tsv > $(EM3_DIR)/bad/em.txt; \
	  status=$$?; cat $(EM3_DIR)/bad/em.txt; test $$status -eq 1 && grep -q "^worst ratio .*: FAIL$$" $(EM3_DIR)/bad/em.txt
