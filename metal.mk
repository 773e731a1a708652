#------------------------------------------------------------------------------
# metal.mk
# Metal-only revision A1 of the base and of the ECO revision
#------------------------------------------------------------------------------

# A1 is a script on each revision's routed A0 database, which uses placed
# spares only. The A0 files are hashed into the stamps but are no
# prerequisites, so that no A1 target rebuilds an A0 layout.
A1_DIR           ?= $(BUILD_DIR)/a1
ECO_A1_DIR       ?= $(ECO_DIR)/a1
A1_BUILD_DIR     ?= build/partition_engine_a1
A1_NETLIST       := $(A1_BUILD_DIR)/synth/synth.v

METAL_MASKS      := Metal1,Via1,Metal2,Via2,Metal3
METAL_INPUTS     := metal/a1.tcl metal/settings.tcl $(COMMON) flow/settings/place.tcl \
                    flow/settings/route.tcl flow/corners.tcl
METAL_VIEWS_IN   := $(COMMON) $(CONSTRAINTS) flow/final.tcl flow/extract.tcl
METAL_GDS_IN     := flow/settings/common.tcl flow/stream.tcl flow/merge_gds.py

.PHONY: a1 a1-views a1-gds a1-synth a1-layers a1-layers-fault a1-spares a1-paths a1-paths-fault \
        a1-clock-report eco-a1-clock-report \
        eco-a1 eco-a1-views eco-a1-gds eco-a1-layers eco-a1-spares eco-a1-paths a1-all \
        a1-signoff eco-a1-signoff

# $(call metal_stage,OUT_DIR,BASE_DB,SDC)
metal_stage = METAL_DIR=$(1) METAL_BASE_DB=$(2) METAL_SDC=$(3) \
    $(call run_layout,metal/a1.tcl,$(1)/route/a1.log); cat $(1)/route/summary.rpt

# ---- Resynthesised A1 RTL -----------------------------------------------------

# The A1 RTL is synthesised on its own, as the reference of the equivalence
# proof of both A1 layouts.
a1-synth:
	$(MAKE) --no-print-directory synth DESIGN=design_a1.json BUILD_DIR=$(A1_BUILD_DIR)

# ---- Base revision ----------------------------------------------------------

A1_DB        := $(A1_DIR)/route/route.odb
A1_VIEWS     := $(A1_DIR)/views/partition_engine.v
A1_MODELS    := $(foreach corner,slow typical fast,$(A1_DIR)/views/partition_engine_$(corner).lib)
A1_TIMING    := $(foreach mode,func shift,$(A1_DIR)/views/timing_$(mode)/summary.rpt)
A1_FINAL_DEF := $(A1_DIR)/final/final.def
A1_FINAL_DB  := $(A1_DIR)/final/final.odb
A1_GDS       := $(A1_DIR)/final/final.gds

a1: $(A1_DB)
a1-views: $(A1_VIEWS) $(A1_MODELS) $(A1_TIMING)
a1-gds: $(A1_GDS)

$(A1_DIR)/route/inputs.sha256: $(METAL_INPUTS) FORCE
	@test -f $(ROUTE_DB) || { echo "the routed A0 base has no $(ROUTE_DB): make the base first"; exit 1; }
	$(call write_stamp,$(METAL_INPUTS) $(ROUTE_DB))

$(A1_DB): $(A1_DIR)/route/inputs.sha256
	@rm -f $@
	$(call metal_stage,$(A1_DIR),$(ROUTE_DB),constraints/func.sdc)

$(A1_DIR)/views/inputs.sha256: $(A1_DB) $(METAL_VIEWS_IN) FORCE
	$(call write_stamp,$(A1_DB) $(METAL_VIEWS_IN))

$(A1_VIEWS): $(A1_DIR)/views/inputs.sha256
	@rm -f $@
	BUILD_DIR=$(A1_DIR) $(call run_layout,flow/final.tcl,$(A1_DIR)/views/final.log)

$(A1_FINAL_DEF) $(A1_FINAL_DB): $(A1_VIEWS)
	@test -f $@

