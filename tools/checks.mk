#------------------------------------------------------------------------------
# checks.mk
# Equivalence, scan shift, reset and cell checks, and CI
#------------------------------------------------------------------------------

SIM_TOOL            ?= poppy

SIGNOFF_CONFIG      := signoff/partition_engine.toml
EQUIV_DIR           := $(BUILD_DIR)/equiv
NETLIST_DIR         := $(BUILD_DIR)/netlist
SCAN_DIR            := $(BUILD_DIR)/scan-sim
SCAN_FAULT_DIR      := $(BUILD_DIR)/scan-sim-fault
XCHECK_DIR          := $(BUILD_DIR)/xcheck
XCHECK_FAULT_DIR    := $(BUILD_DIR)/xcheck-fault
SCAN_FINAL_DIR      := $(BUILD_DIR)/scan-sim-final
SCAN_FINAL_FAULT    := $(BUILD_DIR)/scan-sim-final-fault
XCHECK_FINAL_DIR    := $(BUILD_DIR)/xcheck-final
XCHECK_FINAL_FAULT  := $(BUILD_DIR)/xcheck-final-fault
STITCH_REPORT       := $(PLACE_DIR)/place.log
RESTITCH_REPORT     := $(CTS_DIR)/cts.log

PLACE_NETLIST       := $(NETLIST_DIR)/place.v
FUNCTIONAL_NETLIST  := $(NETLIST_DIR)/place_functional.v
STAGES_NETLIST      := $(EQUIV_DIR)/stages/synth.v

.PHONY: equiv equiv-place scan-sim scan-sim-fault xcheck xcheck-fault cells \
        scan-sim-final scan-sim-final-fault xcheck-final xcheck-final-fault \
        model-tests signoff-function signoff-function-a1 ci

# ---- Placed netlist ---------------------------------------------------------

$(PLACE_NETLIST) $(FUNCTIONAL_NETLIST) &: $(PLACE_DB) scripts/write_netlist.tcl flow/settings/route.tcl
	@mkdir -p $(NETLIST_DIR)
	NETLIST_DB=$(PLACE_DB) NETLIST_DIR=$(NETLIST_DIR) \
	    $(call run_layout,scripts/write_netlist.tcl,$(NETLIST_DIR)/write.log)

# ---- Equivalence ------------------------------------------------------------

# The flow's synthesis keeps no stages, which eqcheck needs on this design, so
# a second run writes them and must give the same netlist byte for byte.
$(STAGES_NETLIST): $(NETLIST) tools/equiv_stages.tcl $(GRADE_FILES)
	@rm -rf $(EQUIV_DIR)/stages
	@mkdir -p $(EQUIV_DIR)/stages
	STAGES_DIR=$(EQUIV_DIR)/stages/stages SYNTH_OUTPUT_DIR=$(EQUIV_DIR)/stages \
	    SYNTH_FILE_LIST=$(SYNTH_DIR)/files.f \
	    $(call synth_script,tools/equiv_stages.tcl) > $(EQUIV_DIR)/stages/synth.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/stages/synth.log; rm -f $@; exit 1; }
	@cmp -s $@ $(NETLIST) || { echo "the run with stages gave another netlist than $(NETLIST)"; \
	    rm -f $@; exit 1; }

equiv_run = EQUIV_FILE_LIST=$(SYNTH_DIR)/files.f EQUIV_STAGES=$(EQUIV_DIR)/stages/stages \
    tclsh tools/equiv.tcl

equiv: $(NETLIST) $(STAGES_NETLIST) tools/equiv.tcl
	$(equiv_run) synth $(NETLIST)

# The placed design is compared in function, with scan_en and test_mode at 0
# and scan_out taken off both sides.
equiv-place: $(FUNCTIONAL_NETLIST) $(STAGES_NETLIST) tools/equiv.tcl
	$(equiv_run) place $(FUNCTIONAL_NETLIST) scan

# ---- Scan shift -------------------------------------------------------------

# $(call scan_shift,NETLIST,STITCH_REPORT,FOLDER)
scan_shift = python3 scripts/scan_sim.py --netlist $(1) --stitch-report $(2) --work $(3) --threads $(THREADS)

