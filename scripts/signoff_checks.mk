# ------------------------------------------------------------------
# signoff_checks.mk: flat timing, region-off IR and layout targets
# ------------------------------------------------------------------

BUILD     ?= build
SLICE_DIR ?= $(BUILD)/slice
TOP_DIR   ?= $(BUILD)/top

OWN_SIGNOFF_DIR ?= $(BUILD)/own-signoff
STA             ?= sta
OPENROAD        ?= openroad

# Each timing session takes two threads and about 4 GB, so two at once
# (make -j2) keep to four threads
FLAT_THREADS   ?= 2
LAYOUT_THREADS ?= 4

.PHONY: flat-timing ir-region-off layout-targets

# ------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------

FLAT_DIR     := $(OWN_SIGNOFF_DIR)/flat
FLAT_MODES   := func_on func_off shift
FLAT_CORNERS := SS FF
FLAT_RESULTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))

# The mode's SDC files, in the order that sign-off reads them
flat_sdcs = $(if $(filter shift,$(1)),constraints/top_shift.sdc,constraints/top_$(1).sdc constraints/top.sdc)

# Layouts are taken as they stand and never rebuilt from here. Each
# level's netlist is copied with its SPEF whenever the SPEF is newer than
# the copy, so that a layout rewritten during the sessions cannot mix two
# versions. The timer keeps a '/' inside a flat name (u_region/_00001_)
# only when the SPEF escapes it; otherwise it looks for a hierarchy and
# leaves the net without parasitics. The power session of the IR check
# reads the flow's own extraction.
FLAT_TOP_SPEF   ?= $(TOP_DIR)/final.spef
FLAT_SLICE_SPEF ?= $(SLICE_DIR)/final.spef

define take_level
	@mkdir -p $(dir $(3))
	@test -s $(1) && test -s $(2) || { echo "FAIL flat timing: $(1) or $(2) is missing"; exit 1; }
	@test ! $(1) -nt $(2) || { echo "FAIL flat timing: $(1) is newer than $(2)"; exit 1; }
	@if [ ! -s $(3) ] || [ $(2) -nt $(3) ]; then \
	    echo "flat timing: taking $(1) and $(2)"; \
	    cp $(1) $(3:.spef=.v) && \
	    sed -E '1,/^\*D_NET/{/^\*[0-9]+ /s|/|\\/|g}' $(2) > $(3); \
	fi
endef

$(FLAT_DIR)/top.spef: flat-layouts
	$(call take_level,$(TOP_DIR)/final.v,$(FLAT_TOP_SPEF),$@)

$(FLAT_DIR)/slice.spef: flat-layouts
	$(call take_level,$(SLICE_DIR)/final.v,$(FLAT_SLICE_SPEF),$@)

$(FLAT_DIR)/top.v: $(FLAT_DIR)/top.spef
$(FLAT_DIR)/slice.v: $(FLAT_DIR)/slice.spef

.PHONY: flat-layouts
flat-layouts:

# Timing reads each level's sign-off extraction at the session's corner,
# so that it meets sign-off's view of the top on the same wires
FLAT_TOP_PARASITICS   ?= $(BUILD)/signoff/top/parasitics
FLAT_SLICE_PARASITICS ?= $(BUILD)/signoff/slice/parasitics

$(FLAT_DIR)/top_%.spef: flat-layouts
	$(call take_level,$(TOP_DIR)/final.v,$(FLAT_TOP_PARASITICS)/$*.spef,$@)

$(FLAT_DIR)/slice_%.spef: flat-layouts
	$(call take_level,$(SLICE_DIR)/final.v,$(FLAT_SLICE_PARASITICS)/$*.spef,$@)

$(FLAT_DIR)/top_%.v: $(FLAT_DIR)/top_%.spef ;
$(FLAT_DIR)/slice_%.v: $(FLAT_DIR)/slice_%.spef ;

FLAT_LEVELS := $(foreach corner,$(FLAT_CORNERS),$(foreach level,top slice, \
                   $(FLAT_DIR)/$(level)_$(corner).spef $(FLAT_DIR)/$(level)_$(corner).v))
.SECONDARY: $(FLAT_LEVELS)

# A session writes its line only when it ran to the end, so a missing
# line fails here and a negative slack fails in the table below
FLAT_INPUTS := $(FLAT_LEVELS) $(wildcard constraints/top*.sdc) scripts/flat_timing.tcl scripts/spef_join.tcl

flat_corner = $(lastword $(subst _, ,$(1)))
flat_mode   = $(patsubst %_$(call flat_corner,$(1)),%,$(1))

