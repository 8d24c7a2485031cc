# Revision B0: A0's sources with the respin's patches applied to copies
#
#   b0-rtl, b0-tb  build/b0/rtl, and build/b0/tb beside a copy of tests/
#   b0-sources     both, and the design files of both levels
#   b0-bench       sign-off's design and bench checks on B0, at both levels
#   b0-bench-bad   B0's testbench on A0's RTL, whose B0 runs must fail
#
# rtl.patch and tb.patch in eco/b0/ are relative to the folder that they
# change (patch -p1 inside the copy), so rtl/ and tb/ are never touched. A
# hunk that does not apply exactly, without fuzz, stops the build.

B0_BUILD ?= $(or $(BUILD),build)/b0
B0_RTL = $(B0_BUILD)/rtl
B0_TB = $(B0_BUILD)/tb
B0_TESTS = $(B0_BUILD)/tests
B0_PATCH = patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

.PHONY: b0-sources b0-rtl b0-tb b0-bench b0-bench-bad

b0-sources: $(B0_BUILD)/sf_slice.json $(B0_BUILD)/sf_bank.json $(B0_BUILD)/sf_slice_1ghz.json $(B0_BUILD)/sf_bank_1ghz.json
b0-rtl: $(B0_RTL)/patched
b0-tb: $(B0_TB)/patched

