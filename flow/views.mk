# Hand-off views of the routed block in $(VIEWS_DIR), each read back by the tool that consumes it

VIEWS_DIR = $(BUILD)/views
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_BAD_DIR = $(VIEWS_CHECK_DIR)/bad
VIEWS_THREADS ?= 4
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift

VIEWS_ENV = PNR_DIR=$(PNR_DIR) TECH_DIR=$(TECH_DIR) SDC=$(PNR_SDC) VIEWS_DIR=$(VIEWS_DIR) PNR_THREADS=$(VIEWS_THREADS)
VIEWS_OPENROAD = $(VIEWS_ENV) openroad -no_init -no_splash -exit
VIEWS_STA = $(VIEWS_ENV) sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit

VIEWS_LAYOUT = $(VIEWS_DIR)/bouzouki.lef $(VIEWS_DIR)/bouzouki.v $(VIEWS_DIR)/bouzouki_ss.spef
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/bouzouki_$(corner).spef)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/bouzouki_$(corner).lib)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/bouzouki_$(mode).sdc)
VIEWS_FILES = $(VIEWS_DIR)/bouzouki.gds $(VIEWS_LAYOUT) $(VIEWS_SPEF) $(VIEWS_LIBERTY) $(VIEWS_DIR)/bouzouki_ports.sdc $(VIEWS_SDC)

VIEWS_CHECKS = $(VIEWS_CHECK_DIR)/lef.ok \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/liberty_$(corner).txt) \
	$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECK_DIR)/netlist_$(corner)_$(mode).ok))

.PHONY: views views-check views-check-bad $(VIEWS_DIR)/README

views: $(VIEWS_FILES) views-check $(VIEWS_DIR)/README

$(VIEWS_DIR)/bouzouki.gds: $(PNR_DIR)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# abstract, netlist and the one extraction
$(eval $(call stamp_rule,views_layout,flow/scripts/views.tcl,$(VIEWS_THREADS)))
$(VIEWS_LAYOUT) &: $(PNR_DIR)/6_final.odb $(call stamp,views_layout) $(TECH_DIR)/tracks.tcl
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/layout.log flow/scripts/views.tcl

$(VIEWS_DIR)/bouzouki_tt.spef $(VIEWS_DIR)/bouzouki_ff.spef: $(VIEWS_DIR)/bouzouki_ss.spef
	ln -f $< $@

# Liberty per corner, each in its own session; the SS session also writes the constraints it read
$(eval $(call stamp_rule,views_timing,flow/scripts/view_timing.tcl $(PNR_SDC),$(VIEWS_THREADS)))
$(VIEWS_LIBERTY): $(VIEWS_DIR)/bouzouki_%.lib: $(PNR_DIR)/6_final.odb $(VIEWS_DIR)/bouzouki_%.spef \
		$(call stamp,views_timing)
	VIEW_CORNER=$* $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/timing_$*.log flow/scripts/view_timing.tcl

$(VIEWS_DIR)/bouzouki_ports.sdc: $(VIEWS_DIR)/bouzouki_ss.lib

$(eval $(call stamp_rule,views_constraints,flow/scripts/view_constraints.tcl $(PNR_SDC),$(VIEWS_THREADS)))
$(VIEWS_SDC): $(VIEWS_DIR)/bouzouki_%.sdc: $(PNR_DIR)/6_final.odb $(VIEWS_SPEF) $(call stamp,views_constraints)
	VIEW_MODE=$* $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/constraints_$*.log flow/scripts/view_constraints.tcl

