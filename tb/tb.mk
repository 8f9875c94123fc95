# Testbench runs in Verilator; the project simulator's target is in tools/sim.mk

PDK_ROOT ?= /opt/pdk
TB_BUILD ?= build/tb
TB_SEED ?= 1
TB_JOBS ?= 4
TB_TOP := bulawayo_wdf_tb
TB_RUNS := workload loop mixed switch host sources overflow \
           reset_core reset_fabric reset_both bridge_core bridge_fabric \
           tap_move reenable start_late longest
TB_DESIGN := design.json

# REVISION=drop runs the drop's cases on the patched copy of the RTL in
# build/drop/rtl, with its own build folder
REVISION ?= base
ifeq ($(REVISION),drop)
TB_DESIGN := design_drop.json
TB_BUILD := build/tb_drop
TB_RUNS := workload loop mixed switch host sources overflow fullscale \
           reset_core reset_fabric reset_both bridge_core tap_move reenable start_late longest
TB_REVISION := +revision=drop
else ifneq ($(REVISION),base)
$(error REVISION is base or drop, not $(REVISION))
endif

# design files: the list in the design file, else every RTL file
TB_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TB_DESIGN)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(TB_RTL)),)
TB_RTL := $(sort $(wildcard rtl/*.sv))
endif

# models of the kit's SRAM macros and clock gate cell
TB_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_MODELS := $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
             $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
             $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
             $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
TB_CELLS := -v $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
            -v $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# Checks bound inside the design. Sign-off's bench may not reach inside the
# design, so only the project's own runs compile these.
TB_BOUND := tb/bridge_abort_check.sv

TB_SOURCES := tb/bench_pkg.sv $(TB_RTL) $(TB_MODELS) tb/ahb_monitor.sv tb/probe_sink.sv tb/bulawayo_wdf_tb.sv \
              $(TB_BOUND)
TB_PROGRAM := $(TB_BUILD)/verilator/bench

# reset_both starts from random register and memory contents
TB_RANDOM_verilator := +verilator+rand+reset+2 +verilator+seed+$(TB_SEED)

# last line of a run's log, the simulator's own closing lines left out
TB_VERDICT = grep -v -e '^- ' -e '^FIGURE ' -e '^$$' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: bench bench-build

bench-build: $(TB_PROGRAM)

$(TB_PROGRAM): $(TB_SOURCES) tb/tb.mk
	mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -j $(TB_JOBS) --top-module $(TB_TOP) --timescale 1ns/1ps -DFUNCTIONAL \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-INITIALDLY \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(TB_BUILD)/verilator -o bench \
	  $(TB_SOURCES) $(TB_CELLS) > $(TB_BUILD)/verilator/build.log 2>&1 \
	  || (grep -m 10 '%Error' $(TB_BUILD)/verilator/build.log; exit 1)

bench: $(TB_PROGRAM)
	@failed=""; \
	for run in $(TB_RUNS); do \
	  extra=""; \
	  if [ $$run = reset_both ]; then extra="$(TB_RANDOM_verilator)"; fi; \
	  log=$(TB_BUILD)/run.$$run.log; \
	  $(TB_PROGRAM) +test=$$run +seed=$(TB_SEED) $$extra $(TB_REVISION) +period_ns=6.25 > $$log 2>&1; \
	  if $(call TB_VERDICT,$$log); then echo "PASS $$run"; \
	  else echo "FAIL $$run (see $$log)"; grep -m 3 -e 'ERROR' -e '%Error' $$log; failed="$$failed $$run"; fi; \
	done; \
	grep -h '^FIGURE ' $(TB_BUILD)/run.*.log; \
	test -z "$$failed"
