# Layout flow of the slice top level
#
#   slice-abstract   placeholder views of the bank, until its flow writes them
#   slice-synth      netlist and cell counts of the top's own logic
#   slice-floorplan  floorplan, scan flops, banks and SRAMs, taps and grid
#   slice-place-gp   global placement, spares and scan chains
#   slice-place      placement through detailed placement, placed DEF
#   slice-timing     placed top in the func and shift modes of sign-off
#   slice-check      placed top against its floorplan and scan targets
#   slice-picture    picture of the placed top
#   slice-cts, slice-grt, slice-route, slice-final
#                    clock tree, global route, detailed route, GDS and final files
#   slice-grt-picture  cells and congestion at global route
#   slice-equiv      placed netlist (or SLICE_EQUIV_NETLIST) against the RTL
#   slice-equiv-bad  the same check on a copy with one gate changed
#   slice-equiv-final  final netlist (or SLICE_FINAL_NETLIST) against the RTL
#   slice-power-sources  bump sites for sign-off's drop analysis
#   slice-flat-timing  both levels timed flat from their sign-off outputs
#   slice-signoff, slice-signoff-quick

ifndef TOOLS_MK
include tools/tools.mk
endif
include tools/slice.mk

# The bank's own views once its flow has written them, else a placeholder
# abstract of its floorplan size with its pins on the spine edge.
SLICE_BANK_VIEWS = build/sf_bank/views
SLICE_BANK_PLACEHOLDER = build/sf_slice/abstract
SLICE_BANK_PLACEHOLDER_SIZE = 171.92 106.16
ifneq ($(wildcard $(SLICE_BANK_VIEWS)/sf_bank.lef),)
SLICE_BANK_LEF = $(CURDIR)/$(SLICE_BANK_VIEWS)/sf_bank.lef
SLICE_BANK_LIB = $(CURDIR)/$(SLICE_BANK_VIEWS)/sf_bank_slow.lib
SLICE_BANK_FAST_LIB = $(CURDIR)/$(SLICE_BANK_VIEWS)/sf_bank_fast.lib
else
SLICE_BANK_LEF = $(CURDIR)/$(SLICE_BANK_PLACEHOLDER)/sf_bank.lef
SLICE_BANK_LIB = $(CURDIR)/$(SLICE_BANK_PLACEHOLDER)/sf_bank.lib
SLICE_BANK_FAST_LIB = $(SLICE_BANK_LIB)
endif
export SLICE_BANK_LEF SLICE_BANK_LIB SLICE_BANK_FAST_LIB

# The bank's layout goes into the GDS once its flow has written it with its
# views, its tag SRAMs as black boxes. Until then the bank is a black box too,
# like the victim store SRAMs.
ifneq ($(and $(wildcard build/sf_bank/final.gds),$(wildcard $(SLICE_BANK_VIEWS)/sf_bank.lef)),)
SLICE_BANK_GDS = $(CURDIR)/build/sf_slice/sf_bank.gds
SLICE_GDS_ALLOW_EMPTY = fakeregfile.*|fakeram.*
else
SLICE_BANK_GDS =
SLICE_GDS_ALLOW_EMPTY = fakeregfile.*|sf_bank
endif
export SLICE_BANK_GDS SLICE_GDS_ALLOW_EMPTY

REGFILE_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
REGFILE_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# Every top unit, the package first: all RTL but the bank's own files.
sf_slice_RTL = $(RTL_DIR)/sf_pkg.sv \
  $(filter-out $(RTL_DIR)/sf_pkg.sv $(RTL_DIR)/sf_bank%.sv $(RTL_DIR)/sf_sram_tag.sv $(RTL_DIR)/sf_slice.sv,$(sort $(wildcard $(RTL_DIR)/sf_*.sv))) \
  $(RTL_DIR)/sf_slice.sv
sf_slice_MACRO_LIBS = $(REGFILE_LIB) $(SLICE_BANK_LIB)
sf_slice_LEFS = $(REGFILE_LEF) $(SLICE_BANK_LEF)

.PHONY: slice-abstract

slice-abstract: $(CURDIR)/$(SLICE_BANK_PLACEHOLDER)/sf_bank.lef

$(eval $(call content_stamp,build/sf_slice/stamps/placeholder.sum,$(sf_bank_RTL) flow/sf_slice/bank_abstract.tcl tools/slice.mk))

