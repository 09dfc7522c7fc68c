# Second revision of the slice shapes: the line DSP takes a strip along the north edge, and each
# shape is laid out again at the shorter height from the base's final layout, whose netlist it
# keeps apart from repair buffering and sizing. The base's scripts serve where the revision has
# none of its own (flow/rev2, flow/SHAPE_rev2).
REV2_OUT := build/rev2/flow
REV2_HANDOFF := build/rev2/handoff
REV2_HOOKS ?= tools/pnr_hooks_rev2.tcl
rev2_run = LEVEL=$(1)_rev2 OUT_DIR=$(REV2_OUT)/$(1) NETLIST=$(REV2_OUT)/$(1)/0_start.v SDC=$(call level_sdc,$(1),func) \
    PNR_HOOKS=$(REV2_HOOKS) BASE_LAYOUT=$(FLOW_OUT)/$(1)/6_final.odb
# The base's final layout is a prerequisite of the revision. Beside a build of the base, an empty
# REV2_BASE on the command line takes the layout as it stands and leaves the base's rules alone.
REV2_BASE ?= $(FLOW_OUT)/%/6_final.odb
rev2_settings = flow/common.tcl flow/rev2/settings.tcl flow/$(1)_rev2/settings.tcl $(call level_files,$(1),settings.tcl) \
    $(wildcard $(REV2_HOOKS) $(PNR_HOOKS))
rev2_closing = flow/corners.tcl $(call level_files,$(1),closing.tcl)

.PHONY: flow-rev2 handoff-rev2
flow-rev2: $(foreach shape,$(SLICE_SHAPES),flow-rev2-$(shape))
flow-rev2-%: $(REV2_OUT)/%/6_final.gds $(REV2_OUT)/%/6_route_check.log $(REV2_OUT)/%/4_place.png $(REV2_OUT)/%/6_final.png ;

# stamps, as for the base
$(REV2_OUT)/%/start.sha: FORCE
	$(call content_stamp,$(call rev2_settings,$*) flow/rev2/start.tcl flow/rev2/chains.tcl,$(PNR))
$(REV2_OUT)/%/floorplan.sha: FORCE
	$(call content_stamp,$(call rev2_settings,$*) flow/$*/floorplan.tcl flow/rev2/outline.tcl flow/$*_rev2/outline.tcl \
	    $(call level_files,$*,outline.tcl power.tcl) $(call SDC_FILES,$*),$(PNR))
$(REV2_OUT)/%/place.sha: FORCE
	$(call content_stamp,$(call rev2_settings,$*) flow/rev2/place.tcl flow/reports.tcl $(call SDC_FILES,$*),$(PNR) $(FLOW_THREADS))
$(REV2_OUT)/%/cts.sha: FORCE
	$(call content_stamp,$(call rev2_settings,$*) $(call rev2_closing,$*) $(call level_files,$*,clock.tcl) flow/rev2/cts.tcl \
	    flow/rev2/scan_order.tcl flow/rev2/chains.tcl $(call SDC_FILES,$*),$(PNR) $(FLOW_THREADS))
$(REV2_OUT)/%/final_route.sha: FORCE
	$(call content_stamp,$(call rev2_settings,$*) $(call rev2_closing,$*) flow/route.tcl,$(PNR) $(ROUTE_THREADS))
$(REV2_OUT)/%/eco.sha: FORCE
	$(call content_stamp,$(call rev2_settings,$*) $(call rev2_closing,$*) flow/eco.tcl,$(PNR) $(ROUTE_THREADS))
$(REV2_OUT)/%/finish.sha: FORCE
	$(call content_stamp,$(call rev2_settings,$*) $(call rev2_closing,$*) flow/finish.tcl,$(PNR) $(FLOW_THREADS))
$(REV2_OUT)/%/views.sha: FORCE
	$(call content_stamp,$(call rev2_settings,$*) $(call level_files,$*,closing.tcl) flow/abstract.tcl $(call SDC_FILES,$*) \
	    $(wildcard $(PNR_VIEW_HOOKS)),$(PNR))

