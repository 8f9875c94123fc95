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
