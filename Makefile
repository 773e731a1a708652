#------------------------------------------------------------------------------
# Makefile
# Build of partition_engine from RTL to hand-off views and sign-off
#------------------------------------------------------------------------------

THREADS    ?= 4
BUILD_DIR  ?= build/partition_engine
DESIGN     ?= design.json
RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)

include tools/flow.mk
include tools/grade.mk

# $(call layout_script,SCRIPT): the command line of one layout script, for a
# recipe that judges its exit status itself (the fault targets). A grade or
# the derivative runs it through flow/grade.tcl, as run_layout does, so that
# it reads their macro views and settings.
layout_script = $(if $(GRADE_DIR),GRADE_DIR=$(GRADE_DIR) GRADE_SCRIPT=$(1) $(layout_session) flow/grade.tcl,$(layout_session) $(1))

export THREADS BUILD_DIR

SYNTH_DIR      := $(BUILD_DIR)/synth
FLOORPLAN_DIR  := $(BUILD_DIR)/floorplan
PLACE_DIR      := $(BUILD_DIR)/place
CTS_DIR        := $(BUILD_DIR)/cts
ROUTE_DIR      := $(BUILD_DIR)/route
VIEWS_DIR      := $(BUILD_DIR)/views
FINAL_DIR      := $(BUILD_DIR)/final
CHECK_DIR      := $(BUILD_DIR)/check

NETLIST        := $(SYNTH_DIR)/synth.v
FLOORPLAN_DB   := $(FLOORPLAN_DIR)/floorplan.odb
PLACE_DB       := $(PLACE_DIR)/place.odb
PLACE_DEF      := $(PLACE_DIR)/place.def
CTS_DB         := $(CTS_DIR)/cts.odb
ROUTE_DB       := $(ROUTE_DIR)/route.odb
ROUTE_DEF      := $(ROUTE_DIR)/route.def
VIEWS          := $(VIEWS_DIR)/partition_engine.v
MODELS         := $(foreach corner,slow typical fast,$(VIEWS_DIR)/partition_engine_$(corner).lib)
TIMING         := $(foreach mode,func shift,$(VIEWS_DIR)/timing_$(mode)/summary.rpt)
FINAL_DEF      := $(FINAL_DIR)/final.def
GDS            := $(FINAL_DIR)/final.gds

