#------------------------------------------------------------------------------
# grade.mk
# Tool command lines of a speed grade
#------------------------------------------------------------------------------

# A speed grade (GRADE_DIR set) runs every synthesis and layout script
# through flow/grade.tcl, which reads the grade's own constraints and
# settings where it has them. Without GRADE_DIR the command lines of
# flow.mk stand unchanged.
ifneq ($(GRADE_DIR),)

GRADE_FILES := flow/grade.tcl tools/grade.mk tools/synth_grade.tcl $(sort $(wildcard $(GRADE_DIR)/constraints/*.sdc $(GRADE_DIR)/settings/*.tcl))

# $(call synth_script,SCRIPT): one synthesis script of the grade
synth_script = GRADE_DIR=$(GRADE_DIR) GRADE_SCRIPT=tools/synth_grade.tcl SYNTH_GRADE_SCRIPT=$(1) \
    $(SYNTH_TOOL) flow/grade.tcl

run_synthesis = $(call synth_script,tools/synth.tcl) > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }; \
    ! grep 'SDC-002' $(1)

run_layout = GRADE_DIR=$(GRADE_DIR) GRADE_SCRIPT=$(1) $(layout_session) flow/grade.tcl > $(2) 2>&1 \
    || { tail -n 20 $(2); exit 1; }

# Pictures read the grade's macro views too.
run_view = GRADE_DIR=$(GRADE_DIR) GRADE_SCRIPT=$(1) $(view_session) flow/grade.tcl > $(2) 2>&1 \
    || { tail -n 20 $(2); exit 1; }

run_gui = GRADE_DIR=$(GRADE_DIR) GRADE_SCRIPT=$(1) $(gui_session) flow/grade.tcl > $(2) 2>&1 < /dev/null \
    || { tail -n 20 $(2); exit 1; }

else

synth_script = $(SYNTH_TOOL) $(1)

endif