# stages: the base's final layout without its fillers, taps, tree and repair buffers, then the
# base's floorplan script on the revision's outline, and the closing stages
rev2_stage = $(call rev2_run,$*) THREADS=$(2) $(PNR) -no_splash -exit $(1) > $(3) 2>&1 || { grep -m 5 'ERROR\|Error' $(3); exit 1; }
$(REV2_OUT)/%/0_start.v: $(REV2_OUT)/%/start.sha $(REV2_BASE)
	$(call rev2_stage,flow/rev2/start.tcl,$(FLOW_THREADS),$(@D)/0_start.log)
	grep -h '^start' $(@D)/0_start.log

$(REV2_OUT)/%/1_floorplan.odb: $(REV2_OUT)/%/floorplan.sha $(REV2_OUT)/%/0_start.v
	$(call rev2_stage,flow/$*/floorplan.tcl,$(FLOW_THREADS),$(@D)/1_floorplan.log)
	grep -h '^outline: second\|^outline: [a-z]* slice .* rows\|^outline: notch\|^utilization\|^pins\|^macro' $(@D)/1_floorplan.log

$(REV2_OUT)/%/4_place.odb: $(REV2_OUT)/%/place.sha $(REV2_OUT)/%/1_floorplan.odb
	$(call rev2_stage,flow/rev2/place.tcl,$(FLOW_THREADS),$(@D)/4_place.log)
	grep -h '^4_place: ' $(@D)/4_place.log
$(REV2_OUT)/%/4_place.def: $(REV2_OUT)/%/4_place.odb ;

$(REV2_OUT)/%/5_cts.odb: $(REV2_OUT)/%/cts.sha $(REV2_OUT)/%/4_place.odb
	$(call rev2_stage,flow/rev2/cts.tcl,$(FLOW_THREADS),$(@D)/5_cts.log)
	grep -h '^scan\|^5_cts' $(@D)/5_cts.log

$(REV2_OUT)/%/6_route.odb: $(REV2_OUT)/%/final_route.sha $(REV2_OUT)/%/5_cts.odb
	$(call rev2_stage,flow/route.tcl,$(ROUTE_THREADS),$(@D)/6_route.log)
	grep -h '^6_groute\|^route' $(@D)/6_route.log

$(REV2_OUT)/%/6_route_check.log: $(REV2_OUT)/%/6_route.odb flow/route_check.tcl
	$(call rev2_stage,flow/route_check.tcl,$(FLOW_THREADS),$@.next)
	mv $@.next $@
	grep -h '^route: [0-9]' $@

$(REV2_OUT)/%/6_eco.odb: $(REV2_OUT)/%/eco.sha $(REV2_OUT)/%/6_route.odb
	$(call rev2_stage,flow/eco.tcl,$(ROUTE_THREADS),$(@D)/6_eco.log)
	grep -h '^eco' $(@D)/6_eco.log

$(REV2_OUT)/%/6_final.odb: $(REV2_OUT)/%/finish.sha $(REV2_OUT)/%/6_eco.odb
	$(call rev2_stage,flow/finish.tcl,$(FLOW_THREADS),$(@D)/6_final.log)
	grep -h '^6_final' $(@D)/6_final.log
$(REV2_OUT)/%/6_final.def $(REV2_OUT)/%/6_final.v $(REV2_OUT)/%/6_final.spef: $(REV2_OUT)/%/6_final.odb ;

# abstract and timing views, one corner a session, with the base's view hooks, so that they are
# timed as sign-off reads the shape; the files carry the revision's level name, and the cell in
# them is the shape's
rev2_view = $(call rev2_run,$(1)) PNR_VIEW_HOOKS=$(PNR_VIEW_HOOKS) THREADS=$(FLOW_THREADS) CORNER=$(2) $(PNR) -no_splash -exit flow/abstract.tcl \
    > $(REV2_OUT)/$(1)/views_$(2).log 2>&1 || { grep -m 5 'ERROR\|Error' $(REV2_OUT)/$(1)/views_$(2).log; exit 1; }
define rev2_views
$(REV2_OUT)/$(1)/$(1)_rev2.lef $(REV2_OUT)/$(1)/$(1)_rev2_SS.lib &: $(REV2_OUT)/$(1)/views.sha $(REV2_OUT)/$(1)/6_final.odb
	$$(call rev2_view,$(1),SS)
$(REV2_OUT)/$(1)/$(1)_rev2_%.lib: $(REV2_OUT)/$(1)/views.sha $(REV2_OUT)/$(1)/6_final.odb
	$$(call rev2_view,$(1),$$*)
