include flow/config.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

BUILD_DIR ?= build
RESULTS_DIR = $(BUILD_DIR)/$(DESIGN_NAME)
REPORTS_DIR = $(RESULTS_DIR)/reports
LOG_DIR = $(RESULTS_DIR)/logs
STAMP_DIR = $(RESULTS_DIR)/stamps

RTL_FILES ?= $(shell jq -r '.files[]' design.json)
FLOORPLAN_TCL ?= flow/floorplan.tcl
PDN_TCL ?= flow/pdn.tcl
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
openroad_at = NUM_CORES=$(1) openroad -no_init -no_splash -exit -threads $(1)
OPENDB_PYTHON = openroad -python -no_splash -exit
STAMP = flow/stamp.sh

FLOORPLAN_SCRIPTS = $(FLOORPLAN_TCL) $(wildcard flow/floorplan_settings.tcl flow/floorplan_common.py \
  flow/place_macros.py flow/power_domain.py flow/place_pins.py flow/pin_order.txt)
ROUTE_SCRIPTS = flow/open.tcl flow/post_place.tcl flow/connect_supplies.tcl
PDN_SCRIPTS = $(PDN_TCL) $(wildcard flow/floorplan_settings.tcl flow/floorplan_common.py \
  flow/connect_supplies.tcl flow/join_ground.py)

# The floorplan and grid scripts find the build folder and the libraries here.
PCL_BUILD_DIR = $(RESULTS_DIR)
LIB_FILES = $(SLOW_LIBS)

export RESULTS_DIR REPORTS_DIR LOG_DIR RTL_FILES PCL_BUILD_DIR LIB_FILES

.PHONY: all signoff signoff-run pictures route-probe synth floorplan pdn place sta cts global-route route eco eco-slew eco-close final gds final-sta ci-flow clean FORCE
.DELETE_ON_ERROR:

all: sta

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
pdn: $(RESULTS_DIR)/3_pdn.odb
place: $(RESULTS_DIR)/4_5_place_detail.odb
sta: $(REPORTS_DIR)/sta.ok
cts: $(RESULTS_DIR)/5_1_cts.odb
global-route: $(RESULTS_DIR)/5_2_global_route.odb
route: $(RESULTS_DIR)/5_3_detail_route.odb
eco: $(RESULTS_DIR)/5_4_eco.odb
eco-slew: $(RESULTS_DIR)/5_5_eco_slew.odb
eco-close: $(RESULTS_DIR)/5_6_eco_close.odb
final: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds
final-sta: $(REPORTS_DIR)/final_sta.ok
ci-flow: $(REPORTS_DIR)/ci_check.ok

# BUILD FOLDER
# build/ may be a link to a cache folder that does not exist yet.
$(RESULTS_DIR)/.folders:
	@if [ -L $(BUILD_DIR) ] && [ ! -d $(BUILD_DIR)/ ]; then mkdir -p "$$(readlink $(BUILD_DIR))"; fi
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR) $(STAMP_DIR)
	@touch $@

# STAMPS
# Each stamp holds the hashes of a stage's inputs and the values of its
# settings, and is rewritten only when they change, so make redoes a stage
# only when the content of its inputs changes.
$(STAMP_DIR)/synth: $(RTL_FILES) flow/synth.tcl FORCE | $(RESULTS_DIR)/.folders
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl \
	  "CONTEXTS=$(CONTEXTS)" "SYNTH_LIBS=$(SYNTH_LIBS)" "DONT_USE_CELLS=$(DONT_USE_CELLS)" \
	  "ABC=$(ABC_CLOCK_PS) $(ABC_DRIVER_CELL) $(ABC_LOAD_FF)" "CELLS=$(TIEHI_CELL) $(TIELO_CELL) $(BUFFER_CELL)"

