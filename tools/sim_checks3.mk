# scan shift, four-state reset and gate-level BIST of the three-lane derivative, on the
# routed top with the routed lane netlist beside it
# the top's build is BUILD when the top is the design being built
TOP3_BUILD ?= $(if $(filter hns3,$(DESIGN_TOP)),$(BUILD),build/hns3)
LANE3_BUILD ?= build/hns3_lane
TOP3_NETLIST ?= $(TOP3_BUILD)/final.v
LANE3_NETLIST ?= $(LANE3_BUILD)/final.v
SIM3_DIR ?= build/simchk3
SIM3_SEED ?= 1

# the SRAMs run their functional models, the cells their kit models without timing
SIM3_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach macro,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM3_OPTIONS := -DFUNCTIONAL --timescale 1ns/1ps --threads 4 --build-threads 4 --seed $(SIM3_SEED)

define sim3_netlists
@for file in $(1); do test -f $$file || { echo "no netlist $$file"; exit 1; }; done
@echo "netlists $(1)"
endef

# scan shift
SCAN3_DIR := $(SIM3_DIR)/scan
SCAN3_BROKEN_DIR := $(SIM3_DIR)/scan_broken
SCAN3_BROKEN_LANE_CHAIN ?= 5
SCAN3_BROKEN_HUB_CHAIN ?= 41
comma := ,
SCAN3_BROKEN_LANE_CHAINS = $(SCAN3_BROKEN_LANE_CHAIN)$(comma)$(shell expr $(SCAN3_BROKEN_LANE_CHAIN) + 13)$(comma)$(shell expr $(SCAN3_BROKEN_LANE_CHAIN) + 26)

# $(1) top netlist, $(2) lane netlist, $(3) run folder, $(4) options of the result check
define run_scan3
mkdir -p $(3)
/usr/bin/time -v -o $(3)/sim.time \
  poppy sim -nospecify $(SIM3_OPTIONS) --top hns3_scan_tb tb/hns3_scan_tb.sv $(1) $(2) $(SIM3_MODELS) \
  +chains=$(SCAN3_DIR)/chains.txt > $(3)/sim.log 2>&1; \
  python3 scripts/scan_shift3.py result $(SCAN3_DIR)/chains.txt $(3)/sim.log --status $$? --time $(3)/sim.time $(4)
endef

# $(1) top netlist, $(2) lane netlist, $(3) trace folder; the trace must fail on a flip-flop outside every chain
define trace3_must_fail
if python3 scripts/scan_shift3.py trace $(1) $(2) $(3) --models $(SIM3_MODELS) > $(3).log 2>&1; then \
  echo "scan check FAILED: the trace passed the broken copy"; exit 1; fi
grep "scan check FAILED: 1 .*scan flip-flops are in no" $(3).log
endef

.PHONY: scan-check3 scan-check3-broken scan-trace3

scan-trace3:
	$(call sim3_netlists,$(TOP3_NETLIST) $(LANE3_NETLIST))
	python3 scripts/scan_shift3.py trace $(TOP3_NETLIST) $(LANE3_NETLIST) $(SCAN3_DIR) --models $(SIM3_MODELS)

scan-check3: scan-trace3
	$(call run_scan3,$(TOP3_NETLIST),$(LANE3_NETLIST),$(SCAN3_DIR))

