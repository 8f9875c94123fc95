# Testbench runs in the project simulator (four states), included by the Makefile
# after tb/tb.mk, whose source list and run names it uses

POPPY ?= poppy
TB_RANDOM_poppy := --two-state=random:$(TB_SEED) --two-state-module bulawayo_wdf

.PHONY: bench-four-state
bench-four-state: $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)/poppy
	@printf '%s\n' --timescale 1ns/1ps -DFUNCTIONAL $(TB_SOURCES) $(TB_CELLS) > $(TB_BUILD)/poppy/files.f
	@failed=""; \
	for run in $(TB_RUNS); do \
	  extra=""; \
	  if [ $$run = reset_both ]; then extra="$(TB_RANDOM_poppy)"; fi; \
	  log=$(TB_BUILD)/poppy/run.$$run.log; \
	  $(POPPY) sim -f $(TB_BUILD)/poppy/files.f --top $(TB_TOP) --seed $(TB_SEED) --cache $(TB_BUILD)/poppy/cache \
	    $$extra +test=$$run +seed=$(TB_SEED) +period_ns=6.25 > $$log 2>&1; \
	  if $(call TB_VERDICT,$$log); then echo "PASS $$run"; else echo "FAIL $$run (see $$log)"; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed"

# Four-state reset check in the project simulator, on the RTL and on the
# synthesized netlist. Registers start unknown, and the run passes only when
# the simulator exits 0 and the bench prints its PASS line.
RESET_X_BUILD ?= build/reset_x$(if $(filter drop,$(REVISION)),_drop)
RESET_X_SEED ?= $(TB_SEED)
RESET_X_RTL ?= $(TB_RTL)
RESET_X_NETLIST ?= $(SYNTH_DIR)/bulawayo_wdf.v
RESET_X_TIMEOUT ?= 600
RESET_X_THREADS ?= 4

# $(1) run name, $(2) design files and options, $(3) checks bound into the design
define RESET_X_RUN
	@mkdir -p $(RESET_X_BUILD)/$(1)
	@log=$(RESET_X_BUILD)/$(1)/run.log; \
	missing=""; \
	for file in $(filter-out -%,$(2) $(TB_MODELS) $(TB_CELLS)) tb/reset_x_tb.sv $(3); do \
	  test -f $$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "FAIL reset-x $(1): missing$$missing"; exit 1; fi; \
	printf '%s\n' --timescale 1ns/1ps -DFUNCTIONAL $(2) $(TB_MODELS) $(TB_CELLS) tb/reset_x_tb.sv $(3) \
	  > $(RESET_X_BUILD)/$(1)/files.f; \
	timeout $(RESET_X_TIMEOUT) $(POPPY) sim -f $(RESET_X_BUILD)/$(1)/files.f --top reset_x_tb \
	  --seed $(RESET_X_SEED) --threads $(RESET_X_THREADS) --build-threads $(RESET_X_THREADS) \
	  --cache $(RESET_X_BUILD)/$(1)/cache > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'RESET-X PASS' $$log; then \
	  echo "PASS reset-x $(1)"; \
	else \
	  echo "FAIL reset-x $(1): exit $$status (see $$log)"; grep -m 5 -e '^ERROR' -e 'abort flop' $$log; exit 1; \
	fi
endef

.PHONY: reset-x reset-x-netlist

reset-x:
	$(call RESET_X_RUN,rtl,$(RESET_X_RTL),$(TB_BOUND))

reset-x-netlist:
	$(call RESET_X_RUN,netlist,-nospecify $(RESET_X_NETLIST))

# The core reset phase sweep of tb/bridge_phase.mk in the project simulator
.PHONY: bridge-phase-four-state
bridge-phase-four-state: $(BRIDGE_PHASE_SOURCES)
	@mkdir -p $(BRIDGE_PHASE_BUILD)/poppy
	@printf '%s\n' --timescale 1ns/1ps $(BRIDGE_PHASE_SOURCES) > $(BRIDGE_PHASE_BUILD)/poppy/files.f
	@log=$(BRIDGE_PHASE_BUILD)/poppy/run.log; \
	timeout $(BRIDGE_PHASE_TIMEOUT) $(POPPY) sim -f $(BRIDGE_PHASE_BUILD)/poppy/files.f --top bridge_reset_phase_tb \
	  --seed 1 --cache $(BRIDGE_PHASE_BUILD)/poppy/cache > $$log 2>&1; \
	status=$$?; \
	grep -e '^FAIL ' -e '^placement ' -e '^  cycle ' -e '^BRIDGE-PHASE ' $$log; \
	if [ $$status -eq 0 ] && grep -q '^BRIDGE-PHASE PASS' $$log; then \
	  echo "PASS bridge-phase-four-state"; \
	else \
	  echo "FAIL bridge-phase-four-state: exit $$status (see $$log)"; exit 1; \
	fi
