# BUILD is exported, so a recursive make for another level names its BUILD too.
# Designs: hns, the one-lane block as released; hns3_lane, one lane of the three-lane
# derivative, hardened once; hns3, the derivative's top with three copies of it.
# make DESIGN=hns3_lane finish, then make DESIGN=hns3 finish.
DESIGN ?= hns
DESIGN_TOP := $(DESIGN)
BUILD ?= build/$(DESIGN_TOP)

ifeq ($(DESIGN_TOP),hns)
LANES ?= 1
DESIGN_JSON := design.json
SDC_DIR := constraints
else
LANES := 3
DESIGN_JSON := designs/$(DESIGN_TOP).json
SDC_DIR := constraints/$(DESIGN_TOP)
# outlines and strap grid shared by both levels of the derivative
SHARED_SETTINGS := flow/derivative.tcl
endif
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYPICAL := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# The top of the derivative holds the hardened lane as a macro with the views committed in
# views/; synthesis takes the lane from them, not from its RTL.
ifeq ($(DESIGN_TOP),hns3)
MACROS := hns3_lane
MACRO_LEFS := views/hns3_lane.lef
MACRO_LIBS_SLOW := views/hns3_lane_slow.lib
MACRO_LIBS_TYPICAL := views/hns3_lane_typical.lib
MACRO_LIBS_FAST := views/hns3_lane_fast.lib
SYNTH_FILES := $(filter-out rtl/hns3_lane.sv,$(DESIGN_FILES))
else
MACROS := $(SRAMS)
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_LIBS_TYPICAL := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
MACRO_LIBS_FAST := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
SYNTH_FILES := $(DESIGN_FILES)
endif