$(CURDIR)/$(SLICE_BANK_PLACEHOLDER)/sf_bank.lef: build/sf_slice/stamps/placeholder.sum
	mkdir -p $(SLICE_BANK_PLACEHOLDER)
	$(call port_list,sf_bank,$(SLICE_BANK_PLACEHOLDER)/sf_bank_ports.json,$(sf_bank_RTL))
	tclsh flow/sf_slice/bank_abstract.tcl $(SLICE_BANK_PLACEHOLDER)/sf_bank_ports.json $(SLICE_BANK_PLACEHOLDER_SIZE) \
	  $@ $(SLICE_BANK_PLACEHOLDER)/sf_bank.lib

sf_slice_OWN_CHECKS = 1
$(eval $(call flow_level,sf_slice,slice))

# the slice's own hooks, each stage redone on a change of content of its
# scripts (checksum stamps), and on a new bank abstract
$(eval $(call content_stamp,$(sf_slice_STAMPS)/slice_floorplan.sum,flow/sf_slice/config.mk flow/sf_slice/macro_place.tcl \
  flow/sf_slice/pins.tcl flow/sf_slice/tapcell.tcl flow/sf_slice/pdn.tcl flow/sf_slice/post_pdn.tcl \
  flow/sf_slice/pre_floorplan.tcl flow/sf_slice/post_floorplan.tcl flow/sf_slice/respin_hooks.tcl))
$(eval $(call content_stamp,$(sf_slice_STAMPS)/slice_place_gp.sum,flow/sf_slice/post_global_place.tcl \
  flow/sf_slice/spares.tcl flow/sf_slice/scan_stitch.tcl))
$(eval $(call content_stamp,$(sf_slice_STAMPS)/slice_place.sum,flow/sf_slice/post_detail_place.tcl))
$(eval $(call content_stamp,$(sf_slice_STAMPS)/slice_cts.sum,constraints/sf_slice.sdc tools/slice.mk \
  flow/sf_slice/wire_rc.tcl flow/sf_slice/sram_clock_detach.tcl flow/sf_slice/sram_clock_attach.tcl \
  flow/sf_slice/post_cts.tcl flow/sf_slice/respin_timing.tcl flow/scripts/scan_reorder.tcl flow/sf_slice/stage_report.tcl))
$(eval $(call content_stamp,$(sf_slice_STAMPS)/slice_grt.sum,tools/slice_signoff_parts.tcl))
$(eval $(call content_stamp,$(sf_slice_STAMPS)/slice_route.sum,tools/slice_post_route.tcl $(SPARE_ACCESS_SCRIPTS)))
$(eval $(call content_stamp,$(sf_slice_STAMPS)/bank_gds.sum,flow/sf_slice/bank_gds.py))
$(eval $(call content_stamp,$(sf_slice_STAMPS)/power_sources.sum,flow/sf_slice/power_sources.tcl))
$(eval $(call content_stamp,$(sf_slice_STAMPS)/flat.sum,flow/sf_slice/flat_timing.tcl constraints/sf_slice.sdc))

build/sf_slice/synth/sf_slice.v: $(SLICE_BANK_LEF)
$(sf_slice_RESULTS)/2_floorplan.odb: $(sf_slice_STAMPS)/slice_floorplan.sum $(SLICE_BANK_LEF)
$(sf_slice_RESULTS)/3_3_place_gp.odb: $(sf_slice_STAMPS)/slice_place_gp.sum
$(sf_slice_RESULTS)/3_place.odb: $(sf_slice_STAMPS)/slice_place.sum

.PHONY: slice-timing
slice-timing: $(sf_slice_RESULTS)/3_place.odb flow/sf_slice/mode_timing.tcl constraints/sf_slice.sdc
	for mode in func shift; do \
	  DESIGN_SDC=constraints/sf_slice.sdc TIMING_MODE=$$mode \
	    $(call orfs_run,sf_slice,run RUN_SCRIPT=$(CURDIR)/flow/sf_slice/mode_timing.tcl) > build/sf_slice/timing_$$mode.log 2>&1 || exit 1; \
	  grep '^mode\|^tns\|^wns\|^worst slack' build/sf_slice/timing_$$mode.log; \
	done

# Picture of the placed top, drawn without the GUI: under -gui save_image
# does not write its file here (GUI-0078).
.PHONY: slice-picture
slice-picture: build/sf_slice/placed.def flow/sf_slice/layout_image.tcl
	mkdir -p doc/images
	LAYOUT_DEF=build/sf_slice/placed.def LAYOUT_IMAGE=$(CURDIR)/build/sf_slice/placed_full.png \
	  LAYOUT_LEFS="$(FLOW_LEFS) $(sf_slice_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(FLOW_THREADS) flow/sf_slice/layout_image.tcl
	convert build/sf_slice/placed_full.png -resize 1000x -colors 32 doc/images/sf_slice_placed.png