endef
$(foreach shape,$(SLICE_SHAPES),$(eval $(call rev2_views,$(shape))))

$(REV2_OUT)/%/6_final.gds: $(REV2_OUT)/%/6_final.def flow/gds.py
	GDS_DEF=$< GDS_OUT=$@ GDS_TOP=$* GDS_TECH=$(ASAP7)/KLayout/asap7.lyt GDS_LEFS="$(KIT_GDS_LEFS)" \
	    GDS_CELLS="$(KIT_GDS_CELLS)" GDS_ALLOW_EMPTY='^fake' $(KLAYOUT_PYTHON) flow/gds.py \
	    > $(@D)/6_final_gds.log 2>&1 || { tail -5 $(@D)/6_final_gds.log; exit 1; }
	tail -1 $(@D)/6_final_gds.log

$(REV2_OUT)/%/4_place.png: $(REV2_OUT)/%/4_place.def flow/picture.tcl
	PICTURE_LEFS="$(filter %.lef,$(VIEW_LEFS))" PICTURE_DEF=$< PICTURE_WIDTH=$(PICTURE_WIDTH_$*) PICTURE_FILE=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -exit flow/picture.tcl > $(@D)/picture.log 2>&1
$(REV2_OUT)/%/6_final.png: $(REV2_OUT)/%/6_final.def flow/picture.tcl
	PICTURE_LEFS="$(filter %.lef,$(VIEW_LEFS))" PICTURE_DEF=$< PICTURE_WIDTH=$(PICTURE_WIDTH_$*) PICTURE_FILE=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -exit flow/picture.tcl > $(@D)/picture_final.log 2>&1

# hand-off views under the level's own names: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
# the SDC of each mode and the pin order of each edge; the top joins once its revision has a
# folder of settings, and its abstract and timing views follow the shapes' rule
REV2_HANDOFF_LEVELS = $(SLICE_SHAPES) $(if $(wildcard flow/ttt_mapper_rev2),ttt_mapper)
$(foreach level,$(filter-out $(SLICE_SHAPES),$(REV2_HANDOFF_LEVELS)),$(eval $(call rev2_views,$(level))))
REV2_VIEWS = $(REV2_OUT)/$(1)/$(1)_rev2.lef $(foreach corner,SS TT FF,$(REV2_OUT)/$(1)/$(1)_rev2_$(corner).lib)
handoff-rev2: $(foreach level,$(REV2_HANDOFF_LEVELS),handoff-rev2-$(level))
handoff-rev2-%: $(REV2_OUT)/%/6_final.gds $(REV2_OUT)/%/6_final.v $(REV2_OUT)/%/6_final.spef $(REV2_OUT)/%/6_final.pins \
    $$(call REV2_VIEWS,$$*) FORCE
	rm -rf $(REV2_HANDOFF)/$* && mkdir -p $(REV2_HANDOFF)/$*
	cp $(REV2_OUT)/$*/6_final.gds $(REV2_HANDOFF)/$*/$*.gds
	cp $(REV2_OUT)/$*/6_final.v $(REV2_HANDOFF)/$*/$*.v
	cp $(REV2_OUT)/$*/6_final.spef $(REV2_HANDOFF)/$*/$*.spef
	cp $(REV2_OUT)/$*/6_final.pins $(REV2_HANDOFF)/$*/$*.pins
	cp $(REV2_OUT)/$*/$*_rev2.lef $(REV2_HANDOFF)/$*/$*.lef
	$(foreach corner,SS TT FF,cp $(REV2_OUT)/$*/$*_rev2_$(corner).lib $(REV2_HANDOFF)/$*/$*_$(corner).lib;)
	cp $(call level_sdc,$*,common) $(call level_sdc,$*,func) $(call level_sdc,$*,shift) $(REV2_HANDOFF)/$*/
	ls $(REV2_HANDOFF)/$*

# the placed and routed revision against its floorplan and scan targets, with the revision's settings
check-floorplan-rev2-%: $(REV2_OUT)/%/4_place.def FORCE
	scripts/check_floorplan $*_rev2 $<