# One SCD pin skips a flip-flop, once in a copy of the lane, whose chain then fails in all
# three copies, and once in a hub chain of a copy of the top. Each trace must find the
# flip-flop outside every chain, and each simulation against the good chain table must
# fail on those chains alone.
scan-check3-broken: scan-trace3
	python3 scripts/scan_shift3.py break $(LANE3_NETLIST) $(SCAN3_BROKEN_DIR)/lane/lane.v \
	  --level lane --chain $(SCAN3_BROKEN_LANE_CHAIN) --models $(SIM3_MODELS)
	$(call trace3_must_fail,$(TOP3_NETLIST),$(SCAN3_BROKEN_DIR)/lane/lane.v,$(SCAN3_BROKEN_DIR)/lane/trace)
	$(call run_scan3,$(TOP3_NETLIST),$(SCAN3_BROKEN_DIR)/lane/lane.v,$(SCAN3_BROKEN_DIR)/lane,--broken $(SCAN3_BROKEN_LANE_CHAINS))
	python3 scripts/scan_shift3.py break $(TOP3_NETLIST) $(SCAN3_BROKEN_DIR)/top/top.v \
	  --level top --chain $(SCAN3_BROKEN_HUB_CHAIN) --lane-netlist $(LANE3_NETLIST) --models $(SIM3_MODELS)
	$(call trace3_must_fail,$(SCAN3_BROKEN_DIR)/top/top.v,$(LANE3_NETLIST),$(SCAN3_BROKEN_DIR)/top/trace)
	$(call run_scan3,$(SCAN3_BROKEN_DIR)/top/top.v,$(LANE3_NETLIST),$(SCAN3_BROKEN_DIR)/top,--broken $(SCAN3_BROKEN_HUB_CHAIN))

# One simulation: $(1) run name, $(2) sources, bench and plusargs, $(3) pass or fail as the
# expected outcome, $(4) a line that the log must hold. A run that should fail passes only if
# it exits nonzero with that line, so a compile error never counts as the expected failure.
define sim3_check
@mkdir -p $(SIM3_DIR)
@start=$$(date +%s%N); \
poppy sim $(2) > $(SIM3_DIR)/$(1).log 2>&1; \
status=$$?; \
elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
grep -E "^(x-check|bist-fault|fault|no fault|resets released|mbist_done|MBIST_FAIL|samples:|lane outputs|lane [0-9]|ERROR)|error:|unknown:" $(SIM3_DIR)/$(1).log | head -16; \
if [ "$(3)" = pass ]; then expected=0; else expected=1; fi; \
if [ $$status -ne 0 ]; then failed=1; else failed=0; fi; \
if [ $$failed -eq $$expected ] && grep -qE "$(4)" $(SIM3_DIR)/$(1).log; then \
  echo "$(1): $(3)ed as expected, exit $$status, $$elapsed ms"; \
else \
  echo "$(1): expected to $(3), exit $$status, $$elapsed ms, log $(SIM3_DIR)/$(1).log"; exit 1; \
fi
endef

# four-state reset
HNS3_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hns3.json"))["files"]))')
SIM3_RTL = $(SIM3_OPTIONS) $(SIM3_MODELS) $(HNS3_FILES)
SIM3_NETLIST = $(SIM3_OPTIONS) -DNETLIST -nospecify $(SIM3_MODELS) $(TOP3_NETLIST) $(LANE3_NETLIST)
XCHECK3_BENCH := tb/hns3_xcheck_tb.sv --top hns3_xcheck_tb
XCHECK3_FAIL := x-check FAIL: [0-9]+ samples with an unknown
XCHECK3_BAD_DIR := $(SIM3_DIR)/xcheck_bad

.PHONY: x-check3 x-check3-bad

# both resets released together, then each one 333 ns after the other
x-check3:
	$(call sim3_netlists,$(TOP3_NETLIST) $(LANE3_NETLIST))
	$(call sim3_check,xcheck3_rtl,$(SIM3_RTL) $(XCHECK3_BENCH),pass,^x-check PASS)
	$(call sim3_check,xcheck3_rtl_core_late,$(SIM3_RTL) $(XCHECK3_BENCH) +core_late=333.3,pass,^x-check PASS)
	$(call sim3_check,xcheck3_rtl_ring_late,$(SIM3_RTL) $(XCHECK3_BENCH) +ring_late=333.3,pass,^x-check PASS)
	$(call sim3_check,xcheck3_netlist,$(SIM3_NETLIST) $(XCHECK3_BENCH),pass,^x-check PASS)
	$(call sim3_check,xcheck3_netlist_core_late,$(SIM3_NETLIST) $(XCHECK3_BENCH) +core_late=333.3,pass,^x-check PASS)
	$(call sim3_check,xcheck3_netlist_ring_late,$(SIM3_NETLIST) $(XCHECK3_BENCH) +ring_late=333.3,pass,^x-check PASS)