SDC_FUNC := $(SDC_DIR)/func.sdc
SDC_SHIFT := $(SDC_DIR)/shift.sdc
SDC_MBIST := $(SDC_DIR)/mbist.sdc
SDC_FILES := $(wildcard $(SDC_DIR)/*.sdc)

# A stage's script: the design's own under flow/DESIGN/ where it has one, else the released block's.
stage_script = $(firstword $(wildcard flow/$(DESIGN_TOP)/$(1).tcl) flow/$(1).tcl)

export LANES DESIGN_TOP BUILD DESIGN_FILES SYNTH_FILES TECH_LEF CELL_LEF MACROS MACRO_LEFS
export CELL_LIB_SLOW CELL_LIB_TYPICAL CELL_LIB_FAST MACRO_LIBS_SLOW MACRO_LIBS_TYPICAL MACRO_LIBS_FAST
export SDC_FUNC SDC_SHIFT SDC_MBIST

include tools/tools.mk
include tools/scan_check.mk
include tools/sim_checks.mk
include tools/faults.mk

# the derivative's own checks, each in a fragment of its own
-include tools/sim_checks3.mk tools/checks3.mk tools/em3.mk

.PHONY: all synth synthesis floorplan pdn place cts route eco finish views copy-views signoff early equivalence clean FORCE
.PHONY: picture readme-picture check-floorplan clock-check ci converge-check typical-timing
.DELETE_ON_ERROR:

all: finish

# Synthesis is redone only when the content of an input changes. synth.key holds the
# sums of the inputs asked for, synth.built those of the netlist in place.
synth: $(BUILD)/synth.v

define synthesis_key
{ echo "LANES $(LANES)"; echo "$(SYNTHESIS_VERSION)"; \
  sha256sum $(DESIGN_JSON) $(SYNTH_FILES) $(SDC_FILES) $(SYNTHESIS_INPUTS) \
    $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS); }
endef

$(BUILD)/synth.key: FORCE
	@mkdir -p $(BUILD)/logs
	@$(synthesis_key) > $@.new
	@if cmp -s $@.new $(BUILD)/synth.built && cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# one synthesis at a time in a build folder
$(BUILD)/synth.v: $(BUILD)/synth.key
	flock $(BUILD)/synth.lock $(MAKE) --no-print-directory synthesis

synthesis:
	rm -f $(BUILD)/synth.built
	$(synthesis_key) > $(BUILD)/synth.started
	$(run_synthesis)
	mv $(BUILD)/synth.started $(BUILD)/synth.built

# layout, one script and one saved database per stage
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb $(BUILD)/final.gds

FLOW_SETTINGS := flow/settings.tcl tools/layout_hooks.tcl $(wildcard flow/$(DESIGN_TOP)/settings.tcl) $(SHARED_SETTINGS)
KIT_VIEWS := $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/*.lef) $(MACRO_LEFS) $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST)

# A stage is redone when the content of its scripts, settings or constraints changes, or
# when the stage before it was redone. STAGE.key holds the sums asked for, STAGE.built
# those of the database in place; dates of checked-out files do not count.
define stage_key
$$(BUILD)/$(1).key: FORCE
	@mkdir -p $$(BUILD)/logs
	@{ echo "$$(LAYOUT_VERSION)"; sha256sum $(2) $$(KIT_VIEWS); } > $$@.new
	@if cmp -s $$@.new $$(BUILD)/$(1).built && cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_key,floorplan,$(call stage_script,floorplan) flow/scan.tcl $(FLOW_SETTINGS) $(SDC_FILES)))
$(eval $(call stage_key,pdn,$(call stage_script,pdn) $(FLOW_SETTINGS)))
$(eval $(call stage_key,place,$(call stage_script,place) flow/scan.tcl $(FLOW_SETTINGS) $(SDC_FILES)))
$(eval $(call stage_key,cts,$(call stage_script,cts) $(FLOW_SETTINGS) $(SDC_FILES)))
$(eval $(call stage_key,route,$(call stage_script,route) $(FLOW_SETTINGS) $(SDC_FILES)))
$(eval $(call stage_key,eco,$(call stage_script,eco) $(FLOW_SETTINGS) $(SDC_FILES)))
$(eval $(call stage_key,final,$(call stage_script,finish) $(FLOW_SETTINGS)))
$(eval $(call stage_key,gds,flow/stream_gds.py))

define stage_done
cp $(BUILD)/$(1).key $(BUILD)/$(1).built
endef

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key $(BUILD)/synth.v
	$(call run_layout,floorplan)
	$(call stage_done,floorplan)

$(BUILD)/pdn.odb: $(BUILD)/pdn.key $(BUILD)/floorplan.odb
	$(call run_layout,pdn)
	$(call stage_done,pdn)

$(BUILD)/place.odb: $(BUILD)/place.key $(BUILD)/pdn.odb
	$(call run_layout,place)
	$(call stage_done,place)

$(BUILD)/cts.odb: $(BUILD)/cts.key $(BUILD)/place.odb
	$(call run_layout,cts)
	$(call stage_done,cts)

$(BUILD)/route.odb: $(BUILD)/route.key $(BUILD)/cts.odb
	$(call run_layout,route)
	$(call stage_done,route)

# post-route repair of what is left, with incremental routing; eco.summary says what changed
$(BUILD)/eco.odb: $(BUILD)/eco.key $(BUILD)/route.odb
	$(call run_layout,eco)
	$(call stage_done,eco)
	cat $(BUILD)/eco.summary

$(BUILD)/final.odb: $(BUILD)/final.key $(BUILD)/eco.odb
	$(call run_layout,finish)
	$(call stage_done,final)

$(BUILD)/final.gds: $(BUILD)/gds.key $(BUILD)/final.odb
	$(run_stream)
	$(call stage_done,gds)

# Hand-off views in $(BUILD)/views: the GDS as sign-off reads it, the LEF abstract,
# netlists with and without the physical cells, Liberty and SPEF at each corner and the
# constraints of each mode. The LEF and the Liberty models are committed in views/.
# The derivative's top adds the lane's netlists and SPEF, and its GDS holds the lanes.
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift mbist
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN_TOP).gds $(VIEWS_DIR)/$(DESIGN_TOP).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/sdc/$(mode).sdc)
COMMITTED_VIEWS := $(DESIGN_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(corner).lib)

-include tools/views3.mk

ifeq ($(DESIGN_TOP),hns3)
VIEW_FILES += $(addprefix $(VIEWS_DIR)/,$(LANE_VIEWS))

# the lanes' layout from the lane's own GDS, over the copy that the top's stream took
$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(BUILD)/final.gds $(LANE_BUILD)/final.gds scripts/views_gds.py
	mkdir -p $(VIEWS_DIR) $(BUILD)/logs
	$(call run_views_gds,merge,$(BUILD)/final.gds $(LANE_BUILD)/final.gds $@,views_gds)

# the lane's netlists and parasitics, as the lane's own views hold them
$(addprefix $(VIEWS_DIR)/,$(LANE_VIEWS)): $(VIEWS_DIR)/%: $(LANE_BUILD)/views/%
	mkdir -p $(VIEWS_DIR)
	ln -f $< $@

$(LANE_BUILD)/views/%:
	@echo "views: no $@, which make views DESIGN=hns3_lane writes"; exit 1
else
$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(BUILD)/final.gds
	mkdir -p $(VIEWS_DIR)
	ln -f $< $@
endif

views: $(VIEW_FILES)

# abstract and both netlists
$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(BUILD)/final.odb flow/views.tcl $(FLOW_SETTINGS)
	$(call run_views,abstract)

# One session for each corner's timing model and parasitics. The derivative's top takes
# both levels' netlists and flat parasitics, which flat-parasitics extracts first.
ifeq ($(DESIGN_TOP),hns3)
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(VIEWS_FLAT_TOP)/%.spef $(VIEWS_FLAT_LANE)/%.spef $(BUILD)/final.odb \
  flow/views.tcl scripts/flat_session.tcl $(FLOW_SETTINGS) $(SDC_FILES)
	$(call run_views,$*)
else
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(BUILD)/final.odb flow/views.tcl $(FLOW_SETTINGS) $(SDC_FILES)
	$(call run_views,$*)
endif

$(VIEWS_DIR)/sdc/%.sdc: $(BUILD)/final.odb flow/views.tcl $(FLOW_SETTINGS) $(SDC_FILES)
	$(call run_views,$*)

# the committed LEF and Liberty, which sign-off compares with a fresh build
copy-views: views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

# The LEF's pins against the layout and the sign-off taps, then each Liberty model read
# back against the block's own timing at its corner: one arc of each port group, the clock
# insertion delays, and setup and hold of registered inputs. The derivative's top is read
# back against flat timing of both levels, and its GDS against the lane's own GDS, the
# routed DEF and the abstract. views-check-bad feeds each check a bad view (one VDD pin
# shape moved 30 um, one slow output arc 10 ps late, one lane of the top's GDS moved 30 um)
# and passes only when every check fails on its own. views-check-built reads the views as
# they stand and remakes nothing, as in the sign-off run's copies of the build.
.PHONY: views-check views-check-built views-check-lef views-check-bad
# the output whose slow arcs views-check-bad makes late
VIEWS_BAD_PIN := $(if $(filter hns3_lane,$(DESIGN_TOP)),sense_value[0],sense_tdata[0])

define check_views
python3 scripts/views_lef.py $(VIEWS_DIR)/$(DESIGN_TOP).lef $(BUILD)/final.def signoff/$(DESIGN_TOP).toml
$(if $(filter hns3,$(DESIGN_TOP)),$(call run_views_gds,check,$(VIEWS_GDS_CHECK_FILES),views_gds_check))
for corner in $(VIEW_CORNERS); do \
  ( export VIEWS_CORNER=$$corner; $(call run_check,views_timing,views_timing_$$corner) ) || exit 1; \
done
endef

views-check: views
	$(check_views)

views-check-built:
	$(check_views)

# the abstract alone against the layout and the taps, which the sign-off run's fault check
# can run in its copy of the build without the flat parasitics
views-check-lef:
	python3 scripts/views_lef.py $(VIEWS_DIR)/$(DESIGN_TOP).lef $(BUILD)/final.def signoff/$(DESIGN_TOP).toml

# the first VDD pin shape of an abstract moved 30 um east
move_vdd_shape = awk '/PIN VDD/ { inside = 1 } inside && /^ *RECT/ && !moved { $$2 += 30; $$4 += 30; moved = 1 } { print }'

views-check-bad: views
	mkdir -p $(BUILD)/views_bad
	$(move_vdd_shape) $(VIEWS_DIR)/$(DESIGN_TOP).lef > $(BUILD)/views_bad/$(DESIGN_TOP).lef
	! cmp -s $(VIEWS_DIR)/$(DESIGN_TOP).lef $(BUILD)/views_bad/$(DESIGN_TOP).lef
	! python3 scripts/views_lef.py $(BUILD)/views_bad/$(DESIGN_TOP).lef $(BUILD)/final.def signoff/$(DESIGN_TOP).toml
	awk 'index($$0, "pin(\"$(VIEWS_BAD_PIN)\")") { inside = 1 } inside && /^    }/ { inside = 0 } \
	  inside && /^ values/ { line = $$0; out = ""; \
	    while (match(line, /[0-9.]+/)) { out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + 0.01); line = substr(line, RSTART + RLENGTH) } \
	    $$0 = out line } { print }' $(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib > $(BUILD)/views_bad/$(DESIGN_TOP)_slow.lib
	! cmp -s $(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib $(BUILD)/views_bad/$(DESIGN_TOP)_slow.lib
	! ( export VIEWS_CORNER=slow VIEWS_LIB=$(BUILD)/views_bad/$(DESIGN_TOP)_slow.lib; \
	  $(call run_check,views_timing,views_timing_bad) )
ifeq ($(DESIGN_TOP),hns3)
	$(call run_views_gds,shift-lane,$(VIEWS_DIR)/$(DESIGN_TOP).gds $(BUILD)/views_bad/$(DESIGN_TOP).gds,views_gds_shift)
	! ( $(call run_views_gds,check,$(BUILD)/views_bad/$(DESIGN_TOP).gds $(wordlist 2,4,$(VIEWS_GDS_CHECK_FILES)),views_gds_bad) )
endif

# checks
CHECK_STAGE ?= place

# The -built variants of a check read the saved files as they stand and remake no stage,
# as in the sign-off run's copies of the build.
.PHONY: check-floorplan-built
check-floorplan: $(BUILD)/$(CHECK_STAGE).odb

check-floorplan check-floorplan-built:
	CHECK_STAGE=$(CHECK_STAGE) $(call run_check,check_floorplan,check_$(CHECK_STAGE))

clock-check: $(BUILD)/route.odb
	$(call run_check,clock_check,clock_check)

# setup and hold of every mode at the typical corner, which sign-off does not time
typical-timing: $(BUILD)/final.odb
	for mode in func shift mbist; do \
	  ( export TIMING_MODE=$$mode; $(call run_check,typical_timing,typical_$$mode) ) || exit 1; \
	done

# supply pins are taken from the same views as the layout, the platform's ahead of the kit's
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
EM_LEFS := $(PLATFORM_LEF)/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_LEF)/$(macro).lef) $(KIT)/sg13g2_sram/lef/$(macro).lef))

# Electromigration. The sign-off run's grid solver ties all rectangles of a cell's supply pin
# to one node, which shorts the rail across each cell, so its Metal1 currents are not those of
# the layout. em-check solves the grid again with each cell meeting its rail at one point, with
# the sign-off run's instance powers and the layout's taps; em-check-signoff judges the sign-off
# run's own current files.
SIGNOFF_DIR ?= build/signoff/$(DESIGN_TOP)
GRID_DIR = $(BUILD)/grid
EM_RAIL_LEFS := $(GRID_DIR)/sg13g2_stdcell_rails.lef $(wordlist 2,$(words $(EM_LEFS)),$(EM_LEFS))

.PHONY: em-check em-check-built em-check-signoff
em-check: $(BUILD)/final.def
	mkdir -p $(GRID_DIR)
	python3 scripts/rail_pins_lef.py $(PLATFORM_LEF)/sg13g2_stdcell.lef $(GRID_DIR)/sg13g2_stdcell_rails.lef
	GRID_DIR=$(GRID_DIR) GRID_POWER=$(SIGNOFF_DIR)/power/instances.tsv GRID_DEF=$(BUILD)/final.def \
	  GRID_CELL_LEF=$(GRID_DIR)/sg13g2_stdcell_rails.lef $(call run_script,scripts/grid_currents.tcl,$(BUILD)/logs/grid_currents.log)
	grep -E "^grid:|Worstcase IR drop|Percentage drop" $(BUILD)/logs/grid_currents.log
	python3 scripts/em_check.py $(GRID_DIR) $(BUILD)/final.def $(PLATFORM_LEF)/sg13g2_tech.lef $(EM_RAIL_LEFS)

# the judgement alone, on the grid currents that em-check solved last
em-check-built:
	python3 scripts/em_check.py $(GRID_DIR) $(BUILD)/final.def $(PLATFORM_LEF)/sg13g2_tech.lef $(EM_RAIL_LEFS)

em-check-signoff: $(BUILD)/final.def
	python3 scripts/em_check.py $(SIGNOFF_DIR)/ir $(BUILD)/final.def $(PLATFORM_LEF)/sg13g2_tech.lef $(EM_LEFS)

PICTURE_STAGE ?= route

picture: $(BUILD)/$(PICTURE_STAGE).odb
	$(call run_picture,$(PICTURE_STAGE))

# the README's picture, the routed layout at 800 pixels and 32 colours
README_PICTURE := $(if $(filter hns,$(DESIGN_TOP)),runs/route.png,runs/route_$(DESIGN_TOP).png)

ifeq ($(DESIGN_TOP),hns3)
# the derivative's structure: lane outlines and names, the hub's cells, the rings' bars and the taps
readme-picture: $(BUILD)/final.def
	klayout -zz -r scripts/picture3.py -rd def=$(BUILD)/final.def \
	  -rd lef=$(PLATFORM_LEF)/sg13g2_stdcell.lef,$(firstword $(MACRO_LEFS)) -rd out=$(BUILD)/structure.png -rd width=1600
	convert $(BUILD)/structure.png -resize 800x -colors 32 PNG8:$(README_PICTURE)
else
readme-picture: picture
	convert $(BUILD)/$(PICTURE_STAGE).png -resize 800x -colors 32 PNG8:$(README_PICTURE)
endif

equivalence: $(BUILD)/synth.v
	$(run_equivalence)

# the same on the saved netlist as it stands, remaking no stage
.PHONY: equivalence-built
equivalence-built:
	@test -f $(EQUIVALENCE_NETLIST) -a -d $(BUILD)/synth/hints || { echo "equivalence FAIL: no $(EQUIVALENCE_NETLIST) or hints"; exit 1; }
	$(run_equivalence)

# the final netlist against the RTL, as make signoff judges each level
.PHONY: equivalence-final
equivalence-final: $(BUILD)/final.odb
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(BUILD)/final.v

EARLY_INPUT = $(firstword $(wildcard $(BUILD)/place.def) $(BUILD)/synth.v)

early: $(BUILD)/synth.v
	$(SIGNOFF) run signoff/$(DESIGN_TOP).toml --early $(EARLY_INPUT)

# The whole sign-off run of one level, then the project's own checks of the same layout.
# make signoff judges every level of both products: the released block hns, then the
# derivative's lane and top, in that order, since the top's levels check reads the lane's run.
OWN_CHECKS_hns := equivalence-final check-floorplan clock-check typical-timing views-check em-check em-check-signoff scan-check x-check bist-fault converge-check
OWN_CHECKS_hns3_lane := equivalence-final views-check views-check-bad
OWN_CHECKS_hns3 := equivalence-final views-check views-check-bad check-floorplan3 check-floorplan3-bad flat-timing flat-timing-bad flat-clock flat-clock-bad \
  typical-timing3 typical-timing3-bad flat-em flat-em-bad scan-check3 scan-check3-broken x-check3 x-check3-bad \
  bist-fault3 bist-fault3-bad converge-check
OWN_CHECKS := $(OWN_CHECKS_$(DESIGN_TOP))

.PHONY: signoff-level signoff-hns signoff-hns3

signoff:
	$(MAKE) --no-print-directory signoff-hns; released=$$?; \
	  $(MAKE) --no-print-directory signoff-hns3; derivative=$$?; \
	  echo "signoff: hns exit $$released, hns3 exit $$derivative"; test $$released -eq 0 -a $$derivative -eq 0

signoff-hns:
	$(MAKE) --no-print-directory DESIGN=hns BUILD=build/hns signoff-level

# flags of the derivative's whole runs. A release gives --record here, then judges each level
# again with --release in a run of its own, since the release bars compare with the record.
HNS3_SIGNOFF_FLAGS ?=

signoff-hns3:
	$(MAKE) --no-print-directory DESIGN=hns3_lane BUILD=build/hns3_lane SIGNOFF_FLAGS="$(HNS3_SIGNOFF_FLAGS)" signoff-level; lane=$$?; \
	  $(MAKE) --no-print-directory DESIGN=hns3 BUILD=build/hns3 SIGNOFF_FLAGS="$(HNS3_SIGNOFF_FLAGS)" signoff-level; top=$$?; \
	  echo "signoff-hns3: hns3_lane exit $$lane, hns3 exit $$top"; test $$lane -eq 0 -a $$top -eq 0

signoff-level: finish views
	$(SIGNOFF) run signoff/$(DESIGN_TOP).toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN_TOP); \
	  status=$$?; failed=""; \
	  if [ $$status -eq 0 ]; then $(MAKE) --no-print-directory keep-power || failed=" keep-power"; fi; \
	  for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  echo "own checks failed:$${failed:- none}"; test $$status -eq 0 -a -z "$$failed"

# A level's instance powers from its last whole run, kept in its build folder. A run empties its
# output folder when it starts, so the flat grid of the derivative and the faults of a release
# run read this copy, of the run before on the same layout.
KEEP_POWER_FROM ?= build/signoff/$(DESIGN_TOP)
.PHONY: keep-power
keep-power:
	@test -s $(KEEP_POWER_FROM)/power/instances.tsv || { echo "keep-power: no $(KEEP_POWER_FROM)/power/instances.tsv"; exit 1; }
	mkdir -p $(BUILD)/power
	cp $(KEEP_POWER_FROM)/power/instances.tsv $(BUILD)/power/instances.tsv

# The kit's extra DRC rules, which the configuration leaves out above 10,000 cells, on the
# released layout once: a copy of the configuration with them on, judged by the drc check alone.
.PHONY: drc-extra
drc-extra: $(BUILD)/final.gds
	mkdir -p build/cfg
	sed -e 's/^extra_rules = false/extra_rules = true/' -e '1i patience = 6' signoff/hns.toml > build/cfg/hns_extra.toml
	grep -q '^extra_rules = true' build/cfg/hns_extra.toml
	$(SIGNOFF) run build/cfg/hns_extra.toml --only drc -D build=$(BUILD) -j 4 --out build/signoff/hns-extra-rules

converge-check:
	python3 model/converge.py --lanes $(LANES)

clean:
	rm -rf $(BUILD)

# Continuous integration of both products. For the released block: model and unit checks, the
# bench with mutants and coverage through the sign-off command, the flow at full size through
# detailed routing and the ECO stage, the floorplan checks, the early sign-off run on the placed
# design, router markers and slack against the pending list, the scan, reset and BIST
# simulations of the routed netlist with their failing inputs, and equivalence of the routed
# netlist with the RTL. For the derivative: the bench of each level with mutants and coverage,
# both levels through the ECO stage (the top on the committed lane views), the early run of
# each level, router markers and slack of each level, the floorplan checks of both levels,
# equivalence of each level's routed netlist (the top with the lanes as boxes), and the scan,
# reset and BIST simulations of the routed top with the routed lane netlist.
#
# The steps run side by side on CI_JOBS of make's job slots, each after the steps whose files it
# reads; every step's own make runs its targets one at a time. Thread counts are fixed (the
# layout and simulation steps at 4, equivalence at its job file's count, the bench runs at
# CI_BENCH_CORES), and the bench runs yield the processor to the flows, which lie on the longest
# chain. Each sign-off run has its own output folder. Steps after a flow read its saved files
# and remake no stage, so no two makes judge the same stage's inputs at once.
CI_JOBS ?= 10
CI_BENCH_CORES ?= 6
CI_BENCH = nice -n 10 $(SIGNOFF) run signoff/$(1).toml --only lock,design,bench,mutants,coverage -j $(CI_BENCH_CORES) --out build/signoff/$(1)-ci
CI_EARLY = $(SIGNOFF) run signoff/$(1).toml --early build/$(1)/place.def -j 2 --out build/signoff/$(1)-early
CI_MAKE = $(MAKE) --no-print-directory -j1 DESIGN=$(1) BUILD=build/$(1)

ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target --keep-going ci-hns ci-hns3

CI_HNS_STEPS := ci-hns-flow ci-hns-equivalence ci-hns-bench ci-hns-unit ci-hns-sims ci-hns-scan ci-hns-early ci-hns-floorplan
CI_HNS3_STEPS := ci-lane-flow ci-top-flow ci-lane-equivalence ci-top-bench ci-lane-bench ci-top-equivalence \
  ci-lane-early ci-top-early ci-hns3-floorplan ci-hns3-sims
.PHONY: ci-hns ci-hns3 $(CI_HNS_STEPS) $(CI_HNS3_STEPS)

ci-hns: $(CI_HNS_STEPS)
ci-hns3: $(CI_HNS3_STEPS)

ci-hns-unit:
	python3 model/test_fp32.py
	python3 model/test_compiler.py
	python3 tests/fp/run.py

ci-hns-bench:
	$(call CI_BENCH,hns)

ci-hns-flow:
	$(call CI_MAKE,hns) eco

ci-hns-floorplan: ci-hns-flow
	$(call CI_MAKE,hns) check-floorplan-built CHECK_STAGE=floorplan
	$(call CI_MAKE,hns) check-floorplan-built CHECK_STAGE=place

ci-hns-early: ci-hns-flow
	$(call CI_EARLY,hns)
	python3 scripts/flow_check.py build/hns/route.summary signoff/pending

ci-hns-scan: ci-hns-flow
	$(call CI_MAKE,hns) scan-check scan-check-broken SCAN_NETLIST=build/hns/eco.v

ci-hns-sims: ci-hns-flow
	$(call CI_MAKE,hns) x-check x-check-bad bist-fault bist-fault-bad NETLIST=build/hns/eco.v

ci-hns-equivalence: ci-hns-flow
	$(call CI_MAKE,hns) equivalence-built EQUIVALENCE_NETLIST=build/hns/eco.v

ci-lane-bench:
	$(call CI_BENCH,hns3_lane)

ci-top-bench:
	$(call CI_BENCH,hns3)

ci-lane-flow:
	$(call CI_MAKE,hns3_lane) eco

ci-top-flow:
	$(call CI_MAKE,hns3) eco

ci-lane-early: ci-lane-flow
	$(call CI_EARLY,hns3_lane)
	python3 scripts/flow_check.py build/hns3_lane/route.summary signoff/pending

ci-top-early: ci-top-flow
	$(call CI_EARLY,hns3)
	python3 scripts/flow_check.py build/hns3/route.summary signoff/pending

ci-lane-equivalence: ci-lane-flow
	$(call CI_MAKE,hns3_lane) equivalence-built EQUIVALENCE_NETLIST=build/hns3_lane/eco.v

ci-top-equivalence: ci-top-flow
	$(call CI_MAKE,hns3) equivalence-built EQUIVALENCE_NETLIST=build/hns3/eco.v

ci-hns3-floorplan: ci-lane-flow ci-top-flow
	$(call CI_MAKE,hns3) check-floorplan3

ci-hns3-sims: ci-lane-flow ci-top-flow
	$(call CI_MAKE,hns3) scan-check3 scan-check3-broken x-check3 x-check3-bad bist-fault3 bist-fault3-bad \
	  TOP3_NETLIST=build/hns3/eco.v LANE3_NETLIST=build/hns3_lane/eco.v
