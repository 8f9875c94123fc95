# Tool names and command lines, included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

PDK_ROOT ?= /opt/pdk
export PDK_ROOT

ENGINES ?= 3

# REVISION=drop takes the patched copy of the RTL (eco/drop.mk)
REVISION ?= base
ifeq ($(REVISION),drop)
RTL_FILES ?= $(DROP_RTL_FILES)
SYNTH_DIR ?= build/synth_drop
EQ_DIR ?= build/equiv_drop
endif
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC ?= constraints/bulawayo_wdf_func.sdc
SYNTH_DIR ?= build/synth
EQ_DIR ?= build/equiv

STDCELL_SLOW_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MACROS ?= RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_SLOW_LIBS ?= $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: synth synth-engines equiv

# synthesis

synth: $(SYNTH_DIR)/bulawayo_wdf.v

# The engine count is kept in a file that changes only with its value, so that
# a new count rebuilds the netlist and an unchanged one does not.
synth-engines:
	@mkdir -p $(SYNTH_DIR)
	@echo $(ENGINES) | cmp -s - $(SYNTH_DIR)/engines || echo $(ENGINES) > $(SYNTH_DIR)/engines

$(SYNTH_DIR)/engines: synth-engines

# An SDC command that fails is only a warning in the log, so the run record is
# written, which turns it into a failed run.
$(SYNTH_DIR)/bulawayo_wdf.v: tools/synth.tcl $(FUNC_SDC) $(RTL_FILES) $(SYNTH_DIR)/engines
	rm -rf $(SYNTH_DIR)/stages
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(ENGINES) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-04[012]" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cell_count.txt

# equivalence of the synthesized netlist with the RTL

# eqcheck refuses inputs in its own folder, so they are copied one folder below.
equiv: $(SYNTH_DIR)/bulawayo_wdf.v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top bulawayo_wdf -G ENGINES=$(ENGINES) $(addprefix --lib ,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)) \
		-o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL_FILES) \
		> $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	cp $(SYNTH_DIR)/bulawayo_wdf.v $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBERTY_FILES@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)))|" \
		tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	@grep -h "Verdict" $(EQ_DIR)/eqcheck.log

# equivalence of the layout's last netlist with the RTL

# The chains are stitched in the layout, so the reference has no scan_out, the
# netlist copy keeps it as a wire, and scan_en and test_mode are held at 0.
EQ_FINAL_DIR ?= build/equiv_final$(if $(filter drop,$(REVISION)),_drop)
EQ_FINAL_NETLIST ?= build/pnr/results/ihp-sg13g2/bulawayo_wdf/e$(ENGINES)$(if $(filter drop,$(REVISION)),_drop)/6_final.v

.PHONY: equiv-final
equiv-final: $(EQ_FINAL_NETLIST)
	rm -rf $(EQ_FINAL_DIR)
	mkdir -p $(EQ_FINAL_DIR)/in
	$(GATESYN) ref --top bulawayo_wdf -G ENGINES=$(ENGINES) $(addprefix --lib ,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)) \
		--remove-port scan_out -o $(EQ_FINAL_DIR)/in/ref.v --findings $(EQ_FINAL_DIR)/in/ref.findings $(RTL_FILES) \
		> $(EQ_FINAL_DIR)/ref.log 2>&1 || { tail -20 $(EQ_FINAL_DIR)/ref.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
		$(EQ_FINAL_NETLIST) > $(EQ_FINAL_DIR)/in/net.v
	@if grep -q "output.*scan_out" $(EQ_FINAL_DIR)/in/net.v; then echo "FAIL equiv-final: scan_out still a port"; exit 1; fi
	cp -r $(SYNTH_DIR)/stages $(EQ_FINAL_DIR)/in/stages
	sed -e "s|@LIBERTY_FILES@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)))|" \
		-e "s|^constants: .*|constants: {scan_en: 0, test_mode: 0}|" \
		tools/eqcheck_job.yaml > $(EQ_FINAL_DIR)/job.yaml
	@grep -q "test_mode: 0" $(EQ_FINAL_DIR)/job.yaml || { echo "FAIL equiv-final: job has no test_mode constant"; exit 1; }
	cd $(EQ_FINAL_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	@grep -h "Verdict" $(EQ_FINAL_DIR)/eqcheck.log
