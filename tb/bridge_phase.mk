# Timed simulation of the slave and the bridge around a core reset, in Verilator

BRIDGE_PHASE_BUILD ?= build/bridge_phase$(if $(filter drop,$(REVISION)),_drop)
BRIDGE_PHASE_TIMEOUT ?= 1200
BRIDGE_PHASE_JOBS ?= 4

# The drop's copy of the RTL is used for REVISION=drop, although its patch
# leaves these files alone.
BRIDGE_PHASE_RTL_DIR := $(if $(filter drop,$(REVISION)),build/drop/rtl,rtl)
BRIDGE_PHASE_RTL := $(addprefix $(BRIDGE_PHASE_RTL_DIR)/,sync_bit.sv reset_sync.sv reset_pipeline.sv \
                      cfg_bridge_fabric.sv cfg_bridge_core.sv cfg_bridge.sv ahb_slave.sv)
BRIDGE_PHASE_SOURCES := $(BRIDGE_PHASE_RTL) tb/bridge_reset_phase_tb.sv
BRIDGE_PHASE_PROGRAM := $(BRIDGE_PHASE_BUILD)/verilator/bridge_phase

.PHONY: bridge-phase

$(BRIDGE_PHASE_PROGRAM): $(BRIDGE_PHASE_SOURCES) tb/bridge_phase.mk
	mkdir -p $(BRIDGE_PHASE_BUILD)/verilator
	verilator --binary --timing -j $(BRIDGE_PHASE_JOBS) --top-module bridge_reset_phase_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --Mdir $(BRIDGE_PHASE_BUILD)/verilator -o bridge_phase \
	  $(BRIDGE_PHASE_SOURCES) > $(BRIDGE_PHASE_BUILD)/verilator/build.log 2>&1 \
	  || (grep -m 10 '%Error' $(BRIDGE_PHASE_BUILD)/verilator/build.log; exit 1)

# A crash, a time-out or a missing verdict line fails the target.
bridge-phase: $(BRIDGE_PHASE_PROGRAM)
	@log=$(BRIDGE_PHASE_BUILD)/run.log; \
	timeout $(BRIDGE_PHASE_TIMEOUT) $(BRIDGE_PHASE_PROGRAM) > $$log 2>&1; \
	status=$$?; \
	grep -e '^FAIL ' -e '^placement ' -e '^  cycle ' -e '^BRIDGE-PHASE ' $$log; \
	if [ $$status -eq 0 ] && grep -q '^BRIDGE-PHASE PASS' $$log; then \
	  echo "PASS bridge-phase"; \
	else \
	  echo "FAIL bridge-phase: exit $$status (see $$log)"; exit 1; \
	fi