# $(call scan_shift_fault,DB,NAME,STITCH_REPORT,FOLDER)
# The simulation must fail a netlist of the database whose chains cross at
# two flops.
define scan_shift_fault
	@rm -rf $(4)
	@mkdir -p $(4)
	NETLIST_DB=$(1) NETLIST_DIR=$(4) NETLIST_NAME=$(2) NETLIST_DAMAGE=tests/cases/scan_chain_damage.tcl \
	    $(call run_layout,scripts/write_netlist.tcl,$(4)/write.log)
	@grep '^scan damage' $(4)/write.log
	@if $(call scan_shift,$(4)/$(2).v,$(3),$(4)/sim) > $(4)/scan_sim.log 2>&1; then \
	    echo "the scan shift passed a netlist with two chain bits swapped"; exit 1; fi
	@grep -q '^chain [0-9]*: expected' $(4)/scan_sim.log \
	    || { tail -n 20 $(4)/scan_sim.log; echo "the scan shift did not run"; exit 1; }
	@grep '^chain [0-9]*: expected' $(4)/scan_sim.log
	@echo "the scan shift failed the damaged netlist as expected"
endef

scan-sim: $(PLACE_NETLIST)
	$(call scan_shift,$(PLACE_NETLIST),$(STITCH_REPORT),$(SCAN_DIR))

scan-sim-fault: $(PLACE_DB)
	$(call scan_shift_fault,$(PLACE_DB),place,$(STITCH_REPORT),$(SCAN_FAULT_DIR))

# The clock-tree stage cuts the chains again, and its report gives their
# lengths: where the placement left flops out of its chains, the cut can
# lengthen chains by one.
scan-sim-final: $(VIEWS)
	$(call scan_shift,$(VIEWS),$(RESTITCH_REPORT),$(SCAN_FINAL_DIR))

scan-sim-final-fault: $(ROUTE_DB)
	$(call scan_shift_fault,$(ROUTE_DB),route,$(RESTITCH_REPORT),$(SCAN_FINAL_FAULT))

# ---- Reset from power-up ----------------------------------------------------

KIT_DIR             := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS         := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["macros"]))' 2>/dev/null)
KIT_MODELS          := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/verilog/$(macro).v) \
                       $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                       $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                       $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                       $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(call run_xcheck,FOLDER,SOURCES,OPTIONS)
run_xcheck = mkdir -p $(1) \
    && printf '%s\n' $(2) $(KIT_MODELS) scripts/xcheck_tb.sv > $(1)/files.f \
    && $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) $(3) -f $(1)/files.f --top xcheck_tb --seed 1 \
       > $(1)/sim.log 2>&1

# A netlist runs on the kit's cell models with their specify blocks off, so
# that the result depends on the logic alone, not on delays or timing checks.
netlist_options = -nospecify

no_macros = $(if $(SRAM_MACROS),,$(error $(DESIGN) names no SRAM macros))

xcheck: $(RTL_FILES) scripts/xcheck_tb.sv
	$(no_macros)
	$(call run_xcheck,$(XCHECK_DIR),$(RTL_FILES)) || { tail -n 20 $(XCHECK_DIR)/sim.log; exit 1; }
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log || { tail -n 20 $(XCHECK_DIR)/sim.log; exit 1; }
	@grep '^XCHECK' $(XCHECK_DIR)/sim.log

# The simulation must fail a copy of the RTL in which dec_valid has no reset.
xcheck-fault: $(RTL_FILES) scripts/xcheck_tb.sv tests/cases/xcheck_unreset.patch
	$(no_macros)
	@rm -rf $(XCHECK_FAULT_DIR)
	@mkdir -p $(XCHECK_FAULT_DIR)/copy
	@cp --parents $(RTL_FILES) $(XCHECK_FAULT_DIR)/copy
	patch -p1 --forward --no-backup-if-mismatch -d $(XCHECK_FAULT_DIR)/copy < tests/cases/xcheck_unreset.patch
	@if $(call run_xcheck,$(XCHECK_FAULT_DIR),$(addprefix $(XCHECK_FAULT_DIR)/copy/,$(RTL_FILES))); then \
	    echo "the reset check passed RTL with dec_valid unreset"; exit 1; fi
	@grep -q 'dec_valid=[xz]' $(XCHECK_FAULT_DIR)/sim.log \
	    || { tail -n 20 $(XCHECK_FAULT_DIR)/sim.log; echo "the reset check failed, but not on dec_valid"; exit 1; }
	@grep -m 3 'dec_valid=[xz]' $(XCHECK_FAULT_DIR)/sim.log
	@grep '^XCHECK' $(XCHECK_FAULT_DIR)/sim.log
	@echo "the reset check failed the unreset copy as expected"

