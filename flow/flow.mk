# Layout flow of the hardened levels, from synthesis through placement

ifndef TOOLS_MK
include tools/tools.mk
endif
include tools/layout.mk

FLOW_HOME ?= /opt/orfs/flow
# the database that the equivalence check reads: CI's last stage by default
EQUIV_STAGE ?= 3_3_place_gp
FLOW_THREADS ?= $(or $(THREADS),4)
# cores of one whole sign-off run
SIGNOFF_JOBS ?= 8
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# The RTL folder may point at another checkout of the same files.
RTL_DIR ?= rtl
sf_bank_RTL = $(RTL_DIR)/sf_pkg.sv $(wildcard $(RTL_DIR)/sf_bank_pkg.sv) \
  $(RTL_DIR)/sf_sram_tag.sv $(RTL_DIR)/sf_clock_gate.sv $(RTL_DIR)/sf_sync.sv $(RTL_DIR)/sf_checks_on.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/sf_bank_*.sv))) $(RTL_DIR)/sf_bank.sv
sf_bank_MACRO_LIBS = $(SRAM_LIB)

# $(1) level, $(2) ORFS targets
orfs_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk FLOW_DIR=flow WORK_HOME=build/$(1)/orfs \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(PNR_FLOW_VARS) $(2)

# Content stamps
# A stamp holds the checksums of its inputs and is rewritten only when one of
# them changes, so a stage that depends on it is redone for a change of
# content, never for a new date alone. Make runs side by side may check one
# stamp at once, so each writes its own temporary file.
.PHONY: FORCE
FORCE:

# $(1) stamp, $(2) inputs
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.$$$$$$$$.new && \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv -f $$@.$$$$$$$$.new $$@; fi
endef

# $(1) level, $(2) short name
define flow_level
$(1)_RESULTS = build/$(1)/orfs/results/asap7/$(1)/base
$(1)_STAMPS = build/$(1)/stamps

$$(eval $$(call content_stamp,$$($(1)_STAMPS)/synth.sum,$$($(1)_RTL) constraints/$(1).sdc tools/synth.tcl tools/tools.mk))
$$(eval $$(call content_stamp,$$($(1)_STAMPS)/netlist.sum,build/$(1)/synth/$(1).v constraints/$(1).sdc))
$$($(1)_STAMPS)/netlist.sum: build/$(1)/synth/$(1).v
$$(eval $$(call content_stamp,$$($(1)_STAMPS)/floorplan.sum,flow/$(1)/config.mk tools/layout.mk \
  flow/scripts/scan_swap.tcl flow/scripts/pins.tcl flow/scripts/macro_place.tcl flow/scripts/tapcell.tcl flow/scripts/pdn.tcl \
  $$(wildcard flow/$(1)/pre_floorplan.tcl flow/$(1)/post_floorplan.tcl flow/$(1)/respin_hooks.tcl flow/$(1)/channel_tops.tcl)))
$$(eval $$(call content_stamp,$$($(1)_STAMPS)/place_gp.sum,flow/scripts/post_global_place.tcl flow/scripts/spares.tcl flow/scripts/scan_stitch.tcl \
  $$(wildcard flow/$(1)/post_global_place.tcl)))
$$(eval $$(call content_stamp,$$($(1)_STAMPS)/place.sum,flow/scripts/post_resize.tcl))
$$(eval $$(call content_stamp,$$($(1)_STAMPS)/placed_report.sum,flow/scripts/placed_report.tcl))

.PHONY: $(2)-synth $(2)-floorplan $(2)-place-gp $(2)-place $(2)-check $(2)-check-bad $(2)-equiv $(2)-image $(2)-ci

# synthesis, with every cell counted
$(2)-synth: build/$(1)/synth/$(1).v

build/$(1)/synth/$(1).v: $$($(1)_STAMPS)/synth.sum
	mkdir -p build/$(1)/synth
	$$(call synth_run,$(1),$$($(1)_RTL),constraints/$(1).sdc,build/$(1)/synth,$$($(1)_MACRO_LIBS))
	$$(call cell_count,$(1),$$@,build/$(1)/synth/cells.txt,$$($(1)_MACRO_LIBS))
	flow/scripts/cell_summary.sh build/$(1)/synth/cells.txt | tee build/$(1)/synth/summary.txt
	cp $$@ build/$(1)/synth.v

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_STAMPS)/netlist.sum
	mkdir -p $$($(1)_RESULTS)
	cp build/$(1)/synth/$(1).v $$($(1)_RESULTS)/1_2_yosys.v
	cp constraints/$(1).sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call orfs_run,$(1),do-1_synth)

# floorplan: scan flops, pins, arrays, taps and grid
$(2)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_STAMPS)/floorplan.sum
	$$(call orfs_run,$(1),do-floorplan)

