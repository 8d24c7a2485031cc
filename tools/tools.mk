# Synthesis, layout and equivalence tools (see tools/README.rst)
TOOLS_MK = 1

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
EQUIV_EXE ?= eqcheck

ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LVT_SS = $(addprefix $(ASAP7_LIB)/,asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib)
ASAP7_SLVT_SS = $(subst _LVT_,_SLVT_,$(ASAP7_LVT_SS))

# synthesis settings
SYNTH_THREADS ?= 4
SYNTH_LEAK_PRICE ?= 0.2
SYNTH_DONT_USE = DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# $(1) top, $(2) sources, $(3) SDC, $(4) output folder, $(5) macro views
synth_run = SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
  SYNTH_LIBS="$(ASAP7_LVT_SS) $(ASAP7_SLVT_SS)" SYNTH_MACRO_LIBS="$(5)" \
  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SDC_HELPER_DIR=/opt/signoff \
  $(SYNTH_EXE) tools/synth.tcl > $(4)/synth.log 2>&1

# $(1) top, $(2) netlist, $(3) output file, $(4) macro views
cell_count = $(SYNTH_EXE) counts --top $(1) $(addprefix --lib ,$(ASAP7_LVT_SS) $(ASAP7_SLVT_SS) $(4)) -o $(3) $(2) > /dev/null

# Equivalence of a layout database with the RTL, scan held off.
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
EQUIV_BUDGET_S ?= 900

# $(1) level, $(2) database, $(3) sources, $(4) macro views
equivalence_run = \
  rm -rf build/$(1)/equiv && mkdir -p build/$(1)/equiv/in && \
  EQUIV_ODB=$(2) EQUIV_NETLIST=build/$(1)/equiv/in/net.v $(PNR_EXE) -exit tools/equiv_netlist.tcl > build/$(1)/equiv/netlist.log 2>&1 && \
  $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(ASAP7_LVT_SS) $(ASAP7_SLVT_SS) $(4)) --remove-port scan_out \
    --findings build/$(1)/equiv/findings.txt -o build/$(1)/equiv/in/ref.v $(3) > build/$(1)/equiv/ref.log 2>&1 && \
  cp -r build/$(1)/synth/stages build/$(1)/equiv/in/stages && \
  printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(1)'" \
    "verilog_design2_top: '$(1)'" \
    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(ASAP7_LVT_SS) $(ASAP7_SLVT_SS) $(4),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: ['clk_core']" \
    "constants: {scan_en: 0}" \
    "reset: {rst_core_n: 0}" \
    "reset_cycles: 4" \
    "hints: ['in/stages']" \
    "report_json: 'report.json'" \
    "threads: $(SYNTH_THREADS)" \
    "budget_wall_s: $(EQUIV_BUDGET_S)" > build/$(1)/equiv/job.yaml && \
  cd $$(realpath build/$(1)/equiv) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -3 equiv.log; exit $$status
comma := ,
