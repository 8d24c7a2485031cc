# Hand-off views for chip integration
#
#   handoff       each revision of HANDOFF_REVISIONS (a0, or a0 b0)
#   handoff-a0    A0, from the routed databases of the level flows
#   handoff-b0    B0, from the respin's databases
#   handoff-bad   broken inputs, on which the hand-off must fail

ifndef TOOLS_MK
include tools/tools.mk
endif
include tools/handoff.mk

HANDOFF_DIR ?= $(or $(BUILD),build)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_REVISIONS ?= a0

# Routed database (STEM.odb) and merged GDS (STEM.gds) of each level
HANDOFF_A0_BANK ?= $(or $(BUILD),build)/sf_bank/final
HANDOFF_A0_SLICE ?= $(or $(BUILD),build)/sf_slice/final
HANDOFF_B0_BANK ?= $(or $(BUILD),build)/b0/sf_bank/final
HANDOFF_B0_SLICE ?= $(or $(BUILD),build)/b0/sf_slice/final

HANDOFF_CORNERS = slow typical fast
HANDOFF_SCRIPTS = flow/scripts/handoff_gds.py flow/scripts/handoff_physical.tcl flow/scripts/handoff_corner.tcl \
  flow/scripts/handoff_sdc.tcl tools/handoff.mk
HANDOFF_MODES = func shift
# Each speed grade gets the SDC of each mode at its own core period (ps).
# The Liberty views and parasitics serve both grades, since one layout does.
HANDOFF_GRADES = 900mhz 1ghz
HANDOFF_PERIOD_900mhz = 1111
HANDOFF_PERIOD_1ghz = 1000
HANDOFF_RC_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# libraries of each corner
# The SRAMs have a typical view only, which serves every corner. The top
# reads the bank view that the same revision's hand-off wrote.
HANDOFF_CELLS_slow = $(ASAP7_LVT_SS) $(ASAP7_SLVT_SS)
HANDOFF_CELLS_typical = $(subst _SS_,_TT_,$(HANDOFF_CELLS_slow))
HANDOFF_CELLS_fast = $(subst _SS_,_FF_,$(HANDOFF_CELLS_slow))
HANDOFF_MACROS_sf_bank = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
HANDOFF_MACROS_sf_slice = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# $(1) revision, $(2) level, $(3) corner
handoff_libs = $(HANDOFF_CELLS_$(3)) $(HANDOFF_MACROS_$(2)) \
  $(if $(filter sf_slice,$(2)),$(HANDOFF_DIR)/$(1)/sf_bank/sf_bank_$(3).lib)

# $(1) revision, $(2) level
handoff_stem = $(HANDOFF_$(1)_$(if $(filter sf_bank,$(2)),BANK,SLICE))

# GDS checks: the cells that may stay empty are the SRAMs, whose layout is
# not part of the kit, and the top's bank must hold the bank's own GDS.
HANDOFF_GDS_sf_bank = -rd allow_empty='fakeram_256x128'
HANDOFF_GDS_sf_slice = -rd allow_empty='fakeram_256x128|fakeregfile_128x64' -rd block=sf_bank

# Files of a session move into the hand-off only if each one is there.
# $(1) work folder, $(2) hand-off folder, $(3) file names
handoff_move = for file in $(3); do test -s $(1)/$$file || { echo "handoff: $(1)/$$file was not written"; exit 1; }; done; \
  for file in $(3); do mv $(1)/$$file $(2)/$$file; done

# A missing input stops the hand-off with its name.
# $(1) files
handoff_require = missing=0; \
  for file in $(1); do \
    if [ ! -s $$file ]; then echo "handoff: missing input $$file"; missing=1; fi; \
  done; \
  [ $$missing -eq 0 ]

.PHONY: handoff handoff-a0 handoff-b0 handoff-bad FORCE
FORCE:

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# $(1) revision, $(2) level
define handoff_level

