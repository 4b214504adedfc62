SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

include tools/tools.mk

DESIGN := milkweed_dof
RMAX ?= 4
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/.stamps
REPORTS := $(BUILD)/reports
SDC := constraints/$(DESIGN).sdc
RTL := $(sort $(wildcard rtl/*.v))

# kit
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

export DESIGN RMAX BUILD REPORTS SDC PLATFORM TECH_LEF CELL_LEFS MACRO_LEF MACRO_LIB
export LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES DONT_USE THREADS EQ_REF EQ_TOOL EQ_WALL_S

# A stage reruns when the content of its inputs changes. Its key file holds their hashes and is
# rewritten only when they differ, so its date moves only then.
define key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SETTINGS := RMAX=$(RMAX) THREADS=$(THREADS) DONT_USE=$(DONT_USE) LIB_FILES=$(LIB_FILES)

.PHONY: all synth floorplan macros pins power scan_swap global_place scan_stitch detail_place repair
.PHONY: place ci-flow eq trial-rmax sdc-check check-floorplan picture early signoff-ci ci clean FORCE
FORCE:

all: place

# synthesis
SYNTH_INPUTS := $(RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk

synth: $(BUILD)/synth.v

$(STAMPS)/synth.key: FORCE
	$(call key,$(SYNTH_INPUTS),$(SETTINGS))

$(BUILD)/synth.v: $(STAMPS)/synth.key
	SYNTH_DIR=$(BUILD) $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/synth.log 2>&1

# layout stages, each on the checkpoint of the one before
define stage
$(1): $(BUILD)/$(1).odb

$(STAMPS)/$(1).key: $(BUILD)/$(2) FORCE
	$$(call key,$(BUILD)/$(2) flow/$(1).tcl $(wildcard flow/common/*.tcl) $(SDC) tools/tools.mk,$(SETTINGS))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).key
	@mkdir -p $(REPORTS)
	STAGE=$(1) INPUT=$(BUILD)/$(2) OUTPUT=$$@ NETLIST=$(BUILD)/synth.v \
	  $(PNR) -log $(REPORTS)/$(1).log flow/$(1).tcl
endef

$(eval $(call stage,floorplan,synth.v))
$(eval $(call stage,macros,floorplan.odb))
$(eval $(call stage,pins,macros.odb))
$(eval $(call stage,power,pins.odb))
$(eval $(call stage,scan_swap,power.odb))
$(eval $(call stage,global_place,scan_swap.odb))
$(eval $(call stage,scan_stitch,global_place.odb))
$(eval $(call stage,detail_place,scan_stitch.odb))
$(eval $(call stage,repair,detail_place.odb))

place: repair
ci-flow: scan_stitch

# placed design against the floorplan and scan targets
CHECK_DB ?= $(BUILD)/scan_stitch.odb

check-floorplan: $(CHECK_DB) scripts/check_floorplan.tcl $(wildcard flow/*.tcl)
	STAGE=check INPUT=$(CHECK_DB) CHECK_DB=$(CHECK_DB) NETLIST=$(BUILD)/synth.v \
	  $(PNR) scripts/check_floorplan.tcl

# layout picture
picture: $(BUILD)/layout.png

$(BUILD)/layout.png: $(BUILD)/repair.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/repair.def PICTURE=$@ $(PICTURE) flow/picture.tcl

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

# sign-off runs of continuous integration
signoff-ci:
	for level in $(DESIGN) $(DESIGN)_pair; do \
	  signoff run signoff/$$level.toml -j $(THREADS) --only lock,design,bench --out build/signoff/$$level.ci; \
	done

early: $(BUILD)/scan_stitch.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/scan_stitch.def

ci:
	scripts/ci.sh signoff-ci ci-flow check-floorplan sdc-check eq early

clean:
	rm -rf $(BUILD) build/trial build/eq
