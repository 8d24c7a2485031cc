# Metal-only respin B0: patch synthesis, spare rewiring, GDS, views and
# equivalence (see tools/README.rst)
#
#   b0-bank-patch, b0-slice-patch   the patch logic of each level, on spares' cells
#   b0-gates, b0-gates-bad          gates of each change against the limit, and
#                                   copies of the bank patch past it, which must fail
#   b0-bank-eco, b0-slice-eco       the patch wired into the routed A0 database
#   b0-bank-gds, b0-slice-gds       B0 GDS; the bank's goes into the top's
#   b0-bank-views                   LEF and a Liberty view a corner of the B0 bank
#   b0-bank-equiv, b0-slice-equiv   B0 netlist of a level against the B0 RTL
#   b0-bank-synth, b0-slice-synth   B0 RTL synthesized as A0's, for sign-off's files.synth
#   b0-slice-cuts                   which cut points of the notice hold the A0 top has
#   b0-bank, b0-slice               all of a level

ifndef TOOLS_MK
include tools/tools.mk
endif

# routed A0 databases, and the A0 synthesis stages that guide equivalence
B0_A0_BUILD ?= $(or $(BUILD),build)
B0_BANK_A0_DB ?= $(B0_A0_BUILD)/sf_bank/final.odb
B0_SLICE_A0_DB ?= $(B0_A0_BUILD)/sf_slice/final.odb
B0_BANK_A0_STAGES ?= $(B0_A0_BUILD)/sf_bank/synth/stages
# The top's check pairs registers by the stages of B0's own synthesis: with
# A0's stages it ran out of its 900 s without an answer, with B0's it
# answered in under 30 s.
B0_SLICE_HINT_STAGES ?= $(B0_SLICE)/synth/stages
B0_THREADS ?= $(or $(THREADS),4)

B0_BANK = $(B0_BUILD)/sf_bank
B0_SLICE = $(B0_BUILD)/sf_slice
B0_BANK_RESULTS = $(B0_BANK)/orfs/results/asap7/sf_bank/base
B0_SLICE_RESULTS = $(B0_SLICE)/orfs/results/asap7/sf_slice/base
B0_BANK_RTL = $(abspath $(patsubst $(RTL_DIR)/%,$(B0_RTL)/%,$(sf_bank_RTL)))
B0_SLICE_RTL = $(abspath $(patsubst $(RTL_DIR)/%,$(B0_RTL)/%,$(sf_slice_RTL)))

# Patch logic maps onto the cells of a spare group only. Its register comes
# out as DFFHQN and takes a spare SDFH, whose scan pins stay in the chain.
B0_SPARE_CELLS = NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L AOI22x1_ASAP7_75t_L \
  AO22x1_ASAP7_75t_L BUFx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
B0_PATCH_PERIOD = 1111
B0_GATE_LIMIT = 30