# inputs, by their checksums, so that a new database, a changed script or
# changed constraints redo the views, and a new date alone does not
$(HANDOFF_WORK)/$(1)/$(2)/inputs.sum: FORCE
	@mkdir -p $$(@D)
	@$$(call handoff_require,$(call handoff_stem,$(1),$(2)).odb $(call handoff_stem,$(1),$(2)).gds)
	@sha256sum $(call handoff_stem,$(1),$(2)).odb $(call handoff_stem,$(1),$(2)).gds $(HANDOFF_SCRIPTS) \
	  constraints/$(2).sdc > $$@.$$$$$$$$.new && \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv -f $$@.$$$$$$$$.new $$@; fi

# merged GDS
$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(HANDOFF_WORK)/$(1)/$(2)/inputs.sum \
    $(if $(filter sf_slice,$(2)),$(HANDOFF_DIR)/$(1)/sf_bank/sf_bank.gds)
	mkdir -p $$(@D)
	cp $(call handoff_stem,$(1),$(2)).gds $(HANDOFF_WORK)/$(1)/$(2)/$(2).gds
	klayout -b -r flow/scripts/handoff_gds.py -rd gds=$(HANDOFF_WORK)/$(1)/$(2)/$(2).gds -rd top=$(2) $(HANDOFF_GDS_$(2)) \
	  $(if $(filter sf_slice,$(2)),-rd block_gds=$(HANDOFF_DIR)/$(1)/sf_bank/sf_bank.gds) \
	  > $(HANDOFF_WORK)/$(1)/$(2)/gds.log 2>&1 || { cat $(HANDOFF_WORK)/$(1)/$(2)/gds.log; exit 1; }
	grep '^gds' $(HANDOFF_WORK)/$(1)/$(2)/gds.log
	mv $(HANDOFF_WORK)/$(1)/$(2)/$(2).gds $$@

# abstract and netlists
# Each session writes into the work folder, and its files move into the
# hand-off only once all of them are there, so a failed session leaves no
# file that looks finished.
$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef $(HANDOFF_DIR)/$(1)/$(2)/$(2).v $(HANDOFF_DIR)/$(1)/$(2)/$(2)_physical.v &: \
    $(HANDOFF_WORK)/$(1)/$(2)/inputs.sum
	mkdir -p $(HANDOFF_DIR)/$(1)/$(2)
	@$$(call handoff_session,HANDOFF_DB=$(call handoff_stem,$(1),$(2)).odb \
	  HANDOFF_LEF=$(HANDOFF_WORK)/$(1)/$(2)/$(2).lef HANDOFF_NETLIST=$(HANDOFF_WORK)/$(1)/$(2)/$(2).v \
	  HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_WORK)/$(1)/$(2)/$(2)_physical.v,flow/scripts/handoff_physical.tcl,$(HANDOFF_WORK)/$(1)/$(2)/physical.log)
	grep '^cells' $(HANDOFF_WORK)/$(1)/$(2)/physical.log
	@$$(call handoff_move,$(HANDOFF_WORK)/$(1)/$(2),$(HANDOFF_DIR)/$(1)/$(2),$(2).lef $(2).v $(2)_physical.v)

# the level's constraints with no mode and without driving cells, for the
# timing views
$(HANDOFF_WORK)/$(1)/$(2)/views.sdc: $(HANDOFF_WORK)/$(1)/$(2)/inputs.sum
	mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' constraints/$(2).sdc > $$@

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$(1),$(2),$(corner)))

$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),$(call handoff_mode,$(1),$(2),$(mode),$(grade))))
endef

# parasitics and the Liberty view at one corner, in a session of their own
# $(1) revision, $(2) level, $(3) corner
define handoff_corner

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(3).lib $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(3).spef &: \
    $(HANDOFF_WORK)/$(1)/$(2)/inputs.sum $(HANDOFF_WORK)/$(1)/$(2)/views.sdc \
    $(filter $(HANDOFF_DIR)/%,$(call handoff_libs,$(1),$(2),$(3)))
	mkdir -p $(HANDOFF_DIR)/$(1)/$(2)
	@$$(call handoff_session,HANDOFF_CORNER=$(3) HANDOFF_LIBS="$(call handoff_libs,$(1),$(2),$(3))" \
	  HANDOFF_DB=$(call handoff_stem,$(1),$(2)).odb HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) \
	  HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/$(1)/$(2)/views.sdc HANDOFF_LEVEL_SDC=constraints/$(2).sdc HANDOFF_SPEF=$(HANDOFF_WORK)/$(1)/$(2)/$(2)_$(3).spef \
	  HANDOFF_LIB=$(HANDOFF_WORK)/$(1)/$(2)/$(2)_$(3).lib HANDOFF_LIBRARY=$(2)_$(3),flow/scripts/handoff_corner.tcl,$(HANDOFF_WORK)/$(1)/$(2)/$(3).log)
	grep '^corner\|^worst slack' $(HANDOFF_WORK)/$(1)/$(2)/$(3).log
	@$$(call handoff_move,$(HANDOFF_WORK)/$(1)/$(2),$(HANDOFF_DIR)/$(1)/$(2),$(2)_$(3).lib $(2)_$(3).spef)
