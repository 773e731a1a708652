#------------------------------------------------------------------------------
# flow.mk
# Tool binaries and command lines of the flow
#------------------------------------------------------------------------------

SYNTH_TOOL   ?= gatesyn
LAYOUT_TOOL  ?= laypnr
VIEW_TOOL    ?= openroad
STREAM_TOOL  ?= klayout

# ---- Sessions ---------------------------------------------------------------

# One layout session runs one Tcl script and exits.
layout_session = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)

# Pictures need an open viewer, since the layout tool draws none.
view_session   = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_splash -exit

# Annotated pictures need the viewer's window, drawn off screen. The window
# waits for input after an error, so the session has a time limit.
gui_session    = QT_QPA_PLATFORM=offscreen timeout 300 $(VIEW_TOOL) -no_splash -gui

tool_versions  = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version

# ---- Steps ------------------------------------------------------------------

# $(call run_synthesis,LOG)
# A constraint that gatesyn cannot apply, such as a pattern that matches
# nothing, is only a warning there (SDC-002), so it fails the step here.
run_synthesis = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }; \
    ! grep 'SDC-002' $(1)

# $(call run_layout,SCRIPT,LOG)
run_layout = $(layout_session) $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }

# $(call run_view,SCRIPT,LOG)
run_view = $(view_session) $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }

# $(call run_gui,SCRIPT,LOG)
run_gui = $(gui_session) $(1) > $(2) 2>&1 < /dev/null || { tail -n 20 $(2); exit 1; }

# $(call run_stream,SCRIPT,LOG)
# The stream script is plain Tcl, and starts the layout viewer on the merge.
run_stream = STREAM_TOOL=$(STREAM_TOOL) tclsh $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
