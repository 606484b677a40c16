# Elara-MC build

SHELL := /bin/bash
.DELETE_ON_ERROR:

DESIGN     := elara_mc
FLOW_BUILD ?= build/flow
# Thread counts are pinned, because the stages repeat exactly only at a fixed
# count. These gave the recorded runs.
THREADS    ?= 8
YOSYS      ?= yosys
OPENROAD   ?= openroad
SIGNOFF    ?= signoff
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

# RTL from design.json, else every file in rtl/
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
endif

# The core width of the RTL freeze (383.40 um at 52% starting utilization).
# Set empty, the floorplan stage derives the width from the synthesized area
# again, which moves the outline whenever synthesis changes.
CORE_WIDTH ?= 383.40

export FLOW_BUILD RTL_FILES QUEUE_DEPTH CORE_WIDTH THREADS
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
SETTINGS := flow/settings.tcl

# Content stamps
# Each stage depends on a stamp holding a hash of its inputs' contents, its
# settings and the stamp of the stage before. The stamp is rewritten only when
# the hash changes, so a stage reruns when an input's content changes and
# not when only its date does.
STAMPS := $(FLOW_BUILD)/stamps
define stamp
	@mkdir -p $(STAMPS)
	@hash=$$( { cat $(2); echo "$(3)"; } | sha256sum | cut -c1-64 ); \
	  if [ "$$(cat $(1) 2>/dev/null)" != "$$hash" ]; then echo "$$hash" > $(1); echo "$(notdir $(1)): inputs changed"; fi
endef
SDC_FILES := constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc
.PHONY: FORCE
FORCE:

$(STAMPS)/synth: FORCE
	$(call stamp,$@,flow/synth.tcl $(SETTINGS) $(RTL_FILES),QUEUE_DEPTH=$(QUEUE_DEPTH))
$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call stamp,$@,flow/floorplan.tcl $(SETTINGS) $<,CORE_WIDTH=$(CORE_WIDTH))
$(STAMPS)/taps: $(STAMPS)/floorplan FORCE
	$(call stamp,$@,flow/taps.tcl $(SETTINGS) $<)
$(STAMPS)/pdn: $(STAMPS)/taps FORCE
	$(call stamp,$@,flow/pdn.tcl $(SETTINGS) $<)
$(STAMPS)/scan: $(STAMPS)/pdn FORCE
	$(call stamp,$@,flow/scan.tcl $(SETTINGS) $<)
$(STAMPS)/place: $(STAMPS)/scan FORCE
	$(call stamp,$@,flow/place.tcl $(SETTINGS) $(SDC_FILES) $<)
$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call stamp,$@,flow/cts.tcl $(SETTINGS) $(SDC_FILES) $<)
$(STAMPS)/chains: $(STAMPS)/cts FORCE
	$(call stamp,$@,flow/chains.tcl $(SETTINGS) $(SDC_FILES) $<)
$(STAMPS)/timing: $(STAMPS)/chains FORCE
	$(call stamp,$@,flow/timing.tcl $(SETTINGS) $(SDC_FILES) $<)
$(STAMPS)/groute: $(STAMPS)/timing FORCE
	$(call stamp,$@,flow/groute.tcl $(SETTINGS) $(SDC_FILES) $<)
$(STAMPS)/route: $(STAMPS)/groute FORCE
	$(call stamp,$@,flow/route.tcl $(SETTINGS) $<)
$(STAMPS)/eco: $(STAMPS)/route FORCE
	$(call stamp,$@,flow/eco.tcl flow/parasitics.tcl $(SETTINGS) $(SDC_FILES) $<)
$(STAMPS)/final: $(STAMPS)/eco FORCE
	$(call stamp,$@,flow/final.tcl $(SETTINGS) $(if $(filter 1,$(ECO)),$<,$(STAMPS)/route),FINAL_INPUT=$(FINAL_INPUT))

# Flow through placement
# place also runs the flow check, so that it fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or a loose
# supply pin.
.PHONY: flow synth floorplan taps pdn scan place
flow: place floorplan-check