endef

# The SDC of one mode at one speed grade, written on the extracted layout
# and then read back in a session of its own, which must time exactly as
# the source did.
# $(1) revision, $(2) level, $(3) mode, $(4) grade
define handoff_mode

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(3)_$(4).sdc: $(HANDOFF_WORK)/$(1)/$(2)/inputs.sum \
    $(HANDOFF_DIR)/$(1)/$(2)/$(2)_slow.spef $(HANDOFF_DIR)/$(1)/$(2)/$(2)_fast.spef \
    $(filter $(HANDOFF_DIR)/%,$(call handoff_libs,$(1),$(2),slow) $(call handoff_libs,$(1),$(2),fast))
	mkdir -p $$(@D)
	@$$(call handoff_session,$(call handoff_sdc_settings,$(1),$(2)) HANDOFF_MODE=$(3) HANDOFF_GRADE=$(4) \
	  CORE_PERIOD_PS=$(HANDOFF_PERIOD_$(4)) HANDOFF_SDC_SOURCE=constraints/$(2).sdc \
	  HANDOFF_SDC_OUT=$(HANDOFF_WORK)/$(1)/$(2)/$(2)_$(3)_$(4).sdc,flow/scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)/$(2)/$(3)_$(4)_sdc.log)
	@$$(call handoff_session,$(call handoff_sdc_settings,$(1),$(2)) \
	  HANDOFF_SDC_SOURCE=$(HANDOFF_WORK)/$(1)/$(2)/$(2)_$(3)_$(4).sdc,flow/scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)/$(2)/$(3)_$(4)_sdc_check.log)
	@$$(call handoff_sdc_compare,$(HANDOFF_WORK)/$(1)/$(2)/$(3)_$(4)_sdc.log,$(HANDOFF_WORK)/$(1)/$(2)/$(3)_$(4)_sdc_check.log)
	@$$(call handoff_move,$(HANDOFF_WORK)/$(1)/$(2),$(HANDOFF_DIR)/$(1)/$(2),$(2)_$(3)_$(4).sdc)
endef

# $(1) revision, $(2) level
handoff_sdc_settings = HANDOFF_LIBS_SLOW="$(call handoff_libs,$(1),$(2),slow)" \
  HANDOFF_LIBS_FAST="$(call handoff_libs,$(1),$(2),fast)" HANDOFF_DB=$(call handoff_stem,$(1),$(2)).odb \
  HANDOFF_SPEF_SLOW=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_slow.spef HANDOFF_SPEF_FAST=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_fast.spef

# Clocks, worst slack and total negative slack of both sessions must agree.
# $(1) log of the source, $(2) log of the written file
handoff_sdc_compare = grep '^sdc clock\|^worst slack\|^tns' $(1) > $(1).figures && \
  grep '^sdc clock\|^worst slack\|^tns' $(2) > $(2).figures && \
  test -s $(1).figures && \
  if cmp -s $(1).figures $(2).figures; then sed 's/^/  /' $(1).figures; \
  else echo "handoff: $(2) times the written SDC unlike its source"; diff $(1).figures $(2).figures; exit 1; fi

# $(1) revision, $(2) target suffix
define handoff_revision

$(eval $(call handoff_level,$(1),sf_bank))
$(eval $(call handoff_level,$(1),sf_slice))

