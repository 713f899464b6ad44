# Naos-PPE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 8
VARIANT ?= base
RTL_DIR ?= rtl
ORFS_WORK := build/orfs
FLOW_DIR ?= build/flow
SYNTH_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/naos_ppe/$(VARIANT)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(VARIANT) RTL_DIR=$(RTL_DIR) NUM_CORES=$(NUM_CORES)

export NUM_THREADS := $(NUM_CORES)
export FLOW_DIR
export SDC_FUNC := constraints/naos_ppe_func.sdc
export SYNTH_ODB := $(SYNTH_RESULTS)/1_synth.odb

# The stricter antenna deck that the sign-off command runs as its own (target below)
ANTENNA_DIR := build/antenna
ANTENNA_DECK := $(ANTENNA_DIR)/antenna_strict.drc
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

.PHONY: all synth floorplan scan-replace macro-place pin-place power-grid global-place \
  scan-stitch detail-place place ci-flow place-check-selftest clean-flow

all: place

# Timing views, taken from the synthesis settings
$(FLOW_DIR)/views.sh: flow/config.mk
	@mkdir -p $(FLOW_DIR)
	@$(ORFS) print-PLATFORM_DIR print-SLOW_LIB_FILES print-FAST_LIB_FILES \
	  | sed -n -e 's/^PLATFORM_DIR: \(.*\)/export PLATFORM_PATH="\1"/p' \
	    -e 's/^SLOW_LIB_FILES: \(.*\)/export SLOW_LIBS="\1"/p' \
	    -e 's/^FAST_LIB_FILES: \(.*\)/export FAST_LIBS="\1"/p' > $@