# Three bad inputs: core_rst_n never asserted; in a copy of the top, the entry count of the
# valve port's skid buffer left without reset, so valve_tready stays unknown; in a copy
# of the lane, one bit of the drain count left without reset, so lane_idle stays unknown in
# every copy while no top output shows it. Both count bits are freed because the gates
# settle count[0] alone within a cycle of the release.
x-check3-bad:
	$(call sim3_netlists,$(TOP3_NETLIST) $(LANE3_NETLIST))
	$(call sim3_check,xcheck3_rtl_bad,$(SIM3_RTL) $(XCHECK3_BENCH) +no_core_reset,fail,$(XCHECK3_FAIL))
	$(call sim3_check,xcheck3_netlist_bad,$(SIM3_NETLIST) $(XCHECK3_BENCH) +no_core_reset,fail,$(XCHECK3_FAIL))
	mkdir -p $(XCHECK3_BAD_DIR)
	python3 tests/faults/tie_pin.py $(TOP3_NETLIST) $(XCHECK3_BAD_DIR)/top_count0.v \
	  --instance '\u_hns.u_valve_in.u_skid.count[0]' --pin RESET_B --value "1'b1"
	python3 tests/faults/tie_pin.py $(XCHECK3_BAD_DIR)/top_count0.v $(XCHECK3_BAD_DIR)/top.v \
	  --instance '\u_hns.u_valve_in.u_skid.count[1]' --pin RESET_B --value "1'b1"
	$(call sim3_check,xcheck3_skid_count,$(SIM3_OPTIONS) -DNETLIST -nospecify $(SIM3_MODELS) $(XCHECK3_BAD_DIR)/top.v $(LANE3_NETLIST) $(XCHECK3_BENCH),fail,unknown: valve_tready=x)
	python3 tests/faults/tie_pin.py $(LANE3_NETLIST) $(XCHECK3_BAD_DIR)/lane.v \
	  --instance '\u_lane.drain_count[0]' --pin RESET_B --value "1'b1"
	$(call sim3_check,xcheck3_drain_count,$(SIM3_OPTIONS) -DNETLIST -nospecify $(SIM3_MODELS) $(TOP3_NETLIST) $(XCHECK3_BAD_DIR)/lane.v $(XCHECK3_BENCH),fail,lane_idle=x)

# gate-level BIST
BIST3_BENCH := tb/hns3_bist_fault_tb.sv --top hns3_bist_fault_tb
BIST3_BAD_DIR := $(SIM3_DIR)/bist_bad

# Four runs with a stuck bit in one macro of every lane, the kinds turned by a lane each run,
# so that every lane and kind is caught once, both polarities among them, next to two faults
# that must not show.
BIST3_RUN_1 := +fault0=hist_char +address0=300 +bit0=17 +stuck0=1 +fault1=hist_flow +address1=5 +bit1=31 +stuck1=0 \
  +fault2=coef +address2=511 +bit2=63 +stuck2=0
BIST3_RUN_2 := +fault0=hist_flow +address0=511 +bit0=0 +stuck0=1 +fault1=coef +address1=0 +bit1=5 +stuck1=1 \
  +fault2=node +address2=128 +bit2=0 +stuck2=1
BIST3_RUN_3 := +fault0=coef +address0=257 +bit0=40 +stuck0=1 +fault1=node +address1=255 +bit1=31 +stuck1=0 \
  +fault2=hist_char +address2=0 +bit2=9 +stuck2=0
BIST3_RUN_4 := +fault0=node +address0=17 +bit0=22 +stuck0=0 +fault1=hist_char +address1=130 +bit1=3 +stuck1=1 \
  +fault2=hist_flow +address2=444 +bit2=16 +stuck2=1