.PHONY: slice-check
slice-check: build/sf_slice/placed.def flow/sf_slice/check_floorplan.tcl
	CHECK_DEF=build/sf_slice/placed.def CHECK_LEFS="$(FLOW_LEFS) $(sf_slice_LEFS)" \
	  CHECK_MAX_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/sf_slice/config.mk) \
	  CHECK_SCAN_CHAINS=$$(sed -n 's/^export SCAN_CHAINS = //p' flow/sf_slice/config.mk) \
	  CHECK_RING_CHAIN=$$(sed -n 's/^export SCAN_RING_CHAIN = //p' flow/sf_slice/config.mk) \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/sf_slice/check_floorplan.tcl

# Clock tree, routing and finish
#   slice-cts     clock trees, victim store clocks, setup and hold repair
#   slice-grt     global route, with repair on its wires
#   slice-route   detailed route and fill cells
#   slice-final   final database, DEF, netlist and the merged GDS
SLICE_REPORTS = build/sf_slice/reports

# $(1) stage, $(2) its constraints
slice_stage_report = REPORT_STAGE=$(1) REPORT_SDC=$(2) \
  $(call orfs_run,sf_slice,run RUN_SCRIPT=$(CURDIR)/flow/sf_slice/stage_report.tcl) > $(SLICE_REPORTS)/$(1).log 2>&1 && \
  grep '^slack\|^cells' $(SLICE_REPORTS)/$(1).log | tee $(SLICE_REPORTS)/$(1).txt

.PHONY: slice-cts slice-grt slice-route slice-final

slice-cts: $(sf_slice_RESULTS)/4_cts.odb

$(sf_slice_RESULTS)/4_cts.odb: $(sf_slice_RESULTS)/3_place.odb $(sf_slice_STAMPS)/slice_cts.sum
	mkdir -p $(SLICE_REPORTS)
	$(call orfs_run,sf_slice,$(SLICE_PNR_VARS) do-cts) > build/sf_slice/cts.log 2>&1
	grep '^sram clocks\|^hold cells' build/sf_slice/cts.log
	$(call slice_stage_report,4_cts,4_cts.sdc)

slice-grt: $(sf_slice_RESULTS)/5_1_grt.odb

$(sf_slice_RESULTS)/5_1_grt.odb: $(sf_slice_RESULTS)/4_cts.odb $(sf_slice_STAMPS)/slice_grt.sum
	$(call orfs_run,sf_slice,$(SLICE_PNR_VARS) do-5_1_grt) > build/sf_slice/grt.log 2>&1
	$(call slice_stage_report,5_1_grt,5_1_grt.sdc)

slice-route: $(sf_slice_RESULTS)/5_route.odb

