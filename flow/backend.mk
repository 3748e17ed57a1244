# clock tree, routing, eco and finishing

include tools/backend_tools.mk

BUILD ?= build
BACKEND_DIR ?= $(BUILD)/flow
BACKEND_REPORTS := $(BACKEND_DIR)/reports
BACKEND_PLACED ?= $(BUILD)/flow/placed.odb
BACKEND_COMMON := flow/settings.tcl flow/backend_settings.tcl constraints/lzd_engine_func.sdc tools/backend_tools.mk
LAYOUT_PICTURE ?= doc/images/layout.png

ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_PLATFORM)/lef/fakeram7_2048x39.lef $(ASAP7_PLATFORM)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The fake macros have no layout, so they stay empty cells in the GDS.
GDS_ALLOW_EMPTY := fake.*

# A stage runs again only when the content of one of its inputs changes. Its stamp holds the
# checksums of those inputs and is written only after the stage has passed.
# backend_stage,NAME,SCRIPT,INPUT_DATABASE
define backend_stage
	@mkdir -p $(BACKEND_REPORTS)
	@stamp=$(BACKEND_DIR)/$(1).inputs; \
	{ sha256sum $(2) $(3) $(BACKEND_COMMON); echo "$(BACKEND_TOOL_VERSION) keep going: $$LAYOUT_KEEP_GOING"; } > $$stamp.new || exit 1; \
	if [ -f $(BACKEND_DIR)/$(1).odb ] && cmp -s $$stamp.new $$stamp; then \
	  rm $$stamp.new; echo "$(1): inputs unchanged"; \
	else \
	  rm -f $$stamp; echo "$(1): running, log in $(BACKEND_DIR)/$(1).log"; start=$$(date +%s); \
	  LAYOUT_DIR=$(BACKEND_DIR) LAYOUT_INPUT=$(3) $(call BACKEND_RUN,$(2),$(BACKEND_DIR)/$(1).log) > /dev/null 2>&1 \
	    || { tail -20 $(BACKEND_DIR)/$(1).log; cat $(BACKEND_REPORTS)/$(1).faults 2>/dev/null; exit 1; }; \
	  if grep -E '$(BACKEND_LOG_FAULTS)' $(BACKEND_DIR)/$(1).log; then echo "$(1): faults above" >&2; exit 1; fi; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  if [ -s $(BACKEND_REPORTS)/$(1).faults ]; then echo "$(1): kept going past these faults:"; cat $(BACKEND_REPORTS)/$(1).faults; fi; \
	  mv $$stamp.new $$stamp; \
	fi
endef

.PHONY: cts route eco finish gds layout layout-picture views

cts:
	$(call backend_stage,cts,flow/cts.tcl,$(BACKEND_PLACED))
	@cat $(BACKEND_REPORTS)/cts.timing.txt $(BACKEND_REPORTS)/cts.insertion.txt

route: cts
	$(call backend_stage,route,flow/route.tcl,$(BACKEND_DIR)/cts.odb)
	@cat $(BACKEND_REPORTS)/route.timing.txt

eco: route
	$(call backend_stage,eco,flow/eco.tcl,$(BACKEND_DIR)/route.odb)
	@cat $(BACKEND_REPORTS)/eco.timing.txt

finish: eco
	$(call backend_stage,final,flow/finish.tcl,$(BACKEND_DIR)/eco.odb)

gds: finish
	@stamp=$(BACKEND_DIR)/final.gds.inputs; \
	{ sha256sum flow/merge_gds.py $(BACKEND_DIR)/final.def $(GDS_LEFS) $(GDS_CELLS); echo "$(GDS_ALLOW_EMPTY)"; } > $$stamp.new || exit 1; \
	if [ -f $(BACKEND_DIR)/final.gds ] && cmp -s $$stamp.new $$stamp; then \
	  rm $$stamp.new; echo "gds: inputs unchanged"; \
	else \
	  rm -f $$stamp; echo "gds: merging, log in $(BACKEND_DIR)/gds.log"; \
	  klayout -zz -r flow/merge_gds.py \
	    -rd def_file=$(BACKEND_DIR)/final.def \
	    -rd lef_files="$(GDS_LEFS)" \
	    -rd gds_files="$(GDS_CELLS)" \
	    -rd tech_file=$(ASAP7_PLATFORM)/KLayout/asap7.lyt \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -rd out_file=$(BACKEND_DIR)/final.gds > $(BACKEND_DIR)/gds.log 2>&1 \
	    || { tail -20 $(BACKEND_DIR)/gds.log; exit 1; }; \
	  mv $$stamp.new $$stamp; \
	fi

layout: gds

layout-picture: finish
	mkdir -p $(dir $(LAYOUT_PICTURE))
	LAYOUT_DEF=$(BACKEND_DIR)/final.def LAYOUT_PICTURE=$(LAYOUT_PICTURE) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit scripts/layout_picture.tcl \
	  > $(BACKEND_DIR)/picture.log 2>&1 || { tail -20 $(BACKEND_DIR)/picture.log; exit 1; }

# Hand-off views from the final routed database, each timing view in a session of its own
# corner. The Liberty views are written from the func constraints without set_driving_cell,
# which write_timing_model would count into every arc from a port. The constraints of both
# modes are resolved at each corner by flow/view_sdc.tcl in openroad, the sign-off's timer.
VIEWS_DIR := $(BACKEND_DIR)/views
VIEWS_WORK := $(BACKEND_DIR)/views_work
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
views: gds
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	grep -v '^set_driving_cell' constraints/lzd_engine_func.sdc > $(VIEWS_WORK)/lzd_engine_timing_model.sdc
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: corner $$corner, log in $(VIEWS_WORK)/views_$$corner.log"; \
	  LAYOUT_DIR=$(BACKEND_DIR) LAYOUT_VIEWS=$(VIEWS_DIR) LAYOUT_VIEW_CORNER=$$corner \
	    LAYOUT_VIEW_SDC=$(VIEWS_WORK)/lzd_engine_timing_model.sdc \
	    $(call BACKEND_RUN,flow/views.tcl,$(VIEWS_WORK)/views_$$corner.log) > /dev/null 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/views_$$corner.log; exit 1; }; \
	  if grep -E '$(BACKEND_LOG_FAULTS)' $(VIEWS_WORK)/views_$$corner.log; then exit 1; fi; \
	  for mode in $(VIEW_MODES); do \
	    echo "views: constraints of mode $$mode at corner $$corner, log in $(VIEWS_WORK)/sdc_$${mode}_$$corner.log"; \
	    LAYOUT_DIR=$(BACKEND_DIR) LAYOUT_VIEWS=$(VIEWS_DIR) LAYOUT_VIEW_CORNER=$$corner LAYOUT_VIEW_MODE=$$mode \
	      openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit flow/view_sdc.tcl > $(VIEWS_WORK)/sdc_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(VIEWS_WORK)/sdc_$${mode}_$$corner.log; exit 1; }; \
	    if grep -E '$(BACKEND_LOG_FAULTS)' $(VIEWS_WORK)/sdc_$${mode}_$$corner.log; then exit 1; fi; \
	    grep '^view SDC' $(VIEWS_WORK)/sdc_$${mode}_$$corner.log; \
	  done; \
	done
	python3 scripts/check_lef.py --lef $(VIEWS_DIR)/lzd_engine.lef --netlist $(BACKEND_DIR)/final.v
	cp $(BACKEND_DIR)/final.gds $(VIEWS_DIR)/lzd_engine.gds
	cp $(BACKEND_DIR)/final.odb $(VIEWS_DIR)/lzd_engine.odb
	cp $(BACKEND_DIR)/final.def $(VIEWS_DIR)/lzd_engine.def
	cp $(BACKEND_DIR)/final.v $(VIEWS_DIR)/lzd_engine.v
	cp $(BACKEND_DIR)/final_power.v $(VIEWS_DIR)/lzd_engine_power.v
	ls $(VIEWS_DIR)

# Static drop estimate of the final layout from the instance powers of a sign-off power run,
# to judge a grid before the sign-off's own ir check (the plan, section "Power grid").
IR_POWER ?= $(BUILD)/signoff/lzd_engine/power/instances.tsv
IR_ESTIMATE_DIR := $(BACKEND_DIR)/ir_estimate
.PHONY: ir-estimate
ir-estimate: finish
	@test -s $(IR_POWER) || { echo "ir-estimate: no instance power table at $(IR_POWER)"; exit 1; }
	IR_LAYOUT=$(BACKEND_DIR)/final.def IR_POWER=$(IR_POWER) IR_OUT=$(IR_ESTIMATE_DIR) \
	  $(call BACKEND_RUN,scripts/ir_estimate.tcl,$(BACKEND_DIR)/ir_estimate.log) > /dev/null 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/ir_estimate.log; exit 1; }
	@grep -E '^ir estimate|Percentage drop' $(BACKEND_DIR)/ir_estimate.log
	for net in VDD VSS; do python3 scripts/ir_regions.py --def $(BACKEND_DIR)/final.def --net $$net \
	  --voltage $(IR_ESTIMATE_DIR)/$$net.voltage.csv || exit 1; done

# The view constraints read by a top-level session from the views alone, at every corner and
# mode, in openroad, the sign-off's timer; each must give the clocks, slacks and unconstrained
# endpoints of the mode's own SDC read in the same way.
.PHONY: views-readback
views-readback:
	@test -s $(VIEWS_DIR)/lzd_engine.v || { echo "views-readback: no views in $(VIEWS_DIR); run make views"; exit 1; }
	@for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do for source in view mode; do \
	  stem=$(VIEWS_WORK)/readback_$${mode}_$${corner}_$$source; \
	  VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_SOURCE=$$source VIEW_REPORT=$$stem.unconstrained \
	    openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit scripts/view_readback.tcl > $$stem.log 2>&1 \
	    || { tail -5 $$stem.log; exit 1; }; \
	  if grep -E '$(BACKEND_LOG_FAULTS)' $$stem.log; then exit 1; fi; \
	  grep '^view readback' $$stem.log || { echo "views-readback: no result in $$stem.log"; exit 1; }; \
	done; \
	view=$$(grep '^view readback' $(VIEWS_WORK)/readback_$${mode}_$${corner}_view.log | sed 's/.*: //'); \
	own=$$(grep '^view readback' $(VIEWS_WORK)/readback_$${mode}_$${corner}_mode.log | sed 's/.*: //'); \
	if [ "$$view" != "$$own" ]; then echo "views-readback: $$mode at $$corner differs from the mode's own constraints"; exit 1; fi; \
	done; done
