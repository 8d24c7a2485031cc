# Tool commands of the slice top level (see tools/README.rst)

# $(1) module, $(2) JSON output, $(3) sources
port_list = $(SYNTH_EXE) ports --top $(1) -o $(2) $(3) > $(2).log 2>&1

# The tree builder trades skew for data-path slack unless it is bounded (ps).
SLICE_CTS_ARGS = -max_skew 30

# After detailed routing, hold is repaired once more on extracted wires (ps).
SLICE_ROUTED_HOLD_MARGIN = 5

SLICE_PNR_VARS = SLICE_CTS_ARGS="$(SLICE_CTS_ARGS)" \
  POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/slice_post_route.tcl ROUTED_HOLD_SLACK_MARGIN=$(SLICE_ROUTED_HOLD_MARGIN)

# Equivalence of a top database with the RTL
# Both clocks are listed, and with two of them the checker's rule on clock
# controls has to be off, so glitches and crossings are left to sign-off's
# crossing check. Scan is held off and the scan outputs are taken off both
# sides. The banks and the victim store SRAMs are compared at their pins.
SLICE_EQUIV = build/sf_slice/equiv
SLICE_EQUIV_BUDGET_S ?= 1200

# $(1) database, $(2) sources, $(3) macro views
slice_equivalence_run = \
  rm -rf $(SLICE_EQUIV) && mkdir -p $(SLICE_EQUIV)/in && \
  EQUIV_ODB=$(1) EQUIV_NETLIST=$(SLICE_EQUIV)/in/net.v $(PNR_EXE) -exit tools/slice_equiv_netlist.tcl > $(SLICE_EQUIV)/netlist.log 2>&1 && \
  $(SYNTH_EXE) ref --top sf_slice $(addprefix --lib ,$(ASAP7_LVT_SS) $(ASAP7_SLVT_SS) $(3)) --remove-port scan_out \
    --findings $(SLICE_EQUIV)/findings.txt -o $(SLICE_EQUIV)/in/ref.v $(2) > $(SLICE_EQUIV)/ref.log 2>&1 && \
  cp -r build/sf_slice/synth/stages $(SLICE_EQUIV)/in/stages && \
  printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: 'sf_slice'" \
    "verilog_design2_top: 'sf_slice'" \
    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(ASAP7_LVT_SS) $(ASAP7_SLVT_SS) $(3),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: ['clk_core', 'clk_ring']" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "reset: {rst_core_n: 0, rst_ring_n: 0}" \
    "reset_cycles: 4" \
    "hints: ['in/stages']" \
    "report_json: 'report.json'" \
    "threads: $(SYNTH_THREADS)" \
    "budget_wall_s: $(SLICE_EQUIV_BUDGET_S)" > $(SLICE_EQUIV)/job.yaml && \
  cd $$(realpath $(SLICE_EQUIV)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -3 equiv.log 2>/dev/null; exit $$status