# Read-back
# The Liberty views must have the same arcs at every corner, get faster from SS to FF, and give
# the netlist's own clock-to-output within 2 ps.
VIEWS_JUDGE = awk '{ print "view liberty " $$1 ": mean clock-to-output " $$6 " ps, netlist " $$9 " ps" } \
	$$1 != $$7 || $$5 != $$8 || $$6 - $$9 > 2 || $$9 - $$6 > 2 { print "FAIL view liberty: " $$1 " differs from the netlist"; bad = 1 } \
	NR > 1 && ($$2 != setup || $$3 != hold || $$4 != output) { print "FAIL view liberty: " $$1 " has other arcs than " first; bad = 1 } \
	NR > 1 && $$6 >= previous { print "FAIL view liberty: " $$1 " is not faster than " name; bad = 1 } \
	NR == 1 { first = $$1; setup = $$2; hold = $$3; output = $$4 } \
	{ name = $$1; previous = $$6 } \
	END { if (NR != $(words $(VIEWS_CORNERS))) { print "FAIL view liberty: " NR " results"; bad = 1 }; exit bad }'

views-check: $(VIEWS_CHECKS)
	for corner in $(VIEWS_CORNERS); do \
		echo "$$(cat $(VIEWS_CHECK_DIR)/liberty_$$corner.txt) $$(cat $(VIEWS_CHECK_DIR)/netlist_$${corner}_func.txt)"; \
	done | $(VIEWS_JUDGE)

$(VIEWS_CHECK_DIR)/lef.ok: $(VIEWS_DIR)/bouzouki.lef $(VIEWS_DIR)/bouzouki.v flow/checks/view_lef.tcl flow/checks/view_ports.tcl
	mkdir -p $(@D)
	$(VIEWS_OPENROAD) -log $(VIEWS_CHECK_DIR)/lef.log flow/checks/view_lef.tcl > /dev/null || { grep FAIL $(VIEWS_CHECK_DIR)/lef.log; false; }
	grep "^view lef" $(VIEWS_CHECK_DIR)/lef.log
	touch $@

$(VIEWS_CHECK_DIR)/liberty_%.txt: $(VIEWS_DIR)/bouzouki_%.lib $(VIEWS_DIR)/bouzouki_ports.sdc $(VIEWS_DIR)/bouzouki.v \
		flow/checks/view_liberty.tcl flow/checks/view_ports.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_WORK=$(VIEWS_CHECK_DIR) VIEW_RESULT=$@.tmp $(VIEWS_STA) flow/checks/view_liberty.tcl \
		> $(VIEWS_CHECK_DIR)/liberty_$*.log 2>&1 || { grep FAIL $(VIEWS_CHECK_DIR)/liberty_$*.log; false; }
	grep "^view liberty" $(VIEWS_CHECK_DIR)/liberty_$*.log
	mv $@.tmp $@

$(VIEWS_CHECK_DIR)/netlist_%.ok: $(VIEWS_DIR)/bouzouki.v $(VIEWS_SPEF) $(VIEWS_SDC) flow/checks/view_netlist.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$(firstword $(subst _, ,$*)) VIEW_MODE=$(lastword $(subst _, ,$*)) VIEW_RESULT=$(VIEWS_CHECK_DIR)/netlist_$*.txt \
		$(VIEWS_STA) flow/checks/view_netlist.tcl \
		> $(VIEWS_CHECK_DIR)/netlist_$*.log 2>&1 || { grep FAIL $(VIEWS_CHECK_DIR)/netlist_$*.log; false; }
	grep "^view netlist" $(VIEWS_CHECK_DIR)/netlist_$*.log
	touch $@

