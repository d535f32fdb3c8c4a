# four-state reset check and gate-level BIST fault test
NETLIST ?= $(BUILD)/final.v
SIM_CHECK_DIR := build/simchk

SIM_KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

# poppy runs four-state by default; the kit models take their functional views
SIM_CHECK_OPTIONS := -DFUNCTIONAL --timescale 1ns/1ps --threads 4 --build-threads 4
SIM_CHECK_RTL = $(SIM_CHECK_OPTIONS) $(SIM_KIT_MODELS) $(DESIGN_FILES)
SIM_CHECK_NETLIST = $(SIM_CHECK_OPTIONS) -DNETLIST -nospecify $(SIM_KIT_MODELS) $(NETLIST)
XCHECK_BENCH := tb/hns_xcheck_tb.sv --top hns_xcheck_tb
BIST_BENCH := tb/hns_bist_fault_tb.sv --top hns_bist_fault_tb

# One simulation: $(1) run name, $(2) sources, bench and plusargs, $(3) pass or fail as the
# expected outcome, $(4) a line that the log must hold. A run that should fail passes only if
# it exits nonzero with that line, so a compile error never counts as the expected failure.
define sim_check
@mkdir -p $(SIM_CHECK_DIR)
@start=$$(date +%s%N); \
poppy sim $(2) > $(SIM_CHECK_DIR)/$(1).log 2>&1; \
status=$$?; \
elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
grep -E "^(x-check|bist-fault|fault:|no fault|resets released|mbist_done|MBIST_FAIL|samples:|scan_out|ERROR)|error:" $(SIM_CHECK_DIR)/$(1).log | head -12; \
if [ "$(3)" = pass ]; then expected=0; else expected=1; fi; \
if [ $$status -ne 0 ]; then failed=1; else failed=0; fi; \
if [ $$failed -eq $$expected ] && grep -qE "$(4)" $(SIM_CHECK_DIR)/$(1).log; then \
  echo "$(1): $(3)ed as expected, exit $$status, $$elapsed ms"; \
else \
  echo "$(1): expected to $(3), exit $$status, $$elapsed ms, log $(SIM_CHECK_DIR)/$(1).log"; exit 1; \
fi
endef

define sim_check_netlist
@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
@echo "netlist $(NETLIST)"
endef

.PHONY: x-check x-check-bad bist-fault bist-fault-bad

# both resets released together, then each one 333 ns after the other
x-check:
	$(sim_check_netlist)
	$(call sim_check,xcheck_rtl,$(SIM_CHECK_RTL) $(XCHECK_BENCH),pass,^x-check PASS)
	$(call sim_check,xcheck_rtl_core_late,$(SIM_CHECK_RTL) $(XCHECK_BENCH) +core_late=333.3,pass,^x-check PASS)
	$(call sim_check,xcheck_rtl_ring_late,$(SIM_CHECK_RTL) $(XCHECK_BENCH) +ring_late=333.3,pass,^x-check PASS)
	$(call sim_check,xcheck_netlist,$(SIM_CHECK_NETLIST) $(XCHECK_BENCH),pass,^x-check PASS)
	$(call sim_check,xcheck_netlist_core_late,$(SIM_CHECK_NETLIST) $(XCHECK_BENCH) +core_late=333.3,pass,^x-check PASS)
	$(call sim_check,xcheck_netlist_ring_late,$(SIM_CHECK_NETLIST) $(XCHECK_BENCH) +ring_late=333.3,pass,^x-check PASS)

x-check-bad:
	$(sim_check_netlist)
	$(call sim_check,xcheck_rtl_bad,$(SIM_CHECK_RTL) $(XCHECK_BENCH) +no_core_reset,fail,x-check FAIL: [0-9]+ samples with an unknown)
	$(call sim_check,xcheck_netlist_bad,$(SIM_CHECK_NETLIST) $(XCHECK_BENCH) +no_core_reset,fail,x-check FAIL: [0-9]+ samples with an unknown)

# one stuck bit in each SRAM of the lane, both polarities among them
bist-fault:
	$(sim_check_netlist)
	$(call sim_check,bist_none,$(SIM_CHECK_NETLIST) $(BIST_BENCH) +fault=none +expect_fail=0,pass,^bist-fault PASS)
	$(call sim_check,bist_hist_char,$(SIM_CHECK_NETLIST) $(BIST_BENCH) +fault=hist_char +address=300 +bit=17 +stuck=1 +expect_fail=1,pass,^bist-fault PASS)
	$(call sim_check,bist_hist_flow,$(SIM_CHECK_NETLIST) $(BIST_BENCH) +fault=hist_flow +address=5 +bit=31 +stuck=0 +expect_fail=1,pass,^bist-fault PASS)
	$(call sim_check,bist_coef,$(SIM_CHECK_NETLIST) $(BIST_BENCH) +fault=coef +address=511 +bit=63 +stuck=0 +expect_fail=1,pass,^bist-fault PASS)
	$(call sim_check,bist_node,$(SIM_CHECK_NETLIST) $(BIST_BENCH) +fault=node +address=128 +bit=0 +stuck=1 +expect_fail=1,pass,^bist-fault PASS)

bist-fault-bad:
	$(sim_check_netlist)
	$(call sim_check,bist_coef_bad,$(SIM_CHECK_NETLIST) $(BIST_BENCH) +fault=coef +address=511 +bit=63 +stuck=0 +expect_fail=0,fail,mbist_fail is 1. 0 expected)
