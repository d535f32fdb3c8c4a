# Own checks of the three-lane derivative across its two levels: flat timing and flat
# clock with every level's routed netlist and parasitics, typical timing at each level,
# and the floorplan check of each level. Each -bad target plants a fault in a copy under
# build/sta3 and passes only when the check fails on it.
STA3 := build/sta3
TOP3 ?= build/hns3
LANE3 ?= build/hns3_lane

# the last routed stage a level has saved: final, else eco, else route
routed_stage = $(firstword $(foreach stage,final eco route,$(if $(wildcard $(1)/$(stage).odb),$(stage))))
# the last stage saved at all, for the floorplan check
saved_stage = $(firstword $(foreach stage,final eco route cts place pdn floorplan,$(if $(wildcard $(1)/$(stage).odb),$(stage))))
TOP3_STAGE ?= $(call routed_stage,$(TOP3))
LANE3_STAGE ?= $(call routed_stage,$(LANE3))

# lane views as committed, else those the top was built with
LANE3_VIEWS ?= $(firstword $(if $(wildcard views/hns3_lane_typical.lib),views) $(TOP3)/lane_views)

FLAT_CORNERS := slow fast
FLAT_MODES := func shift mbist
FLAT_TOP_DIR = $(STA3)/levels/$(notdir $(TOP3))/$(TOP3_STAGE)
FLAT_LANE_DIR = $(STA3)/levels/$(notdir $(LANE3))/$(LANE3_STAGE)

# $(1) level, $(2) its build folder, $(3) log name, $(4) script. The flat scripts take the
# lane's settings, whose libraries are the kit's cells and SRAMs, and link the top.
define run_check3
mkdir -p $(STA3)/logs; \
DESIGN_TOP=$(1) BUILD=$(2) SDC_FUNC=constraints/$(1)/func.sdc \
  laypnr -exit -no_init -no_splash -threads 4 -log $(STA3)/logs/$(3).log scripts/$(4).tcl > /dev/null; \
  status=$$?; grep -E "^check|^note|^planted|^\[ERROR|^Error" $(STA3)/logs/$(3).log; exit $$status
endef

define need_stage
@test -n "$(2)" || { echo "check FAIL: no routed database in $(1)"; exit 1; }
endef

.PHONY: flat-timing flat-timing-bad flat-clock flat-clock-bad flat-parasitics
.PHONY: check-floorplan3 check-floorplan3-bad typical-timing3 typical-timing3-bad

# A level's routed stage is copied into the build folder before it is extracted, so that
# a level rebuilt meanwhile cannot mix one layout's netlist with another's parasitics.
# The copy is refused when the source changes while it is copied, or when its netlist is
# older than its database. $(1) stage files without suffix, $(2) folder.
define copy_level3
@mkdir -p $(2); if [ ! -f $(2)/layout.odb ] || [ $(1).odb -nt $(2)/layout.odb ]; then \
  stamp=$$(stat -c %Y $(1).odb $(1).v | tr '\n' ' '); \
  test $$(stat -c %Y $(1).v) -ge $$(stat -c %Y $(1).odb) || { echo "check FAIL: $(1).v is older than $(1).odb"; exit 1; }; \
  cp $(1).odb $(2)/layout.odb.new && cp $(1).v $(2)/layout.v.new || exit 1; \
  test "$$stamp" = "$$(stat -c %Y $(1).odb $(1).v | tr '\n' ' ')" || { echo "check FAIL: $(1) changed while it was copied"; exit 1; }; \
  mv $(2)/layout.odb.new $(2)/layout.odb; mv $(2)/layout.v.new $(2)/layout.v; \
  echo "$(1) of $$(date -r $(1).odb '+%F %T')" > $(2)/source; fi; cat $(2)/source
endef

# Parasitics of a level at each corner, extracted from its copy as sign-off extracts them,
# and again whenever the copy is newer. laypnr finds the layout's faults and writes it as DEF
# and LEF, and OpenROAD's OpenRCX, which sign-off runs, extracts it: laypnr's own extraction
# gave a median net 6% more capacitance. $(1) folder. With FLAT_ALLOW_FAULTS=1 a layout that
# still has shorts is extracted too, for figures that every check then marks as failed.
FLAT_ALLOW_FAULTS ?=

