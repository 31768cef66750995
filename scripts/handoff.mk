# ------------------------------------------------------------------
# handoff.mk: hand-off views, their read-back and the netlist BIST
# ------------------------------------------------------------------

# Everything is taken from layouts and sign-off outputs as they stand,
# and nothing is rebuilt from here. The source folders can be pointed
# at another build, such as a release's.
HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_SLICE_DIR ?= $(SLICE_DIR)
HANDOFF_TOP_DIR   ?= $(TOP_DIR)
HANDOFF_SIGNOFF   ?= $(BUILD)/signoff
HANDOFF_SIGNOFF_SLICE ?= $(HANDOFF_SIGNOFF)/slice
HANDOFF_SIGNOFF_TOP   ?= $(HANDOFF_SIGNOFF)/top
HANDOFF_MAPS      ?= build/slice=$(HANDOFF_SLICE_DIR) build/top=$(HANDOFF_TOP_DIR) constraints=constraints
HANDOFF_OWN       ?= $(BUILD)/own-signoff
HANDOFF_LOGS      := $(HANDOFF_DIR)/.logs
HANDOFF_THREADS   ?= 2
HANDOFF_PYTHON    ?= $(or $(PYTHON_EXE),python3)
HANDOFF_STA       ?= sta

HANDOFF_MODES := func_on func_off shift
handoff_sdcs   = $(if $(filter shift,$(1)),constraints/top_shift.sdc,constraints/top_$(1).sdc constraints/top.sdc)

.PHONY: handoff handoff-files handoff-lef handoff-sdc handoff-upf handoff-ir handoff-readback \
        handoff-readback-upf bist-netlist bist-netlist-fault

# ------------------------------------------------------------------
# Hand-off folder
# ------------------------------------------------------------------

handoff: handoff-files handoff-lef handoff-sdc handoff-upf handoff-ir
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py manifest --folder $(HANDOFF_DIR) \
	    --verdicts .verdicts $(foreach listing,.sources .sources_lef .sources_sdc .sources_upf .sources_ir,--sources $(listing))
	@echo "hand-off: $(HANDOFF_DIR) complete; read it back with make handoff-readback"

# The layouts must be the ones that sign-off read, so the copies are
# compared with the inputs of each level's report before anything is
# written
handoff-files:
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py verify --out $(HANDOFF_DIR)/.verdicts \
	    --report slice=$(HANDOFF_SIGNOFF_SLICE)/report.json --report top=$(HANDOFF_SIGNOFF_TOP)/report.json \
	    $(addprefix --map ,$(HANDOFF_MAPS))
	HANDOFF_SLICE_DIR=$(HANDOFF_SLICE_DIR) HANDOFF_TOP_DIR=$(HANDOFF_TOP_DIR) \
	HANDOFF_SIGNOFF_SLICE=$(HANDOFF_SIGNOFF_SLICE) HANDOFF_SIGNOFF_TOP=$(HANDOFF_SIGNOFF_TOP) \
	    scripts/handoff_files.sh $(HANDOFF_DIR)

# ------------------------------------------------------------------
# Top abstract
# ------------------------------------------------------------------

