# ------------------------------------------------------------------
# eco.mk: a functional patch on the released databases
# ------------------------------------------------------------------

# Release 1.1 was made this way (at commit 8922966, with its patches in
# eco/). A later patch puts its RTL and test patches and its .locate file
# in ECO_PATCH_DIR and its sign-off configurations in ECO_SLICE_TOML and
# ECO_TOP_TOML; main holds no patch, so these targets stop until one is
# given.
ECO_PATCH_DIR  ?= eco
ECO_SLICE_TOML ?= signoff/slice_eco.toml
ECO_TOP_TOML   ?= signoff/top_eco.toml
ECO_RELEASE    ?= eco

ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_SLICE_DIR := $(ECO_DIR)/slice
ECO_TOP_DIR   := $(ECO_DIR)/top
ECO_PATCHES   := $(wildcard $(ECO_PATCH_DIR)/rtl.patch) $(sort $(wildcard $(ECO_PATCH_DIR)/test*.patch))
ECO_SOURCES   := $(shell find rtl tb model -type f -not -path 'model/murphi/*' 2>/dev/null | sort)

.PHONY: eco-src eco-slice-synth eco-slice eco-slice-finish eco-slice-views eco-top eco-top-views eco \
        eco-signoff-slice eco-signoff-top eco-signoff eco-equiv eco-own-checks eco-handoff \
        eco-handoff-readback eco-bist-netlist

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

# A copy of the RTL, bench and models with the patches applied. The
# release's own files stay as they are.
$(ECO_SRC)/stamp: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/stamp
	@test -f $(ECO_PATCH_DIR)/rtl.patch || { echo "eco: no $(ECO_PATCH_DIR)/rtl.patch to apply"; exit 1; }
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	touch $@

eco-src: $(ECO_SRC)/applied

# ------------------------------------------------------------------
# Reference netlist of the patched slice
# ------------------------------------------------------------------

ECO_SLICE_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SLICE_RTL))

$(ECO_SLICE_DIR)/synth.stamp: $(ECO_SRC)/applied FORCE
	$(call stamp,tools/synth.tcl $(ECO_SLICE_RTL) $(SLICE_SDC),$(SLICE_PARAMETERS))

$(ECO_SLICE_DIR)/1_synth.v: SYNTH_DIR := $(ECO_DIR)/synth
$(ECO_SLICE_DIR)/1_synth.v: $(ECO_SLICE_DIR)/synth.stamp
	$(call run_synth,slice,$@,$(SLICE_SDC),$(ECO_SLICE_RTL),$(SLICE_PARAMETERS),$(ECO_SLICE_DIR)/1_synth.log)

eco-slice-synth: $(ECO_SLICE_DIR)/1_synth.v

# ------------------------------------------------------------------
# Slice patch on the released database
# ------------------------------------------------------------------

# The patch's loads are found by simulation of the released netlist
# against the patched RTL's
$(ECO_SLICE_DIR)/locate.tcl: $(SLICE_DIR)/final.v $(ECO_SLICE_DIR)/1_synth.v $(ECO_PATCH_DIR)/slice.locate scripts/eco_locate.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/eco_locate.py --netlist $< --reference $(ECO_SLICE_DIR)/1_synth.v \
	    --spec $(ECO_PATCH_DIR)/slice.locate --liberty '$(PLATFORM_DIR)/lib/NLDM/*_TT_*' --ignore 'scan_out*' \
	    --out $@ > $(ECO_SLICE_DIR)/locate.log 2>&1 || { cat $(ECO_SLICE_DIR)/locate.log; exit 1; }
	@cat $(ECO_SLICE_DIR)/locate.log

ECO_REPAIR_HOOK ?= tools/eco_repair_hook.tcl
ECO_SLICE_ENV    = ECO_START_DIR=$(SLICE_DIR) ECO_SLICE_DIR=$(ECO_SLICE_DIR) \
                   ECO_LOCATE=$(ECO_SLICE_DIR)/locate.tcl ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) \
                   SLICE_SDC=$(SLICE_SDC) TIMER_EXTRACT=$(TIMER_EXTRACT)

