# Protocol model check of the slice, run outside CI

BUILD ?= $(abspath ../build/model)
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc

PASS := No error found.
OWNERSHIP := invariant "ownership" failed
LIVENESS := liveness property "transfers complete" violated
CREDIT_ORDER := invariant "credit order" failed

CASES := message message_stale_notice message_invalidate_order \
	message_late_notice message_notice_in_flight \
	pipeline pipeline_wait_crossing pipeline_credit_wake \
	pipeline_credit_order

# model, switches turned off, expected line of the verifier
message := sf_message||$(PASS)
message_stale_notice := sf_message|NOTICE_FIRST PRESENCE_CHECK|$(OWNERSHIP)
message_invalidate_order := sf_message|INVALIDATE_HOLD|$(OWNERSHIP)
message_late_notice := sf_message|NOTICE_AHEAD|$(OWNERSHIP)
message_notice_in_flight := sf_message|NOTICE_AFTER_RESPONSE|$(OWNERSHIP)
pipeline := sf_pipeline||$(PASS)
pipeline_wait_crossing := sf_pipeline|CLEAR_IN_PIPELINE|$(LIVENESS)
pipeline_credit_wake := sf_pipeline|CREDIT_WAKE|$(LIVENESS)
pipeline_credit_order := sf_pipeline|CREDIT_RESERVE|$(CREDIT_ORDER)

.PHONY: all model clean
all: model

model: $(CASES:%=$(BUILD)/%.ok)
	@for c in $(CASES); do tail -n 1 $(BUILD)/$$c.ok; done

# Each switch is a constant that is true in the slice, so a case is made by
# turning the named ones false in a copy of the model.
$(BUILD)/%.ok: sf_message.m sf_pipeline.m Makefile
	@mkdir -p $(BUILD)
	@model=$$(echo '$($*)' | cut -d'|' -f1); \
	switches=$$(echo '$($*)' | cut -d'|' -f2); \
	expect=$$(echo '$($*)' | cut -d'|' -f3); \
	cp $$model.m $(BUILD)/$*.m; \
	for s in $$switches; do \
	  sed -i "s/^  $$s : true;/  $$s : false;/" $(BUILD)/$*.m; \
	  grep -q "^  $$s : false;" $(BUILD)/$*.m || { echo "$*: no switch $$s"; exit 1; }; \
	done; \
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off --colour off \
	  --output $(BUILD)/$*.c $(BUILD)/$*.m || exit 1; \
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread || exit 1; \
	start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 </dev/null; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: time limit of $(TIME_LIMIT) s reached"; exit 1; fi; \
	grep -qF "$$expect" $(BUILD)/$*.log || { echo "$*: expected '$$expect', see $(BUILD)/$*.log"; exit 1; }; \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*.log | tail -n 1); \
	echo "$*: $$expect ($$states, $$seconds s)" > $@

clean:
	rm -rf $(BUILD)