handoff-lef: handoff-files
	@test -s $(HANDOFF_TOP_DIR)/views/tisza_rbl.lef \
	    || { echo "FAIL hand-off: $(HANDOFF_TOP_DIR)/views/tisza_rbl.lef is missing; run make top-views"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/lef
	cp $(HANDOFF_TOP_DIR)/views/tisza_rbl.lef $(HANDOFF_DIR)/lef/tisza_rbl.lef
	@printf 'lef/tisza_rbl.lef\tflow/top/views.tcl on %s with the chip bands open\n' \
	    $(HANDOFF_TOP_DIR)/final.odb > $(HANDOFF_DIR)/.sources_lef

# ------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------

# Each mode's files are resolved by the timer on the routed top, so the
# chip reads them without the sign-off command's SDC procedures
define handoff_sdc_mode
	HANDOFF_MODE=$(1) HANDOFF_SDC="$(call handoff_sdcs,$(1))" HANDOFF_TOP_NETLIST=$(HANDOFF_TOP_DIR)/final.v \
	HANDOFF_SLICE_LIB=$(HANDOFF_TOP_DIR)/slice/rbl_slice.lib HANDOFF_TOP_SPEF=$(HANDOFF_SIGNOFF_TOP)/parasitics/SS.spef \
	HANDOFF_SDC_OUT=$(HANDOFF_DIR)/sdc/tisza_rbl_$(1).sdc \
	    $(HANDOFF_STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
	    > $(HANDOFF_LOGS)/sdc_$(1).log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(HANDOFF_LOGS)/sdc_$(1).log || tail -5 $(HANDOFF_LOGS)/sdc_$(1).log; exit 1; }
	@grep '^hand-off SDC' $(HANDOFF_LOGS)/sdc_$(1).log
	@printf 'sdc/tisza_rbl_$(1).sdc\tscripts/handoff_sdc.tcl from $(call handoff_sdcs,$(1)) at SS\n' \
	    >> $(HANDOFF_DIR)/.sources_sdc

endef

handoff-sdc: handoff-files
	@: > $(HANDOFF_DIR)/.sources_sdc
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_mode,$(mode)))

# ------------------------------------------------------------------
# Power intent
# ------------------------------------------------------------------

# The routed netlist is flat, so the region's domain lists the cells
# that the database powers from VDD_RB in place of u_region
HANDOFF_REGION_CELLS := $(HANDOFF_LOGS)/region_cells.txt

handoff-upf: handoff-files
	@rm -f $(HANDOFF_REGION_CELLS)
	REGION_DATABASE=$(HANDOFF_TOP_DIR)/final.odb REGION_SUPPLY=VDD_RB REGION_SLICE_LEF=$(HANDOFF_TOP_DIR)/slice/rbl_slice.lef \
	REGION_CELLS=$(HANDOFF_REGION_CELLS) \
	    $(call run_layout,tests/region_off_netlist/region_cells.tcl,$(HANDOFF_LOGS)/region_cells.log)
	@mkdir -p $(HANDOFF_DIR)/upf
	$(HANDOFF_PYTHON) scripts/handoff_upf.py --upf upf/tisza_rbl.upf --cells $(HANDOFF_REGION_CELLS) \
	    --database $(HANDOFF_TOP_DIR)/final.odb --out $(HANDOFF_DIR)/upf/tisza_rbl.upf
	@printf 'upf/tisza_rbl.upf\tscripts/handoff_upf.py from upf/tisza_rbl.upf and the VDD_RB cells of %s\n' \
	    $(HANDOFF_TOP_DIR)/final.odb > $(HANDOFF_DIR)/.sources_upf

# ------------------------------------------------------------------
# IR results
# ------------------------------------------------------------------

# Sign-off's analyses of each level with the region on, and the own
# region-off analysis of the top, at the peak workload
HANDOFF_IR_CASES := \
    slice_VDD:slice:$(HANDOFF_SIGNOFF_SLICE)/ir/VDD.log:$(HANDOFF_SIGNOFF_SLICE)/ir/VDD.voltage.csv \
    slice_VSS:slice:$(HANDOFF_SIGNOFF_SLICE)/ir/VSS.log:$(HANDOFF_SIGNOFF_SLICE)/ir/VSS.voltage.csv \
    top_VDD:top:$(HANDOFF_SIGNOFF_TOP)/ir/VDD.log:$(HANDOFF_SIGNOFF_TOP)/ir/VDD.voltage.csv \
    top_VSS:top:$(HANDOFF_SIGNOFF_TOP)/ir/VSS.log:$(HANDOFF_SIGNOFF_TOP)/ir/VSS.voltage.csv \
    top_VDD_RB:top:$(HANDOFF_SIGNOFF_TOP)/ir/VDD_RB.log:$(HANDOFF_SIGNOFF_TOP)/ir/VDD_RB.voltage.csv \
    top_VDD_region_off:top:$(HANDOFF_OWN)/ir/ir.log:$(HANDOFF_OWN)/ir/VDD_region_off.csv

