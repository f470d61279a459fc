# BOUZOUKI-CIIP build and sign-off

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
CI_CORES ?= 8
export TMPDIR ?= /tmp

RTL_FILES = $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

# Content stamps
# A stage depends on what its scripts and settings contain, not on their dates. A fresh checkout
# gives every file a new date while the build folder can outlive it, and a stage must then run
# again only where the content changed. A stamp is rewritten only when its checksums change.
STAMP_DIR = $(BUILD)/stamps
stamp = $(STAMP_DIR)/$(1).sum

# A stage that fails or is stopped leaves no target behind, so that the next make runs it again
# (a stage writes its checkpoint before its last checks).
.DELETE_ON_ERROR:

define stamp_rule
$(STAMP_DIR)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

.PHONY: FORCE

.PHONY: all tech synth floorplan place cts route finish views bench xcheck ci signoff clean

all: finish

-include flow/tech.mk
-include flow/synth.mk
-include flow/pnr.mk
-include flow/views.mk
-include flow/checks.mk

clean:
	rm -rf $(BUILD)/*

# verification
SIGNOFF_CONFIG = signoff/bouzouki.toml

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff_mutants

xcheck:
	bash tests/xcheck/run.sh

# The planar generator against its frozen version of d420166, and a mutant that must fail
.PHONY: check-generator-equiv check-generator-equiv-bad

check-generator-equiv:
	python3 tests/equivalence/check.py $(BUILD)/equivalence

check-generator-equiv-bad:
	bash tests/equivalence/bad.sh $(BUILD)/equivalence_bad

early: $(BUILD)/pnr/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/3_place.odb --out $(BUILD)/signoff_early

# The bench, coverage and mutant runs and the generator's equivalence, which read the RTL only,
# share the cores with synthesis and the quick placement, which use few threads until global
# placement. The equivalence ran after the placement until 1d10aea and was the last 5.5 minutes of
# a 26-minute run.
ci:
	mkdir -p $(BUILD)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff_ci > $(BUILD)/signoff_ci.log 2>&1 & \
	run=$$!; \
	$(MAKE) check-generator-equiv check-generator-equiv-bad > $(BUILD)/equivalence_ci.log 2>&1 & \
	equivalence=$$!; \
	$(MAKE) xcheck && $(MAKE) ci-place PNR_QUICK=1 || status=1; \
	wait $$run || status=1; \
	wait $$equivalence || status=1; \
	cat $(BUILD)/signoff_ci.log $(BUILD)/equivalence_ci.log; \
	[ $$status = 0 ] && $(MAKE) -j 4 early check-floorplan-bad PNR_QUICK=1

# Sign-off: the flow to the GDS, then the signoff command in both modes at every corner beside the
# hand-off views, the four-state run and the own scripts, and the stage margins against the
# signed-off slack last. Every part runs even when one before it fails. The signoff run writes its
# figures to runs/signoff.csv (--record).
SIGNOFF_CORES ?= 8
SIGNOFF_OUT = $(BUILD)/signoff/bouzouki

signoff: finish
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT) > $(BUILD)/signoff/run.log 2>&1 & \
	run=$$!; \
	$(MAKE) -k views xcheck check-floorplan $(filter-out check-stage-margins,$(SIGNOFF_SCRIPTS)) || status=1; \
	wait $$run || status=1; \
	cat $(BUILD)/signoff/run.log; \
	$(MAKE) check-stage-margins SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json || status=1; \
	exit $$status