HANDOFF_$(1)_FILES = $(foreach level,sf_bank sf_slice,$(addprefix $(HANDOFF_DIR)/$(1)/$(level)/$(level),\
  .gds .lef .v _physical.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),_$(mode)_$(grade).sdc))))

# Every input is looked for first, so that a missing one stops the
# hand-off before any view is written. The manifest is written anew on
# every call, since the tree may have changed while the views did not.
.PHONY: handoff-$(2)-inputs
handoff-$(2): handoff-$(2)-inputs $(HANDOFF_DIR)/$(1)/manifest.txt

handoff-$(2)-inputs:
	@$$(call handoff_require,$(foreach level,sf_bank sf_slice,$(call handoff_stem,$(1),$(level)).odb $(call handoff_stem,$(1),$(level)).gds))

$(HANDOFF_DIR)/$(1)/manifest.txt: FORCE $$(HANDOFF_$(1)_FILES)
	flow/scripts/handoff_manifest.sh $(1) $(HANDOFF_DIR)/$(1) \
	  $(foreach level,sf_bank sf_slice,$(call handoff_stem,$(1),$(level)).odb $(call handoff_stem,$(1),$(level)).gds)
endef

$(eval $(call handoff_revision,A0,a0))
$(eval $(call handoff_revision,B0,b0))

# Broken inputs: a missing bank database must stop the hand-off by name,
# a top GDS whose bank is empty or has lost its M2 must fail its GDS check,
# and an SDC that lost its setup uncertainty must time unlike its source.
HANDOFF_BAD = $(HANDOFF_WORK)/bad

handoff-bad: $(HANDOFF_DIR)/A0/sf_slice/sf_slice.gds $(HANDOFF_DIR)/A0/sf_bank/sf_bank.gds \
    $(HANDOFF_DIR)/A0/sf_bank/sf_bank_func_900mhz.sdc
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	! $(MAKE) --no-print-directory handoff-a0 HANDOFF_DIR=$(HANDOFF_BAD)/out HANDOFF_A0_BANK=$(HANDOFF_BAD)/missing/final \
	  > $(HANDOFF_BAD)/missing.log 2>&1
	grep '^handoff: missing input $(HANDOFF_BAD)/missing/final.odb' $(HANDOFF_BAD)/missing.log
	! klayout -b -r flow/scripts/handoff_gds.py -rd gds=$(HANDOFF_DIR)/A0/sf_slice/sf_slice.gds -rd top=sf_slice \
	  $(HANDOFF_GDS_sf_slice) -rd clear=sf_bank > $(HANDOFF_BAD)/gds.log 2>&1
	grep '^gds sf_slice: FAIL block sf_bank is missing or empty' $(HANDOFF_BAD)/gds.log
	! klayout -b -r flow/scripts/handoff_gds.py -rd gds=$(HANDOFF_DIR)/A0/sf_slice/sf_slice.gds -rd top=sf_slice \
	  $(HANDOFF_GDS_sf_slice) -rd block_gds=$(HANDOFF_DIR)/A0/sf_bank/sf_bank.gds -rd strip=20/0 > $(HANDOFF_BAD)/xor.log 2>&1
	grep '^gds sf_slice: FAIL block sf_bank differs from .* on 20/0' $(HANDOFF_BAD)/xor.log
	grep -v '^set_clock_uncertainty -setup' $(HANDOFF_DIR)/A0/sf_bank/sf_bank_func_900mhz.sdc > $(HANDOFF_BAD)/sf_bank_func.sdc
	@$(call handoff_session,$(call handoff_sdc_settings,A0,sf_bank) HANDOFF_SDC_SOURCE=$(HANDOFF_BAD)/sf_bank_func.sdc,\
	  flow/scripts/handoff_sdc.tcl,$(HANDOFF_BAD)/sdc.log)
	! ( $(call handoff_sdc_compare,$(HANDOFF_WORK)/A0/sf_bank/func_900mhz_sdc.log,$(HANDOFF_BAD)/sdc.log) ) > $(HANDOFF_BAD)/compare.log 2>&1
	grep '^handoff: .* times the written SDC unlike its source' $(HANDOFF_BAD)/compare.log
	@echo "handoff-bad: pass (each broken input fails as it must)"