$(ECO_SLICE_DIR)/eco.stamp: $(SLICE_DIR)/final.odb $(ECO_SLICE_DIR)/locate.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_SDC) $(COMMON_FLOW) $(ECO_REPAIR_HOOK) $(TIMER_EXTRACT) flow/common/checks.tcl \
	    flow/eco/common.tcl flow/eco/slice.tcl)

$(ECO_SLICE_DIR)/7_eco.odb: $(ECO_SLICE_DIR)/eco.stamp
	$(ECO_SLICE_ENV) $(call run_layout,flow/eco/slice.tcl,$(ECO_SLICE_DIR)/7_eco.log)

eco-slice: $(ECO_SLICE_DIR)/7_eco.odb
	@cat $(ECO_SLICE_DIR)/reports/eco_summary.txt

# Final database, netlist, SPEF, GDS and views, by the slice's own
# finish and view scripts
$(ECO_SLICE_DIR)/finish.stamp: $(ECO_SLICE_DIR)/7_eco.odb FORCE
	$(call stamp,$< $(SLICE_SDC) $(COMMON_FLOW) flow/common/checks.tcl flow/slice/finish.tcl)

$(ECO_SLICE_DIR)/final.odb: $(ECO_SLICE_DIR)/finish.stamp
	SLICE_DIR=$(ECO_SLICE_DIR) SLICE_SDC=$(SLICE_SDC) \
	    $(call run_layout,flow/slice/finish.tcl,$(ECO_SLICE_DIR)/7_finish.log)

$(ECO_SLICE_DIR)/final.def $(ECO_SLICE_DIR)/final.v $(ECO_SLICE_DIR)/final.spef: $(ECO_SLICE_DIR)/final.odb

$(ECO_SLICE_DIR)/final.gds: $(ECO_SLICE_DIR)/final.def flow/slice/gds_merge.py
	MERGE_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt MERGE_LEFS="$(SLICE_LEFS)" \
	MERGE_CELL_GDS="$(CELL_GDS)" MERGE_DEF=$< MERGE_GDS=$@ MERGE_TOP=rbl_slice \
	MERGE_ALLOW_EMPTY=fakeram \
	    $(PYTHON_EXE) flow/slice/gds_merge.py > $(ECO_SLICE_DIR)/8_gds.log 2>&1 \
	    || { tail -20 $(ECO_SLICE_DIR)/8_gds.log; exit 1; }

eco-slice-finish: $(ECO_SLICE_DIR)/final.gds

$(ECO_SLICE_DIR)/abstract.stamp: $(ECO_SLICE_DIR)/final.odb $(ECO_SLICE_DIR)/final.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_VIEW_SDC) $(COMMON_FLOW) flow/slice/abstract.tcl)

$(ECO_SLICE_DIR)/abstract/rbl_slice.lib: $(ECO_SLICE_DIR)/abstract.stamp
	@mkdir -p $(dir $@)
	for corner in FF TT SS; do \
	    VIEW_CORNER=$$corner VIEW_DB=$(ECO_SLICE_DIR)/final.odb VIEW_SDC="$(SLICE_VIEW_SDC)" \
	    VIEW_SPEF=$(ECO_SLICE_DIR)/final.spef SLICE_DIR=$(ECO_SLICE_DIR) \
	        $(call run_layout,flow/slice/abstract.tcl,$(ECO_SLICE_DIR)/abstract/$$corner.log); \
	done

$(ECO_SLICE_DIR)/abstract/rbl_slice.lef $(ECO_SLICE_DIR)/abstract/rbl_slice_tt.lib \
$(ECO_SLICE_DIR)/abstract/rbl_slice_ff.lib: $(ECO_SLICE_DIR)/abstract/rbl_slice.lib

eco-slice-views: $(ECO_SLICE_DIR)/abstract/rbl_slice.lib eco-slice-finish

# ------------------------------------------------------------------
# Top with the patched slice
# ------------------------------------------------------------------

