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

# sign-off of function on both levels
signoff-function: | $(BUILD)
	signoff run signoff/sf_bank.toml --only lock,design,bench --out $(BUILD)/signoff/sf_bank.function
	signoff run signoff/sf_slice.toml --only lock,design,bench --out $(BUILD)/signoff/sf_slice.function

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

# The top's mutants are drawn over every module, the bank's included.
ci-function: | $(BUILD)
	signoff run signoff/sf_bank.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/sf_bank.function
	signoff run signoff/sf_slice.toml --only lock,design,bench,mutants -j $(MUTANT_THREADS) --out $(CI_OUT)/sf_slice.function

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

# full rebuild and sign-off of every level, outside CI
# The top's power, drop and level checks read the bank's sign-off report, so
# the bank's whole run ends before the top's starts.
.PHONY: signoff
signoff:
	$(MAKE) bank-place bank-final bank-views
	$(MAKE) bank-signoff
	$(MAKE) slice-place slice-final
	$(MAKE) slice-signoff
	$(MAKE) slice-flat-timing
	$(MAKE) own-checks

# hand-off views of each revision
-include flow/handoff.mk

# respin B0
-include eco/eco.mk
