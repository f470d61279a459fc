# Synthesis: make synth, or make synth-trials for the other SAMPLES_PER_CYCLE values

SAMPLES_PER_CYCLE ?= 8
SYNTH_CHOSEN_SPC = 8

SYNTH_TOP ?= $(if $(wildcard design.json),$(shell python3 -c "import json;print(json.load(open('design.json'))['top'])"),bouzouki)
SYNTH_FILES ?= $(if $(wildcard design.json),$(RTL_FILES),$(wildcard rtl/*.sv))
SYNTH_PARAMETERS ?= SAMPLES_PER_CYCLE=$(SAMPLES_PER_CYCLE)
SYNTH_DIR ?= $(BUILD)/$(if $(filter $(SYNTH_CHOSEN_SPC),$(SAMPLES_PER_CYCLE)),synth,synth_spc$(SAMPLES_PER_CYCLE))
SYNTH_THREADS = 4
SYNTH_SDC ?= flow/constraints/bouzouki.sdc

.PHONY: synth synth-trials check-synth-bad

synth: $(SYNTH_DIR)/$(SYNTH_TOP).v $(SYNTH_DIR)/timing.rpt

synth-trials:
	$(MAKE) synth SAMPLES_PER_CYCLE=4
	$(MAKE) synth SAMPLES_PER_CYCLE=16

$(eval $(call stamp_rule,synth_$(notdir $(SYNTH_DIR)),$(SYNTH_FILES) flow/scripts/synth.tcl flow/scripts/synth_abc.script,$(SYNTH_TOP) $(SYNTH_PARAMETERS)))
$(SYNTH_DIR)/$(SYNTH_TOP).v: $(call stamp,synth_$(notdir $(SYNTH_DIR))) $(TECH_OUTPUTS)
	mkdir -p $(@D)
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_FILES="$(SYNTH_FILES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_DIR=$(SYNTH_DIR) TECH_DIR=$(TECH_DIR) \
		yosys -q -l $(SYNTH_DIR)/synth.log -c flow/scripts/synth.tcl
	@grep -E "Chip area|cells$$" $(SYNTH_DIR)/stat.rpt | tail -2

$(eval $(call stamp_rule,synth_timing_$(notdir $(SYNTH_DIR)),flow/scripts/synth_timing.tcl $(SYNTH_SDC)))
$(SYNTH_DIR)/timing.rpt: $(SYNTH_DIR)/$(SYNTH_TOP).v $(call stamp,synth_timing_$(notdir $(SYNTH_DIR)))
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_DIR=$(SYNTH_DIR) TECH_DIR=$(TECH_DIR) SIGNOFF_MODE=func SYNTH_SDC=$(SYNTH_SDC) \
		sta -no_init -no_splash -threads $(SYNTH_THREADS) -exit flow/scripts/synth_timing.tcl > $(SYNTH_DIR)/timing.log
	@grep -E "^(worst|total|hold|cells|slvt)" $@

# An asynchronously reset flop outside a reset synchroniser has no scan twin and must stop synthesis.
check-synth-bad: $(TECH_OUTPUTS)
	! $(MAKE) --no-print-directory $(BUILD)/synth_bad/synth_async_flop.v SYNTH_TOP=synth_async_flop \
		SYNTH_FILES="tests/cases/synth_async_flop.sv rtl/reset_sync.sv" SYNTH_PARAMETERS= SYNTH_DIR=$(BUILD)/synth_bad
	grep -q "have no scan twin" $(BUILD)/synth_bad/synth.log
