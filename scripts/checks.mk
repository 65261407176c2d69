CHECKS_DIR ?= build/checks
CHAIN_LIST ?= $(RESULTS_DIR)/4_3_scan_chains.json
SCAN_DB ?= $(RESULTS_DIR)/4_5_place_detail.odb
VT_DB ?= $(RESULTS_DIR)/4_5_place_detail.odb
DOMAIN_DB ?= $(RESULTS_DIR)/4_5_place_detail.odb
POWERDOWN_DB ?= $(RESULTS_DIR)/4_5_place_detail.odb
# A database here adds a run on its netlist to the one on the RTL
XPROP_DB ?=

CHECK_LIBERTY = $(filter-out $(MACRO_LIBS),$(SLOW_LIBS))

.PHONY: checks check-scan check-xprop check-vt check-domain check-powerdown check-powerdown-rtl powerdown-sdf check-core \
  check-assertions check-upf

checks: check-scan check-xprop check-vt check-domain check-powerdown

check-scan:
	CELL_LIBERTY="$(CHECK_LIBERTY)" scripts/scan_shift_sim $(SCAN_DB) $(CHAIN_LIST) $(CHECKS_DIR)/scan

check-xprop:
	CELL_LIBERTY="$(CHECK_LIBERTY)" scripts/xprop_sim $(CHECKS_DIR)/xprop $(XPROP_DB)

check-vt:
	$(OPENDB_PYTHON) scripts/check_vt.py $(VT_DB) --limit $(SLVT_MAX_PCT)

check-domain:
	$(OPENDB_PYTHON) scripts/check_domain.py $(DOMAIN_DB) $(CHAIN_LIST)

# POWER-DOWN SIMULATION
# POWERDOWN_FAULT=open_clamp or no_reload runs the bench on a bad input,
# and the run must then fail. POWERDOWN_SDF adds the delays of one corner,
# with POWERDOWN_SDF_DELAYS=min or max.
POWERDOWN_NETLIST ?=
POWERDOWN_FAULT ?=
POWERDOWN_PLUSARGS ?=
POWERDOWN_SDF ?=
POWERDOWN_SDF_DELAYS ?= max
POWERDOWN_STRETCHED_CLOCK ?= 0
# All five phases with the fast corner's SDF take about four hours.
POWERDOWN_TIMEOUT_S ?= 10800
POWERDOWN_ARGS = $(if $(POWERDOWN_FAULT),+fault=$(POWERDOWN_FAULT)) $(POWERDOWN_PLUSARGS)
POWERDOWN_FOLDER = $(CHECKS_DIR)/powerdown$(if $(POWERDOWN_FAULT),_$(POWERDOWN_FAULT))

check-powerdown:
	CELL_LIBERTY="$(CHECK_LIBERTY)" NETLIST="$(POWERDOWN_NETLIST)" SDF="$(POWERDOWN_SDF)" SDF_DELAYS=$(POWERDOWN_SDF_DELAYS) \
	  STRETCHED_CLOCK=$(POWERDOWN_STRETCHED_CLOCK) TIMEOUT_S=$(POWERDOWN_TIMEOUT_S) scripts/powerdown_sim $(POWERDOWN_FOLDER) $(POWERDOWN_DB) $(POWERDOWN_ARGS)

# The SDF of one corner, written from the final database with its SPEF
POWERDOWN_CORNER ?= slow

powerdown-sdf:
	@mkdir -p $(CHECKS_DIR)
	DATABASE=$(FINAL_DB) SPEF=$(RESULTS_DIR)/6_final.spef CORNER=$(POWERDOWN_CORNER) SDF=$(CHECKS_DIR)/pcl_slice_$(POWERDOWN_CORNER).sdf \
	  $(OPENROAD) -log $(CHECKS_DIR)/pcl_slice_$(POWERDOWN_CORNER)_sdf.log scripts/powerdown_sdf.tcl

check-powerdown-rtl:
	scripts/powerdown_sim $(POWERDOWN_FOLDER)_rtl rtl $(POWERDOWN_ARGS)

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

# TOP BENCH WITH ASSERTIONS
# The sign-off runs build the top bench without assertions. This build turns
# them on for the tests that reset the core, and any failed property stops
# the run with an error.
ASSERT_DIR = $(CHECKS_DIR)/assertions
ASSERT_TESTS ?= short_reset reset_access core_reset

check-assertions:
	@mkdir -p $(ASSERT_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -j $(NUM_CORES) --top-module pcl_slice_tb -Mdir $(ASSERT_DIR)/obj -o bench -Itb tb/cells/asap7_cells.v \
	  tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v $(RTL_FILES) tb/pcl_slice_tb.sv \
	  > $(ASSERT_DIR)/build.log 2>&1 || { tail -n 20 $(ASSERT_DIR)/build.log; exit 1; }
	@failed=0; for test in $(ASSERT_TESTS); do \
	  log=$(ASSERT_DIR)/$$test.log; \
	  if $(ASSERT_DIR)/obj/bench +test=$$test > $$log 2>&1 && grep -q "^BENCH PASS" $$log \
	    && ! grep -q "Assertion failed" $$log; then echo "assertions: $$test passed"; \
	  else echo "assertions: $$test FAILED"; grep -m 5 "Assertion failed\|BENCH FAIL" $$log; failed=1; fi; \
	done; exit $$failed

# ISOLATION STRATEGY
# Every UPF under tests/cases/upf holds one fault, and the check must reject
# each of them.
UPF_FAULT_CASES = $(wildcard tests/cases/upf/*.upf)

check-upf: $(RESULTS_DIR)/1_synth.v
	python3 scripts/check_upf.py upf/$(DESIGN_NAME).upf --netlist $<
	@test -n "$(UPF_FAULT_CASES)" || { echo "check-upf: no case under tests/cases/upf"; exit 1; }
	@failed=0; for case in $(UPF_FAULT_CASES); do \
	  if python3 scripts/check_upf.py $$case --netlist $<; then echo "check-upf: $$case was accepted"; failed=1; \
	  else echo "check-upf: $$case rejected"; fi; \
	done; exit $$failed

# CHECKS ON THE FINAL DATABASE
FINAL_DB = $(RESULTS_DIR)/6_final.odb

.PHONY: final-checks

final-checks: $(RESULTS_DIR)/6_final.gds
	$(MAKE) checks CHAIN_LIST=$(RESULTS_DIR)/5_1_scan_chains.json SCAN_DB=$(FINAL_DB) VT_DB=$(FINAL_DB) DOMAIN_DB=$(FINAL_DB) POWERDOWN_DB=$(FINAL_DB) \
	  XPROP_DB=$(FINAL_DB) CHECKS_DIR=$(CHECKS_DIR)/final
	$(OPENDB_PYTHON) scripts/check_floorplan.py $(FINAL_DB) --floorplan $(RESULTS_DIR)/2_floorplan.odb --require-chains
