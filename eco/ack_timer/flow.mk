# ECO ack_timer: the patched RTL synthesized by the frozen script, its changed
# cones copied into the release database, three rounds of repair on extracted
# parasitics, fill and the GDS. Every stage is stamped by content like the
# release flow and starts from the checkpoint before it.

ACK_TIMER_STAMPS := $(ACK_TIMER_BUILD)/stamps
ACK_TIMER_REGISTERS := u_txframe.ack_timer[*]_reg
ACK_TIMER_SYNTH  := $(ACK_TIMER_BUILD)/synth
ACK_TIMER_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ACK_TIMER_DIR)/design.json"))["files"]))')
ACK_TIMER_BASE   := $(FLOW_BUILD)/12_eco
ACK_TIMER_TCL    := $(ACK_TIMER_DIR)/settings.tcl flow/settings.tcl flow/parasitics.tcl flow/eco.tcl
ACK_TIMER_RUN     = FLOW_BUILD=$(ACK_TIMER_BUILD) $(OPENROAD_RUN)
ACK_TIMER_ROUTE   = FLOW_BUILD=$(ACK_TIMER_BUILD) THREADS=$(ROUTE_THREADS) \
  $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit

.PHONY: eco-synth eco-cone eco-registers eco-round-1 eco-round-2 eco-round-3 eco-final eco-flow eco-check

$(ACK_TIMER_STAMPS)/synth: $(ACK_TIMER_SRC)/patched FORCE
	@mkdir -p $(ACK_TIMER_STAMPS)
	$(call stamp,$@,flow/synth.tcl $(SETTINGS) $(ACK_TIMER_RTL),QUEUE_DEPTH=$(QUEUE_DEPTH))
$(ACK_TIMER_STAMPS)/cone: $(ACK_TIMER_STAMPS)/synth $(STAMPS)/synth FORCE
	$(call stamp,$@,$(ACK_TIMER_DIR)/netlist_json.tcl $(ACK_TIMER_DIR)/cone.py $(ACK_TIMER_DIR)/settings.tcl $(filter-out FORCE,$^),REGISTERS=$(ACK_TIMER_REGISTERS))
$(ACK_TIMER_STAMPS)/round_1: $(ACK_TIMER_STAMPS)/cone $(STAMPS)/eco FORCE
	$(call stamp,$@,$(ACK_TIMER_DIR)/plan.tcl $(ACK_TIMER_DIR)/edit.tcl $(ACK_TIMER_TCL) $(SDC_FILES) $(ACK_TIMER_STAMPS)/cone $(STAMPS)/eco)
$(ACK_TIMER_STAMPS)/round_2: $(ACK_TIMER_STAMPS)/round_1 FORCE
	$(call stamp,$@,$(ACK_TIMER_DIR)/plan.tcl $(ACK_TIMER_DIR)/edit.tcl $(ACK_TIMER_TCL) $(SDC_FILES) $<)
$(ACK_TIMER_STAMPS)/round_3: $(ACK_TIMER_STAMPS)/round_2 FORCE
	$(call stamp,$@,$(ACK_TIMER_DIR)/speed.tcl $(ACK_TIMER_TCL) $(SDC_FILES) $<)
$(ACK_TIMER_STAMPS)/check: $(ACK_TIMER_STAMPS)/round_3 FORCE
	$(call stamp,$@,$(ACK_TIMER_DIR)/check.tcl $(ACK_TIMER_TCL) $(SDC_FILES) $<)
$(ACK_TIMER_STAMPS)/final: $(ACK_TIMER_STAMPS)/round_3 FORCE
	$(call stamp,$@,flow/final.tcl $(SETTINGS) $<)

# Synthesis of the patched RTL by the frozen script
eco-synth: $(ACK_TIMER_SYNTH)/1_synth.v
$(ACK_TIMER_SYNTH)/1_synth.v: $(ACK_TIMER_STAMPS)/synth
	@mkdir -p $(ACK_TIMER_SYNTH)
	FLOW_BUILD=$(ACK_TIMER_SYNTH) RTL_FILES="$(ACK_TIMER_RTL)" TMPDIR=/tmp \
	  $(YOSYS) -q -l $(ACK_TIMER_SYNTH)/1_synth.log -c flow/synth.tcl
	@grep "cells$$" $(ACK_TIMER_SYNTH)/1_synth.stat

