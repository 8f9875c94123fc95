# Equivalence proofs of mutants that change nothing at the ports. Each mutant
# is a patch in tests/mutants/, applied to a copy of the RTL and synthesized;
# the netlist is then proved equal to the frozen RTL from reset, with both
# clocks. Only exit 0 of the checker counts as a proof.

MUTANT_PROOFS ?= 29 93 97 100
MUTANT_DIR ?= build/mutants
MUTANT_WALL ?= 1800
MUTANT_MODE ?= reset

MUTANT_LIBS := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
MUTANT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: mutant-proofs mutant-reference $(addprefix mutant-proof-,$(MUTANT_PROOFS))

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# frozen RTL as the checker's reference, once for all mutants
mutant-reference:
	rm -rf $(MUTANT_DIR)/reference
	mkdir -p $(MUTANT_DIR)/reference
	$(GATESYN) ref --top bulawayo_wdf -G ENGINES=$(ENGINES) $(addprefix --lib ,$(MUTANT_LIBS)) \
		-o $(MUTANT_DIR)/reference/ref.v --findings $(MUTANT_DIR)/reference/ref.findings $(MUTANT_RTL) \
		> $(MUTANT_DIR)/reference/ref.log 2>&1 || { tail -20 $(MUTANT_DIR)/reference/ref.log; exit 1; }

$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%: mutant-reference
	rm -rf $(MUTANT_DIR)/$*/rtl $(MUTANT_DIR)/$*/synth $(MUTANT_DIR)/$*/proof
	mkdir -p $(MUTANT_DIR)/$*/synth $(MUTANT_DIR)/$*/proof/in
	cp -r rtl $(MUTANT_DIR)/$*/rtl
	patch -d $(MUTANT_DIR)/$* -p1 -s < tests/mutants/mutant_$*.patch
	$(GATESYN) --run-record $(MUTANT_DIR)/$*/synth/run.json tools/synth.tcl $(ENGINES) $(MUTANT_DIR)/$*/synth \
		$(FUNC_SDC) $(patsubst rtl/%,$(MUTANT_DIR)/$*/rtl/%,$(MUTANT_RTL)) \
		> $(MUTANT_DIR)/$*/synth/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/$*/synth/synth.log; exit 1; }
	cp $(MUTANT_DIR)/reference/ref.v $(MUTANT_DIR)/reference/ref.v.boxes $(MUTANT_DIR)/$*/proof/in/
	cp $(MUTANT_DIR)/$*/synth/bulawayo_wdf.v $(MUTANT_DIR)/$*/proof/in/net.v
	cp -r $(MUTANT_DIR)/$*/synth/stages $(MUTANT_DIR)/$*/proof/in/stages
	sed -e "s|@LIBERTY_FILES@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(MUTANT_LIBS)))|" \
		-e "s|@WALL@|$(MUTANT_WALL)|" -e "s|@MODE@|$(MUTANT_MODE)|" tools/eqcheck_mutant.yaml > $(MUTANT_DIR)/$*/proof/job.yaml
	@cd $$(realpath $(MUTANT_DIR)/$*/proof) && start=$$(date +%s) && \
	{ $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; } && \
	grep -h "Verdict" eqcheck.log; \
	echo "mutant $*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { echo "FAIL mutant-proof-$*: no proof"; exit 1; }; \
	echo "PASS mutant-proof-$*"