# global placement, then spares and scan chains
$(2)-place-gp: $$($(1)_RESULTS)/3_3_place_gp.odb

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_STAMPS)/place_gp.sum
	$$(call orfs_run,$(1),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# repair and detailed placement, the placed DEF and its report
$(2)-place: build/$(1)/placed.def

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_STAMPS)/place.sum
	$$(call orfs_run,$(1),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

build/$(1)/placed.def: $$($(1)_RESULTS)/3_place.odb $$($(1)_STAMPS)/placed_report.sum
	FLOW_OUT=build/$(1) $$(call orfs_run,$(1),run RUN_SCRIPT=$$(CURDIR)/flow/scripts/placed_report.tcl) \
	  > build/$(1)/placed_report.log 2>&1
	grep '^tns\|^wns\|^worst\|^cells\|^utilization\|^SLVT\|^scan_en' build/$(1)/placed_report.log

# floorplan and scan targets on the placed DEF
# A level with checks of its own (sf_slice_OWN_CHECKS, flow/slice.mk) gives
# its own recipes for the check and the equivalence targets.
ifndef $(1)_OWN_CHECKS
$(2)-check: build/$(1)/placed.def
	$$(call floorplan_check,$(1),build/$(1)/placed.def,)
endif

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
ifndef $(1)_OWN_CHECKS
$(2)-equiv: $$($(1)_RESULTS)/$$(EQUIV_STAGE).odb
	$$(call equivalence_run,$(1),$$($(1)_RESULTS)/$$(EQUIV_STAGE).odb,$$($(1)_RTL),$$($(1)_MACRO_LIBS))
endif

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

# Every spare pin gets its via and stub before detailed routing.
SPARE_ACCESS_SCRIPTS = flow/scripts/spare_access.tcl flow/scripts/spare_access_post.tcl
SPARE_ACCESS_VARS = PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/scripts/spare_access.tcl \
  POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/scripts/spare_access_post.tcl

# Clock tree, routing, finish and the views for the top
# $(1) level, $(2) short name, $(3) longest setup miss at global route that
# still goes on to detailed routing, in ps
define route_level
$(1)_REPORTS = build/$(1)/reports
$(1)_VIEWS = build/$(1)/views
$(1)_ORFS_REPORTS = build/$(1)/orfs/reports/asap7/$(1)/base

.PHONY: $(2)-cts $(2)-grt $(2)-route $(2)-final $(2)-views $(2)-signoff $(2)-signoff-1ghz $(2)-signoff-quick

$$(eval $$(call content_stamp,$$($(1)_STAMPS)/cts.sum,flow/$(1)/config.mk flow/$(1)/clock_route.mk constraints/$(1).sdc tools/layout.mk \
  flow/scripts/wire_rc.tcl flow/scripts/sram_clock_detach.tcl flow/scripts/sram_clock_attach.tcl flow/scripts/scan_reorder.tcl \
  flow/scripts/post_cts.tcl))
$$(eval $$(call content_stamp,$$($(1)_STAMPS)/route.sum,flow/$(1)/config.mk flow/$(1)/clock_route.mk tools/layout.mk))
$$(eval $$(call content_stamp,$$($(1)_STAMPS)/views.sum,constraints/$(1).sdc flow/scripts/write_views.tcl))
$$(eval $$(call content_stamp,$$($(1)_STAMPS)/detail_route.sum,$$(SPARE_ACCESS_SCRIPTS)))

# clock tree, then setup and hold repair at both corners
$(2)-cts: $$($(1)_RESULTS)/4_cts.odb

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$($(1)_STAMPS)/cts.sum
	mkdir -p $$($(1)_REPORTS)
	$$(call orfs_run,$(1),do-cts) > build/$(1)/cts.log 2>&1
	grep '^sram clocks\|^scan chain\|^hold cells' build/$(1)/cts.log
	$$(call stage_report,$(1),4_cts)

# global route, with a stop before detailed routing on overflow or a far
# setup miss
$(2)-grt: $$($(1)_RESULTS)/5_1_grt.odb

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$($(1)_STAMPS)/route.sum
	$$(call orfs_run,$(1),do-5_1_grt) > build/$(1)/grt.log 2>&1
	$$(call stage_report,$(1),5_1_grt)
	$$(PNR_ROUTE_GATE) build/$(1)/grt.log $$($(1)_REPORTS)/5_1_grt.txt $(3)

# detailed route and fill cells
$(2)-route: $$($(1)_RESULTS)/5_route.odb

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_STAMPS)/detail_route.sum
	$$(call orfs_run,$(1),$$(SPARE_ACCESS_VARS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) > build/$(1)/route.log 2>&1
	grep '^spare access' build/$(1)/route.log
	echo "router violations: $$$$(grep -c violation $$($(1)_ORFS_REPORTS)/5_route_drc.rpt)" | tee $$($(1)_REPORTS)/5_route.txt

# finish: extraction and the final database, GDS with the arrays as black
# boxes, and the files that sign-off reads
$(2)-final: build/$(1)/final.gds

build/$(1)/final.gds: $$($(1)_RESULTS)/5_route.odb
	$$(call orfs_run,$(1),do-finish) > build/$(1)/final.log 2>&1
	$$(call orfs_run,$(1),do-gds) > build/$(1)/gds.log 2>&1
	$$(call stage_report,$(1),6_final)
	cp $$($(1)_RESULTS)/6_final.odb build/$(1)/final.odb
	cp $$($(1)_RESULTS)/6_final.def build/$(1)/final.def
	cp $$($(1)_RESULTS)/6_final.v build/$(1)/final.v
	cp $$($(1)_RESULTS)/6_final.gds $$@

# a LEF abstract and one Liberty view for each corner, each in a session of
# its own, from constraints without the driving cells
$(2)-views: $$($(1)_VIEWS)/$(1).lef

$$($(1)_VIEWS)/$(1).lef: build/$(1)/final.gds $$($(1)_STAMPS)/views.sum
	mkdir -p $$($(1)_VIEWS)
	grep -v '^ *set_driving_cell' constraints/$(1).sdc > $$($(1)_VIEWS)/views.sdc
	for corner in slow typical fast; do \
	  VIEWS_OUT=$$($(1)_VIEWS) VIEWS_SDC=$$($(1)_VIEWS)/views.sdc VIEWS_CORNER=$$$$corner \
	    $$(call orfs_run,$(1),run RUN_SCRIPT=$$(CURDIR)/flow/scripts/write_views.tcl CORNERS=$$$$corner) \
	    > $$($(1)_VIEWS)/$$$$corner.log 2>&1 || exit 1; \
	  test -s $$($(1)_VIEWS)/$(1)_$$$$corner.lib || exit 1; \
	done
	test -s $$@

# sign-off of the whole level at each speed grade, and a quick look at
# slack and electrical rules
$(2)-signoff: $$($(1)_VIEWS)/$(1).lef
	signoff run signoff/$(1).toml --out build/signoff/$(1) -j $$(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

$(2)-signoff-1ghz: $$($(1)_VIEWS)/$(1).lef build/designs/$(1)_1ghz.json
	signoff run signoff/$(1)_1ghz.toml --out build/signoff/$(1)_1ghz -j $$(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

$(2)-signoff-quick: build/$(1)/final.gds build/designs/$(1)_1ghz.json
	signoff run signoff/$(1).toml --only slack,electrical --out build/signoff/$(1).quick -j 8
	signoff run signoff/$(1)_1ghz.toml --only slack,electrical --out build/signoff/$(1)_1ghz.quick -j 8
endef

# $(1) level, $(2) stage
stage_report = REPORT_STAGE=$(2) $(call orfs_run,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_report.tcl) \
  > $($(1)_REPORTS)/$(2).log 2>&1 && grep '^slack\|^tns\|^wns\|^cells\|^cell area\|^Design area' $($(1)_REPORTS)/$(2).log \
  | tee $($(1)_REPORTS)/$(2).txt

$(eval $(call route_level,sf_bank,bank,50))

# picture of a routed level, from its final DEF
# $(1) level, $(2) short name
define routed_image
.PHONY: $(2)-routed-image
$(2)-routed-image: doc/images/$(1)_routed.png

doc/images/$(1)_routed.png: build/$(1)/final.def flow/scripts/layout_image.tcl
	mkdir -p doc/images
	LAYOUT_DEF=build/$(1)/final.def LAYOUT_IMAGE=build/$(1)/routed_full.png LAYOUT_LEFS="$$(FLOW_LEFS) $$($(1)_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $$(FLOW_THREADS) flow/scripts/layout_image.tcl > build/$(1)/routed_image.log 2>&1
	convert build/$(1)/routed_full.png -colors 16 $$@
endef

$(eval $(call routed_image,sf_bank,bank))

# cells and congestion of the bank at global route
.PHONY: bank-grt-picture
bank-grt-picture: $(sf_bank_RESULTS)/5_1_grt.odb flow/sf_slice/stage_def.tcl flow/sf_bank/congestion_map.py
	STAGE_DB=5_1_grt.odb STAGE_DEF=$(CURDIR)/$(sf_bank_REPORTS)/5_1_grt.def \
	  $(call orfs_run,sf_bank,run RUN_SCRIPT=$(CURDIR)/flow/sf_slice/stage_def.tcl) > $(sf_bank_REPORTS)/5_1_grt_def.log 2>&1
	LAYOUT_DEF=$(sf_bank_REPORTS)/5_1_grt.def LAYOUT_IMAGE=$(sf_bank_REPORTS)/5_1_grt_cells.png LAYOUT_LEFS="$(FLOW_LEFS) $(sf_bank_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(FLOW_THREADS) flow/scripts/layout_image.tcl > $(sf_bank_REPORTS)/5_1_grt_image.log 2>&1
	python3 flow/sf_bank/congestion_map.py $(sf_bank_ORFS_REPORTS)/congestion.rpt $(sf_bank_REPORTS)/5_1_grt.def \
	  $(sf_bank_REPORTS)/5_1_grt_congestion.ppm | tee $(sf_bank_REPORTS)/5_1_grt_congestion.txt
	convert $(sf_bank_REPORTS)/5_1_grt_congestion.ppm $(sf_bank_REPORTS)/5_1_grt_congestion.png
$(eval $(call routed_image,sf_slice,slice))
