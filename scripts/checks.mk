# ------------------------------------------------------------------
# checks.mk: region-off and scan shift simulations
# ------------------------------------------------------------------

include tools/sim.mk

CHECKS_DIR         ?= $(BUILD)/own-sims
SCAN_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
SCAN_TOP_NETLIST   ?= $(TOP_DIR)/final.v
REGION_OFF_SEEDS   ?= 1 2 3

.PHONY: region-off scan-shift scan-shift-slice scan-shift-top scan-shift-top-placed

# ------------------------------------------------------------------
# Four-state runs with the region unpowered and powered
# ------------------------------------------------------------------

region-off:
	SIM_COMMAND='$(SIM_RTL_COMMAND)' scripts/region_off.sh --seeds '$(REGION_OFF_SEEDS)' --out $(CHECKS_DIR)/region_off

# ------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------

# Netlists are taken as they stand and never rebuilt from here
# scan_shift_top TOP NETLIST, SLICE NETLIST, OUT
define scan_shift_top
	SIM_COMMAND='$(SIM_GATE_COMMAND)' scripts/scan_shift.sh top \
	    --netlist $(1) --chains $(TOP_DIR)/scan_chains.txt \
	    --slice-netlist $(2) --slice-chains $(SLICE_DIR)/scan_chains.txt --out $(3)
endef

scan-shift-slice:
	SIM_COMMAND='$(SIM_GATE_COMMAND)' scripts/scan_shift.sh slice \
	    --netlist $(SCAN_SLICE_NETLIST) --chains $(SLICE_DIR)/scan_chains.txt \
	    --out $(CHECKS_DIR)/scan_slice

scan-shift-top:
	$(call scan_shift_top,$(SCAN_TOP_NETLIST),$(SCAN_SLICE_NETLIST),$(CHECKS_DIR)/scan_top)

scan-shift: scan-shift-slice scan-shift-top

# The top's placement writes a DEF alone, so its netlist is written here
# first, and the slices run from their placed netlist
scan-shift-top-placed:
	@mkdir -p $(CHECKS_DIR)/scan_top_placed
	NETLIST_DEF=$(TOP_DIR)/4_place.def \
	NETLIST_SLICE_LEF=$(or $(wildcard $(TOP_SLICE_LEF)),$(SLICE_DIR)/abstract/rbl_slice.lef) \
	NETLIST_OUT=$(CHECKS_DIR)/scan_top_placed/top_place.v \
	    $(call run_layout,tests/scan_shift/netlist_from_def.tcl,$(CHECKS_DIR)/scan_top_placed/netlist.log)
	$(call scan_shift_top,$(CHECKS_DIR)/scan_top_placed/top_place.v,$(SLICE_DIR)/4_place.v,$(CHECKS_DIR)/scan_top_placed)