# $(1) module, $(2) source, $(3) netlist
b0_patch_synth = \
  $(SYNTH_EXE) --top $(1) $(addprefix --lib ,$(ASAP7_LVT_SS)) \
    $$(zcat -f $(ASAP7_LVT_SS) | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' \
       | grep -v -x -F $(addprefix -e ,$(B0_SPARE_CELLS)) | sed 's/^/--dont-use /') \
    --period $(B0_PATCH_PERIOD) --same-polarity --no-port-buffers --goal area --effort 4 \
    -o $(3) $(2) > $(3).log 2>&1 && \
  grep 'FLOW-040' $(3).log

# Cells of a patch netlist, the register included, against the limit of a change
# $(1) netlist, $(2) change
b0_gate_check = \
  count=$$(grep -c '^ *[A-Za-z0-9]*_ASAP7_75t_[LRS] ' $(1)); \
  echo "$(2): $$count cells of at most $(B0_GATE_LIMIT)"; \
  test "$$count" -gt 0 -a "$$count" -le $(B0_GATE_LIMIT)

# the stock flow's make, on a B0 level's own work folder
# $(1) level, $(2) targets and settings
b0_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk FLOW_DIR=flow WORK_HOME=$(abspath $(B0_BUILD))/$(1)/orfs \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(B0_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(2)

# lines of an ECO log that its summary keeps
B0_ECO_LINES = '^found \|^moved \|^tied \|^patch \|^touched \|^spare \|^held\|^routed:\|^wiring \|^router \|^timing \|^worst \|^tns \|^bank \|ANT-000[12]'

# The top reads the B0 bank's views and GDS.
B0_SLICE_BANK = SLICE_BANK_LEF=$(abspath $(B0_BANK)/views/sf_bank.lef) \
  SLICE_BANK_LIB=$(abspath $(B0_BANK)/views/sf_bank_slow.lib) \
  SLICE_BANK_FAST_LIB=$(abspath $(B0_BANK)/views/sf_bank_fast.lib) \
  SLICE_BANK_GDS=$(abspath $(B0_SLICE)/sf_bank.gds) SLICE_GDS_ALLOW_EMPTY='fakeregfile.*|fakeram.*'

.PHONY: b0-bank b0-bank-patch b0-bank-eco b0-bank-gds b0-bank-views b0-bank-equiv
.PHONY: b0-slice b0-slice-patch b0-slice-eco b0-slice-gds b0-slice-equiv b0-gates b0-gates-bad
.PHONY: b0-bank-synth b0-slice-synth b0-slice-cuts

b0-bank: b0-bank-gds b0-bank-views
b0-slice: b0-slice-gds

# patch logic
b0-bank-patch: $(B0_BANK)/patch.v
b0-slice-patch: $(B0_SLICE)/sf_slice_inflight_patch.v

# Every step below is redone when its committed inputs change in content,
# not in date: each stamp holds their checksums and is rewritten only when
# they differ (content_stamp, in the flow's make file). The patch synthesis
# has a stamp of its settings too.
B0_TOOL_STAMPS = $(B0_BUILD)/stamps
$(eval $(call content_stamp,$(B0_TOOL_STAMPS)/bank_patch.sum,eco/b0/sf_bank_patch.sv))
$(eval $(call content_stamp,$(B0_TOOL_STAMPS)/slice_patch.sum,eco/b0/sf_slice_inflight_patch.sv))
$(eval $(call content_stamp,$(B0_TOOL_STAMPS)/bank_eco.sum,eco/sf_bank_b0.tcl eco/spare_patch.tcl tools/held_route.tcl))
$(eval $(call content_stamp,$(B0_TOOL_STAMPS)/slice_eco.sum,eco/sf_slice_b0.tcl eco/spare_patch.tcl tools/held_route.tcl eco/net_signatures.tcl))
$(eval $(call content_stamp,$(B0_TOOL_STAMPS)/bank_gds.sum,flow/sf_slice/bank_gds.py))
$(eval $(call content_stamp,$(B0_TOOL_STAMPS)/bank_views.sum,flow/scripts/write_views.tcl constraints/sf_bank.sdc))
$(eval $(call content_stamp,$(B0_TOOL_STAMPS)/bank_synth.sum,constraints/sf_bank.sdc tools/synth.tcl))
$(eval $(call content_stamp,$(B0_TOOL_STAMPS)/slice_synth.sum,constraints/sf_slice.sdc tools/synth.tcl))
$(eval $(call content_stamp,$(B0_TOOL_STAMPS)/reference.sum,eco/sf_slice_probes.tcl constraints/sf_slice.sdc $(sf_slice_RTL)))
$(eval $(call content_stamp,$(B0_TOOL_STAMPS)/signatures.sum,eco/sf_slice_inflight_cuts.tcl eco/net_signatures.tcl))
B0_PATCH_STAMP = $(B0_BUILD)/stamps/patch_settings.txt
$(B0_PATCH_STAMP): FORCE
	@mkdir -p $(@D)
	@echo '$(B0_SPARE_CELLS) $(B0_PATCH_PERIOD) $(SYNTH_EXE)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B0_BANK)/patch.v: $(B0_TOOL_STAMPS)/bank_patch.sum $(B0_PATCH_STAMP)
	mkdir -p $(@D)
	$(call b0_patch_synth,sf_bank_patch,eco/b0/sf_bank_patch.sv,$@)

$(B0_SLICE)/sf_slice_inflight_patch.v: $(B0_TOOL_STAMPS)/slice_patch.sum $(B0_PATCH_STAMP)
	mkdir -p $(@D)
	$(call b0_patch_synth,sf_slice_inflight_patch,eco/b0/sf_slice_inflight_patch.sv,$@)

b0-gates: $(B0_BANK)/patch.v $(B0_SLICE)/sf_slice_inflight_patch.v
	@status=0; \
	{ $(call b0_gate_check,$(B0_BANK)/patch.v,saturation flag in the bank); } || status=1; \
	{ $(call b0_gate_check,$(B0_SLICE)/sf_slice_inflight_patch.v,notice hold); } || status=1; \
	exit $$status

# The bank's patch is a few cells, so the bad case takes as many copies of
# it as pass the limit.
b0-gates-bad: $(B0_BANK)/patch.v
	count=$$(grep -c '^ *[A-Za-z0-9]*_ASAP7_75t_[LRS] ' $<); \
	  for copy in $$(seq $$(( $(B0_GATE_LIMIT) / count + 1 ))); do cat $<; done > $(B0_BANK)/patch_over.v
	! { $(call b0_gate_check,$(B0_BANK)/patch_over.v,bank patch past the limit); }

# spares wired into the routed A0 database, the touched nets routed
b0-bank-eco: $(B0_BANK)/final.odb

$(B0_BANK)/final.odb: $(B0_BANK)/patch.v $(B0_BANK_A0_DB) $(B0_TOOL_STAMPS)/bank_eco.sum
	$(call b0_gate_check,$(B0_BANK)/patch.v,bank saturation flag)
	HELD_ROUTE_TCL=$(CURDIR)/tools/held_route.tcl ECO_START_DB=$(abspath $(B0_BANK_A0_DB)) ECO_PATCH=$(abspath $(B0_BANK)/patch.v) \
	  $(call b0_orfs,sf_bank,run RUN_SCRIPT=$(CURDIR)/eco/sf_bank_b0.tcl) > $(B0_BANK)/eco.log 2>&1
	grep $(B0_ECO_LINES) $(B0_BANK)/eco.log | tee $(B0_BANK)/eco.txt
	grep -q '^wiring faults: 0$$' $(B0_BANK)/eco.txt
	cp $(B0_BANK_RESULTS)/6_final.def $(B0_BANK)/final.def
	cp $(B0_BANK_RESULTS)/6_final.v $(B0_BANK)/final.v
	cp $(B0_BANK_RESULTS)/6_final.spef $(B0_BANK)/final.spef
	cp $(B0_BANK_RESULTS)/6_final.odb $@

b0-slice-eco: $(B0_SLICE)/final.odb

$(B0_SLICE)/final.odb: $(B0_SLICE)/sf_slice_inflight_patch.v $(B0_SLICE)/reference.sig $(B0_SLICE_A0_DB) \
  $(B0_BANK)/views/sf_bank.lef $(B0_TOOL_STAMPS)/slice_eco.sum
	$(call b0_gate_check,$(B0_SLICE)/sf_slice_inflight_patch.v,notice hold)
	HELD_ROUTE_TCL=$(CURDIR)/tools/held_route.tcl ECO_START_DB=$(abspath $(B0_SLICE_A0_DB)) ECO_PATCH_DIR=$(abspath $(B0_SLICE)) \
	  ECO_SIGNATURES=$(abspath $(B0_SLICE))/reference.sig \
	  ECO_A0_BANK_LEF=$(abspath $(B0_A0_BUILD)/sf_bank/views/sf_bank.lef) \
	  $(call b0_orfs,sf_slice,run RUN_SCRIPT=$(CURDIR)/eco/sf_slice_b0.tcl $(B0_SLICE_BANK)) > $(B0_SLICE)/eco.log 2>&1
	grep $(B0_ECO_LINES) $(B0_SLICE)/eco.log | tee $(B0_SLICE)/eco.txt
	grep -q '^wiring faults: 0$$' $(B0_SLICE)/eco.txt
	cp $(B0_SLICE_RESULTS)/6_final.def $(B0_SLICE)/final.def
	cp $(B0_SLICE_RESULTS)/6_final.v $(B0_SLICE)/final.v
	cp $(B0_SLICE_RESULTS)/6_final.spef $(B0_SLICE)/final.spef
	cp $(B0_SLICE_RESULTS)/6_final.odb $@

# GDS: the flow's own merge, from the B0 DEF
b0-bank-gds: $(B0_BANK)/final.gds
b0-slice-gds: $(B0_SLICE)/final.gds

$(B0_BANK)/final.gds: $(B0_BANK)/final.odb
	$(call b0_orfs,sf_bank,do-gds) > $(B0_BANK)/gds.log 2>&1
	cp $(B0_BANK_RESULTS)/6_final.gds $@

$(B0_SLICE)/sf_bank.gds: $(B0_BANK)/final.gds $(B0_TOOL_STAMPS)/bank_gds.sum
	mkdir -p $(@D)
	klayout -b -r flow/sf_slice/bank_gds.py -rd input=$< -rd output=$@

$(B0_SLICE)/final.gds: $(B0_SLICE)/final.odb $(B0_SLICE)/sf_bank.gds
	$(call b0_orfs,sf_slice,do-gds $(B0_SLICE_BANK)) > $(B0_SLICE)/gds.log 2>&1
	cp $(B0_SLICE_RESULTS)/6_final.gds $@

# the B0 bank's views for the top, as the A0 flow writes them
b0-bank-views: $(B0_BANK)/views/sf_bank.lef

$(B0_BANK)/views/sf_bank.lef: $(B0_BANK)/final.odb $(B0_TOOL_STAMPS)/bank_views.sum
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' constraints/sf_bank.sdc > $(@D)/views.sdc
	for corner in slow typical fast; do \
	  VIEWS_OUT=$(abspath $(@D)) VIEWS_SDC=$(abspath $(@D))/views.sdc VIEWS_CORNER=$$corner \
	    $(call b0_orfs,sf_bank,run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl CORNERS=$$corner) \
	    > $(@D)/$$corner.log 2>&1 || exit 1; \
	  test -s $(@D)/sf_bank_$$corner.lib || exit 1; \
	done
	test -s $@

# the B0 RTL synthesized by A0's rules
b0-bank-synth: $(B0_BANK)/synth.v
b0-slice-synth: $(B0_SLICE)/synth.v

$(B0_BANK)/synth.v: $(B0_RTL)/patched $(B0_TOOL_STAMPS)/bank_synth.sum
	mkdir -p $(B0_BANK)/synth
	$(call synth_run,sf_bank,$(B0_BANK_RTL),constraints/sf_bank.sdc,$(B0_BANK)/synth,$(sf_bank_MACRO_LIBS))
	cp $(B0_BANK)/synth/sf_bank.v $@

$(B0_SLICE)/synth.v: $(B0_RTL)/patched $(B0_BANK)/views/sf_bank.lef $(B0_TOOL_STAMPS)/slice_synth.sum
	mkdir -p $(B0_SLICE)/synth
	$(call synth_run,sf_slice,$(B0_SLICE_RTL),constraints/sf_slice.sdc,$(B0_SLICE)/synth,$(REGFILE_LIB) $(abspath $(B0_BANK)/views/sf_bank_slow.lib))
	cp $(B0_SLICE)/synth/sf_slice.v $@

# Nets of the in-flight table by value: a synthesis of the A0 RTL that keeps
# the table's nets by name gives the values that the top's ECO and the report
# of cut points look for in the routed A0 top
B0_A0_BANK_VIEWS = SLICE_BANK_LEF=$(abspath $(B0_A0_BUILD)/sf_bank/views/sf_bank.lef) \
  SLICE_BANK_LIB=$(abspath $(B0_A0_BUILD)/sf_bank/views/sf_bank_slow.lib) \
  SLICE_BANK_FAST_LIB=$(abspath $(B0_A0_BUILD)/sf_bank/views/sf_bank_fast.lib)

b0-slice-cuts: $(B0_SLICE)/cuts.txt

$(B0_SLICE)/reference.v: $(B0_TOOL_STAMPS)/reference.sum
	mkdir -p $(@D)
	$(SYNTH_EXE) --top sf_slice $(addprefix --lib ,$(ASAP7_LVT_SS) $(ASAP7_SLVT_SS) $(REGFILE_LIB) \
	    $(B0_A0_BUILD)/sf_bank/views/sf_bank_slow.lib) \
	  --sdc constraints/sf_slice.sdc --sdc eco/sf_slice_probes.tcl --sdc-dir /opt/signoff \
	  --registers keep --same-polarity --threads $(B0_THREADS) -o $@ $(sf_slice_RTL) > $@.log 2>&1

$(B0_SLICE)/reference.sig: $(B0_SLICE)/reference.v $(B0_TOOL_STAMPS)/signatures.sum
	ECO_SIGNATURE_NETLIST=$(abspath $<) ECO_SIGNATURES=$(abspath $@) \
	  $(call b0_orfs,sf_slice,run RUN_SCRIPT=$(CURDIR)/eco/sf_slice_inflight_cuts.tcl $(B0_A0_BANK_VIEWS)) \
	  > $(B0_SLICE)/reference_signatures.log 2>&1

$(B0_SLICE)/cuts.txt: $(B0_SLICE)/reference.sig $(B0_SLICE_A0_DB) $(B0_TOOL_STAMPS)/signatures.sum
	ECO_START_DB=$(abspath $(B0_SLICE_A0_DB)) ECO_SIGNATURES=$(abspath $(B0_SLICE))/reference.sig \
	  $(call b0_orfs,sf_slice,run RUN_SCRIPT=$(CURDIR)/eco/sf_slice_inflight_cuts.tcl $(B0_A0_BANK_VIEWS)) \
	  > $(B0_SLICE)/cuts.log 2>&1
	grep '^cut ' $(B0_SLICE)/cuts.log > $@
	grep '^cut summary' $@

# Equivalence of each B0 level with the B0 RTL, by the A0 rules. The rules
# write under build/LEVEL/ of the folder they run in and take the synthesis
# stages from there, so each runs in a folder of its own that holds links
# to tools/ and a copy of A0's stages as hints.
# $(1) level, $(2) A0 stages
define b0_equiv_root
rm -rf $(B0_BUILD)/$(1)/equiv_root
mkdir -p $(B0_BUILD)/$(1)/equiv_root/build/$(1)/synth
ln -s $(CURDIR)/tools $(B0_BUILD)/$(1)/equiv_root/tools
cp -r $(2) $(B0_BUILD)/$(1)/equiv_root/build/$(1)/synth/stages
endef

b0-bank-equiv: $(B0_BANK)/final.odb $(B0_RTL)/patched
	$(call b0_equiv_root,sf_bank,$(B0_BANK_A0_STAGES))
	cd $(B0_BANK)/equiv_root && \
	  $(call equivalence_run,sf_bank,$(abspath $(B0_BANK)/final.odb),$(B0_BANK_RTL),$(sf_bank_MACRO_LIBS))

b0-slice-equiv: $(B0_SLICE)/final.odb $(B0_RTL)/patched $(B0_SLICE)/synth.v
	$(call b0_equiv_root,sf_slice,$(B0_SLICE_HINT_STAGES))
	cd $(B0_SLICE)/equiv_root && \
	  $(call slice_equivalence_run,$(abspath $(B0_SLICE)/final.v),equiv_b0,$(B0_SLICE_RTL),$(REGFILE_LIB) $(abspath $(B0_BANK)/views/sf_bank_slow.lib),$(abspath $(FLOW_LEFS) $(REGFILE_LEF) $(B0_BANK)/views/sf_bank.lef))