handoff-ir: handoff-files
	$(HANDOFF_PYTHON) scripts/handoff_ir.py --die slice:177.12:118.8 --die top:764:307 --budget-pct 3.0 \
	    --out $(HANDOFF_DIR)/ir $(addprefix --case ,$(HANDOFF_IR_CASES)) > $(HANDOFF_LOGS)/ir.log 2>&1 \
	    || { cat $(HANDOFF_LOGS)/ir.log; exit 1; }
	@sed -n '/^Slice plus top/,/^$$/p' $(HANDOFF_LOGS)/ir.log
	@cd $(HANDOFF_DIR) && for file in ir/*; do \
	    printf '%s\tscripts/handoff_ir.py from sign-off IR of both levels and the own region-off IR\n' $$file; \
	done > .sources_ir

# ------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------

# Each view read once as the chip team would: the netlist with the
# slice view, SPEF and an SDC, each top Liberty view linked into a chip,
# the LEF and GDS in KLayout, and the UPF's object names in the netlist
# The band pattern is the floorplan's, read from the top's settings
top_setting       = $(shell awk '$$1 == "set" && $$2 == "$(1)" {print $$3}' flow/top/settings.tcl)
HANDOFF_M7_BANDS ?= $(call top_setting,m7_period):$(call top_setting,m7_reserved):$(call top_setting,m7_reserved_at)

handoff-readback:
	@test -s $(HANDOFF_DIR)/MANIFEST || { echo "FAIL read-back: no hand-off in $(HANDOFF_DIR); run make handoff"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/.readback
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	    READBACK_VIEW=netlist READBACK_CORNER=SS READBACK_TOP_NETLIST=$(HANDOFF_DIR)/netlist/tisza_rbl.v \
	    READBACK_SLICE_LIB=$(HANDOFF_DIR)/lib/rbl_slice.lib READBACK_SPEF=$(HANDOFF_DIR)/spef/tisza_rbl_SS.spef \
	    READBACK_SDC=$(HANDOFF_DIR)/sdc/tisza_rbl_$$mode.sdc \
	        $(HANDOFF_STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_readback.tcl \
	        > $(HANDOFF_DIR)/.readback/netlist_$$mode.log 2>&1; \
	    grep -E '^READBACK' $(HANDOFF_DIR)/.readback/netlist_$$mode.log | sed "s/netlist SS/netlist SS $$mode/" \
	        || { tail -3 $(HANDOFF_DIR)/.readback/netlist_$$mode.log; status=1; }; \
	    grep -q '^READBACK netlist' $(HANDOFF_DIR)/.readback/netlist_$$mode.log || status=1; \
	done; \
	for view in tisza_rbl tisza_rbl_tt tisza_rbl_ff; do \
	    READBACK_VIEW=$(HANDOFF_DIR)/lib/$$view.lib READBACK_TOP_NETLIST=$(HANDOFF_DIR)/netlist/tisza_rbl.v \
	    READBACK_OUT=$(HANDOFF_DIR)/.readback \
	        $(HANDOFF_STA) -no_init -no_splash -exit scripts/handoff_readback.tcl \
	        > $(HANDOFF_DIR)/.readback/$$view.log 2>&1; \
	    grep -E '^READBACK' $(HANDOFF_DIR)/.readback/$$view.log || { tail -3 $(HANDOFF_DIR)/.readback/$$view.log; status=1; }; \
	    grep -q "^READBACK $$view.lib" $(HANDOFF_DIR)/.readback/$$view.log || status=1; \
	done; \
	$(HANDOFF_PYTHON) scripts/handoff_readback.py --lef $(HANDOFF_DIR)/lef/tisza_rbl.lef \
	    --gds $(HANDOFF_DIR)/gds/tisza_rbl.gds --size 764:307 --m7-bands $(HANDOFF_M7_BANDS) || status=1; \
	$(MAKE) --no-print-directory handoff-readback-upf || status=1; \
	exit $$status

# Every object that the UPF names must be one of the netlist beside it.
# The inputs can be pointed at another netlist, such as a synthesized one.
READBACK_UPF         ?= $(HANDOFF_DIR)/upf/tisza_rbl.upf
READBACK_UPF_NETLIST ?= $(HANDOFF_DIR)/netlist/tisza_rbl.v
READBACK_UPF_LIB     ?= $(HANDOFF_DIR)/lib/rbl_slice.lib
READBACK_UPF_LOG     ?= $(HANDOFF_DIR)/.readback/upf.log

handoff-readback-upf:
	@mkdir -p $(dir $(READBACK_UPF_LOG))
	@READBACK_VIEW=upf READBACK_CORNER=SS READBACK_UPF=$(READBACK_UPF) READBACK_TOP_NETLIST=$(READBACK_UPF_NETLIST) \
	READBACK_SLICE_LIB=$(READBACK_UPF_LIB) \
	    $(HANDOFF_STA) -no_init -no_splash -exit scripts/handoff_readback.tcl > $(READBACK_UPF_LOG) 2>&1; \
	grep -E '^(READBACK|unresolved)' $(READBACK_UPF_LOG) || { tail -3 $(READBACK_UPF_LOG); exit 1; }; \
	grep -q '^READBACK upf:' $(READBACK_UPF_LOG)

# ------------------------------------------------------------------
# Memory BIST on the final netlists
# ------------------------------------------------------------------

# Sign-off's gate-level runs of the top keep the slices on their RTL,
# so the BIST case is run here with the routed slice in all eight
# instances of the routed top
BIST_TOP_NETLIST   ?= $(TOP_DIR)/final.v
BIST_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
BIST_SEEDS         ?= 1 2 3

# BIST_SOURCES holds the bench and the SRAM models (a patched copy for a
# later patch's tests). BIST_FAULT plants one fault through the models'
# plusargs, for example '+sram_fault=stuck1
# +sram_fault_at=u_slice2.u_counter_banks.g_bank[1] +sram_fault_word=9
# +sram_fault_bit=3', and the run must then fail.
BIST_SOURCES       ?= .
BIST_FAULT         ?=
# The bist entry as the design descriptions run it: the clean march, then
# one planted fault a slice from the list, each read at its own macro
BIST_PLUSARGS      ?= +bist_faults +sram_fault_list=$(BIST_SOURCES)/tb/sram_faults.txt
BIST_OUT           ?= $(BUILD)/own-sims/bist_netlist

# The bist run with one fault planted from time 0 must fail, and at the
# slice that holds it. It runs without +bist_faults, which would hold the
# fault back until the fault part arms it.
BIST_PLANTED       ?= +sram_fault=stuck1 +sram_fault_at=u_slice2.u_counter_banks.g_bank[1] \
                      +sram_fault_word=9 +sram_fault_bit=3
BIST_PLANTED_SLICE ?= 2

bist-netlist:
	SIM_COMMAND='$(SIM_GATE_COMMAND)' scripts/handoff_bist.sh --top-netlist $(BIST_TOP_NETLIST) \
	    --slice-netlist $(BIST_SLICE_NETLIST) --seeds '$(BIST_SEEDS)' --sources $(BIST_SOURCES) \
	    --plusargs '$(BIST_PLUSARGS)' --fault '$(BIST_FAULT)' --out $(BIST_OUT)

bist-netlist-fault:
	@mkdir -p $(BIST_OUT)_fault
	@if $(MAKE) --no-print-directory bist-netlist BIST_FAULT='$(BIST_PLANTED)' BIST_PLUSARGS= BIST_SEEDS=1 \
	        BIST_OUT=$(BIST_OUT)_fault > $(BIST_OUT)_fault/make.log 2>&1; then \
	    echo "BIST-NETLIST-FAULT FAIL: the run passed with $(BIST_PLANTED)"; exit 1; \
	elif grep -q 'slice $(BIST_PLANTED_SLICE): bist reads' $(BIST_OUT)_fault/bist_seed1.log; then \
	    grep -m1 'slice $(BIST_PLANTED_SLICE): bist reads' $(BIST_OUT)_fault/bist_seed1.log; \
	    echo "BIST-NETLIST-FAULT PASS: the planted fault fails the run at slice $(BIST_PLANTED_SLICE)"; \
	else \
	    tail -5 $(BIST_OUT)_fault/make.log; \
	    echo "BIST-NETLIST-FAULT FAIL: the run failed, but not at slice $(BIST_PLANTED_SLICE)"; exit 1; \
	fi