# The top's database is the released one: the patched slice has the
# same abstract, which is checked, and brings new timing views and GDS
ECO_TOP_SLICE := $(ECO_TOP_DIR)/slice

$(ECO_TOP_SLICE)/rbl_slice.lib: $(ECO_SLICE_DIR)/abstract/rbl_slice.lib $(TOP_SLICE_LEF)
	@mkdir -p $(dir $@)
	@cmp -s $(ECO_SLICE_DIR)/abstract/rbl_slice.lef $(TOP_SLICE_LEF) \
	    || { echo "eco: the patched slice's LEF differs from the one the top was laid out with"; exit 1; }
	cp $(TOP_SLICE_LEF) $(ECO_TOP_SLICE)/rbl_slice.lef
	cp $(ECO_SLICE_DIR)/abstract/rbl_slice_ff.lib $(ECO_TOP_SLICE)/rbl_slice_ff.lib
	cp $(ECO_SLICE_DIR)/abstract/rbl_slice_tt.lib $(ECO_TOP_SLICE)/rbl_slice_tt.lib
	cp $(ECO_SLICE_DIR)/abstract/rbl_slice.lib $@

# The released top's database, DEF, netlist, extraction and chains,
# copied with their dates so that they still read as one finish run
ECO_TOP_TAKEN := $(addprefix $(ECO_TOP_DIR)/,final.odb final.def final.v final.spef scan_chains.txt)

$(ECO_TOP_DIR)/final.def: $(TOP_DIR)/final.def $(TOP_DIR)/final.odb $(TOP_DIR)/final.v $(TOP_DIR)/final.spef
	@mkdir -p $(dir $@)
	cp -p $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef \
	    $(TOP_DIR)/scan_chains.txt $(ECO_TOP_DIR)/

$(filter-out %/final.def,$(ECO_TOP_TAKEN)): $(ECO_TOP_DIR)/final.def

# The patch adds no flop, so the slice keeps its chains
$(ECO_SLICE_DIR)/scan_chains.txt: $(SLICE_DIR)/scan_chains.txt $(ECO_SLICE_DIR)/final.odb
	cp $< $@

ECO_TOP_GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                    $(ECO_SLICE_DIR)/final.gds

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(ECO_TOP_SLICE)/rbl_slice.lib $(ECO_SLICE_DIR)/final.gds \
                          flow/top/merge_gds.py
	$(PYTHON_EXE) flow/top/merge_gds.py --def $(ECO_TOP_DIR)/final.def --top tisza_rbl \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_GDS_LEFS)) \
	    $(addprefix --gds ,$(ECO_TOP_GDS_CELLS)) --out $@ > $(ECO_TOP_DIR)/8_gds.log 2>&1 \
	    || { tail -20 $(ECO_TOP_DIR)/8_gds.log; rm -f $@; exit 1; }

# The top's views in one session a corner, with the patched slice's
ECO_TOP_VIEW_LIBS := $(patsubst $(TOP_VIEW_DIR)/%,$(ECO_TOP_DIR)/views/%,$(TOP_VIEW_LIBS))
eco_slice_lib      = $(ECO_TOP_SLICE)/$(notdir $(call view_slice_lib,$(1)))

$(ECO_TOP_VIEW_LIBS): $(ECO_TOP_DIR)/final.def $(ECO_TOP_SLICE)/rbl_slice.lib flow/top/views.tcl
	@mkdir -p $(ECO_TOP_DIR)/views
	VIEW_CORNER=$(call view_corner,$@) VIEW_SLICE_LIB=$(call eco_slice_lib,$(call view_corner,$@)) \
	VIEW_SDC="$(TOP_VIEW_SDC)" $(TOP_LAYOUT_ENV) TOP_DIR=$(ECO_TOP_DIR) SLICE_LEF=$(ECO_TOP_SLICE)/rbl_slice.lef \
	    $(call run_layout,flow/top/views.tcl,$(ECO_TOP_DIR)/views/$(call view_corner,$@).log)