$(sf_slice_RESULTS)/5_route.odb: $(sf_slice_RESULTS)/5_1_grt.odb $(sf_slice_STAMPS)/slice_route.sum
	$(call orfs_run,sf_slice,$(SLICE_PNR_VARS) $(SPARE_ACCESS_VARS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) > build/sf_slice/route.log 2>&1
	grep '^spare access' build/sf_slice/route.log

slice-final: build/sf_slice/final.gds

# the bank's GDS with its via cells renamed, for the merge
$(CURDIR)/build/sf_slice/sf_bank.gds: build/sf_bank/final.gds $(sf_slice_STAMPS)/bank_gds.sum
	klayout -b -r flow/sf_slice/bank_gds.py -rd input=build/sf_bank/final.gds -rd output=$@

build/sf_slice/final.gds: $(sf_slice_RESULTS)/5_route.odb $(SLICE_BANK_GDS)
	$(call orfs_run,sf_slice,do-finish) > build/sf_slice/final.log 2>&1
	$(call orfs_run,sf_slice,do-gds) > build/sf_slice/gds.log 2>&1
	$(call slice_stage_report,6_final,6_final.sdc)
	cp $(sf_slice_RESULTS)/6_final.odb build/sf_slice/final.odb
	cp $(sf_slice_RESULTS)/6_final.def build/sf_slice/final.def
	cp $(sf_slice_RESULTS)/6_final.v build/sf_slice/final.v
	cp $(sf_slice_RESULTS)/6_final.gds $@

# Bump sites on the M9 mesh for sign-off's drop analysis: 16 um pads on a
# checkerboard of 50 um pitch, so each rail's bumps are 100 um apart along
# a row or a column. Writes the [power] table of the top's configuration.
SLICE_BUMP_PITCH = 50
SLICE_BUMP_SIZE = 16
SLICE_BUMP_STEP = 4

.PHONY: slice-power-sources
slice-power-sources: build/sf_slice/power_sources.toml

build/sf_slice/power_sources.toml: build/sf_slice/final.gds $(sf_slice_STAMPS)/power_sources.sum
	BUMP_DEF=build/sf_slice/final.def BUMP_LEFS="$(FLOW_LEFS) $(sf_slice_LEFS)" BUMP_OUT=$@ \
	  BUMP_PITCH=$(SLICE_BUMP_PITCH) BUMP_SIZE=$(SLICE_BUMP_SIZE) BUMP_STEP=$(SLICE_BUMP_STEP) \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/sf_slice/power_sources.tcl > build/sf_slice/power_sources.log 2>&1
	grep '^bumps' build/sf_slice/power_sources.log

# Flat timing across the hierarchy, from the netlists and parasitics that
# sign-off wrote for each level, at the slow (SS) and fast (FF) corner
SLICE_SIGNOFF_OUT = build/signoff/sf_slice
BANK_SIGNOFF_OUT = build/signoff/sf_bank
SLICE_FLAT_LIBS_SS = $(ASAP7_LVT_SS) $(ASAP7_SLVT_SS) $(SRAM_LIB) $(REGFILE_LIB)
SLICE_FLAT_LIBS_FF = $(subst _SS_,_FF_,$(ASAP7_LVT_SS) $(ASAP7_SLVT_SS)) $(SRAM_LIB) $(REGFILE_LIB)

# Each speed grade is timed at its own core period: SS and FF at 900 MHz
# (flat_SS.log, flat_FF.log) and at 1 GHz (flat_SS_1ghz.log, flat_FF_1ghz.log),
# on the same netlists and parasitics.
FLAT_PERIOD_900mhz = 1111
FLAT_PERIOD_1ghz = 1000

.PHONY: slice-flat-timing
slice-flat-timing: build/sf_slice/flat_SS.log build/sf_slice/flat_FF.log build/sf_slice/flat_SS_1ghz.log build/sf_slice/flat_FF_1ghz.log
	grep -H '^flat' $^

# $(1) corner, $(2) grade, $(3) log
define flat_timing
$(3): $(sf_slice_STAMPS)/flat.sum $(SLICE_SIGNOFF_OUT)/report.json $(BANK_SIGNOFF_OUT)/report.json
	CORE_PERIOD_PS=$(FLAT_PERIOD_$(2)) FLAT_CORNER=$(1) FLAT_LIBS="$(SLICE_FLAT_LIBS_$(1))" FLAT_SDC=constraints/sf_slice.sdc \
	  FLAT_BANK_NETLIST=$(BANK_SIGNOFF_OUT)/layout/final.v FLAT_BANK_SPEF=$(BANK_SIGNOFF_OUT)/parasitics/$(1).spef \
	  FLAT_TOP_NETLIST=$(SLICE_SIGNOFF_OUT)/layout/final.v FLAT_TOP_SPEF=$(SLICE_SIGNOFF_OUT)/parasitics/$(1).spef \
	  sta -no_init -exit -threads $(FLOW_THREADS) flow/sf_slice/flat_timing.tcl > $$@.tmp 2>&1; \
	  status=$$$$?; grep '^flat $(1) period' $$@.tmp; \
	  if [ $$$$status -ne 0 ] || ! grep -q '^flat $(1) period [0-9]*: pass' $$@.tmp; then \
	    mv $$@.tmp $$@.failed; echo "flat timing: FAIL, see $$@.failed"; exit 1; fi
	mv $$@.tmp $$@
endef

$(eval $(call flat_timing,SS,900mhz,build/sf_slice/flat_SS.log))
$(eval $(call flat_timing,FF,900mhz,build/sf_slice/flat_FF.log))
$(eval $(call flat_timing,SS,1ghz,build/sf_slice/flat_SS_1ghz.log))
$(eval $(call flat_timing,FF,1ghz,build/sf_slice/flat_FF_1ghz.log))

# The bad case: the same layouts at a 700 ps period must fail.
FLAT_PERIOD_bad = 700
$(eval $(call flat_timing,SS,bad,build/sf_slice/flat_SS_bad.log))

.PHONY: slice-flat-timing-bad
slice-flat-timing-bad:
	rm -f build/sf_slice/flat_SS_bad.log build/sf_slice/flat_SS_bad.log.failed
	! $(MAKE) --no-print-directory build/sf_slice/flat_SS_bad.log > build/sf_slice/flat_bad.make.log 2>&1
	grep '^flat SS period 700: FAIL' build/sf_slice/flat_SS_bad.log.failed
	@echo "slice-flat-timing-bad: pass (fails at 700 ps as it must)"

# Equivalence of a top netlist with the RTL, the banks and the victim store
# SRAMs compared at their pins. Each netlist must come with the stages of the
# synthesis that made it (SLICE_EQUIV_HINTS).
SLICE_EQUIV_NETLIST ?= build/sf_slice/placed.v
SLICE_FINAL_NETLIST ?= build/sf_slice/final.v
SLICE_EQUIV_LEFS = $(FLOW_LEFS) $(sf_slice_LEFS)

build/sf_slice/placed.v: build/sf_slice/placed.def
build/sf_slice/final.v: build/sf_slice/final.gds

.PHONY: slice-equiv slice-equiv-final slice-equiv-bad
slice-equiv: $(SLICE_EQUIV_NETLIST) tools/slice_equiv_netlist.tcl
	$(call slice_equivalence_run,$(SLICE_EQUIV_NETLIST),equiv,$(sf_slice_RTL),$(sf_slice_MACRO_LIBS),$(SLICE_EQUIV_LEFS))

slice-equiv-final: $(SLICE_FINAL_NETLIST) tools/slice_equiv_netlist.tcl
	$(call slice_equivalence_run,$(SLICE_FINAL_NETLIST),equiv_final,$(sf_slice_RTL),$(sf_slice_MACRO_LIBS),$(SLICE_EQUIV_LEFS))

# the same check on a copy with one gate changed, which must be found different
slice-equiv-bad: $(SLICE_EQUIV_NETLIST) tools/slice_equiv_netlist.tcl
	$(call slice_equivalence_bad,$(SLICE_EQUIV_NETLIST),equiv_bad,$(sf_slice_RTL),$(sf_slice_MACRO_LIBS),$(SLICE_EQUIV_LEFS))

# Pictures at global route: the cells, and the congestion of a global route
# with the flow's layer settings
.PHONY: slice-grt-picture
slice-grt-picture: $(sf_slice_RESULTS)/5_1_grt.odb flow/sf_slice/stage_def.tcl flow/sf_slice/route_image.tcl
	STAGE_DB=5_1_grt.odb STAGE_DEF=$(CURDIR)/$(SLICE_REPORTS)/5_1_grt.def \
	  $(call orfs_run,sf_slice,run RUN_SCRIPT=$(CURDIR)/flow/sf_slice/stage_def.tcl) > $(SLICE_REPORTS)/5_1_grt_def.log 2>&1
	LAYOUT_DEF=$(SLICE_REPORTS)/5_1_grt.def LAYOUT_LEFS="$(FLOW_LEFS) $(sf_slice_LEFS)" \
	  LAYOUT_IMAGE=$(SLICE_REPORTS)/5_1_grt_cells.png CONGESTION_IMAGE=$(SLICE_REPORTS)/5_1_grt_congestion.png \
	  CONGESTION_REPORT=$(SLICE_REPORTS)/5_1_grt_congestion.rpt \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(FLOW_THREADS) flow/sf_slice/route_image.tcl \
	  > $(SLICE_REPORTS)/5_1_grt_image.log 2>&1
	test -s $(SLICE_REPORTS)/5_1_grt_congestion.png

# sign-off of the whole top, and a quick look at slack and electrical rules
# between layouts
.PHONY: slice-signoff slice-signoff-1ghz slice-signoff-quick
slice-signoff: build/sf_slice/final.gds
	signoff run signoff/sf_slice.toml --out build/signoff/sf_slice -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

slice-signoff-1ghz: build/sf_slice/final.gds build/designs/sf_slice_1ghz.json
	signoff run signoff/sf_slice_1ghz.toml --out build/signoff/sf_slice_1ghz -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

slice-signoff-quick: build/sf_slice/final.gds build/designs/sf_slice_1ghz.json
	signoff run signoff/sf_slice.toml --only slack,electrical --out build/signoff/sf_slice.quick -j 8
	signoff run signoff/sf_slice_1ghz.toml --only slack,electrical --out build/signoff/sf_slice_1ghz.quick -j 8
