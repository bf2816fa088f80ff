# Formal proof of the position write queue with SymbiYosys
#
#   make -C formal           k-induction proof on the RTL as it is
#   make -C formal cover     reachability of the cases that the proof is about
#   make -C formal broken    the same properties on tests/cases/queue_slow_drain.patch, which must fail

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := ../build/formal
RTL_FILES := hb_pkg.sv hb_bank.sv hb_rehome.sv hb_write_queue.sv hb_stream_out.sv hb_free_map.sv hb_rehome_box.sv
HARNESS := rehome_queue.sby rehome_queue.sv hb_clock_gate.sv hb_sram_256x64.sv hb_sram_256x128.sv
TIME_LIMIT := 1200
export TMPDIR ?= /tmp

.PHONY: prove cover broken tools

prove: tools
	rm -rf $(BUILD)/prove
	mkdir -p $(BUILD)/prove
	cp $(HARNESS) $(BUILD)/prove/
	python3 load_enables.py $(BUILD)/prove/rtl $(addprefix ../rtl/,$(RTL_FILES))
	cd $(BUILD)/prove && timeout $(TIME_LIMIT) sby -f rehome_queue.sby prove | tee sby.log
	grep -q "successful proof by k-induction" $(BUILD)/prove/sby.log

# cover and broken shorten the reset sweep to four rows, because a walk over all 256 rows before the first
# job puts every case out of reach of a bounded search. The proof needs no such change.
SHORT_SWEEP = sed -i 's/if (&sweep_row) begin/if (\&sweep_row[1:0]) begin/' $(1)/hb_rehome.sv && \
              grep -q 'if (&sweep_row\[1:0\]) begin' $(1)/hb_rehome.sv

cover: tools
	rm -rf $(BUILD)/cover
	mkdir -p $(BUILD)/cover/original
	cp $(HARNESS) $(BUILD)/cover/
	cp $(addprefix ../rtl/,$(RTL_FILES)) $(BUILD)/cover/original/
	$(call SHORT_SWEEP,$(BUILD)/cover/original)
	python3 load_enables.py $(BUILD)/cover/rtl $(addprefix $(BUILD)/cover/original/,$(RTL_FILES))
	cd $(BUILD)/cover && timeout $(TIME_LIMIT) sby -f rehome_queue.sby cover | tee sby.log
	! grep -q "Unreached cover" $(BUILD)/cover/sby.log
	grep -q "DONE (PASS" $(BUILD)/cover/sby.log

# sby exits 2 for a failed assertion, 4 for an induction that did not close and 16 for an error, so only
# exit 2 with a failed queue property counts.
broken: tools
	rm -rf $(BUILD)/broken
	mkdir -p $(BUILD)/broken/original
	cp $(HARNESS) $(BUILD)/broken/
	cp -r ../rtl $(BUILD)/broken/original/
	patch -d $(BUILD)/broken/original -p1 --fuzz=0 --batch --no-backup-if-mismatch < ../tests/cases/queue_slow_drain.patch
	$(call SHORT_SWEEP,$(BUILD)/broken/original/rtl)
	python3 load_enables.py $(BUILD)/broken/rtl $(addprefix $(BUILD)/broken/original/rtl/,$(RTL_FILES))
	cd $(BUILD)/broken && { timeout $(TIME_LIMIT) sby -f rehome_queue.sby bmc | tee sby.log; \
	  status=$$?; if [ $$status -ne 2 ]; then echo "broken: sby exit $$status, not a failed assertion"; exit 1; fi; }
	grep -E "failed assertion .*rehome_queue.sv:($$(grep -n 'head_age > 2.d1' rehome_queue.sv | cut -d: -f1)|$$(grep -n 'u_write_queue.space' rehome_queue.sv | cut -d: -f1))\." $(BUILD)/broken/sby.log
	@echo "broken: the proof fails on queue_slow_drain.patch, as it must"

tools:
	@for tool in sby yosys yosys-smtbmc yices-smt2; do \
	  command -v $$tool > /dev/null || { echo "formal: $$tool not found"; exit 1; }; done