define extract3
@if [ -f $(1)/slow.spef -a -f $(1)/fast.spef -a -f $(1)/typical.spef -a -f $(1)/rcx.log -a $(1)/slow.spef -nt $(1)/layout.odb ]; then \
  echo "parasitics of $(1)/layout.odb"; else \
  rm -f $(1)/*.spef $(1)/faulty $(1)/rcx.log $(1)/layout*.lef; \
  DESIGN_TOP=hns3_lane BUILD=$(LANE3) FLAT_EXTRACT=$(1)/layout.odb FLAT_SPEF_DIR=$(1) FLAT_ALLOW_FAULTS=$(FLAT_ALLOW_FAULTS) \
  laypnr -exit -no_init -no_splash -threads 4 -log $(1)/extract.log scripts/flat_timing.tcl > /dev/null \
  || { tail -20 $(1)/extract.log; exit 1; }; \
  DESIGN_TOP=hns3_lane BUILD=$(LANE3) FLAT_RCX=$(1) \
  openroad -exit -no_init -no_splash -threads 4 -log $(1)/rcx.log scripts/flat_timing.tcl > /dev/null \
  && grep -q "^parasitics of" $(1)/rcx.log || { tail -20 $(1)/rcx.log; rm -f $(1)/*.spef $(1)/rcx.log; exit 1; }; \
  rm -f $(1)/layout.def; tail -1 $(1)/rcx.log; fi
endef

flat-parasitics:
	$(call need_stage,$(TOP3),$(TOP3_STAGE))
	$(call need_stage,$(LANE3),$(LANE3_STAGE))
	$(call copy_level3,$(TOP3)/$(TOP3_STAGE),$(FLAT_TOP_DIR))
	$(call copy_level3,$(LANE3)/$(LANE3_STAGE),$(FLAT_LANE_DIR))
	$(call extract3,$(FLAT_TOP_DIR))
	$(call extract3,$(FLAT_LANE_DIR))

# $(1) mode, $(2) corner, $(3) log name, $(4) lane parasitics, one file or one a lane
define flat_session
( export FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/layout.v FLAT_LANE_NETLIST=$(FLAT_LANE_DIR)/layout.v \
    FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/$(2).spef FLAT_LANE_SPEF="$(4)" FLAT_SDC_DIR=constraints/hns3; \
  $(call run_check3,hns3_lane,$(LANE3),$(3),flat_timing) )
endef

flat-timing: flat-parasitics
	$(call need_stage,$(TOP3),$(TOP3_STAGE))
	$(call need_stage,$(LANE3),$(LANE3_STAGE))
	@failed=""; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  $(call flat_session,$$mode,$$corner,flat_$${mode}_$$corner,$(FLAT_LANE_DIR)/$$corner.spef) || failed="$$failed $$mode/$$corner"; \
	done; done; echo "flat timing failed:$${failed:- none}"; test -z "$$failed"

# A copy of the lane's slow parasitics for lane 2 alone, in which the wire from ring_out[0]
# to its pin has a thousand times its resistance and 1 pF at the pin. Flat timing must
# fail in func at the slow corner, and only on that lane's paths.
FLAT_BAD_SPEF := $(STA3)/bad/hns3_lane_slow.spef

flat-timing-bad: flat-parasitics
	$(call need_stage,$(TOP3),$(TOP3_STAGE))
	$(call need_stage,$(LANE3),$(LANE3_STAGE))
	mkdir -p $(STA3)/bad
	awk '/^\*D_NET/ { net = 1; hit = 0; block = $$0; next } \
	  net && /^\*P ring_out\[0\] O/ { hit = 1 } \
	  net { block = block "\n" $$0; if ($$0 == "*END") { net = 0; if (hit) { n = split(block, lines, "\n"); block = ""; section = ""; \
	    for (i = 1; i <= n; i++) { line = lines[i]; if (line ~ /^\*(CAP|RES)/) section = line; \
	      else if (section == "*RES" && line ~ /^[0-9]+ /) { split(line, f, " "); line = f[1] " " f[2] " " f[3] " " f[4] * 1000 } \
	      else if (section == "*CAP" && line ~ /^[0-9]+ ring_out\[0\] / && split(line, f, " ") == 3) line = f[1] " " f[2] " " f[3] + 1.0; \
	      block = block (i > 1 ? "\n" : "") line } planted++ } print block } next } \
	  { print } END { if (planted != 1) exit 1 }' $(FLAT_LANE_DIR)/slow.spef > $(FLAT_BAD_SPEF)
	@if $(call flat_session,func,slow,flat_bad,$(FLAT_LANE_DIR)/slow.spef $(FLAT_LANE_DIR)/slow.spef $(FLAT_BAD_SPEF)); then \
	  echo "flat timing passed the slowed copy"; exit 1; fi
	grep -E "^check func_slow_setup: FAIL .*gen_hard_lane\[2\]" $(STA3)/logs/flat_bad.log
	! grep -E "^check func_slow_(parasitics|lanes): FAIL" $(STA3)/logs/flat_bad.log

# insertion and skew from the top's root to every register of both levels
define clock_session
( export FLAT_CORNER=$(1) FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/layout.v FLAT_LANE_NETLIST=$(FLAT_LANE_DIR)/layout.v \
    FLAT_TOP_SPEF=$(3) FLAT_LANE_SPEF=$(FLAT_LANE_DIR)/$(1).spef FLAT_SDC_DIR=constraints/hns3; \
  $(call run_check3,hns3_lane,$(LANE3),$(2),flat_clock) )
endef

flat-clock: flat-parasitics
	$(call need_stage,$(TOP3),$(TOP3_STAGE))
	$(call need_stage,$(LANE3),$(LANE3_STAGE))
	@failed=""; for corner in $(FLAT_CORNERS); do \
	  $(call clock_session,$$corner,flat_clock_$$corner,$(FLAT_TOP_DIR)/$$corner.spef) || failed="$$failed $$corner"; \
	done; \
	( export FLAT_TRUNK_DB=$(FLAT_TOP_DIR)/layout.odb; $(call run_check3,hns3_lane,$(LANE3),flat_trunks,flat_clock) ) || failed="$$failed trunks"; \
	echo "flat clock failed:$${failed:- none}"; test -z "$$failed"

# A copy of the top's slow parasitics with 1 pF more at lane 2's clock pin, where the
# pin arrivals must part and the check fail on lane 2, and a copy of the top's database
# without the rule of lane 1's trunk.
CLOCK_BAD_SPEF := $(STA3)/bad/hns3_slow_clock.spef

flat-clock-bad: flat-parasitics
	$(call need_stage,$(TOP3),$(TOP3_STAGE))
	$(call need_stage,$(LANE3),$(LANE3_STAGE))
	mkdir -p $(STA3)/bad
	awk '/^\*[0-9]+ / && $$2 == "u_hns.gen_hard_lane\\[2\\].u_lane" { lane = $$1 } \
	  /^\*[0-9]+ / && $$2 == "u_hns\\.gen_hard_lane\\[2\\]\\.u_lane" { lane = $$1 } \
	  /^\*CAP/ { section = "cap" } /^\*RES|^\*END/ { section = "" } \
	  section == "cap" && lane != "" && ($$2 == lane ":core_clk" || $$3 == lane ":core_clk") && NF == 3 && !planted { $$3 = $$3 + 1.0; planted = 1 } \
	  { print } END { if (!planted) exit 1 }' $(FLAT_TOP_DIR)/slow.spef > $(CLOCK_BAD_SPEF)
	@if $(call clock_session,slow,flat_clock_bad,$(CLOCK_BAD_SPEF)); then \
	  echo "flat clock passed the loaded copy"; exit 1; fi
	grep -E "^check core_clk_slow_(lane_pins|lane2_to_pin): FAIL" $(STA3)/logs/flat_clock_bad.log
	! grep -E "^check core_clk_slow_lane[01]_to_pin: FAIL" $(STA3)/logs/flat_clock_bad.log
	( export FLAT_TRUNK_DB=$(FLAT_TOP_DIR)/layout.odb FLAT_TRUNK_PLANT=$(STA3)/bad/hns3_trunk.odb; \
	  $(call run_check3,hns3_lane,$(LANE3),plant_trunk,flat_clock) )
	@if ( export FLAT_TRUNK_DB=$(STA3)/bad/hns3_trunk.odb; $(call run_check3,hns3_lane,$(LANE3),flat_trunks_bad,flat_clock) ); then \
	  echo "trunk check passed the copy without a rule"; exit 1; fi
	grep -E "^check trunk_lane1: FAIL .*has no rule" $(STA3)/logs/flat_trunks_bad.log

# floorplan of each level on its last saved stage, the lane first for its areas
TOP3_SAVED = $(call saved_stage,$(TOP3))
LANE3_SAVED = $(call saved_stage,$(LANE3))

define floorplan_session
( export CHECK_DB=$(3) FLOORPLAN_FIGURES=$(STA3)/floorplan/hns3_lane.figures LANE_FIGURES=$(STA3)/floorplan/hns3_lane.figures \
    MACRO_LEFS= MACRO_LIBS_SLOW= MACRO_LIBS_FAST= MACRO_LIBS_TYPICAL= $(4); \
  $(call run_check3,$(1),$(2),$(5),check_floorplan3) )
endef

check-floorplan3:
	@test -n "$(LANE3_SAVED)" -a -n "$(TOP3_SAVED)" || { echo "check FAIL: a level has no saved database"; exit 1; }
	mkdir -p $(STA3)/floorplan
	@failed=""; \
	  $(call floorplan_session,hns3_lane,$(LANE3),$(LANE3)/$(LANE3_SAVED).odb,,floorplan_hns3_lane) || failed="$$failed hns3_lane"; \
	  $(call floorplan_session,hns3,$(TOP3),$(TOP3)/$(TOP3_SAVED).odb,,floorplan_hns3) || failed="$$failed hns3"; \
	  echo "floorplan check failed:$${failed:- none}"; test -z "$$failed"

# copies with a lane off its band and a port on the south edge (top), and with a pin on
# the west edge and two chains joined into one (lane)
check-floorplan3-bad:
	@test -n "$(LANE3_SAVED)" -a -n "$(TOP3_SAVED)" || { echo "check FAIL: a level has no saved database"; exit 1; }
	mkdir -p $(STA3)/floorplan $(STA3)/bad
	$(call floorplan_session,hns3_lane,$(LANE3),$(LANE3)/$(LANE3_SAVED).odb,FLOORPLAN_PLANT=$(STA3)/bad/hns3_lane.odb,plant_hns3_lane)
	$(call floorplan_session,hns3,$(TOP3),$(TOP3)/$(TOP3_SAVED).odb,FLOORPLAN_PLANT=$(STA3)/bad/hns3.odb,plant_hns3)
	@if $(call floorplan_session,hns3_lane,$(LANE3),$(STA3)/bad/hns3_lane.odb,FLOORPLAN_FIGURES=$(STA3)/bad/lane.figures,floorplan_bad_hns3_lane); then \
	  echo "floorplan check passed the planted lane"; exit 1; fi
	grep -E "^check pin_sides: FAIL .*valve_u\[0\] \(west" $(STA3)/logs/floorplan_bad_hns3_lane.log
	grep -E "^check chain_0_length: FAIL" $(STA3)/logs/floorplan_bad_hns3_lane.log
	grep -E "^check chain_0_ports: FAIL .*scan_out\[1\]" $(STA3)/logs/floorplan_bad_hns3_lane.log
	@if $(call floorplan_session,hns3,$(TOP3),$(STA3)/bad/hns3.odb,,floorplan_bad_hns3); then \
	  echo "floorplan check passed the planted top"; exit 1; fi
	grep -E "^check lane_1: FAIL" $(STA3)/logs/floorplan_bad_hns3.log
	grep -E "^check pin_sides: FAIL .*load_tvalid \(south" $(STA3)/logs/floorplan_bad_hns3.log
	! grep -E "^check lane_[02]: FAIL" $(STA3)/logs/floorplan_bad_hns3.log

# typical timing of each level alone, the top with the lane's typical view
define typical_session
( export TIMING_MODE=$(3) CHECK_DB=$(2)/$(4).odb MACRO_LEFS= MACRO_LIBS_SLOW= MACRO_LIBS_FAST= \
    MACRO_LIBS_TYPICAL="$(if $(filter hns3,$(1)),$(LANE3_VIEWS)/hns3_lane_typical.lib)" $(6); \
  $(call run_check3,$(1),$(2),$(5),typical_timing) )
endef

# each level alone, then flat with every level's nominal parasitics
typical-timing3: flat-parasitics
	$(call need_stage,$(TOP3),$(TOP3_STAGE))
	$(call need_stage,$(LANE3),$(LANE3_STAGE))
	@failed=""; for mode in $(FLAT_MODES); do \
	  $(call typical_session,hns3_lane,$(LANE3),$$mode,$(LANE3_STAGE),typical_hns3_lane_$$mode) || failed="$$failed hns3_lane/$$mode"; \
	  $(call typical_session,hns3,$(TOP3),$$mode,$(TOP3_STAGE),typical_hns3_$$mode) || failed="$$failed hns3/$$mode"; \
	  $(call flat_session,$$mode,typical,flat_$${mode}_typical,$(FLAT_LANE_DIR)/typical.spef) || failed="$$failed flat/$$mode"; \
	done; echo "typical timing failed:$${failed:- none}"; test -z "$$failed"

# a copy of the lane's functional constraints with the core clock at 2 ns
typical-timing3-bad:
	$(call need_stage,$(LANE3),$(LANE3_STAGE))
	mkdir -p $(STA3)/bad/sdc
	cp constraints/hns3_lane/*.sdc $(STA3)/bad/sdc/
	sed -i 's/^set core_period 7.8125$$/set core_period 2.0/' $(STA3)/bad/sdc/func.sdc
	grep -q "^set core_period 2.0$$" $(STA3)/bad/sdc/func.sdc
	@if $(call typical_session,hns3_lane,$(LANE3),func,$(LANE3_STAGE),typical_bad,TIMING_SDC=$(STA3)/bad/sdc/func.sdc); then \
	  echo "typical timing passed the 2 ns clock"; exit 1; fi
	grep -E "^check typical_func_setup: FAIL" $(STA3)/logs/typical_bad.log
