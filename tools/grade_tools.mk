# tool commands of the speed grade lzd_engine_1160

# synthesis at the grade's period, in the third ECO's copy of the sources as the ECO synthesis
GRADE_SYNTH_RUN = cd $(ECO3_SRC) && LZD_ENGINE_PERIOD=$(GRADE_PERIOD) \
  gatesyn $(CURDIR)/tools/synth.tcl $(abspath $(GRADE_FLOW)) $(FLOW_THREADS)

# floorplan and placement scripts of the release flow, with the grade's environment set by the caller
GRADE_LAYOUT_RUN = laypnr -threads $(FLOW_THREADS) -no_splash -log $(2) -exit $(1)

GRADE_TOOL_SETTINGS := tools/grade_layout.tcl