$(A1_DIR)/views/partition_engine_%.lib: $(A1_VIEWS) flow/model.tcl
	@rm -f $@
	MODEL_CORNER=$* BUILD_DIR=$(A1_DIR) $(call run_layout,flow/model.tcl,$(A1_DIR)/views/model_$*.log)

$(A1_DIR)/views/timing_%/summary.rpt: $(A1_VIEWS) flow/timing.tcl $(CONSTRAINTS)
	@rm -f $@
	TIMING_MODE=$* BUILD_DIR=$(A1_DIR) $(call run_layout,flow/timing.tcl,$(A1_DIR)/views/timing_$*.log)
	@cat $@

$(A1_GDS): $(A1_FINAL_DEF) $(METAL_GDS_IN)
	@rm -f $@
	STREAM_DEF=$(A1_FINAL_DEF) STREAM_GDS=$@ $(call run_stream,flow/stream.tcl,$(A1_DIR)/final/stream.log)

# ---- ECO revision -----------------------------------------------------------

ECO_A1_DB        := $(ECO_A1_DIR)/route/route.odb
ECO_A1_VIEWS     := $(ECO_A1_DIR)/views/partition_engine.v
ECO_A1_MODELS    := $(foreach corner,slow typical fast,$(ECO_A1_DIR)/views/partition_engine_$(corner).lib)
ECO_A1_TIMING    := $(foreach mode,func shift,$(ECO_A1_DIR)/views/timing_$(mode)/summary.rpt)
ECO_A1_FINAL_DEF := $(ECO_A1_DIR)/final/final.def
ECO_A1_FINAL_DB  := $(ECO_A1_DIR)/final/final.odb
ECO_A1_GDS       := $(ECO_A1_DIR)/final/final.gds

eco_a1_view = BUILD_DIR=$(ECO_A1_DIR) ECO_VIEW_SCRIPT=$(1) $(call run_layout,eco/views.tcl,$(2))

eco-a1: $(ECO_A1_DB)
eco-a1-views: $(ECO_A1_VIEWS) $(ECO_A1_MODELS) $(ECO_A1_TIMING)
eco-a1-gds: $(ECO_A1_GDS)

$(ECO_A1_DIR)/route/inputs.sha256: $(METAL_INPUTS) FORCE
	@test -f $(ECO_DB) || { echo "the routed A0 ECO revision has no $(ECO_DB): make eco first"; exit 1; }
	$(call write_stamp,$(METAL_INPUTS) $(ECO_DB))

$(ECO_A1_DB): $(ECO_A1_DIR)/route/inputs.sha256
	@rm -f $@
	$(call metal_stage,$(ECO_A1_DIR),$(ECO_DB),eco/func.sdc)

$(ECO_A1_DIR)/views/inputs.sha256: $(ECO_A1_DB) $(METAL_VIEWS_IN) $(ECO_SDC) eco/views.tcl FORCE
	$(call write_stamp,$(ECO_A1_DB) $(METAL_VIEWS_IN) $(ECO_SDC) eco/views.tcl)

$(ECO_A1_VIEWS): $(ECO_A1_DIR)/views/inputs.sha256
	@rm -f $@
	$(call eco_a1_view,flow/final.tcl,$(ECO_A1_DIR)/views/final.log)

$(ECO_A1_FINAL_DEF) $(ECO_A1_FINAL_DB): $(ECO_A1_VIEWS)
	@test -f $@

$(ECO_A1_DIR)/views/partition_engine_%.lib: $(ECO_A1_VIEWS) flow/model.tcl
	@rm -f $@
	MODEL_CORNER=$* $(call eco_a1_view,flow/model.tcl,$(ECO_A1_DIR)/views/model_$*.log)

$(ECO_A1_DIR)/views/timing_%/summary.rpt: $(ECO_A1_VIEWS) flow/timing.tcl $(ECO_SDC)
	@rm -f $@
	TIMING_MODE=$* $(call eco_a1_view,flow/timing.tcl,$(ECO_A1_DIR)/views/timing_$*.log)
	@cat $@