$(FLAT_DIR)/%.txt: $(FLAT_INPUTS)
	-FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	FLAT_SDC="$(call flat_sdcs,$(call flat_mode,$*))" \
	FLAT_TOP_NETLIST=$(FLAT_DIR)/top_$(call flat_corner,$*).v \
	FLAT_SLICE_NETLIST=$(FLAT_DIR)/slice_$(call flat_corner,$*).v \
	FLAT_TOP_SPEF=$(FLAT_DIR)/top_$(call flat_corner,$*).spef \
	FLAT_SLICE_SPEF=$(FLAT_DIR)/slice_$(call flat_corner,$*).spef FLAT_OUT=$(FLAT_DIR) \
	    $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$*.log 2>&1
	@test -s $@ || { grep -E '^(FAIL|Error)' $(FLAT_DIR)/$*.log || tail -5 $(FLAT_DIR)/$*.log; exit 1; }

flat-timing: $(FLAT_RESULTS)
	@printf '%-9s %-3s %9s %10s %6s %9s %10s %6s  %s\n' mode cor setup_ps setup_tns fails \
	    hold_ps hold_tns fails verdict
	@cat $(FLAT_RESULTS)
	@! grep -q ' fail$$' $(FLAT_RESULTS)

# ------------------------------------------------------------------
# IR drop on VDD with the region off
# ------------------------------------------------------------------

# The workload's power comes from the flat netlists, read at the
# typical corner as sign-off reads power, in the region-off mode
IR_DIR          := $(OWN_SIGNOFF_DIR)/ir
IR_POWER_CORNER ?= TT
IR_SLICE_LEF    ?= $(TOP_DIR)/slice/rbl_slice.lef

$(IR_DIR)/power.tsv: $(FLAT_DIR)/top.spef $(FLAT_DIR)/slice.spef $(FLAT_DIR)/top.v $(FLAT_DIR)/slice.v \
                     constraints/top_func_off.sdc constraints/top.sdc scripts/ir_power.tcl scripts/spef_join.tcl
	@mkdir -p $(IR_DIR)
	IR_CORNER=$(IR_POWER_CORNER) IR_SDC="$(call flat_sdcs,func_off)" \
	IR_TOP_NETLIST=$(FLAT_DIR)/top.v IR_SLICE_NETLIST=$(FLAT_DIR)/slice.v \
	IR_TOP_SPEF=$(FLAT_DIR)/top.spef IR_SLICE_SPEF=$(FLAT_DIR)/slice.spef IR_POWER=$@ \
	    $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/ir_power.tcl \
	    > $(IR_DIR)/power.log 2>&1 || { grep -E '^(FAIL|Error)' $(IR_DIR)/power.log || tail -5 $(IR_DIR)/power.log; exit 1; }
	@grep '^region-off power' $(IR_DIR)/power.log | grep -v ' mW with '

ir-region-off: $(IR_DIR)/power.tsv
	@test ! $(TOP_DIR)/final.def -nt $(FLAT_DIR)/top.v \
	    || { echo "FAIL region-off IR: $(TOP_DIR)/final.def is newer than the power's netlist"; exit 1; }
	IR_DEF=$(TOP_DIR)/final.def IR_SLICE_LEF=$(IR_SLICE_LEF) IR_POWER=$< \
	IR_BUMPS=flow/top/bumps.toml IR_OUT=$(IR_DIR) \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) scripts/ir_region_off.tcl \
	    > $(IR_DIR)/ir.log 2>&1; status=$$?; \
	    sed -n '/^VDD, region off/,$$p' $(IR_DIR)/ir_region_off.txt 2>/dev/null; \
	    grep -E '^(PASS|FAIL|Error)' $(IR_DIR)/ir.log || tail -5 $(IR_DIR)/ir.log; exit $$status

# ------------------------------------------------------------------
# Layout targets
# ------------------------------------------------------------------

TARGET_DIR := $(OWN_SIGNOFF_DIR)/targets

layout-targets:
	@mkdir -p $(TARGET_DIR)
	@status=0; for level in slice:$(SLICE_DIR) top:$(TOP_DIR); do \
	    folder=$${level#*:}; level=$${level%%:*}; \
	    TARGET_LEVEL=$$level TARGET_DB=$$folder/final.odb \
	    TARGET_OUT=$(TARGET_DIR)/$$level.txt \
	        $(LAYOUT_TOOL) -exit -no_init -no_splash -threads 1 scripts/layout_targets.tcl \
	        > $(TARGET_DIR)/$$level.log 2>&1 || status=1; \
	    cat $(TARGET_DIR)/$$level.txt 2>/dev/null || { grep -E '^(FAIL|Error)' $(TARGET_DIR)/$$level.log || tail -5 $(TARGET_DIR)/$$level.log; }; \
	done; exit $$status
