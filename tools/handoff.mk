# Hand-off sessions of the layout tool (see tools/README.rst)

HANDOFF_THREADS ?= $(or $(THREADS),4)

# One session a script, with its settings in the environment. The log's end
# is shown when the session fails.
# $(1) settings, $(2) script, $(3) log
handoff_session = echo "session $(notdir $(2)): $(3)" && \
  $(1) $(PNR_EXE) -no_init -exit -threads $(HANDOFF_THREADS) $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
