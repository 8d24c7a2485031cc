# Tool commands of the slice top level (see tools/README.rst)

# $(1) module, $(2) JSON output, $(3) sources
port_list = $(SYNTH_EXE) ports --top $(1) -o $(2) $(3) > $(2).log 2>&1

# The tree builder trades skew for data-path slack unless it is bounded (ps).
SLICE_CTS_ARGS = -max_skew 30

# After detailed routing, hold is repaired once more on extracted wires (ps),
# while the spares' stubs are still held (the layout's hook after detailed
# routing sources the repair first).
SLICE_ROUTED_HOLD_MARGIN = 5

# Repair after global routing buffers no net against crosstalk. Without the
# aim the tool still cures resets, inputs of blocks and wires over hardened
# blocks, which no limit of the specification asks for, and at the top that
# took 7,217 buffers on 6,326 nets, with no slew, capacitance or fanout limit
# broken once they were left out.
SLICE_AIM_PARTS = -noise_cures 0

SLICE_PNR_VARS = SLICE_CTS_ARGS="$(SLICE_CTS_ARGS)" \
  PNR_AIM_PARTS="$(SLICE_AIM_PARTS)" PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/slice_signoff_parts.tcl \
  ROUTED_REPAIR_TCL=$(CURDIR)/tools/slice_post_route.tcl ROUTED_HOLD_SLACK_MARGIN=$(SLICE_ROUTED_HOLD_MARGIN)

# Equivalence of a top netlist with the RTL
# Both clocks are listed, and with two of them the checker's rule on clock
# controls has to be off, so glitches and crossings are left to sign-off's
# crossing check. Scan is held off and the scan outputs are taken off both
# sides. The banks and the victim store SRAMs are compared at their pins.
#
# The RTL leaves a value open where sf_binv reads its 12-entry stage array
# and sf_egress its 12-entry queue with a 4-bit pointer. The reference holds
# x at those reads, so the job accepts any value of the netlist there
# (golden_x: dont_care). Under golden_x: free no register pairing holds, and
# the checker gives no answer.
#
# The registers pair by the names that synthesis kept, guided by the stages
# of the synthesis that made the netlist. Without those hints the checker
# gives no answer either.
SLICE_EQUIV_BUDGET_S ?= 900
SLICE_EQUIV_HINTS ?= build/sf_slice/synth/stages

# The output folder is one name under build/sf_slice, since it is removed
# before each run.
# $(1) netlist, $(2) output folder name, $(3) sources, $(4) macro views,
# $(5) LEF files, $(6) 1 for the copy with one gate broken
slice_equivalence_run = $(if $(filter-out 1,$(words $(2))),$(error one folder name expected: $(2)))$(call slice_equivalence_in,$(1),build/sf_slice/$(strip $(2)),$(3),$(4),$(5),$(6))

slice_equivalence_in = ( \
  rm -rf $(2) && mkdir -p $(2)/in && \
  EQUIV_INPUT=$(1) EQUIV_LEFS="$(5)" EQUIV_NETLIST=$(2)/in/net.v EQUIV_BREAK=$(or $(6),0) \
    $(PNR_EXE) -exit tools/slice_equiv_netlist.tcl > $(2)/netlist.log 2>&1 && \
  $(SYNTH_EXE) ref --top sf_slice $(addprefix --lib ,$(ASAP7_LVT_SS) $(ASAP7_SLVT_SS) $(4)) --remove-port scan_out \
    --findings $(2)/findings.txt -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 && \
  cp -r $(SLICE_EQUIV_HINTS) $(2)/in/stages && \
  printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: 'sf_slice'" \
    "verilog_design2_top: 'sf_slice'" \
    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(ASAP7_LVT_SS) $(ASAP7_SLVT_SS) $(4),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: dont_care" \
    "coarse_cells: true" \
    "clock: ['clk_core', 'clk_ring']" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "reset: {rst_core_n: 0, rst_ring_n: 0}" \
    "reset_cycles: 4" \
    "hints: ['in/stages']" \
    "report_json: 'report.json'" \
    "max_reported_differences: 64" \
    "threads: $(SYNTH_THREADS)" \
    "budget_wall_s: $(SLICE_EQUIV_BUDGET_S)" > $(2)/job.yaml || exit $$?; \
  grep '^x ' $(2)/findings.txt | sed 's/^/reference finding: /'; \
  grep '^broken gate' $(2)/netlist.log; \
  cd $$(realpath $(2)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
  status=$$?; grep -o 'Verdict: .*' equiv.log | cut -c1-400; exit $$status )

# The copy with one gate changed must be found different (exit 1). A crash,
# a refused input or no answer is a failure of the check, not a detection.
# $(1) to $(5) as above
slice_equivalence_bad = \
  $(call slice_equivalence_run,$(1),$(2),$(3),$(4),$(5),1); \
  status=$$?; \
  grep -q '^broken gate' build/sf_slice/$(2)/netlist.log && \
  grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' build/sf_slice/$(2)/equiv.log && test $$status -eq 1
