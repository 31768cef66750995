# ------------------------------------------------------------------
# Makefile: Tisza-RBL synthesis, layout and models
# ------------------------------------------------------------------

SHELL := /bin/bash

ifeq ($(FLOW_HOME),)
ifneq ($(filter-out clean model,$(or $(MAKECMDGOALS),all)),)
$(error FLOW_HOME must name the OpenROAD flow folder that holds platforms/asap7)
endif
endif
export FLOW_HOME

BUILD     := build
SYNTH_DIR := $(BUILD)/synth
SLICE_DIR := $(BUILD)/slice
TOP_DIR   := $(BUILD)/top

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all slice-synth slice-floorplan slice-place slice-cts slice-route slice-eco slice-finish \
        slice-views slice-abstract slice-picture slice-equiv slice-equiv-final synth-top model ci \
        signoff signoff-slice signoff-top own-checks clean FORCE
all: slice-views

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# A design's file list comes from designs/NAME.json where it exists
json_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

ifneq ($(wildcard designs/slice.json),)
SLICE_RTL ?= $(call json_files,designs/slice.json)
else
SLICE_RTL ?= $(wildcard rtl/common/*.v) $(wildcard rtl/slice/*.v)
endif

ifneq ($(wildcard designs/top.json),)
TOP_RTL ?= $(call json_files,designs/top.json)
else
TOP_RTL ?= $(wildcard rtl/common/*.v) $(wildcard rtl/slice/*.v) $(wildcard rtl/top/*.v)
endif

# Empty keeps the RTL's own default, which the testbench runs too
TRACKER_ENTRIES  ?=
SLICE_PARAMETERS := $(if $(TRACKER_ENTRIES),TRACKER_ENTRIES=$(TRACKER_ENTRIES))
SLICE_SDC        ?= constraints/slice.sdc
TOP_SDC          ?= constraints/top.sdc
SLICE_LIB        ?= $(SLICE_DIR)/abstract/rbl_slice.lib

# The top's layout make fragment
-include flow/top/top.mk

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stamp is rewritten only when the content of its files or its words
# change, so a stage is redone for a real change and not for a date.
define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(sort $(1)) && echo '$(2)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

COMMON_FLOW := flow/common/platform.tcl flow/slice/settings.tcl

# ------------------------------------------------------------------
# Slice synthesis
# ------------------------------------------------------------------

$(SLICE_DIR)/synth.stamp: FORCE
	$(call stamp,tools/synth.tcl $(SLICE_RTL) $(SLICE_SDC) $(wildcard designs/slice.json),$(SLICE_PARAMETERS))

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/synth.stamp
	$(call run_synth,slice,$@,$(SLICE_SDC),$(SLICE_RTL),$(SLICE_PARAMETERS),$(SLICE_DIR)/1_synth.log)

slice-synth: $(SLICE_DIR)/1_synth.v

# ------------------------------------------------------------------
# Slice floorplan and power grid
# ------------------------------------------------------------------

$(SLICE_DIR)/floorplan.stamp: $(SLICE_DIR)/1_synth.v FORCE
	$(call stamp,$< $(SLICE_SDC) $(COMMON_FLOW) flow/slice/floorplan.tcl flow/scan/swap.tcl)

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/floorplan.stamp
	SLICE_DIR=$(SLICE_DIR) SLICE_SDC=$(SLICE_SDC) \
	    $(call run_layout,flow/slice/floorplan.tcl,$(SLICE_DIR)/2_floorplan.log)

$(SLICE_DIR)/pdn.stamp: $(SLICE_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(SLICE_SDC) $(COMMON_FLOW) flow/slice/pdn.tcl)

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/pdn.stamp
	SLICE_DIR=$(SLICE_DIR) SLICE_SDC=$(SLICE_SDC) \
	    $(call run_layout,flow/slice/pdn.tcl,$(SLICE_DIR)/3_pdn.log)

slice-floorplan: $(SLICE_DIR)/3_pdn.odb

# ------------------------------------------------------------------
# Slice placement
# ------------------------------------------------------------------

$(SLICE_DIR)/place.stamp: $(SLICE_DIR)/3_pdn.odb FORCE
	$(call stamp,$< $(SLICE_SDC) $(COMMON_FLOW) flow/slice/place.tcl flow/scan/stitch.tcl flow/common/spares.tcl)

$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/place.stamp
	SLICE_DIR=$(SLICE_DIR) SLICE_SDC=$(SLICE_SDC) \
	    $(call run_layout,flow/slice/place.tcl,$(SLICE_DIR)/4_place.log)

$(SLICE_DIR)/4_place.def: $(SLICE_DIR)/4_place.odb

slice-place: $(SLICE_DIR)/4_place.odb slice-picture

# ------------------------------------------------------------------
# Slice clock tree
# ------------------------------------------------------------------

SLICE_ECO_HOOK   ?= tools/slice_eco_hook.tcl
SLICE_LAYOUT_ENV = SLICE_DIR=$(SLICE_DIR) SLICE_SDC=$(SLICE_SDC) \
                   SLICE_CTS_HOOK=$(SLICE_CTS_HOOK) SLICE_ROUTE_HOOK=$(SLICE_ROUTE_HOOK) \
                   SLICE_ECO_HOOK=$(SLICE_ECO_HOOK) TIMER_EXTRACT=$(TIMER_EXTRACT)

$(SLICE_DIR)/cts.stamp: $(SLICE_DIR)/4_place.odb FORCE
	$(call stamp,$< $(SLICE_SDC) $(COMMON_FLOW) $(SLICE_CTS_HOOK) flow/common/checks.tcl flow/slice/cts.tcl)

$(SLICE_DIR)/5_cts.odb: $(SLICE_DIR)/cts.stamp
	$(SLICE_LAYOUT_ENV) $(call run_layout,flow/slice/cts.tcl,$(SLICE_DIR)/5_cts.log)

slice-cts: $(SLICE_DIR)/5_cts.odb

# ------------------------------------------------------------------
# Slice routing
# ------------------------------------------------------------------

$(SLICE_DIR)/route.stamp: $(SLICE_DIR)/5_cts.odb FORCE
	$(call stamp,$< $(SLICE_SDC) $(COMMON_FLOW) $(SLICE_ROUTE_HOOK) flow/common/checks.tcl flow/slice/route.tcl)

$(SLICE_DIR)/6_route.odb: $(SLICE_DIR)/route.stamp
	$(SLICE_LAYOUT_ENV) $(call run_layout,flow/slice/route.tcl,$(SLICE_DIR)/6_route.log)

slice-route: $(SLICE_DIR)/6_route.odb

# ------------------------------------------------------------------
# Slice ECO on the extracted layout
# ------------------------------------------------------------------

$(SLICE_DIR)/eco.stamp: $(SLICE_DIR)/6_route.odb FORCE
	$(call stamp,$< $(SLICE_SDC) $(COMMON_FLOW) $(SLICE_ECO_HOOK) $(TIMER_EXTRACT) flow/common/checks.tcl flow/common/vt_swap.tcl flow/slice/eco.tcl)

$(SLICE_DIR)/7_eco.odb: $(SLICE_DIR)/eco.stamp
	$(SLICE_LAYOUT_ENV) $(call run_layout,flow/slice/eco.tcl,$(SLICE_DIR)/7_eco.log)

slice-eco: $(SLICE_DIR)/7_eco.odb
	@cat $(SLICE_DIR)/reports/7_eco_summary.txt

# ------------------------------------------------------------------
# Slice final database, netlist and GDS
# ------------------------------------------------------------------

PYTHON_EXE   ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS   := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
                    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_128x64.lef)
CELL_GDS     := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds \
                    asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(SLICE_DIR)/finish.stamp: $(SLICE_DIR)/7_eco.odb FORCE
	$(call stamp,$< $(SLICE_SDC) $(COMMON_FLOW) flow/common/checks.tcl flow/slice/finish.tcl)

$(SLICE_DIR)/final.odb: $(SLICE_DIR)/finish.stamp
	$(SLICE_LAYOUT_ENV) $(call run_layout,flow/slice/finish.tcl,$(SLICE_DIR)/7_finish.log)

$(SLICE_DIR)/final.def $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef: $(SLICE_DIR)/final.odb

# KLayout merges the cells' layouts into the routed DEF, with pins on
# the platform's pin datatype
$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def flow/slice/gds_merge.py
	MERGE_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt MERGE_LEFS="$(SLICE_LEFS)" \
	MERGE_CELL_GDS="$(CELL_GDS)" MERGE_DEF=$< MERGE_GDS=$@ MERGE_TOP=rbl_slice \
	MERGE_ALLOW_EMPTY=fakeram \
	    $(PYTHON_EXE) flow/slice/gds_merge.py > $(SLICE_DIR)/8_gds.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/8_gds.log; exit 1; }

runs/slice_route.png: $(SLICE_DIR)/final.def flow/slice/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/slice/image.tcl > $(SLICE_DIR)/image_route.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/image_route.log; exit 1; }

slice-finish: $(SLICE_DIR)/final.gds runs/slice_route.png

# ------------------------------------------------------------------
# Slice views for the top
# ------------------------------------------------------------------

# Each corner's view is written in a session of its own, from the routed
# database under the case analysis of the main functional mode
SLICE_VIEW_DB  ?= $(SLICE_DIR)/final.odb
SLICE_VIEW_SDC := constraints/slice_func_on.sdc $(SLICE_SDC)

$(SLICE_DIR)/abstract.stamp: $(SLICE_VIEW_DB) $(SLICE_DIR)/final.spef FORCE
	$(call stamp,$< $(SLICE_DIR)/final.spef $(SLICE_VIEW_SDC) $(COMMON_FLOW) flow/slice/abstract.tcl)

$(SLICE_DIR)/abstract/rbl_slice.lib: $(SLICE_DIR)/abstract.stamp
	@mkdir -p $(dir $@)
	for corner in FF TT SS; do \
	    VIEW_CORNER=$$corner VIEW_DB=$(SLICE_VIEW_DB) VIEW_SDC="$(SLICE_VIEW_SDC)" \
	    VIEW_SPEF=$(SLICE_DIR)/final.spef SLICE_DIR=$(SLICE_DIR) \
	        $(call run_layout,flow/slice/abstract.tcl,$(SLICE_DIR)/abstract/$$corner.log); \
	done

$(SLICE_DIR)/abstract/rbl_slice.lef $(SLICE_DIR)/abstract/rbl_slice_tt.lib \
$(SLICE_DIR)/abstract/rbl_slice_ff.lib: $(SLICE_DIR)/abstract/rbl_slice.lib

slice-views: $(SLICE_DIR)/abstract/rbl_slice.lib slice-finish
slice-abstract: slice-views

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

# The router draws no picture, so OpenROAD renders the placed DEF
runs/slice_place.png: $(SLICE_DIR)/4_place.def flow/slice/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/slice/image.tcl > $(SLICE_DIR)/image.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/image.log; exit 1; }

slice-picture: runs/slice_place.png

# ------------------------------------------------------------------
# Top synthesis
# ------------------------------------------------------------------

# The slice stands in the top as a black box with its placed timing view
$(TOP_DIR)/synth.stamp: $(SLICE_LIB) FORCE
	$(call stamp,tools/synth.tcl $(TOP_RTL) $(TOP_SDC) $(SLICE_LIB) $(wildcard designs/top.json))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.stamp
	$(call run_synth,top,$@,$(TOP_SDC),$(TOP_RTL),,$(TOP_DIR)/1_synth.log)

synth-top: $(TOP_DIR)/1_synth.v

# ------------------------------------------------------------------
# Equivalence of the placed and routed slice
# ------------------------------------------------------------------

slice-equiv: $(SLICE_DIR)/4_place.odb
	$(call run_equiv,rbl_slice,$(SLICE_DIR)/4_place.v,$(SYNTH_DIR)/slice_stages,$(SLICE_DIR)/equiv,$(SLICE_RTL))

# The routed netlist, as handed to the top
slice-equiv-final: $(SLICE_DIR)/final.v
	$(call run_equiv,rbl_slice,$(SLICE_DIR)/final.v,$(SYNTH_DIR)/slice_stages,$(SLICE_DIR)/equiv_final,$(SLICE_RTL))

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci:
	scripts/ci.sh

# ------------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------------

# From a clean checkout: both levels to GDS, the sign-off command on the
# slice and then the top, and the project's own checks. Every step runs
# even when an earlier one fails, and the target fails if any did.
SIGNOFF_STEPS := signoff-slice signoff-top top-views own-checks

signoff:
	@status=0; for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step || status=1; \
	done; exit $$status

signoff-slice: slice-views
	signoff run signoff/slice.toml --record

signoff-top: top-finish
	signoff run signoff/top.toml --record

own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# ------------------------------------------------------------------
# Protocol models
# ------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi

# ------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------

clean::
	rm -rf $(SYNTH_DIR) $(SLICE_DIR) $(TOP_DIR)

FORCE:

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

include scripts/checks.mk
-include scripts/signoff_checks.mk
include scripts/handoff.mk
include scripts/eco.mk

OWN_CHECKS ?= review-slice-inputs region-off region-off-netlist scan-shift-slice scan-shift-top floorplan-slice floorplan-top \
              flat-timing ir-region-off layout-targets bist-netlist bist-netlist-fault

floorplan-slice floorplan-top: floorplan-%:
	CHECK_LEVEL=$* openroad -exit -no_init scripts/check_floorplan.tcl