# Synthesis
RTL_FILES := $(wildcard $(RTL_DIR)/*.sv)

$(SYNTH_ODB): $(RTL_FILES) flow/config.mk flow/synth.tcl
	@mkdir -p $(FLOW_DIR)
	@echo "=== synth"
	@start=$$(date +%s); \
	$(ORFS) synth; \
	printf "synth\t%d s\n" $$(( $$(date +%s) - start )) | tee -a $(FLOW_DIR)/runtimes.txt
	@python3 flow/scripts/synth_report.py $(SYNTH_RESULTS)/1_2_yosys.v | tee $(FLOW_DIR)/synth_units.txt

synth: $(SYNTH_ODB)

# Physical stages, each from the database of the one before
define stage
$(FLOW_DIR)/$(1).odb: $(2) flow/scripts/$(3).tcl flow/scripts/load.tcl $(FLOW_DIR)/views.sh
	@echo "=== $(3)"
	@. $(FLOW_DIR)/views.sh; \
	start=$$$$(date +%s); \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/$(3).tcl 2>&1 \
	  | tee $(FLOW_DIR)/$(3).log; \
	printf "%s\t%d s\n" $(3) $$$$(( $$$$(date +%s) - start )) | tee -a $(FLOW_DIR)/runtimes.txt
	@test -f $$@
endef

$(eval $(call stage,2_1_floorplan,$(SYNTH_ODB),floorplan))
$(eval $(call stage,2_2_scan_replace,$(FLOW_DIR)/2_1_floorplan.odb,scan_replace))
$(eval $(call stage,2_3_macro_place,$(FLOW_DIR)/2_2_scan_replace.odb,macro_place))
$(eval $(call stage,2_4_pin_place,$(FLOW_DIR)/2_3_macro_place.odb,pin_place))
$(eval $(call stage,2_5_power_grid,$(FLOW_DIR)/2_4_pin_place.odb,power_grid))
$(eval $(call stage,3_3_place_gp,$(FLOW_DIR)/2_5_power_grid.odb $(SDC_FUNC) flow/scripts/macro_diodes.tcl,global_place))
$(eval $(call stage,3_4_scan_stitch,$(FLOW_DIR)/3_3_place_gp.odb $(SDC_FUNC) flow/scripts/spare_cells.tcl,scan_stitch))
$(eval $(call stage,3_5_place_dp,$(FLOW_DIR)/3_4_scan_stitch.odb $(SDC_FUNC),detail_place))

$(eval $(call stage,4_1_cts,$(FLOW_DIR)/3_5_place_dp.odb flow/scripts/fanout.tcl flow/scripts/clock_figures.tcl,clock_tree))
$(eval $(call stage,4_2_cts_placed,$(FLOW_DIR)/4_1_cts.odb $(SDC_FUNC) flow/scripts/fanout.tcl flow/scripts/timing_figures.tcl,cts_repair))
$(eval $(call stage,4_2_cts_repair,$(FLOW_DIR)/4_2_cts_placed.odb,mirror))
$(eval $(call stage,5_1_grt,$(FLOW_DIR)/4_2_cts_repair.odb $(SDC_FUNC) flow/scripts/fanout.tcl flow/scripts/timing_figures.tcl flow/scripts/macro_diodes.tcl,global_route))
$(eval $(call stage,5_2_route,$(FLOW_DIR)/5_1_grt.odb,detail_route))
$(eval $(call stage,5_3_reroute,$(FLOW_DIR)/5_2_route.odb flow/scripts/macro_diodes.tcl,reroute))
$(eval $(call stage,5_4_hold_eco,$(FLOW_DIR)/5_3_reroute.odb constraints/naos_ppe_func.sdc constraints/naos_ppe_shift.sdc flow/scripts/fanout.tcl flow/scripts/macro_diodes.tcl,hold_eco))
$(eval $(call stage,5_5_setup_eco,$(FLOW_DIR)/5_4_hold_eco.odb constraints/naos_ppe_func.sdc constraints/naos_ppe_shift.sdc flow/scripts/fanout.tcl flow/scripts/reroute.tcl flow/scripts/macro_diodes.tcl,setup_eco))
$(eval $(call stage,final,$(FLOW_DIR)/5_6_antenna_eco.odb flow/scripts/clock_figures.tcl flow/scripts/macro_diodes.tcl,final))

floorplan: $(FLOW_DIR)/2_1_floorplan.odb
scan-replace: $(FLOW_DIR)/2_2_scan_replace.odb
macro-place: $(FLOW_DIR)/2_3_macro_place.odb
pin-place: $(FLOW_DIR)/2_4_pin_place.odb
power-grid: $(FLOW_DIR)/2_5_power_grid.odb
global-place: $(FLOW_DIR)/3_3_place_gp.odb
scan-stitch: $(FLOW_DIR)/3_4_scan_stitch.odb
detail-place: $(FLOW_DIR)/3_5_place_dp.odb
place: detail-place
cts: $(FLOW_DIR)/4_1_cts.odb
cts-repair: $(FLOW_DIR)/4_2_cts_repair.odb
global-route: $(FLOW_DIR)/5_1_grt.odb
detail-route: $(FLOW_DIR)/5_2_route.odb
reroute: $(FLOW_DIR)/5_3_reroute.odb
hold-eco: $(FLOW_DIR)/5_4_hold_eco.odb
setup-eco: $(FLOW_DIR)/5_5_setup_eco.odb
antenna-eco: $(FLOW_DIR)/5_6_antenna_eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

.PHONY: cts cts-repair global-route detail-route eco reroute hold-eco setup-eco antenna-eco final gds timing-final signoff

# Timing of the final layout, one session for each mode and corner as sign-off times it
timing-final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/views.sh
	@. $(FLOW_DIR)/views.sh; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner REPORT_ODB=$(FLOW_DIR)/final.odb REPORT_SPEF=$(FLOW_DIR)/final.spef \
	      openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/timing_report.tcl 2>&1 \
	      | tee $(FLOW_DIR)/timing_final_$${mode}_$$corner.log | grep -A2 '^Slack'; \
	  done; \
	done

# Stream the final layout with KLayout, with the kit's cell and SRAM layouts
# The technology file names its LEFs relative to the DEF's folder, or the vias drop out of the GDS.
$(FLOW_DIR)/stream.sh: flow/config.mk
	@mkdir -p $(FLOW_DIR)
	@$(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-GDS_ALLOW_EMPTY \
	  | sed -n -e 's/^TECH_LEF: \(.*\)/export STREAM_TECH_LEF="\1"/p' \
	    -e 's/^SC_LEF: \(.*\)/export STREAM_SC_LEF="\1"/p' \
	    -e 's/^ADDITIONAL_LEFS: \(.*\)/export STREAM_LEFS="\1"/p' \
	    -e "s/^GDS_ALLOW_EMPTY: \(.*\)/export GDS_ALLOW_EMPTY='\1'/p" > $@

STREAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist, \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(sram).gds)

define stream_gds
. $(FLOW_DIR)/views.sh; . $(FLOW_DIR)/stream.sh; \
start=$$(date +%s); \
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$PLATFORM_PATH/sg13g2.lyt \
  --output $(1)/klayout.lyt --lef-files $$STREAM_TECH_LEF $$STREAM_SC_LEF $$STREAM_LEFS \
  --reference-dir $(1) --map-files $$PLATFORM_PATH/sg13g2.map; \
klayout -zz -rd design_name=naos_ppe -rd in_def=$(1)/final.def -rd in_files="$(STREAM_GDS)" \
  -rd seal_file="" -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/gds.log; \
printf "gds\t%d s\n" $$(( $$(date +%s) - start )) | tee -a $(1)/runtimes.txt; \
test -f $(1)/final.gds
endef

# Antenna repair from the strict deck's markers (flow/scripts/antenna_eco.tcl)
# Each round streams the stage's database, runs the strict deck on it and puts a diode beside
# each marked gate; the stage ends once the deck marks nothing, once a round adds no diode, or
# after three repairs, and the sign-off command's run of the deck judges what is left.
ANTENNA_ECO_DIR := $(FLOW_DIR)/antenna_eco
ANTENNA_ECO_RUN = openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/antenna_eco.tcl

$(FLOW_DIR)/5_6_antenna_eco.odb: $(FLOW_DIR)/5_5_setup_eco.odb flow/scripts/antenna_eco.tcl flow/scripts/load.tcl \
  flow/scripts/macro_diodes.tcl scripts/antenna_markers.py $(ANTENNA_DECK) $(FLOW_DIR)/stream.sh $(FLOW_DIR)/views.sh
	@echo "=== antenna_eco"
	@start=$$(date +%s); \
	rm -rf $(ANTENNA_ECO_DIR) $(FLOW_DIR)/reports/antenna_eco.txt $@; \
	mkdir -p $(ANTENNA_ECO_DIR); \
	. $(FLOW_DIR)/views.sh; \
	stage=5_5_setup_eco; \
	for round in 1 2 3 4; do \
	  ANTENNA_ECO_IN=$$stage ANTENNA_ECO_DEF=$(ANTENNA_ECO_DIR)/final.def $(ANTENNA_ECO_RUN) \
	    > $(ANTENNA_ECO_DIR)/def_$$round.log 2>&1 || { tail -5 $(ANTENNA_ECO_DIR)/def_$$round.log; exit 1; }; \
	  ( $(call stream_gds,$(ANTENNA_ECO_DIR)) ) > $(ANTENNA_ECO_DIR)/gds_$$round.log 2>&1 \
	    || { tail -5 $(ANTENNA_ECO_DIR)/gds_$$round.log; exit 1; }; \
	  klayout -b -r $(ANTENNA_DECK) -rd input=$$(realpath $(ANTENNA_ECO_DIR)/final.gds) -rd top_cell=naos_ppe \
	    -rd report=$$(realpath $(ANTENNA_ECO_DIR))/markers_$$round.lyrdb -rd threads=$(NUM_CORES) \
	    > $(ANTENNA_ECO_DIR)/deck_$$round.log 2>&1 || { tail -5 $(ANTENNA_ECO_DIR)/deck_$$round.log; exit 1; }; \
	  python3 scripts/antenna_markers.py $(ANTENNA_ECO_DIR)/markers_$$round.lyrdb $(ANTENNA_ECO_DIR)/markers_$$round.tsv; \
	  marked=$$(grep -vc '^#' $(ANTENNA_ECO_DIR)/markers_$$round.tsv || true); \
	  if [ "$$marked" -eq 0 ] || [ $$round -eq 4 ]; then break; fi; \
	  ANTENNA_ECO_IN=$$stage ANTENNA_ECO_OUT=5_6_antenna_eco ANTENNA_ECO_MARKERS=$(ANTENNA_ECO_DIR)/markers_$$round.tsv \
	    $(ANTENNA_ECO_RUN) 2>&1 | tee $(ANTENNA_ECO_DIR)/repair_$$round.log; \
	  stage=5_6_antenna_eco; \
	  if grep -q "0 diodes added$$" $(ANTENNA_ECO_DIR)/repair_$$round.log; then break; fi; \
	done; \
	if [ $$stage = 5_5_setup_eco ]; then cp $(FLOW_DIR)/5_5_setup_eco.odb $@; fi; \
	echo "antenna_eco: $$marked gates marked at the last check, round $$round"; \
	printf "antenna_eco\t%d s\n" $$(( $$(date +%s) - start )) | tee -a $(FLOW_DIR)/runtimes.txt
	@test -f $@

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/stream.sh $(FLOW_DIR)/views.sh
	@echo "=== gds"
	@$(call stream_gds,$(FLOW_DIR))

# Sign-off, from a clean checkout to GDS, then the project's own checks, the hand-off views and the
# stop/restart test
# Every check of the sign-off command runs however the run ends, and the targets in SIGNOFF_SCRIPTS
# run after it, so that one pass shows all that is open.
SIGNOFF_SCRIPTS ?= check-floorplan scan-shift xcheck front-end-order clock-tree-report hold-cells power-ratio-final \
  power-breakdown spare-list views stop-restart
SIGNOFF_ARGS ?=

# The command's call and the checks' calls are separate recipe lines: make -n runs every line that
# names $(MAKE), and in one line with them the command ran too and emptied a running sign-off's log.
signoff: $(SYNTH_ODB) $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(ANTENNA_DECK)
	@echo "=== signoff"
	@status=0; \
	start=$$(date +%s); \
	signoff run signoff/naos_ppe.toml $(SIGNOFF_ARGS) > $(FLOW_DIR)/signoff.log 2>&1 || status=$$?; \
	printf "signoff\t%d s\n" $$(( $$(date +%s) - start )) | tee -a $(FLOW_DIR)/runtimes.txt; \
	tail -5 $(FLOW_DIR)/signoff.log; \
	echo $$status > $(FLOW_DIR)/signoff.status
	@status=$$(cat $(FLOW_DIR)/signoff.status 2>/dev/null || echo 1); \
	export CLOCK_TREE_ODB=$(FLOW_DIR)/final.odb CLOCK_PARASITICS=$(FLOW_DIR)/final.spef; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  echo "=== $$target"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target || status=1; \
	  printf "%s\t%d s\n" $$target $$(( $$(date +%s) - start )) | tee -a $(FLOW_DIR)/runtimes.txt; \
	done; \
	echo $$status > $(FLOW_DIR)/own_checks.status; \
	exit $$status

# A stricter copy of the kit's antenna deck, which counts a driver or diode only from the metal
# that joins it, written at build time; the sign-off command runs it on the final GDS with the
# metal and gates inside the SRAMs ([decks] own in signoff/naos_ppe.toml). The bad-input test runs
# it on a small layout of its own.

$(ANTENNA_DECK): $(ANTENNA_KIT_DECK) scripts/strict_antenna_deck.py
	@mkdir -p $(ANTENNA_DIR)
	python3 scripts/strict_antenna_deck.py $< $@

antenna-deck: $(ANTENNA_DECK)

antenna-gds-selftest: $(ANTENNA_DECK)
	@test -n "$(PYTHON_EXE)" || { echo "antenna-gds-selftest: PYTHON_EXE names no Python with the klayout module"; exit 1; }
	@rm -f $(ANTENNA_DIR)/selftest.*
	@$(PYTHON_EXE) scripts/antenna_selftest.py write $(ANTENNA_DIR)/selftest.gds
	@klayout -b -r $(ANTENNA_DECK) -rd input=$$(realpath $(ANTENNA_DIR)/selftest.gds) -rd top_cell=TOP \
	  -rd report=$$(realpath $(ANTENNA_DIR))/selftest.lyrdb -rd threads=2 > $(ANTENNA_DIR)/selftest.log 2>&1 \
	  || { tail -5 $(ANTENNA_DIR)/selftest.log; exit 1; }
	@python3 scripts/antenna_selftest.py check $(ANTENNA_DIR)/selftest.lyrdb

.PHONY: antenna-deck antenna-gds-selftest

# Continuous integration runs the flow through detailed placement
ci-flow: place

# Break the placed database four ways and require each to fail its check
place-check-selftest: $(FLOW_DIR)/3_5_place_dp.odb $(FLOW_DIR)/views.sh
	@. $(FLOW_DIR)/views.sh; \
	for fault in unmatched_name unconstrained_endpoint illegal_macro open_supply; do \
	  FAULT=$$fault openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/check_selftest.tcl \
	    > $(FLOW_DIR)/reports/selftest_$$fault.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/reports/selftest_$$fault.log; exit 1; }; \
	  grep "^Self-test $$fault: detected" $(FLOW_DIR)/reports/selftest_$$fault.log; \
	done

# Floorplan and scan targets, and the check's own bad-input test
OPENROAD_PY := openroad -python -exit -threads $(NUM_CORES)

check-floorplan: $(FLOW_DIR)/2_5_power_grid.odb $(FLOW_DIR)/3_5_place_dp.odb
	$(OPENROAD_PY) scripts/check_floorplan.py -- $^ 2>&1 | grep -v '^\[WARNING ORD-0039\]'

check-floorplan-selftest: $(FLOW_DIR)/2_5_power_grid.odb $(FLOW_DIR)/3_5_place_dp.odb
	$(OPENROAD_PY) scripts/check_floorplan_selftest.py -- $^ build/ci 2>&1 | grep -v '^\[WARNING ORD-0039\]'

# List of the spare cells on the final database, for the next metal-only change
SPARE_LIST ?= runs/spare_cells.tsv

spare-list:
	$(OPENROAD_PY) scripts/spare_list.py -- $(FLOW_DIR)/final.odb $(SPARE_LIST) 2>&1 | grep -v '^\[WARNING ORD-0039\]'

.PHONY: spare-list

# Picture of the placed layout
runs/layout_placed.png: $(FLOW_DIR)/3_5_place_dp.odb scripts/plot_layout.py
	$(OPENROAD_PY) scripts/plot_layout.py -- $< $@ 900 2>&1 | grep -v '^\[WARNING ORD-0039\]'

# Picture of the final layout with the spare cells marked
layout-spares: $(FLOW_DIR)/final.odb scripts/plot_layout.py
	$(OPENROAD_PY) scripts/plot_layout.py -- $< runs/layout_1_2_3.png 900 --mark '^spare_' 2>&1 \
	  | grep -v '^\[WARNING ORD-0039\]'

.PHONY: layout-spares

# Idle to full-load power ratio from the workload's two windows
power-ratio:
	python3 scripts/power_ratio.py --odb $(FLOW_DIR)/3_5_place_dp.odb

power-ratio-final:
	python3 scripts/power_ratio.py --odb $(FLOW_DIR)/final.odb --spef $(FLOW_DIR)/final.spef \
	  --propagated-clocks --work build/power_final

# Power of the final netlist by clock tree and cell kind, from power-ratio-final's two windows
power-breakdown:
	python3 scripts/power_breakdown.py --odb $(FLOW_DIR)/final.odb --spef $(FLOW_DIR)/final.spef \
	  --work build/power_final

power-breakdown-selftest:
	python3 scripts/power_breakdown.py --selftest

power-ratio-synth:
	python3 scripts/power_ratio.py

power-ratio-selftest:
	python3 scripts/power_ratio.py --selftest

.PHONY: power-ratio power-ratio-final power-ratio-synth power-ratio-selftest power-breakdown power-breakdown-selftest

# Scan shift, unknown outputs and clock tree, each with its bad-input test
# The databases are not prerequisites, so these targets never start a flow stage.
OWN_CHECKS := build/own_checks
OWN_TIMEOUT ?= 1800
SCAN_ODB ?= $(or $(wildcard $(FLOW_DIR)/final.odb),$(FLOW_DIR)/3_5_place_dp.odb)
SCAN_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.tsv
CLOCK_TREE_ODB ?= $(or $(wildcard $(FLOW_DIR)/final.odb),$(FLOW_DIR)/4_1_cts.odb)
CLOCK_PARASITICS ?= placement

scan-shift:
	python3 scripts/scan_shift.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) --work $(OWN_CHECKS)/scan \
	  --timeout $(OWN_TIMEOUT)

scan-shift-selftest:
	python3 scripts/scan_shift.py --selftest --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) \
	  --work $(OWN_CHECKS)/scan_selftest --timeout $(OWN_TIMEOUT)

xcheck:
	python3 scripts/xcheck.py --rtl-dir $(RTL_DIR) --work $(OWN_CHECKS)/xcheck

xcheck-selftest:
	python3 scripts/xcheck.py --selftest --rtl-dir $(RTL_DIR) --work $(OWN_CHECKS)/xcheck_selftest

# Receive clock stops in event order with Icarus, and the check's bad-input test
front-end-order:
	python3 scripts/front_end_order.py --rtl-dir $(RTL_DIR) --work $(OWN_CHECKS)/front_end_order

front-end-order-selftest:
	python3 scripts/front_end_order.py --selftest --rtl-dir $(RTL_DIR) --work $(OWN_CHECKS)/front_end_order_selftest

clock-tree-report: $(FLOW_DIR)/views.sh
	@mkdir -p $(OWN_CHECKS)/clock_tree
	@. $(FLOW_DIR)/views.sh; \
	export CLOCK_TREE_ODB=$(CLOCK_TREE_ODB) CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
	  CLOCK_REPORT_DIR=$(OWN_CHECKS)/clock_tree; \
	status=0; \
	timeout $(OWN_TIMEOUT) openroad -no_init -no_splash -exit -threads 2 scripts/clock_tree_report.tcl 2>&1 \
	  | tee $(OWN_CHECKS)/clock_tree/report.log || status=$$?; \
	if [ $$status -eq 124 ]; then echo "clock tree: FAIL, no result after $(OWN_TIMEOUT) s"; fi; \
	exit $$status

clock-tree-selftest: $(FLOW_DIR)/views.sh
	@. $(FLOW_DIR)/views.sh; \
	openroad -python -exit -threads 2 scripts/clock_tree_selftest.py -- $(CLOCK_TREE_ODB) \
	  $(OWN_CHECKS)/clock_tree_selftest 2>&1 | grep -v '^\[WARNING ORD-0039\]'

# Hold cells into clk_cfg at the fast corner alone, and no delay cell on s_axil_phase at the slow corner,
# on the final database with its extraction
HOLD_ODB ?= $(FLOW_DIR)/final.odb
HOLD_SPEF ?= $(FLOW_DIR)/final.spef

hold-cells: $(FLOW_DIR)/views.sh
	@mkdir -p $(OWN_CHECKS)/hold_cells
	@. $(FLOW_DIR)/views.sh; \
	status=0; \
	for corner in fast slow; do \
	  HOLD_ODB=$(HOLD_ODB) HOLD_SPEF=$(HOLD_SPEF) HOLD_CORNER=$$corner \
	    HOLD_REPORT=$(OWN_CHECKS)/hold_cells/$$corner.txt \
	    timeout $(OWN_TIMEOUT) openroad -no_init -no_splash -exit -threads 1 scripts/hold_cells.tcl \
	    > $(OWN_CHECKS)/hold_cells/$$corner.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h -e '^hold cells' -e '^HOLD_CELLS' -e '^S_AXIL_PHASE' -e '^  ' $(OWN_CHECKS)/hold_cells/fast.log \
	  $(OWN_CHECKS)/hold_cells/slow.log; \
	for corner in fast slow; do \
	  grep -q '^hold cells: PASS' $(OWN_CHECKS)/hold_cells/$$corner.log || \
	    { echo "hold cells: FAIL, no PASS line in the $$corner session"; status=1; }; \
	done; \
	exit $$status

# Two delay cells named as hold cells before the clk_cfg register with the most hold slack must fail the fast
# session, and a delay cell before the s_axil_phase port the slow one
hold-cells-selftest: $(FLOW_DIR)/views.sh
	@mkdir -p $(OWN_CHECKS)/hold_cells_selftest
	@. $(FLOW_DIR)/views.sh; \
	dir=$(OWN_CHECKS)/hold_cells_selftest; \
	HOLD_ODB=$(HOLD_ODB) HOLD_SPEF=$(HOLD_SPEF) HOLD_CORNER=fast HOLD_REPORT=$$dir/bad.txt HOLD_SELFTEST=1 \
	  openroad -no_init -no_splash -exit -threads 1 scripts/hold_cells.tcl > $$dir/make_bad.log 2>&1 \
	  || { echo "hold cells self-test: FAIL, the bad database was not written"; tail -3 $$dir/make_bad.log; exit 1; }; \
	grep '^Self-test' $$dir/make_bad.log; \
	status=0; \
	for corner in fast slow; do \
	  if HOLD_ODB=$$dir/bad_selftest.odb HOLD_SPEF=$(HOLD_SPEF) HOLD_CORNER=$$corner HOLD_REPORT=$$dir/check_$$corner.txt \
	    openroad -no_init -no_splash -exit -threads 1 scripts/hold_cells.tcl > $$dir/check_$$corner.log 2>&1; then \
	    echo "hold cells self-test: FAIL, the $$corner session passed the bad database"; status=1; \
	  elif grep -q -e '^hold cell hold99999[89] ' -e "^hold cells: FAIL, delay cells on s_axil_phase's data path: selftest_delay" \
	    $$dir/check_$$corner.log; then \
	    echo "hold cells self-test: PASS, the $$corner session failed on the added cell"; \
	    grep -e '^hold cell hold99999[89] ' -e '^hold cells: FAIL' $$dir/check_$$corner.log; \
	  else \
	    echo "hold cells self-test: FAIL, the $$corner session failed without naming the added cell"; \
	    tail -3 $$dir/check_$$corner.log; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: hold-cells hold-cells-selftest

own-checks: scan-shift xcheck front-end-order clock-tree-report

own-checks-selftest: scan-shift-selftest xcheck-selftest front-end-order-selftest clock-tree-selftest

.PHONY: scan-shift scan-shift-selftest xcheck xcheck-selftest front-end-order front-end-order-selftest \
  clock-tree-report clock-tree-selftest own-checks own-checks-selftest

# Stop/restart test on the RTL and on the final netlist, and the check's bad-input test
# final.v is not a prerequisite, so these targets never start a flow stage.
STOP_RESTART_WORK ?= build/stop_restart
STOP_RESTART_TIMEOUT ?= 3600

stop-restart:
	python3 scripts/stop_restart.py --netlist $(FLOW_DIR)/final.v --work $(STOP_RESTART_WORK) \
	  --timeout $(STOP_RESTART_TIMEOUT)

stop-restart-selftest:
	python3 scripts/stop_restart.py --selftest --work $(STOP_RESTART_WORK)/selftest \
	  --timeout $(STOP_RESTART_TIMEOUT)

.PHONY: stop-restart stop-restart-selftest

# Hand-off views of the routed block, and the read-back's bad-input test
# The flow's files are checked, not made, so these targets never start a flow stage.
VIEWS_DIR ?= build/views
VIEWS_INPUTS := $(addprefix $(FLOW_DIR)/,final.odb final.gds views.sh stream.sh)
VIEWS_REPORT := $(VIEWS_DIR)/views_report.txt
VIEWS_ENV = . $(FLOW_DIR)/views.sh; . $(FLOW_DIR)/stream.sh; export VIEWS_DIR=$(VIEWS_DIR) VIEWS_REPORT=$(1);
VIEWS_OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
VIEWS_OPENROAD_PY := openroad -python -no_init -no_splash -exit -threads 1
VIEWS_STA := sta -no_init -no_splash -exit -threads $(NUM_CORES)
VIEWS_QUIET := { grep -v '^\[INFO\|^\[WARNING ORD-2011\]' || true; }

views:
	@for file in $(VIEWS_INPUTS); do \
	  [ -f $$file ] || { echo "views: $$file is missing, run the flow up to it first"; exit 1; }; \
	done
	@[ -n "$(PYTHON_EXE)" ] || { echo "views: PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	@for tool in openroad sta $(PYTHON_EXE); do \
	  command -v $$tool > /dev/null || { echo "views: $$tool is not on the path"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	@rm -f $(VIEWS_DIR)/naos_ppe* $(VIEWS_REPORT) $(VIEWS_DIR)/logs/* $(VIEWS_DIR)/work/*
	@date +%s > $(VIEWS_DIR)/work/start
	@echo "Naos-PPE hand-off views of $(FLOW_DIR)/final.odb, $$(date -u '+%Y-%m-%d %H:%M UTC')" > $(VIEWS_REPORT)
	@echo "=== views: GDS"
	@cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/naos_ppe.gds
	@original=$$(sha256sum < $(FLOW_DIR)/final.gds | cut -d ' ' -f 1); \
	copy=$$(sha256sum < $(VIEWS_DIR)/naos_ppe.gds | cut -d ' ' -f 1); \
	if [ "$$original" != "$$copy" ]; then \
	  echo "FAIL: the GDS copy differs from $(FLOW_DIR)/final.gds" | tee -a $(VIEWS_REPORT); exit 1; \
	fi; \
	echo "GDS naos_ppe.gds: copy of $(FLOW_DIR)/final.gds, $$(stat -c %s $(VIEWS_DIR)/naos_ppe.gds) bytes," \
	  "sha256 $$copy" | tee -a $(VIEWS_REPORT)
	@echo "=== views: abstract, netlists and parasitics"
	@$(call VIEWS_ENV,$(VIEWS_REPORT)) $(VIEWS_OPENROAD) scripts/views/write_views.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/logs/write_views.log | $(VIEWS_QUIET)
	@echo "=== views: antenna values of the abstract's signal pins"
	@$(call VIEWS_ENV,$(VIEWS_REPORT)) $(VIEWS_OPENROAD_PY) scripts/views/lef_antenna.py 2>&1 \
	  | tee $(VIEWS_DIR)/logs/lef_antenna.log | $(VIEWS_QUIET)
	@echo "=== views: func and shift constraints, side by side on one thread each"
	@for mode in func shift; do \
	  ( $(call VIEWS_ENV,$(VIEWS_REPORT)) VIEWS_MODE=$$mode \
	    openroad -no_init -no_splash -exit -threads 1 scripts/views/write_sdc.tcl \
	    > $(VIEWS_DIR)/logs/write_sdc_$$mode.log 2>&1 ) & \
	done; \
	status=0; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(VIEWS_DIR)/logs/write_sdc_func.log $(VIEWS_DIR)/logs/write_sdc_shift.log | $(VIEWS_QUIET); \
	exit $$status
	@for corner in slow fast; do \
	  echo "=== views: $$corner timing model"; \
	  $(call VIEWS_ENV,$(VIEWS_REPORT)) VIEWS_CORNER=$$corner \
	    $(VIEWS_OPENROAD) scripts/views/write_model.tcl 2>&1 \
	    | tee $(VIEWS_DIR)/logs/write_model_$$corner.log | $(VIEWS_QUIET); \
	done
	@echo "=== views: read back"
	@$(PYTHON_EXE) scripts/views/read_gds.py $(VIEWS_DIR)/naos_ppe.gds $(VIEWS_DIR)/naos_ppe.lef \
	  $(VIEWS_REPORT) 2>&1 | tee $(VIEWS_DIR)/logs/read_gds.log
	@$(call VIEWS_ENV,$(VIEWS_REPORT)) $(VIEWS_OPENROAD) scripts/views/read_physical.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/logs/read_physical.log | $(VIEWS_QUIET)
	@$(call VIEWS_ENV,$(VIEWS_REPORT)) $(VIEWS_OPENROAD_PY) scripts/views/read_antenna.py 2>&1 \
	  | tee $(VIEWS_DIR)/logs/read_antenna.log | $(VIEWS_QUIET)
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    $(call VIEWS_ENV,$(VIEWS_REPORT)) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
	      $(VIEWS_STA) scripts/views/read_timing.tcl 2>&1 | tee $(VIEWS_DIR)/logs/read_timing_$${mode}_$$corner.log; \
	  done; \
	done
	@for section in '^GDS naos_ppe.gds: copy' '^GDS naos_ppe.gds: top' '^SPEF slow' '^SPEF fast' '^SDC func' \
	  '^SDC shift' '^Power netlist' '^Abstract' '^Antenna values' '^Antenna read-back' \
	  '^Liberty naos_ppe_slow' '^Liberty naos_ppe_fast' \
	  '^Timing func slow' '^Timing func fast' '^Timing shift slow' '^Timing shift fast'; do \
	  grep -q "$$section" $(VIEWS_REPORT) || { echo "FAIL: the report has no line '$$section'"; exit 1; }; \
	done
	@echo "Views written in $$(( $$(date +%s) - $$(cat $(VIEWS_DIR)/work/start) )) s" | tee -a $(VIEWS_REPORT)
	@echo "=== views: $(VIEWS_REPORT)"
	@cat $(VIEWS_REPORT)

# Read back a truncated abstract, an abstract without one pin, a netlist with a renamed port, a SPEF
# without one net and two SDC files that do not stand alone, and require each to fail
VIEWS_FAULTS := $(VIEWS_DIR)/selftest
VIEWS_PHYSICAL := scripts/views/read_physical.tcl
VIEWS_TIMING := scripts/views/read_timing.tcl

views-selftest:
	@for file in naos_ppe.lef naos_ppe.v naos_ppe_slow.spef naos_ppe_func.sdc; do \
	  [ -f $(VIEWS_DIR)/$$file ] || { echo "views-selftest: $(VIEWS_DIR)/$$file is missing, make views first"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_FAULTS)
	@lef=$(VIEWS_DIR)/naos_ppe.lef; head -c $$(( $$(stat -c %s $$lef) / 2 )) $$lef > $(VIEWS_FAULTS)/truncated.lef
	@sed '/^  PIN scan_en$$/,/^  END scan_en$$/d' $(VIEWS_DIR)/naos_ppe.lef > $(VIEWS_FAULTS)/missing_pin.lef
	@grep -v '^    ANTENNA' $(VIEWS_DIR)/naos_ppe.lef > $(VIEWS_FAULTS)/no_antenna.lef
	@sed 's/\bscan_en\b/scan_enable/g' $(VIEWS_DIR)/naos_ppe.v > $(VIEWS_FAULTS)/renamed_port.v
	@awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	  $(VIEWS_DIR)/naos_ppe_slow.spef > $(VIEWS_FAULTS)/missing_net.spef
	@{ cat $(VIEWS_DIR)/naos_ppe_func.sdc; echo 'source /opt/signoff/sdc.tcl'; } > $(VIEWS_FAULTS)/sourcing.sdc
	@{ cat $(VIEWS_DIR)/naos_ppe_func.sdc; echo 'set_load $$scan_load [get_ports {scan_out[0]}]'; } \
	  > $(VIEWS_FAULTS)/variable.sdc
	@for fault in truncated_lef missing_pin no_antenna renamed_port missing_net sourcing_sdc variable_sdc; do \
	  case $$fault in \
	    truncated_lef) setting=VIEWS_LEF=$(VIEWS_FAULTS)/truncated.lef; read="$(VIEWS_OPENROAD) $(VIEWS_PHYSICAL)";; \
	    missing_pin) setting=VIEWS_LEF=$(VIEWS_FAULTS)/missing_pin.lef; read="$(VIEWS_OPENROAD) $(VIEWS_PHYSICAL)";; \
	    no_antenna) setting=VIEWS_LEF=$(VIEWS_FAULTS)/no_antenna.lef; read="$(VIEWS_OPENROAD_PY) scripts/views/read_antenna.py";; \
	    renamed_port) setting=VIEWS_NETLIST=$(VIEWS_FAULTS)/renamed_port.v; read="$(VIEWS_STA) $(VIEWS_TIMING)";; \
	    missing_net) setting=VIEWS_SPEF=$(VIEWS_FAULTS)/missing_net.spef; read="$(VIEWS_STA) $(VIEWS_TIMING)";; \
	    sourcing_sdc) setting=VIEWS_SDC=$(VIEWS_FAULTS)/sourcing.sdc; read="$(VIEWS_STA) $(VIEWS_TIMING)";; \
	    variable_sdc) setting=VIEWS_SDC=$(VIEWS_FAULTS)/variable.sdc; read="$(VIEWS_STA) $(VIEWS_TIMING)";; \
	  esac; \
	  log=$(VIEWS_FAULTS)/$$fault.log; \
	  status=0; \
	  ( $(call VIEWS_ENV,$(VIEWS_FAULTS)/$$fault.txt) export $$setting VIEWS_MODE=func VIEWS_CORNER=slow; \
	    $$read ) > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL: ' $$log; then \
	    echo "views self-test $$fault: detected, $$(grep -m 1 '^FAIL: ' $$log)"; \
	  else \
	    echo "views self-test $$fault: NOT detected (exit status $$status), see $$log"; exit 1; \
	  fi; \
	done

.PHONY: views views-selftest

# Bad-input tests of the refusal run, each in a scratch copy of rtl/ and tb/
# Each patch in tests/refusal named *_edge counts a refusal and a drop at one edge, and must trip the
# port_rx assertion during the run's sweep. The port_rx of release 1.0 must fail the run.
REFUSAL_SELFTEST := build/refusal_selftest
SELFTEST_JOBS ?= 4

refusal-assert-selftest:
	@for patch in $(sort $(wildcard tests/refusal/*_edge.patch)); do \
	  python3 scripts/refusal_selftest.py --expect assertion --jobs $(SELFTEST_JOBS) \
	    --work $(REFUSAL_SELFTEST)/$$(basename $$patch .patch) $$patch || exit 1; \
	done

refusal-run-selftest:
	python3 scripts/refusal_selftest.py --expect failure --jobs $(SELFTEST_JOBS) \
	  --work $(REFUSAL_SELFTEST)/rtl_1_0 tests/refusal/port_rx_1_0.patch

.PHONY: refusal-assert-selftest refusal-run-selftest

# Landing checks
ci:
	bash scripts/ci.sh

.PHONY: check-floorplan check-floorplan-selftest ci

clean-flow:
	rm -rf $(FLOW_DIR) $(ORFS_WORK)/*/ihp-sg13g2/naos_ppe/$(VARIANT)