$(ECO_A1_GDS): $(ECO_A1_FINAL_DEF) $(METAL_GDS_IN)
	@rm -f $@
	STREAM_DEF=$(ECO_A1_FINAL_DEF) STREAM_GDS=$@ $(call run_stream,flow/stream.tcl,$(ECO_A1_DIR)/final/stream.log)

# ---- Reports ----------------------------------------------------------------

# Wiring of each A1 against its A0: nets routed again and the layers whose
# shapes differ, which must lie within the revision's masks
a1-layers: $(A1_FINAL_DEF) $(FINAL_DEF) scripts/metal_layers.py
	python3 scripts/metal_layers.py $(FINAL_DEF) $(A1_FINAL_DEF) --layers $(METAL_MASKS) \
	    --report $(A1_DIR)/final/layers.rpt

eco-a1-layers: $(ECO_A1_FINAL_DEF) $(ECO_FINAL_DEF) scripts/metal_layers.py
	python3 scripts/metal_layers.py $(ECO_FINAL_DEF) $(ECO_A1_FINAL_DEF) --layers $(METAL_MASKS) \
	    --report $(ECO_A1_DIR)/final/layers.rpt

# The comparison must fail the ECO revision's A0 taken as a metal revision of
# the base: its moved pins and port cells are no change of wiring.
a1-layers-fault: $(FINAL_DEF) $(ECO_FINAL_DEF) scripts/metal_layers.py
	@mkdir -p $(A1_DIR)/final
	@if python3 scripts/metal_layers.py $(FINAL_DEF) $(ECO_FINAL_DEF) --layers $(METAL_MASKS) \
	    > $(A1_DIR)/final/layers_fault.rpt 2>&1; then \
	    echo "the comparison passed the ECO revision as a metal revision"; exit 1; fi
	@grep -q '^FAIL cells differ' $(A1_DIR)/final/layers_fault.rpt || { echo "no failure of cells"; exit 1; }
	@grep -q '^FAIL the pins differ' $(A1_DIR)/final/layers_fault.rpt || { echo "no failure of pins"; exit 1; }
	@grep '^FAIL' $(A1_DIR)/final/layers_fault.rpt
	@echo "the comparison failed the ECO revision as expected"

# The spare check, with the spares that A1 took into use
a1-spares: $(A1_FINAL_DB) $(SPARE_CHECK_INPUTS)
	CHECK_USED="$$(cat $(A1_DIR)/route/spares_used.txt)" \
	    $(call check_spares,$(A1_FINAL_DB),$(A1_DIR)/final/spares.log)

eco-a1-spares: $(ECO_A1_FINAL_DB) $(SPARE_CHECK_INPUTS)
	CHECK_USED="$$(cat $(ECO_A1_DIR)/route/spares_used.txt)" \
	    $(call check_spares,$(ECO_A1_FINAL_DB),$(ECO_A1_DIR)/final/spares.log)

# Slack of every path through the changed cells, at the slow and fast corners
# with extracted parasitics
a1-paths: $(A1_VIEWS) scripts/metal_paths.tcl
	PATHS_DB=$(A1_FINAL_DB) PATHS_VIEWS=$(A1_DIR)/views PATHS_SDC=constraints/func.sdc \
	    PATHS_USED="$$(cat $(A1_DIR)/route/spares_used.txt)" PATHS_REPORT=$(A1_DIR)/final/paths.rpt \
	    $(call run_layout,scripts/metal_paths.tcl,$(A1_DIR)/final/paths.log); cat $(A1_DIR)/final/paths.rpt

eco-a1-paths: $(ECO_A1_VIEWS) scripts/metal_paths.tcl
	PATHS_DB=$(ECO_A1_FINAL_DB) PATHS_VIEWS=$(ECO_A1_DIR)/views PATHS_SDC=eco/func.sdc \
	    PATHS_USED="$$(cat $(ECO_A1_DIR)/route/spares_used.txt)" PATHS_REPORT=$(ECO_A1_DIR)/final/paths.rpt \
	    $(call run_layout,scripts/metal_paths.tcl,$(ECO_A1_DIR)/final/paths.log); cat $(ECO_A1_DIR)/final/paths.rpt