synth: $(FLOW_BUILD)/1_synth.v
$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(FLOW_BUILD)
	TMPDIR=/tmp $(YOSYS) -q -l $(FLOW_BUILD)/1_synth.log -c flow/synth.tcl
	@grep "cells$$" $(FLOW_BUILD)/1_synth.stat

floorplan: $(FLOW_BUILD)/2_floorplan.odb
$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan $(FLOW_BUILD)/1_synth.v
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/2_floorplan.log flow/floorplan.tcl > /dev/null

taps: $(FLOW_BUILD)/3_taps.odb
$(FLOW_BUILD)/3_taps.odb: $(STAMPS)/taps $(FLOW_BUILD)/2_floorplan.odb
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/3_taps.log flow/taps.tcl > /dev/null

pdn: $(FLOW_BUILD)/4_pdn.odb
$(FLOW_BUILD)/4_pdn.odb: $(STAMPS)/pdn $(FLOW_BUILD)/3_taps.odb
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/4_pdn.log flow/pdn.tcl > /dev/null

scan: $(FLOW_BUILD)/5_scan.odb
$(FLOW_BUILD)/5_scan.odb: $(STAMPS)/scan $(FLOW_BUILD)/4_pdn.odb
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/5_scan.log flow/scan.tcl > /dev/null

place: $(FLOW_BUILD)/6_place.odb flow-check
$(FLOW_BUILD)/6_place.odb: $(STAMPS)/place $(FLOW_BUILD)/5_scan.odb
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/6_place.log flow/place.tcl > /dev/null
	@cat $(FLOW_BUILD)/6_place.figures

# Flow from placement to GDS
# Each stage starts from the checkpoint before it. Detailed routing may use
# more threads (ROUTE_THREADS) when the machine is otherwise quiet. At 14
# threads it peaked at 33 GB.
ROUTE_THREADS ?= 14
.PHONY: chains cts timing groute route eco final gds
# Scan chains follow the clock trees, so that a chain steps from flop to flop
# on one leaf wherever it can.
cts: $(FLOW_BUILD)/7_cts.odb
$(FLOW_BUILD)/7_cts.odb: $(STAMPS)/cts $(FLOW_BUILD)/6_place.odb
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/7_cts.log flow/cts.tcl > /dev/null

chains: $(FLOW_BUILD)/8_chains.odb
$(FLOW_BUILD)/8_chains.odb: $(STAMPS)/chains $(FLOW_BUILD)/7_cts.odb
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/8_chains.log flow/chains.tcl > /dev/null

timing: $(FLOW_BUILD)/9_timing.odb
$(FLOW_BUILD)/9_timing.odb: $(STAMPS)/timing $(FLOW_BUILD)/8_chains.odb
	TIMING_MODE=func $(OPENROAD_RUN) -log $(FLOW_BUILD)/9_timing.func.log flow/timing.tcl > /dev/null
	TIMING_MODE=shift $(OPENROAD_RUN) -log $(FLOW_BUILD)/9_timing.shift.log flow/timing.tcl > /dev/null

groute: $(FLOW_BUILD)/10_groute.odb
$(FLOW_BUILD)/10_groute.odb: $(STAMPS)/groute $(FLOW_BUILD)/9_timing.odb
	$(OPENROAD_RUN) -log $(FLOW_BUILD)/10_groute.log flow/groute.tcl > /dev/null

route: $(FLOW_BUILD)/11_route.odb
$(FLOW_BUILD)/11_route.odb: $(STAMPS)/route $(FLOW_BUILD)/10_groute.odb
	rm -f $(FLOW_BUILD)/12_eco.access_pins
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit \
	  -log $(FLOW_BUILD)/11_route.log flow/route.tcl > /dev/null

# The ECO repairs the hold that is left on extracted parasitics: a plan in
# each mode, the edit of the routed database, and a check in each mode. The
# edit's detailed route can stop with DRT-1231 on a pin beside the new cells
# whose net it was not given. Those pins go into 12_eco.access_pins, which
# belongs to the routed database, and the edit is tried again with their nets
# routed too.
eco: $(FLOW_BUILD)/12_eco.odb
$(FLOW_BUILD)/12_eco.odb: $(STAMPS)/eco $(FLOW_BUILD)/11_route.odb
	for mode in func shift; do \
	  ECO_PHASE=plan ECO_MODE=$$mode $(OPENROAD_RUN) -log $(FLOW_BUILD)/12_eco.plan.$$mode.log flow/eco.tcl > /dev/null || exit 1; \
	done
	@for attempt in 1 2 3; do \
	  echo "ECO edit, try $$attempt"; \
	  if ECO_PHASE=edit THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit \
	       -log $(FLOW_BUILD)/12_eco.log flow/eco.tcl > /dev/null; then break; fi; \
	  cp $(FLOW_BUILD)/12_eco.log $(FLOW_BUILD)/12_eco.try$$attempt.log; \
	  pins=$$(grep -o 'DRT-1231\] Pin [^ ]*' $(FLOW_BUILD)/12_eco.log | sed 's/.* Pin //'); \
	  if [ -z "$$pins" ] || [ $$attempt -eq 3 ]; then echo "ECO edit failed (log $(FLOW_BUILD)/12_eco.try$$attempt.log)"; exit 1; fi; \
	  echo "$$pins" >> $(FLOW_BUILD)/12_eco.access_pins; \
	  echo "ECO edit: pins without an access point, their nets routed again:" $$pins; \
	done
	for mode in func shift; do \
	  ECO_PHASE=check ECO_MODE=$$mode $(OPENROAD_RUN) -log $(FLOW_BUILD)/12_eco.check.$$mode.log flow/eco.tcl > /dev/null || exit 1; \
	  grep -E "^(After the ECO|ECO CHECK)" $(FLOW_BUILD)/12_eco.check.$$mode.log; \
	done

# ECO=1, the default, puts the ECO stage before fill; ECO=0 fills the routed
# database as it is.
ECO ?= 1
FINAL_INPUT := $(if $(filter 1,$(ECO)),12_eco,11_route)
final: $(FLOW_BUILD)/final.odb
$(FLOW_BUILD)/final.odb: $(STAMPS)/final $(FLOW_BUILD)/$(FINAL_INPUT).odb
	FINAL_INPUT=$(FINAL_INPUT) $(OPENROAD_RUN) -log $(FLOW_BUILD)/final.log flow/final.tcl > /dev/null

# GDS
# The cells' GDS is merged into the streamed DEF by the kit flow's merge
# script, with a run-time copy of the kit's layer file whose LEF paths count
# from the DEF's folder. The fake SRAMs have no GDS and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
gds: $(FLOW_BUILD)/final.gds
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --reference-dir $(FLOW_BUILD) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/gds.log 2>&1 || { tail $(FLOW_BUILD)/gds.log; exit 1; }

# Scan shift simulation and clock report on the routed design
.PHONY: scan-sim clock-report
SCAN_DB ?= $(FLOW_BUILD)/final.odb
scan-sim: $(SCAN_DB)
	python3 scripts/scan_shift_sim.py $(dir $(SCAN_DB))final.v $(FLOW_BUILD)/scan_chains.txt

# Each corner's report is written to clock_report.CORNER.txt, for a release to
# keep. The clock-pin slew is judged in the TT report, where sign-off sets its
# limit.
CLOCK_CORNERS ?= SS FF TT
CLOCK_DB ?= $(FLOW_BUILD)/final.odb
CLOCK_OUT ?= $(FLOW_BUILD)
clock-report: $(CLOCK_DB)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  rm -f $(CLOCK_OUT)/clock_report.$$corner.txt; \
	  DB=$(CLOCK_DB) CORNER=$$corner REPORT=$(CLOCK_OUT)/clock_report.$$corner.txt \
	    $(OPENROAD_RUN) -log $(CLOCK_OUT)/clock_report.$$corner.log scripts/clock_report.tcl > /dev/null || status=1; \
	  cat $(CLOCK_OUT)/clock_report.$$corner.txt || status=1; \
	done; exit $$status

