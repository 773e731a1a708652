#------------------------------------------------------------------------------
# eco.mk
# Equivalence and simulations of the ECO revision
#------------------------------------------------------------------------------

ECO_EQUIV_DIR       := $(ECO_DIR)/equiv
ECO_STAGES_NETLIST  := $(ECO_EQUIV_DIR)/stages/synth.v
ECO_FUNCTIONAL      := $(ECO_ROUTE_DIR)/partition_engine_functional.v
ECO_STITCH_REPORT   := $(ECO_BASE_DIR)/cts/cts.log
ECO_SCAN_DIR        := $(ECO_DIR)/scan-sim
ECO_SCAN_FAULT      := $(ECO_DIR)/scan-sim-fault
ECO_XCHECK_DIR      := $(ECO_DIR)/xcheck
ECO_XCHECK_FAULT    := $(ECO_DIR)/xcheck-fault

.PHONY: eco-equiv eco-scan-sim eco-scan-sim-fault eco-xcheck eco-xcheck-fault

# The frozen RTL is synthesized again with stages, and must give the base's
# netlist byte for byte, so that the proof below is against the RTL that the
# base was built from.
$(ECO_STAGES_NETLIST): $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/equiv_stages.tcl $(GRADE_FILES)
	@rm -rf $(ECO_EQUIV_DIR)/stages
	@mkdir -p $(ECO_EQUIV_DIR)/stages
	@printf '%s\n' $(RTL_FILES) > $(ECO_EQUIV_DIR)/files.f
	STAGES_DIR=$(ECO_EQUIV_DIR)/stages/stages SYNTH_OUTPUT_DIR=$(ECO_EQUIV_DIR)/stages \
	    SYNTH_FILE_LIST=$(ECO_EQUIV_DIR)/files.f \
	    $(call synth_script,tools/equiv_stages.tcl) > $(ECO_EQUIV_DIR)/stages/synth.log 2>&1 \
	    || { tail -n 20 $(ECO_EQUIV_DIR)/stages/synth.log; rm -f $@; exit 1; }
	@cmp -s $@ $(ECO_BASE_DIR)/synth/synth.v || { \
	    echo "the frozen RTL gave another netlist than $(ECO_BASE_DIR)/synth/synth.v"; rm -f $@; exit 1; }

# The ECO netlist is compared in function, with scan_en and test_mode at 0
# and scan_out taken off both sides, as the placed base is.
eco-equiv: $(ECO_DB) $(ECO_STAGES_NETLIST) tools/equiv.tcl
	BUILD_DIR=$(ECO_DIR) EQUIV_FILE_LIST=$(ECO_EQUIV_DIR)/files.f \
	    EQUIV_STAGES=$(ECO_EQUIV_DIR)/stages/stages tclsh tools/equiv.tcl eco $(ECO_FUNCTIONAL) scan

# ---- Simulations ------------------------------------------------------------

# The ECO does not restitch, so its chains are those of the base's clock-tree
# stage.
eco-scan-sim: $(ECO_VIEWS)
	$(call scan_shift,$(ECO_VIEWS),$(ECO_STITCH_REPORT),$(ECO_SCAN_DIR))

eco-scan-sim-fault: $(ECO_DB)
	$(call scan_shift_fault,$(ECO_DB),route,$(ECO_STITCH_REPORT),$(ECO_SCAN_FAULT))

eco-xcheck: $(ECO_VIEWS) scripts/xcheck_tb.sv
	$(call xcheck_netlist,$(ECO_VIEWS),$(ECO_XCHECK_DIR))

eco-xcheck-fault: $(ECO_VIEWS) scripts/xcheck_tb.sv tests/cases/netlist_unreset.sed
	$(call xcheck_netlist_fault,$(ECO_VIEWS),$(ECO_XCHECK_FAULT))
