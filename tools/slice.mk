# Tool commands of the slice top level (see tools/README.rst)

# $(1) module, $(2) JSON output, $(3) sources
port_list = $(SYNTH_EXE) ports --top $(1) -o $(2) $(3) > $(2).log 2>&1
