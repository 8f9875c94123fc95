# Drop revision: RTL from the frozen base and its patch, lint of both
# revisions, and the check that the base netlist is unchanged

DROP_PATCH := eco/drop/probe_vi.patch
DROP_DIR := build/drop
DROP_RTL_DIR := $(DROP_DIR)/rtl
BASE_RTL_FILES := $(sort $(wildcard rtl/*.sv))
DROP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_drop.json"))["files"]))' 2>/dev/null)

.PHONY: drop-rtl lint base-netlist-check drop-area-split

# The stamp holds the checksums of the patch and of rtl/, so that a touched
# file with the same contents does not rebuild the copy.
drop-rtl:
	@mkdir -p $(DROP_DIR)
	@sha1sum $(DROP_PATCH) $(BASE_RTL_FILES) > $(DROP_DIR)/sources.sha1.new
	@if cmp -s $(DROP_DIR)/sources.sha1.new $(DROP_DIR)/sources.sha1 && test -d $(DROP_RTL_DIR); then \
	  rm $(DROP_DIR)/sources.sha1.new; echo "drop RTL up to date"; \
	else \
	  rm -rf $(DROP_DIR)/tree && mkdir -p $(DROP_DIR)/tree && cp -r rtl $(DROP_DIR)/tree/rtl && \
	  (cd $(DROP_DIR)/tree && patch -p1 --fuzz=0 --no-backup-if-mismatch -s < $(CURDIR)/$(DROP_PATCH)) && \
	  if find $(DROP_DIR)/tree -name '*.rej' -o -name '*.orig' | grep -q .; then echo "FAIL drop-rtl: rejects"; exit 1; fi && \
	  rm -rf $(DROP_RTL_DIR) && mv $(DROP_DIR)/tree/rtl $(DROP_RTL_DIR) && rm -rf $(DROP_DIR)/tree && \
	  mv $(DROP_DIR)/sources.sha1.new $(DROP_DIR)/sources.sha1 && echo "drop RTL rebuilt in $(DROP_RTL_DIR)"; \
	fi

# lint of both revisions; a warning class that only the drop shows fails
LINT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LINT_MODELS := $(wildcard $(LINT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_*_c2_bm_bist.v) \
               $(LINT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(LINT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               -v $(LINT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(LINT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
LINT_CMD := verilator --lint-only -Wall -Wno-fatal --top-module bulawayo_wdf -DFUNCTIONAL

lint: drop-rtl
	mkdir -p $(DROP_DIR)/lint
	$(LINT_CMD) $(BASE_RTL_FILES) $(LINT_MODELS) > $(DROP_DIR)/lint/base.log 2>&1 || { tail -5 $(DROP_DIR)/lint/base.log; exit 1; }
	$(LINT_CMD) $(DROP_RTL_FILES) $(LINT_MODELS) > $(DROP_DIR)/lint/drop.log 2>&1 || { tail -5 $(DROP_DIR)/lint/drop.log; exit 1; }
	@for rev in base drop; do grep -o '^%[A-Za-z]*-[A-Z]*' $(DROP_DIR)/lint/$$rev.log | sort -u > $(DROP_DIR)/lint/$$rev.classes; done
	@echo "base: $$(tr '\n' ' ' < $(DROP_DIR)/lint/base.classes)"
	@echo "drop: $$(tr '\n' ' ' < $(DROP_DIR)/lint/drop.classes)"
	@new=$$(comm -13 $(DROP_DIR)/lint/base.classes $(DROP_DIR)/lint/drop.classes); \
	  if [ -n "$$new" ]; then echo "FAIL lint: new in the drop: $$new"; exit 1; fi

# The base netlist must stay as frozen. Its sha1 is in the committed file.
BASE_NETLIST_SHA1 ?= eco/drop/base_netlist.sha1

BASE_CHECK_DIR := build/base_netlist_check

base-netlist-check:
	rm -rf $(BASE_CHECK_DIR)
	$(MAKE) synth REVISION=base SYNTH_DIR=$(BASE_CHECK_DIR)
	@expected=$$(cut -d' ' -f1 $(BASE_NETLIST_SHA1)); \
	  actual=$$(sha1sum $(BASE_CHECK_DIR)/bulawayo_wdf.v | cut -d' ' -f1); \
	  echo "base netlist sha1 $$actual, recorded $$expected"; \
	  test -n "$$expected" && test "$$actual" = "$$expected" || { echo "FAIL base-netlist-check"; exit 1; }

# Where the drop's added cells go, by unit: registers from both flat
# netlists, and an estimate of cells and area of each changed unit
# synthesized alone by Yosys (scripts/unit_area.py)
DROP_AREA_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

drop-area-split: drop-rtl
	test -f build/synth/bulawayo_wdf.v && test -f build/synth_drop/bulawayo_wdf.v
	python3 scripts/unit_area.py --base-rtl rtl --drop-rtl $(DROP_RTL_DIR) \
	  --base-netlist build/synth/bulawayo_wdf.v --drop-netlist build/synth_drop/bulawayo_wdf.v \
	  --liberty $(DROP_AREA_LIBERTY) --out $(DROP_DIR)/area_split.txt

# the drop's files are remade from the patch and the base RTL
ifneq ($(strip $(DROP_RTL_FILES)),)
$(DROP_RTL_FILES) &: $(DROP_PATCH) $(BASE_RTL_FILES)
	$(MAKE) drop-rtl
endif
