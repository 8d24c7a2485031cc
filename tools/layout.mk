# Settings that only the layout tool takes

# The tree builder trades skew for data-path slack unless it is bounded (ps).
PNR_CTS_ARGS ?= -max_skew 30

PNR_FLOW_VARS = PNR_CTS_ARGS="$(PNR_CTS_ARGS)"

# The global router's last overflow line decides whether detailed routing
# starts (stage log, stage figures, longest setup miss in ps).
PNR_ROUTE_GATE = tools/route_gate.sh
