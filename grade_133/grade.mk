#------------------------------------------------------------------------------
# grade.mk
# The 133 MHz grade: both revisions of layout at a 7.5 ns core clock
#------------------------------------------------------------------------------

# The grade builds the stages of the Makefile from the A1 RTL at 7.5 ns, in
# a build folder of its own, with the constraints and settings of
# grade_133/ over the 120 MHz grade's (flow/grade.tcl).
GRADE_133_BUILD ?= build/partition_engine_133

grade_133_make = $(MAKE) --no-print-directory DESIGN=design_133.json BUILD_DIR=$(GRADE_133_BUILD) \
    GRADE_DIR=grade_133 THREADS=$(THREADS)

.PHONY: grade-133 grade-133-place grade-133-cts grade-133-route grade-133-eco

grade-133-place:
	$(grade_133_make) place

grade-133-cts:
	$(grade_133_make) cts

grade-133-route:
	$(grade_133_make) route

# Base revision: views, timing, models and GDS
grade-133:
	$(grade_133_make) final gds

# ECO revision, a script on the grade's routed base
grade-133-eco:
	$(grade_133_make) eco-views eco-gds