# Each copy is made again when the content of its sources changes, not their
# dates: the stamps below hold their checksums (content_stamp, in the flow's
# make file).
B0_STAMPS = $(B0_BUILD)/stamps
$(eval $(call content_stamp,$(B0_STAMPS)/rtl.sum,eco/b0/rtl.patch $(sort $(wildcard rtl/*.sv))))
$(eval $(call content_stamp,$(B0_STAMPS)/tb.sum,eco/b0/tb.patch $(sort $(shell find tb tests -type f))))
$(eval $(call content_stamp,$(B0_STAMPS)/design.sum,design.json designs/sf_bank.json))

$(B0_RTL)/patched: $(B0_STAMPS)/rtl.sum
	rm -rf $(B0_RTL)
	mkdir -p $(B0_RTL)
	cp -r rtl/. $(B0_RTL)/
	$(B0_PATCH) -d $(B0_RTL) < eco/b0/rtl.patch
	touch $@

$(B0_TB)/patched: $(B0_STAMPS)/tb.sum
	rm -rf $(B0_TB) $(B0_TESTS)
	mkdir -p $(B0_TB) $(B0_TESTS)
	cp -r tb/. $(B0_TB)/
	cp -r tests/. $(B0_TESTS)/
	$(B0_PATCH) -d $(B0_TB) < eco/b0/tb.patch
	touch $@

# Design files of both levels, naming the copies. Sign-off reads them
# through the variable b0 of signoff/sf_*_b0.toml.
b0_design = sed -e 's\#"rtl/\#"$(1)/\#g' -e 's\#"tb/\#"$(B0_TB)/\#g' $(2) > $(3)

$(B0_BUILD)/sf_slice.json: $(B0_STAMPS)/design.sum $(B0_RTL)/patched $(B0_TB)/patched
	$(call b0_design,$(B0_RTL),design.json,$@)

$(B0_BUILD)/sf_bank.json: $(B0_STAMPS)/design.sum $(B0_RTL)/patched $(B0_TB)/patched
	$(call b0_design,$(B0_RTL),designs/sf_bank.json,$@)

# the same at 1 GHz, from the grade's design files (make grade-designs)
$(B0_BUILD)/sf_slice_1ghz.json: build/designs/sf_slice_1ghz.json $(B0_RTL)/patched $(B0_TB)/patched
	$(call b0_design,$(B0_RTL),build/designs/sf_slice_1ghz.json,$@)

$(B0_BUILD)/sf_bank_1ghz.json: build/designs/sf_bank_1ghz.json $(B0_RTL)/patched $(B0_TB)/patched
	$(call b0_design,$(B0_RTL),build/designs/sf_bank_1ghz.json,$@)

# function sign-off of B0
B0_SIGNOFF = $(B0_BUILD)/signoff
B0_SIGNOFF_THREADS ?= $(or $(THREADS),4)

b0-bench: b0-sources
	signoff run signoff/sf_bank_b0.toml -D b0=$(B0_BUILD) --only lock,design,bench \
	  -j $(B0_SIGNOFF_THREADS) --out $(B0_SIGNOFF)/sf_bank_b0.function
	signoff run signoff/sf_slice_b0.toml -D b0=$(B0_BUILD) --only lock,design,bench \
	  -j $(B0_SIGNOFF_THREADS) --out $(B0_SIGNOFF)/sf_slice_b0.function

# The bad case: B0's testbench on A0's RTL. The three runs that carry B0's
# cases must fail with the lines of those cases, and every other run must
# pass.
B0_BAD = $(B0_BUILD)/a0_rtl
B0_BAD_OUT = $(B0_SIGNOFF)/sf_slice_b0.a0_rtl
B0_BAD_LOGS = $(B0_BAD_OUT)/bench

b0-bench-bad: $(B0_TB)/patched
	mkdir -p $(B0_BAD)
	$(call b0_design,rtl,design.json,$(B0_BAD)/sf_slice.json)
	! signoff run signoff/sf_slice_b0.toml -D b0=$(B0_BAD) --only design,bench \
	  -j $(B0_SIGNOFF_THREADS) --out $(B0_BAD_OUT) > $(B0_BAD)/signoff.txt 2>&1
	grep '^PASS  design' $(B0_BAD)/signoff.txt
	grep '^FAIL  bench' $(B0_BAD)/signoff.txt
	grep -m 1 -F 'register 02 reads 00000001, expected 00000005' $(B0_BAD_LOGS)/run.test=basic.log
	grep -m 1 -F 'the notice went ahead of the request it met' $(B0_BAD_LOGS)/run.test=races.log
	grep -m 1 -F 'left STATUS bit 2 clear' $(B0_BAD_LOGS)/run.test=reset_mid.log
	for log in $(B0_BAD_LOGS)/run.*.log; do \
	  case $$log in */run.test=basic.log|*/run.test=races.log|*/run.test=reset_mid.log) continue;; esac; \
	  grep -q '^BENCH PASS$$' $$log || { echo "$$log: a run without B0's cases failed"; exit 1; }; \
	done

# patch synthesis, spare rewiring, GDS, views and equivalence of each level
include tools/eco.mk

# Sign-off of B0 at each level, with the same locked limits as A0. The B0
# bank's whole run ends before the B0 top's starts, since the top reads its
# report.
B0_SIGNOFF_RUN_THREADS ?= 8
.PHONY: b0-bank-signoff b0-slice-signoff b0-bank-signoff-1ghz b0-slice-signoff-1ghz b0-checks

b0-bank-signoff: b0-sources
	signoff run signoff/sf_bank_b0.toml -D b0=$(B0_BUILD) --out $(B0_SIGNOFF)/sf_bank_b0 \
	  -j $(B0_SIGNOFF_RUN_THREADS) $(SIGNOFF_ARGS)

b0-slice-signoff: b0-sources
	signoff run signoff/sf_slice_b0.toml -D b0=$(B0_BUILD) --out $(B0_SIGNOFF)/sf_slice_b0 \
	  -j $(B0_SIGNOFF_RUN_THREADS) $(SIGNOFF_ARGS)

b0-bank-signoff-1ghz: b0-sources
	signoff run signoff/sf_bank_b0_1ghz.toml -D b0=$(B0_BUILD) --out $(B0_SIGNOFF)/sf_bank_b0_1ghz \
	  -j $(B0_SIGNOFF_RUN_THREADS) $(SIGNOFF_ARGS)

b0-slice-signoff-1ghz: b0-sources
	signoff run signoff/sf_slice_b0_1ghz.toml -D b0=$(B0_BUILD) --out $(B0_SIGNOFF)/sf_slice_b0_1ghz \
	  -j $(B0_SIGNOFF_RUN_THREADS) $(SIGNOFF_ARGS)

# The respin's own checks on built B0 levels: gates of each change (and the
# patch that must fail), B0's bench on A0's RTL (which must fail), the layer
# XOR of both levels (and the moved cell that must fail), and the
# equivalence of each B0 level with B0's RTL. Every one runs; the target
# fails if any did.
B0_CHECKS = b0-gates b0-gates-bad b0-bench-bad check-xor check-xor-bad b0-bank-equiv b0-slice-equiv
b0-checks:
	@status=0; for check in $(B0_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || { echo "b0-checks: $$check failed"; status=1; }; \
	done; exit $$status
