# Zouerat-PSS implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
BUILD := build
export FLOW_HOME THREADS
export BUILD_DIR := $(BUILD)

YOSYS := yosys -q
OPENROAD := openroad -threads $(THREADS) -exit -no_init
RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))
FUNC_SDC := constraints/func.sdc constraints/common.sdc
SETUP := flow/setup.tcl

.PHONY: all ci layout-image unit-image wire-correlation clock-report check-vt synth scan floorplan pdn place-global place image ci-flow check-floorplan early cts test-hold groute route eco gds signoff model four-state restore-rate reset-paths scan-shift clean FORCE
.DELETE_ON_ERROR:

all: place

# Checks of every landing
ci:
	scripts/ci.sh

# Content hashes
# A stage reruns when the content of its inputs changes, not their dates.
# Each hash is refreshed only when it differs, and its file date then drives make.
$(BUILD)/hash/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(HASH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(BUILD)/hash/synth: HASH_INPUTS = $(RTL) flow/synth.tcl
$(BUILD)/synth.v: $(BUILD)/hash/synth
	$(YOSYS) -c flow/synth.tcl -l $(BUILD)/synth.log
	@grep -E "cells$$|DFF|SDF|Chip area" $(BUILD)/synth.stat
synth: $(BUILD)/synth.v

# Scan replacement and chains
$(BUILD)/hash/scan: HASH_INPUTS = $(BUILD)/synth.v flow/scan.tcl $(SETUP)
$(BUILD)/hash/scan: | $(BUILD)/synth.v
$(BUILD)/scan.odb: $(BUILD)/hash/scan
	$(OPENROAD) flow/scan.tcl > $(BUILD)/scan.log
	@cat $(BUILD)/scan.rpt | head -8
scan: $(BUILD)/scan.odb

# Floorplan
$(BUILD)/hash/floorplan: HASH_INPUTS = $(BUILD)/scan.odb flow/floorplan.tcl $(SETUP)
$(BUILD)/hash/floorplan: | $(BUILD)/scan.odb
$(BUILD)/floorplan.odb: $(BUILD)/hash/floorplan
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan.log
floorplan: $(BUILD)/floorplan.odb

# Power grid
$(BUILD)/hash/pdn: HASH_INPUTS = $(BUILD)/floorplan.odb flow/pdn.tcl $(SETUP)
$(BUILD)/hash/pdn: | $(BUILD)/floorplan.odb
$(BUILD)/pdn.odb: $(BUILD)/hash/pdn
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/pdn.log
pdn: $(BUILD)/pdn.odb

# Global placement
$(BUILD)/hash/place_global: HASH_INPUTS = $(BUILD)/pdn.odb flow/place.tcl flow/stitch.tcl $(SETUP) $(FUNC_SDC)
$(BUILD)/hash/place_global: | $(BUILD)/pdn.odb
$(BUILD)/place_global.odb: $(BUILD)/hash/place_global
	PLACE_STEP=global $(OPENROAD) flow/place.tcl > $(BUILD)/place_global.log
place-global: $(BUILD)/place_global.odb

# Repair and detailed placement
$(BUILD)/hash/place: HASH_INPUTS = $(BUILD)/place_global.odb flow/place.tcl $(SETUP) $(FUNC_SDC)
$(BUILD)/hash/place: | $(BUILD)/place_global.odb
$(BUILD)/place.odb: $(BUILD)/hash/place
	PLACE_STEP=detail $(OPENROAD) flow/place.tcl > $(BUILD)/place.log
place: $(BUILD)/place.odb

# Placement picture
$(BUILD)/place.png: $(BUILD)/place.odb flow/image.py
	klayout -zz -rd in_def=$(BUILD)/place.def -rd png=$@ -r flow/image.py
image: $(BUILD)/place.png

# Clock tree
$(BUILD)/hash/cts: HASH_INPUTS = $(BUILD)/place.odb flow/cts.tcl flow/cts_structure.tcl $(SETUP) $(FUNC_SDC)
$(BUILD)/hash/cts: | $(BUILD)/place.odb
$(BUILD)/cts.odb: $(BUILD)/hash/cts
	$(OPENROAD) flow/cts.tcl > $(BUILD)/cts.log
cts: $(BUILD)/cts.odb

# Hold in the test modes
# Shift is repaired one corner a session, FF first. With both corners loaded
# OpenSTA gives the group clocks the slow latency at the fast corner too.
$(BUILD)/hash/hold_shift: HASH_INPUTS = $(BUILD)/cts.odb flow/test_hold.tcl $(SETUP) $(SDC)
$(BUILD)/hash/hold_shift: | $(BUILD)/cts.odb
$(BUILD)/hold_shift.odb: $(BUILD)/hash/hold_shift
	HOLD_MODE=shift HOLD_CORNER=FF $(OPENROAD) flow/test_hold.tcl > $(BUILD)/hold_shift_ff.log
	HOLD_MODE=shift HOLD_CORNER=SS $(OPENROAD) flow/test_hold.tcl > $(BUILD)/hold_shift.log
$(BUILD)/hash/hold_capture: HASH_INPUTS = $(BUILD)/hold_shift.odb flow/test_hold.tcl $(SETUP) $(SDC)
$(BUILD)/hash/hold_capture: | $(BUILD)/hold_shift.odb
$(BUILD)/hold_capture.odb: $(BUILD)/hash/hold_capture
	HOLD_MODE=capture $(OPENROAD) flow/test_hold.tcl > $(BUILD)/hold_capture.log
test-hold: $(BUILD)/hold_capture.odb

# Global route
$(BUILD)/hash/groute: HASH_INPUTS = $(BUILD)/hold_capture.odb flow/global_route.tcl $(SETUP) $(FUNC_SDC)
$(BUILD)/hash/groute: | $(BUILD)/hold_capture.odb
$(BUILD)/groute.odb: $(BUILD)/hash/groute
	$(OPENROAD) flow/global_route.tcl > $(BUILD)/groute.log
groute: $(BUILD)/groute.odb

# Detailed route
$(BUILD)/hash/route: HASH_INPUTS = $(BUILD)/groute.odb flow/route.tcl $(SETUP) $(FUNC_SDC)
$(BUILD)/hash/route: | $(BUILD)/groute.odb
$(BUILD)/route.odb: $(BUILD)/hash/route
	$(OPENROAD) flow/route.tcl > $(BUILD)/route.log
route: $(BUILD)/route.odb

# Timing ECO on extracted parasitics: func repair, hold in shift, every net
# routed again, and a last hold repair on the rerouted database
ECO_PROCS := flow/eco_cells.tcl flow/extract.tcl flow/eco_clock.tcl flow/cts_structure.tcl
$(BUILD)/hash/eco_func: HASH_INPUTS = $(BUILD)/route.odb flow/eco.tcl $(ECO_PROCS) $(SETUP) $(FUNC_SDC)
$(BUILD)/hash/eco_func: | $(BUILD)/route.odb
$(BUILD)/eco_func.odb: $(BUILD)/hash/eco_func
	$(OPENROAD) flow/eco.tcl > $(BUILD)/eco.log
$(BUILD)/hash/eco_hold_ff: HASH_INPUTS = $(BUILD)/eco_func.odb flow/eco_hold.tcl $(ECO_PROCS) $(SETUP) $(SDC)
$(BUILD)/hash/eco_hold_ff: | $(BUILD)/eco_func.odb
$(BUILD)/eco_hold_ff.odb: $(BUILD)/hash/eco_hold_ff
	ECO_HOLD_CORNER=FF $(OPENROAD) flow/eco_hold.tcl > $(BUILD)/eco_hold_ff.log
$(BUILD)/hash/eco_hold: HASH_INPUTS = $(BUILD)/eco_hold_ff.odb flow/eco_hold.tcl $(ECO_PROCS) $(SETUP) $(SDC)
$(BUILD)/hash/eco_hold: | $(BUILD)/eco_hold_ff.odb
$(BUILD)/eco_hold.odb: $(BUILD)/hash/eco_hold
	ECO_HOLD_CORNER=SS $(OPENROAD) flow/eco_hold.tcl > $(BUILD)/eco_hold.log
$(BUILD)/hash/eco: HASH_INPUTS = $(BUILD)/eco_hold.odb $(BUILD)/route.odb flow/eco_route.tcl $(ECO_PROCS) $(SETUP) $(FUNC_SDC)
$(BUILD)/hash/eco: | $(BUILD)/eco_hold.odb
$(BUILD)/eco.odb: $(BUILD)/hash/eco
	$(OPENROAD) flow/eco_route.tcl > $(BUILD)/eco_route.log
# Last repairs: late region nodes and early clock branches at SS, capture and shift hold at FF, then func with the routing of the last four
$(BUILD)/hash/eco_last_tree: HASH_INPUTS = $(BUILD)/eco.odb $(BUILD)/eco.spef flow/eco_last.tcl $(ECO_PROCS) $(SETUP) $(FUNC_SDC)
$(BUILD)/hash/eco_last_tree: | $(BUILD)/eco.odb
$(BUILD)/eco_last_tree.odb: $(BUILD)/hash/eco_last_tree
	ECO_LAST_MODE=tree $(OPENROAD) flow/eco_last.tcl > $(BUILD)/eco_last_tree.log
$(BUILD)/hash/eco_last_clock: HASH_INPUTS = $(BUILD)/eco_last_tree.odb $(BUILD)/eco_last_tree.spef flow/eco_last.tcl $(ECO_PROCS) $(SETUP) $(FUNC_SDC)
$(BUILD)/hash/eco_last_clock: | $(BUILD)/eco_last_tree.odb
$(BUILD)/eco_last_clock.odb: $(BUILD)/hash/eco_last_clock
	ECO_LAST_MODE=clock $(OPENROAD) flow/eco_last.tcl > $(BUILD)/eco_last_clock.log
$(BUILD)/hash/eco_last_capture: HASH_INPUTS = $(BUILD)/eco_last_clock.odb $(BUILD)/eco_last_tree.spef flow/eco_last.tcl $(ECO_PROCS) $(SETUP) $(SDC)
$(BUILD)/hash/eco_last_capture: | $(BUILD)/eco_last_clock.odb
$(BUILD)/eco_last_capture.odb: $(BUILD)/hash/eco_last_capture
	ECO_LAST_MODE=capture $(OPENROAD) flow/eco_last.tcl > $(BUILD)/eco_last_capture.log
$(BUILD)/hash/eco_last_shift: HASH_INPUTS = $(BUILD)/eco_last_capture.odb $(BUILD)/eco_last_tree.spef flow/eco_last.tcl $(ECO_PROCS) $(SETUP) $(SDC)
$(BUILD)/hash/eco_last_shift: | $(BUILD)/eco_last_capture.odb
$(BUILD)/eco_last_shift.odb: $(BUILD)/hash/eco_last_shift
	ECO_LAST_MODE=shift $(OPENROAD) flow/eco_last.tcl > $(BUILD)/eco_last_shift.log
$(BUILD)/hash/eco_last: HASH_INPUTS = $(BUILD)/eco_last_shift.odb $(BUILD)/eco_last_clock.nets $(BUILD)/eco_last_capture.nets $(BUILD)/eco_last_shift.nets $(BUILD)/eco_last_tree.drc.rpt $(BUILD)/eco_last_tree.spef flow/eco_last.tcl $(ECO_PROCS) $(SETUP) $(FUNC_SDC)
$(BUILD)/hash/eco_last: | $(BUILD)/eco_last_shift.odb
$(BUILD)/eco_last.odb: $(BUILD)/hash/eco_last
	ECO_LAST_MODE=func $(OPENROAD) flow/eco_last.tcl > $(BUILD)/eco_last.log
$(BUILD)/hash/eco_last_route1: HASH_INPUTS = $(BUILD)/eco_last.odb $(BUILD)/eco_last.drc.rpt flow/eco_last_route.tcl $(ECO_PROCS) $(SETUP) $(FUNC_SDC)
$(BUILD)/hash/eco_last_route1: | $(BUILD)/eco_last.odb
$(BUILD)/eco_last_route1.odb: $(BUILD)/hash/eco_last_route1
	ECO_ROUTE_ROUND=1 $(OPENROAD) flow/eco_last_route.tcl > $(BUILD)/eco_last_route1.log
$(BUILD)/hash/eco_last_route2: HASH_INPUTS = $(BUILD)/eco_last_route1.odb $(BUILD)/eco_last_route1.drc.rpt flow/eco_last_route.tcl $(ECO_PROCS) $(SETUP) $(FUNC_SDC)
$(BUILD)/hash/eco_last_route2: | $(BUILD)/eco_last_route1.odb
$(BUILD)/eco_last_route2.odb: $(BUILD)/hash/eco_last_route2
	ECO_ROUTE_ROUND=2 $(OPENROAD) flow/eco_last_route.tcl > $(BUILD)/eco_last_route2.log
eco: $(BUILD)/eco_last_route2.odb

# Fill and GDS
$(BUILD)/hash/finish: HASH_INPUTS = $(BUILD)/eco_last_route2.odb flow/finish.tcl flow/extract.tcl $(SETUP)
$(BUILD)/hash/finish: | $(BUILD)/eco_last_route2.odb
$(BUILD)/finish.odb: $(BUILD)/hash/finish
	$(OPENROAD) flow/finish.tcl > $(BUILD)/finish.log
# The fakeram macros have no layout, so their cells stay empty in the GDS.
$(BUILD)/zouerat_pss.gds: $(BUILD)/finish.odb
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=zouerat_pss -rd in_def=$(BUILD)/finish.def \
	  -rd in_files="$(wildcard $(FLOW_HOME)/platforms/asap7/gds/*.gds)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/gds.log
gds: $(BUILD)/zouerat_pss.gds

# Routed layout picture, M1 to M7
$(BUILD)/layout.png: $(BUILD)/zouerat_pss.gds flow/layout_image.py
	klayout -zz -rd gds=$< -rd png=$@ -r flow/layout_image.py
layout-image: $(BUILD)/layout.png

# Wire estimate against extraction on the finished database. The four figures
# are flow/setup.tcl's set_wire_rc values, in fF/um and ohm/um.
wire-correlation: $(BUILD)/finish.odb
	$(OPENROAD) scripts/wire_correlation.tcl > $(BUILD)/wire_correlation.log
	python3 scripts/wire_correlation.py $(BUILD)/correlation $(BUILD)/finish.spef 0.22 35 0.196 23

# Placement picture by RTL unit, for the README
$(BUILD)/layout_units.png: $(BUILD)/finish.odb flow/unit_image.py
	$(PYTHON) flow/unit_image.py $(BUILD)/finish.def $@
unit-image: $(BUILD)/layout_units.png

# Hand-off views and the whole sign-off
signoff: $(BUILD)/zouerat_pss.gds views chains
	scripts/signoff.sh

# Checks for every landing
check-floorplan: $(BUILD)/place_global.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Insertion delay, skew and shift-group spacing after the clock tree
clock-report: $(BUILD)/cts.odb
	CLOCK_DB=$(BUILD)/cts.odb $(OPENROAD) scripts/clock_report.tcl

# Share of SLVT cells after setup repair
check-vt: $(BUILD)/place.odb
	VT_DB=$(BUILD)/place.odb $(OPENROAD) scripts/vt_share.tcl

early: $(BUILD)/place_global.odb
	signoff run signoff/zouerat_pss.toml --early $(BUILD)/place_global.odb

ci-flow: place-global check-floorplan early

# Unknown values after reset, in Icarus
four-state:
	scripts/four_state.sh

# Restore rate at write tracker sizes the signoff bench cannot set, 57 to 64
# unless RESTORE_RATE_SIZES lists others
restore-rate:
	scripts/restore_rate.sh $(BUILD)/restore_rate $(RESTORE_RATE_SIZES)

# Paths from the asynchronously asserted resets, in yosys on the RTL
reset-paths:
	scripts/check_reset_paths.py

# Shift and capture through the stitched chains, in Icarus
# It takes the database as it is, so run `make place` first after a flow change.
scan-shift:
	scripts/scan_shift.sh $(BUILD)/place.odb

# Protocol models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/hash $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/*.log $(BUILD)/*.rpt $(BUILD)/*.stat \
	  $(BUILD)/*.constr $(BUILD)/*.def $(BUILD)/*.gds $(BUILD)/*.png $(BUILD)/views $(BUILD)/ir

# Scan chain and shift group definitions, kept with the sources
CHAINS := doc/handoff/zouerat_pss.scan
$(BUILD)/hash/chains: HASH_INPUTS = $(BUILD)/finish.odb scripts/write_chains.tcl
$(BUILD)/hash/chains: | $(BUILD)/finish.odb
$(CHAINS): $(BUILD)/hash/chains
	CHAIN_DB=$(BUILD)/finish.odb CHAIN_FILE=$@ $(OPENROAD) scripts/write_chains.tcl > $(BUILD)/chains.log
	@tail -3 $(BUILD)/chains.log
chains: $(CHAINS)

# Hand-off views
# Every corner gets an openroad session of its own. With several corners
# loaded, the fast model would take the slow clock-to-output.
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift capture
$(BUILD)/hash/views: HASH_INPUTS = $(BUILD)/finish.odb flow/views.tcl $(SETUP) $(SDC)
$(BUILD)/hash/views: | $(BUILD)/finish.odb
$(VIEWS)/zouerat_pss.lef $(VIEWS)/zouerat_pss.v $(VIEWS)/zouerat_pss.pg.v &: $(BUILD)/hash/views
	@mkdir -p $(VIEWS)
	VIEW=abstract $(OPENROAD) flow/views.tcl > $(VIEWS)/abstract.log
$(VIEWS)/zouerat_pss_%.lib $(VIEWS)/zouerat_pss_%.spef: $(BUILD)/hash/views
	@mkdir -p $(VIEWS)
	VIEW=$$(echo $* | tr a-z A-Z) $(OPENROAD) flow/views.tcl > $(VIEWS)/$*.log
	@grep -E "^(parasitics|worst slack)" $(VIEWS)/$*.log
# The port budgets' reference registers are chosen on the slow corner's SPEF.
$(VIEWS)/zouerat_pss_%.sdc: $(BUILD)/hash/views $(VIEWS)/zouerat_pss_ss.spef
	VIEW=$* $(OPENROAD) flow/views.tcl > $(VIEWS)/$*.log
$(VIEWS)/zouerat_pss.gds: $(BUILD)/zouerat_pss.gds
	cp $< $@
$(VIEWS)/zouerat_pss.scan: $(CHAINS)
	cp $< $@
views: $(VIEWS)/zouerat_pss.lef $(VIEWS)/zouerat_pss.v $(VIEWS)/zouerat_pss.pg.v $(VIEWS)/zouerat_pss.gds $(VIEWS)/zouerat_pss.scan \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/zouerat_pss_$(corner).lib $(VIEWS)/zouerat_pss_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/zouerat_pss_$(mode).sdc)

.PHONY: chains views

# Read-back of the hand-off views in the tools that take them
check-views: views
	VIEWS_DIR=$(VIEWS) $(OPENROAD) scripts/check_views.tcl

.PHONY: check-views

# Static IR drop at 1.25 times the save burst and in scan shift
# The peak takes each instance's save-burst power from the sign-off power
# check, so it follows a sign-off run. A map that misses its limit still gets
# its picture, and the target then fails.
IR_DB ?= $(BUILD)/finish.odb
IR_POWER ?= $(BUILD)/signoff/zouerat_pss/power/instances.tsv
IR_SPEF ?= $(wildcard $(BUILD)/views/zouerat_pss_ss.spef)
PYTHON ?= $(or $(PYTHON_EXE),python3)
ir-peak ir-shift: ir-%: $(IR_DB) scripts/ir_map.tcl scripts/ir_image.py
	rm -rf $(BUILD)/ir/$* $(BUILD)/ir_$*.png
	mkdir -p $(BUILD)/ir
	status=0; \
	IR_CASE=$* IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) IR_SPEF=$(IR_SPEF) IR_DIR=$(BUILD)/ir/$* \
	  $(OPENROAD) scripts/ir_map.tcl > $(BUILD)/ir/$*.log 2>&1 || status=$$?; \
	if [ -s $(BUILD)/ir/$*/ir_$*.rpt ]; then cat $(BUILD)/ir/$*/ir_$*.rpt; else grep "^FAIL" $(BUILD)/ir/$*.log || tail -20 $(BUILD)/ir/$*.log; fi; \
	if [ -s $(BUILD)/ir/$*/layout.txt ]; then $(PYTHON) scripts/ir_image.py $(BUILD)/ir/$* $(BUILD)/ir_$*.png; fi; \
	exit $$status
ir: ir-peak ir-shift

.PHONY: ir ir-peak ir-shift
