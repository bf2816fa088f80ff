# home_buffer: synthesis and physical flow through placement, models and testbench

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_DIR ?= build/flow
THREADS ?= 8
ROUTE_GATE ?= 1
OUTLINE ?= $(wildcard flow/outline.tcl)
export TMPDIR ?= /tmp

# Revisions
# REVISION=final builds the final revision in its own folder, from the RTL in FINAL_RTL and the base
# revision's floorplan. The final-* targets below set it.
REVISION ?= base
BASE_FLOW_DIR ?= build/flow
FINAL_FLOW_DIR ?= build/final
FINAL_RTL := $(FINAL_FLOW_DIR)/rtl

ifeq ($(REVISION),final)
FLOW_DIR := $(FINAL_FLOW_DIR)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FINAL_FLOW_DIR)/design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
$(error $(FINAL_FLOW_DIR)/design.json names no RTL, so run make final-design first)
endif
# Floorplan utilization of the final revision with the forwarding patch (run F3: 50.87%)
export UTILIZATION_TARGET := 50.9
else ifeq ($(REVISION),base)
# design.json names the RTL; before it does, the package and then the rest of rtl/
RTL_FILES := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),\
                  rtl/hb_pkg.sv $(filter-out rtl/hb_pkg.sv,$(sort $(wildcard rtl/*.sv))))
else
$(error REVISION must be base or final, not $(REVISION))
endif

export FLOW_DIR THREADS OUTLINE RTL_FILES ROUTE_GATE

OPENROAD := openroad -no_init -exit
LOGS := $(FLOW_DIR)/logs

.PHONY: all synth floorplan pdn place cts route eco patch finish views picture sizes check early ci signoff selftest model bench FORCE \
        bench-selftest formal formal-selftest final-rtl final-bench final-synth final-selftest
all: place

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
pdn: $(FLOW_DIR)/2_2_pdn.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
patch: $(FLOW_DIR)/5_4_patch.odb
finish: $(FLOW_DIR)/6_final.gds

# Content stamps
# Each stage depends on a stamp that holds the hash of its inputs and of the settings it reads. The stamp is
# rewritten only when the hash changes, so a stage reruns on a change of content and never on a new date.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@start=$$(date +%s); $(1) 2>&1 | tee $(LOGS)/$(2).log; status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s, exit $$status" >> $(FLOW_DIR)/reports/runtime.txt; exit $$status
endef

OR_COMMON := flow/libraries.tcl flow/platform.tcl

$(FLOW_DIR)/synth.stamp: $(RTL_FILES) FORCE
	$(call stamp,$(RTL_FILES) $(wildcard design.json) flow/synth.tcl,$(RTL_FILES))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.stamp
	@mkdir -p $(FLOW_DIR)/reports
	$(call run_stage,yosys -c flow/synth.tcl,synth)

ifeq ($(REVISION),final)
# The final revision's floorplan is the base's: a start DEF of its die, rows, tracks, pins, keep-out and the
# places of its macros and taps, with the final netlist read into it. The stage fails unless the result
# matches the base floorplan.
$(FLOW_DIR)/start.stamp: $(BASE_FLOW_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/start_def.tcl,)

$(FLOW_DIR)/2_0_start.def: $(FLOW_DIR)/start.stamp
	$(call run_stage,env BASE_FLOW_DIR=$(BASE_FLOW_DIR) $(OPENROAD) flow/start_def.tcl,start_def)

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/2_0_start.def FORCE
	$(call stamp,$(FLOW_DIR)/1_synth.v $(FLOW_DIR)/2_0_start.def flow/floorplan_final.tcl flow/scan_swap.tcl \
	  scripts/compare_floorplan.tcl $(OR_COMMON),)

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run_stage,$(OPENROAD) flow/floorplan_final.tcl,floorplan)
	$(call run_stage,env COMPARE_BASE=$(BASE_FLOW_DIR)/2_1_floorplan.odb COMPARE_FINAL=$@ \
	  $(OPENROAD) scripts/compare_floorplan.tcl,compare_floorplan)
else
$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/scan_swap.tcl $(OR_COMMON) $(OUTLINE),$(OUTLINE))

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,floorplan)
endif

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(OR_COMMON),)

$(FLOW_DIR)/2_2_pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call run_stage,$(OPENROAD) flow/pdn.tcl,pdn)

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/2_2_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/scan_stitch.tcl constraints/func.sdc scripts/check_floorplan.tcl \
	  scripts/scan_enable_tree.tcl $(OR_COMMON),)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.stamp
	$(call run_stage,$(OPENROAD) flow/place.tcl,place)
	$(call run_stage,$(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)
	$(call run_stage,$(OPENROAD) scripts/scan_enable_tree.tcl,scan_enable_tree)

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/cts_setup.tcl flow/clock_balance.tcl flow/scan_restitch.tcl flow/hold_repair.tcl constraints/func.sdc $(OR_COMMON),)

# The tree, setup repair at the slow corner alone, and hold repair at both corners, a session each
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.stamp
	$(call run_stage,env CTS_PHASE=tree $(OPENROAD) flow/cts.tcl,cts_tree)
	$(call run_stage,$(OPENROAD) flow/cts_setup.tcl,cts_setup)
	$(call run_stage,env CTS_PHASE=hold $(OPENROAD) flow/cts.tcl,cts_hold)

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$< flow/route.tcl flow/hold_repair.tcl flow/useful_skew.tcl constraints/func.sdc $(OR_COMMON),gate $(ROUTE_GATE))

# One route stage at a time on the machine, whichever revision, under ROUTE_LOCK (make signoff builds both).
$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.stamp
	$(call run_stage,flock $(ROUTE_LOCK) $(OPENROAD) flow/route.tcl,route)

# ECO on the routed database: useful skew, electrical, setup and hold repair, and a new detailed route of the
# whole die from the guides. The input is extracted in a session of its own, because extraction drops the
# router's patches from the database it runs on. The repair session routes, so it takes the route lock. A last
# session chooses the SRAM clock branch buffers' threshold flavours on the routed result (flow/eco_flavours.tcl).
$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/5_route.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/reports/route_drc.rpt flow/eco.tcl flow/eco_judge.tcl flow/eco_flavours.tcl flow/useful_skew.tcl flow/scan_enable_hold.tcl flow/clock_balance.tcl flow/sram_clock_trim.tcl flow/port_skew.tcl flow/clock_slew.tcl constraints/func.sdc $(OR_COMMON),gate $(ROUTE_GATE))

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/eco.stamp
	$(call run_stage,env ECO_PHASE=extract $(OPENROAD) flow/eco.tcl,eco_extract)
	$(call run_stage,flock $(ROUTE_LOCK) $(OPENROAD) flow/eco.tcl,eco)
	$(call run_stage,env ECO_PHASE=flavours $(OPENROAD) flow/eco.tcl,eco_flavours)

# Patch on the ECO stage's routed result (flow/eco_patch.tcl): clock nets over the slew limit split by
# cluster, setup and hold repaired on the extracted wires, and the changed nets routed among the others' wires,
# under the route lock. Its database and SPEF go to PATCH_DIR under the ECO stage's names, so that the ECO
# stage's flavour session runs on them there, with links to the route stage's database and the input's SPEF
# that the session checks. When the patch does not stand (or has nothing to do), the ECO stage's result goes on.
# The final revision's patch routes the whole die from the guides (PATCH_ROUTE=whole, see flow/eco_patch.tcl
# and record S15), the base's only the changed nets among the old wires.
PATCH_DIR := $(FLOW_DIR)/patch
ifeq ($(REVISION),final)
PATCH_ROUTE := whole
else
PATCH_ROUTE := changed
endif
$(FLOW_DIR)/patch.stamp: $(FLOW_DIR)/5_3_eco.odb FORCE
	$(call stamp,$< $(wildcard $(FLOW_DIR)/5_3_eco_route.odb $(FLOW_DIR)/5_3_eco.spef) $(FLOW_DIR)/reports/eco_summary.rpt flow/eco_patch.tcl flow/eco.tcl flow/eco_judge.tcl flow/eco_flavours.tcl flow/clock_balance.tcl flow/sram_clock_trim.tcl flow/clock_slew.tcl constraints/func.sdc $(OR_COMMON),gate $(ROUTE_GATE) route $(PATCH_ROUTE))

$(FLOW_DIR)/5_4_patch.odb: $(FLOW_DIR)/patch.stamp
	$(call run_stage,env PATCH_DIR=$(PATCH_DIR) PATCH_ROUTE=$(PATCH_ROUTE) flock $(ROUTE_LOCK) $(OPENROAD) flow/eco_patch.tcl,patch)
	@if [ "$$(cat $(PATCH_DIR)/verdict)" = patched ]; then \
	  ln -sf $(abspath $(FLOW_DIR)/5_route.odb) $(PATCH_DIR)/5_route.odb; \
	  ln -sf $(abspath $(FLOW_DIR)/5_3_eco_input.spef) $(PATCH_DIR)/5_3_eco_input.spef; \
	  env FLOW_DIR=$(PATCH_DIR) ECO_PHASE=flavours $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/patch_flavours.log || exit 1; \
	  cp $(PATCH_DIR)/5_3_eco.odb $@; \
	else cp $(FLOW_DIR)/5_3_eco.odb $@; fi
	cp $(PATCH_DIR)/reports/eco_summary.rpt $(FLOW_DIR)/reports/patch_summary.rpt

$(FLOW_DIR)/finish.stamp: $(FLOW_DIR)/5_4_patch.odb FORCE
	$(call stamp,$< flow/finish.tcl $(OR_COMMON),)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/finish.stamp
	$(call run_stage,$(OPENROAD) flow/finish.tcl,finish)

# Hand-off views
# Built from the finished layout in FLOW_DIR, which they do not rebuild, so that the same rules serve the
# final revision (FLOW_DIR=build/final). Both revisions' block is home_buffer, so that either drops into the
# same place, and TOP stays that name; views.tcl stops if the database holds another. The Liberty and SPEF come from one session a
# corner and the SDC from one a mode. The timing model's SDC is the functional one without set_driving_cell,
# whose driver write_timing_model would count into every arc.
TOP ?= home_buffer
VIEWS_DIR ?= $(FLOW_DIR)/views
export TOP VIEWS_DIR
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)

views: $(VIEW_FILES)
	@mkdir -p $(VIEWS_DIR)/work
	$(call run_stage,sta -no_init -no_splash -exit scripts/check_views.tcl,views_check)
	@if env CHECK_FAST_LIB=$(VIEWS_DIR)/$(TOP)_slow.lib sta -no_init -no_splash -exit scripts/check_views.tcl \
	    > $(VIEWS_DIR)/work/check_tamper.log 2>&1 || \
	    ! grep -q "^FAIL .* fast clock-to-output" $(VIEWS_DIR)/work/check_tamper.log; then \
	  echo "views: check_views.tcl passed the slow model standing in for the fast one"; exit 1; fi
	@echo "views: check_views.tcl failed the slow model standing in for the fast one, as it must"

$(VIEWS_DIR)/layout.stamp: FORCE
	$(call stamp,$(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.lef $(FLOW_DIR)/6_final.v,$(TOP))

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/layout.stamp
	cp $(FLOW_DIR)/6_final.gds $@

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/layout.stamp
	cp $(FLOW_DIR)/6_final.lef $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_DIR)/layout.stamp
	cp $(FLOW_DIR)/6_final.v $@

$(VIEWS_DIR)/timing.stamp: FORCE
	$(call stamp,$(FLOW_DIR)/6_final.odb flow/views.tcl constraints/func.sdc constraints/shift.sdc,$(TOP))

$(VIEWS_DIR)/work/func_model.sdc: $(VIEWS_DIR)/timing.stamp
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/func.sdc > $@

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/work/func_model.sdc
	@mkdir -p $(FLOW_DIR)/reports
	$(call run_stage,env VIEW_CORNER=$* $(OPENROAD) flow/views.tcl,views_$*)

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef
	@mkdir -p $(FLOW_DIR)/reports
	$(call run_stage,env VIEW_MODE=$* $(OPENROAD) flow/views.tcl,views_$*)

# Floorplan picture and cell counts by unit
# Both read a finished run in FLOW_DIR and rebuild nothing of it. RUN names the run in their titles.
RUN ?= $(FLOW_DIR)
PICTURE_DB ?= $(FLOW_DIR)/6_final.odb
PICTURE_TITLE ?= $(RUN), $(notdir $(PICTURE_DB))

picture: $(FLOW_DIR)/floorplan.png

$(FLOW_DIR)/picture.stamp: FORCE
	$(call stamp,$(PICTURE_DB) scripts/floorplan_dump.tcl scripts/floorplan_picture.py,$(PICTURE_TITLE))

$(FLOW_DIR)/floorplan.png: $(FLOW_DIR)/picture.stamp
	env PICTURE_DB=$(PICTURE_DB) PICTURE_DATA=$(FLOW_DIR)/floorplan.txt $(OPENROAD) scripts/floorplan_dump.tcl
	$$PYTHON_EXE scripts/floorplan_picture.py $(FLOW_DIR)/floorplan.txt $@ --title "$(PICTURE_TITLE)"

sizes: $(FLOW_DIR)/reports/unit_sizes.txt
	@cat $<

$(FLOW_DIR)/sizes.stamp: FORCE
	$(call stamp,$(FLOW_DIR)/1_synth.v $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/6_final.v scripts/unit_sizes.py rtl/home_buffer.sv,$(RUN))

$(FLOW_DIR)/reports/unit_sizes.txt: $(FLOW_DIR)/sizes.stamp
	@mkdir -p $(@D)
	python3 scripts/unit_sizes.py --run "$(RUN)" $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/6_final.v > $@

# Final revision
# final-synth to final-finish run the base's stages in FINAL_FLOW_DIR with REVISION=final, after bringing the
# base floorplan and the final RTL up to date.
FINAL_STAGES := synth floorplan pdn place cts route eco patch finish
.PHONY: final-rtl final-design $(addprefix final-,$(FINAL_STAGES)) compare compare-selftest

$(addprefix final-,$(FINAL_STAGES)): final-%: final-design
	$(if $(filter-out synth,$*),$(MAKE) floorplan)
	$(MAKE) $* REVISION=final

# The final revision's design.json is the base's with the files of FINAL_RTL, the package first.
final-design: final-rtl
	python3 -c 'import glob, json, sys; folder, out = sys.argv[1:3]; \
	  design = json.load(open("design.json")); package = folder + "/hb_pkg.sv"; \
	  design["files"] = [package] + sorted(set(glob.glob(folder + "/*.sv")) - {package}); \
	  json.dump(design, open(out + ".new", "w"), indent=2)' $(FINAL_RTL) $(FINAL_FLOW_DIR)/design.json
	@if cmp -s $(FINAL_FLOW_DIR)/design.json.new $(FINAL_FLOW_DIR)/design.json; then rm $(FINAL_FLOW_DIR)/design.json.new; \
	else mv $(FINAL_FLOW_DIR)/design.json.new $(FINAL_FLOW_DIR)/design.json; fi

# Die, core, pins, macros, taps, keep-out and supply grid of the two revisions' placed databases
COMPARE_BASE ?= $(BASE_FLOW_DIR)/3_place.odb
COMPARE_FINAL ?= $(FINAL_FLOW_DIR)/3_place.odb
compare:
	COMPARE_BASE=$(COMPARE_BASE) COMPARE_FINAL=$(COMPARE_FINAL) $(OPENROAD) scripts/compare_floorplan.tcl

# The comparison must fail on a copy of the final database with one macro moved by a macro grid step, and
# name that macro and nothing else.
compare-selftest:
	@mkdir -p $(OWN_CHECKS)
	MOVE_DB=$(COMPARE_FINAL) MOVE_OUT=$(OWN_CHECKS)/moved_macro.odb $(OPENROAD) tests/cases/move_macro.tcl \
	  > $(OWN_CHECKS)/moved_macro.log 2>&1
	COMPARE_BASE=$(COMPARE_BASE) COMPARE_FINAL=$(OWN_CHECKS)/moved_macro.odb $(OPENROAD) scripts/compare_floorplan.tcl \
	  > $(OWN_CHECKS)/compare_tamper.log 2>&1; \
	status=$$?; macro=$$(sed -n 's/^moved: \(.*\) by .*/\1/p' $(OWN_CHECKS)/moved_macro.log); \
	if [ $$status -ne 1 ] || [ -z "$$macro" ] || [ "$$(grep -c '^FAIL' $(OWN_CHECKS)/compare_tamper.log)" -ne 1 ] || \
	   ! grep -qF "FAIL macro $$macro:" $(OWN_CHECKS)/compare_tamper.log; then \
	  echo "compare-selftest: compare_floorplan missed the moved macro (status $$status)"; exit 1; fi; \
	echo "compare-selftest: compare_floorplan caught $$macro moved, and nothing else"

# Floorplan targets on the placed database
check: $(FLOW_DIR)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Constraints and taps of the placed block against the specification's limits
early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/home_buffer.toml --early $<

# Continuous integration
# The specification's function checks with coverage (from RTL freeze on), every run of the project's bench, the
# port registers of the RTL, the proof of intg_wb_ready, then the flow through placement with its floorplan
# check, the Vt mix and size of the synthesized netlist, and sign-off's early check of constraints and taps.
# tb/run.sh runs the same runs as sign-off's bench check, with the watches that look inside the block.
ci:
	signoff run signoff/home_buffer.toml --only lock,design,bench,coverage,mutants
	tb/run.sh
	python3 scripts/check_port_registers.py
	$(MAKE) formal
	$(MAKE) place
	python3 scripts/check_cells.py $(FLOW_DIR)/1_synth.v --max-cells 73500 --macros 20
	$(MAKE) early

# Sign-off: both revisions to GDS, the whole sign-off run of each, and the project's own checks of what it
# does not measure
# The two revisions are built side by side, the final one from the base floorplan, with one route stage at a
# time (detailed routing took up to 40 GB in runs S2 and S3). Each revision then gets its sign-off run, in
# build/signoff/NAME, beside its own checks, and the two placed floorplans are compared. The full pass routes
# whatever the setup slack at global route and the violations left by detailed routing, and the route stage
# records both. Every own check runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS passes --record for a run whose figures become runs/signoff.csv, a row set per revision.
# A sign-off run takes the route lock: its routing check took about 34 GB at 4 jobs, and in run S9 the final
# revision's detailed route (38 GB) was killed out of memory beside the base's sign-off run. The base's run
# keeps fewer jobs, since it may start beside the other revision's stages before routing.
ifeq ($(REVISION),final)
OWN_CHECKS := $(FINAL_FLOW_DIR)/owncheck
SIGNOFF_CONFIG := signoff/home_buffer_final.toml
SIGNOFF_JOBS ?= 10
else
OWN_CHECKS := build/owncheck
SIGNOFF_CONFIG := signoff/home_buffer.toml
SIGNOFF_JOBS ?= 4
endif
SIGNOFF_FLAGS ?=
# A full pass routes with ROUTE_GATE=0. SIGNOFF_ROUTE_GATE=1 signs off a build whose route and ECO stages were
# made with the gate on (make route, make eco), which the stamps would otherwise rebuild: a stage that passed
# its gate gives the same result without it.
SIGNOFF_ROUTE_GATE ?= 0
ROUTE_LOCK := build/route.lock
.PHONY: signoff-revision

signoff:
	$(MAKE) floorplan
	$(MAKE) final-design
	@mkdir -p $(FINAL_FLOW_DIR)/owncheck; \
	{ $(MAKE) signoff-revision REVISION=final > $(FINAL_FLOW_DIR)/owncheck/revision.log 2>&1; \
	  echo $$? > $(FINAL_FLOW_DIR)/owncheck/revision.status; } & final_pid=$$!; \
	failed=0; \
	$(MAKE) signoff-revision || { echo "FAILED: the base revision"; failed=1; }; \
	wait $$final_pid; echo "== the final revision"; cat $(FINAL_FLOW_DIR)/owncheck/revision.log; \
	if [ "$$(cat $(FINAL_FLOW_DIR)/owncheck/revision.status)" != 0 ]; then echo "FAILED: the final revision"; failed=1; fi; \
	echo "== compare"; $(MAKE) compare || { echo "FAILED: compare"; failed=1; }; \
	echo "== compare-selftest"; $(MAKE) compare-selftest || { echo "FAILED: compare-selftest"; failed=1; }; \
	exit $$failed

# One revision: its layout, its sign-off run in the background and its own checks; the self-tests of the own
# checks run on the base.
signoff-revision:
	$(MAKE) finish ROUTE_GATE=$(SIGNOFF_ROUTE_GATE)
	@mkdir -p $(OWN_CHECKS); failed=0; \
	run() { echo "== $$*"; "$$@" || { echo "FAILED: $$*"; failed=1; }; }; \
	{ flock $(ROUTE_LOCK) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(OWN_CHECKS)/signoff.log 2>&1; \
	  echo $$? > $(OWN_CHECKS)/signoff.status; } & signoff_pid=$$!; \
	export OWNCHECK_DIR=$(OWN_CHECKS); \
	run python3 scripts/check_cells.py $(FLOW_DIR)/1_synth.v --max-cells 73500 --macros 20; \
	run python3 scripts/check_cells.py $(FLOW_DIR)/6_final.v --macros 20; \
	run scripts/xcheck.sh $(FLOW_DIR)/1_synth.v; \
	run scripts/xcheck.sh $(FLOW_DIR)/6_final.odb; \
	run scripts/scan_flush.sh $(FLOW_DIR)/6_final.odb; \
	run env CHECK_DB=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl; \
	run env CHECK_DB=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/scan_enable_tree.tcl; \
	run env CHECK_DB=$(FLOW_DIR)/6_final.odb CHECK_CORNER=slow $(OPENROAD) scripts/check_clock_arrival.tcl; \
	run env CHECK_DB=$(FLOW_DIR)/6_final.odb CHECK_CORNER=fast $(OPENROAD) scripts/check_clock_arrival.tcl; \
	run env CHECK_DB=$(FLOW_DIR)/6_final.odb CHECK_CORNER=slow $(OPENROAD) scripts/check_reset_timing.tcl; \
	$(if $(filter base,$(REVISION)),run $(MAKE) selftest SELFTEST_DB=$(FLOW_DIR)/6_final.odb;) \
	wait $$signoff_pid; echo "== signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)"; \
	cat $(OWN_CHECKS)/signoff.log; \
	if [ "$$(cat $(OWN_CHECKS)/signoff.status)" != 0 ]; then echo "FAILED: signoff run"; failed=1; fi; \
	exit $$failed

# Each own check must fail on a bad input: an SLVT-heavy netlist, outputs through logic, broken copies of the
# netlist and the chains, a database with one SRAM clock moved to the root, which must then read well over
# 150 ps ahead, one with a signal wire through the keep-out on M3 and on M8, one with an SE pin too deep
# in the scan enable tree and another cut off from it, an ECO result that loses hold and adds a marker, a
# timing session in which the reset synchronizers' clear arcs are not timed, and one in which the reset pins'
# min input delays count from the ideal clock edge, which must fail the hold side and nothing else.
SELFTEST_DB ?= $(FLOW_DIR)/4_cts.odb
selftest:
	@mkdir -p $(OWN_CHECKS)
	! python3 scripts/check_cells.py tests/cases/slvt_heavy.v --macros 1
	tclsh tests/cases/eco_worse.tcl > $(OWN_CHECKS)/eco_worse.log; \
	if [ "$$(grep -c '^WORSE' $(OWN_CHECKS)/eco_worse.log)" -ne 2 ] || \
	   ! grep -q '^WORSE hold_fast -0.1 ps against 4.9 ps' $(OWN_CHECKS)/eco_worse.log || \
	   ! grep -q '^WORSE markers 1 against 0' $(OWN_CHECKS)/eco_worse.log; then \
	  echo "selftest: eco_judge did not reject exactly the lost hold and the new marker"; exit 1; fi; \
	echo "selftest: eco_judge rejected the lost hold and the new marker"
	python3 scripts/check_port_registers.py --top port_logic tests/cases/port_logic.sv \
	  --work $(OWN_CHECKS)/port_logic > $(OWN_CHECKS)/port_logic.log 2>&1; \
	status=$$?; cat $(OWN_CHECKS)/port_logic.log; \
	if [ $$status -ne 1 ] || ! grep -q "^REG  q_reg\[3:0\]$$" $(OWN_CHECKS)/port_logic.log || \
	   [ "$$(grep -c -E '^FAIL (q_mux\[3:0\]|q_gate|q_feed):' $(OWN_CHECKS)/port_logic.log)" -ne 3 ]; then \
	  echo "selftest: check_port_registers missed an output through logic (status $$status)"; exit 1; fi; \
	echo "selftest: check_port_registers caught the mux, the gate and the feed-through"
	scripts/xcheck.sh --self-test $(FLOW_DIR)/1_synth.v
	scripts/scan_flush.sh --self-test $(SELFTEST_DB)
	CHECK_DB=$(SELFTEST_DB) CHECK_TAMPER=sram $(OPENROAD) scripts/check_clock_arrival.tcl > $(OWN_CHECKS)/clock_tamper.log 2>&1; \
	status=$$?; sram=$$(sed -n 's/^tamper: \(.*\)\/clk moved.*/\1/p' $(OWN_CHECKS)/clock_tamper.log); \
	ahead=$$(grep -F "FAIL $$sram: clock" $(OWN_CHECKS)/clock_tamper.log | awk '{print $$4}'); \
	if [ $$status -ne 1 ] || [ -z "$$sram" ] || ! awk -v ahead="$$ahead" 'BEGIN { exit !(ahead > 150) }'; then \
	  echo "selftest: check_clock_arrival missed the SRAM on the clock root (status $$status)"; exit 1; fi; \
	echo "selftest: check_clock_arrival caught $$sram on the clock root, $$ahead ps ahead"
	CHECK_DB=$(SELFTEST_DB) CHECK_TAMPER=wires $(OPENROAD) scripts/check_floorplan.tcl > $(OWN_CHECKS)/floorplan_tamper.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL 1 wire shapes below M5 in the keep-out" $(OWN_CHECKS)/floorplan_tamper.log || \
	   ! grep -q "^FAIL supply straps .* with 1 shapes off the supply layers or signals above M7" $(OWN_CHECKS)/floorplan_tamper.log; then \
	  echo "selftest: check_floorplan missed the wire in the keep-out or the signal on M8 (status $$status)"; exit 1; fi; \
	echo "selftest: check_floorplan caught the wire in the keep-out and the signal on M8"
	CHECK_DB=$(SELFTEST_DB) CHECK_TAMPER=pins $(OPENROAD) scripts/scan_enable_tree.tcl > $(OWN_CHECKS)/scan_enable_tamper.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || [ "$$(grep -c '^FAIL' $(OWN_CHECKS)/scan_enable_tamper.log)" -ne 2 ] || \
	   ! grep -q "^FAIL 1 SE pins more than .* buffers from scan_en" $(OWN_CHECKS)/scan_enable_tamper.log || \
	   ! grep -q "^FAIL 1 SE pins not reached from scan_en" $(OWN_CHECKS)/scan_enable_tamper.log; then \
	  echo "selftest: scan_enable_tree did not fail on exactly the deep and the cut-off SE pin (status $$status)"; exit 1; fi; \
	echo "selftest: scan_enable_tree caught the deep and the cut-off SE pin"
	CHECK_DB=$(SELFTEST_DB) CHECK_TAMPER=arcs_off $(OPENROAD) scripts/check_reset_timing.tcl > $(OWN_CHECKS)/reset_timing_tamper.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL rst_core_n through u_core_reset: 1 of 1 endpoints (clk_core) have no timed path" $(OWN_CHECKS)/reset_timing_tamper.log || \
	   ! grep -q "^FAIL rst_net_n through u_net_reset: 1 of 1 endpoints (clk_net) have no timed path" $(OWN_CHECKS)/reset_timing_tamper.log; then \
	  echo "selftest: check_reset_timing did not fail with the synchronizers' clear arcs untimed (status $$status)"; exit 1; fi; \
	echo "selftest: check_reset_timing caught the untimed reset assertion"
	CHECK_DB=$(SELFTEST_DB) CHECK_TAMPER=hold_ideal $(OPENROAD) scripts/check_reset_timing.tcl > $(OWN_CHECKS)/reset_hold_tamper.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL hold rst_core_n through u_core_reset at u_core_reset.gen_registered.reset_stage_reg/D (clk_core): slack -" $(OWN_CHECKS)/reset_hold_tamper.log || \
	   [ "$$(grep -c '^FAIL' $(OWN_CHECKS)/reset_hold_tamper.log)" -ne "$$(grep -c '^FAIL hold ' $(OWN_CHECKS)/reset_hold_tamper.log)" ]; then \
	  echo "selftest: check_reset_timing did not fail the hold side alone with the reset pins timed from the ideal clock edge (status $$status)"; exit 1; fi; \
	echo "selftest: check_reset_timing caught the reset assertion taken at the edge that drove the pin"

model:
	$(MAKE) -C model

bench:
	tb/run.sh

# Proofs by k-induction: the registered intg_wb_ready is high only where the rule on the present state that it
# replaced holds, and the same proof must fail on the copy that tests/cases/wb_ready_turn.patch makes. A bounded
# search from reset with the reset sweep cut to four rows must then fail on that copy and pass on the RTL. Last
# come the write queue's bound on the rehome unit and the position banks, and the reachability of its cases.
FORMAL_DIR := build/formal
formal:
	rm -rf $(FORMAL_DIR)
	mkdir -p $(FORMAL_DIR)/bad_turn
	cp -r rtl $(FORMAL_DIR)/bad_turn/
	patch -d $(FORMAL_DIR)/bad_turn -p1 --fuzz=0 --batch --no-backup-if-mismatch < tests/cases/wb_ready_turn.patch
	cd formal && sby -f -d ../$(FORMAL_DIR)/proof wb_ready.sby proof > ../$(FORMAL_DIR)/proof.log 2>&1; \
	status=$$?; grep -E 'summary|DONE' ../$(FORMAL_DIR)/proof.log; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' ../$(FORMAL_DIR)/proof.log; then \
	  echo "formal: intg_wb_ready not proved (status $$status), see $(FORMAL_DIR)/proof.log"; exit 1; fi
	cd formal && sby -f -d ../$(FORMAL_DIR)/bad_turn/run wb_ready.sby bad_turn > ../$(FORMAL_DIR)/bad_turn.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 4 ] || ! grep -q 'failed assertion .* at wb_ready_formal.sv' ../$(FORMAL_DIR)/bad_turn.log; then \
	  echo "formal: the proof did not fail on tests/cases/wb_ready_turn.patch (status $$status)"; exit 1; fi; \
	echo "formal: the proof failed on tests/cases/wb_ready_turn.patch, as it must"
	mkdir -p $(FORMAL_DIR)/short_sweep $(FORMAL_DIR)/bad_turn_short_sweep
	cp -r rtl $(FORMAL_DIR)/short_sweep/
	cp -r $(FORMAL_DIR)/bad_turn/rtl $(FORMAL_DIR)/bad_turn_short_sweep/
	for copy in short_sweep bad_turn_short_sweep; do \
	  file=$(FORMAL_DIR)/$$copy/rtl/hb_rehome.sv; \
	  sed -i 's/&sweep_row)/\&sweep_row[1:0])/g' $$file; \
	  if [ "$$(grep -c '&sweep_row\[1:0\])' $$file)" != 2 ]; then \
	    echo "formal: the reset sweep's end and its prediction not both cut to four rows in $$file"; exit 1; fi; \
	done
	cd formal && sby -f -d ../$(FORMAL_DIR)/bmc wb_ready.sby bmc > ../$(FORMAL_DIR)/bmc.log 2>&1; \
	status=$$?; grep -E 'summary|DONE' ../$(FORMAL_DIR)/bmc.log; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' ../$(FORMAL_DIR)/bmc.log; then \
	  echo "formal: the bounded search from reset did not pass on the RTL (status $$status), see $(FORMAL_DIR)/bmc.log"; exit 1; fi
	cd formal && sby -f -d ../$(FORMAL_DIR)/bad_turn_bmc wb_ready.sby bad_turn_bmc > ../$(FORMAL_DIR)/bad_turn_bmc.log 2>&1; \
	status=$$?; grep -E 'summary|DONE' ../$(FORMAL_DIR)/bad_turn_bmc.log; \
	line=$$(grep -nF 'assert (!(import_open && imp_pkt_valid && import_turn));' wb_ready_formal.sv | cut -d: -f1); \
	if [ $$status -ne 2 ] || [ -z "$$line" ] || \
	   ! grep -Eq "failed assertion .* at wb_ready_formal.sv:$$line\..* step [0-9]+$$" ../$(FORMAL_DIR)/bad_turn_bmc.log; then \
	  echo "formal: the bounded search from reset did not fail on tests/cases/wb_ready_turn.patch (status $$status)"; exit 1; fi; \
	echo "formal: the bounded search from reset failed on tests/cases/wb_ready_turn.patch at step" \
	  "$$(grep -E "failed assertion .* at wb_ready_formal.sv:$$line\." ../$(FORMAL_DIR)/bad_turn_bmc.log | grep -Eo '[0-9]+$$'), as it must"
	$(MAKE) -C formal prove cover

# The review run on each broken copy of the RTL in tests/cases/queue_*.patch must fail the write queue watch, and
# the step_behind_end run must fail on tests/cases/step_behind_end.patch.
bench-selftest:
	tb/broken.sh

# The broken copy of the RTL that must fail the write queue's proof
formal-selftest:
	$(MAKE) -C formal broken

# Final revision
# eco/home_buffer_final.patch applies to fresh copies of rtl/ and tb/ in build/final with no fuzz, so a patch that
# no longer fits the base stops here. The copies keep the module name home_buffer, which the flow scripts,
# design.json and the bench use, and build/final is the final revision's own folder.
FINAL_DIR := $(FINAL_FLOW_DIR)

final-rtl:
	rm -rf $(FINAL_DIR)/rtl $(FINAL_DIR)/tb
	mkdir -p $(FINAL_DIR)
	cp -r rtl tb $(FINAL_DIR)/
	patch -d $(FINAL_DIR) -p1 --fuzz=0 --batch --no-backup-if-mismatch < eco/home_buffer_final.patch

# Every run of the testbench on the final revision, then the gather unit alone with a write queue of four
# entries that the bench fills, since the forward never fires inside the block
final-bench: final-rtl
	TB_RTL=$(FINAL_DIR)/rtl TB_BENCH=$(FINAL_DIR)/tb TB_BUILD=$(FINAL_DIR)/bench tb/run.sh
	eco/forward.sh $(FINAL_DIR)/rtl $(FINAL_DIR)/forward

# The forward testbench must fail on the base revision, which stalls, and on each bad copy of the final one in
# tests/cases. Exit 1 is a failed check, and a build failure (exit 2) does not count.
final-selftest: final-rtl
	@eco/forward.sh rtl $(FINAL_DIR)/selftest/base; status=$$?; \
	if [ $$status -ne 1 ]; then echo "final-selftest: forward did not fail a check on the base revision (exit $$status)"; exit 1; fi
	@for mutant in tests/cases/forward_*.patch; do \
	  name=$$(basename $$mutant .patch); copy=$(FINAL_DIR)/selftest/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(FINAL_DIR)/rtl $$copy/; \
	  patch -d $$copy -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$mutant > /dev/null || exit 1; \
	  eco/forward.sh $$copy/rtl $$copy/run; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "final-selftest: forward did not fail a check on $$name (exit $$status)"; exit 1; fi; \
	done; echo "final-selftest: forward failed on the base revision and on every bad copy"

FORCE:
