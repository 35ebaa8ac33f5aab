# Micrometer-ULRX implementation flow

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN       := ulrx

# Levels
# The released build has one lane and its derivative two. LANES=2 without a
# level picks the two-lane level, so BUILD=build/ulrx_dual LANES=2 make place
# still works. The two-lane sign-off runs fewer jobs to stay within memory.
LEVELS                := ulrx ulrx_dual
LEVEL_LANES_ulrx      := 1
LEVEL_LANES_ulrx_dual := 2
LEVEL_JOBS_ulrx       := 6
LEVEL_JOBS_ulrx_dual  := 3
ifeq ($(origin LEVEL),undefined)
LEVEL := $(if $(filter 2,$(LANES)),ulrx_dual,ulrx)
endif
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is one of $(LEVELS), not '$(LEVEL)')
endif
LANES ?= $(LEVEL_LANES_$(LEVEL))
ifneq ($(LANES),$(LEVEL_LANES_$(LEVEL)))
$(error LANES=$(LANES), but level $(LEVEL) is built with LANES=$(LEVEL_LANES_$(LEVEL)))
endif
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_JOBS   ?= $(LEVEL_JOBS_$(LEVEL))

NUM_THREADS  ?= 8
BUILD        ?= build/$(LEVEL)
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
RTL_FILES    ?= $(sort $(wildcard $(CURDIR)/rtl/*.v $(CURDIR)/rtl/*.sv))
SDC          ?= $(firstword $(wildcard $(CURDIR)/constraints/ulrx_func.sdc) $(CURDIR)/$(BUILD)/ulrx_scratch.sdc)
SHIFT_SDC    ?= constraints/ulrx_shift.sdc
OPENROAD     ?= openroad
KLAYOUT      ?= klayout
PYTHON_EXE   ?= /opt/eda/bin/python
SYNTH_EFFORT ?= high
SYNTH_GOAL   ?= balanced

include tools/tools.mk

STAMPS := $(BUILD)/stamps
LOGS   := $(BUILD)/logs

export DESIGN LEVEL LANES NUM_THREADS PLATFORM_DIR SYNTH_EFFORT SYNTH_GOAL
export BUILD_DIR := $(abspath $(BUILD))
export SDC_FILE := $(abspath $(SDC))
export SHIFT_SDC_FILE := $(abspath $(SHIFT_SDC))
export RTL_FILES

# Stamp a stage by the content of its inputs
# A stamp file changes only when the hash of its inputs does, so make
# restarts from the first stage whose scripts, settings or upstream
# database changed, whatever the file dates say. Paths are hashed relative
# to the checkout, so a checkout in another folder keeps its stamps.
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(1) | sed 's| $(CURDIR)/| |'; echo "$(LANES) $(PLATFORM_DIR) $(SYNTH_EFFORT) $(SYNTH_GOAL)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

FLOW_SETTINGS := flow/settings.tcl flow/clock_gate_arcs.tcl tools/tools.mk $(SDC) $(SHIFT_SDC)

.PHONY: synth floorplan place cts route eco final gds picture flow-ci check early clean-build FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
picture: $(BUILD)/$(DESIGN).png

# Run the flow through placement, check it against the floorplan and run the
# early sign-off on the placed layout
flow-ci: place check early

# Synthesis
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk)

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	$(SYNTHESIZE) 2>&1 | tee $(LOGS)/1_synth.log

# Floorplan, power grid and scan flops
$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# Placement and scan chains
$(STAMPS)/place.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/place.tcl flow/scan.tcl)

$(BUILD)/3_place.odb: $(STAMPS)/place.sha
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# Clock tree
$(STAMPS)/cts.sha: $(BUILD)/3_place.odb FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/cts.tcl)

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

# Routing
$(STAMPS)/route.sha: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/route.tcl)

$(BUILD)/5_route.odb: $(STAMPS)/route.sha
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log

# ECO on the routed database
$(STAMPS)/eco.sha: $(BUILD)/5_route.odb FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/eco.tcl flow/eco_restore.tcl)

$(BUILD)/5_eco.odb: $(STAMPS)/eco.sha
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/5_eco.log
	if [ -f $(BUILD)/5_eco_restore.txt ]; then $(LAYOUT) flow/eco_restore.tcl 2>&1 | tee -a $(LOGS)/5_eco.log; fi

# Fill and final views
$(STAMPS)/final.sha: $(BUILD)/5_eco.odb FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/finish.tcl)

$(BUILD)/6_final.odb: $(STAMPS)/final.sha
	$(LAYOUT) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log

# GDS with the macros' views
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py 2>&1 | tee $(LOGS)/6_gds.log

# Picture of the latest layout
PICTURE_DEF ?= $(lastword $(wildcard $(BUILD)/2_floorplan.def $(BUILD)/3_place.def $(BUILD)/4_cts.def $(BUILD)/5_route.def $(BUILD)/6_final.def))
$(BUILD)/$(DESIGN).png: $(PICTURE_DEF) flow/picture.tcl
	PICTURE_DEF=$(abspath $(PICTURE_DEF)) PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads $(NUM_THREADS) -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

# Hold the placed design to the floorplan and scan targets
# CHECK_STAGE=6_final holds the final layout, with its repair buffers, instead.
CHECK_STAGE ?= 3_place
check: $(BUILD)/$(CHECK_STAGE).odb
	CHECK_DB=$(abspath $<) $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Early sign-off on the placed layout: constraints and taps
EARLY_OUT ?=
early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def -j $(NUM_THREADS) $(if $(EARLY_OUT),--out $(EARLY_OUT)) 2>&1 | tee $(LOGS)/early.log

# Equivalence of the latest layout netlist with the RTL
EQ_NETLIST ?= $(patsubst %.odb,%.v,$(firstword $(shell ls -t $(BUILD)/6_final.odb $(BUILD)/3_place.odb 2>/dev/null)))
EQ_DIR     ?= $(BUILD)/equivalence

# Write a stage's netlist where it is missing or older than the database
$(BUILD)/3_place.v $(BUILD)/6_final.v: FORCE
	@if [ ! -f $@ ] || [ $(@:.v=.odb) -nt $@ ]; then \
	  $(LAYOUT) <(echo "read_db $(abspath $(@:.v=.odb)); write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $(abspath $@)"); \
	fi

equivalence: $(EQ_NETLIST)
	$(EQUIVALENCE) $(EQ_NETLIST) $(EQ_DIR)
.PHONY: equivalence

clean-build:
	rm -rf $(BUILD)

FORCE:

# Count cells by unit from a run that keeps the units apart
synth-units: $(STAMPS)/synth.sha
	mkdir -p $(BUILD)/units
	BUILD_DIR=$(abspath $(BUILD))/units SYNTH_BY_UNIT=1 $(SYNTHESIZE) 2>&1 | tee $(LOGS)/1_synth_units.log
	cat $(BUILD)/units/1_synth_units.txt
.PHONY: synth-units

# Model self-test and the generated lane cases
model:
	python3 model/ulrx_model.py --selftest
	python3 tests/cases/make_lane_cases.py --check
.PHONY: model

# Lane unit test
test-lane:
	bash tests/run_lane_test.sh
.PHONY: test-lane

# Everything that continuous integration runs
ci:
	bash scripts/ci.sh
.PHONY: ci

# Small picture of the final layout for the README
# The README shows it 600 pixels wide, so it is drawn at that width.
PICTURE_WIDTH ?= 600
doc-picture: $(BUILD)/6_final.def flow/picture.tcl
	@mkdir -p $(LOGS)
	PICTURE_DEF=$(abspath $(BUILD)/6_final.def) PICTURE_FILE=$(CURDIR)/doc/$(LEVEL)_layout.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -threads $(NUM_THREADS) -exit flow/picture.tcl 2>&1 | tee $(LOGS)/doc_picture.log
.PHONY: doc-picture

# Own checks on the final netlist and layout
CHECK_DIR ?= $(BUILD)/checks

check-scan:
	CHECK_DIR=$(abspath $(CHECK_DIR)) bash scripts/scan_shift_sim.sh $(LEVEL) $(BUILD)/6_final.v

check-bist:
	CHECK_DIR=$(abspath $(CHECK_DIR)) bash scripts/bist_netlist_sim.sh $(LEVEL) $(BUILD)/6_final.v

check-bist-defects:
	CHECK_DIR=$(abspath $(CHECK_DIR)) bash scripts/bist_defects.sh $(LEVEL) $(BUILD)/6_final.v

check-xprop:
	CHECK_DIR=$(abspath $(CHECK_DIR)) bash scripts/xprop_check.sh $(LEVEL) netlist $(BUILD)/6_final.v

check-metrics:
	@mkdir -p $(LOGS)
	METRICS_LEVEL=$(LEVEL) METRICS_LANES=$(LANES) \
	  METRICS_LAYOUT=$(abspath $(BUILD)/6_final.def) METRICS_DIR=$(abspath $(CHECK_DIR))/metrics \
	  METRICS_SPEF_SS=$(abspath $(BUILD)/6_final.spef) METRICS_SPEF_FF=$(abspath $(BUILD)/6_final.spef) \
	  METRICS_THREADS=$(NUM_THREADS) $(OPENROAD) -no_splash -threads $(NUM_THREADS) -exit scripts/layout_metrics.tcl \
	  2>&1 | tee $(LOGS)/metrics.log
.PHONY: check-scan check-bist check-bist-defects check-xprop check-metrics

# Hand-off views from the final routed database
# Each corner and each mode is written in a session of its own. IR_REPORT
# names a sign-off run's folder, whose drop figures and maps the grid
# description then takes.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
IR_REPORT ?=
STA ?= sta
HANDOFF_FILES := $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef _pins.csv _bumps.csv _grid.txt .v \
                   _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc)
HANDOFF_RUN = HANDOFF_LEVEL=$(LEVEL) HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) PYTHON_EXE=$(PYTHON_EXE) \
  $(LAYOUT) flow/handoff.tcl

handoff: $(BUILD)/6_final.odb $(BUILD)/6_final.gds flow/handoff.tcl
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK) $(LOGS)
	cp $(BUILD)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	HANDOFF_STEP=views HANDOFF_IR_REPORT=$(if $(IR_REPORT),$(abspath $(IR_REPORT))) $(HANDOFF_RUN) 2>&1 | tee $(LOGS)/handoff_views.log
	HANDOFF_STEP="corner SS" $(HANDOFF_RUN) 2>&1 | tee $(LOGS)/handoff_ss.log
	HANDOFF_STEP="corner FF" $(HANDOFF_RUN) 2>&1 | tee $(LOGS)/handoff_ff.log
	HANDOFF_STEP="sdc func" HANDOFF_SDC=$(abspath $(SDC)) $(HANDOFF_RUN) 2>&1 | tee $(LOGS)/handoff_func_sdc.log
	HANDOFF_STEP="sdc shift" HANDOFF_SDC=$(abspath $(SHIFT_SDC)) $(HANDOFF_RUN) 2>&1 | tee $(LOGS)/handoff_shift_sdc.log
	@$(MAKE) --no-print-directory handoff-check

# Fail on a missing or empty view, then read every view back
handoff-check:
	@missing=0; \
	for file in $(HANDOFF_FILES); do \
	  if [ -s $$file ]; then echo "handoff: $$file, $$(stat -L -c %s $$file) bytes"; \
	  else echo "handoff: FAIL: $$file missing or empty"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: FAIL: $$missing of $(words $(HANDOFF_FILES)) views missing or empty"; exit 1; fi; \
	echo "handoff: PASS: $(words $(HANDOFF_FILES)) views in $(HANDOFF)"
	@mkdir -p $(LOGS)
	OPENROAD=$(OPENROAD) STA=$(STA) $(PYTHON_EXE) scripts/handoff_readback.py $(LEVEL) $(HANDOFF) \
	  --logs $(abspath $(HANDOFF_WORK))/readback --threads $(NUM_THREADS) 2>&1 | tee $(LOGS)/handoff_readback.log
.PHONY: handoff handoff-check

# Rebuild from a clean build folder, run the sign-off command and the own
# checks, and write the hand-off views
# The recipe must not name $(MAKE): make runs such a line even under -n, and
# this one empties the build folder and starts the sign-off command.
signoff:
	LEVEL=$(LEVEL) BUILD=$(BUILD) SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash scripts/signoff.sh
.PHONY: signoff