eco-top: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_TAKEN) $(ECO_SLICE_DIR)/scan_chains.txt
eco-top-views: $(ECO_TOP_VIEW_LIBS)

eco: eco-slice-synth eco-slice-views eco-top eco-top-views

# ------------------------------------------------------------------
# Sign-off of the patch
# ------------------------------------------------------------------

eco-signoff-slice: eco-slice-synth eco-slice-views
	signoff run $(ECO_SLICE_TOML) --record

eco-signoff-top: eco-top
	signoff run $(ECO_TOP_TOML) --record

eco-signoff:
	@status=0; for step in eco-signoff-slice eco-signoff-top; do \
	    $(MAKE) --no-print-directory $$step || status=1; \
	done; exit $$status

# The patched slice proved against the patched RTL by the project's own
# equivalence run, ahead of sign-off
eco-equiv: $(ECO_SLICE_DIR)/final.v $(ECO_SLICE_DIR)/1_synth.v
	$(call run_equiv,rbl_slice,$(ECO_SLICE_DIR)/final.v,$(ECO_DIR)/synth/slice_stages,$(ECO_SLICE_DIR)/equiv,$(ECO_SLICE_RTL))

# ------------------------------------------------------------------
# Own checks and hand-off of the patched design
# ------------------------------------------------------------------

# The own checks that the patch can change, on the patched slice in the
# released top, each in folders of its own
ECO_OWN_CHECKS ?= region-off region-off-netlist scan-shift-slice scan-shift-top flat-timing ir-region-off \
                  layout-targets
ECO_CHECK_VARS  = SLICE_DIR=$(ECO_SLICE_DIR) REGION_OFF_RTL=$(ECO_SRC)/rtl \
                  REGION_OFF_DATABASE=$(ECO_TOP_DIR)/final.odb REGION_OFF_NETLIST=$(ECO_TOP_DIR)/final.v \
                  OWN_SIGNOFF_DIR=$(BUILD)/own-signoff-eco CHECKS_DIR=$(BUILD)/own-sims-eco \
                  FLAT_SLICE_PARASITICS=$(BUILD)/signoff/$(basename $(notdir $(ECO_SLICE_TOML)))/parasitics \
                  FLAT_TOP_PARASITICS=$(BUILD)/signoff/$(basename $(notdir $(ECO_TOP_TOML)))/parasitics

eco-own-checks:
	@status=0; for check in $(ECO_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || status=1; \
	done; exit $$status

ECO_HANDOFF_VARS = HANDOFF_DIR=$(BUILD)/handoff-$(ECO_RELEASE) HANDOFF_SLICE_DIR=$(ECO_SLICE_DIR) \
                   HANDOFF_TOP_DIR=$(ECO_TOP_DIR) HANDOFF_OWN=$(BUILD)/own-signoff-eco \
                   HANDOFF_SIGNOFF_SLICE=$(BUILD)/signoff/$(basename $(notdir $(ECO_SLICE_TOML))) HANDOFF_SIGNOFF_TOP=$(BUILD)/signoff/$(basename $(notdir $(ECO_TOP_TOML))) \
                   HANDOFF_MAPS="build/eco/slice=$(ECO_SLICE_DIR) build/eco/top=$(ECO_TOP_DIR) constraints=constraints"

# The BIST case with the patched slice in all eight instances; with
# ECO_BIST_FAULT set it plants that fault and must fail
ECO_BIST_FAULT ?=

eco-bist-netlist:
	$(MAKE) --no-print-directory bist-netlist BIST_SOURCES=$(ECO_SRC) BIST_TOP_NETLIST=$(ECO_TOP_DIR)/final.v \
	    BIST_SLICE_NETLIST=$(ECO_SLICE_DIR)/final.v BIST_FAULT='$(ECO_BIST_FAULT)' \
	    BIST_OUT=$(BUILD)/own-sims-eco/bist_netlist$(if $(ECO_BIST_FAULT),_fault)

eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

eco-handoff-readback:
	$(MAKE) --no-print-directory handoff-readback $(ECO_HANDOFF_VARS)