CONSTRAINTS    := $(wildcard constraints/*.sdc)
COMMON         := flow/settings/common.tcl flow/query.tcl tools/flow.mk $(GRADE_FILES)

SYNTH_INPUTS      := $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/flow.mk flow/settings/common.tcl \
                     $(GRADE_FILES)
FLOORPLAN_INPUTS  := $(NETLIST) $(COMMON) flow/settings/floorplan.tcl flow/floorplan.tcl \
                     flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS      := $(FLOORPLAN_DB) $(COMMON) $(CONSTRAINTS) flow/settings/place.tcl \
                     flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl
CTS_INPUTS        := $(PLACE_DB) $(COMMON) $(CONSTRAINTS) flow/corners.tcl flow/settings/cts.tcl \
                     flow/settings/place.tcl flow/cts.tcl flow/scan_restitch.tcl tools/cts_hook.tcl
ROUTE_INPUTS      := $(CTS_DB) $(COMMON) $(CONSTRAINTS) flow/corners.tcl flow/settings/cts.tcl \
                     flow/settings/route.tcl flow/route.tcl flow/extract.tcl
VIEWS_INPUTS      := $(ROUTE_DB) $(COMMON) $(CONSTRAINTS) flow/final.tcl flow/extract.tcl
MODEL_INPUTS      := $(VIEWS) flow/model.tcl
TIMING_INPUTS     := $(VIEWS) $(CONSTRAINTS) flow/timing.tcl
GDS_INPUTS        := $(FINAL_DEF) flow/settings/common.tcl flow/stream.tcl flow/merge_gds.py $(GRADE_FILES)

.PHONY: synth floorplan place cts route views timing final gds signoff picture picture-route cases \
        check-floorplan check-floorplan-fault clock-report clock-report-fault early FORCE

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
views: $(VIEWS) $(MODELS)
timing: $(TIMING)
final: views timing gds picture-route
gds: $(GDS)
picture: $(PLACE_DIR)/place.png
picture-route: $(ROUTE_DIR)/route.png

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
	$(if $(RTL_FILES),,$(error no RTL files: $(DESIGN) lists none and RTL_FILES is empty))
	$(call write_stamp,$(SYNTH_INPUTS))

$(FLOORPLAN_DIR)/inputs.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS))

$(PLACE_DIR)/inputs.sha256: $(PLACE_INPUTS) FORCE
	$(call write_stamp,$(PLACE_INPUTS))

$(CTS_DIR)/inputs.sha256: $(CTS_INPUTS) FORCE
	$(call write_stamp,$(CTS_INPUTS))

$(ROUTE_DIR)/inputs.sha256: $(ROUTE_INPUTS) FORCE
	$(call write_stamp,$(ROUTE_INPUTS))

$(VIEWS_DIR)/inputs.sha256: $(VIEWS_INPUTS) FORCE
	$(call write_stamp,$(VIEWS_INPUTS))

$(VIEWS_DIR)/model_inputs.sha256: $(MODEL_INPUTS) FORCE
	$(call write_stamp,$(MODEL_INPUTS))

$(VIEWS_DIR)/timing_inputs.sha256: $(TIMING_INPUTS) FORCE
	$(call write_stamp,$(TIMING_INPUTS))

$(FINAL_DIR)/inputs.sha256: $(GDS_INPUTS) FORCE
	$(call write_stamp,$(GDS_INPUTS))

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

$(CTS_DB): $(CTS_DIR)/inputs.sha256
	@rm -f $@
	$(call run_layout,flow/cts.tcl,$(CTS_DIR)/cts.log)
	@cat $(CTS_DIR)/summary.rpt

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	@rm -f $@
	$(call run_layout,flow/route.tcl,$(ROUTE_DIR)/route.log)
	@cat $(ROUTE_DIR)/summary.rpt

# The final DEF, netlist, parasitics, constraints and abstract come from one
# session.
$(VIEWS): $(VIEWS_DIR)/inputs.sha256
	@rm -f $@
	$(call run_layout,flow/final.tcl,$(VIEWS_DIR)/final.log)
	@cat $(VIEWS_DIR)/summary.rpt

$(FINAL_DEF): $(VIEWS)
	@test -f $@

# Each corner's timing model is written in a session of its own, so that no
# other corner's delays leak into it.
$(VIEWS_DIR)/partition_engine_%.lib: $(VIEWS_DIR)/model_inputs.sha256
	@rm -f $@
	MODEL_CORNER=$* $(call run_layout,flow/model.tcl,$(VIEWS_DIR)/model_$*.log)

# Final timing of each mode at the slow, typical and fast corners
$(VIEWS_DIR)/timing_%/summary.rpt: $(VIEWS_DIR)/timing_inputs.sha256
	@rm -f $@
	TIMING_MODE=$* $(call run_layout,flow/timing.tcl,$(VIEWS_DIR)/timing_$*.log)
	@cat $@

$(GDS): $(FINAL_DIR)/inputs.sha256
	@rm -f $@
	STREAM_DEF=$(FINAL_DEF) STREAM_GDS=$@ $(call run_stream,flow/stream.tcl,$(FINAL_DIR)/stream.log)

$(PLACE_DIR)/place.png: $(PLACE_DB)
	PICTURE_DEF=$(PLACE_DEF) PICTURE_FILE=$@ $(call run_view,flow/picture.tcl,$(PLACE_DIR)/picture.log)

$(ROUTE_DIR)/route.png: $(ROUTE_DB)
	PICTURE_DEF=$(ROUTE_DEF) PICTURE_FILE=$@ $(call run_view,flow/picture.tcl,$(ROUTE_DIR)/picture.log)

# Cells of each top-level unit, from a synthesis that keeps the units as
# modules; the flow's netlist is flat
synth-units: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(BUILD_DIR)/units
	@printf '%s\n' $(RTL_FILES) > $(BUILD_DIR)/units/files.f
	SYNTH_OUTPUT_DIR=$(BUILD_DIR)/units SYNTH_FILE_LIST=$(BUILD_DIR)/units/files.f \
	    $(call synth_script,tools/synth_units.tcl) > $(BUILD_DIR)/units/synth.log 2>&1 \
	    || { tail -n 20 $(BUILD_DIR)/units/synth.log; exit 1; }
	@python3 scripts/unit_cells.py $(BUILD_DIR)/units/unit_cells.rpt

# ---- Checks -----------------------------------------------------------------

FINAL_DB := $(FINAL_DIR)/final.odb

.PHONY: check-floorplan-final check-floorplan-final-fault clock-report-final-fault \
        final-checks final-checks-fault

# The final database is written by the session of the views.
$(FINAL_DB): $(VIEWS)
	@test -f $@

# $(call check_floorplan,DB,REVISION,NETLIST,LOG)
check_floorplan = CHECK_DB=$(1) CHECK_REVISION=$(2) CHECK_NETLIST=$(3) \
    $(call run_layout,scripts/check_floorplan.tcl,$(4)); grep -E '^(PASS|FAIL)' $(4)

# $(call check_floorplan_fault,DB,REVISION,NETLIST,LOG)
# The check must fail a damaged copy of the design, on each fault.
define check_floorplan_fault
	@mkdir -p $(dir $(4))
	@if CHECK_DB=$(1) CHECK_REVISION=$(2) CHECK_NETLIST=$(3) CHECK_DAMAGE=tests/cases/floorplan_damage.tcl \
	    $(call layout_script,scripts/check_floorplan.tcl) > $(4) 2>&1; then \
	    echo "the floorplan check passed a damaged design"; exit 1; fi
	@for item in keep-out macro-orientation layers; do \
	    grep -q "^FAIL $$item" $(4) || { tail -n 20 $(4); echo "no failure of $$item"; exit 1; }; done
	@grep -q '^FAIL keep-out .*keepout_fault wire' $(4) || { echo "no wire found in the keep-out"; exit 1; }
	@grep -q '^FAIL layers .*keepout_fault TopMetal2' $(4) || { echo "no wire found on TopMetal2"; exit 1; }
	@grep '^FAIL' $(4)
	@echo "the floorplan check failed the damaged design as expected"
endef

check-floorplan: $(PLACE_DB) $(NETLIST)
	@mkdir -p $(CHECK_DIR)
	CHECK_STAGE=place $(call check_floorplan,$(PLACE_DB),base,$(NETLIST),$(CHECK_DIR)/floorplan.log)

check-floorplan-fault: $(PLACE_DB) $(NETLIST)
	$(call check_floorplan_fault,$(PLACE_DB),base,$(NETLIST),$(CHECK_DIR)/fault.log)

check-floorplan-final: $(FINAL_DB) $(NETLIST)
	@mkdir -p $(CHECK_DIR)
	$(call check_floorplan,$(FINAL_DB),base,$(NETLIST),$(CHECK_DIR)/floorplan_final.log)

check-floorplan-final-fault: $(FINAL_DB) $(NETLIST)
	$(call check_floorplan_fault,$(FINAL_DB),base,$(NETLIST),$(CHECK_DIR)/fault_final.log)

# The clock check runs on the tree with placement estimates, and on the
# routed design with the slow and fast parasitics.
clock-report: $(CTS_DB) $(VIEWS)
	@mkdir -p $(CHECK_DIR)
	CLOCK_DB=$(CTS_DB) $(call run_layout,scripts/clock_report.tcl,$(CHECK_DIR)/clock_cts.log)
	@grep -E '^(PASS|FAIL)' $(CHECK_DIR)/clock_cts.log
	CLOCK_DB=$(ROUTE_DB) CLOCK_SPEF_SLOW=$(VIEWS_DIR)/partition_engine_slow.spef \
	    CLOCK_SPEF_FAST=$(VIEWS_DIR)/partition_engine_fast.spef \
	    $(call run_layout,scripts/clock_report.tcl,$(CHECK_DIR)/clock_route.log)
	@grep -E '^(PASS|FAIL)' $(CHECK_DIR)/clock_route.log

# The check must fail the tree against a skew limit that no tree meets.
clock-report-fault: $(CTS_DB)
	@mkdir -p $(CHECK_DIR)
	@if CLOCK_DB=$(CTS_DB) CLOCK_MAX_SKEW=0.01 $(call layout_script,scripts/clock_report.tcl) \
	    > $(CHECK_DIR)/clock_fault.log 2>&1; then \
	    echo "the clock check passed a skew limit of 0.01 ns"; exit 1; fi
	@grep -q '^FAIL clk .* skew' $(CHECK_DIR)/clock_fault.log || { echo "no skew failure on clk"; exit 1; }
	@grep '^FAIL' $(CHECK_DIR)/clock_fault.log
	@echo "the clock check failed the 0.01 ns skew limit as expected"

# $(call clock_report_fault,DB,SDC,VIEWS_DIR,LOG)
# The check must fail the routed tree, with its parasitics, against a skew
# limit that no tree meets.
define clock_report_fault
	@mkdir -p $(dir $(4))
	@if CLOCK_DB=$(1) CLOCK_SDC=$(2) CLOCK_SPEF_SLOW=$(3)/partition_engine_slow.spef \
	    CLOCK_SPEF_FAST=$(3)/partition_engine_fast.spef CLOCK_MAX_SKEW=0.01 \
	    $(call layout_script,scripts/clock_report.tcl) > $(4) 2>&1; then \
	    echo "the clock check passed a skew limit of 0.01 ns"; exit 1; fi
	@grep -q '^clock report on .*, parasitics extracted' $(4) || { tail -n 20 $(4); echo "no parasitics read"; exit 1; }
	@grep -q '^FAIL clk .* skew' $(4) || { tail -n 20 $(4); echo "no skew failure on clk"; exit 1; }
	@grep '^FAIL' $(4)
	@echo "the clock check failed the 0.01 ns skew limit as expected"
endef

clock-report-final-fault: $(VIEWS)
	$(call clock_report_fault,$(ROUTE_DB),constraints/func.sdc,$(VIEWS_DIR),$(CHECK_DIR)/clock_route_fault.log)

# Scan shift and reset simulation of the routed netlist, floorplan check of
# the final database and the clock check of the tree and the routed design
final-checks: scan-sim-final xcheck-final check-floorplan-final clock-report

final-checks-fault: scan-sim-final-fault xcheck-final-fault check-floorplan-final-fault clock-report-final-fault

early: $(PLACE_DB)
	signoff run signoff/partition_engine.toml --early $(PLACE_DEF)

# ---- Sign-off build ---------------------------------------------------------

# make signoff: every layout, then the files and hand-off views that the
# sign-off runs read, then three streams side by side: the seven sign-off
# runs, the own checks and the own proofs. A sign-off run waits only on the
# files that it reads, never on the own checks, since its verdict does not
# depend on them. Each stream is a make -k, and scripts/build_driver.py
# goes on after any failure, logs the timeline and memory under
# $(BUILD_LOG)/signoff, and ends non-zero with the failed targets, proofs
# and verdicts in its last lines. make release-signoff does the same for the
# seven release runs. The streams share no build folder: the sign-off runs
# evaluate no layout target, and the proofs have work folders of their own.
#
# Parallelism, from the figures of runs/release_1_5.rst (section 3): two
# sign-off runs side by side at 7 cores each, one own-check target and two
# proof targets at a time, on the 15 cores and 47 GB of the machine of record.
SIGNOFF_JOBS     ?= 7
SIGNOFF_PARALLEL ?= 2
CHECK_PARALLEL   ?= 1
PROOF_PARALLEL   ?= 2
LAYOUT_THREADS   ?= 8
SIGNOFF_ARGS     ?=
BUILD_LOG        ?= build/log

SIGNOFF_RUNS     := c20-signoff-run base-signoff-run eco-signoff-run a1-signoff-run eco-a1-signoff-run \
                    grade-133-signoff-run grade-133-eco-signoff-run
RELEASE_RUNS     := $(SIGNOFF_RUNS:-signoff-run=-release-run)
OWN_CHECKS       := c20-own-checks base-own-checks eco-own-checks a1-own-checks eco-a1-own-checks \
                    grade-133-own-checks grade-133-eco-own-checks
OWN_PROOFS       := mutant-proofs mutant-proofs-fault a1-mutant-proofs grade-133-mutant-proofs c20-mutant-proofs

# No output sync: make's --output-sync=line holds a recipe line's output until
# the line ends, which for one sign-off run or proof set is its whole output,
# so that the timeline would get every line at the end.
stream = $(MAKE) --no-print-directory -k THREADS=$(LAYOUT_THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS)

.PHONY: layouts layouts-a0 signoff-inputs signoff-runs release-runs own-checks own-proofs release-signoff \
        base-signoff base-signoff-run base-release-run base-own-checks

signoff:
	python3 scripts/build_driver.py --out $(BUILD_LOG)/signoff --monitor \
	    'layouts-a0=$(stream) layouts-a0' \
	    'layouts-133=$(stream) grade-133-eco' \
	    'layouts-c20=$(stream) c20' \
	    'inputs=$(stream) signoff-inputs' \
	    'runs=$(stream) -j$(SIGNOFF_PARALLEL) signoff-runs SIGNOFF_ARGS="$(SIGNOFF_ARGS) --record" & checks=$(stream) -j$(CHECK_PARALLEL) own-checks & proofs=$(stream) -j$(PROOF_PARALLEL) own-proofs'

release-signoff:
	python3 scripts/build_driver.py --out $(BUILD_LOG)/release --monitor \
	    'release=$(stream) -j$(SIGNOFF_PARALLEL) release-runs' \
	    'hashes=$(stream) layout-hashes-check layout-hashes-check-fault'

# Hashes of each layout's DEF, GDS (dates aside) and committed views: the
# record of the last release, and the check of a build against it. The
# check must fail a record with one hash changed.
LAYOUT_HASHES := runs/layout_hashes.csv

.PHONY: layout-hashes layout-hashes-check layout-hashes-check-fault

layout-hashes:
	python3 scripts/layout_hashes.py write $(LAYOUT_HASHES)

layout-hashes-check:
	python3 scripts/layout_hashes.py check $(LAYOUT_HASHES)

layout-hashes-check-fault:
	@mkdir -p $(BUILD_LOG)
	awk -F, 'BEGIN { OFS = "," } $$1 == "partition_engine_c20" && $$2 == "def" \
	    { first = substr($$4, 1, 1); $$4 = (first == "0" ? "1" : "0") substr($$4, 2) } { print }' \
	    $(LAYOUT_HASHES) > $(BUILD_LOG)/layout_hashes_fault.csv
	@! cmp -s $(LAYOUT_HASHES) $(BUILD_LOG)/layout_hashes_fault.csv || { echo "the fault record equals the record"; exit 1; }
	@if python3 scripts/layout_hashes.py check $(BUILD_LOG)/layout_hashes_fault.csv > $(BUILD_LOG)/layout_hashes_fault.log; then \
	    echo "the hash check passed a record with one hash changed"; exit 1; fi
	@grep '^FAIL' $(BUILD_LOG)/layout_hashes_fault.log
	@echo "the hash check failed the changed record as expected"

layouts: layouts-a0
	$(MAKE) --no-print-directory grade-133-eco
	$(MAKE) --no-print-directory c20

# The ECO starts from the routed base, and each A1 from its A0, so each is
# made by a make of its own.
layouts-a0:
	$(MAKE) --no-print-directory final gds
	$(MAKE) --no-print-directory eco-views eco-gds a1-synth
	$(MAKE) --no-print-directory a1-views a1-gds eco-a1-views eco-a1-gds


# Sign-off of the routed base reads the synthesized netlist, the final DEF and
# the merged GDS, as its configuration names them. X-signoff builds what a
# run reads and runs it; X-signoff-run and X-release-run only run it.
BASE_SIGNOFF_NEEDS = $(NETLIST) $(FINAL_DEF) $(GDS) $(VIEWS) $(MODELS) $(TIMING) handoff-base
base_signoff = signoff run signoff/partition_engine.toml $(1) -D handoff=$(HANDOFF_DIR) -j $(SIGNOFF_JOBS)

base-signoff: $(BASE_SIGNOFF_NEEDS)
	$(call base_signoff,$(SIGNOFF_ARGS))
base-signoff-run:
	$(call base_signoff,$(SIGNOFF_ARGS))
base-release-run:
	$(call base_signoff,--release --out build/signoff/release-partition_engine)
base-own-checks: final-checks final-checks-fault chain-break chain-break-fault

include tools/checks.mk

# ---- Cases ------------------------------------------------------------------

# The reference model writes every case folder under tests/cases again.
cases:
	python3 model/gen_cases.py --out tests/cases

# ---- Broken chain -----------------------------------------------------------

CHAIN_BREAK_DIR     := $(BUILD_DIR)/chain-break
CHAIN_BREAK_DESIGNS ?= design.json design_a1.json design_133.json design_c20.json
CHAIN_BREAK_FAULTS  := chain_flag_stuck1 chain_no_break chain_no_raster chain_no_picture

.PHONY: chain-break chain-break-fault

# The chain_break case on each design's RTL at its clock. An A1 run must
# show headers with the chained flag clear, or the case broke no chain.
chain-break:
	@for design in $(CHAIN_BREAK_DESIGNS); do \
	    folder=$(CHAIN_BREAK_DIR)/$$(basename $$design .json); \
	    rm -f $$folder/*.log; \
	    DESIGN=$$design BUILD_DIR=$$folder scripts/run_bench.sh case=chain_break || exit 1; \
	    summary=$$(grep -h '^SUMMARY revision' $$folder/*case=chain_break*.log); \
	    case "$$summary" in \
	        "") echo "no header count in the run of $$design"; exit 1 ;; \
	        *"revision a1: "*" 0 with it clear") echo "$$summary"; \
	            echo "no header of $$design has the chained flag clear"; exit 1 ;; \
	    esac; \
	    echo "$$summary"; done

# Each faulty flag in a copy of the A1 RTL must fail the case on bit 27 of a
# header after a break.
chain-break-fault:
	@mkdir -p $(CHAIN_BREAK_DIR)
	@for fault in $(CHAIN_BREAK_FAULTS); do \
	    folder=$(CHAIN_BREAK_DIR)/$$fault; \
	    rm -f $$folder/*.log; \
	    if DESIGN=design_a1.json BUILD_DIR=$$folder PATCH=tests/faults/$$fault.patch \
	        scripts/run_bench.sh case=chain_break > $$folder.log 2>&1; then \
	        cat $$folder.log; echo "the chain_break case passed the $$fault copy"; exit 1; fi; \
	    line=$$(grep -h -m 1 'has chained flag 1, the model 0' $$folder/*case=chain_break*.log) \
	        || { tail -n 20 $$folder.log; echo "the $$fault copy failed, but not on bit 27"; exit 1; }; \
	    echo "$$fault: $${line#ERROR }"; \
	done
	@echo "the chain_break case failed every faulty flag on bit 27 as expected"

# ---- ECO revision -----------------------------------------------------------

# The ECO is a script on the routed base. The base's files are hashed into
# the ECO's stamp but are no prerequisites, so that no ECO target ever
# rebuilds the frozen base.
ECO_BASE_DIR      ?= $(BUILD_DIR)
ECO_DIR           ?= $(BUILD_DIR)/eco

ECO_BASE_DB       := $(ECO_BASE_DIR)/route/route.odb
ECO_BASE_VIEWS    := $(ECO_BASE_DIR)/views
ECO_BASE_FILES    := $(ECO_BASE_DB) $(ECO_BASE_VIEWS)/partition_engine_slow.spef \
                     $(ECO_BASE_VIEWS)/partition_engine_fast.spef

ECO_ROUTE_DIR     := $(ECO_DIR)/route
ECO_VIEWS_DIR     := $(ECO_DIR)/views
ECO_FINAL_DIR     := $(ECO_DIR)/final
ECO_CHECK_DIR     := $(ECO_DIR)/check

ECO_DB            := $(ECO_ROUTE_DIR)/route.odb
ECO_VIEWS         := $(ECO_VIEWS_DIR)/partition_engine.v
ECO_MODELS        := $(foreach corner,slow typical fast,$(ECO_VIEWS_DIR)/partition_engine_$(corner).lib)
ECO_TIMING        := $(foreach mode,func shift,$(ECO_VIEWS_DIR)/timing_$(mode)/summary.rpt)
ECO_FINAL_DEF     := $(ECO_FINAL_DIR)/final.def
ECO_GDS           := $(ECO_FINAL_DIR)/final.gds
ECO_BASE_CELLS    := $(ECO_CHECK_DIR)/base_cells.tsv

ECO_SDC           := eco/func.sdc eco/shift.sdc
ECO_INPUTS        := $(COMMON) $(CONSTRAINTS) $(ECO_SDC) eco/eco.tcl eco/query.tcl flow/corners.tcl \
                     flow/settings/floorplan.tcl flow/settings/route.tcl
ECO_VIEWS_INPUTS  := $(ECO_DB) $(COMMON) $(CONSTRAINTS) $(ECO_SDC) eco/views.tcl flow/final.tcl \
                     flow/extract.tcl
ECO_MODEL_INPUTS  := $(ECO_VIEWS) $(ECO_SDC) eco/views.tcl flow/model.tcl
ECO_TIMING_INPUTS := $(ECO_VIEWS) $(CONSTRAINTS) $(ECO_SDC) eco/views.tcl flow/timing.tcl
ECO_GDS_INPUTS    := $(ECO_FINAL_DEF) flow/settings/common.tcl flow/stream.tcl flow/merge_gds.py
ECO_CHECK_INPUTS  := scripts/check_eco.tcl eco/query.tcl eco/func.sdc flow/settings/floorplan.tcl \
                     flow/settings/route.tcl

# The base's view scripts run on the ECO database with BUILD_DIR set to the
# ECO's folder, through eco/views.tcl, which gives them the ECO's constraints.
eco_view = BUILD_DIR=$(ECO_DIR) ECO_VIEW_SCRIPT=$(1) $(call run_layout,eco/views.tcl,$(2))

.PHONY: eco eco-views eco-gds eco-check eco-check-fault eco-signoff

eco: $(ECO_DB)
eco-views: $(ECO_VIEWS) $(ECO_MODELS) $(ECO_TIMING)
eco-gds: $(ECO_GDS)

$(ECO_ROUTE_DIR)/inputs.sha256: $(ECO_INPUTS) FORCE
	@for file in $(ECO_BASE_FILES); do \
	    test -f $$file || { echo "the routed base has no $$file: make the base's final views first"; exit 1; }; done
	$(call write_stamp,$(ECO_INPUTS) $(ECO_BASE_FILES))

$(ECO_VIEWS_DIR)/inputs.sha256: $(ECO_VIEWS_INPUTS) FORCE
	$(call write_stamp,$(ECO_VIEWS_INPUTS))

$(ECO_VIEWS_DIR)/model_inputs.sha256: $(ECO_MODEL_INPUTS) FORCE
	$(call write_stamp,$(ECO_MODEL_INPUTS))

$(ECO_VIEWS_DIR)/timing_inputs.sha256: $(ECO_TIMING_INPUTS) FORCE
	$(call write_stamp,$(ECO_TIMING_INPUTS))

$(ECO_FINAL_DIR)/inputs.sha256: $(ECO_GDS_INPUTS) FORCE
	$(call write_stamp,$(ECO_GDS_INPUTS))

$(ECO_CHECK_DIR)/base_inputs.sha256: $(ECO_CHECK_INPUTS) FORCE
	$(call write_stamp,$(ECO_CHECK_INPUTS) $(ECO_BASE_DB))

$(ECO_DB): $(ECO_ROUTE_DIR)/inputs.sha256
	@rm -f $@
	ECO_DIR=$(ECO_DIR) ECO_BASE_DB=$(ECO_BASE_DB) ECO_BASE_VIEWS=$(ECO_BASE_VIEWS) \
	    $(call run_layout,eco/eco.tcl,$(ECO_ROUTE_DIR)/eco.log)
	@cat $(ECO_ROUTE_DIR)/summary.rpt

$(ECO_VIEWS): $(ECO_VIEWS_DIR)/inputs.sha256
	@rm -f $@
	$(call eco_view,flow/final.tcl,$(ECO_VIEWS_DIR)/final.log)
	@cat $(ECO_VIEWS_DIR)/summary.rpt

$(ECO_FINAL_DEF): $(ECO_VIEWS)
	@test -f $@

$(ECO_MODELS): $(ECO_VIEWS_DIR)/partition_engine_%.lib: $(ECO_VIEWS_DIR)/model_inputs.sha256
	@rm -f $@
	MODEL_CORNER=$* $(call eco_view,flow/model.tcl,$(ECO_VIEWS_DIR)/model_$*.log)

$(ECO_TIMING): $(ECO_VIEWS_DIR)/timing_%/summary.rpt: $(ECO_VIEWS_DIR)/timing_inputs.sha256
	@rm -f $@
	TIMING_MODE=$* $(call eco_view,flow/timing.tcl,$(ECO_VIEWS_DIR)/timing_$*.log)
	@cat $@

$(ECO_GDS): $(ECO_FINAL_DIR)/inputs.sha256
	@rm -f $@
	STREAM_DEF=$(ECO_FINAL_DEF) STREAM_GDS=$@ $(call run_stream,flow/stream.tcl,$(ECO_FINAL_DIR)/stream.log)

# Clock-tree cells, flops, disturbed cells and the collocated pins of the
# ECO database against the base. The base's cells come from a session of
# their own.
$(ECO_BASE_CELLS): $(ECO_CHECK_DIR)/base_inputs.sha256
	CHECK_DB=$(ECO_BASE_DB) CHECK_FACTS=$@ $(call run_layout,scripts/check_eco.tcl,$(ECO_CHECK_DIR)/base.log)

eco-check: $(ECO_DB) $(ECO_BASE_CELLS) $(ECO_CHECK_INPUTS)
	CHECK_DB=$(ECO_DB) CHECK_BASE=$(ECO_BASE_CELLS) $(call run_layout,scripts/check_eco.tcl,$(ECO_CHECK_DIR)/eco.log)
	@grep -E '^(PASS|FAIL)' $(ECO_CHECK_DIR)/eco.log

# The check must fail a copy of the ECO database in which one flop and one
# spare have moved.
eco-check-fault: $(ECO_DB) $(ECO_BASE_CELLS) $(ECO_CHECK_INPUTS) tests/cases/eco_flop_move.tcl
	@if CHECK_DB=$(ECO_DB) CHECK_BASE=$(ECO_BASE_CELLS) CHECK_DAMAGE=tests/cases/eco_flop_move.tcl \
	    $(call layout_script,scripts/check_eco.tcl) > $(ECO_CHECK_DIR)/fault.log 2>&1; then \
	    echo "the ECO check passed a database with a moved flop"; exit 1; fi
	@grep '^eco damage' $(ECO_CHECK_DIR)/fault.log
	@grep -q '^FAIL flops' $(ECO_CHECK_DIR)/fault.log || { tail -n 20 $(ECO_CHECK_DIR)/fault.log; \
	    echo "no failure of flops"; exit 1; }
	@grep -q '^FAIL spares' $(ECO_CHECK_DIR)/fault.log || { tail -n 20 $(ECO_CHECK_DIR)/fault.log; \
	    echo "no failure of spares"; exit 1; }
	@grep '^FAIL' $(ECO_CHECK_DIR)/fault.log
	@echo "the ECO check failed the moved flop and spare as expected"

# The ECO revision keeps the base's synthesized netlist, and has the col_
# pins in the upper third of the east edge. The floorplan check must find
# them misplaced in either revision's database checked as the other one.
ECO_FINAL_DB  := $(ECO_FINAL_DIR)/final.odb
ECO_NETLIST   := $(ECO_BASE_DIR)/synth/synth.v

.PHONY: eco-check-floorplan eco-check-floorplan-fault eco-clock-report eco-clock-report-fault \
        eco-final-checks eco-final-checks-fault

$(ECO_FINAL_DB): $(ECO_VIEWS)
	@test -f $@

eco-check-floorplan: $(ECO_FINAL_DB)
	@mkdir -p $(ECO_CHECK_DIR)
	$(call check_floorplan,$(ECO_FINAL_DB),eco,$(ECO_NETLIST),$(ECO_CHECK_DIR)/floorplan.log)

eco-check-floorplan-fault: $(ECO_FINAL_DB)
	$(call check_floorplan_fault,$(ECO_FINAL_DB),eco,$(ECO_NETLIST),$(ECO_CHECK_DIR)/floorplan_fault.log)
	@for revision in base eco; do \
	    if [ $$revision = eco ]; then db=$(ECO_BASE_DIR)/final/final.odb; else db=$(ECO_FINAL_DB); fi; \
	    log=$(ECO_CHECK_DIR)/floorplan_as_$$revision.log; \
	    if CHECK_DB=$$db CHECK_REVISION=$$revision CHECK_NETLIST=$(ECO_NETLIST) \
	        $(call layout_script,scripts/check_floorplan.tcl) > $$log 2>&1; then \
	        echo "the floorplan check of the $$revision revision passed $$db"; exit 1; fi; \
	    grep -q '^FAIL pin-sides .*col_' $$log || { tail -n 20 $$log; echo "no misplaced col_ pin in $$db"; exit 1; }; \
	    grep '^FAIL' $$log; done
	@echo "the floorplan check failed the damaged design and the col_ pins of the other revision as expected"

eco-clock-report: $(ECO_VIEWS)
	@mkdir -p $(ECO_CHECK_DIR)
	CLOCK_DB=$(ECO_DB) CLOCK_SDC=eco/func.sdc CLOCK_SPEF_SLOW=$(ECO_VIEWS_DIR)/partition_engine_slow.spef \
	    CLOCK_SPEF_FAST=$(ECO_VIEWS_DIR)/partition_engine_fast.spef \
	    $(call run_layout,scripts/clock_report.tcl,$(ECO_CHECK_DIR)/clock_route.log)
	@grep -E '^(PASS|FAIL)' $(ECO_CHECK_DIR)/clock_route.log

eco-clock-report-fault: $(ECO_VIEWS)
	$(call clock_report_fault,$(ECO_DB),eco/func.sdc,$(ECO_VIEWS_DIR),$(ECO_CHECK_DIR)/clock_route_fault.log)

eco-final-checks: eco-scan-sim eco-xcheck eco-check-floorplan eco-clock-report

eco-final-checks-fault: eco-scan-sim-fault eco-xcheck-fault eco-check-floorplan-fault eco-clock-report-fault

# Sign-off of the ECO revision reads the base's synthesized netlist and
# routed DEF, and the ECO's final DEF and GDS.
ECO_SIGNOFF_NEEDS = $(ECO_FINAL_DEF) $(ECO_GDS) $(ECO_VIEWS) $(ECO_MODELS) $(ECO_TIMING) handoff-eco
eco_signoff = signoff run signoff/partition_engine_eco.toml $(1) -D base=$(ECO_BASE_DIR) -D eco=$(ECO_DIR) \
    -D handoff=$(HANDOFF_DIR) -j $(SIGNOFF_JOBS)

.PHONY: eco-signoff-run eco-release-run eco-own-checks

eco-signoff: $(ECO_SIGNOFF_NEEDS)
	$(call eco_signoff,$(SIGNOFF_ARGS))
eco-signoff-run:
	$(call eco_signoff,$(SIGNOFF_ARGS))
eco-release-run:
	$(call eco_signoff,--release --out build/signoff/release-partition_engine_eco)
eco-own-checks: eco-check eco-check-fault eco-equiv eco-final-checks eco-final-checks-fault

include tools/eco.mk

# ---- Documents --------------------------------------------------------------

DOC_BUILD := $(BUILD_DIR)/doc

.PHONY: doc-pictures col-paths eco-col-paths

# Floorplan pictures of both revisions, copied to doc/ for the README
doc-pictures: $(FINAL_DEF) $(ECO_FINAL_DEF) flow/floorplan_picture.tcl
	@mkdir -p $(DOC_BUILD)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(DOC_BUILD)/layout.png PICTURE_TITLE="partition_engine, base revision" \
	    $(call run_gui,flow/floorplan_picture.tcl,$(DOC_BUILD)/picture_base.log)
	PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_FILE=$(DOC_BUILD)/layout_eco.png PICTURE_TITLE="partition_engine, ECO revision" \
	    $(call run_gui,flow/floorplan_picture.tcl,$(DOC_BUILD)/picture_eco.log)
	@test -s $(DOC_BUILD)/layout.png && test -s $(DOC_BUILD)/layout_eco.png \
	    || { echo "a picture was not written"; exit 1; }
	cp $(DOC_BUILD)/layout.png $(DOC_BUILD)/layout_eco.png doc/

# Registers, wire lengths and slack of the collocated port paths
col_paths = COL_DB=$(1) COL_SDC=$(2) COL_SPEF_SLOW=$(3)/partition_engine_slow.spef \
    COL_SPEF_FAST=$(3)/partition_engine_fast.spef COL_REPORT=$(4) COL_TITLE="$(5)" \
    $(call run_layout,scripts/col_paths.tcl,$(4:.rpt=.log)); cat $(4)

col-paths: $(VIEWS)
	@mkdir -p $(CHECK_DIR)
	$(call col_paths,$(ROUTE_DB),constraints/func.sdc,$(VIEWS_DIR),$(CHECK_DIR)/col_paths.rpt,base revision)

eco-col-paths: $(ECO_VIEWS)
	@mkdir -p $(ECO_CHECK_DIR)
	$(call col_paths,$(ECO_DB),eco/func.sdc,$(ECO_VIEWS_DIR),$(ECO_CHECK_DIR)/col_paths.rpt,ECO revision)

# ---- Mutant proofs ----------------------------------------------------------

PROOF_DIR := $(BUILD_DIR)/proofs

.PHONY: mutant-proofs mutant-proofs-fault

# $(call proof_set,DESIGN,CANDIDATES,FOLDER,LIST,EXPECT): each NAME:PATCH of
# LIST by tests/proofs/run_proof.sh on the file set of DESIGN (rtl/ when
# empty), at CANDIDATES candidates when given. Every proof of the set runs,
# and the set fails if any of them failed.
proof_set = status=0; $(foreach proof,$(4),\
    $(if $(1),PROOF_DESIGN=$(1)) $(if $(2),PROOF_CANDIDATES=$(2)) tests/proofs/run_proof.sh \
    $(word 1,$(subst :, ,$(proof))) $(word 2,$(subst :, ,$(proof))) $(3) $(5) || status=1;) exit $$status

# Survivors of the mutation check that an own unit proof settles as equal,
# with the use of each changed net proved on its enclosing unit: survivors 3,
# 12, 19, 24 and 25 of the 12-candidate draw
PROOFS_12 := m12_previous_x_reset:tests/mutants/m12_previous_x_reset.patch \
             m25_read_busy:tests/mutants/m25_read_busy.patch \
             m03_collocated_word4:tests/mutants/m03_collocated_word4.patch \
             m03_collocated_use:none \
             m19_cost_a_hold:tests/mutants/m19_cost_a_hold_bit10.patch \
             m19_cost_a_use:none \
             m24_cost_b_use:none

# The same harness must find the difference of a mutant that shows.
PROOF_FAULTS := fault_previous_x:tests/mutants/fault_previous_x.patch \
                fault_collocated_word4:tests/mutants/fault_collocated_word4.patch \
                fault_group_found:tests/mutants/fault_group_found.patch \
                fault_cost_a_bit10:tests/probes/fault_cost_a_bit10.patch \
                fault_cost_a_late:tests/mutants/fault_cost_a_late.patch \
                fault_cost_b_unread:tests/mutants/fault_cost_b_unread.patch

# On A0's file set (rtl/), which the base and ECO revisions read. Survivor
# 19's use proof runs there by pdr alone (tests/proofs/m19_cost_a_use_pdr.sby).
PROOFS_A0 := $(subst m19_cost_a_use:none,m19_cost_a_use_pdr:none,$(PROOFS_12))

mutant-proofs:
	@mkdir -p $(PROOF_DIR)
	@$(call proof_set,,,$(PROOF_DIR),$(PROOFS_A0),proved)

mutant-proofs-fault:
	@mkdir -p $(PROOF_DIR)
	@$(call proof_set,,,$(PROOF_DIR),$(PROOF_FAULTS),differs)


# ---- Clock plan and hold cells ------------------------------------------------

.PHONY: macro-clock macro-clock-fault place-classes path-classes hold-cells eco-hold-cells doc-clock-picture mutant-probes \
        steady-state

# $(call macro_clock,DB,VIEWS_DIR,SDC,REPORT)
macro_clock = MACRO_DB=$(1) MACRO_VIEWS=$(2) MACRO_SDC=$(3) \
    $(call run_layout,scripts/macro_clock.tcl,$(4)); grep -v '^read \|^\[\|^generated-by' $(4)

# SRAM clock arrivals against the registers that write and read each SRAM,
# with the slack on both sides, on the routed base
macro-clock: $(VIEWS)
	@mkdir -p $(CHECK_DIR)
	$(call macro_clock,$(ROUTE_DB),$(VIEWS_DIR),constraints/func.sdc,$(CHECK_DIR)/macro_clock.rpt)

# The report must fail a core period that no SRAM read meets.
macro-clock-fault: $(VIEWS)
	@mkdir -p $(CHECK_DIR)
	@if MACRO_DB=$(ROUTE_DB) MACRO_VIEWS=$(VIEWS_DIR) MACRO_SDC=tests/faults/macro_clock_fault.sdc \
	    $(call layout_script,scripts/macro_clock.tcl) > $(CHECK_DIR)/macro_clock_fault.rpt 2>&1; then \
	    echo "the SRAM clock report passed a 3 ns core period"; exit 1; fi
	@grep -q '^FAIL .* SRAM checks with negative slack' $(CHECK_DIR)/macro_clock_fault.rpt \
	    || { tail -n 20 $(CHECK_DIR)/macro_clock_fault.rpt; echo "no slack failure reported"; exit 1; }
	@grep '^FAIL' $(CHECK_DIR)/macro_clock_fault.rpt
	@echo "the SRAM clock report failed the 3 ns core period as expected"

# Setup endpoints of the routed base under 0.3 ns of slack, by path class
# The same classes on the placed design, with ideal clocks and placement
# estimates, under 5% of the core period
place-classes: $(PLACE_DB)
	@mkdir -p $(CHECK_DIR)
	CLASS_DB=$(PLACE_DB) CLASS_LIMIT=0.42 CLASS_REPORT=$(CHECK_DIR)/place_classes.rpt \
	    $(call run_layout,scripts/path_classes.tcl,$(CHECK_DIR)/place_classes.log)
	@cat $(CHECK_DIR)/place_classes.rpt

path-classes: $(VIEWS)
	@mkdir -p $(CHECK_DIR)
	CLASS_DB=$(ROUTE_DB) CLASS_SPEF_SLOW=$(VIEWS_DIR)/partition_engine_slow.spef CLASS_LIMIT=0.3 \
	    CLASS_REPORT=$(CHECK_DIR)/path_classes.rpt \
	    $(call run_layout,scripts/path_classes.tcl,$(CHECK_DIR)/path_classes.log)
	@cat $(CHECK_DIR)/path_classes.rpt

# Hold cells of each revision by one rule, by class
hold-cells: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	HOLD_DB=$(FINAL_DB) HOLD_REPORT=$(CHECK_DIR)/hold_cells.rpt \
	    $(call run_layout,scripts/hold_cells.tcl,$(CHECK_DIR)/hold_cells.log)
	@cat $(CHECK_DIR)/hold_cells.rpt

eco-hold-cells: $(ECO_FINAL_DB)
	@mkdir -p $(ECO_CHECK_DIR)
	HOLD_DB=$(ECO_FINAL_DB) HOLD_REPORT=$(ECO_CHECK_DIR)/hold_cells.rpt \
	    $(call run_layout,scripts/hold_cells.tcl,$(ECO_CHECK_DIR)/hold_cells.log)
	@cat $(ECO_CHECK_DIR)/hold_cells.rpt

# Clock tree of the routed base, coloured by arrival, copied to doc/
doc-clock-picture: $(VIEWS) scripts/clock_tree_dump.tcl scripts/clock_tree_picture.py
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set"; exit 1; }
	@mkdir -p $(DOC_BUILD)
	TREE_DB=$(ROUTE_DB) TREE_VIEWS=$(VIEWS_DIR) TREE_OUT=$(DOC_BUILD)/clock_tree.csv \
	    $(call run_layout,scripts/clock_tree_dump.tcl,$(DOC_BUILD)/clock_tree_dump.log)
	$(PYTHON_EXE) scripts/clock_tree_picture.py $(DOC_BUILD)/clock_tree.csv $(DOC_BUILD)/clock_tree.png \
	    --title "partition_engine, clk tree, base revision"
	cp $(DOC_BUILD)/clock_tree.png doc/

# Simulation miter of the engine against copies with survivors 19 and 24 of
# the mutation check applied, with stalls; its fault target must be found.
mutant-probes:
	tests/probes/run_probe.sh all $(PROBE_SEEDS) $(PROBE_CYCLES)

PROBE_SEEDS  ?= 10
PROBE_CYCLES ?= 200000

# Interval between decision headers in the steady state (specification,
# section 5): the workload run of the bench on pictures whose CUs all lie
# inside, and on CTUs whose every CU8 has two PUs, at 12 and 20 candidates
STEADY_DIR := $(BUILD_DIR)/steady_state

steady-state:
	@mkdir -p $(STEADY_DIR)
	python3 tests/probes/steady_state.py $(STEADY_DIR)/cases_12 12
	python3 tests/probes/steady_state.py $(STEADY_DIR)/cases_20 20
	DESIGN=design.json BUILD_DIR=$(STEADY_DIR)/bench_a0 scripts/run_bench.sh '+test=workload '
	DESIGN=design_c20.json BUILD_DIR=$(STEADY_DIR)/bench_c20 scripts/run_bench.sh '+test=workload '
	@for run in a0:12: c20:20:+revision=a1; do \
	    bench=$${run%%:*}; rest=$${run#*:}; n=$${rest%%:*}; extra=$${rest#*:}; \
	    for case in full_picture full_records; do \
	        $(STEADY_DIR)/bench_$$bench/obj/partition_engine_tb +test=workload +case=$$case \
	            +cases=$(STEADY_DIR)/cases_$$n $$extra +period_ns=8.333 > $(STEADY_DIR)/$$bench-$$case.log 2>&1; \
	        figure=$$(sed -n 's/^FIGURE cycles_per_ctu //p' $(STEADY_DIR)/$$bench-$$case.log); \
	        grep -v '^- ' $(STEADY_DIR)/$$bench-$$case.log | tail -n 1 | grep -qx 'BENCH PASS' && [ -n "$$figure" ] \
	            || { echo "steady state: the run on $$case at N = $$n failed"; exit 1; }; \
	        echo "N = $$n, $$case: $$figure cycles per CTU"; \
	    done; \
	done

# ---- Spare cells ------------------------------------------------------------

.PHONY: spares spares-fault eco-spares

SPARE_CHECK_INPUTS := scripts/check_spares.tcl flow/settings/place.tcl flow/settings/common.tcl flow/corners.tcl

# $(call check_spares,DB,LOG)
check_spares = CHECK_DB=$(1) $(call run_layout,scripts/check_spares.tcl,$(2)); grep -E '^(PASS|FAIL)' $(2)

spares: $(FINAL_DB) $(SPARE_CHECK_INPUTS)
	@mkdir -p $(CHECK_DIR)
	$(call check_spares,$(FINAL_DB),$(CHECK_DIR)/spares.log)

eco-spares: $(ECO_FINAL_DB) $(SPARE_CHECK_INPUTS)
	@mkdir -p $(ECO_CHECK_DIR)
	$(call check_spares,$(ECO_FINAL_DB),$(ECO_CHECK_DIR)/spares.log)

# The check must fail a copy of the layout whose clusters lack a kind and
# where one spare is untied, and the spares' area against a share of 0.5%.
spares-fault: $(FINAL_DB) $(SPARE_CHECK_INPUTS) tests/cases/spare_damage.tcl
	@mkdir -p $(CHECK_DIR)
	@if CHECK_DB=$(FINAL_DB) CHECK_DAMAGE=tests/cases/spare_damage.tcl CHECK_AREA_SHARE=0.005 \
	    $(call layout_script,scripts/check_spares.tcl) > $(CHECK_DIR)/spares_fault.log 2>&1; then \
	    echo "the spare check passed a damaged layout"; exit 1; fi
	@grep '^spare damage' $(CHECK_DIR)/spares_fault.log
	@for item in cells intact area reach; do \
	    grep -q "^FAIL $$item" $(CHECK_DIR)/spares_fault.log || { tail -n 20 $(CHECK_DIR)/spares_fault.log; \
	    echo "no failure of $$item"; exit 1; }; done
	@grep '^FAIL' $(CHECK_DIR)/spares_fault.log
	@echo "the spare check failed the damaged layout as expected"

include metal.mk
include handoff.mk
include grade_133/grade.mk
include derivative_c20/derivative.mk

# ---- Spare picture ----------------------------------------------------------

.PHONY: doc-spare-picture

# Spare clusters of the base, with the spares that A1 takes, copied to doc/
doc-spare-picture: $(FINAL_DEF) $(A1_FINAL_DEF) scripts/spare_picture.py
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set"; exit 1; }
	@mkdir -p $(DOC_BUILD)
	$(PYTHON_EXE) scripts/spare_picture.py $(FINAL_DEF) $(DOC_BUILD)/spares.png --a1 $(A1_FINAL_DEF) \
	    --used $$(cat $(A1_DIR)/route/spares_used.txt) --title "partition_engine, spare clusters, A0 base"
	cp $(DOC_BUILD)/spares.png doc/

# ---- Sign-off build, after every include ----------------------------------

# Prerequisites are expanded as they are read, so these follow the files that
# set each configuration's needs.
signoff-inputs: $(BASE_SIGNOFF_NEEDS) $(ECO_SIGNOFF_NEEDS) $(A1_SIGNOFF_NEEDS) $(ECO_A1_SIGNOFF_NEEDS) \
                $(GRADE_133_SIGNOFF_NEEDS) $(C20_SIGNOFF_NEEDS)
signoff-runs: $(SIGNOFF_RUNS)
release-runs: $(RELEASE_RUNS)
own-checks: $(OWN_CHECKS)
own-proofs: $(OWN_PROOFS)
