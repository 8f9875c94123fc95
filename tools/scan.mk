# Scan shift through every chain of the routed netlist, in the project simulator

POPPY ?= poppy
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
SCAN_NETLIST ?= $(PNR_RESULTS)/6_final.v
SCAN_BUILD ?= build/scan$(if $(filter drop,$(REVISION)),_drop)
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 1800

SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SOURCES := tb/scan_shift_tb.sv \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_CELLS := -v $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: scan-shift

# The netlist runs from X with zero-delay cell models. The chain report and
# patterns are written afresh each time, so a run never reuses a stale plan.
scan-shift:
	@mkdir -p $(SCAN_BUILD)
	@rm -f $(SCAN_BUILD)/shift.log
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan-shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	@$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) --out $(SCAN_BUILD) --seed $(SCAN_SEED) \
	  > $(SCAN_BUILD)/chains.log 2>&1 \
	  || { cat $(SCAN_BUILD)/chains.log; echo "FAIL scan-shift: chain tracing (see $(SCAN_BUILD)/chains.log)"; exit 1; }
	@cat $(SCAN_BUILD)/chains.log
	@printf '%s\n' --timescale 1ns/1ps -nospecify +incdir+$(SCAN_BUILD) $(SCAN_SOURCES) $(SCAN_NETLIST) $(SCAN_CELLS) \
	  > $(SCAN_BUILD)/files.f
	@start=$$(date +%s); \
	timeout $(SCAN_TIMEOUT) $(POPPY) sim -f $(SCAN_BUILD)/files.f --top scan_shift_tb --seed $(SCAN_SEED) \
	  --threads $(SCAN_THREADS) --cache $(SCAN_BUILD)/cache > $(SCAN_BUILD)/shift.log 2>&1; \
	status=$$?; \
	grep -e '^chain ' -e '^ERROR' -e 'reset registers held' -e 'wrong bits came' $(SCAN_BUILD)/shift.log | head -40; \
	echo "simulation took $$(( $$(date +%s) - start )) s, exit status $$status"; \
	if [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(SCAN_BUILD)/shift.log \
	   && ! grep -q 'SCAN SHIFT FAIL' $(SCAN_BUILD)/shift.log; then \
	  echo "PASS scan-shift"; \
	else \
	  grep -h 'SCAN SHIFT FAIL' $(SCAN_BUILD)/shift.log | head -1; \
	  echo "FAIL scan-shift (see $(SCAN_BUILD)/shift.log)"; exit 1; \
	fi