# Second revision of the top: the base's final layout of ttt_mapper without its fillers, taps,
# tree and repair buffers, laid out by the base's floorplan script around the revision's slice
# shapes with every west, east and south pin at the base's coordinates, then the base's closing
# stages. The shapes' views come from their own rules above.
REV2_TOP := $(REV2_OUT)/ttt_mapper
REV2_TOP_VIEWS := $(foreach shape,$(SLICE_SHAPES),$(REV2_OUT)/$(shape)/$(shape)_rev2.lef $(REV2_OUT)/$(shape)/$(shape)_rev2_SS.lib)
REV2_TOP_FINAL_VIEWS := $(foreach shape,$(SLICE_SHAPES),$(REV2_OUT)/$(shape)/$(shape)_rev2_FF.lib)
REV2_TOP_SHAPE_GDS := $(foreach shape,$(SLICE_SHAPES),$(REV2_OUT)/$(shape)/6_final.gds)
rev2_top_files = flow/ttt_mapper_rev2/$(1) flow/ttt_mapper/$(1)
rev2_top_closing = flow/corners.tcl $(call rev2_top_files,closing.tcl)
rev2_top_stage = $(call rev2_run,ttt_mapper) THREADS=$(2) $(PNR) -no_splash -exit $(1) > $(3) 2>&1 || { grep -m 5 'ERROR\|Error' $(3); exit 1; }

.PHONY: feed-points-rev2 pin-compare pin-compare-fails
flow-rev2: flow-rev2-ttt_mapper

# stamps
$(REV2_TOP)/start.sha: FORCE
	$(call content_stamp,$(call rev2_settings,ttt_mapper) flow/ttt_mapper_rev2/start.tcl flow/rev2/chains.tcl,$(PNR))
$(REV2_TOP)/floorplan.sha: FORCE | $(REV2_TOP_VIEWS)
	$(call content_stamp,$(call rev2_settings,ttt_mapper) $(call rev2_top_files,floorplan.tcl) $(call rev2_top_files,power.tcl) \
	    $(call SDC_FILES,ttt_mapper) $(REV2_TOP_VIEWS),$(PNR))
$(REV2_TOP)/place.sha: FORCE
	$(call content_stamp,$(call rev2_settings,ttt_mapper) flow/ttt_mapper_rev2/place.tcl flow/reports.tcl $(call SDC_FILES,ttt_mapper),$(PNR) $(FLOW_THREADS))
$(REV2_TOP)/cts.sha: FORCE
	$(call content_stamp,$(call rev2_settings,ttt_mapper) $(rev2_top_closing) $(call rev2_top_files,clock.tcl) \
	    $(call rev2_top_files,clock_trim.tcl) flow/ttt_mapper_rev2/cts.tcl flow/rev2/chains.tcl $(call SDC_FILES,ttt_mapper),$(PNR) $(FLOW_THREADS))
$(REV2_TOP)/final_route.sha: FORCE
	$(call content_stamp,$(call rev2_settings,ttt_mapper) $(rev2_top_closing) flow/ttt_mapper/route.tcl,$(PNR) $(ROUTE_THREADS))
$(REV2_TOP)/eco.sha: FORCE
	$(call content_stamp,$(call rev2_settings,ttt_mapper) $(rev2_top_closing) $(call rev2_top_files,clock_trim.tcl) \
	    flow/ttt_mapper/eco.tcl,$(PNR) $(ROUTE_THREADS))
$(REV2_TOP)/finish.sha: FORCE
	$(call content_stamp,$(call rev2_settings,ttt_mapper) $(rev2_top_closing) flow/finish.tcl,$(PNR) $(FLOW_THREADS))

# stages; the route check and the final stage are the slices' rules above
$(REV2_TOP)/0_start.v: $(REV2_TOP)/start.sha $(subst %,ttt_mapper,$(REV2_BASE))
	$(call rev2_top_stage,flow/ttt_mapper_rev2/start.tcl,$(FLOW_THREADS),$(@D)/0_start.log)
	grep -h '^start' $(@D)/0_start.log

$(REV2_TOP)/1_floorplan.odb: $(REV2_TOP)/floorplan.sha $(REV2_TOP)/0_start.v $(REV2_TOP_VIEWS)
	$(call rev2_top_stage,flow/ttt_mapper_rev2/floorplan.tcl,$(FLOW_THREADS),$(@D)/1_floorplan.log)
	grep -h '^outline\|^utilization\|^pins\|^macro\|^region' $(@D)/1_floorplan.log

