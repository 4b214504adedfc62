SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

include tools/tools.mk
include tools/logs.mk

# The thread count enters every stage's key, so a run with another count would redo the whole layout.
ifneq ($(origin THREADS),file)
$(error THREADS is pinned in the tools' make include and cannot be set on the command line)
endif

DESIGN := milkweed_dof
RMAX ?= 5

# A speed grade builds the same RTL at another clock, with its settings in flow/grades/GRADE.mk and
# a sign-off level of its own. Without GRADE, make builds the 1.0 GHz macro of release 1.0.
GRADE ?=
GRADE_SETTINGS :=
ifneq ($(GRADE),)
include flow/grades/$(GRADE).mk
endif

# DERIVATIVE=lp builds the low-power derivative of the 1.0 GHz macro: the patches in derivatives/lp
# applied to a copy of the frozen RTL, with flow settings of its own in flow/derivatives/lp.mk
DERIVATIVE ?=
DERIVATIVE_SETTINGS :=
ifneq ($(DERIVATIVE),)
include flow/derivatives/$(DERIVATIVE).mk
endif

# ECO=eco1 builds a grade's ECO level from the grade's RTL with the patches in eco/eco1, through the
# whole flow.
ECO ?=
BASE_LEVEL := $(DESIGN)$(if $(GRADE),_$(GRADE))
LEVEL := $(BASE_LEVEL)$(if $(ECO),_$(ECO))$(if $(DERIVATIVE),_$(DERIVATIVE))
BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/.stamps
REPORTS := $(BUILD)/reports
SDC := constraints/$(DESIGN).sdc
ECO_DIR := eco/eco1
ECO_SRC := build/eco1/src
RTL_NAMES := $(sort $(notdir $(wildcard rtl/*.v)))
DERIVATIVE_DIR := derivatives/$(DERIVATIVE)
DERIVATIVE_SRC := build/$(DERIVATIVE)/src
RTL_DIR := $(if $(ECO),$(ECO_SRC)/rtl,$(if $(DERIVATIVE),$(DERIVATIVE_SRC)/rtl,rtl))
RTL := $(addprefix $(RTL_DIR)/,$(RTL_NAMES))

# kit
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEF := $(PLATFORM)/lef/fakeram7_256x256.lef
MACRO_LIB := $(LIB_DIR)/fakeram7_256x256.lib

# LVT first: it sets the units and is the first choice of every cell
corner_libs = $(foreach vt,LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(MACRO_LIB)
LIB_FILES := $(strip $(call corner_libs,SS))
FAST_LIB_FILES := $(strip $(call corner_libs,FF))
TYPICAL_LIB_FILES := $(strip $(call corner_libs,TT))

# Flip-flops without a scan twin (Q outputs, asynchronous set and reset), latches, scan cells
# (swapped in by the flow) and clock gates other than the instantiated ones are barred. The small
# xp cells are barred as in the kit's own flow, for pin access.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* SDF* ICG*

export DESIGN LEVEL RMAX BUILD RTL_DIR REPORTS SDC PLATFORM TECH_LEF CELL_LEFS MACRO_LEF MACRO_LIB
export LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES DONT_USE THREADS EQ_REF EQ_TOOL EQ_WALL_S

# A stage reruns when the content of its inputs changes. Its key file holds their hashes and is
# rewritten only when they differ, so its date moves only then.
define key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the core of the outline fixed at RTL freeze (948 rows), for the floorplan
CORE_SIDE_UM := 255.96
export CORE_SIDE_UM

SETTINGS := RMAX=$(RMAX) THREADS=$(THREADS) DONT_USE=$(DONT_USE) LIB_FILES=$(LIB_FILES) \
  CORE_SIDE_UM=$(CORE_SIDE_UM)$(if $(GRADE), $(GRADE_SETTINGS))$(if $(DERIVATIVE), $(DERIVATIVE_SETTINGS))

.PHONY: all synth floorplan macros pins power scan_swap global_place scan_stitch detail_place repair
.PHONY: place ci-flow eq trial-rmax sdc-check check-floorplan picture early signoff-ci ci clean FORCE
.PHONY: synth-pair early-pair check-generated cts route eco fill final gds views views-commit
.PHONY: scan-shift xprop slvt clock-tree pair pair-timing signoff proofs signoff-ci-grades early-grades
.PHONY: pair-floorplan pair-power pair-place pair-cts pair-route pair-gds pair-picture
FORCE:
.DEFAULT_GOAL := all

all: gds views picture

# synthesis
SYNTH_INPUTS := $(RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk

synth: $(BUILD)/synth.v

$(STAMPS)/synth.key: FORCE
	$(call key,$(SYNTH_INPUTS),$(SETTINGS))

$(BUILD)/synth.v: $(STAMPS)/synth.key
	SYNTH_DIR=$(BUILD) $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/synth.log 2>&1

# the pair above the hardened macro, which it reads for its ports only
PAIR := $(DESIGN)_pair
PAIR_LEVEL := $(LEVEL)_pair
PAIR_BUILD := build/$(PAIR_LEVEL)
PAIR_SDC := constraints/$(PAIR).sdc

synth-pair: $(PAIR_BUILD)/synth.v

$(PAIR_BUILD)/.stamps/synth.key: FORCE
	$(call key,$(RTL) $(PAIR_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SETTINGS))

$(PAIR_BUILD)/synth.v: $(PAIR_BUILD)/.stamps/synth.key
	DESIGN=$(PAIR) SDC=$(PAIR_SDC) BLACKBOX=$(DESIGN) SYNTH_DIR=$(PAIR_BUILD) \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(PAIR_BUILD)/synth.log 2>&1

# layout stages, each on the checkpoint of the one before
# A derivative may replace a stage's script with one of its own in flow/derivatives/NAME.
stage_script = $(if $(DERIVATIVE),$(or $(wildcard flow/derivatives/$(DERIVATIVE)/$(1).tcl),flow/$(1).tcl),flow/$(1).tcl)

define stage
$(1): $(BUILD)/$(1).odb

$(STAMPS)/$(1).key: $(BUILD)/$(2) FORCE
	$$(call key,$(BUILD)/$(2) $(call stage_script,$(1)) $(3) $(wildcard flow/common/*.tcl) $(SDC) tools/tools.mk $(LAYOUT_HOOK),$(SETTINGS))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).key
	@mkdir -p $(REPORTS)
	STAGE=$(1) INPUT=$(BUILD)/$(2) OUTPUT=$$@ NETLIST=$(BUILD)/synth.v \
	  $(PNR) -log $(REPORTS)/$(1).log $(call stage_script,$(1))
endef

ifneq ($(DERIVATIVE),)
$(DERIVATIVE_SRC)/rtl/%.v: $(DERIVATIVE_SRC)/.applied ;

# The keys hash the patched sources, so these must exist before the keys are written.
$(STAMPS)/synth.key $(PAIR_BUILD)/.stamps/synth.key: $(DERIVATIVE_SRC)/.applied
endif

ifneq ($(ECO),)
$(ECO_SRC)/rtl/%.v: $(ECO_SRC)/.applied ;

# The keys hash the patched sources, so these must exist before the keys are written.
$(STAMPS)/synth.key $(PAIR_BUILD)/.stamps/synth.key: $(ECO_SRC)/.applied
endif

$(eval $(call stage,floorplan,synth.v))
$(eval $(call stage,macros,floorplan.odb))
$(eval $(call stage,pins,macros.odb))
$(eval $(call stage,power,pins.odb))
$(eval $(call stage,scan_swap,power.odb))
$(eval $(call stage,global_place,scan_swap.odb))
$(eval $(call stage,scan_stitch,global_place.odb))
$(eval $(call stage,detail_place,scan_stitch.odb))
$(eval $(call stage,repair,detail_place.odb))
$(eval $(call stage,cts,repair.odb))
$(eval $(call stage,route,cts.odb))
ifneq ($(DERIVATIVE),)
$(eval $(call stage,recover,route.odb))
$(eval $(call stage,eco,recover.odb))
else
$(eval $(call stage,eco,route.odb))
endif
$(eval $(call stage,fill,eco.odb))
$(eval $(call stage,final,fill.odb,flow/stream_gds.py))

place: repair
ci-flow: scan_stitch
gds: final

# the fanout limit of the constraints, derived from the slow corner's slew limit
.PHONY: fanout-limit
fanout-limit:
	python3 scripts/fanout_limit.py --rc $(PLATFORM)/setRC.tcl $(LIB_FILES)

# placed design against the floorplan and scan targets
CHECK_DB ?= $(BUILD)/scan_stitch.odb

check-floorplan: $(CHECK_DB) scripts/check_floorplan.tcl $(wildcard flow/*.tcl)
	STAGE=check INPUT=$(CHECK_DB) CHECK_DB=$(CHECK_DB) NETLIST=$(BUILD)/synth.v \
	  $(PNR) scripts/check_floorplan.tcl

# placed units and SRAMs as a table, for the floorplan's description
UNIT_DB ?= $(BUILD)/final.odb

.PHONY: unit-boxes
unit-boxes: $(UNIT_DB) scripts/unit_boxes.tcl
	UNIT_DB=$(UNIT_DB) $(PNR) scripts/unit_boxes.tcl

# layout picture
picture: $(BUILD)/layout.png

$(BUILD)/layout.png: $(BUILD)/final.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final.def PICTURE=$@ $(PICTURE) flow/picture.tcl

# hand-off views: abstract, pin order, netlist, parasitics and constraints, then one Liberty
# model a corner, each in a session of its own
BLOCK_VIEWS := $(BUILD)/views
COMMITTED_VIEWS := views$(if $(GRADE)$(ECO)$(DERIVATIVE),/)$(subst $(eval) ,_,$(strip $(GRADE) $(ECO) $(DERIVATIVE)))
VIEW_CORNERS := ss tt ff
VIEW_FILES := $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) $(DESIGN)_pins.csv

views: $(addprefix $(BLOCK_VIEWS)/,$(VIEW_FILES))

$(BLOCK_VIEWS)/$(DESIGN).lef: $(BUILD)/final.odb flow/views.tcl $(SDC)
	@mkdir -p $(@D)
	VIEW=abstract VIEWS=$(@D) INPUT=$(BUILD)/final.odb $(PNR) -log $(@D)/abstract.log flow/views.tcl

$(BLOCK_VIEWS)/$(DESIGN)_pins.csv: $(BLOCK_VIEWS)/$(DESIGN).lef

$(BLOCK_VIEWS)/$(DESIGN)_%.lib: $(BLOCK_VIEWS)/$(DESIGN).lef
	VIEW=$* VIEWS=$(@D) INPUT=$(BUILD)/final.odb $(PNR) -log $(@D)/$*.log flow/views.tcl

# the views that the pair and the integrator use are committed
views-commit: views
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(addprefix $(BLOCK_VIEWS)/,$(VIEW_FILES)) $(COMMITTED_VIEWS)/

$(BLOCK_VIEWS)/$(DESIGN).v $(BLOCK_VIEWS)/$(DESIGN).spef: $(BLOCK_VIEWS)/$(DESIGN).lef

# hand-off set: what the integrator receives, in one folder with a manifest of sha256 sums
HANDOFF := build/handoff$(if $(GRADE),_$(GRADE))$(if $(ECO),_$(ECO))$(if $(DERIVATIVE),_$(DERIVATIVE))
HANDOFF_MODES := func shift
HANDOFF_RTL := $(addprefix rtl/,$(filter-out $(DESIGN)_pair.v,$(RTL_NAMES)))
HANDOFF_DOCS := doc/integration.rst doc/interface.rst
HANDOFF_FILES := $(DESIGN).gds $(VIEW_FILES) $(DESIGN).v $(DESIGN)_physical.v $(DESIGN).spef \
  $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc) $(DESIGN).f $(HANDOFF_RTL) $(HANDOFF_DOCS)

.PHONY: handoff
handoff: $(HANDOFF)/manifest.sha256

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.gds $@

$(addprefix $(HANDOFF)/,$(VIEW_FILES) $(DESIGN).v $(DESIGN).spef): $(HANDOFF)/%: $(BLOCK_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF)/,$(HANDOFF_DOCS)): $(HANDOFF)/%: %
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF)/,$(HANDOFF_RTL)): $(HANDOFF)/rtl/%: $(RTL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# the file list is rewritten only when the RTL files change
$(HANDOFF)/$(DESIGN).f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(HANDOFF_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/$(DESIGN)_physical.v: $(BUILD)/final.odb scripts/handoff_views.tcl
	@mkdir -p $(@D) $(REPORTS)
	VIEW=physical OUTPUT=$@ INPUT=$(BUILD)/final.odb $(PNR) -log $(REPORTS)/handoff_physical.log scripts/handoff_views.tcl

$(HANDOFF)/$(DESIGN)_%.sdc: $(BUILD)/final.odb $(SDC) scripts/handoff_views.tcl
	@mkdir -p $(@D) $(REPORTS)
	VIEW=$* OUTPUT=$@ INPUT=$(BUILD)/final.odb $(PNR) -log $(REPORTS)/handoff_$*.log scripts/handoff_views.tcl

# Files that are no longer part of the set are removed, so that the folder holds the manifest's files alone.
$(HANDOFF)/manifest.sha256: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	comm -23 <(cd $(HANDOFF) && find . -type f ! -name manifest.sha256 -printf '%P\n' | sort) \
	  <(printf '%s\n' $(HANDOFF_FILES) | sort) | sed 's|^|$(HANDOFF)/|' | xargs -r rm -v
	cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) > manifest.sha256.new && mv manifest.sha256.new manifest.sha256

# the hand-off pin order against the routed DEF, the LEF abstract and the model of each corner
.PHONY: pin-order
pin-order: $(HANDOFF)/manifest.sha256 $(BUILD)/final.odb scripts/check_pin_order.py
	python3 scripts/check_pin_order.py $(HANDOFF)/$(DESIGN)_pins.csv $(BUILD)/final.def $(HANDOFF)/$(DESIGN).lef \
	  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)

# The pair is built as the integrator builds it, from the hand-off set alone: the macro's LEF, its
# Liberty model in place of the SRAM's at each corner, its GDS, netlist and parasitics.
PAIR_STAMPS := $(PAIR_BUILD)/.stamps
PAIR_REPORTS := $(PAIR_BUILD)/reports
PAIR_VIEWS := $(addprefix $(HANDOFF)/,$(VIEW_FILES))
PAIR_MACRO_LEF := $(HANDOFF)/$(DESIGN).lef
PAIR_MACRO_GDS := $(HANDOFF)/$(DESIGN).gds
pair_libs = $(filter-out $(MACRO_LIB),$(1)) $(HANDOFF)/$(DESIGN)_$(2).lib
PAIR_ENV := DESIGN=$(PAIR) SDC=$(PAIR_SDC) BUILD=$(PAIR_BUILD) REPORTS=$(PAIR_REPORTS) \
  NETLIST=$(PAIR_BUILD)/synth.v MACRO_LEF=$(PAIR_MACRO_LEF) \
  LIB_FILES="$(call pair_libs,$(LIB_FILES),ss)" TYPICAL_LIB_FILES="$(call pair_libs,$(TYPICAL_LIB_FILES),tt)" \
  FAST_LIB_FILES="$(call pair_libs,$(FAST_LIB_FILES),ff)"

define pair_stage
pair-$(1): $(PAIR_BUILD)/$(3)

$(PAIR_STAMPS)/$(1).key: $(PAIR_BUILD)/$(2) $(PAIR_VIEWS) FORCE
	$$(call key,$(PAIR_BUILD)/$(2) flow/pair_$(1).tcl $(wildcard flow/common/*.tcl) $(PAIR_SDC) $(PAIR_VIEWS) tools/tools.mk $(LAYOUT_HOOK),$(SETTINGS))

$(PAIR_BUILD)/$(3): $(PAIR_STAMPS)/$(1).key
	@mkdir -p $(PAIR_REPORTS)
	$(PAIR_ENV) STAGE=$(1) INPUT=$(PAIR_BUILD)/$(2) OUTPUT=$$@ \
	  $(PNR) -log $(PAIR_REPORTS)/$(1).log flow/pair_$(1).tcl
endef

$(eval $(call pair_stage,floorplan,synth.v,floorplan.odb))
$(eval $(call pair_stage,power,floorplan.odb,power.odb))
$(eval $(call pair_stage,place,power.odb,place.odb))
$(eval $(call pair_stage,cts,place.odb,cts.odb))
$(eval $(call pair_stage,route,cts.odb,final.odb))

# the pair's GDS: its own cells and wires, with each copy taken whole from the macro's GDS
CELL_GDS := $(foreach lef,$(CELL_LEFS),$(PLATFORM)/gds/$(subst _1x_,_,$(basename $(notdir $(lef)))).gds)

pair: pair-gds pair-picture pair-inputs
pair-gds: $(PAIR_BUILD)/final.gds

# the merge logs nothing of what it reads, so its inputs are listed beside it for pair-inputs
$(PAIR_BUILD)/final.gds: $(PAIR_BUILD)/final.odb $(PAIR_MACRO_GDS) $(PAIR_MACRO_LEF) flow/pair_gds.py
	printf '%s\n' $(TECH_LEF) $(CELL_LEFS) $(PAIR_MACRO_LEF) $(CELL_GDS) $(PAIR_BUILD)/final.def \
	  $(PAIR_MACRO_GDS) > $(PAIR_REPORTS)/gds_inputs.txt
	LAYOUT_TECH=$(PLATFORM)/KLayout/asap7.lyt MACRO_LEF=$(PAIR_MACRO_LEF) CELL_GDS="$(CELL_GDS)" \
	  DEF=$(PAIR_BUILD)/final.def BLOCK_GDS=$(PAIR_MACRO_GDS) GDS=$@ klayout -zz -r flow/pair_gds.py

pair-picture: $(PAIR_BUILD)/layout.png

$(PAIR_BUILD)/layout.png: $(PAIR_BUILD)/final.odb flow/pair_picture.tcl
	MACRO_LEF=$(PAIR_MACRO_LEF) PICTURE_DEF=$(PAIR_BUILD)/final.def PICTURE=$@ $(PICTURE) flow/pair_picture.tcl

# Every file that the pair's stages and merge read is the kit's, the pair's own, or one of the
# hand-off set's. PNR_READ_PATTERN, set in the tools' make include, matches the line that the layout
# tool logs for each file it reads.
PAIR_STAGES := floorplan power place cts route
PAIR_OWN_INPUTS := $(PLATFORM)/ $(PAIR_BUILD)/ $(PAIR_SDC)

.PHONY: pair-inputs
pair-inputs: $(PAIR_BUILD)/final.gds $(HANDOFF)/manifest.sha256 scripts/check_pair_inputs.tcl
	tclsh scripts/check_pair_inputs.tcl '$(PNR_READ_PATTERN)' $(HANDOFF) "$(PAIR_OWN_INPUTS)" \
	  $(foreach stage,$(PAIR_STAGES),$(PAIR_REPORTS)/$(stage).log) $(PAIR_REPORTS)/gds_inputs.txt

# Flat timing of the pair, both copies' netlists with their parasitics, against the timing models at
# each corner, in the functional and in the scan shift mode. The boundary paths and clock latency of
# the two views must agree within 10 ps, and the pair must meet setup and hold flat in both modes.
# Every table and log carries its mode in its name, and the folder is emptied first, so that only
# this run's tables are judged.
PAIR_TIMING := $(PAIR_BUILD)/timing

pair-timing: $(PAIR_BUILD)/final.odb $(HANDOFF)/manifest.sha256 $(PAIR_SDC) scripts/pair_timing.tcl \
  scripts/compare_pair_timing.tcl scripts/check_pair_inputs.tcl
	rm -rf $(PAIR_TIMING)
	mkdir -p $(PAIR_TIMING)
	for mode in func shift; do \
	  for corner in $(VIEW_CORNERS); do \
	    for run in "model edge" "flat edge" "flat mean"; do \
	      set -- $$run; \
	      TIMING_MODE=$$mode CORNER=$$corner TIMING_VIEW=$$1 PORT_REFERENCE=$$2 PAIR_TIMING=$(PAIR_TIMING) \
	        SDC=$(PAIR_SDC) VIEWS=$(HANDOFF) BLOCK_NETLIST=$(HANDOFF)/$(DESIGN).v BLOCK_SPEF=$(HANDOFF)/$(DESIGN).spef \
	        PAIR_NETLIST=$(PAIR_BUILD)/final.v PAIR_SPEF=$(PAIR_BUILD)/final.spef \
	        $(PNR) -log $(PAIR_TIMING)/$${mode}_$$1_$$2_$$corner.log scripts/pair_timing.tcl > /dev/null; \
	      tail -n 1 $(PAIR_TIMING)/$${mode}_$$1_$$2_$$corner.log; \
	    done; \
	  done; \
	done
	tclsh scripts/check_pair_inputs.tcl '$(PNR_READ_PATTERN)' $(HANDOFF) "$(PAIR_OWN_INPUTS)" \
	  $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(foreach run,model_edge flat_edge flat_mean,$(PAIR_TIMING)/$(mode)_$(run)_$(corner).log)))
	BLOCK_SIGNOFF_REPORT=build/signoff/$(LEVEL)/report.json tclsh scripts/compare_pair_timing.tcl $(PAIR_TIMING)

# own checks of what sign-off does not measure, on the final layout
CHECKS := $(BUILD)/checks
SIM_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_256x256.v
SCAN_CHAINS := 17
SCAN_NETLIST ?= $(BUILD)/final.v
XPROP_NETLIST ?= $(BUILD)/final.v
SLVT_INPUT ?= $(BUILD)/final.def
CLOCK_DB ?= $(BUILD)/final.odb
CLOCK_SPEF_DIR ?= build/signoff/$(LEVEL)/parasitics

# scan shift through every chain, lengths and inversions traced from the netlist
scan-shift: $(SCAN_NETLIST) scripts/cell_models.py scripts/scan_chains.py tb/scan_shift_tb.sv
	@mkdir -p $(CHECKS)
	python3 scripts/cell_models.py $(SCAN_NETLIST) $(CHECKS)/scan_cells.v $(LIB_FILES) --models $(SIM_MODELS)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS)/scan_chains.txt
	tools/simulate.sh $(CHECKS)/scan_shift.log scan_shift_tb $(CHECKS)/scan_cells.v $(SIM_MODELS) \
	  $(SCAN_NETLIST) tb/scan_shift_tb.sv +chains=$(CHECKS)/scan_chains.txt

# four-state reset from an unknown start, on the RTL and on the netlist
xprop: $(XPROP_NETLIST) scripts/cell_models.py tb/xprop_tb.sv
	@mkdir -p $(CHECKS)
	tools/simulate.sh $(CHECKS)/xprop_rtl.log xprop_tb $(SIM_MODELS) $(RTL) tb/xprop_tb.sv RMAX=$(RMAX)
	python3 scripts/cell_models.py $(XPROP_NETLIST) $(CHECKS)/xprop_cells.v $(LIB_FILES) --models $(SIM_MODELS)
	tools/simulate.sh $(CHECKS)/xprop_netlist.log xprop_tb $(CHECKS)/xprop_cells.v $(SIM_MODELS) \
	  $(XPROP_NETLIST) tb/xprop_tb.sv

slvt: $(SLVT_INPUT) scripts/check_slvt.py
	python3 scripts/check_slvt.py $(SLVT_INPUT)

# Insertion delay and skew at each corner, one session a corner, on the parasitics that sign-off
# extracted. With CLOCK_SPEF_DIR empty the wires are estimated from the placement.
clock-tree: $(CLOCK_DB) scripts/check_clock_tree.tcl
	status=0; \
	for corner in SS TT FF; do \
	  CORNER=$$corner CHECK_DB=$(CLOCK_DB) SPEF=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$$corner.spef) \
	    $(PNR) scripts/check_clock_tree.tcl || status=1; \
	done; \
	exit $$status

# worst setup and hold into and out of the SRAMs at SS and FF, on sign-off's parasitics
.PHONY: sram-paths
sram-paths: $(CLOCK_DB) scripts/sram_paths.tcl
	for corner in SS FF; do \
	  CORNER=$$corner CHECK_DB=$(CLOCK_DB) SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef \
	    $(PNR) -log $(REPORTS)/sram_paths_$$corner.log scripts/sram_paths.tcl > /dev/null || exit 1; \
	  grep '^sram paths\|^FAIL' $(REPORTS)/sram_paths_$$corner.log; \
	done

# Sign-off judges fanout only on the nets that it times, so the scan_en tree and the tie nets are
# counted against the limit of the constraints from each final DEF.
FANOUT_LIMIT ?= 10
FANOUT_DEF ?= $(BUILD)/final.def
FANOUT_LEFS ?= $(CELL_LEFS) $(MACRO_LEF)
PAIR_FANOUT_DEF ?= $(PAIR_BUILD)/final.def
PAIR_FANOUT_LEFS ?= $(CELL_LEFS) $(PAIR_MACRO_LEF)

.PHONY: fanout-check pair-fanout-check
fanout-check: $(FANOUT_DEF) scripts/check_fanout.py
	python3 scripts/check_fanout.py --limit $(FANOUT_LIMIT) $(addprefix --lef ,$(FANOUT_LEFS)) $(FANOUT_DEF)

pair-fanout-check: $(PAIR_FANOUT_DEF) scripts/check_fanout.py
	python3 scripts/check_fanout.py --limit $(FANOUT_LIMIT) $(addprefix --lef ,$(PAIR_FANOUT_LEFS)) $(PAIR_FANOUT_DEF)

# the final netlist against the RTL that the level was built from, with the stages of its synthesis
EQ_RTL ?= $(RTL_DIR)
EQ_STAGES ?= $(BUILD)/synth_stages
EQ_FINAL ?= $(BUILD)/eq_final

.PHONY: eq-final
eq-final: EQ_NETLIST = $(BUILD)/final.v
eq-final:
	$(EQ) $(EQ_NETLIST) $(EQ_FINAL) $(EQ_STAGES) $(EQ_RTL)

# The full-rate window of the workload, from the first pixel of line RMAX to the last of the first
# stripe, found by a probe bound into the macro, must be the window of the power runs in signoff/window.
WINDOW_LOG := build/window/workload_$(LEVEL).log
WINDOW_CONFIGS := $(wildcard signoff/window/*.toml)

.PHONY: power-window
power-window: $(RTL) tests/power/workload_window.sv scripts/check_window.py
	THREADS=$(THREADS) tools/simulate.sh $(WINDOW_LOG) milkweed_dof_tb $(SIM_MODELS) $(RTL) tb/milkweed_dof_tb.sv \
	  tests/power/workload_window.sv +test=workload > /dev/null
	python3 scripts/check_window.py $(WINDOW_LOG) $(WINDOW_CONFIGS)

# Every level of every grade is rebuilt and signed off, each macro at the release bars and each pair,
# whose open items are the sign-off command's, without them. SIGNOFF_FLAGS=--record writes the pairs'
# figures into runs/signoff.csv; a release run cannot record, so the macros' are written by runs of
# their own (signoff run signoff/LEVEL.toml --record). The own checks then run on each final layout.
# All steps run, also after a failure; the failed ones are listed at the end. (A recipe line that
# names $(MAKE) runs even under make -n, so the sign-off runs stand on lines of their own.)
SIGNOFF_GRADES := 1200mhz
OWN_CHECKS := scan-shift xprop slvt clock-tree check-floorplan pin-order pair-timing $(if $(ECO)$(DERIVATIVE),,proofs) \
  fanout-check pair-fanout-check eq-final \
  $(if $(GRADE)$(ECO)$(DERIVATIVE),pin-order-release) $(if $(ECO),eco-mutants fix-mutants $(if $(GRADE),,eco-proofs)) \
  $(if $(DERIVATIVE),power-window sram-paths lp-select-check lp-gate-check)
SIGNOFF_FAILED := build/signoff/failed.txt

signoff:
	@mkdir -p build/signoff
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory signoff-level || echo "$(LEVEL) build" >> $(SIGNOFF_FAILED)
	for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade signoff-level || echo "$(DESIGN)_$$grade build" >> $(SIGNOFF_FAILED); \
	done
	for grade in "" $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade ECO=eco1 signoff-level \
	    || echo "$(DESIGN)$${grade:+_$$grade}_eco1 build" >> $(SIGNOFF_FAILED); \
	done
	$(MAKE) --no-print-directory DERIVATIVE=lp signoff-level || echo "$(DESIGN)_lp build" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory released-layout || echo "released layout" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi

# The released levels' layout and view files must stay byte for byte as released. Their sums stand in
# runs/released_layout.sha256, written by make released-sums from a build of the released commit.
RELEASED_LEVELS := $(DESIGN) $(DESIGN)_1200mhz $(DESIGN)_eco1 $(DESIGN)_1200mhz_eco1
RELEASED_SUMS := runs/released_layout.sha256
released_handoff = build/handoff$(patsubst $(DESIGN)%,%,$(1))
RELEASED_FILES := $(foreach level,$(RELEASED_LEVELS),\
  $(addprefix build/$(level)/,final.gds final.def final.v synth.v) \
  $(addprefix $(call released_handoff,$(level))/,$(DESIGN).gds $(VIEW_FILES) $(DESIGN).v $(DESIGN)_physical.v $(DESIGN).spef) \
  $(addprefix build/$(level)_pair/,final.gds final.def final.v final.spef synth.v))

.PHONY: released-sums released-layout
released-sums:
	@python3 scripts/layout_sums.py write $(RELEASED_SUMS) $(RELEASED_FILES)

released-layout:
	@python3 scripts/layout_sums.py check $(RELEASED_SUMS) $(RELEASED_FILES)

# one grade: its macro and pair, then its own checks
.PHONY: signoff-level
signoff-level: all pair
	@mkdir -p build/signoff
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --release || echo "signoff $(LEVEL)" >> $(SIGNOFF_FAILED)
	signoff run signoff/$(PAIR_LEVEL).toml -j $(THREADS) $(SIGNOFF_FLAGS) || echo "signoff $(PAIR_LEVEL)" >> $(SIGNOFF_FAILED)
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_DB=$(BUILD)/final.odb || echo "$(LEVEL) $$check" >> $(SIGNOFF_FAILED); \
	done

# A grade drops into the row of release 1.0, so its pin order must be that of release 1.0's committed
# view, line for line after the title.
.PHONY: pin-order-release
PIN_ORDER ?= $(BLOCK_VIEWS)/$(DESIGN)_pins.csv

pin-order-release: $(PIN_ORDER)
	@cmp <(tail -n +2 views/$(DESIGN)_pins.csv) <(tail -n +2 $<) \
	  && echo "pin order of $(LEVEL) equals release 1.0's ($$(tail -n +2 $< | wc -l) lines)"

# Each run of the drc check covers a draw of the die's windows. Four further draws run on the level's
# own layout, each in a folder of its own, and the script then gives the windows of those runs and of
# the whole run, and their union over the die. Every seed runs, also after a failure, and the script
# fails on a run whose drc check did not pass or whose report is missing. Seed 0 is the default draw.
DRC_SEEDS := 1 2 3 4

.PHONY: drc-seeds
drc-seeds: $(BUILD)/final.odb scripts/drc_windows.py
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$(LEVEL).toml -j $(THREADS) --only drc --seed $$seed \
	    --out build/signoff/$(LEVEL).drc_seed_$$seed || echo "drc seed $$seed: exit $$?"; \
	done
	python3 scripts/drc_windows.py --def $(BUILD)/final.def build/signoff/$(LEVEL) \
	  $(foreach seed,$(DRC_SEEDS),$(seed)=build/signoff/$(LEVEL).drc_seed_$(seed))

# Proofs that the surviving mutants change no port, and that the configuration crossing never reaches
# the cycle in which its answered flag decides. Every task must end in PASS.
FORMAL := build/formal
MUTANT_PROOFS := class_keep row_valid tap_seen

proofs: $(RTL) $(wildcard tests/mutants/*)
	@mkdir -p $(FORMAL)
	status=0; pids=""; \
	for task in $(MUTANT_PROOFS); do \
	  sby -f -d $(FORMAL)/$$task tests/mutants/mutant_observers.sby $$task > $(FORMAL)/$$task.log 2>&1 & pids="$$pids $$!"; \
	done; \
	sby -f -d $(FORMAL)/answered tests/mutants/answered_window.sby prove > $(FORMAL)/answered.log 2>&1 & pids="$$pids $$!"; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for task in $(MUTANT_PROOFS) answered; do tail -n 1 $(FORMAL)/$$task.log; done; \
	exit $$status

# equivalence of the last netlist with the RTL
EQ_NETLIST ?= $(BUILD)/scan_stitch.v

eq: $(EQ_NETLIST)
	$(EQ) $(EQ_NETLIST) build/eq

# trial synthesis at every allowed radius
TRIAL_RMAX := 3 4 5

trial-rmax: $(foreach r,$(TRIAL_RMAX),build/trial/rmax$(r)/synth.v)
	@for r in $(TRIAL_RMAX); do \
	  echo "RMAX $$r"; cat build/trial/rmax$$r/synth_counts.txt; echo; \
	done | tee build/trial/cell_counts.txt

build/trial/rmax%/synth.key: FORCE
	$(call key,$(SYNTH_INPUTS),$(subst RMAX=$(RMAX),RMAX=$*,$(SETTINGS)))

build/trial/rmax%/synth.v: build/trial/rmax%/synth.key
	SYNTH_DIR=$(@D) RMAX=$* $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1

# constraints read on the synthesized netlist, in the flow's mode (MODE unset) and in sign-off's
SDC_REPORTS := $(BUILD)/synth_sdc

sdc-check: $(BUILD)/synth.v tools/sdc_check.tcl
	@mkdir -p $(SDC_REPORTS)
	for mode in flow func shift; do \
	  MODE=$$mode REPORTS=$(SDC_REPORTS) NETLIST=$(BUILD)/synth.v $(PNR) tools/sdc_check.tcl; \
	done > $(SDC_REPORTS)/sdc_check.log
	! grep -h -A3 '^Warning' $(SDC_REPORTS)/sdc_check_*.rpt

# generated files against their generators
GENERATED := build/generated

check-generated:
	rm -rf $(GENERATED)
	mkdir -p $(GENERATED)/rtl $(GENERATED)/tests/cases
	python3 model/gen_coeff.py $(GENERATED)/rtl
	python3 model/gen_vectors.py $(GENERATED)/tests/cases
	status=0; \
	for file in $$(cd $(GENERATED) && ls rtl/* tests/cases/*); do \
	  cmp $(GENERATED)/$$file $$file || status=1; \
	done; \
	exit $$status

# sign-off runs of continuous integration
# Both levels run side by side (8 and 6 threads), and each is judged, also when the other fails.
signoff-ci:
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/$(DESIGN).ci > build/signoff/$(DESIGN).ci.log 2>&1 & block=$$!; \
	signoff run signoff/$(PAIR).toml -j 6 --only lock,design,bench,mutants \
	  --out build/signoff/$(PAIR).ci > build/signoff/$(PAIR).ci.log 2>&1 & pair=$$!; \
	wait $$block || status=1; \
	wait $$pair || status=1; \
	cat build/signoff/$(DESIGN).ci.log build/signoff/$(PAIR).ci.log; \
	exit $$status

early: $(BUILD)/scan_stitch.odb
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(BUILD)/scan_stitch.def

early-pair: $(PAIR_BUILD)/synth.v
	signoff run signoff/$(PAIR_LEVEL).toml -j $(THREADS) -D macro_views=$(COMMITTED_VIEWS) --early $(PAIR_BUILD)/synth.v

# The speed grades run release 1.0's RTL and bench, whose coverage and mutants signoff-ci judges, so
# their levels take the bench alone, at their own period. Their early runs read the placed and
# stitched DEF, because the scan exceptions match nothing in a netlist without scan.
signoff-ci-grades:
	@mkdir -p build/signoff
	status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  for level in $(DESIGN)_$$grade $(DESIGN)_$${grade}_pair; do \
	    signoff run signoff/$$level.toml -j $(THREADS) --only lock,design,bench --out build/signoff/$$level.ci \
	      > build/signoff/$$level.ci.log 2>&1 || status=1; \
	    cat build/signoff/$$level.ci.log; \
	  done; \
	done; \
	exit $$status

early-grades:
	status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade early early-pair || status=1; \
	done; \
	exit $$status

# The ECO levels in continuous integration: the bench, coverage and mutants of the patched copies
# (the 1.2 GHz level runs its bench alone, as the grades do), and an early run of each ECO level on
# the patched RTL's synthesized netlist, since CI does not lay the ECO levels out. The 1.0 GHz
# macro and pair run side by side.
ECO_LEVELS := $(DESIGN)_eco1 $(addprefix $(DESIGN)_,$(addsuffix _eco1,$(SIGNOFF_GRADES)))

.PHONY: signoff-ci-eco early-eco
signoff-ci-eco: $(ECO_SRC)/.applied
	@mkdir -p build/signoff
	status=0; \
	signoff run signoff/$(DESIGN)_eco1.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/$(DESIGN)_eco1.ci > build/signoff/$(DESIGN)_eco1.ci.log 2>&1 & block=$$!; \
	signoff run signoff/$(DESIGN)_eco1_pair.toml -j 6 --only lock,design,bench,mutants \
	  --out build/signoff/$(DESIGN)_eco1_pair.ci > build/signoff/$(DESIGN)_eco1_pair.ci.log 2>&1 & pair=$$!; \
	wait $$block || status=1; \
	wait $$pair || status=1; \
	cat build/signoff/$(DESIGN)_eco1.ci.log build/signoff/$(DESIGN)_eco1_pair.ci.log; \
	for level in $(filter-out $(DESIGN)_eco1,$(ECO_LEVELS)); do \
	  for part in $$level $${level}_pair; do \
	    signoff run signoff/$$part.toml -j $(THREADS) --only lock,design,bench --out build/signoff/$$part.ci \
	      > build/signoff/$$part.ci.log 2>&1 || status=1; \
	    cat build/signoff/$$part.ci.log; \
	  done; \
	done; \
	exit $$status

early-eco: $(ECO_SRC)/.applied
	status=0; \
	for grade in "" $(SIGNOFF_GRADES); do \
	  level=$(DESIGN)$${grade:+_$$grade}_eco1; \
	  $(MAKE) --no-print-directory GRADE=$$grade ECO=eco1 synth synth-pair || status=1; \
	  signoff run signoff/$$level.toml -j $(THREADS) --early build/$$level/synth.v || status=1; \
	  signoff run signoff/$${level}_pair.toml -j $(THREADS) -D macro_views=views/$${grade:+$${grade}_}eco1 \
	    --early build/$${level}_pair/synth.v || status=1; \
	done; \
	exit $$status

# Steps joined by '|' run side by side. Make builds the patched sources once, ahead of the steps
# that read them.
ci: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory DERIVATIVE=lp derivative-src
	scripts/ci.sh 'signoff-ci|early-eco|signoff-ci-lp' check-generated proofs ci-flow check-floorplan sdc-check eq \
	  early early-pair 'signoff-ci-grades|signoff-ci-eco|early-lp' early-grades

# The low-power derivative in CI: the bench, coverage and mutants of its patched RTL, its clock gate
# check, and an early run of its macro on the placed and stitched layout and of its pair on the committed views.
.PHONY: signoff-ci-lp early-lp
signoff-ci-lp:
	signoff run signoff/$(DESIGN)_lp.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN)_lp.ci
	$(MAKE) --no-print-directory DERIVATIVE=lp lp-gate-check

early-lp:
	$(MAKE) --no-print-directory DERIVATIVE=lp early early-pair

clean:
	rm -rf $(BUILD) $(PAIR_BUILD) $(GENERATED) build/trial build/eq

# The mend of the protocol-error crossing, in its RTL and bench, on every level built from a patched
# copy, after that level's own patches
FIX_PATCHES := fixes/protocol_error/rtl.patch fixes/protocol_error/tb.patch

# ECO 1: the patches in eco/eco1, applied in the order of its series file to a copy of the frozen
# RTL, bench, model and vectors; the vectors are then written again by the patched generator
ECO_PATCHES := $(addprefix $(ECO_DIR)/,$(shell cat $(ECO_DIR)/series)) $(FIX_PATCHES)
ECO_FROZEN := $(addprefix rtl/,$(RTL_NAMES)) $(wildcard tb/* tb/models/* model/*.py tests/cases/*)

.PHONY: eco-src
eco-src: $(ECO_SRC)/.applied

$(ECO_SRC)/.applied: $(ECO_FROZEN) $(ECO_DIR)/series $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --batch --forward --no-backup-if-mismatch < $$patch; \
	done
	python3 $(ECO_SRC)/model/gen_vectors.py $(ECO_SRC)/tests/cases
	touch $@

# The ECO's own mutants, each applied to a fresh copy of the patched sources and run through every
# run of the grade's ECO bench. Every mutant must fail a run and the unmutated copy must pass all of
# them. As many copies build and run at a time as the flow has threads. It takes too long for CI, so
# it runs in make signoff on each ECO level.
ECO_MUTANTS := $(sort $(wildcard $(ECO_DIR)/mutants/*.patch))
ECO_DESIGN := designs/$(BASE_LEVEL)_eco1.json

.PHONY: eco-mutants
eco-mutants: $(ECO_SRC)/.applied $(ECO_DESIGN) $(ECO_MUTANTS) scripts/eco_mutants.sh
	scripts/eco_mutants.sh $(ECO_DESIGN) $(ECO_MUTANTS)

# The mutants of the protocol-error mend, run as the ECO's own are, through every run of the grade's
# ECO bench. The derivative carries the same patch and is not run again.
FIX_MUTANTS := $(sort $(wildcard fixes/protocol_error/mutants/*.patch))

.PHONY: fix-mutants
fix-mutants: $(ECO_SRC)/.applied $(ECO_DESIGN) $(FIX_MUTANTS) scripts/eco_mutants.sh
	scripts/eco_mutants.sh $(ECO_DESIGN) $(FIX_MUTANTS)

# proofs of the ECO 1 survivors on the patched sources: copy_above_only in the crossing, then
# distance in the input stage (the pair's survivor), three tasks at a time
# The strict task must fail and the reach task must find its trace, as either would otherwise hide
# a proof that holds for no run.
ECO_PROOF_TASKS := prove strict reach
ECO_PROOF_FILES := $(addprefix tests/mutants/,eco_copy_window.sby eco_copy_window.sv eco_copy.patch \
  eco_distance_window.sby eco_distance_window.sv eco_distance.patch)

.PHONY: eco-proofs
eco-proofs: $(ECO_SRC)/.applied $(ECO_PROOF_FILES)
	@mkdir -p $(FORMAL)
	for harness in copy distance; do \
	  pids=""; \
	  for task in $(ECO_PROOF_TASKS); do \
	    sby -f -d $(FORMAL)/eco_$${harness}_$$task tests/mutants/eco_$${harness}_window.sby $$task > $(FORMAL)/eco_$${harness}_$$task.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || true; done; \
	done
	status=0; \
	for prefix in eco_copy eco_distance; do \
	  for task in $(ECO_PROOF_TASKS); do echo "$$prefix $$task: $$(cat $(FORMAL)/$${prefix}_$$task/status 2>/dev/null)"; done; \
	  grep -qx 'PASS .*' $(FORMAL)/$${prefix}_prove/status && \
	  grep -qx 'FAIL .*' $(FORMAL)/$${prefix}_strict/status && \
	  grep -q 'failed assertion' $(FORMAL)/$${prefix}_strict.log && \
	  grep -qx 'FAIL .*' $(FORMAL)/$${prefix}_reach/status && \
	  test -s $(FORMAL)/$${prefix}_reach/engine_0/trace.vcd || status=1; \
	done; \
	exit $$status

# The select_tail mutants of the derivative survive the locked bench, since they hold a colour select
# only while tap_valid is low. A check bound into the line buffer holds each gated colour select to
# the free-running one; it must pass on the derivative's RTL and fail on each mutant.
LP_SELECT_MUTANTS := $(sort $(wildcard tests/lp/select_tail_*.patch))

.PHONY: lp-select-check
lp-select-check: $(DERIVATIVE_SRC)/.applied tests/lp/select_check.sv $(LP_SELECT_MUTANTS) scripts/lp_select_check.sh
	VERILATOR="$(VERILATOR)" scripts/lp_select_check.sh $(DERIVATIVE_SRC) build/lp/select_check $(LP_SELECT_MUTANTS)

# Proof that the select_tail mutant at the gate of SRAM 0 changes no output of the line buffer while
# tap_valid is high, with a strict task that must fail and a reach task that must find its trace. The
# tasks of the mutant at the input of SRAM 5 (input_*) stay undecided after 20 minutes and are left
# out. Two solvers run at a time.
LP_PROOF_MUTANTS := read

.PHONY: lp-proofs
lp-proofs: $(DERIVATIVE_SRC)/.applied tests/lp/select_miter.sby tests/lp/select_miter.sv $(LP_SELECT_MUTANTS)
	@mkdir -p $(FORMAL)
	for mutant in $(LP_PROOF_MUTANTS); do \
	  for task in prove strict reach; do \
	    echo "$${mutant}_$$task"; \
	  done; \
	done | xargs -P 2 -I TASK sh -c 'sby -f -d $(FORMAL)/lp_TASK tests/lp/select_miter.sby TASK > $(FORMAL)/lp_TASK.log 2>&1; true'
	status=0; \
	for mutant in $(LP_PROOF_MUTANTS); do \
	  for task in prove strict reach; do \
	    echo "$${mutant}_$$task: $$(cat $(FORMAL)/lp_$${mutant}_$$task/status 2>/dev/null) ($$(grep -o 'Elapsed clock time.*' $(FORMAL)/lp_$${mutant}_$$task.log))"; \
	  done; \
	  grep -qx 'PASS .*' $(FORMAL)/lp_$${mutant}_prove/status || status=1; \
	  grep -qx 'FAIL .*' $(FORMAL)/lp_$${mutant}_strict/status || status=1; \
	  grep -q 'failed assertion' $(FORMAL)/lp_$${mutant}_strict.log || status=1; \
	  grep -qx 'FAIL .*' $(FORMAL)/lp_$${mutant}_reach/status || status=1; \
	  test -s $(FORMAL)/lp_$${mutant}_reach/engine_0/trace.vcd || status=1; \
	done; \
	exit $$status

# No bench of the sign-off command runs scan shift, so an SRAM clock gate whose test pin is held at 0
# survives its mutants. A bench of its own raises scan_en in mid-traffic and checks that every clock
# gate passes every edge while it is high; it must pass on the derivative's RTL and fail on the mutant.
LP_GATE_MUTANTS := tests/lp/sram_gate_test_pin_low.patch

.PHONY: lp-gate-check
lp-gate-check: $(DERIVATIVE_SRC)/.applied tests/lp/gate_check.sv $(LP_GATE_MUTANTS) scripts/lp_gate_check.sh
	VERILATOR="$(VERILATOR)" scripts/lp_gate_check.sh $(DERIVATIVE_SRC) build/lp/gate_check $(LP_GATE_MUTANTS)

# the derivative's RTL and bench: the patches of its series file, in order, on a copy of the frozen
# RTL and bench
DERIVATIVE_PATCHES := $(if $(DERIVATIVE),$(addprefix $(DERIVATIVE_DIR)/,$(shell cat $(DERIVATIVE_DIR)/series)) $(FIX_PATCHES))

.PHONY: derivative-src
derivative-src: $(DERIVATIVE_SRC)/.applied

$(DERIVATIVE_SRC)/.applied: $(addprefix rtl/,$(RTL_NAMES)) $(wildcard tb/* tb/models/*) $(DERIVATIVE_DIR)/series $(DERIVATIVE_PATCHES)
	rm -rf $(DERIVATIVE_SRC)
	mkdir -p $(DERIVATIVE_SRC)
	cp -r rtl tb $(DERIVATIVE_SRC)/
	for patch in $(DERIVATIVE_PATCHES); do \
	  patch -p1 -d $(DERIVATIVE_SRC) --batch --forward --no-backup-if-mismatch < $$patch; \
	done
	touch $@