# The clock check on each routed A1 with its extracted parasitics
a1-clock-report: $(A1_VIEWS) scripts/clock_report.tcl
	CLOCK_DB=$(A1_DB) CLOCK_SPEF_SLOW=$(A1_DIR)/views/partition_engine_slow.spef \
	    CLOCK_SPEF_FAST=$(A1_DIR)/views/partition_engine_fast.spef \
	    $(call run_layout,scripts/clock_report.tcl,$(A1_DIR)/final/clock_route.log)
	@grep -E '^(PASS|FAIL)' $(A1_DIR)/final/clock_route.log

eco-a1-clock-report: $(ECO_A1_VIEWS) scripts/clock_report.tcl
	CLOCK_DB=$(ECO_A1_DB) CLOCK_SDC=eco/func.sdc CLOCK_SPEF_SLOW=$(ECO_A1_DIR)/views/partition_engine_slow.spef \
	    CLOCK_SPEF_FAST=$(ECO_A1_DIR)/views/partition_engine_fast.spef \
	    $(call run_layout,scripts/clock_report.tcl,$(ECO_A1_DIR)/final/clock_route.log)
	@grep -E '^(PASS|FAIL)' $(ECO_A1_DIR)/final/clock_route.log

# The report must fail a spare that is not in use, since no timed path passes
# a tied spare.
a1-paths-fault: $(A1_VIEWS) scripts/metal_paths.tcl
	@if PATHS_DB=$(A1_FINAL_DB) PATHS_VIEWS=$(A1_DIR)/views PATHS_SDC=constraints/func.sdc \
	    PATHS_USED=spare_c00_nand2_1_0 PATHS_REPORT=$(A1_DIR)/final/paths_fault.rpt \
	    $(call layout_script,scripts/metal_paths.tcl) > $(A1_DIR)/final/paths_fault.log 2>&1; then \
	    echo "the path report passed an unused spare"; exit 1; fi
	@grep -q '^FAIL .*paths not found' $(A1_DIR)/final/paths_fault.rpt || \
	    { tail -n 20 $(A1_DIR)/final/paths_fault.log; echo "no failure for the unused spare"; exit 1; }
	@grep '^FAIL' $(A1_DIR)/final/paths_fault.rpt
	@echo "the path report failed the unused spare as expected"

a1-all: a1-views a1-gds a1-layers a1-layers-fault a1-spares a1-paths a1-paths-fault a1-clock-report eco-a1-views eco-a1-gds eco-a1-layers eco-a1-spares eco-a1-paths \
        eco-a1-clock-report

# ---- Sign-off ---------------------------------------------------------------

# Each A1 is signed off against the resynthesised A1 RTL and its own A0.
A1_SIGNOFF_NEEDS = $(A1_FINAL_DEF) $(A1_GDS) $(A1_MODELS) $(A1_TIMING) handoff-a1
ECO_A1_SIGNOFF_NEEDS = $(ECO_A1_FINAL_DEF) $(ECO_A1_GDS) $(ECO_A1_MODELS) $(ECO_A1_TIMING) handoff-eco-a1
a1_netlist_test = @test -f $(A1_NETLIST) || { echo "no $(A1_NETLIST): make a1-synth first"; exit 1; }
a1_signoff = signoff run signoff/partition_engine_a1.toml $(1) -D base=$(BUILD_DIR) -D a1=$(A1_DIR) -D a1rtl=$(A1_BUILD_DIR) \
    -D handoff=$(HANDOFF_DIR) -j $(SIGNOFF_JOBS)
eco_a1_signoff = signoff run signoff/partition_engine_eco_a1.toml $(1) -D eco=$(ECO_DIR) -D a1=$(ECO_A1_DIR) -D a1rtl=$(A1_BUILD_DIR) \
    -D handoff=$(HANDOFF_DIR) -j $(SIGNOFF_JOBS)

.PHONY: a1-signoff-run a1-release-run a1-own-checks eco-a1-signoff-run eco-a1-release-run eco-a1-own-checks \
        a1-mutant-proofs