$(REV2_TOP)/4_place.odb: $(REV2_TOP)/place.sha $(REV2_TOP)/1_floorplan.odb
	$(call rev2_top_stage,flow/ttt_mapper_rev2/place.tcl,$(FLOW_THREADS),$(@D)/4_place.log)
	grep -h '^place\|^4_place: ' $(@D)/4_place.log

$(REV2_TOP)/5_cts.odb: $(REV2_TOP)/cts.sha $(REV2_TOP)/4_place.odb $(REV2_TOP_FINAL_VIEWS)
	$(call rev2_top_stage,flow/ttt_mapper_rev2/cts.tcl,$(FLOW_THREADS),$(@D)/5_cts.log)
	grep -h '^scan\|^5_cts' $(@D)/5_cts.log

$(REV2_TOP)/6_route.odb: $(REV2_TOP)/final_route.sha $(REV2_TOP)/5_cts.odb
	$(call rev2_top_stage,flow/ttt_mapper/route.tcl,$(ROUTE_THREADS),$(@D)/6_route.log)
	grep -h '^6_groute\|^route' $(@D)/6_route.log

$(REV2_TOP)/6_eco.odb: $(REV2_TOP)/eco.sha $(REV2_TOP)/6_route.odb
	$(call rev2_top_stage,flow/ttt_mapper/eco.tcl,$(ROUTE_THREADS),$(@D)/6_eco.log)
	grep -h '^eco' $(@D)/6_eco.log

# GDS with the revision's slice shapes, and pictures with their abstracts
$(REV2_TOP)/6_final.gds: $(REV2_TOP)/6_final.def flow/gds.py $(REV2_TOP_SHAPE_GDS) $(REV2_TOP_VIEWS)
	GDS_DEF=$< GDS_OUT=$@ GDS_TOP=ttt_mapper GDS_TECH=$(ASAP7)/KLayout/asap7.lyt \
	    GDS_LEFS="$(KIT_GDS_LEFS) $(filter %.lef,$(REV2_TOP_VIEWS))" GDS_CELLS="$(KIT_GDS_CELLS) $(REV2_TOP_SHAPE_GDS)" \
	    GDS_ALLOW_EMPTY='^fake' $(KLAYOUT_PYTHON) flow/gds.py > $(@D)/6_final_gds.log 2>&1 || { tail -5 $(@D)/6_final_gds.log; exit 1; }
	tail -1 $(@D)/6_final_gds.log
$(REV2_TOP)/4_place.png $(REV2_TOP)/6_final.png: $(REV2_TOP)/%.png: $(REV2_TOP)/%.def flow/picture.tcl $(REV2_TOP_VIEWS)
	PICTURE_LEFS="$(filter %.lef,$(VIEW_LEFS) $(REV2_TOP_VIEWS))" PICTURE_DEF=$< PICTURE_WIDTH=$(PICTURE_WIDTH_ttt_mapper) PICTURE_FILE=$@ \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -exit flow/picture.tcl > $(@D)/picture_$*.log 2>&1

# the top's supply feed points for the revision's sign-off, as for the base
feed-points-rev2: $(REV2_TOP)/1_floorplan.odb
	scripts/feed_points $(REV2_TOP)/1_floorplan.def M9 $(FEED_PITCH_UM) signoff/ttt_mapper_rev2_feeds.toml

# the revision's sign-off of each level, one at a time, the top's after both shapes'; in make
# signoff they follow the base's runs
signoff: signoff-rev2-ttt_mapper
signoff-rev2-ttt_slice_lower: $(if $(filter signoff,$(MAKECMDGOALS)),signoff-ttt_mapper)
signoff-rev2-ttt_slice_upper: signoff-rev2-ttt_slice_lower
signoff-rev2-ttt_mapper: signoff-rev2-ttt_slice_lower signoff-rev2-ttt_slice_upper
signoff-rev2-ttt_mapper: $(foreach shape,$(SLICE_SHAPES),$(call REV2_VIEWS,$(shape)))
signoff-rev2-%: flow-rev2-% FORCE
	$(SEPARATE) signoff run -j $(SIGNOFF_CORES) signoff/$*_rev2.toml