# A Liberty cut in half, an FF view with the SS delays and an abstract with an M7 shape on a
# reserved track must each be refused.
views-check-bad: $(VIEWS_DIR)/bouzouki_ss.lib $(VIEWS_DIR)/bouzouki_ports.sdc $(VIEWS_DIR)/bouzouki.lef $(VIEWS_DIR)/bouzouki.v \
		$(VIEWS_CHECKS)
	mkdir -p $(VIEWS_BAD_DIR)
	head -c $$(( $$(stat -c %s $(VIEWS_DIR)/bouzouki_ss.lib) / 2 )) $(VIEWS_DIR)/bouzouki_ss.lib > $(VIEWS_BAD_DIR)/bouzouki_ss.lib
	! VIEW_CORNER=ss VIEW_LIBERTY=$(VIEWS_BAD_DIR)/bouzouki_ss.lib VIEW_WORK=$(VIEWS_BAD_DIR) VIEW_RESULT=$(VIEWS_BAD_DIR)/liberty_ss.txt \
		$(VIEWS_STA) flow/checks/view_liberty.tcl > $(VIEWS_BAD_DIR)/liberty.log 2>&1
	grep "FAIL view liberty ss: .* ends inside a group" $(VIEWS_BAD_DIR)/liberty.log
	for corner in $(VIEWS_CORNERS); do \
		view=$$([ $$corner = ff ] && echo ss || echo $$corner); \
		echo "$$(sed "s/^$$view /$$corner /" $(VIEWS_CHECK_DIR)/liberty_$$view.txt) $$(cat $(VIEWS_CHECK_DIR)/netlist_$${corner}_func.txt)"; \
	done | { ! $(VIEWS_JUDGE); } > $(VIEWS_BAD_DIR)/judge.log
	grep "FAIL view liberty: ff is not faster than tt" $(VIEWS_BAD_DIR)/judge.log
	grep "FAIL view liberty: ff differs from the netlist" $(VIEWS_BAD_DIR)/judge.log
	awk '{ print } $$1 == "OBS" && !done { print "    LAYER M7 ;"; print "      RECT 100.000 20.000 100.032 40.000 ;"; done = 1 }' \
		$(VIEWS_DIR)/bouzouki.lef > $(VIEWS_BAD_DIR)/bouzouki.lef
	! VIEW_LEF=$(VIEWS_BAD_DIR)/bouzouki.lef $(VIEWS_OPENROAD) -log $(VIEWS_BAD_DIR)/lef.log flow/checks/view_lef.tcl > /dev/null
	grep "FAIL view lef: .* reserved track" $(VIEWS_BAD_DIR)/lef.log

# What the set holds, the block it came from and whether that block is signed off
$(VIEWS_DIR)/README: $(VIEWS_FILES) views-check
	{ echo "bouzouki hand-off views"; \
	  echo; \
	  echo "Block: $(abspath $(PNR_DIR))/6_final.odb, flow commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow || echo ' with local changes to flow/')"; \
	  if [ -f $(SIGNOFF_OUT)/report.json ] && python3 -c "import json,sys; sys.exit(json.load(open('$(SIGNOFF_OUT)/report.json'))['verdict'] != 'PASS')"; then \
	    echo "Sign-off: SIGNOFF PASS in $(SIGNOFF_OUT)/report.json"; \
	  else \
	    echo "Sign-off: NOT SIGNED OFF. These views come from a block without a SIGNOFF PASS, so every"; \
	    echo "timing and layout figure in them may still change."; \
	  fi; \
	  echo; \
	  echo "bouzouki.gds               layout streamed with the kit's cells"; \
	  echo "bouzouki.lef               abstract: outline, pins on M4 to M6, VDD and VSS on M9, M7 to M9 as drawn,"; \
	  echo "                           M1 to M6 covered, every third M7 track reserved for the top (see its header)"; \
	  echo "bouzouki.v                 netlist without taps, decap and filler cells"; \
	  echo "bouzouki_{ss,tt,ff}.spef   parasitics; the kit has one RC model, so the three files are one extraction"; \
	  echo "bouzouki_{ss,tt,ff}.lib    timing models in func mode, arcs referred to the clk and pclk ports,"; \
	  echo "                           no driving cell and no derate in them"; \
	  echo "bouzouki_ports.sdc         the func constraints the models were written under (ports and clocks only)"; \
	  echo "bouzouki_{func,shift}.sdc  the block's constraints per mode for timing with netlist and SPEF, clocks"; \
	  echo "                           propagated, port budgets counted from the register nearest the mean arrival"; \
	  echo; \
	  echo "Read back by make views:"; \
	  cat $(VIEWS_CHECK_DIR)/*.log | grep -h "^view "; \
	} > $@
