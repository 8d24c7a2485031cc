# Own checks of the slice targets that sign-off does not measure

CHECKS_OUT = $(or $(BUILD),build)/checks
CHECKS_BUILD = $(or $(BUILD),build)
CHECKS_STAGE ?= final
CHECKS_SKEW_STAGE ?= final
CHECKS_THREADS ?= 4
CHECKS_PYTHON ?= PYTHONDONTWRITEBYTECODE=1 python3
CHECKS_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# views
CHECKS_BANK_LEF = $(or $(SLICE_BANK_LEF),$(wildcard $(CURDIR)/build/sf_bank/views/sf_bank.lef),$(CURDIR)/build/sf_slice/abstract/sf_bank.lef)
CHECKS_BANK_LIB = $(or $(SLICE_BANK_LIB),$(wildcard $(CURDIR)/build/sf_bank/views/sf_bank_slow.lib),$(CURDIR)/build/sf_slice/abstract/sf_bank.lib)
CHECKS_CELL_LEFS = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CHECKS_LEFS_sf_bank = $(CHECKS_CELL_LEFS) $(CHECKS_PLATFORM)/lef/fakeram_256x128.lef
CHECKS_LEFS_sf_slice = $(CHECKS_CELL_LEFS) $(CHECKS_PLATFORM)/lef/fakeregfile_128x64.lef $(CHECKS_BANK_LEF)
CHECKS_CELL_LIBS = $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_*.lib*)))
CHECKS_LIBS_sf_bank = $(CHECKS_CELL_LIBS) $(CHECKS_PLATFORM)/lib/NLDM/fakeram_256x128.lib
CHECKS_LIBS_sf_slice = $(CHECKS_CELL_LIBS) $(CHECKS_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(CHECKS_BANK_LIB)
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECKS_MODELS = models/sf_sram_fault_pkg.sv models/fakeram_256x128.sv models/fakeregfile_128x64.sv

# A check passes only when its command exits 0 and prints its pass line.
# $(1) name, $(2) log, $(3) command
check_run = mkdir -p $(dir $(2)) && { $(3); } > $(2) 2>&1; status=$$?; \
  grep -v -i -e 'warning' -e '^\[INFO' -e '^OpenROAD' -e '^Features' -e 'licensed' -e '\$$finish called' -e '^ *[A-Za-z0-9_]*_ASAP7_75t_[A-Z]*$$' $(2) | tail -n 40; \
  if [ $$status -ne 0 ] || ! grep -q '^check $(1): pass' $(2); then \
    grep -q '^check $(1): FAIL' $(2) || echo "check $(1): FAIL (exit $$status without a verdict, see $(2))"; exit 1; fi

# A broken input must make the check fail, for the reason given.
# $(1) name, $(2) log, $(3) command, $(4) pattern of the reason
check_bad = mkdir -p $(dir $(2)) && { $(3); } > $(2) 2>&1; status=$$?; \
  grep '^check $(1): ' $(2); \
  if [ $$status -ne 0 ] && grep -q '^check $(1): FAIL.*$(4)' $(2); then \
    echo "check $(1)-bad: pass (fails on tests/cases as it must)"; \
  else echo "check $(1)-bad: FAIL (exit $$status, see $(2))"; exit 1; fi

.PHONY: own-checks own-checks-placed own-checks-bad
.PHONY: check-slvt check-spares check-cells check-skew check-fourstate check-scan
.PHONY: check-spares-cases
.PHONY: check-slvt-bad check-spares-bad check-cells-bad check-skew-bad check-fourstate-bad check-scan-bad

OWN_CHECKS = check-slvt check-spares check-cells check-skew check-fourstate check-scan check-bench-1ghz

# every check on the final databases and netlists
own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	  $(CHECKS_MAKE) $$check CHECKS_STAGE=final CHECKS_SKEW_STAGE=final || status=1; \
	done; exit $$status

# The placed databases have no clock tree, so skew waits for the tree.
own-checks-placed:
	@status=0; for check in $(filter-out check-skew,$(OWN_CHECKS)); do \
	  $(CHECKS_MAKE) $$check CHECKS_STAGE=placed || status=1; \
	done; echo "check skew: not run on placed databases (see check-skew)"; exit $$status

# each check on its broken input in tests/cases, which must fail
own-checks-bad:
	@status=0; for check in $(addsuffix -bad,$(OWN_CHECKS)) slice-flat-timing-bad; do \
	  $(CHECKS_MAKE) $$check || status=1; \
	done; exit $$status

# SLVT share
check-slvt:
	@$(call check_run,slvt,$(CHECKS_OUT)/slvt.log,\
	  $(CHECKS_PYTHON) checks/slvt.py $(CHECKS_BUILD)/sf_bank/$(CHECKS_STAGE).def $(CHECKS_BUILD)/sf_slice/$(CHECKS_STAGE).def)

check-slvt-bad:
	@$(call check_bad,slvt,$(CHECKS_OUT)/bad/slvt.log,\
	  $(CHECKS_PYTHON) checks/slvt.py tests/cases/check_slvt_bank.def tests/cases/check_slvt_top.def,bank at 40.0%)

# spare coverage, spare flop clocks and chains, and the tie routing and pin
# access of the final databases
# $(1) LEFs, $(2) bank DEF, $(3) top DEF, $(4) --routed or nothing
spares_run = $(CHECKS_PYTHON) checks/spares.py $(addprefix --lef ,$(1)) $(4) $(2) $(3)
CHECKS_SPARES_CASE_LEFS = $(CHECKS_CELL_LEFS) tests/cases/check_spares_bank.lef

check-spares:
	@$(call check_run,spares,$(CHECKS_OUT)/spares.log,\
	  $(call spares_run,$(CHECKS_LEFS_sf_slice) $(CHECKS_PLATFORM)/lef/fakeram_256x128.lef,\
	    $(CHECKS_BUILD)/sf_bank/$(CHECKS_STAGE).def,$(CHECKS_BUILD)/sf_slice/$(CHECKS_STAGE).def,\
	    $(if $(filter final,$(CHECKS_STAGE)),--routed)))

# one broken input for each rule: coverage, a tie on M1, a gated spare flop,
# a spare flop outside the chains and an open output without its stub
check-spares-bad:
	@$(call check_bad,spares,$(CHECKS_OUT)/bad/spares.log,\
	  $(call spares_run,$(CHECKS_SPARES_CASE_LEFS),tests/cases/check_spares_bank.def,tests/cases/check_spares_top.def,),bank nand2 50)
	@$(call check_bad,spares,$(CHECKS_OUT)/bad/spares_m1_tie.log,\
	  $(call spares_run,$(CHECKS_SPARES_CASE_LEFS),tests/cases/check_spares_routed_bank_m1_tie.def,\
	    tests/cases/check_spares_routed_top.def,--routed),1 spare ties not cut above M1)
	@$(call check_bad,spares,$(CHECKS_OUT)/bad/spares_gated.log,\
	  $(call spares_run,$(CHECKS_SPARES_CASE_LEFS),tests/cases/check_spares_routed_bank_gated.def,\
	    tests/cases/check_spares_routed_top.def,--routed),1 spare flops on a gated clock)
	@$(call check_bad,spares,$(CHECKS_OUT)/bad/spares_chain.log,\
	  $(call spares_run,$(CHECKS_SPARES_CASE_LEFS),tests/cases/check_spares_routed_bank_chain.def,\
	    tests/cases/check_spares_routed_top.def,--routed),1 spare flops outside a base chain)
	@$(call check_bad,spares,$(CHECKS_OUT)/bad/spares_stub.log,\
	  $(call spares_run,$(CHECKS_SPARES_CASE_LEFS),tests/cases/check_spares_routed_bank_stub.def,\
	    tests/cases/check_spares_routed_top.def,--routed),1 spare pins without their own via and stub)

# the routed pair that every rule passes on
check-spares-cases:
	@$(call check_run,spares,$(CHECKS_OUT)/cases/spares.log,\
	  $(call spares_run,$(CHECKS_SPARES_CASE_LEFS),tests/cases/check_spares_routed_bank.def,\
	    tests/cases/check_spares_routed_top.def,--routed))

# placed and routed cell counts, SRAM count
# The placed count always comes from the placed databases; the routed count
# joins it at the final stage.
CHECKS_SRAM_LEFS = $(CHECKS_PLATFORM)/lef/fakeram_256x128.lef $(CHECKS_PLATFORM)/lef/fakeregfile_128x64.lef
# $(1) placed bank and top DEFs, $(2) routed bank and top DEFs, or nothing
cells_run = $(CHECKS_PYTHON) checks/cells.py $(addprefix --lef ,$(CHECKS_CELL_LEFS) $(CHECKS_SRAM_LEFS)) \
  --package rtl/sf_pkg.sv --placed $(1) $(if $(strip $(2)),--routed $(2))

check-cells:
	@$(call check_run,cells,$(CHECKS_OUT)/cells.log,\
	  $(call cells_run,$(CHECKS_BUILD)/sf_bank/placed.def $(CHECKS_BUILD)/sf_slice/placed.def,\
	    $(if $(filter final,$(CHECKS_STAGE)),$(CHECKS_BUILD)/sf_bank/final.def $(CHECKS_BUILD)/sf_slice/final.def)))

# a bank with one array short, and a cut DEF
check-cells-bad:
	@$(call check_bad,cells,$(CHECKS_OUT)/bad/cells.log,\
	  $(call cells_run,tests/cases/check_cells_bank_seven_arrays.def tests/cases/check_cells_top_placed.def,),30 SRAMs placed)
	@$(call check_bad,cells,$(CHECKS_OUT)/bad/cells_cut.log,\
	  $(call cells_run,tests/cases/check_cells_cut.def tests/cases/check_cells_top_placed.def,),declares 16 items)

# layer XOR of revision B0 against A0, each level, on every layer through M1
# A % in a path stands for the level.
XOR_LEVELS ?= sf_bank sf_slice
XOR_A ?= $(CHECKS_BUILD)/%/final.gds
XOR_B ?= $(CHECKS_BUILD)/b0/%/final.gds
XOR_SAMPLES = $(CHECKS_OUT)/xor
XOR_BAD_SOURCE ?= $(XOR_SAMPLES)/base.gds
xor_run = $(CHECKS_PYTHON) checks/xor.py --layers $(CHECKS_PLATFORM)/KLayout/asap7.lyp --threads $(CHECKS_THREADS) $(1) $(2)

.PHONY: check-xor check-xor-bad check-xor-cases
check-xor:
	@status=0; for level in $(XOR_LEVELS); do \
	  echo "$$level:"; \
	  ( $(call check_run,xor,$(CHECKS_OUT)/$$level/xor.log,\
	    $(call xor_run,$(subst %,$$level,$(XOR_A)),$(subst %,$$level,$(XOR_B)))) ) || status=1; \
	done; exit $$status

$(XOR_SAMPLES)/base.gds: tests/cases/check_xor_layouts.py
	mkdir -p $(@D)
	$(CHECKS_PYTHON) tests/cases/check_xor_layouts.py sample $(CHECKS_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(@D)

# one standard cell moved by a site in a copy of the source
check-xor-bad: $(XOR_SAMPLES)/base.gds
	$(CHECKS_PYTHON) tests/cases/check_xor_layouts.py move $(XOR_BAD_SOURCE) $(XOR_SAMPLES)/moved.gds
	@$(call check_bad,xor,$(CHECKS_OUT)/bad/xor.log,\
	  $(call xor_run,$(XOR_BAD_SOURCE),$(XOR_SAMPLES)/moved.gds),layers differ)

# the sample against its metal-only change, which must pass
check-xor-cases: $(XOR_SAMPLES)/base.gds
	@$(call check_run,xor,$(CHECKS_OUT)/cases/xor.log,\
	  $(call xor_run,$(XOR_SAMPLES)/base.gds,$(XOR_SAMPLES)/metal.gds))

# spare map of A0, with the spares that each B0 change log names
SPARE_MAP = doc/spare_map.rst
SPARE_MAP_RUN ?=
SPARE_MAP_BANK_LOG ?= $(wildcard $(CHECKS_BUILD)/b0/sf_bank/eco.txt)
SPARE_MAP_SLICE_LOG ?= $(wildcard $(CHECKS_BUILD)/b0/sf_slice/eco.txt)

.PHONY: spare-map
spare-map:
	$(CHECKS_PYTHON) checks/spare_map.py $(addprefix --lef ,$(CHECKS_LEFS_sf_slice) $(CHECKS_PLATFORM)/lef/fakeram_256x128.lef) \
	  $(if $(SPARE_MAP_BANK_LOG),--usage sf_bank "2" $(SPARE_MAP_BANK_LOG)) \
	  $(if $(SPARE_MAP_SLICE_LOG),--usage sf_slice "1 and 2" $(SPARE_MAP_SLICE_LOG)) \
	  $(if $(SPARE_MAP_RUN),--run "$(SPARE_MAP_RUN)") --output $(SPARE_MAP) \
	  $(CHECKS_BUILD)/sf_bank/final.def $(CHECKS_BUILD)/sf_slice/final.def

# clock skew and insertion delay, each level
# $(1) level, $(2) DEF, $(3) a change that breaks the layout, or nothing
skew_run = SKEW_LEVEL=$(1) SKEW_DEF=$(2) SKEW_LEFS="$(CHECKS_LEFS_$(1))" SKEW_LIBS="$(CHECKS_LIBS_$(1))" \
  SKEW_SDC=constraints/$(1).sdc SKEW_RC=$(CHECKS_PLATFORM)/setRC.tcl SKEW_BREAK=$(3) \
  SKEW_SPEF=$(if $(filter final,$(CHECKS_SKEW_STAGE)),$(firstword $(wildcard $(CHECKS_BUILD)/$(1)/final.spef \
    $(CHECKS_BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_final.spef))) \
  openroad -no_init -exit -threads $(CHECKS_THREADS) checks/skew.tcl

skew_def = $(if $(filter final,$(CHECKS_SKEW_STAGE)),$(CHECKS_BUILD)/$(1)/final.def,$(CHECKS_OUT)/$(1)/cts.def)

check-skew:
	@status=0; for level in sf_bank sf_slice; do \
	  $(CHECKS_MAKE) check-skew-$$level || status=1; \
	done; exit $$status

define skew_level
.PHONY: check-skew-$(1)
check-skew-$(1):
	@echo "$(1):"
	@if [ "$$(CHECKS_SKEW_STAGE)" != final ]; then \
	  $$(CHECKS_MAKE) $$(CHECKS_OUT)/$(1)/cts.def > /dev/null 2>&1 || \
	    { echo "check skew: FAIL ($(1) has no clock tree database)"; exit 1; }; \
	fi
	@$$(call check_run,skew,$$(CHECKS_OUT)/$(1)/skew.log,$$(call skew_run,$(1),$$(call skew_def,$(1)),))
endef
$(foreach level,sf_bank sf_slice,$(eval $(call skew_level,$(level))))

check-skew-bad:
	@$(CHECKS_MAKE) $(CHECKS_OUT)/sf_bank/cts.def > /dev/null
	@$(call check_bad,skew,$(CHECKS_OUT)/bad/skew.log,\
	  $(call skew_run,sf_bank,$(CHECKS_OUT)/sf_bank/cts.def,tests/cases/check_skew_no_tree.tcl),clk_core has no tree)

# Files made from committed sources are made again on a change of their
# content, not their dates (checksum stamps; content_stamp is in the flow's
# make file).
$(eval $(call content_stamp,$(CHECKS_OUT)/stamps/stage_def.sum,checks/stage_def.tcl))
$(eval $(call content_stamp,$(CHECKS_OUT)/stamps/fourstate.sum,design.json checks/checks.mk))
$(eval $(call content_stamp,$(CHECKS_OUT)/stamps/cell_models.sum,checks/cell_models.py))

# The clock tree stage's database is read by the layout tool alone, so it is
# written out as DEF first. One rule a level: a pattern rule would put its
# stem only into the first of the two level names in the database's path.
# $(1) level
define checks_cts_def
$(CHECKS_OUT)/$(1)/cts.def: $(CHECKS_BUILD)/$(1)/orfs/results/asap7/$(1)/base/4_cts.odb $(CHECKS_OUT)/stamps/stage_def.sum
	mkdir -p $$(dir $$@)
	STAGE_DB=$$< STAGE_DEF=$$@ $$(PNR_EXE) -threads $$(CHECKS_THREADS) -exit checks/stage_def.tcl > $$(dir $$@)cts_def.log 2>&1
endef
$(foreach level,sf_bank sf_slice,$(eval $(call checks_cts_def,$(level))))

# four-state start of the RTL, the synthesized netlists and the stage's own
# netlists, where the chains are stitched and scan_out is a flop's output
$(CHECKS_OUT)/fourstate/rtl.f: $(CHECKS_OUT)/stamps/fourstate.sum
	mkdir -p $(dir $@)
	{ echo models/cells/ICGx1_ASAP7_75t_L.sv; printf '%s\n' $(CHECKS_MODELS); \
	  $(CHECKS_PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'; \
	  echo checks/fourstate_tb.sv; } > $@

$(CHECKS_OUT)/fourstate/gates.f: $(CHECKS_OUT)/cells/cells_L.v $(CHECKS_OUT)/stamps/fourstate.sum
	mkdir -p $(dir $@)
	printf '%s\n' $(CHECKS_OUT)/cells/cells_L.v $(CHECKS_OUT)/cells/cells_SL.v $(CHECKS_MODELS) \
	  $(CHECKS_BUILD)/sf_bank/synth.v $(CHECKS_BUILD)/sf_slice/synth.v checks/fourstate_tb.sv > $@

$(CHECKS_OUT)/fourstate/$(CHECKS_STAGE).f: $(CHECKS_OUT)/fourstate/gates.f
	sed 's#/synth\.v$$#/$(CHECKS_STAGE).v#' $< > $@

check-fourstate: $(CHECKS_OUT)/fourstate/rtl.f $(CHECKS_OUT)/fourstate/gates.f $(CHECKS_OUT)/fourstate/$(CHECKS_STAGE).f
	@status=0; \
	echo "RTL:"; ( $(call check_run,fourstate,$(CHECKS_OUT)/fourstate/rtl.log,\
	  tools/fourstate.sh $(CHECKS_OUT)/fourstate/rtl.f fourstate_tb $(CHECKS_OUT)/fourstate/rtl) ) || status=1; \
	echo "synthesized netlists:"; ( $(call check_run,fourstate,$(CHECKS_OUT)/fourstate/gates.log,\
	  test -s $(CHECKS_BUILD)/sf_bank/synth.v && test -s $(CHECKS_BUILD)/sf_slice/synth.v && \
	  tools/fourstate.sh $(CHECKS_OUT)/fourstate/gates.f fourstate_tb $(CHECKS_OUT)/fourstate/gates gates) ) || status=1; \
	echo "$(CHECKS_STAGE) netlists:"; ( $(call check_run,fourstate,$(CHECKS_OUT)/fourstate/$(CHECKS_STAGE).log,\
	  test -s $(CHECKS_BUILD)/sf_bank/$(CHECKS_STAGE).v && test -s $(CHECKS_BUILD)/sf_slice/$(CHECKS_STAGE).v && \
	  tools/fourstate.sh $(CHECKS_OUT)/fourstate/$(CHECKS_STAGE).f fourstate_tb $(CHECKS_OUT)/fourstate/$(CHECKS_STAGE) gates) ) || status=1; \
	exit $$status

check-fourstate-bad: $(CHECKS_OUT)/fourstate/rtl.f
	sed 's#^rtl/sf_sync.sv$$#tests/cases/check_fourstate_stuck_sync.sv#' $< > $(CHECKS_OUT)/fourstate/bad.f
	grep -q check_fourstate_stuck_sync $(CHECKS_OUT)/fourstate/bad.f
	@$(call check_bad,fourstate,$(CHECKS_OUT)/bad/fourstate.log,\
	  tools/fourstate.sh $(CHECKS_OUT)/fourstate/bad.f fourstate_tb $(CHECKS_OUT)/fourstate/bad,unknown control samples)

# scan shift through every chain
$(CHECKS_OUT)/cells/cells_L.v: $(CHECKS_OUT)/stamps/cell_models.sum
	$(CHECKS_PYTHON) checks/cell_models.py $(CHECKS_PLATFORM)/verilog/stdcell $(dir $@)

# $(1) run name, $(2) top, $(3) scan ports, $(4) netlists, $(5) scan flops, $(6) more defines
scan_run = mkdir -p $(CHECKS_OUT)/scan && \
  iverilog -g2012 -o $(CHECKS_OUT)/scan/$(1).vvp -s scan_tb -DDUT=$(2) -DCHAINS=$(3) -DLIMIT=$(5) -DFLOPS=$(5) $(6) \
    checks/scan_tb.sv $(CHECKS_OUT)/cells/cells_L.v $(CHECKS_OUT)/cells/cells_SL.v $(CHECKS_MODELS) $(4) \
    > $(CHECKS_OUT)/scan/$(1)_build.log 2>&1 && \
  vvp -n $(CHECKS_OUT)/scan/$(1).vvp

scan_flops = $$(grep -c '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_' $(1))

check-scan: $(CHECKS_OUT)/cells/cells_L.v
	@echo "bank:"; $(call check_run,scan,$(CHECKS_OUT)/scan/bank.log,\
	  test -s $(CHECKS_BUILD)/sf_bank/$(CHECKS_STAGE).v && \
	  $(call scan_run,bank,sf_bank,4,$(CHECKS_BUILD)/sf_bank/$(CHECKS_STAGE).v,$(call scan_flops,$(CHECKS_BUILD)/sf_bank/$(CHECKS_STAGE).v)))
	@echo "slice, with the bank's netlist in each bank:"; $(call check_run,scan,$(CHECKS_OUT)/scan/slice.log,\
	  test -s $(CHECKS_BUILD)/sf_slice/$(CHECKS_STAGE).v && \
	  flops=$$(( $(call scan_flops,$(CHECKS_BUILD)/sf_slice/$(CHECKS_STAGE).v) + \
	    $$(grep -c '^ *sf_bank ' $(CHECKS_BUILD)/sf_slice/$(CHECKS_STAGE).v) * $(call scan_flops,$(CHECKS_BUILD)/sf_bank/$(CHECKS_STAGE).v) )) && \
	  $(call scan_run,slice,sf_slice,24,$(CHECKS_BUILD)/sf_bank/$(CHECKS_STAGE).v $(CHECKS_BUILD)/sf_slice/$(CHECKS_STAGE).v,$$flops,-DRING))

check-scan-bad: $(CHECKS_OUT)/cells/cells_L.v
	@$(call check_bad,scan,$(CHECKS_OUT)/bad/scan.log,\
	  $(call scan_run,bad,sf_bank,4,tests/cases/check_scan_bank.v,$(call scan_flops,tests/cases/check_scan_bank.v)),2 of 4 chains)

# The 1 GHz grade's reset_mid run in the four-state simulator, which stands
# in for sign-off's run of it: that simulator drops a ring clock edge where
# the bench's reset lands on a ring edge, and reads the held data word as a
# second packet. The bad case runs it on a copy of the RTL whose
# synchronizers never leave reset, which must fail.
.PHONY: check-bench-1ghz check-bench-1ghz-bad
bench_1ghz_run = if BENCH_PERIOD=1.0 BENCH_RUNS="+test=reset_mid" BENCH_BUILD=$(1) BENCH_RTL=$(2) tools/sim_bench.sh; \
  then echo "check bench-1ghz: pass"; else echo "check bench-1ghz: FAIL reset_mid fails at 1.0 ns"; false; fi

check-bench-1ghz:
	@$(call check_run,bench-1ghz,$(CHECKS_OUT)/bench_1ghz/run.log,$(call bench_1ghz_run,$(CHECKS_OUT)/bench_1ghz,rtl))

check-bench-1ghz-bad:
	rm -rf $(CHECKS_OUT)/bench_1ghz_bad/rtl
	mkdir -p $(CHECKS_OUT)/bench_1ghz_bad/rtl
	cp rtl/*.sv $(CHECKS_OUT)/bench_1ghz_bad/rtl/
	cp tests/cases/check_fourstate_stuck_sync.sv $(CHECKS_OUT)/bench_1ghz_bad/rtl/sf_sync.sv
	@$(call check_bad,bench-1ghz,$(CHECKS_OUT)/bad/bench_1ghz.log,\
	  $(call bench_1ghz_run,$(CHECKS_OUT)/bench_1ghz_bad,$(CHECKS_OUT)/bench_1ghz_bad/rtl),reset_mid fails)
