# ------------------------------------------------------------------
# checks.mk: region-off and scan shift simulations
# ------------------------------------------------------------------

include tools/sim.mk

CHECKS_DIR         ?= $(BUILD)/own-sims
SCAN_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
SCAN_TOP_NETLIST   ?= $(TOP_DIR)/final.v
REGION_OFF_SEEDS   ?= 1 2 3
REVIEW_SLICE_INPUTS_SEEDS ?= 1 2 3
REGION_OFF_RTL     ?= rtl

# The routed top, its database (ODB or DEF) and the slice netlist
REGION_OFF_NETLIST       ?= $(TOP_DIR)/final.v
REGION_OFF_DATABASE      ?= $(TOP_DIR)/final.odb
REGION_OFF_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
REGION_OFF_SLICE_LEF     ?= $(TOP_SLICE_LEF)
REGION_OFF_NETLIST_SEEDS ?= 1 2 3
REGION_OFF_NETLIST_DIR   ?= $(CHECKS_DIR)/region_off_netlist

.PHONY: review-slice-inputs region-off region-off-netlist region-off-netlist-faults scan-shift scan-shift-slice scan-shift-top scan-shift-top-placed

# ------------------------------------------------------------------
# Review cases that drive the slices' move inputs
# ------------------------------------------------------------------

review-slice-inputs:
	SIM_COMMAND='$(SIM_RTL_COMMAND)' scripts/review_slice_inputs.sh --seeds '$(REVIEW_SLICE_INPUTS_SEEDS)' \
	    --out $(CHECKS_DIR)/review_slice_inputs

# ------------------------------------------------------------------
# Four-state runs with the region unpowered and powered
# ------------------------------------------------------------------

region-off:
	SIM_COMMAND='$(SIM_RTL_COMMAND)' scripts/region_off.sh --rtl $(REGION_OFF_RTL) --seeds '$(REGION_OFF_SEEDS)' \
	    --out $(CHECKS_DIR)/region_off

# The cells on VDD_RB are read from the database first, and the old
# list is removed so that a failed read leaves none behind
region-off-netlist:
	@test -s $(REGION_OFF_DATABASE) || { echo "REGION-OFF-NETLIST FAIL: missing database $(REGION_OFF_DATABASE)"; exit 1; }
	@mkdir -p $(REGION_OFF_NETLIST_DIR)
	@rm -f $(REGION_OFF_NETLIST_DIR)/region_cells.txt
	REGION_DATABASE=$(REGION_OFF_DATABASE) REGION_SUPPLY=VDD_RB REGION_SLICE_LEF=$(REGION_OFF_SLICE_LEF) \
	REGION_CELLS=$(REGION_OFF_NETLIST_DIR)/region_cells.txt \
	    $(call run_layout,tests/region_off_netlist/region_cells.tcl,$(REGION_OFF_NETLIST_DIR)/region_cells.log)
	@grep '^region_cells:' $(REGION_OFF_NETLIST_DIR)/region_cells.log
	SIM_COMMAND='$(SIM_GATE_COMMAND)' scripts/region_off_netlist.sh \
	    --netlist $(REGION_OFF_NETLIST) --slice-netlist $(REGION_OFF_SLICE_NETLIST) \
	    --database $(REGION_OFF_DATABASE) --cells $(REGION_OFF_NETLIST_DIR)/region_cells.txt \
	    --seeds '$(REGION_OFF_NETLIST_SEEDS)' --out $(REGION_OFF_NETLIST_DIR)

# Two bad inputs that the check must fail on: a netlist with a clamp
# gate bypassed, and a database with the gate's first load on VDD_RB
REGION_OFF_FAULT_DIR ?= $(BUILD)/faults/region_off_netlist

region-off-netlist-faults:
	@mkdir -p $(REGION_OFF_FAULT_DIR)
	python3 tests/region_off_netlist/bypass_clamp.py --netlist $(REGION_OFF_NETLIST) \
	    --out $(REGION_OFF_FAULT_DIR)/bypass_clamp.v
	FAULT_DATABASE=$(REGION_OFF_DATABASE) FAULT_OUT=$(REGION_OFF_FAULT_DIR)/buffer_on_region.odb \
	    $(call run_layout,tests/region_off_netlist/buffer_on_region.tcl,$(REGION_OFF_FAULT_DIR)/buffer_on_region.log)
	@grep '^buffer_on_region:' $(REGION_OFF_FAULT_DIR)/buffer_on_region.log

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
