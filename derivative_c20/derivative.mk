#------------------------------------------------------------------------------
# derivative.mk
# The 20-candidate derivative: one revision at 120 MHz on its own outline
#------------------------------------------------------------------------------

# The derivative builds the stages of the Makefile from its own file set
# (design_c20.json: A1's RTL with the top of rtl_c20/), in a build folder of
# its own, with the settings of derivative_c20/settings/ over the block's
# (flow/grade.tcl). Its constraints are the block's.
C20_BUILD   ?= build/partition_engine_c20
C20_HANDOFF := $(HANDOFF_DIR)/derivative_c20

c20_make = $(MAKE) --no-print-directory DESIGN=design_c20.json BUILD_DIR=$(C20_BUILD) \
    GRADE_DIR=derivative_c20 THREADS=$(THREADS)

.PHONY: rtl-c20 rtl-c20-check rtl-c20-check-fault cases-c20 c20-synth c20-floorplan c20-place c20-cts \
        c20-route c20 c20-checks c20-mutant-proofs c20-ci c20-function c20-handoff c20-handoff-compare \
        c20-handoff-pins c20-signoff doc-c20-pictures c20-picture-run

# ---- RTL and cases ------------------------------------------------------------

# The derivative's top is written from the A1 top; CI checks that it is.
rtl-c20:
	python3 scripts/derive_rtl.py rtl_a1/partition_engine.v rtl_c20/partition_engine.v

rtl-c20-check:
	python3 scripts/derive_rtl.py rtl_a1/partition_engine.v rtl_c20/partition_engine.v --check

# The check must fail a top that differs from the A1 top by one line.
rtl-c20-check-fault:
	@mkdir -p $(C20_BUILD)/check
	@sed 's/parameter CANDIDATES = 20/parameter CANDIDATES = 16/' rtl_c20/partition_engine.v \
	    > $(C20_BUILD)/check/partition_engine_16.v
	@if python3 scripts/derive_rtl.py rtl_a1/partition_engine.v $(C20_BUILD)/check/partition_engine_16.v \
	    --check; then echo "the check passed a top with CANDIDATES = 16"; exit 1; fi
	@echo "the check failed a top with CANDIDATES = 16 as expected"

# The reference model writes every case folder at 20 candidates again.
cases-c20:
	python3 model/gen_cases.py --n 20 --out tests/cases_c20

# ---- Layout -------------------------------------------------------------------

c20-synth:
	$(c20_make) synth

c20-floorplan:
	$(c20_make) floorplan

c20-place:
	$(c20_make) place

c20-cts:
	$(c20_make) cts

c20-route:
	$(c20_make) route

c20:
	$(c20_make) final gds

# ---- Checks -------------------------------------------------------------------

# The block's checks, run on the derivative's layout. Its cell count is held
# against the planned 42,000.
c20-checks: c20
	$(c20_make) final-checks final-checks-fault spares spares-fault hold-cells macro-clock \
	    macro-clock-fault path-classes synth-units
	python3 scripts/check_cells.py --planned 42000 $(C20_BUILD)/synth/synth.v

# Proofs of the derivative's mutation survivors 12, 19, 24 and 25, on its file
# set at 20 candidates. Its draw sets mutant 3 aside, so the block's proofs
# of survivor 3 are not run here.
PROOFS_C20 := $(filter-out m03_%,$(PROOFS_12))

c20-mutant-proofs:
	@mkdir -p $(C20_BUILD)/proofs
	@$(call proof_set,design_c20.json,20,$(C20_BUILD)/proofs,$(PROOFS_C20),proved)

# The derivative through placement, with the floorplan check and its fault,
# the equivalence of its placed netlist and the early sign-off on its DEF
c20-ci:
	$(c20_make) place check-floorplan check-floorplan-fault equiv-place
	signoff run signoff/partition_engine_c20.toml --early $(C20_BUILD)/place/place.def -D c20=$(C20_BUILD) \
	    -j $(THREADS) --out $(C20_BUILD)/signoff/early

# The bench, coverage and mutants on the derivative's RTL
c20-function:
	signoff run signoff/partition_engine_c20.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    -D c20=$(C20_BUILD) --out $(C20_BUILD)/signoff/function

# ---- Hand-off views -------------------------------------------------------------

c20_handoff_make = $(c20_make) HANDOFF_DIR=$(C20_HANDOFF) HANDOFF_REVISIONS=base \
    source_base="the routed 20-candidate derivative"

c20-handoff: c20
	$(c20_handoff_make) handoff-base

c20-handoff-compare: c20-handoff
	$(c20_handoff_make) $(C20_HANDOFF)/reports/compare.rpt

c20-handoff-pins: c20-handoff
	$(c20_handoff_make) $(C20_HANDOFF)/reports/base_pins.rpt

# ---- Sign-off -------------------------------------------------------------------

C20_SIGNOFF_NEEDS = c20 c20-handoff
c20_signoff = signoff run signoff/partition_engine_c20.toml $(1) -D c20=$(C20_BUILD) -D handoff=$(HANDOFF_DIR) \
    -j $(SIGNOFF_JOBS)

.PHONY: c20-signoff-run c20-release-run c20-own-checks

c20-signoff: $(C20_SIGNOFF_NEEDS)
	$(call c20_signoff,$(SIGNOFF_ARGS))
c20-signoff-run:
	$(call c20_signoff,$(SIGNOFF_ARGS))
c20-release-run:
	$(call c20_signoff,--release --out build/signoff/release-partition_engine_c20)
c20-own-checks: c20-checks chain-break chain-break-fault

# ---- Pictures -------------------------------------------------------------------

# Floorplan of the derivative and its clk tree by arrival, copied to doc/
doc-c20-pictures: c20 flow/floorplan_picture.tcl scripts/clock_tree_dump.tcl scripts/clock_tree_picture.py
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set"; exit 1; }
	@mkdir -p $(C20_BUILD)/doc
	PICTURE_DEF=$(C20_BUILD)/final/final.def PICTURE_FILE=$(C20_BUILD)/doc/layout_c20.png \
	    PICTURE_TITLE="partition_engine, 20-candidate derivative" \
	    $(c20_make) c20-picture-run
	TREE_DB=$(C20_BUILD)/route/route.odb TREE_VIEWS=$(C20_BUILD)/views TREE_OUT=$(C20_BUILD)/doc/clock_tree.csv \
	    $(c20_make) grade-133-tree-dump
	$(PYTHON_EXE) scripts/clock_tree_picture.py $(C20_BUILD)/doc/clock_tree.csv \
	    $(C20_BUILD)/doc/clock_tree_c20.png --title "partition_engine, clk tree, 20-candidate derivative"
	@test -s $(C20_BUILD)/doc/layout_c20.png || { echo "the layout picture was not written"; exit 1; }
	cp $(C20_BUILD)/doc/layout_c20.png $(C20_BUILD)/doc/clock_tree_c20.png doc/

# The picture reads the derivative's macro views, so it runs in its make.
c20-picture-run:
	$(call run_gui,flow/floorplan_picture.tcl,$(C20_BUILD)/doc/picture.log)