# Setup and hold at each regional gate's enable, in both modes at SS and FF,
# on the final netlist with the parasitics that GATE_SPEF names (by default
# the extraction of the clock report; the kit has one set of RC rules for
# every corner). One mode and corner a session.
GATE_OUT ?= $(FLOW_BUILD)
GATE_SPEF ?= $(GATE_OUT)/clock_report.SS.spef
.PHONY: gate-enables
gate-enables:
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  NETLIST=$(GATE_OUT)/final.v SPEF=$(GATE_SPEF) MODE=$$mode CORNER=$$corner \
	    $(STA_RUN) scripts/gate_enables.tcl > $(GATE_OUT)/gate_enables.$$mode.$$corner.log 2>&1 || status=1; \
	  grep -E "^GATE" $(GATE_OUT)/gate_enables.$$mode.$$corner.log || { tail -5 $(GATE_OUT)/gate_enables.$$mode.$$corner.log; status=1; }; \
	done; done; exit $$status

# Hand-off views
# Built from the final database in VIEWS_BUILD into VIEWS_DIR, and each read back by the
# tool that consumes it: a view that can't be read fails the target. The
# Liberty models are written one corner a session, because a session with
# several corners gives the fast model the slow clock-to-output. The timing
# sessions are independent, so make -j2 runs them two at a time.
VIEWS_DIR ?= build/views
VIEWS_BUILD ?= $(FLOW_BUILD)
VIEW_LOGS := $(VIEWS_DIR)/logs
VIEW_BASE := $(VIEWS_DIR)/$(DESIGN)
STA_RUN = sta -no_init -no_splash -threads $(THREADS) -exit
VIEW_FILES := $(VIEW_BASE).gds $(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_BASE).physical.v $(VIEW_BASE).spef \
  $(VIEW_BASE).func.SS.lib $(VIEW_BASE).func.FF.lib \
  $(foreach mode,func shift,$(VIEW_BASE).$(mode).sdc $(VIEW_BASE).$(mode).budget.sdc)
.PHONY: views
views: $(VIEW_FILES)
	$(MAKE) views-check

$(VIEW_BASE).gds: $(VIEWS_BUILD)/final.gds
	@mkdir -p $(VIEW_LOGS)
	cp $< $@

$(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_BASE).physical.v $(VIEW_BASE).spef &: $(VIEWS_BUILD)/final.odb scripts/views.tcl
	@mkdir -p $(VIEW_LOGS)
	DB=$< VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD_RUN) -log $(VIEW_LOGS)/views.log scripts/views.tcl > /dev/null

$(VIEW_BASE).func.%.lib: $(VIEW_BASE).spef $(VIEW_BASE).v scripts/view_timing.tcl constraints/$(DESIGN).func.sdc
	VIEWS_DIR=$(VIEWS_DIR) MODE=func CORNER=$* LIBERTY=$@ $(STA_RUN) scripts/view_timing.tcl > $(VIEW_LOGS)/liberty.$*.log \
	  || { tail $(VIEW_LOGS)/liberty.$*.log; exit 1; }

$(VIEW_BASE).%.budget.sdc: $(VIEW_BASE).v scripts/view_timing.tcl constraints/$(DESIGN).%.sdc
	VIEWS_DIR=$(VIEWS_DIR) MODE=$* CORNER=SS TREE=0 SDC_OUT=$@ $(STA_RUN) scripts/view_timing.tcl > $(VIEW_LOGS)/budget.$*.log \
	  || { tail $(VIEW_LOGS)/budget.$*.log; exit 1; }

$(VIEW_BASE).%.sdc: $(VIEW_BASE).spef $(VIEW_BASE).v scripts/view_timing.tcl constraints/$(DESIGN).%.sdc
	VIEWS_DIR=$(VIEWS_DIR) MODE=$* CORNER=SS SDC_OUT=$@ $(STA_RUN) scripts/view_timing.tcl > $(VIEW_LOGS)/sdc.$*.log \
	  || { tail $(VIEW_LOGS)/sdc.$*.log; exit 1; }

