FLOW_OUT := build/flow
FLOW_THREADS ?= 7
ROUTE_THREADS ?= 7
PNR_HOOKS ?= tools/pnr_hooks.tcl
PNR_VIEW_HOOKS ?= tools/pnr_view_hooks.tcl
OPENROAD ?= openroad

# the two slice shapes share the slice's scripts, settings and constraints where they have none
# of their own
SLICE_SHAPES := ttt_slice_lower ttt_slice_upper
family = $(if $(filter $(SLICE_SHAPES),$(1)),ttt_slice,$(1))
level_file = $(or $(wildcard flow/$(1)/$(2)),flow/$(call family,$(1))/$(2))
level_files = $(sort $(wildcard $(foreach name,$(2),flow/$(1)/$(name) flow/$(call family,$(1))/$(name))))
level_sdc = constraints/$(call family,$(1))_$(2).sdc

NETLIST_ttt_slice_lower := build/synth/ttt_slice_lower/synth.v
NETLIST_ttt_slice_upper := build/synth/ttt_slice_upper/synth.v
NETLIST_ttt_mapper := build/synth/ttt_mapper/synth.v
SLICE_ABSTRACTS := $(foreach shape,$(SLICE_SHAPES),$(FLOW_OUT)/$(shape)/$(shape).lef)
SLICE_TIMING_VIEWS := $(foreach shape,$(SLICE_SHAPES),$(foreach corner,SS TT FF,$(FLOW_OUT)/$(shape)/$(shape)_$(corner).lib))
FINAL_VIEWS_ttt_mapper := $(foreach shape,$(SLICE_SHAPES),$(FLOW_OUT)/$(shape)/$(shape)_FF.lib)
FLOW_VIEWS_ttt_mapper := $(SLICE_ABSTRACTS) $(foreach shape,$(SLICE_SHAPES),$(FLOW_OUT)/$(shape)/$(shape)_SS.lib)
FLOW_RUN = LEVEL=$* OUT_DIR=$(FLOW_OUT)/$* NETLIST=$(NETLIST_$*) SDC=$(call level_sdc,$*,func) PNR_HOOKS=$(PNR_HOOKS)
SDC_FILES = $(call level_sdc,$(1),func) $(call level_sdc,$(1),common)

.PHONY: flow handoff pin-order-fails check-floorplan check-floorplan-fails pictures
flow: $(foreach level,$(LEVELS),flow-$(level))
flow-%: $(FLOW_OUT)/%/6_final.gds $(FLOW_OUT)/%/4_place.png $(FLOW_OUT)/%/6_final.png ;


# the tree and ECO stages: a level's own script where it has one, else the common one, and the
# level's clock trim where it has one
cts_script = $(or $(wildcard flow/$(1)/cts.tcl),flow/cts.tcl)
route_script = $(or $(wildcard flow/$(1)/route.tcl),flow/route.tcl)
eco_script = $(or $(wildcard flow/$(1)/eco.tcl),flow/eco.tcl)

# stamps: a stage runs again when the contents of its scripts, settings or inputs change, never
# on new dates alone, so a netlist or view rewritten with the same text leaves the layout as it is
$(FLOW_OUT)/%/floorplan.sha: FORCE | $$(NETLIST_$$*) $$(FLOW_VIEWS_$$*)
	$(call content_stamp,flow/common.tcl $(call level_files,$*,settings.tcl floorplan.tcl outline.tcl power.tcl) \
	    $(call SDC_FILES,$*) $(wildcard $(PNR_HOOKS)) $(NETLIST_$*) $(FLOW_VIEWS_$*),$(PNR))
$(FLOW_OUT)/%/scan.sha: FORCE
	$(call content_stamp,flow/common.tcl $(call level_files,$*,settings.tcl) flow/scan_swap.tcl,$(PNR))
$(FLOW_OUT)/%/place.sha: FORCE
	$(call content_stamp,flow/common.tcl $(call level_files,$*,settings.tcl) flow/place.tcl flow/scan_stitch.tcl flow/reports.tcl \
	    $(call SDC_FILES,$*) $(wildcard $(PNR_HOOKS)),$(PNR) $(FLOW_THREADS))
$(FLOW_OUT)/%/cts.sha: FORCE
	$(call content_stamp,flow/common.tcl flow/corners.tcl $(call level_files,$*,settings.tcl closing.tcl clock.tcl clock_trim.tcl scan_order.tcl) \
	    $(call cts_script,$*) $(call SDC_FILES,$*) $(wildcard $(PNR_HOOKS)),$(PNR) $(FLOW_THREADS))
$(FLOW_OUT)/%/final_route.sha: FORCE
	$(call content_stamp,flow/common.tcl flow/corners.tcl $(call level_files,$*,settings.tcl closing.tcl) $(call route_script,$*) $(wildcard $(PNR_HOOKS)),$(PNR) $(ROUTE_THREADS))
$(FLOW_OUT)/%/eco.sha: FORCE
	$(call content_stamp,flow/common.tcl flow/corners.tcl $(call level_files,$*,settings.tcl closing.tcl clock_trim.tcl eco_repair.tcl) \
	    $(call eco_script,$*) $(wildcard $(PNR_HOOKS) $(PNR_VIEW_HOOKS)),$(PNR) $(ROUTE_THREADS))
$(FLOW_OUT)/%/finish.sha: FORCE
	$(call content_stamp,flow/common.tcl flow/corners.tcl $(call level_files,$*,settings.tcl closing.tcl) flow/finish.tcl $(wildcard $(PNR_HOOKS)),$(PNR) $(FLOW_THREADS))
$(FLOW_OUT)/%/views.sha: FORCE
	$(call content_stamp,flow/common.tcl $(call level_files,$*,settings.tcl closing.tcl) flow/abstract.tcl $(call SDC_FILES,$*) $(wildcard $(PNR_HOOKS) $(PNR_VIEW_HOOKS)),$(PNR))

# stages
$(FLOW_OUT)/%/1_floorplan.odb: $(FLOW_OUT)/%/floorplan.sha
	$(FLOW_RUN) THREADS=$(FLOW_THREADS) $(PNR) -no_splash -exit flow/$*/floorplan.tcl > $(@D)/1_floorplan.log 2>&1 \
	    || { grep -m 5 'ERROR\|Error' $(@D)/1_floorplan.log; exit 1; }
	grep -h '^outline\|^utilization\|^pins\|^macro\|^region' $(@D)/1_floorplan.log

$(FLOW_OUT)/%/2_scan.odb: $(FLOW_OUT)/%/scan.sha $(FLOW_OUT)/%/1_floorplan.odb
	$(FLOW_RUN) THREADS=$(FLOW_THREADS) $(PNR) -no_splash -exit flow/scan_swap.tcl > $(@D)/2_scan.log 2>&1 \
	    || { grep -m 5 'ERROR\|Error' $(@D)/2_scan.log; exit 1; }
	grep -h '^scan' $(@D)/2_scan.log

$(FLOW_OUT)/%/4_place.odb: $(FLOW_OUT)/%/place.sha $(FLOW_OUT)/%/2_scan.odb
	$(FLOW_RUN) THREADS=$(FLOW_THREADS) $(PNR) -no_splash -exit flow/place.tcl > $(@D)/4_place.log 2>&1 \
	    || { grep -m 5 'ERROR\|Error' $(@D)/4_place.log; exit 1; }
	grep -h '^scan\|^4_place: ' $(@D)/4_place.log

# The stage writes its DEF just after its database. A pattern rule with both as targets ran
# again on every call, so the DEF follows the database instead.
$(FLOW_OUT)/%/4_place.def: $(FLOW_OUT)/%/4_place.odb ;


# the closing stages: clock tree with setup and hold repair at both corners, the final route with
# repair on extracted wires, then fillers, extraction and the final netlist
$(FLOW_OUT)/%/5_cts.odb: $(FLOW_OUT)/%/cts.sha $(FLOW_OUT)/%/4_place.odb $$(FINAL_VIEWS_$$*)
	$(FLOW_RUN) THREADS=$(FLOW_THREADS) $(PNR) -no_splash -exit $(call cts_script,$*) > $(@D)/5_cts.log 2>&1 \
	    || { grep -m 5 'ERROR\|Error' $(@D)/5_cts.log; exit 1; }
	grep -h '^5_cts' $(@D)/5_cts.log

$(FLOW_OUT)/%/6_route.odb: $(FLOW_OUT)/%/final_route.sha $(FLOW_OUT)/%/5_cts.odb
	$(FLOW_RUN) THREADS=$(ROUTE_THREADS) $(PNR) -no_splash -exit $(call route_script,$*) > $(@D)/6_route.log 2>&1 \
	    || { grep -m 5 'ERROR\|Error' $(@D)/6_route.log; exit 1; }
	grep -h '^6_groute\|^route' $(@D)/6_route.log

$(FLOW_OUT)/%/6_route_check.log: $(FLOW_OUT)/%/6_route.odb flow/route_check.tcl
	$(FLOW_RUN) THREADS=$(FLOW_THREADS) $(PNR) -no_splash -exit flow/route_check.tcl > $@.next 2>&1 \
	    || { grep -m 5 'ERROR\|Error' $@.next; exit 1; }
	mv $@.next $@

# changes on the routed database that the sign-off run called for; a repair there may be timed
# as the views are, so the stage reads their hooks too
$(FLOW_OUT)/%/6_eco.odb: $(FLOW_OUT)/%/eco.sha $(FLOW_OUT)/%/6_route.odb
	$(FLOW_RUN) PNR_VIEW_HOOKS=$(PNR_VIEW_HOOKS) THREADS=$(ROUTE_THREADS) $(PNR) -no_splash -exit $(call eco_script,$*) > $(@D)/6_eco.log 2>&1 \
	    || { grep -m 5 'ERROR\|Error' $(@D)/6_eco.log; exit 1; }
	grep -h '^eco' $(@D)/6_eco.log

$(FLOW_OUT)/%/6_final.odb: $(FLOW_OUT)/%/finish.sha $(FLOW_OUT)/%/6_eco.odb
	$(FLOW_RUN) THREADS=$(FLOW_THREADS) $(PNR) -no_splash -exit flow/finish.tcl > $(@D)/6_final.log 2>&1 \
	    || { grep -m 5 'ERROR\|Error' $(@D)/6_final.log; exit 1; }
	grep -h '^6_final' $(@D)/6_final.log
$(FLOW_OUT)/%/6_final.def $(FLOW_OUT)/%/6_final.v $(FLOW_OUT)/%/6_final.spef: $(FLOW_OUT)/%/6_final.odb ;

# each level's abstract and its timing view at each corner, one corner a session, for the level
# above and for hand-off
level_view = LEVEL=$(1) OUT_DIR=$(FLOW_OUT)/$(1) SDC=$(call level_sdc,$(1),func) PNR_HOOKS=$(PNR_HOOKS) PNR_VIEW_HOOKS=$(PNR_VIEW_HOOKS) \
    THREADS=$(FLOW_THREADS) CORNER=$(2) $(PNR) -no_splash -exit flow/abstract.tcl > $(FLOW_OUT)/$(1)/views_$(2).log 2>&1 \
    || { grep -m 5 'ERROR\|Error' $(FLOW_OUT)/$(1)/views_$(2).log; exit 1; }
define level_views
$(FLOW_OUT)/$(1)/$(1).lef $(FLOW_OUT)/$(1)/$(1)_SS.lib &: $(FLOW_OUT)/$(1)/views.sha $(FLOW_OUT)/$(1)/6_final.odb
	$$(call level_view,$(1),SS)
$(FLOW_OUT)/$(1)/$(1)_%.lib: $(FLOW_OUT)/$(1)/views.sha $(FLOW_OUT)/$(1)/6_final.odb
	$$(call level_view,$(1),$$*)
endef
$(foreach level,$(SLICE_SHAPES) ttt_mapper,$(eval $(call level_views,$(level))))

# GDS: the final DEF streamed through the kit's cell layouts, and at the top the slices' GDS
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_GDS_CELLS := $(wildcard $(ASAP7)/gds/asap7sc7p5t_28_*_220121a.gds)
KIT_GDS_LEFS := $(TECH_LEF) $(filter-out $(TECH_LEF),$(VIEW_LEFS))
GDS_CELLS_ttt_slice_lower := $(KIT_GDS_CELLS)
GDS_CELLS_ttt_slice_upper := $(KIT_GDS_CELLS)
GDS_BUILT_ttt_mapper := $(foreach shape,$(SLICE_SHAPES),$(FLOW_OUT)/$(shape)/6_final.gds)
GDS_CELLS_ttt_mapper := $(KIT_GDS_CELLS) $(GDS_BUILT_ttt_mapper)
GDS_LEFS_ttt_slice_lower := $(KIT_GDS_LEFS)
GDS_LEFS_ttt_slice_upper := $(KIT_GDS_LEFS)
GDS_LEFS_ttt_mapper := $(KIT_GDS_LEFS) $(SLICE_ABSTRACTS)
# a static pattern, because an implicit rule may not stand twice in one chain (the top's GDS on
# the slices')
$(foreach level,$(LEVELS),$(FLOW_OUT)/$(level)/6_final.gds): $(FLOW_OUT)/%/6_final.gds: $(FLOW_OUT)/%/6_final.def flow/gds.py $$(GDS_BUILT_$$*)
	GDS_DEF=$< GDS_OUT=$@ GDS_TOP=$* GDS_TECH=$(ASAP7)/KLayout/asap7.lyt GDS_LEFS="$(GDS_LEFS_$*)" \
	    GDS_CELLS="$(GDS_CELLS_$*)" GDS_ALLOW_EMPTY='^fake' $(KLAYOUT_PYTHON) flow/gds.py \
	    > $(@D)/6_final_gds.log 2>&1 || { tail -5 $(@D)/6_final_gds.log; exit 1; }
	tail -1 $(@D)/6_final_gds.log

# pin order along each edge of a final layout, the steps of a rectilinear outline included
%/6_final.pins: %/6_final.def scripts/pin_order
	scripts/pin_order $< $@

# the same on broken copies of a level's placed DEF: a west pin moved 1 um into the core, and the
# layout cut off inside its pins
off_edge_pin = $(if $(filter ttt_mapper,$(1)),cli0_data[0],cli_data[0])
pin-order-fails: $(foreach level,$(LEVELS),pin-order-fails-$(level))
pin-order-fails-%: $(FLOW_OUT)/%/4_place.def FORCE
	mkdir -p $(FLOW_OUT)/$*/pin_order_fails
	tclsh scripts/break_def.tcl $< $(FLOW_OUT)/$*/pin_order_fails/off_edge.def move_pin '$(call off_edge_pin,$*)' 1.0 0
	! scripts/pin_order $(FLOW_OUT)/$*/pin_order_fails/off_edge.def $(FLOW_OUT)/$*/pin_order_fails/off_edge.pins \
	    > $(FLOW_OUT)/$*/pin_order_fails/off_edge.log 2>&1
	grep -F 'pin_order: $(call off_edge_pin,$*): ' $(FLOW_OUT)/$*/pin_order_fails/off_edge.log
	sed '/^END PINS/,$$d' $< > $(FLOW_OUT)/$*/pin_order_fails/cut.def
	! scripts/pin_order $(FLOW_OUT)/$*/pin_order_fails/cut.def $(FLOW_OUT)/$*/pin_order_fails/cut.pins \
	    > $(FLOW_OUT)/$*/pin_order_fails/cut.log 2>&1
	grep 'ends inside its PINS section' $(FLOW_OUT)/$*/pin_order_fails/cut.log
	@echo "pin-order-fails-$*: a pin off its edge and a layout cut off inside its pins fail, as they must"

# hand-off views of each level: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of
# each mode and the pin order of each edge
HANDOFF_VIEWS = $(FLOW_OUT)/$(1)/$(1).lef $(foreach corner,SS TT FF,$(FLOW_OUT)/$(1)/$(1)_$(corner).lib)
handoff: $(foreach level,$(LEVELS),handoff-$(level))
handoff-%: $(FLOW_OUT)/%/6_final.gds $(FLOW_OUT)/%/6_final.v $(FLOW_OUT)/%/6_final.spef $(FLOW_OUT)/%/6_final.pins \
    $$(call HANDOFF_VIEWS,$$*) FORCE
	rm -rf build/handoff/$* && mkdir -p build/handoff/$*
	cp $(FLOW_OUT)/$*/6_final.gds build/handoff/$*/$*.gds
	cp $(FLOW_OUT)/$*/6_final.v build/handoff/$*/$*.v
	cp $(FLOW_OUT)/$*/6_final.spef build/handoff/$*/$*.spef
	cp $(FLOW_OUT)/$*/6_final.pins build/handoff/$*/$*.pins
	cp $(call HANDOFF_VIEWS,$*) build/handoff/$*/
	cp $(call level_sdc,$*,common) $(call level_sdc,$*,func) $(call level_sdc,$*,shift) build/handoff/$*/
	ls build/handoff/$*

# pictures, drawn by the open GUI from the DEF
# the GUI leaves out cells under about a pixel, so the top is drawn wider
PICTURE_WIDTH_ttt_slice_lower := 2400
PICTURE_WIDTH_ttt_slice_upper := 2400
PICTURE_WIDTH_ttt_mapper := 4000
$(FLOW_OUT)/%/4_place.png: $(FLOW_OUT)/%/4_place.def flow/picture.tcl
	PICTURE_LEFS="$(filter %.lef,$(VIEW_LEFS) $(FLOW_VIEWS_$*))" PICTURE_DEF=$< PICTURE_WIDTH=$(PICTURE_WIDTH_$*) PICTURE_FILE=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -exit flow/picture.tcl > $(@D)/picture.log 2>&1
$(FLOW_OUT)/%/6_final.png: $(FLOW_OUT)/%/6_final.def flow/picture.tcl
	PICTURE_LEFS="$(filter %.lef,$(VIEW_LEFS) $(FLOW_VIEWS_$*))" PICTURE_DEF=$< PICTURE_WIDTH=$(PICTURE_WIDTH_$*) PICTURE_FILE=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -exit flow/picture.tcl > $(@D)/picture_final.log 2>&1
pictures: $(foreach level,$(LEVELS),$(FLOW_OUT)/$(level)/4_place.png $(FLOW_OUT)/$(level)/6_final.png)

# the placed design against the floorplan and scan targets
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))
check-floorplan-%: $(FLOW_OUT)/%/4_place.def $$(FLOW_VIEWS_$$*) FORCE
	scripts/check_floorplan $* $<

# the same check on broken copies of the placed DEF: a south pin on the north edge, a turned
# SRAM, and at the top a cell inside a slice's outline and a pair of slices moved into each other
check-floorplan-fails: $(foreach level,$(LEVELS),check-floorplan-fails-$(level))
check-floorplan-fails-%: $(FLOW_OUT)/%/4_place.def $$(FLOW_VIEWS_$$*) FORCE
	scripts/check_floorplan_fails $* $< $(FLOW_OUT)/$*/check_fails
