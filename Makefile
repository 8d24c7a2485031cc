# Region snoop filter slice: build, checks and hand-off

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
export THREADS

.PHONY: all ci lint bench model signoff-function early handoff clean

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