# $(call xcheck_netlist,NETLIST,FOLDER)
define xcheck_netlist
	$(no_macros)
	@rm -rf $(2)
	$(call run_xcheck,$(2),$(1),$(netlist_options)) || { tail -n 20 $(2)/sim.log; exit 1; }
	@grep -q '^XCHECK PASS' $(2)/sim.log || { tail -n 20 $(2)/sim.log; exit 1; }
	@grep '^XCHECK' $(2)/sim.log
endef

# $(call xcheck_netlist_fault,NETLIST,FOLDER)
# The simulation must fail a copy of the netlist in which the dec_valid
# register has its reset tied off.
define xcheck_netlist_fault
	$(no_macros)
	@rm -rf $(2)
	@mkdir -p $(2)
	sed -f tests/cases/netlist_unreset.sed $(1) > $(2)/partition_engine.v
	@diff $(1) $(2)/partition_engine.v > $(2)/damage.diff; \
	    test "$$(grep -c '^>' $(2)/damage.diff)" = 1 \
	    || { echo "the reset damage changed $$(grep -c '^>' $(2)/damage.diff) lines, not one"; exit 1; }
	@sed -n 's/^> *\(.*\),$$/reset damage: dec_valid register with \1/p' $(2)/damage.diff
	@if $(call run_xcheck,$(2),$(2)/partition_engine.v,$(netlist_options)); then \
	    echo "the reset check passed a netlist with dec_valid unreset"; exit 1; fi
	@grep -q 'dec_valid=[xz]' $(2)/sim.log \
	    || { tail -n 20 $(2)/sim.log; echo "the reset check failed, but not on dec_valid"; exit 1; }
	@grep -m 3 'dec_valid=[xz]' $(2)/sim.log
	@grep '^XCHECK' $(2)/sim.log
	@echo "the reset check failed the unreset netlist as expected"
endef

xcheck-final: $(VIEWS) scripts/xcheck_tb.sv
	$(call xcheck_netlist,$(VIEWS),$(XCHECK_FINAL_DIR))

xcheck-final-fault: $(VIEWS) scripts/xcheck_tb.sv tests/cases/netlist_unreset.sed
	$(call xcheck_netlist_fault,$(VIEWS),$(XCHECK_FINAL_FAULT))

# ---- Cell count -------------------------------------------------------------

cells: $(NETLIST)
	python3 scripts/check_cells.py $(NETLIST)

# ---- CI ---------------------------------------------------------------------

model-tests:
	python3 -m pytest -q tests

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD_DIR)/signoff/function

# The bench of revision A1 on its own RTL
signoff-function-a1:
	signoff run signoff/partition_engine_a1.toml --only lock,design,bench -j $(THREADS) --out $(BUILD_DIR)/signoff/function-a1

CI_STEPS := model-tests signoff-function signoff-function-a1 chain-break chain-break-fault \
            place check-floorplan check-floorplan-fault grade-133-ci \
            equiv equiv-place early scan-sim scan-sim-fault xcheck xcheck-fault cells \
            clock-report clock-report-fault macro-clock macro-clock-fault hold-cells \
            spares spares-fault a1-layers a1-layers-fault a1-spares a1-paths a1-paths-fault \
            mutant-proofs mutant-proofs-fault mutant-probes \
            rtl-c20-check rtl-c20-check-fault c20-function c20-ci

# Every step runs, even after a failure, so that one run shows all that
# fails. A step that can't run or passes its time limit counts as failed.
CI_STEP_LIMIT ?= 2400

ci:
	@mkdir -p $(BUILD_DIR)/ci
	@passed=0; failed=0; : > $(BUILD_DIR)/ci/steps.txt; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    start=$$(date +%s); \
	    if timeout $(CI_STEP_LIMIT) $(MAKE) --no-print-directory $$step; then \
	        verdict=PASS; passed=$$((passed + 1)); \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-4s %6d s  %s\n' $$verdict $$(( $$(date +%s) - start )) $$step >> $(BUILD_DIR)/ci/steps.txt; \
	done; \
	echo "==== summary"; cat $(BUILD_DIR)/ci/steps.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