$(STAMP_DIR)/floorplan: $(RESULTS_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< $(FLOORPLAN_SCRIPTS)

$(STAMP_DIR)/pdn: $(RESULTS_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(PDN_SCRIPTS)

$(STAMP_DIR)/scan_replace: $(RESULTS_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/scan_replace.py "SCAN_FLOP_PATTERN=$(SCAN_FLOP_PATTERN)"

$(STAMP_DIR)/global_place: $(RESULTS_DIR)/4_1_scan_replace.odb FORCE
	@$(STAMP) $@ $< flow/open.tcl flow/global_place.tcl $(CONSTRAINTS) \
	  "FLOW_SDC=$(FLOW_SDC)" "PLACE=$(PLACE_DENSITY) $(PLACE_PAD) $(MAX_ROUTING_LAYER)" "DONT_USE_CELLS=$(DONT_USE_CELLS)"

$(STAMP_DIR)/scan_stitch: $(RESULTS_DIR)/4_2_place_global.odb FORCE
	@$(STAMP) $@ $< flow/scan_stitch.py "SCAN=$(SCAN_CHAINS) $(W_SCAN_CHAINS) $(ACLK_SCAN_CHAIN) $(SCAN_BAND_UM)"

$(STAMP_DIR)/repair: $(RESULTS_DIR)/4_3_scan_stitch.odb FORCE
	@$(STAMP) $@ $< flow/open.tcl flow/vt_swap.tcl flow/repair.tcl $(CONSTRAINTS) \
	  "FLOW_SDC=$(FLOW_SDC)" "DONT_USE_CELLS=$(DONT_USE_CELLS)" "SCAN_ENABLE=$(SCAN_ENABLE_FANOUT) $(SCAN_ENABLE_BUFFER)" "SLVT_MAX_PCT=$(SLVT_MAX_PCT)"

$(STAMP_DIR)/detail_place: $(RESULTS_DIR)/4_4_place_repair.odb FORCE
	@$(STAMP) $@ $< flow/open.tcl flow/detail_place.tcl "PLACE_PAD=$(PLACE_PAD)"

$(STAMP_DIR)/sta: $(RESULTS_DIR)/4_5_place_detail.odb FORCE
	@$(STAMP) $@ $< flow/open.tcl flow/sta.tcl $(CONSTRAINTS) \
	  "SIGNOFF_MODES=$(SIGNOFF_MODES)" "SLOW_LIBS=$(SLOW_LIBS)" "SLVT_MAX_PCT=$(SLVT_MAX_PCT)" "UNIT_MARGIN_PS=$(UNIT_MARGIN_PS)"

$(STAMP_DIR)/cts: $(RESULTS_DIR)/4_5_place_detail.odb FORCE
	@$(STAMP) $@ $< $(ROUTE_SCRIPTS) flow/vt_swap.tcl flow/cts.tcl flow/scan_order.tcl $(CONSTRAINTS) \
	  "FLOW_SDC=$(FLOW_SDC)" "FAST_LIBS=$(FAST_LIBS)" "DONT_USE_CELLS=$(DONT_USE_CELLS)" "SLVT_MAX_PCT=$(SLVT_MAX_PCT)"

$(STAMP_DIR)/global_route: $(RESULTS_DIR)/5_1_cts.odb FORCE
	@$(STAMP) $@ $< $(ROUTE_SCRIPTS) flow/vt_swap.tcl flow/global_route.tcl $(CONSTRAINTS) "FLOW_SDC=$(FLOW_SDC)" "SLVT_MAX_PCT=$(SLVT_MAX_PCT)"

$(STAMP_DIR)/detail_route: $(RESULTS_DIR)/5_2_global_route.odb FORCE
	@$(STAMP) $@ $< $(ROUTE_SCRIPTS) flow/detail_route.tcl

$(STAMP_DIR)/eco: $(RESULTS_DIR)/5_3_detail_route.odb FORCE
	@$(STAMP) $@ $< $(ROUTE_SCRIPTS) flow/names.tcl flow/eco_edits.tcl flow/eco.tcl flow/eco_apply.tcl $(CONSTRAINTS) \
	  "FLOW_SDC=$(FLOW_SDC)"

$(STAMP_DIR)/eco_slew: $(RESULTS_DIR)/5_4_eco.odb FORCE
	@$(STAMP) $@ $< $(ROUTE_SCRIPTS) flow/names.tcl flow/eco_edits.tcl flow/eco_slew.tcl flow/eco_apply.tcl $(CONSTRAINTS) \
	  "FLOW_SDC=$(FLOW_SDC)" "ECO_SLEW=$(ECO_SLEW_LIMIT_PS) $(ECO_SLEW_MARGIN_PCT) $(ECO_SLEW_FANOUT) $(ECO_SLEW_SPAN_UM) $(ECO_SLEW_BUFFER)"

$(STAMP_DIR)/eco_close: $(RESULTS_DIR)/5_5_eco_slew.odb FORCE
	@$(STAMP) $@ $< $(ROUTE_SCRIPTS) flow/names.tcl flow/vt_swap.tcl flow/eco_close.tcl flow/eco_close_apply.tcl $(CONSTRAINTS) \
	  "FLOW_SDC=$(FLOW_SDC)" "ECO_CLOSE_MARGIN_PS=$(ECO_CLOSE_MARGIN_PS)" "SLVT_MAX_PCT=$(SLVT_MAX_PCT)"

$(STAMP_DIR)/final: $(RESULTS_DIR)/$(FINAL_INPUT) FORCE
	@$(STAMP) $@ $< $(ROUTE_SCRIPTS) flow/names.tcl flow/final.tcl $(CONSTRAINTS) "FLOW_SDC=$(FLOW_SDC)" "FINAL_INPUT=$(FINAL_INPUT)"

$(STAMP_DIR)/gds: $(RESULTS_DIR)/6_final.odb FORCE
	@$(STAMP) $@ $(RESULTS_DIR)/6_final.def flow/gds.py

$(STAMP_DIR)/final_sta: $(RESULTS_DIR)/6_final.odb FORCE
	@$(STAMP) $@ $< $(RESULTS_DIR)/6_final.spef $(ROUTE_SCRIPTS) flow/final_sta.tcl $(CONSTRAINTS) \
	  "SIGNOFF_MODES=$(SIGNOFF_MODES)"

$(STAMP_DIR)/ci_check: $(RESULTS_DIR)/4_3_scan_stitch.odb FORCE
	@$(STAMP) $@ $< flow/open.tcl flow/check.tcl $(CONSTRAINTS) "SIGNOFF_MODES=$(SIGNOFF_MODES)"

# SYNTHESIS
$(RESULTS_DIR)/1_synth.v: $(STAMP_DIR)/synth
	SYNTH_NETLIST=$@ YOSYS_MAX_THREADS=$(NUM_CORES) yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl

# FLOORPLAN AND POWER GRID
$(RESULTS_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	$(OPENROAD) -log $(LOG_DIR)/2_floorplan.log $(FLOORPLAN_TCL)

$(RESULTS_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn
	$(OPENROAD) -log $(LOG_DIR)/3_pdn.log $(PDN_TCL)

# PLACEMENT AND SCAN
$(RESULTS_DIR)/4_1_scan_replace.odb: $(STAMP_DIR)/scan_replace
	$(OPENDB_PYTHON) flow/scan_replace.py 2>&1 | tee $(LOG_DIR)/4_1_scan_replace.log

$(RESULTS_DIR)/4_2_place_global.odb: $(STAMP_DIR)/global_place
	$(call openroad_at,$(PLACE_THREADS)) -log $(LOG_DIR)/4_2_place_global.log flow/global_place.tcl

$(RESULTS_DIR)/4_3_scan_stitch.odb: $(STAMP_DIR)/scan_stitch
	$(OPENDB_PYTHON) flow/scan_stitch.py 2>&1 | tee $(LOG_DIR)/4_3_scan_stitch.log

$(RESULTS_DIR)/4_4_place_repair.odb: $(STAMP_DIR)/repair
	$(call openroad_at,$(PLACE_THREADS)) -log $(LOG_DIR)/4_4_place_repair.log flow/repair.tcl

$(RESULTS_DIR)/4_5_place_detail.odb: $(STAMP_DIR)/detail_place
	$(call openroad_at,$(PLACE_THREADS)) -log $(LOG_DIR)/4_5_place_detail.log flow/detail_place.tcl

# CLOCK TREE AND ROUTING
$(RESULTS_DIR)/5_1_cts.odb: $(STAMP_DIR)/cts
	$(call openroad_at,$(TREE_THREADS)) -log $(LOG_DIR)/5_1_cts.log flow/cts.tcl

$(RESULTS_DIR)/5_2_global_route.odb: $(STAMP_DIR)/global_route
	$(call openroad_at,$(GLOBAL_ROUTE_THREADS)) -log $(LOG_DIR)/5_2_global_route.log flow/global_route.tcl

$(RESULTS_DIR)/5_3_detail_route.odb: $(STAMP_DIR)/detail_route
	$(call openroad_at,$(ROUTE_THREADS)) -log $(LOG_DIR)/5_3_detail_route.log flow/detail_route.tcl

# The router of the applying session can stop on pins of untouched cells that lack an access point (DRT-1231). Those
# pins are collected from its log, and the session runs again with their nets rerouted too, at most five times in all.
define apply_eco
	rm -f $(RESULTS_DIR)/$(1)_access.txt
	for attempt in 1 2 3 4 5; do \
	  ECO_INPUT=$(2) ECO_NAME=$(1) $(call openroad_at,$(ECO_THREADS)) -log $(LOG_DIR)/$(1)_apply.log flow/eco_apply.tcl && exit 0; \
	  grep -o 'DRT-1231\] Pin [^ ]*' $(LOG_DIR)/$(1)_apply.log | sed 's/^DRT-1231\] Pin //' >> $(RESULTS_DIR)/$(1)_access.txt || exit 1; \
	  sort -u -o $(RESULTS_DIR)/$(1)_access.txt $(RESULTS_DIR)/$(1)_access.txt; \
	done; exit 1
endef

$(RESULTS_DIR)/5_4_eco.odb: $(STAMP_DIR)/eco
	$(call openroad_at,$(ECO_CHOOSE_THREADS)) -log $(LOG_DIR)/5_4_eco.log flow/eco.tcl
	$(call apply_eco,5_4_eco,5_3_detail_route.odb)

$(RESULTS_DIR)/5_5_eco_slew.odb: $(STAMP_DIR)/eco_slew
	$(call openroad_at,$(ECO_THREADS)) -log $(LOG_DIR)/5_5_eco_slew.log flow/eco_slew.tcl
	$(call apply_eco,5_5_eco_slew,5_4_eco.odb)

$(RESULTS_DIR)/5_6_eco_close.odb: $(STAMP_DIR)/eco_close
	$(call openroad_at,$(ECO_THREADS)) -log $(LOG_DIR)/5_6_eco_close.log flow/eco_close.tcl
	$(OPENROAD) -log $(LOG_DIR)/5_6_eco_close_apply.log flow/eco_close_apply.tcl

# FILL, NETLIST, PARASITICS AND STREAM
$(RESULTS_DIR)/6_final.odb: $(STAMP_DIR)/final
	$(call openroad_at,$(FINAL_THREADS)) -log $(LOG_DIR)/6_final.log flow/final.tcl

$(RESULTS_DIR)/6_final.gds: $(STAMP_DIR)/gds
	$(PYTHON_EXE) flow/gds.py 2>&1 | tee $(LOG_DIR)/6_gds.log

# TIMING
$(REPORTS_DIR)/final_sta.ok: $(STAMP_DIR)/final_sta
	@rm -f $@
	for mode in $(SIGNOFF_MODES); do \
	  MODE=$$mode $(OPENROAD) -log $(LOG_DIR)/6_final_sta_$$mode.log flow/final_sta.tcl || exit 1; \
	done
	@touch $@

$(REPORTS_DIR)/sta.ok: $(STAMP_DIR)/sta
	@rm -f $@
	for mode in $(SIGNOFF_MODES); do \
	  MODE=$$mode STAGE_DB=4_5_place_detail.odb $(OPENROAD) -log $(LOG_DIR)/sta_$$mode.log flow/sta.tcl || exit 1; \
	done
	@touch $@

# ROUTE PROBE
# Five congestion passes of the global router on a placed or tree database, to judge a placement before the tree and
# routing stages. Its overflow and wire length are in the log, its demand map in the picture.
PROBE_DB ?= 4_5_place_detail.odb
export PROBE_DB

route-probe:
	$(OPENROAD) -log $(LOG_DIR)/route_probe.log flow/route_probe.tcl
	$(OPENDB_PYTHON) flow/congestion_tiles.py $(RESULTS_DIR)/route_probe.odb $(REPORTS_DIR)/route_probe_tiles.txt
	klayout -zz -rd tiles_file=$(REPORTS_DIR)/route_probe_tiles.txt -rd png_file=$(REPORTS_DIR)/route_probe.png -r flow/congestion_image.py
	@grep -E "GRT-0018|^Total " $(LOG_DIR)/route_probe.log

# PICTURES
pictures: $(REPORTS_DIR)/layout.png $(REPORTS_DIR)/congestion.png

$(REPORTS_DIR)/layout.png: $(RESULTS_DIR)/6_final.odb flow/layout_boxes.py flow/layout_image.py
	$(OPENDB_PYTHON) flow/layout_boxes.py $< $(REPORTS_DIR)/layout_boxes.txt
	klayout -zz -rd boxes_file=$(REPORTS_DIR)/layout_boxes.txt -rd png_file=$@ -r flow/layout_image.py

$(REPORTS_DIR)/congestion.png: $(RESULTS_DIR)/5_2_global_route.odb flow/congestion_tiles.py flow/congestion_image.py
	$(OPENDB_PYTHON) flow/congestion_tiles.py $< $(REPORTS_DIR)/congestion_tiles.txt | tee $(LOG_DIR)/congestion.log
	klayout -zz -rd tiles_file=$(REPORTS_DIR)/congestion_tiles.txt -rd png_file=$@ -r flow/congestion_image.py

# SIGN-OFF
# The sign-off run reads only the final database and GDS, so under make -j it
# runs beside the project's own final checks and the final timing. Without -j
# the project's checks run first.
signoff: check-power-sources final-checks final-sta signoff-run

signoff-run: check-power-sources $(RESULTS_DIR)/6_final.gds
	signoff run signoff/$(DESIGN_NAME).toml -j $(NUM_CORES)

# CI CHECKS
$(REPORTS_DIR)/ci_check.ok: $(STAMP_DIR)/ci_check
	@rm -f $@
	for mode in $(SIGNOFF_MODES); do \
	  MODE=$$mode STAGE_DB=4_3_scan_stitch.odb $(OPENROAD) -log $(LOG_DIR)/check_$$mode.log flow/check.tcl || exit 1; \
	done
	@touch $@

clean:
	rm -rf $(RESULTS_DIR)

FORCE:

include scripts/checks.mk
include flow/ir.mk
include ci.mk

# HAND-OFF VIEWS
# The views are built from the final database in HANDOFF_FROM, which is this checkout's own build unless it is given
# on the command line. HANDOFF_DIR may then lie in a folder of its own, so that the source is only read.
HANDOFF_FROM ?= $(RESULTS_DIR)
HANDOFF_DIR ?= $(RESULTS_DIR)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_PIN_ORDER ?= flow/pin_order.txt
HANDOFF_MODES = func func_woff
HANDOFF_CORNERS = ss tt ff
TYPICAL_LIBS = $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT) $(MACRO_LIBS)
handoff_libs = $(if $(filter ss,$(1)),$(SLOW_LIBS),$(if $(filter ff,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

HANDOFF_SDC = $(addprefix $(HANDOFF_DIR)/sdc/,$(notdir $(filter-out %_flow.sdc,$(wildcard constraints/*.sdc))))
HANDOFF_VIEW_SDC = $(subst /sdc/,/sdc_views/,$(HANDOFF_SDC))
HANDOFF_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_LIBERTY = $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/lib/$(DESIGN_NAME)_$(view).lib)
HANDOFF_COMPARE = $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/compare/$(DESIGN_NAME)_$(view).txt)
HANDOFF_FILES = $(HANDOFF_DIR)/gds/$(DESIGN_NAME).gds $(HANDOFF_DIR)/netlist/$(DESIGN_NAME).v \
  $(HANDOFF_DIR)/lef/$(DESIGN_NAME).lef $(HANDOFF_DIR)/lef/check.txt $(HANDOFF_DIR)/spef/$(DESIGN_NAME).spef \
  $(HANDOFF_DIR)/upf/$(DESIGN_NAME).upf $(HANDOFF_DIR)/pins/$(DESIGN_NAME)_pins.txt $(HANDOFF_SDC) \
  $(HANDOFF_DIR)/scan/$(DESIGN_NAME)_chains.json \
  $(HANDOFF_LIBERTY) $(HANDOFF_COMPARE)

export HANDOFF_FROM HANDOFF_DIR

.PHONY: handoff handoff-pins

handoff: $(HANDOFF_DIR)/handoff.ok

handoff-pins: $(HANDOFF_DIR)/pins/$(DESIGN_NAME)_pins.txt

$(HANDOFF_DIR)/handoff.ok: $(HANDOFF_FILES)
	cat $(HANDOFF_COMPARE) > $(HANDOFF_DIR)/compare/summary.txt
	@touch $@

$(HANDOFF_DIR)/.folders:
	@if [ -L $(BUILD_DIR) ] && [ ! -d $(BUILD_DIR)/ ]; then mkdir -p "$$(readlink $(BUILD_DIR))"; fi
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,gds netlist lef lib spef sdc sdc_views upf pins scan compare logs)
	@touch $@

# COPIES
$(HANDOFF_DIR)/gds/$(DESIGN_NAME).gds: $(HANDOFF_FROM)/6_final.gds | $(HANDOFF_DIR)/.folders
	cp $< $@

$(HANDOFF_DIR)/netlist/$(DESIGN_NAME).v: $(HANDOFF_FROM)/6_final.v | $(HANDOFF_DIR)/.folders
	cp $< $@

# The flow extracts once, with the kit's single set of rules, so every corner reads this one SPEF.
$(HANDOFF_DIR)/spef/$(DESIGN_NAME).spef: $(HANDOFF_FROM)/6_final.spef | $(HANDOFF_DIR)/.folders
	cp $< $@
	for corner in $(HANDOFF_CORNERS); do ln -sf $(DESIGN_NAME).spef $(HANDOFF_DIR)/spef/$(DESIGN_NAME)_$$corner.spef; done

$(HANDOFF_DIR)/upf/$(DESIGN_NAME).upf: upf/$(DESIGN_NAME).upf | $(HANDOFF_DIR)/.folders
	cp $< $@

# The chains in the order that the clock-tree stage left them
$(HANDOFF_DIR)/scan/$(DESIGN_NAME)_chains.json: $(HANDOFF_FROM)/5_1_scan_chains.json | $(HANDOFF_DIR)/.folders
	cp $< $@

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc | $(HANDOFF_DIR)/.folders
	cp $< $@

# The mode's SDC without set_driving_cell, for the timing views
$(HANDOFF_DIR)/sdc_views/%.sdc: constraints/%.sdc | $(HANDOFF_DIR)/.folders
	grep -v '^set_driving_cell' $< > $@

# PINS
$(HANDOFF_DIR)/pins/$(DESIGN_NAME)_pins.txt: $(HANDOFF_FROM)/6_final.odb $(HANDOFF_PIN_ORDER) flow/handoff_pins.py \
  | $(HANDOFF_DIR)/.folders
	$(OPENDB_PYTHON) flow/handoff_pins.py $< $(HANDOFF_PIN_ORDER) $@ 2>&1 | tee $(HANDOFF_LOGS)/pins.log
	cp $(HANDOFF_PIN_ORDER) $(HANDOFF_DIR)/pins/pin_order.txt

# ABSTRACT AND NETLIST WITH SUPPLY PINS
$(HANDOFF_DIR)/lef/$(DESIGN_NAME).lef: $(HANDOFF_FROM)/6_final.odb flow/handoff_abstract.tcl | $(HANDOFF_DIR)/.folders
	$(OPENROAD) -log $(HANDOFF_LOGS)/abstract.log flow/handoff_abstract.tcl

$(HANDOFF_DIR)/lef/check.txt: $(HANDOFF_DIR)/lef/$(DESIGN_NAME).lef flow/handoff_lef.py
	$(OPENDB_PYTHON) flow/handoff_lef.py $< $(HANDOFF_FROM)/6_final.odb 2>&1 | tee $@.partial
	mv $@.partial $@

# TIMING VIEWS
# One session for each mode and corner, with only that corner's libraries loaded.
$(HANDOFF_DIR)/lib/$(DESIGN_NAME)_%.lib: $(HANDOFF_FROM)/6_final.odb $(HANDOFF_FROM)/6_final.spef $(HANDOFF_VIEW_SDC) \
  flow/handoff_timing.tcl flow/handoff_ports.tcl | $(HANDOFF_DIR)/.folders
	HANDOFF_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	HANDOFF_LIBS="$(call handoff_libs,$(lastword $(subst _, ,$*)))" \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/timing_$*.log flow/handoff_timing.tcl

# Each view is read with the abstract as the one cell of a wrapper under the same SDC and set against the flat
# figures.
$(HANDOFF_DIR)/compare/$(DESIGN_NAME)_%.txt: $(HANDOFF_DIR)/lib/$(DESIGN_NAME)_%.lib $(HANDOFF_DIR)/lef/$(DESIGN_NAME).lef \
  flow/handoff_compare.tcl flow/handoff_ports.tcl
	HANDOFF_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/compare_$*.log flow/handoff_compare.tcl
