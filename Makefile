# Region snoop filter slice: build, checks and hand-off

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
export THREADS

.PHONY: all ci ci-function ci-flow ci-early lint model signoff-function clean

all: ci

$(BUILD):
	mkdir -p $(BUILD)

-include tools/tools.mk
-include flow/flow.mk
-include flow/slice.mk
-include checks/checks.mk

# RTL lint
lint: | $(BUILD)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-MULTITOP \
	  $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))') \
	  models/cells/ICGx1_ASAP7_75t_L.sv models/sf_sram_fault_pkg.sv models/fakeram_256x128.sv models/fakeregfile_128x64.sv \
	  --top-module sf_slice

# protocol model check (outside CI)
model:
	$(MAKE) -C model model

# Random runs of 120 seeds at both grades' core periods (outside CI). The bad
# case is a bank that fills way 0 only when no other way is free, which no
# order of transfers allows: its runs must fail on the model's pLRU victim.
SEEDS_OUT = $(BUILD)/bench_seeds
SEEDS_BAD = $(BUILD)/bench_seeds_bad

.PHONY: bench-seeds bench-seeds-bad
bench-seeds:
	SEEDS_BUILD=$(SEEDS_OUT) SEEDS_JOBS=$(THREADS) tests/bench_seeds.sh

bench-seeds-bad:
	rm -rf $(SEEDS_BAD)
	mkdir -p $(SEEDS_BAD)/rtl
	cp rtl/*.sv $(SEEDS_BAD)/rtl/
	sed -i 's/if (!way_valid\[w\])/if (!way_valid[w] \&\& (w != 0 || (\&way_valid[WAYS-1:1])))/' $(SEEDS_BAD)/rtl/sf_bank_decide.sv
	! cmp -s rtl/sf_bank_decide.sv $(SEEDS_BAD)/rtl/sf_bank_decide.sv
	! SEEDS_BUILD=$(SEEDS_BAD) SEEDS_RTL=$(SEEDS_BAD)/rtl SEEDS_COUNT=4 SEEDS_PERIODS=1.111 SEEDS_JOBS=$(THREADS) tests/bench_seeds.sh
	for log in $(SEEDS_BAD)/logs/*.log; do grep -m 1 'BENCH FAIL: model .* the pLRU victim is' $$log || exit 1; done

# The ring clock edge that the sign-off's simulator loses in reset_mid at
# 1.0 ns, in a cut-down case run in that simulator, Icarus and the four-state
# simulator (outside CI). The bad case waits 0.1 ns off the ring edge, where
# no edge is lost, so the check must fail on it.
RING_EDGE_OUT = $(BUILD)/ring_edge

.PHONY: check-ring-edge check-ring-edge-bad
check-ring-edge:
	tests/ring_edge.sh tests/cases/ring_edge_lost.sv $(RING_EDGE_OUT)/case

check-ring-edge-bad:
	mkdir -p $(RING_EDGE_OUT)
	sed 's/period_ns \* 0\.3/period_ns * 0.4/' tests/cases/ring_edge_lost.sv > $(RING_EDGE_OUT)/ring_edge_off.sv
	! cmp -s tests/cases/ring_edge_lost.sv $(RING_EDGE_OUT)/ring_edge_off.sv
	tests/ring_edge.sh $(RING_EDGE_OUT)/ring_edge_off.sv $(RING_EDGE_OUT)/bad > $(RING_EDGE_OUT)/bad.log; \
	  status=$$?; cat $(RING_EDGE_OUT)/bad.log; \
	  test $$status -ne 0 && grep -q 'FAIL no edge lost' $(RING_EDGE_OUT)/bad.log

# Design files of the 1 GHz grade: each level's design file with the core
# clock at 1.0 ns, rewritten only when its content changes (from a temporary
# file of each make run, since runs side by side may write it at once)
GRADE_DESIGNS = build/designs/sf_slice_1ghz.json build/designs/sf_bank_1ghz.json

.PHONY: grade-designs
grade-designs: $(GRADE_DESIGNS)

build/designs/sf_slice_1ghz.json: FORCE
	mkdir -p $(@D)
	python3 designs/grade.py design.json 1.0 $@.$$$$.new && \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

build/designs/sf_bank_1ghz.json: FORCE
	mkdir -p $(@D)
	python3 designs/grade.py designs/sf_bank.json 1.0 $@.$$$$.new && \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

# sign-off of function on both levels
signoff-function: grade-designs | $(BUILD)
	signoff run signoff/sf_bank.toml --only lock,design,bench --out $(BUILD)/signoff/sf_bank.function
	signoff run signoff/sf_slice.toml --only lock,design,bench --out $(BUILD)/signoff/sf_slice.function
	signoff run signoff/sf_slice_1ghz.toml --only lock,design,bench --out $(BUILD)/signoff/sf_slice_1ghz.function

clean:
	rm -rf $(BUILD)/*

# landing check
# The function checks and the layout checks run side by side under make -j 2.
CI_OUT = $(BUILD)/ci
MUTANT_THREADS ?= 8

.PHONY: ci-layout
ci: ci-function ci-layout

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) ci-early

# Coverage at both levels, since the RTL is frozen. The top's mutants are
# drawn over every module, the bank's included.
ci-function: | $(BUILD)
	signoff run signoff/sf_bank.toml --only lock,design,bench,coverage -j $(THREADS) --out $(CI_OUT)/sf_bank.function
	signoff run signoff/sf_slice.toml --only lock,design,bench,coverage,mutants -j $(MUTANT_THREADS) --out $(CI_OUT)/sf_slice.function

# The bank is carried through detailed placement, since the floorplan check
# judges keep-outs and utilization on legal placement.
ci-flow: | $(BUILD)
	$(MAKE) bank-ci
	$(MAKE) bank-place bank-check bank-check-bad

# early sign-off: the bank on its placed DEF, the top on its netlist
ci-early: $(BUILD)/sf_slice/synth.v $(BUILD)/sf_bank/placed.def
	signoff run signoff/sf_bank.toml --early $(BUILD)/sf_bank/placed.def -j $(THREADS) --out $(CI_OUT)/sf_bank.early
	signoff run signoff/sf_slice.toml --early $(BUILD)/sf_slice/synth.v -j $(THREADS) --out $(CI_OUT)/sf_slice.early

$(BUILD)/sf_slice/synth.v: $(BUILD)/sf_slice/synth/sf_slice.v
	cp $< $@

# Full rebuild and sign-off of both levels, both revisions and both speed
# grades, outside CI
# One layout of each level serves both grades. The top's power, drop and
# level checks read the bank's sign-off report of the same revision and
# grade, so each bank run ends before the top's of its revision starts. Once
# the bank is laid out, its two runs go side by side with the top's layout.
# Then A0's two top runs go side by side with B0's bank (rewiring, then its
# two runs) and B0's top rewiring. B0's two top runs come after A0's: four
# top runs at once (each near 5 GB, with routing-check processes of up to
# 6.5 GB beside it) ran out of the machine's 47 GB in run r4, where the
# kernel killed one routing-check process. Each make run of its own is
# logged under build/signoff/. Then flat timing at both grades, the own
# checks of the A0 layouts, the respin's checks and the hand-off views of
# both revisions. The layouts repeat exactly at a fixed thread count: the
# signed-off ones were made at eight.
SIGNOFF_FLOW_THREADS = 8
SIGNOFF_SIDE_JOBS = 4

# side_by_side: $(1) and $(2) are make targets, run at once
side_by_side = mkdir -p build/signoff && \
  { $(MAKE) $(1) > build/signoff/$(firstword $(1)).make.log 2>&1 & first=$$!; \
    $(MAKE) $(2) > build/signoff/$(firstword $(2)).make.log 2>&1 & second=$$!; \
    wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
    tail -n 40 build/signoff/$(firstword $(1)).make.log build/signoff/$(firstword $(2)).make.log; \
    test $$first_status -eq 0 -a $$second_status -eq 0; }

.PHONY: signoff signoff-banks signoff-top-layout signoff-a0-top signoff-b0-bank signoff-b0-rewiring signoff-b0-top
signoff:
	$(MAKE) THREADS=$(SIGNOFF_FLOW_THREADS) bank-place bank-final bank-views grade-designs
	$(call side_by_side,signoff-banks,signoff-top-layout)
	$(call side_by_side,signoff-a0-top,signoff-b0-rewiring)
	$(MAKE) signoff-b0-top
	$(MAKE) slice-flat-timing
	$(MAKE) own-checks
	$(MAKE) THREADS=8 b0-checks
	$(MAKE) THREADS=8 handoff HANDOFF_REVISIONS="a0 b0"

# A0's bank at both grades
signoff-banks:
	$(call side_by_side,bank-signoff SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS),bank-signoff-1ghz SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS))

signoff-top-layout:
	$(MAKE) THREADS=$(SIGNOFF_FLOW_THREADS) slice-place slice-final

signoff-a0-top:
	$(call side_by_side,slice-signoff SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS),slice-signoff-1ghz SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS))

# B0's bank and the top's rewiring; the rewiring runs at four threads, as
# its recorded runs did.
signoff-b0-rewiring:
	$(MAKE) signoff-b0-bank
	$(MAKE) THREADS=4 b0-slice b0-slice-synth

signoff-b0-bank:
	$(MAKE) THREADS=4 b0-sources b0-bank b0-bank-synth
	$(call side_by_side,b0-bank-signoff B0_SIGNOFF_RUN_THREADS=$(SIGNOFF_SIDE_JOBS),b0-bank-signoff-1ghz B0_SIGNOFF_RUN_THREADS=$(SIGNOFF_SIDE_JOBS))

signoff-b0-top:
	$(call side_by_side,b0-slice-signoff B0_SIGNOFF_RUN_THREADS=$(SIGNOFF_SIDE_JOBS),b0-slice-signoff-1ghz B0_SIGNOFF_RUN_THREADS=$(SIGNOFF_SIDE_JOBS))

# hand-off views of each revision
-include flow/handoff.mk

# respin B0
-include eco/eco.mk
