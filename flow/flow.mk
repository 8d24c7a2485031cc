# Layout flow of the hardened levels, from synthesis through placement

ifndef TOOLS_MK
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
# the database that the equivalence check reads: CI's last stage by default
EQUIV_STAGE ?= 3_3_place_gp
FLOW_THREADS ?= $(or $(THREADS),4)
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# The RTL folder may point at another checkout of the same files.
RTL_DIR ?= rtl
sf_bank_RTL = $(RTL_DIR)/sf_pkg.sv $(wildcard $(RTL_DIR)/sf_bank_pkg.sv) \
  $(RTL_DIR)/sf_sram_tag.sv $(RTL_DIR)/sf_clock_gate.sv $(RTL_DIR)/sf_sync.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/sf_bank_*.sv))) $(RTL_DIR)/sf_bank.sv
sf_bank_MACRO_LIBS = $(SRAM_LIB)

# $(1) level, $(2) ORFS targets
orfs_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk FLOW_DIR=flow WORK_HOME=build/$(1)/orfs \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(2)

# $(1) level, $(2) short name
define flow_level
$(1)_RESULTS = build/$(1)/orfs/results/asap7/$(1)/base

.PHONY: $(2)-synth $(2)-floorplan $(2)-place-gp $(2)-place $(2)-check $(2)-check-bad $(2)-equiv $(2)-image $(2)-ci

# synthesis, with every cell counted
$(2)-synth: build/$(1)/synth/$(1).v

build/$(1)/synth/$(1).v: $$($(1)_RTL) constraints/$(1).sdc tools/synth.tcl tools/tools.mk
	mkdir -p build/$(1)/synth
	$$(call synth_run,$(1),$$($(1)_RTL),constraints/$(1).sdc,build/$(1)/synth,$$($(1)_MACRO_LIBS))
	$$(call cell_count,$(1),$$@,build/$(1)/synth/cells.txt,$$($(1)_MACRO_LIBS))
	flow/scripts/cell_summary.sh build/$(1)/synth/cells.txt | tee build/$(1)/synth/summary.txt
	cp $$@ build/$(1)/synth.v

$$($(1)_RESULTS)/1_synth.odb: build/$(1)/synth/$(1).v constraints/$(1).sdc
	mkdir -p $$($(1)_RESULTS)
	cp build/$(1)/synth/$(1).v $$($(1)_RESULTS)/1_2_yosys.v
	cp constraints/$(1).sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call orfs_run,$(1),do-1_synth)

# floorplan: scan flops, pins, arrays, taps and grid
$(2)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb flow/$(1)/config.mk \
    flow/scripts/scan_swap.tcl flow/scripts/pins.tcl flow/scripts/macro_place.tcl flow/scripts/tapcell.tcl flow/scripts/pdn.tcl
	$$(call orfs_run,$(1),do-floorplan)

# global placement, then spares and scan chains
$(2)-place-gp: $$($(1)_RESULTS)/3_3_place_gp.odb

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb \
    flow/scripts/post_global_place.tcl flow/scripts/spares.tcl flow/scripts/scan_stitch.tcl
	$$(call orfs_run,$(1),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# repair and detailed placement, the placed DEF and its report
$(2)-place: build/$(1)/placed.def

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb flow/scripts/post_resize.tcl
	$$(call orfs_run,$(1),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

build/$(1)/placed.def: $$($(1)_RESULTS)/3_place.odb flow/scripts/placed_report.tcl
	FLOW_OUT=build/$(1) $$(call orfs_run,$(1),run RUN_SCRIPT=$$(CURDIR)/flow/scripts/placed_report.tcl) \
	  > build/$(1)/placed_report.log 2>&1
	grep '^tns\|^wns\|^worst\|^cells\|^utilization\|^SLVT\|^scan_en' build/$(1)/placed_report.log

# floorplan and scan targets on the placed DEF
$(2)-check: build/$(1)/placed.def
	$$(call floorplan_check,$(1),build/$(1)/placed.def,)

# The broken copy must fail, and on the orientation of its arrays.
$(2)-check-bad: build/$(1)/placed.def
	! $$(call floorplan_check,$(1),build/$(1)/placed.def,tests/cases/$(1)_flipped_array.tcl) > build/$(1)/check_bad.log 2>&1
	grep '^check orientation: FAIL' build/$(1)/check_bad.log

$(2)-image: doc/images/$(1)_placed.png

doc/images/$(1)_placed.png: build/$(1)/placed.def flow/scripts/layout_image.tcl
	mkdir -p doc/images
	LAYOUT_DEF=build/$(1)/placed.def LAYOUT_IMAGE=build/$(1)/placed_full.png LAYOUT_LEFS="$$(FLOW_LEFS) $$($(1)_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $$(FLOW_THREADS) flow/scripts/layout_image.tcl > build/$(1)/image.log 2>&1
	convert build/$(1)/placed_full.png -colors 16 $$@

# equivalence of a stage's netlist with the RTL
$(2)-equiv: $$($(1)_RESULTS)/$$(EQUIV_STAGE).odb
	$$(call equivalence_run,$(1),$$($(1)_RESULTS)/$$(EQUIV_STAGE).odb,$$($(1)_RTL),$$($(1)_MACRO_LIBS))

# CI's share: through global placement, the checks of each mode, equivalence
$(2)-ci: $$($(1)_RESULTS)/3_3_place_gp.odb
	for mode in flow func shift; do \
	  FLOW_OUT=build/$(1) DESIGN_SDC=constraints/$(1).sdc CI_MODE=$$$$mode \
	    $$(call orfs_run,$(1),run RUN_SCRIPT=$$(CURDIR)/flow/scripts/ci_checks.tcl) > build/$(1)/ci_checks_$$$$mode.log 2>&1; \
	  grep '^ci checks\|^  ' build/$(1)/ci_checks_$$$$mode.log; \
	  ! grep 'not found' build/$(1)/ci_checks_$$$$mode.log || exit 1; \
	  grep -q '^ci checks: pass' build/$(1)/ci_checks_$$$$mode.log || exit 1; \
	done
	$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $(2)-equiv
endef

FLOW_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
sf_bank_LEFS = $(SRAM_LEF)

# $(1) level, $(2) DEF, $(3) a change that makes the layout wrong, or nothing
floorplan_check = CHECK_DEF=$(2) CHECK_LEFS="$(FLOW_LEFS) $($(1)_LEFS)" CHECK_BREAK=$(3) CHECK_CONFIG=flow/$(1)/config.mk \
  openroad -no_init -exit -threads $(FLOW_THREADS) flow/scripts/check_floorplan.tcl

$(eval $(call flow_level,sf_bank,bank))