a1-signoff: $(A1_SIGNOFF_NEEDS)
	$(a1_netlist_test)
	$(call a1_signoff,$(SIGNOFF_ARGS))
a1-signoff-run:
	$(a1_netlist_test)
	$(call a1_signoff,$(SIGNOFF_ARGS))
a1-release-run:
	$(a1_netlist_test)
	$(call a1_signoff,--release --out build/signoff/release-partition_engine_a1)
a1-own-checks: a1-layers a1-layers-fault a1-spares a1-paths a1-paths-fault a1-clock-report chain-break \
               chain-break-fault

eco-a1-signoff: $(ECO_A1_SIGNOFF_NEEDS)
	$(a1_netlist_test)
	$(call eco_a1_signoff,$(SIGNOFF_ARGS))
eco-a1-signoff-run:
	$(a1_netlist_test)
	$(call eco_a1_signoff,$(SIGNOFF_ARGS))
eco-a1-release-run:
	$(a1_netlist_test)
	$(call eco_a1_signoff,--release --out build/signoff/release-partition_engine_eco_a1)
eco-a1-own-checks: eco-a1-layers eco-a1-spares eco-a1-paths eco-a1-clock-report

# The proofs that the A1 revisions' pending rows cite, on A1's file set
# (design_a1.json): survivors 3, 12, 19, 24 and 25 of its draw.
a1-mutant-proofs:
	@mkdir -p $(A1_BUILD_DIR)/proofs
	@$(call proof_set,design_a1.json,,$(A1_BUILD_DIR)/proofs,$(PROOFS_12),proved)

# ---- Pictures ---------------------------------------------------------------

.PHONY: doc-a1-pictures a1-picture-fault

# Changed nets and spares in use of each A1 against its A0, copied to doc/
doc-a1-pictures: $(FINAL_DEF) $(A1_FINAL_DEF) $(ECO_FINAL_DEF) $(ECO_A1_FINAL_DEF) scripts/a1_picture.py \
                 scripts/spare_picture.py scripts/metal_layers.py a1-picture-fault
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set"; exit 1; }
	@mkdir -p $(DOC_BUILD)
	$(PYTHON_EXE) scripts/a1_picture.py $(FINAL_DEF) $(A1_FINAL_DEF) $(DOC_BUILD)/a1_base.png \
	    --used $$(cat $(A1_DIR)/route/spares_used.txt) --layers $(METAL_MASKS) \
	    --title "partition_engine, A1 of the base revision"
	$(PYTHON_EXE) scripts/a1_picture.py $(ECO_FINAL_DEF) $(ECO_A1_FINAL_DEF) $(DOC_BUILD)/a1_eco.png \
	    --used $$(cat $(ECO_A1_DIR)/route/spares_used.txt) --layers $(METAL_MASKS) \
	    --title "partition_engine, A1 of the ECO revision"
	cp $(DOC_BUILD)/a1_base.png $(DOC_BUILD)/a1_eco.png doc/

# The picture must refuse the ECO revision's A0 drawn as a metal revision of
# the base, because its nets are routed again on Metal4 and Via3.
a1-picture-fault: $(FINAL_DEF) $(ECO_FINAL_DEF) scripts/a1_picture.py scripts/spare_picture.py \
                  scripts/metal_layers.py
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set"; exit 1; }
	@mkdir -p $(DOC_BUILD)
	@if $(PYTHON_EXE) scripts/a1_picture.py $(FINAL_DEF) $(ECO_FINAL_DEF) $(DOC_BUILD)/a1_fault.png \
	    --layers $(METAL_MASKS) > $(DOC_BUILD)/a1_picture_fault.log 2>&1; then \
	    echo "the picture passed the ECO revision as a metal revision"; exit 1; fi
	@grep -q '^A1 picture failed: shapes differ on .*Metal4' $(DOC_BUILD)/a1_picture_fault.log \
	    || { cat $(DOC_BUILD)/a1_picture_fault.log; echo "no failure of Metal4"; exit 1; }
	@cat $(DOC_BUILD)/a1_picture_fault.log
	@echo "the picture failed the ECO revision as expected"