# Read-back of the views, also on damaged copies (tests/cases/flow/run_view_faults.sh)
VIEW_GDS ?= $(VIEWS_DIR)/$(DESIGN).gds
VIEW_LEF ?= $(VIEWS_DIR)/$(DESIGN).lef
.PHONY: views-check
views-check:
	@mkdir -p $(VIEW_LOGS); status=0; \
	klayout -b -r scripts/gds_check.py -rd gds=$(VIEW_GDS) -rd lef=$(VIEW_LEF) -rd def_file=$(VIEWS_BUILD)/final.def \
	  -rd tech=$(VIEWS_BUILD)/klayout.lyt > $(VIEW_LOGS)/gds_check.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|GDS CHECK)" $(VIEW_LOGS)/gds_check.log || status=1; \
	for netlist in $(DESIGN).v $(DESIGN).physical.v; do \
	  VIEWS_DIR=$(VIEWS_DIR) NETLIST=$$netlist LEF=$(VIEW_LEF) DEF=$(VIEWS_BUILD)/final.def \
	    $(OPENROAD_RUN) -log $(VIEW_LOGS)/views_check.$$netlist.log scripts/views_check.tcl > /dev/null || status=1; \
	  grep -E "^(PASS|FAIL|VIEWS CHECK)" $(VIEW_LOGS)/views_check.$$netlist.log || status=1; \
	done; \
	VIEWS_DIR=$(VIEWS_DIR) $(STA_RUN) scripts/views_check_timing.tcl > $(VIEW_LOGS)/views_check_timing.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|VIEWS CHECK)" $(VIEW_LOGS)/views_check_timing.log || status=1; \
	exit $$status

# Feed points for signoff's [power] sources, printed as TOML
.PHONY: feed-points
feed-points: $(FLOW_BUILD)/4_pdn.odb
	@FEED_DB=$< $(OPENROAD_RUN) scripts/feed_points.tcl 2>/dev/null | grep "^sources"

# Checks on the placed database
# FLOORPLAN_PENDING names check items that are known to fail for now: they are
# still run and printed, and one that passes must be removed from the list.
FLOORPLAN_PENDING ?= scan/chains
.PHONY: flow-check floorplan-check early flow-faults
flow-check: $(FLOW_BUILD)/6_place.odb
	@status=0; for mode in func shift; do \
	  DB=$< MODE=$$mode $(OPENROAD_RUN) -log $(FLOW_BUILD)/flow_check.$$mode.log scripts/flow_check.tcl > /dev/null || status=1; \
	  grep -E "^(PASS|FAIL|FLOW CHECK)" $(FLOW_BUILD)/flow_check.$$mode.log | head -40; \
	done; exit $$status

FLOORPLAN_DB ?= $(FLOW_BUILD)/6_place.odb
floorplan-check: $(FLOORPLAN_DB) $(FLOW_BUILD)/2_floorplan.odb
	DB=$< START_DB=$(FLOW_BUILD)/2_floorplan.odb PENDING="$(FLOORPLAN_PENDING)" \
	  $(OPENROAD_RUN) -log $(dir $<)floorplan_check.log scripts/floorplan_check.tcl > /dev/null; \
	  status=$$?; grep -E "^(PASS|FAIL|PENDING|FLOORPLAN CHECK)" $(dir $<)floorplan_check.log; exit $$status

early: $(FLOW_BUILD)/6_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(FLOW_BUILD)/signoff_early

# Each check above must fail on a database or constraint made faulty on purpose.
flow-faults: $(FLOW_BUILD)/6_place.odb $(FLOW_BUILD)/2_floorplan.odb
	bash tests/cases/flow/run_faults.sh

# The scan shift simulation and the clock report, each on a bad input
.PHONY: back-end-faults
back-end-faults: $(FLOW_BUILD)/final.odb
	bash tests/cases/flow/run_back_end_faults.sh

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)

# Murphi models of the link and the schedule-and-pack pipeline (outside CI)
include model/model.mk

# Four-state reset simulation
.PHONY: reset-sim
RESET_SIM_RTL ?= rtl
RESET_SIM_OUT ?= build/reset_sim
reset-sim:
	RTL_DIR=$(RESET_SIM_RTL) OUT=$(RESET_SIM_OUT) bash scripts/reset_sim.sh

