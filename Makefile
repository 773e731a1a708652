#------------------------------------------------------------------------------
# Makefile
# Build of partition_engine from RTL to placement
#------------------------------------------------------------------------------

THREADS    ?= 4
BUILD_DIR  ?= build/partition_engine
RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

include tools/flow.mk

export THREADS BUILD_DIR

SYNTH_DIR      := $(BUILD_DIR)/synth
FLOORPLAN_DIR  := $(BUILD_DIR)/floorplan
PLACE_DIR      := $(BUILD_DIR)/place
CHECK_DIR      := $(BUILD_DIR)/check

NETLIST        := $(SYNTH_DIR)/synth.v
FLOORPLAN_DB   := $(FLOORPLAN_DIR)/floorplan.odb
PLACE_DB       := $(PLACE_DIR)/place.odb
PLACE_DEF      := $(PLACE_DIR)/place.def

CONSTRAINTS    := $(wildcard constraints/*.sdc)
COMMON         := flow/settings/common.tcl flow/query.tcl tools/flow.mk

SYNTH_INPUTS      := $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/flow.mk flow/settings/common.tcl
FLOORPLAN_INPUTS  := $(NETLIST) $(COMMON) flow/settings/floorplan.tcl flow/floorplan.tcl \
                     flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS      := $(FLOORPLAN_DB) $(COMMON) $(CONSTRAINTS) flow/settings/place.tcl \
                     flow/place.tcl flow/scan_stitch.tcl

.PHONY: synth floorplan place picture check-floorplan check-floorplan-fault early FORCE

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
picture: $(PLACE_DIR)/place.png

# ---- Content stamps ---------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and the tool versions. It is
# rewritten only when they change, so a stage is redone on a change of
# content, never of a date alone.
define write_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); $(tool_versions); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(if $(RTL_FILES),,$(error no RTL files: design.json lists none and RTL_FILES is empty))
	$(call write_stamp,$(SYNTH_INPUTS))

$(FLOORPLAN_DIR)/inputs.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS))

$(PLACE_DIR)/inputs.sha256: $(PLACE_INPUTS) FORCE
	$(call write_stamp,$(PLACE_INPUTS))

# ---- Stages -----------------------------------------------------------------

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -f $@
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	SYNTH_OUTPUT_DIR=$(SYNTH_DIR) SYNTH_FILE_LIST=$(SYNTH_DIR)/files.f \
	    $(call run_synthesis,$(SYNTH_DIR)/synth.log)
	@cat $(SYNTH_DIR)/results.rpt

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	@rm -f $@
	$(call run_layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)
	@cat $(FLOORPLAN_DIR)/floorplan.rpt

$(PLACE_DB): $(PLACE_DIR)/inputs.sha256
	@rm -f $@
	$(call run_layout,flow/place.tcl,$(PLACE_DIR)/place.log)
	@cat $(PLACE_DIR)/summary.rpt

$(PLACE_DIR)/place.png: $(PLACE_DB)
	PICTURE_DEF=$(PLACE_DEF) PICTURE_FILE=$@ $(call run_view,flow/picture.tcl,$(PLACE_DIR)/picture.log)

# ---- Checks -----------------------------------------------------------------

check-floorplan: $(PLACE_DB)
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(PLACE_DB) $(call run_layout,scripts/check_floorplan.tcl,$(CHECK_DIR)/floorplan.log)
	@grep -E '^(PASS|FAIL)' $(CHECK_DIR)/floorplan.log

# The check must fail a damaged copy of the placed design, on each fault.
check-floorplan-fault: $(PLACE_DB)
	@mkdir -p $(CHECK_DIR)
	@if CHECK_DB=$(PLACE_DB) CHECK_DAMAGE=tests/cases/floorplan_damage.tcl \
	    $(layout_session) scripts/check_floorplan.tcl > $(CHECK_DIR)/fault.log 2>&1; then \
	    echo "the floorplan check passed a damaged design"; exit 1; fi
	@for item in keep-out macro-orientation layers; do \
	    grep -q "^FAIL $$item" $(CHECK_DIR)/fault.log || { echo "no failure of $$item"; exit 1; }; done
	@grep '^FAIL' $(CHECK_DIR)/fault.log
	@echo "the floorplan check failed the damaged design as expected"

early: $(PLACE_DB)
	signoff run signoff/partition_engine.toml --early $(PLACE_DEF)