# Fan-in cones of the changed registers
# Nets of the release's synthesis in the same cones that carry the same
# function are reused, so that only the logic that changed is copied.
ACK_TIMER_LIBERTY = $(wildcard $(foreach group,SIMPLE AO OA INVBUF,$(foreach vt,L R SL,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
eco-cone: $(ACK_TIMER_BUILD)/cone.edits
$(ACK_TIMER_BUILD)/cone.edits: $(ACK_TIMER_STAMPS)/cone $(ACK_TIMER_SYNTH)/1_synth.v $(FLOW_BUILD)/1_synth.v
	for side in $(ACK_TIMER_SYNTH) $(FLOW_BUILD); do \
	  FLOW_BUILD=$(ACK_TIMER_BUILD) NETLIST=$$side/1_synth.v NETLIST_JSON=$(ACK_TIMER_BUILD)/$$(basename $$side).json \
	    TMPDIR=/tmp $(YOSYS) -q -c $(ACK_TIMER_DIR)/netlist_json.tcl || exit 1; \
	done
	python3 $(ACK_TIMER_DIR)/cone.py --netlist $(ACK_TIMER_BUILD)/synth.json --reference $(ACK_TIMER_BUILD)/flow.json \
	  --liberty $(ACK_TIMER_LIBERTY) --registers '$(ACK_TIMER_REGISTERS)' --output $@
	rm -f $(ACK_TIMER_BUILD)/synth.json $(ACK_TIMER_BUILD)/flow.json

# Proof that the changed set is right: the release's synthesis and the new one,
# cut at their registers, macros and clock gates, are equal without the set
# and differ with only it.
eco-registers: $(ACK_TIMER_BUILD)/registers.txt
$(ACK_TIMER_BUILD)/registers.txt: $(ACK_TIMER_SYNTH)/1_synth.v $(FLOW_BUILD)/1_synth.v \
    $(ACK_TIMER_DIR)/cut.py $(ACK_TIMER_DIR)/registers.tcl $(ACK_TIMER_DIR)/netlist_json.tcl
	@mkdir -p $(ACK_TIMER_BUILD)/registers
	for side in gold:$(FLOW_BUILD) gate:$(ACK_TIMER_SYNTH); do \
	  module=$${side%%:*}; folder=$${side#*:}; \
	  FLOW_BUILD=$(ACK_TIMER_BUILD) NETLIST=$$folder/1_synth.v NETLIST_JSON=$(ACK_TIMER_BUILD)/registers/$$module.json \
	    TMPDIR=/tmp $(YOSYS) -q -c $(ACK_TIMER_DIR)/netlist_json.tcl || exit 1; \
	  python3 $(ACK_TIMER_DIR)/cut.py --netlist $(ACK_TIMER_BUILD)/registers/$$module.json --module $$module \
	    --drop '$(ACK_TIMER_REGISTERS)' --output $(ACK_TIMER_BUILD)/registers/$$module.rest.v || exit 1; \
	  python3 $(ACK_TIMER_DIR)/cut.py --netlist $(ACK_TIMER_BUILD)/registers/$$module.json --module $$module \
	    --only '$(ACK_TIMER_REGISTERS)' --output $(ACK_TIMER_BUILD)/registers/$$module.changed.v || exit 1; \
	  rm $(ACK_TIMER_BUILD)/registers/$$module.json; \
	done
	FLOW_BUILD=$(ACK_TIMER_BUILD)/registers TMPDIR=/tmp \
	  GOLD_REST=$(ACK_TIMER_BUILD)/registers/gold.rest.v GATE_REST=$(ACK_TIMER_BUILD)/registers/gate.rest.v \
	  GOLD_CHANGED=$(ACK_TIMER_BUILD)/registers/gold.changed.v GATE_CHANGED=$(ACK_TIMER_BUILD)/registers/gate.changed.v \
	  $(YOSYS) -q -l $(ACK_TIMER_BUILD)/registers/registers.log -c $(ACK_TIMER_DIR)/registers.tcl > $@.partial
	grep "^REGISTERS" $@.partial
	mv $@.partial $@

# Round 1: the cones and the hold edits planned on the release's own
# extraction, in one routing pass. Round 2: repair on the extraction of round 1,
# which routes again only if it places a delay cell or resizes a buffer.
eco-round-1: $(ACK_TIMER_BUILD)/round_1.odb
$(ACK_TIMER_BUILD)/round_1.odb: $(ACK_TIMER_STAMPS)/round_1 $(ACK_TIMER_BUILD)/cone.edits $(ACK_TIMER_BASE).odb
	for mode in func shift; do \
	  ECO_ROUND=1 ECO_MODE=$$mode ECO_INPUT=$(ACK_TIMER_BASE).odb ECO_SPEF=$(ACK_TIMER_BASE).spef ECO_EXTRACT=0 \
	    $(ACK_TIMER_RUN) -log $(ACK_TIMER_BUILD)/round_1.plan.$$mode.log $(ACK_TIMER_DIR)/plan.tcl > /dev/null || exit 1; \
	  grep -E "^(Round|ECO:.*edits in all)" $(ACK_TIMER_BUILD)/round_1.plan.$$mode.log; \
	done
	ECO_ROUND=1 ECO_INPUT=$(ACK_TIMER_BASE).odb ECO_CONE=$(ACK_TIMER_BUILD)/cone.edits ECO_EDITS=$(ACK_TIMER_BUILD)/round_1.shift.edits \
	  $(ACK_TIMER_ROUTE) -log $(ACK_TIMER_BUILD)/round_1.log $(ACK_TIMER_DIR)/edit.tcl > /dev/null
	@grep -E "^ECO:" $(ACK_TIMER_BUILD)/round_1.log

eco-round-2: $(ACK_TIMER_BUILD)/round_2.odb
$(ACK_TIMER_BUILD)/round_2.odb: $(ACK_TIMER_STAMPS)/round_2 $(ACK_TIMER_BUILD)/round_1.odb
	for mode in func shift; do \
	  ECO_ROUND=2 ECO_MODE=$$mode ECO_INPUT=$(ACK_TIMER_BUILD)/round_1.odb ECO_SPEF=$(ACK_TIMER_BUILD)/round_1.spef \
	    ECO_EXTRACT=$$([ $$mode = func ] && echo 1 || echo 0) \
	    $(ACK_TIMER_RUN) -log $(ACK_TIMER_BUILD)/round_2.plan.$$mode.log $(ACK_TIMER_DIR)/plan.tcl > /dev/null || exit 1; \
	  grep -E "^(Round|ECO:.*edits in all)" $(ACK_TIMER_BUILD)/round_2.plan.$$mode.log; \
	done
	ECO_ROUND=2 ECO_INPUT=$(ACK_TIMER_BUILD)/round_1.odb ECO_CONE= ECO_EDITS=$(ACK_TIMER_BUILD)/round_2.shift.edits \
	  $(ACK_TIMER_ROUTE) -log $(ACK_TIMER_BUILD)/round_2.log $(ACK_TIMER_DIR)/edit.tcl > /dev/null
	@grep -E "^ECO:" $(ACK_TIMER_BUILD)/round_2.log

# Round 3: threshold-voltage swaps for setup and slew on the extraction of
# round 2. They keep every footprint, so nothing is routed again.
eco-round-3: $(ACK_TIMER_BUILD)/round_3.odb
$(ACK_TIMER_BUILD)/round_3.odb: $(ACK_TIMER_STAMPS)/round_3 $(ACK_TIMER_BUILD)/round_2.odb
	ECO_PHASE=plan ECO_INPUT=$(ACK_TIMER_BUILD)/round_2.odb ECO_SPEF=$(ACK_TIMER_BUILD)/round_2.spef \
	  $(ACK_TIMER_RUN) -log $(ACK_TIMER_BUILD)/round_3.plan.log $(ACK_TIMER_DIR)/speed.tcl > /dev/null
	@grep -E "^(Round|ECO)" $(ACK_TIMER_BUILD)/round_3.plan.log
	ECO_PHASE=edit ECO_INPUT=$(ACK_TIMER_BUILD)/round_2.odb \
	  $(ACK_TIMER_RUN) -log $(ACK_TIMER_BUILD)/round_3.log $(ACK_TIMER_DIR)/speed.tcl > /dev/null
	@grep -E "^ECO" $(ACK_TIMER_BUILD)/round_3.log

# Check on the extraction of the last round, against the ECO's targets
eco-check: $(ACK_TIMER_BUILD)/check.txt
$(ACK_TIMER_BUILD)/check.txt: $(ACK_TIMER_STAMPS)/check $(ACK_TIMER_BUILD)/round_3.odb
	@rm -f $@ $@.partial
	@status=0; for mode in func shift; do \
	  ECO_MODE=$$mode ECO_INPUT=$(ACK_TIMER_BUILD)/round_3.odb ECO_SPEF=$(ACK_TIMER_BUILD)/round_3.spef \
	    $(ACK_TIMER_RUN) -log $(ACK_TIMER_BUILD)/check.$$mode.log $(ACK_TIMER_DIR)/check.tcl > /dev/null || status=1; \
	  grep -E "^(ECO check|ECO figures|ECO CHECK)" $(ACK_TIMER_BUILD)/check.$$mode.log >> $@.partial || status=1; \
	  grep -q "^ECO CHECK PASS" $(ACK_TIMER_BUILD)/check.$$mode.log || status=1; \
	done; cat $@.partial; [ $$status = 0 ] && mv $@.partial $@

# Fill, the final database, DEF and netlist, and the GDS
eco-final: $(ACK_TIMER_BUILD)/final.odb
$(ACK_TIMER_BUILD)/final.odb: $(ACK_TIMER_STAMPS)/final $(ACK_TIMER_BUILD)/round_3.odb
	FLOW_BUILD=$(ACK_TIMER_BUILD) FINAL_INPUT=round_3 $(OPENROAD_RUN) -log $(ACK_TIMER_BUILD)/final.log flow/final.tcl > /dev/null

$(ACK_TIMER_BUILD)/final.gds: $(ACK_TIMER_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ACK_TIMER_BUILD)/klayout.lyt --reference-dir $(ACK_TIMER_BUILD) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ACK_TIMER_BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ACK_TIMER_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ACK_TIMER_BUILD)/gds.log 2>&1 || { tail $(ACK_TIMER_BUILD)/gds.log; exit 1; }

eco-flow: $(ACK_TIMER_BUILD)/final.gds eco-check eco-registers