.PHONY: bist-fault3 bist-fault3-bad

bist-fault3:
	$(call sim3_netlists,$(TOP3_NETLIST) $(LANE3_NETLIST))
	$(call sim3_check,bist3_none,$(SIM3_NETLIST) $(BIST3_BENCH),pass,^bist-fault PASS)
	$(call sim3_check,bist3_run1,$(SIM3_NETLIST) $(BIST3_BENCH) $(BIST3_RUN_1),pass,^bist-fault PASS)
	$(call sim3_check,bist3_run2,$(SIM3_NETLIST) $(BIST3_BENCH) $(BIST3_RUN_2),pass,^bist-fault PASS)
	$(call sim3_check,bist3_run3,$(SIM3_NETLIST) $(BIST3_BENCH) $(BIST3_RUN_3),pass,^bist-fault PASS)
	$(call sim3_check,bist3_run4,$(SIM3_NETLIST) $(BIST3_BENCH) $(BIST3_RUN_4),pass,^bist-fault PASS)

# In a copy of the lane the march engine of the characteristic history never sets its fail
# flag, so lane 0's fault of the first run goes unreported in MBIST_FAIL.
bist-fault3-bad:
	$(call sim3_netlists,$(TOP3_NETLIST) $(LANE3_NETLIST))
	mkdir -p $(BIST3_BAD_DIR)
	python3 tests/faults/tie_pin.py $(LANE3_NETLIST) $(BIST3_BAD_DIR)/lane.v \
	  --instance '\u_lane.u_mbist.u_march_hist_char.fail$$' --pin D --value "1'b0"
	$(call sim3_check,bist3_compare_off,$(SIM3_OPTIONS) -DNETLIST -nospecify $(SIM3_MODELS) $(TOP3_NETLIST) $(BIST3_BAD_DIR)/lane.v \
	  $(BIST3_BENCH) $(BIST3_RUN_1),fail,MBIST_FAIL is 00000420, 00000421 expected)

# Survivor probes: the RTL bench at three lanes with two probes bound in, one counting the
# writes that land behind a held word in each FIFO entry, one forming lane_idle as lane
# mutants 94 and 105 would and counting the hub's decisions on it. They print figures and
# judge nothing; a run fails only when its bench fails.
PROBE3_DIR ?= build/probes3
PROBE3_RUNS := workload basic xlane valves cavity limits streams ring mbist errors resets:1 crossing:2
PROBE3_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hns3.json"))["files"]))')

.PHONY: survivor-probes

survivor-probes:
	@mkdir -p $(PROBE3_DIR)
	@rm -f $(PROBE3_DIR)/summary.txt
	@for run in $(PROBE3_RUNS); do \
	  test=$${run%%:*}; seed=; [ "$$test" = "$$run" ] || seed=+seed=$${run#*:}; \
	  poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps --top hns3_tb -Itb -Irtl $(PROBE3_RTL) \
	    $(SIM3_MODELS) tb/probes/hns_fifo_probe.sv tb/probes/hns3_idle_probe.sv tb/hns3_tb.sv \
	    +test=$$test $$seed +cases=tests/cases3 +period_ns=7.8125 > $(PROBE3_DIR)/$$test.log 2>&1 \
	    && grep -q "BENCH PASS" $(PROBE3_DIR)/$$test.log \
	    || { echo "survivor probes: run $$test failed, see $(PROBE3_DIR)/$$test.log"; exit 1; }; \
	  grep "^PROBE" $(PROBE3_DIR)/$$test.log | sed -e "s/^PROBE/$$test:/" -e "s/hns3_tb.dut.u_hns.gen_hard_lane\[\([0-2]\)\].u_lane.u_lane.u_xring.gen_ring.\(u_[a-z]*\).u_probe/lane \1 \2/" >> $(PROBE3_DIR)/summary.txt; \
	done
	@cat $(PROBE3_DIR)/summary.txt