# The west, east and south pins of the top's two final layouts, which must not differ. In make
# signoff the base's sign-off runs come first, and the revision's layouts and the comparison after.
REV2_CHECKS := build/rev2/checks
REV2_PINS_BASE := $(FLOW_OUT)/ttt_mapper/6_final.def
REV2_PINS_MOVED := cli0_data[0]
signoff: pin-compare
pin-compare: $(if $(filter signoff,$(MAKECMDGOALS)),signoff-ttt_mapper) $(REV2_TOP)/6_final.def \
    $(patsubst %.odb,%.def,$(subst %,ttt_mapper,$(REV2_BASE)))
	mkdir -p $(REV2_CHECKS)
	tclsh scripts/compare_pins.tcl $(REV2_PINS_BASE) $(REV2_TOP)/6_final.def > $(REV2_CHECKS)/pins.log 2>&1 || status=$$?; \
	cat $(REV2_CHECKS)/pins.log; \
	$(call finished,$(REV2_CHECKS)/pins.log,compare_pins); \
	$(call own_check,pin_comparison,[ $${status:-0} = 0 ])

# the same comparison with one west pin of the revision moved up by one track
pin-compare-fails: $(REV2_TOP)/6_final.def $(patsubst %.odb,%.def,$(subst %,ttt_mapper,$(REV2_BASE)))
	mkdir -p $(REV2_CHECKS)/broken
	tclsh scripts/break_def.tcl $< $(REV2_CHECKS)/broken/pin_moved.def move_pin '$(REV2_PINS_MOVED)' 0 0.128
	! tclsh scripts/compare_pins.tcl $(REV2_PINS_BASE) $(REV2_CHECKS)/broken/pin_moved.def > $(REV2_CHECKS)/broken/pin_moved.log 2>&1
	grep -F '  $(REV2_PINS_MOVED): ' $(REV2_CHECKS)/broken/pin_moved.log
	@echo "pin-compare-fails: a moved pin of the revision fails, as it must"

# The revision's routed partitions: each shape's final layout against its own limits, and the
# top's with both shapes, whose limits come from the revision's settings (at most 58%).
REV2_SHAPE_DEFS := $(foreach shape,$(SLICE_SHAPES),$(REV2_OUT)/$(shape)/6_final.def)
signoff: check-partitions-rev2 check-partitions-rev2-fails
check-partitions-rev2: $(REV2_TOP)/6_final.def $(REV2_SHAPE_DEFS) FORCE
	mkdir -p $(REV2_CHECKS)
	$(foreach shape,$(SLICE_SHAPES),scripts/check_floorplan $(shape)_rev2 $(REV2_OUT)/$(shape)/6_final.def \
	    > $(REV2_CHECKS)/partitions_$(shape).log 2>&1 || true;)
	scripts/check_floorplan ttt_mapper_rev2 $(REV2_TOP)/6_final.def $(REV2_SHAPE_DEFS) > $(REV2_CHECKS)/partitions_ttt_mapper.log 2>&1 || true
	$(foreach level,$(SLICE_SHAPES) ttt_mapper,$(call finished,$(REV2_CHECKS)/partitions_$(level).log,check_floorplan $(level)_rev2);)
	grep -h '^check .*utilization_pct\|^check channel under\|^check slice_outlines\|^check cells_in_slice\|^check_floorplan' \
	    $(foreach level,$(SLICE_SHAPES) ttt_mapper,$(REV2_CHECKS)/partitions_$(level).log)
	$(call own_check,partition_utilization_rev2,! grep -q 'MISS$$' $(foreach level,$(SLICE_SHAPES) ttt_mapper,$(REV2_CHECKS)/partitions_$(level).log))

# the same with the first shape overfilled by 12,000 cells, which the top must find in both copies
check-partitions-rev2-fails: $(REV2_TOP)/6_final.def $(REV2_SHAPE_DEFS) FORCE
	mkdir -p $(REV2_CHECKS)/broken
	tclsh scripts/break_def.tcl $(word 1,$(REV2_SHAPE_DEFS)) $(REV2_CHECKS)/broken/shape_full.def add_cells BUFx24_ASAP7_75t_L 12000 1.08 1.08
	! scripts/check_floorplan ttt_mapper_rev2 $(REV2_TOP)/6_final.def $(REV2_CHECKS)/broken/shape_full.def $(wordlist 2,9,$(REV2_SHAPE_DEFS)) \
	    > $(REV2_CHECKS)/broken/shape_full.log 2>&1
	grep '^check utilization_pct u_slice.*MISS$$' $(REV2_CHECKS)/broken/shape_full.log
	@echo "check-partitions-rev2-fails: an overfilled shape of the revision fails, as it must"
