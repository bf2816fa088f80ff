# home_buffer: synthesis and physical flow through placement, models and testbench

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_DIR ?= build/flow
THREADS ?= 8
ROUTE_GATE ?= 1
OUTLINE ?= $(wildcard flow/outline.tcl)
export TMPDIR ?= /tmp

# design.json names the RTL; before it does, the package and then the rest of rtl/
RTL_FILES := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),\
                  rtl/hb_pkg.sv $(filter-out rtl/hb_pkg.sv,$(sort $(wildcard rtl/*.sv))))

export FLOW_DIR THREADS OUTLINE RTL_FILES ROUTE_GATE

OPENROAD := openroad -no_init -exit
LOGS := $(FLOW_DIR)/logs

.PHONY: all synth floorplan pdn place cts route finish check early ci signoff selftest model bench FORCE
all: place

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
pdn: $(FLOW_DIR)/2_2_pdn.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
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

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/scan_swap.tcl $(OR_COMMON) $(OUTLINE),$(OUTLINE))

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(OR_COMMON),)

$(FLOW_DIR)/2_2_pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call run_stage,$(OPENROAD) flow/pdn.tcl,pdn)

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/2_2_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/scan_stitch.tcl constraints/func.sdc scripts/check_floorplan.tcl $(OR_COMMON),)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.stamp
	$(call run_stage,$(OPENROAD) flow/place.tcl,place)
	$(call run_stage,$(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/cts_setup.tcl constraints/func.sdc $(OR_COMMON),)

# The tree, setup repair at the slow corner alone, and hold repair at both corners, a session each
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.stamp
	$(call run_stage,env CTS_PHASE=tree $(OPENROAD) flow/cts.tcl,cts_tree)
	$(call run_stage,$(OPENROAD) flow/cts_setup.tcl,cts_setup)
	$(call run_stage,env CTS_PHASE=hold $(OPENROAD) flow/cts.tcl,cts_hold)

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$< flow/route.tcl constraints/func.sdc $(OR_COMMON),gate $(ROUTE_GATE))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.stamp
	$(call run_stage,$(OPENROAD) flow/route.tcl,route)

$(FLOW_DIR)/finish.stamp: $(FLOW_DIR)/5_route.odb FORCE
	$(call stamp,$< flow/finish.tcl $(OR_COMMON),)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/finish.stamp
	$(call run_stage,$(OPENROAD) flow/finish.tcl,finish)

# Floorplan targets on the placed database
check: $(FLOW_DIR)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Constraints and taps of the placed block against the specification's limits
early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/home_buffer.toml --early $<

# Continuous integration
# The specification's function checks with coverage (from RTL freeze on), the port registers of the RTL, then
# the flow through placement with its floorplan check, the Vt mix and size of the synthesized netlist, and
# sign-off's early check of constraints and taps.
ci:
	signoff run signoff/home_buffer.toml --only lock,design,bench,coverage,mutants
	python3 scripts/check_port_registers.py
	$(MAKE) place
	python3 scripts/check_cells.py $(FLOW_DIR)/1_synth.v --max-cells 73500 --macros 20
	$(MAKE) early

# Sign-off: every stage to GDS, the whole sign-off run, and the project's own checks of what it does not measure
# The full pass routes whatever the setup slack at global route and the violations left by detailed routing,
# and the route stage records both.
# Every own check runs even when an earlier one fails, and the target fails if any did.
# The sign-off run goes on in the background while the own checks run, and its log follows theirs.
# SIGNOFF_FLAGS passes --record for a run whose figures become runs/signoff.csv.
OWN_CHECKS := build/owncheck
SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) finish ROUTE_GATE=0
	@mkdir -p $(OWN_CHECKS); failed=0; \
	run() { echo "== $$*"; "$$@" || { echo "FAILED: $$*"; failed=1; }; }; \
	{ signoff run signoff/home_buffer.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(OWN_CHECKS)/signoff.log 2>&1; \
	  echo $$? > $(OWN_CHECKS)/signoff.status; } & signoff_pid=$$!; \
	run python3 scripts/check_cells.py $(FLOW_DIR)/1_synth.v --max-cells 73500 --macros 20; \
	run python3 scripts/check_cells.py $(FLOW_DIR)/6_final.v --macros 20; \
	run scripts/xcheck.sh $(FLOW_DIR)/1_synth.v; \
	run scripts/xcheck.sh $(FLOW_DIR)/6_final.odb; \
	run scripts/scan_flush.sh $(FLOW_DIR)/6_final.odb; \
	run env CHECK_DB=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl; \
	run env CHECK_DB=$(FLOW_DIR)/6_final.odb CHECK_CORNER=slow $(OPENROAD) scripts/check_clock_arrival.tcl; \
	run env CHECK_DB=$(FLOW_DIR)/6_final.odb CHECK_CORNER=fast $(OPENROAD) scripts/check_clock_arrival.tcl; \
	run $(MAKE) selftest SELFTEST_DB=$(FLOW_DIR)/6_final.odb; \
	wait $$signoff_pid; echo "== signoff run signoff/home_buffer.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)"; \
	cat $(OWN_CHECKS)/signoff.log; \
	if [ "$$(cat $(OWN_CHECKS)/signoff.status)" != 0 ]; then echo "FAILED: signoff run"; failed=1; fi; \
	exit $$failed

# Each own check must fail on a bad input: an SLVT-heavy netlist, outputs through logic, broken copies of the
# netlist and the chains, a database with one SRAM clock moved to the root, which must then read well over
# 150 ps ahead, and one with a signal wire through the keep-out on M3 and on M8.
SELFTEST_DB ?= $(FLOW_DIR)/4_cts.odb
selftest:
	@mkdir -p $(OWN_CHECKS)
	! python3 scripts/check_cells.py tests/cases/slvt_heavy.v --macros 1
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

model:
	$(MAKE) -C model

bench:
	tb/run.sh

FORCE:
