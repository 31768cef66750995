# ------------------------------------------------------------------
# top.mk: top layout from floorplan to GDS
# ------------------------------------------------------------------

.PHONY: top-floorplan top-pdn top-place top-cts top-route top-eco top-eco-rc top-finish top-views top-modes top-picture \
        top-ir-picture

SLICE_LEF    ?= $(SLICE_DIR)/abstract/rbl_slice.lef
SLICE_LIB_FF ?= $(SLICE_LIB:.lib=_ff.lib)
SLICE_LIB_TT ?= $(SLICE_LIB:.lib=_tt.lib)
SLICE_GDS    ?= $(SLICE_DIR)/final.gds
PYTHON_EXE   ?= python3

# The top works on its own copy of the slice's views, taken again only
# when their content changes, so that a slice rebuilt during a top run
# cannot mix two versions
TOP_SLICE     := $(TOP_DIR)/slice
TOP_SLICE_LEF := $(TOP_SLICE)/rbl_slice.lef
TOP_SLICE_LIB := $(TOP_SLICE)/rbl_slice.lib
TOP_SLICE_FF  := $(TOP_SLICE)/rbl_slice_ff.lib
TOP_SLICE_TT  := $(TOP_SLICE)/rbl_slice_tt.lib
TOP_SLICE_GDS := $(TOP_SLICE)/rbl_slice.gds

# Every layout stage reads the slice's LEF and its SS view, and those
# that time both corners its FF view too. The abstract stage writes the
# three together, and each stage's stamp holds all three.
TOP_SLICE_VIEWS := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SLICE_FF)

# Setup is repaired in the main functional mode, whose case analysis
# the placement reads after its design repairs
TOP_MODE_SDC ?= constraints/top_func_on.sdc

# The router's own settings and commands, by stage
TOP_PLACE_HOOK ?= tools/top_place_hook.tcl
TOP_CTS_HOOK   ?= tools/top_cts_hook.tcl
TOP_ROUTE_HOOK ?= tools/top_route_hook.tcl
TOP_ECO_HOOK   ?= tools/top_eco_hook.tcl

TOP_FLOW := flow/common/platform.tcl flow/top/settings.tcl flow/top/domains.tcl

# The stitch script writes its chain list under SLICE_DIR, so the top's
# stages point it at the top's own folder.
TOP_LAYOUT_ENV = TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) TOP_MODE_SDC=$(TOP_MODE_SDC) \
                 TOP_PLACE_HOOK=$(TOP_PLACE_HOOK) TOP_CTS_HOOK=$(TOP_CTS_HOOK) \
                 TOP_ROUTE_HOOK=$(TOP_ROUTE_HOOK) TOP_ECO_HOOK=$(TOP_ECO_HOOK) TIMER_EXTRACT=$(TIMER_EXTRACT) \
                 SLICE_LEF=$(TOP_SLICE_LEF) \
                 SLICE_LIB=$(TOP_SLICE_LIB) SLICE_LIB_FF=$(TOP_SLICE_FF) SLICE_DIR=$(TOP_DIR)

# ------------------------------------------------------------------
# Slice views
# ------------------------------------------------------------------

$(TOP_DIR)/slice.stamp: FORCE
	$(call stamp,$(SLICE_LEF) $(SLICE_LIB) $(SLICE_LIB_FF) $(SLICE_LIB_TT))

$(TOP_SLICE_LEF): $(TOP_DIR)/slice.stamp
	@mkdir -p $(TOP_SLICE)
	cp $(SLICE_LEF) $(TOP_SLICE_LEF)
	cp $(SLICE_LIB) $(TOP_SLICE_LIB)
	cp $(SLICE_LIB_FF) $(TOP_SLICE_FF)
	cp $(SLICE_LIB_TT) $(TOP_SLICE_TT)

$(TOP_SLICE_LIB) $(TOP_SLICE_FF) $(TOP_SLICE_TT): $(TOP_SLICE_LEF)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/1_synth.v $(TOP_SLICE_LEF) FORCE
	$(call stamp,$(TOP_DIR)/1_synth.v $(TOP_SLICE_VIEWS) $(TOP_SDC) $(TOP_FLOW) flow/top/floorplan.tcl flow/scan/swap.tcl)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(TOP_LAYOUT_ENV) $(call run_layout,flow/top/floorplan.tcl,$(TOP_DIR)/2_floorplan.log)

top-floorplan: $(TOP_DIR)/2_floorplan.odb

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(TOP_SLICE_VIEWS) $(TOP_FLOW) flow/top/pdn.tcl flow/top/bumps.toml)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/pdn.stamp
	$(TOP_LAYOUT_ENV) $(call run_layout,flow/top/pdn.tcl,$(TOP_DIR)/3_pdn.log)

top-pdn: $(TOP_DIR)/3_pdn.odb

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

$(TOP_DIR)/place.stamp: $(TOP_DIR)/3_pdn.odb FORCE
	$(call stamp,$< $(TOP_SLICE_VIEWS) $(TOP_SDC) $(TOP_MODE_SDC) $(TOP_PLACE_HOOK) $(TOP_FLOW) flow/top/place.tcl flow/scan/stitch.tcl flow/common/spares.tcl)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/place.stamp
	$(TOP_LAYOUT_ENV) $(call run_layout,flow/top/place.tcl,$(TOP_DIR)/4_place.log)

$(TOP_DIR)/4_place.def: $(TOP_DIR)/4_place.odb ;

# The layout is kept when placed timing misses, and this target fails
top-place: $(TOP_DIR)/4_place.odb
	@cat $(TOP_DIR)/reports/4_place_figures.txt
	@grep -qx 'verdict met' $(TOP_DIR)/reports/4_place_figures.txt

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/4_place.odb FORCE
	$(call stamp,$< $(TOP_SLICE_VIEWS) $(TOP_SDC) $(TOP_MODE_SDC) $(TOP_PLACE_HOOK) $(TOP_CTS_HOOK) $(TOP_FLOW) flow/top/cts.tcl)

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/cts.stamp
	$(TOP_LAYOUT_ENV) $(call run_layout,flow/top/cts.tcl,$(TOP_DIR)/5_cts.log)

top-cts: $(TOP_DIR)/5_cts.odb
	@cat $(TOP_DIR)/reports/5_cts_figures.txt

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

$(TOP_DIR)/route.stamp: $(TOP_DIR)/5_cts.odb FORCE
	$(call stamp,$< $(TOP_SLICE_VIEWS) $(TOP_SDC) $(TOP_MODE_SDC) $(TOP_PLACE_HOOK) $(TOP_ROUTE_HOOK) $(TOP_FLOW) flow/top/route.tcl)

$(TOP_DIR)/6_route.odb: $(TOP_DIR)/route.stamp
	$(TOP_LAYOUT_ENV) $(call run_layout,flow/top/route.tcl,$(TOP_DIR)/6_route.log)

# The routed layout is kept when overflow, markers or antennas remain,
# and this target fails
top-route: $(TOP_DIR)/6_route.odb
	@cat $(TOP_DIR)/reports/6_route_figures.txt
	@grep -qx 'verdict met' $(TOP_DIR)/reports/6_route_figures.txt

# ------------------------------------------------------------------
# ECO on the extracted layout
# ------------------------------------------------------------------

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/6_route.odb FORCE
	$(call stamp,$< $(TOP_SLICE_VIEWS) $(TOP_SDC) $(TOP_MODE_SDC) $(TOP_PLACE_HOOK) $(TOP_ECO_HOOK) $(TIMER_EXTRACT) $(TOP_FLOW) flow/top/eco_common.tcl flow/top/eco.tcl)

$(TOP_DIR)/7_eco.odb: $(TOP_DIR)/eco.stamp
	$(TOP_LAYOUT_ENV) $(call run_layout,flow/top/eco.tcl,$(TOP_DIR)/7_eco.log)

# The repaired layout is kept when markers or antennas remain, and this
# target fails
top-eco: $(TOP_DIR)/7_eco.odb
	@cat $(TOP_DIR)/reports/7_eco_figures.txt
	@grep -qx 'verdict met' $(TOP_DIR)/reports/7_eco_figures.txt

$(TOP_DIR)/7_eco.def: $(TOP_DIR)/7_eco.odb ;

# ------------------------------------------------------------------
# Last ECO on sign-off's extraction
# ------------------------------------------------------------------

# Sign-off extracts the ECO stage's layout (its parasitics check alone,
# on its own folder), and the stage times that layout on the result
TOP_RC_DIR  := $(TOP_DIR)/eco_rc
TOP_RC_SPEF := $(TOP_RC_DIR)/parasitics/SS.spef

$(TOP_DIR)/rc_parasitics.stamp: $(TOP_DIR)/7_eco.def FORCE
	$(call stamp,$< signoff/top.toml signoff/top.limits.toml flow/top/bumps.toml)

$(TOP_RC_SPEF): $(TOP_DIR)/rc_parasitics.stamp
	signoff run signoff/top.toml --only parasitics -D layout=7_eco -j 8 --out $(TOP_RC_DIR) \
	    > $(TOP_DIR)/7_rc_parasitics.log 2>&1 || { tail -20 $(TOP_DIR)/7_rc_parasitics.log; exit 1; }
	@test -s $@ || { echo "sign-off wrote no $@"; exit 1; }

$(TOP_DIR)/rc.stamp: $(TOP_DIR)/7_eco.odb $(TOP_RC_SPEF) FORCE
	$(call stamp,$< $(TOP_RC_SPEF) $(TOP_SLICE_VIEWS) $(TOP_SDC) $(TOP_MODE_SDC) constraints/top_func_off.sdc \
	    constraints/top_shift.sdc $(TOP_PLACE_HOOK) $(TIMER_EXTRACT) $(TOP_FLOW) flow/top/eco_common.tcl flow/common/vt_swap.tcl flow/top/eco_rc.tcl)

$(TOP_DIR)/7_rc.odb: $(TOP_DIR)/rc.stamp
	TOP_RC_SPEF=$(TOP_RC_SPEF) $(TOP_LAYOUT_ENV) $(call run_layout,flow/top/eco_rc.tcl,$(TOP_DIR)/7_rc.log)

# The layout is kept when markers or antennas remain, and this target
# fails
top-eco-rc: $(TOP_DIR)/7_rc.odb
	@cat $(TOP_DIR)/reports/7_rc_figures.txt
	@grep -qx 'verdict met' $(TOP_DIR)/reports/7_rc_figures.txt

# ------------------------------------------------------------------
# Fill, final views and GDS
# ------------------------------------------------------------------

$(TOP_DIR)/finish.stamp: $(TOP_DIR)/7_rc.odb FORCE
	$(call stamp,$< $(TOP_SLICE_VIEWS) $(TOP_SDC) $(TOP_MODE_SDC) $(TOP_FLOW) flow/top/finish.tcl)

$(TOP_DIR)/final.odb: $(TOP_DIR)/finish.stamp
	$(TOP_LAYOUT_ENV) $(call run_layout,flow/top/finish.tcl,$(TOP_DIR)/7_finish.log)

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb ;

# Standard cells and the slice take their drawn layouts. The slice's
# GDS must be that of the LEF that the top was laid out with.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
TOP_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(TOP_SLICE_LEF)
TOP_GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                $(TOP_SLICE_GDS)

$(TOP_SLICE_GDS): $(SLICE_GDS) $(TOP_SLICE_LEF)
	@cmp -s $(SLICE_LEF) $(TOP_SLICE_LEF) \
	    || { echo "the slice's LEF changed after the top was laid out; rebuild the top"; exit 1; }
	cp $(SLICE_GDS) $@

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_SLICE_GDS) flow/top/merge_gds.py
	$(PYTHON_EXE) flow/top/merge_gds.py --def $(TOP_DIR)/final.def --top tisza_rbl \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_GDS_LEFS)) \
	    $(addprefix --gds ,$(TOP_GDS_CELLS)) --out $@ > $(TOP_DIR)/8_gds.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/8_gds.log; rm -f $@; exit 1; }

top-finish: $(TOP_DIR)/final.gds
	@cat $(TOP_DIR)/reports/7_finish_figures.txt

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The top's abstract and a timing view for each corner, each corner in a
# session of its own, from the routed database and its extraction under
# the main functional mode
TOP_VIEW_DIR  := $(TOP_DIR)/views
TOP_VIEW_SDC  := $(TOP_MODE_SDC) $(TOP_SDC)
TOP_VIEW_LIBS := $(TOP_VIEW_DIR)/tisza_rbl.lib $(TOP_VIEW_DIR)/tisza_rbl_tt.lib $(TOP_VIEW_DIR)/tisza_rbl_ff.lib
view_corner    = $(if $(findstring _ff.lib,$(1)),FF,$(if $(findstring _tt.lib,$(1)),TT,SS))
view_slice_lib = $(if $(filter FF,$(1)),$(TOP_SLICE_FF),$(if $(filter TT,$(1)),$(TOP_SLICE_TT),$(TOP_SLICE_LIB)))

$(TOP_DIR)/views.stamp: $(TOP_DIR)/final.odb FORCE
	$(call stamp,$< $(TOP_DIR)/final.spef $(TOP_VIEW_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_FF) $(TOP_SLICE_TT) $(TOP_FLOW) flow/top/views.tcl)

$(TOP_VIEW_LIBS): $(TOP_DIR)/views.stamp
	@mkdir -p $(TOP_VIEW_DIR)
	VIEW_CORNER=$(call view_corner,$@) VIEW_SLICE_LIB=$(call view_slice_lib,$(call view_corner,$@)) \
	VIEW_SDC="$(TOP_VIEW_SDC)" $(TOP_LAYOUT_ENV) \
	    $(call run_layout,flow/top/views.tcl,$(TOP_VIEW_DIR)/$(call view_corner,$@).log)

$(TOP_VIEW_DIR)/tisza_rbl.lef: $(TOP_VIEW_DIR)/tisza_rbl.lib

top-views: $(TOP_VIEW_LIBS) $(TOP_VIEW_DIR)/tisza_rbl.lef

# ------------------------------------------------------------------
# Placed timing by mode
# ------------------------------------------------------------------

# Each mode in a session of its own, with the SDC files that sign-off
# reads for it
TOP_MODES := func_on func_off shift
top_mode_sdcs = $(if $(filter shift,$(1)),constraints/top_shift.sdc,constraints/top_$(1).sdc $(TOP_SDC))

$(TOP_DIR)/reports/4_place_%.txt: $(TOP_DIR)/4_place.odb flow/top/modes.tcl
	TOP_MODE=$* TOP_MODE_SDCS="$(call top_mode_sdcs,$*)" $(TOP_LAYOUT_ENV) \
	    $(call run_layout,flow/top/modes.tcl,$(TOP_DIR)/modes_$*.log)

top-modes: $(foreach mode,$(TOP_MODES),$(TOP_DIR)/reports/4_place_$(mode).txt)
	@cat $^

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

runs/top_route.png: $(TOP_DIR)/final.def flow/top/picture.tcl
	TOP_DIR=$(TOP_DIR) SLICE_LEF=$(TOP_SLICE_LEF) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

top-picture: runs/top_route.png

# Drop map of VDD from sign-off's ir check of the top
TOP_IR_DIR ?= $(BUILD)/signoff/top/ir

runs/top_ir_vdd.png: $(TOP_IR_DIR)/VDD.voltage.csv $(TOP_DIR)/final.def flow/top/bumps.toml scripts/ir_drop_map.py
	$(PYTHON_EXE) scripts/ir_drop_map.py --voltage $< --def $(TOP_DIR)/final.def \
	    --sources flow/top/bumps.toml --net VDD --out $@

top-ir-picture: runs/top_ir_vdd.png
