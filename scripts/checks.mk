CHECKS_DIR ?= build/checks
CHAIN_LIST ?= $(RESULTS_DIR)/4_3_scan_chains.json
SCAN_DB ?= $(RESULTS_DIR)/4_5_place_detail.odb
VT_DB ?= $(RESULTS_DIR)/4_5_place_detail.odb
DOMAIN_DB ?= $(RESULTS_DIR)/4_5_place_detail.odb
POWERDOWN_DB ?= $(RESULTS_DIR)/4_5_place_detail.odb
# A database here adds a run on its netlist to the one on the RTL
XPROP_DB ?=

CHECK_LIBERTY = $(filter-out $(MACRO_LIBS),$(SLOW_LIBS))

.PHONY: checks check-scan check-xprop check-vt check-domain check-powerdown check-powerdown-rtl check-core

checks: check-scan check-xprop check-vt check-domain check-powerdown

check-scan:
	CELL_LIBERTY="$(CHECK_LIBERTY)" scripts/scan_shift_sim $(SCAN_DB) $(CHAIN_LIST) $(CHECKS_DIR)/scan

check-xprop:
	CELL_LIBERTY="$(CHECK_LIBERTY)" scripts/xprop_sim $(CHECKS_DIR)/xprop $(XPROP_DB)

check-vt:
	$(OPENDB_PYTHON) scripts/check_vt.py $(VT_DB) --limit $(SLVT_MAX_PCT)

check-domain:
	$(OPENDB_PYTHON) scripts/check_domain.py $(DOMAIN_DB) $(CHAIN_LIST)

check-powerdown:
	CELL_LIBERTY="$(CHECK_LIBERTY)" scripts/powerdown_sim $(CHECKS_DIR)/powerdown $(POWERDOWN_DB)

check-powerdown-rtl:
	scripts/powerdown_sim $(CHECKS_DIR)/powerdown_rtl rtl

# LOOKUP CORE BENCH
# The core bench drives the lookup units without the CSRs, so it can corrupt
# pipe W's returns in the cycles before a loss is seen, which the top bench
# cannot do from the ports.
CORE_DIR = $(CHECKS_DIR)/core

check-core:
	@mkdir -p $(CORE_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) -GCONTEXTS=$(CONTEXTS) \
	  --top-module core_tb -Mdir $(CORE_DIR)/obj -o core_tb +incdir+tests/unit tb/cells/asap7_cells.v \
	  tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v $(RTL_FILES) tests/unit/core_tb.sv \
	  > $(CORE_DIR)/build.log 2>&1 || { tail -n 20 $(CORE_DIR)/build.log; exit 1; }
	$(CORE_DIR)/obj/core_tb > $(CORE_DIR)/run.log 2>&1 || { tail -n 20 $(CORE_DIR)/run.log; exit 1; }
	grep "^core_tb:\|^FIGURE\|^ERROR" $(CORE_DIR)/run.log | tail -n 30
	@grep -q "^BENCH PASS" $(CORE_DIR)/run.log

# CHECKS ON THE FINAL DATABASE
FINAL_DB = $(RESULTS_DIR)/6_final.odb

.PHONY: final-checks

final-checks: $(RESULTS_DIR)/6_final.gds
	$(MAKE) checks CHAIN_LIST=$(RESULTS_DIR)/5_1_scan_chains.json SCAN_DB=$(FINAL_DB) VT_DB=$(FINAL_DB) DOMAIN_DB=$(FINAL_DB) POWERDOWN_DB=$(FINAL_DB) \
	  XPROP_DB=$(FINAL_DB) CHECKS_DIR=$(CHECKS_DIR)/final
	$(OPENDB_PYTHON) scripts/check_floorplan.py $(FINAL_DB) --floorplan $(RESULTS_DIR)/2_floorplan.odb --require-chains
