# scan shift simulation of the final netlist
SCAN_NETLIST ?= build/hns/final.v
SCAN_DIR ?= build/scan/check
SCAN_BROKEN_DIR ?= build/scan/broken
SCAN_BROKEN_CHAIN ?= 5
SCAN_SEED ?= 1
SCAN_BENCH := tb/hns_scan_tb.sv

# the SRAMs run their functional models, the cells their kit models without timing
SCAN_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(1) netlist, $(2) run folder, $(3) chain table, $(4) options of the result check
define run_scan_shift
mkdir -p $(2)
/usr/bin/time -v -o $(2)/sim.time \
  poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps --top hns_scan_tb --threads 4 --build-threads 4 --seed $(SCAN_SEED) \
  $(SCAN_BENCH) $(1) $(SCAN_MODELS) +chains=$(3) > $(2)/sim.log 2>&1; \
  python3 scripts/scan_shift.py result $(3) $(2)/sim.log --status $$? --time $(2)/sim.time $(4)
endef

.PHONY: scan-check scan-check-broken

scan-check:
	python3 scripts/scan_shift.py trace $(SCAN_NETLIST) $(SCAN_DIR) --models $(SCAN_MODELS)
	$(call run_scan_shift,$(SCAN_NETLIST),$(SCAN_DIR),$(SCAN_DIR)/chains.txt)

# One SCD pin of the copy skips a flip-flop. The trace must then find a flip-flop outside every
# chain, and the simulation against the good chain table must fail on that chain alone.
scan-check-broken:
	python3 scripts/scan_shift.py trace $(SCAN_NETLIST) $(SCAN_DIR) --models $(SCAN_MODELS)
	python3 scripts/scan_shift.py break $(SCAN_NETLIST) $(SCAN_BROKEN_DIR)/final.v \
	  --chain $(SCAN_BROKEN_CHAIN) --models $(SCAN_MODELS)
	if python3 scripts/scan_shift.py trace $(SCAN_BROKEN_DIR)/final.v $(SCAN_BROKEN_DIR)/trace \
	  --models $(SCAN_MODELS) > $(SCAN_BROKEN_DIR)/trace.log 2>&1; then \
	  echo "scan check FAILED: the trace passed the broken copy"; exit 1; fi
	grep "scan check FAILED: 1 scan flip-flops are in no chain" $(SCAN_BROKEN_DIR)/trace.log
	$(call run_scan_shift,$(SCAN_BROKEN_DIR)/final.v,$(SCAN_BROKEN_DIR),$(SCAN_DIR)/chains.txt,--broken $(SCAN_BROKEN_CHAIN))