# Layout picture of a database for the README and run records: make picture DB=... PNG=...
# HIGHLIGHT picks out cells by name patterns, WINDOW="x0 y0 x1 y1" (um) crops.
.PHONY: picture
picture:
	@test -n "$(DB)" -a -n "$(PNG)" || { echo "picture: give DB=... and PNG=..."; exit 1; }
	DB=$(DB) SHAPES=$(basename $(PNG)).shapes HIGHLIGHT="$(HIGHLIGHT)" $(OPENROAD_RUN) scripts/layout_picture.tcl
	SHAPES=$(basename $(PNG)).shapes PNG=$(PNG) WINDOW="$(WINDOW)" klayout -zz -r scripts/layout_picture.py
	rm -f $(basename $(PNG)).shapes

# Cells, flops and area by unit, from a hierarchical synthesis of the same RTL
.PHONY: unit-sizes
unit-sizes:
	TMPDIR=/tmp $(YOSYS) -q -l $(FLOW_BUILD)/unit_sizes.log -c scripts/unit_sizes.tcl
	@cat $(FLOW_BUILD)/unit_sizes/unit_sizes.txt

# Threshold-voltage mix and cells by kind, against the SLVT limit: make cell-report DB=...
.PHONY: cell-report
cell-report:
	DB=$(DB) $(OPENROAD_RUN) scripts/cell_report.tcl

# Whole sign-off from a clean checkout: the flow to GDS, the signoff command with
# the release bars, and the project's own checks on the final database. Every step
# runs, and the target fails if any of them failed. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv instead, which a release run cannot do.
SIGNOFF_FLAGS ?= --release
.PHONY: signoff project-checks
signoff: gds
	@failed=""; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff/$(DESIGN) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	$(MAKE) project-checks CHECK_DIR=$(FLOW_BUILD) CHECK_RTL=rtl CHECK_RESET_OUT=build/reset_sim || failed="$$failed project-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# The project's own checks of one final database (CHECK_DIR holds final.odb
# and final.v), with the four-state reset simulation and the reset enable
# check of its RTL
project-checks:
	@failed=""; \
	$(MAKE) clock-report CLOCK_DB=$(CHECK_DIR)/final.odb CLOCK_OUT=$(CHECK_DIR) || failed="$$failed clock-report"; \
	$(MAKE) gate-enables GATE_OUT=$(CHECK_DIR) || failed="$$failed gate-enables"; \
	$(MAKE) scan-sim SCAN_DB=$(CHECK_DIR)/final.odb || failed="$$failed scan-sim"; \
	$(MAKE) reset-sim RESET_SIM_RTL=$(CHECK_RTL) RESET_SIM_OUT=$(CHECK_RESET_OUT) || failed="$$failed reset-sim"; \
	$(MAKE) reset-enables RTL_DIR=$(CHECK_RTL) || failed="$$failed reset-enables"; \
	$(MAKE) cell-report DB=$(CHECK_DIR)/final.odb || failed="$$failed cell-report"; \
	$(MAKE) floorplan-check FLOORPLAN_DB=$(CHECK_DIR)/final.odb FLOORPLAN_PENDING= || failed="$$failed floorplan-check"; \
	if [ -n "$$failed" ]; then echo "project checks of $(CHECK_DIR): failed:$$failed"; exit 1; fi

# Load enables that depend on an asynchronously asserted reset
include scripts/reset_enables.mk

# A release, rebuilt and signed off from its own commit in
# build/releases/RELEASE (hours; outside CI): make release RELEASE=1.0
RELEASE_COMMIT_1.0 := 775cb5c
RELEASE_COMMIT_1.1 := 89c4708
RELEASE_COMMIT_1.2 := e7f3201
RELEASE_MAKE_1.0   := signoff
RELEASE_MAKE_1.1   := -j2 signoff
RELEASE_MAKE_1.2   := signoff
.PHONY: release
release:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "release: RELEASE must be 1.0, 1.1 or 1.2"; exit 1; }
	rm -rf build/releases/$(RELEASE)
	mkdir -p build/releases/$(RELEASE)
	git archive $(RELEASE_COMMIT_$(RELEASE)) | tar -x -C build/releases/$(RELEASE)
	$(MAKE) -C build/releases/$(RELEASE) $(RELEASE_MAKE_$(RELEASE))
