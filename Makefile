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
CI_OUT = $(BUILD)/ci

ci: ci-function ci-flow ci-early

ci-function: | $(BUILD)
	signoff run signoff/sf_bank.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/sf_bank.function
	signoff run signoff/sf_slice.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/sf_slice.function

ci-flow: | $(BUILD)
	$(MAKE) bank-ci
	$(MAKE) bank-check-gp bank-check-bad-gp

# early sign-off: the bank on its globally placed DEF, the top on its netlist
ci-early: $(BUILD)/sf_bank/place_gp.def $(BUILD)/sf_slice/synth.v
	signoff run signoff/sf_bank.toml --early $(BUILD)/sf_bank/place_gp.def -j $(THREADS) --out $(CI_OUT)/sf_bank.early
	signoff run signoff/sf_slice.toml --early $(BUILD)/sf_slice/synth.v -j $(THREADS) --out $(CI_OUT)/sf_slice.early

$(BUILD)/sf_bank/place_gp.def: $(sf_bank_RESULTS)/3_3_place_gp.odb flow/scripts/stage_def.tcl
	STAGE_DB=3_3_place_gp.odb STAGE_SDC=2_floorplan.sdc STAGE_DEF=$(CURDIR)/$@ \
	  $(call orfs_run,sf_bank,run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_def.tcl) > $(BUILD)/sf_bank/place_gp_def.log 2>&1

.PHONY: bank-check-gp bank-check-bad-gp
bank-check-gp: $(BUILD)/sf_bank/place_gp.def
	$(call floorplan_check,sf_bank,$(BUILD)/sf_bank/place_gp.def,)

bank-check-bad-gp: $(BUILD)/sf_bank/place_gp.def
	! $(call floorplan_check,sf_bank,$(BUILD)/sf_bank/place_gp.def,tests/cases/sf_bank_flipped_array.tcl) > $(BUILD)/sf_bank/check_bad_gp.log 2>&1
	grep '^check orientation: FAIL' $(BUILD)/sf_bank/check_bad_gp.log

$(BUILD)/sf_slice/synth.v: $(BUILD)/sf_slice/synth/sf_slice.v
	cp $< $@
