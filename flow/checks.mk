# layout measurements of the project's own

CHECK_CORNERS ?= SS FF
CHECK_MODES ?= func shift
CHECK_THREADS ?= 2
CHECKS_OUT ?= build/checks
CHECK_OPENROAD ?= openroad
CHECK_STA ?= sta

# inputs: the sign-off run's layout, netlist and parasitics of each level
SIGNOFF_OUT_ttt_mapper ?= build/signoff/ttt_mapper
FINAL_DEF_ttt_mapper ?= $(SIGNOFF_OUT_ttt_mapper)/layout/final.def
FINAL_NETLIST_ttt_mapper ?= $(SIGNOFF_OUT_ttt_mapper)/layout/final.v
PARASITICS_ttt_mapper ?= $(SIGNOFF_OUT_ttt_mapper)/parasitics

# Each slice master has its own sign-off run and timing views. Which instance of the top takes
# which master is read from the top's layout or netlist by each script.
CHECK_MASTERS ?= $(SLICE_MASTERS)
$(if $(CHECK_MASTERS),,$(error CHECK_MASTERS names no slice master))
define master_inputs
SIGNOFF_OUT_$(1) ?= build/signoff/$(1)
FINAL_DEF_$(1) ?= $$(SIGNOFF_OUT_$(1))/layout/final.def
FINAL_NETLIST_$(1) ?= $$(SIGNOFF_OUT_$(1))/layout/final.v
PARASITICS_$(1) ?= $$(SIGNOFF_OUT_$(1))/parasitics
SLICE_VIEWS_$(1) ?= build/flow/$(1)
endef
$(foreach master,$(CHECK_MASTERS),$(eval $(call master_inputs,$(master))))
master_netlists = $(foreach master,$(CHECK_MASTERS),$(FINAL_NETLIST_$(master)))

# The trunk pads each slice's tap so that tap and shape latency are equal for all four. 10 ps
# keeps them well inside the 35.7 ps around the mean arrival that the port registers must hold.
SLVT_LIMIT_PCT ?= 32
TAP_LIMIT_PS ?= 10

# the second revision's layout of the top, for the pin comparison
PINS_BASE_DEF ?= $(FINAL_DEF_ttt_mapper)
PINS_OTHER_DEF ?=

.PHONY: measurements measurements-fails check-partitions check-partitions-fails slvt-share slvt-share-fails ir-top ir-top-fails \
    clock-skew clock-skew-fails clock-skew-latency-fails flat-timing flat-timing-fails compare-pins compare-pins-fails
measurements: check-partitions slvt-share clock-skew flat-timing ir-top
measurements-fails: check-partitions-fails slvt-share-fails clock-skew-fails clock-skew-latency-fails flat-timing-fails \
    compare-pins-fails ir-top-fails

# A script's log must end on its count of misses, or the script did not finish. A measurement that
# misses passes while signoff/pending lists its key; the broken copies never do.
finished = grep -q "^$(2): [0-9]* [a-z]*$$" $(1) || { tail -5 $(1); echo "$(2) did not finish"; exit 1; }
run_part = $(word $(1),$(subst -, ,$(2)))

# Partition utilization, channel widths and the slices' outlines, from the floorplan check of
# each level's sign-off layout; the top takes the layout of each slice shape. Only these lines
# decide here.
PARTITION_DEFS = $(foreach master,$(CHECK_MASTERS),$(FINAL_DEF_$(master)))
partition_lines_slice := ^check utilization_pct [(]
partition_lines_ttt_mapper := ^check (utilization_pct u_|outline u_|partition |channel under |slice_outlines_|cells_in_slice_outlines )
partition_lines = $(if $(filter ttt_mapper,$(1)),$(partition_lines_ttt_mapper),$(partition_lines_slice))
check-partitions: $(PARTITION_DEFS) $(FINAL_DEF_ttt_mapper) FORCE
	mkdir -p $(CHECKS_OUT)
	$(foreach master,$(CHECK_MASTERS),OPENROAD=$(CHECK_OPENROAD) scripts/check_floorplan $(master) $(FINAL_DEF_$(master)) \
	    > $(CHECKS_OUT)/partitions_$(master).log 2>&1 || true;)
	OPENROAD=$(CHECK_OPENROAD) scripts/check_floorplan ttt_mapper $(FINAL_DEF_ttt_mapper) $(PARTITION_DEFS) \
	    > $(CHECKS_OUT)/partitions_ttt_mapper.log 2>&1 || true
	rm -f $(CHECKS_OUT)/partitions.txt
	$(foreach level,$(CHECK_MASTERS) ttt_mapper,$(call finished,$(CHECKS_OUT)/partitions_$(level).log,check_floorplan $(level)); \
	    grep -E '$(call partition_lines,$(level))' $(CHECKS_OUT)/partitions_$(level).log | sed 's/^/$(level) /' >> $(CHECKS_OUT)/partitions.txt;)
	cat $(CHECKS_OUT)/partitions.txt
	grep -q 'channel under ' $(CHECKS_OUT)/partitions.txt && grep -q 'utilization_pct u_slice' $(CHECKS_OUT)/partitions.txt \
	    && grep -q 'slice_outlines_apart' $(CHECKS_OUT)/partitions.txt
	$(call own_check,partition_utilization,! grep -q '\(utilization_pct\|outline\|partition\) .*MISS$$' $(CHECKS_OUT)/partitions.txt)
	$(call own_check,partition_channels,! grep -q 'channel under .*MISS$$' $(CHECKS_OUT)/partitions.txt)
	$(call own_check,slice_outlines,! grep -q '\(slice_outlines_\|cells_in_slice_outlines\).*MISS$$' $(CHECKS_OUT)/partitions.txt)

# the first master over its limit with cells added, and a top whose u_slice1 stands 3 um higher
full_master = $(firstword $(CHECK_MASTERS))
check-partitions-fails: $(PARTITION_DEFS) $(FINAL_DEF_ttt_mapper) FORCE
	mkdir -p $(CHECKS_OUT)/broken
	tclsh scripts/break_def.tcl $(FINAL_DEF_$(full_master)) $(CHECKS_OUT)/broken/slice_full.def add_cells BUFx24_ASAP7_75t_L 12000 1.08 1.08
	tclsh scripts/break_def.tcl $(FINAL_DEF_ttt_mapper) $(CHECKS_OUT)/broken/channel_wide.def move_component u_slice1 0 3.0
	! OPENROAD=$(CHECK_OPENROAD) scripts/check_floorplan $(full_master) $(CHECKS_OUT)/broken/slice_full.def \
	    > $(CHECKS_OUT)/broken/slice_full.log 2>&1
	! OPENROAD=$(CHECK_OPENROAD) scripts/check_floorplan ttt_mapper $(CHECKS_OUT)/broken/channel_wide.def $(PARTITION_DEFS) \
	    > $(CHECKS_OUT)/broken/channel_wide.log 2>&1
	grep '^check utilization_pct .*MISS$$' $(CHECKS_OUT)/broken/slice_full.log
	grep '^check channel under u_slice1 .*MISS$$' $(CHECKS_OUT)/broken/channel_wide.log
	@echo "check-partitions-fails: the over-full slice and the wide channel fail, as they must"

# SLVT share of each level and of the whole chip
slvt-share: $(FINAL_NETLIST_ttt_mapper) $(master_netlists) FORCE
	mkdir -p $(CHECKS_OUT)
	tclsh scripts/slvt_share.tcl ttt_mapper $(SLVT_LIMIT_PCT) $(FINAL_NETLIST_ttt_mapper) $(master_netlists) \
	    > $(CHECKS_OUT)/slvt_share.log 2>&1 || status=$$?; \
	cat $(CHECKS_OUT)/slvt_share.log; \
	$(call finished,$(CHECKS_OUT)/slvt_share.log,slvt_share ttt_mapper); \
	$(call own_check,slvt_share,[ $${status:-0} = 0 ])

# the first master with every LVT cell turned SLVT
slvt_broken = $(firstword $(CHECK_MASTERS))
slvt-share-fails: $(FINAL_NETLIST_ttt_mapper) $(master_netlists) FORCE
	mkdir -p $(CHECKS_OUT)/broken
	sed 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/' $(FINAL_NETLIST_$(slvt_broken)) > $(CHECKS_OUT)/broken/$(slvt_broken)_slvt.v
	! tclsh scripts/slvt_share.tcl ttt_mapper $(SLVT_LIMIT_PCT) $(FINAL_NETLIST_ttt_mapper) $(CHECKS_OUT)/broken/$(slvt_broken)_slvt.v \
	    $(filter-out $(FINAL_NETLIST_$(slvt_broken)),$(master_netlists)) > $(CHECKS_OUT)/broken/$(slvt_broken)_slvt.log 2>&1
	grep '^$(slvt_broken) (own) .*MISS' $(CHECKS_OUT)/broken/$(slvt_broken)_slvt.log
	@echo "slvt-share-fails: a slice of SLVT cells fails, as it must"

# clock skew and insertion delay of each level at each corner (clock-skew-LEVEL-CORNER); the top
# reads every master's abstract and its timing view of the corner, which gives its own latency
skew_blocks = $(if $(filter ttt_mapper,$(1)),$(foreach master,$(CHECK_MASTERS),$(master) \
    $(SLICE_VIEWS_$(master))/$(master).lef $(SLICE_VIEWS_$(master))/$(master)_$(2).lib))
skew_run = SKEW_LEVEL=$(1) SKEW_DEF=$(2) SKEW_CORNER=$(3) SKEW_PARASITICS=$(4) SKEW_BLOCKS="$(5)" \
    SKEW_CONSTRAINTS=constraints/$(or $(CONSTRAINTS_$(1)),$(1))_func.sdc SKEW_TAP_LIMIT=$(TAP_LIMIT_PS) \
    THREADS=$(CHECK_THREADS) $(CHECK_OPENROAD) -no_splash -exit scripts/clock_skew.tcl
clock-skew: $(foreach level,$(CHECK_MASTERS) ttt_mapper,$(foreach corner,$(CHECK_CORNERS),clock-skew-$(level)-$(corner)))
clock-skew-%: $$(FINAL_DEF_$$(call run_part,1,$$*)) $$(PARASITICS_$$(call run_part,1,$$*))/$$(call run_part,2,$$*).spef \
    $$(filter-out $$(CHECK_MASTERS),$$(call skew_blocks,$$(call run_part,1,$$*),$$(call run_part,2,$$*))) FORCE
	mkdir -p $(CHECKS_OUT)
	$(call skew_run,$(call run_part,1,$*),$(word 1,$^),$(call run_part,2,$*),$(word 2,$^),$(call skew_blocks,$(call run_part,1,$*),$(call run_part,2,$*))) \
	    > $(CHECKS_OUT)/skew_$*.log 2>&1 || status=$$?; \
	sed -n '/^skew /,$$p' $(CHECKS_OUT)/skew_$*.log; \
	$(call finished,$(CHECKS_OUT)/skew_$*.log,clock_skew $(call run_part,1,$*) $(call run_part,2,$*)); \
	$(call own_check,$(call run_part,1,$*)_clock_skew_$(call run_part,2,$*),[ $${status:-0} = 0 ])

# the top with the buffer in front of u_slice3's clock pin swapped for a delay cell
clock-skew-fails: $(FINAL_DEF_ttt_mapper) $(PARASITICS_ttt_mapper)/SS.spef $(filter-out $(CHECK_MASTERS),$(call skew_blocks,ttt_mapper,SS)) FORCE
	mkdir -p $(CHECKS_OUT)/broken
	tclsh scripts/break_def.tcl $(FINAL_DEF_ttt_mapper) $(CHECKS_OUT)/broken/tap_late.def swap_driver u_slice3 core_clk HB4xp67_ASAP7_75t_L
	! $(call skew_run,ttt_mapper,$(CHECKS_OUT)/broken/tap_late.def,SS,$(PARASITICS_ttt_mapper)/SS.spef,$(call skew_blocks,ttt_mapper,SS)) \
	    > $(CHECKS_OUT)/broken/tap_late.log 2>&1
	grep '^tap \|^check tap_latency_spread_ps .*MISS$$' $(CHECKS_OUT)/broken/tap_late.log
	grep -q '^check tap_latency_spread_ps .*MISS$$' $(CHECKS_OUT)/broken/tap_late.log
	@echo "clock-skew-fails: a late tap at u_slice3 fails, as it must"

# The top with u_slice3 as a copy of its own master whose view states 20 ps more latency: the
# taps stand as routed, so only the shape's latency can move the sums apart.
late_slice = u_slice3
late_master = $(shell awk '$$1 == "-" && $$2 == "$(late_slice)" { print $$3; exit }' $(FINAL_DEF_ttt_mapper))
clock-skew-latency-fails: $(FINAL_DEF_ttt_mapper) $(PARASITICS_ttt_mapper)/SS.spef $(filter-out $(CHECK_MASTERS),$(call skew_blocks,ttt_mapper,SS)) FORCE
	mkdir -p $(CHECKS_OUT)/broken
	[ -n "$(filter $(late_master),$(CHECK_MASTERS))" ] || { echo "$(late_slice) of $(FINAL_DEF_ttt_mapper) is no instance of $(CHECK_MASTERS)"; exit 1; }
	sed 's/^\( *- $(late_slice) \)$(late_master) /\1$(late_master)_late /' $(FINAL_DEF_ttt_mapper) > $(CHECKS_OUT)/broken/shape_late.def
	sed 's/\<$(late_master)\>/$(late_master)_late/g' $(SLICE_VIEWS_$(late_master))/$(late_master).lef > $(CHECKS_OUT)/broken/$(late_master)_late.lef
	sed 's/\<$(late_master)\>/$(late_master)_late/g' $(SLICE_VIEWS_$(late_master))/$(late_master)_SS.lib \
	    | awk '/timing_type : max_clock_tree_path;/ { tree = 2 } tree && /values\(/ { line = $$0; out = ""; \
	        while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { out = out substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) + 20); \
	        line = substr(line, RSTART + RLENGTH) } $$0 = out line; tree-- } { print }' > $(CHECKS_OUT)/broken/$(late_master)_late_SS.lib
	grep -q '^ *- $(late_slice) $(late_master)_late ' $(CHECKS_OUT)/broken/shape_late.def
	! $(call skew_run,ttt_mapper,$(CHECKS_OUT)/broken/shape_late.def,SS,$(PARASITICS_ttt_mapper)/SS.spef,$(call skew_blocks,ttt_mapper,SS) \
	    $(late_master)_late $(CHECKS_OUT)/broken/$(late_master)_late.lef $(CHECKS_OUT)/broken/$(late_master)_late_SS.lib) \
	    > $(CHECKS_OUT)/broken/shape_late.log 2>&1
	grep '^tap \|^check tap_latency_spread_ps .*MISS$$' $(CHECKS_OUT)/broken/shape_late.log
	grep -q '^tap $(late_slice) *$(late_master)_late ' $(CHECKS_OUT)/broken/shape_late.log
	grep -q '^check tap_latency_spread_ps .*MISS$$' $(CHECKS_OUT)/broken/shape_late.log
	@echo "clock-skew-latency-fails: a shape with 20 ps more latency at u_slice3 fails, as it must"

# flat timing of the top with every slice, each on its own master's netlist and parasitics, in each
# mode at each corner (flat-timing-MODE-CORNER)
flat_blocks = $(foreach master,$(CHECK_MASTERS),$(master) $(FINAL_NETLIST_$(master)) $(PARASITICS_$(master))/$(1).spef)
flat_run = FLAT_TOP_NETLIST=$(FINAL_NETLIST_ttt_mapper) FLAT_TOP_SPEF=$(PARASITICS_ttt_mapper)/$(3).spef \
    FLAT_BLOCKS="$(1)" FLAT_MODE=$(2) FLAT_CORNER=$(3) \
    FLAT_REPORT=$(4) THREADS=$(CHECK_THREADS) $(CHECK_STA) -no_splash -exit scripts/flat_timing.tcl
flat-timing: $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),flat-timing-$(mode)-$(corner)))
flat-timing-%: $(FINAL_NETLIST_ttt_mapper) $$(PARASITICS_ttt_mapper)/$$(call run_part,2,$$*).spef \
    $$(filter-out $$(CHECK_MASTERS),$$(call flat_blocks,$$(call run_part,2,$$*))) FORCE
	mkdir -p $(CHECKS_OUT)
	$(call flat_run,$(call flat_blocks,$(call run_part,2,$*)),$(call run_part,1,$*),$(call run_part,2,$*),$(CHECKS_OUT)/flat_$*.rpt) \
	    > $(CHECKS_OUT)/flat_$*.log 2>&1 || status=$$?; \
	sed -n '/^flat /,$$p' $(CHECKS_OUT)/flat_$*.log; \
	$(call finished,$(CHECKS_OUT)/flat_$*.log,flat_timing $(call run_part,1,$*) $(call run_part,2,$*)); \
	$(call own_check,flat_timing_$(call run_part,1,$*)_$(call run_part,2,$*),[ $${status:-0} = 0 ])

# every master's wire capacitance a hundred times too large, in shift mode at the slow corner
flat-timing-fails: $(FINAL_NETLIST_ttt_mapper) $(PARASITICS_ttt_mapper)/SS.spef $(filter-out $(CHECK_MASTERS),$(call flat_blocks,SS)) FORCE
	mkdir -p $(CHECKS_OUT)/broken
	$(foreach master,$(CHECK_MASTERS),awk '/^\*D_NET/ { $$3 *= 100 } /^\*CAP/ { cap = 1; print; next } /^\*(RES|CONN|END)/ { cap = 0 } \
	    cap && NF >= 3 { $$NF *= 100 } { print }' $(PARASITICS_$(master))/SS.spef > $(CHECKS_OUT)/broken/$(master)_heavy.spef;)
	! $(call flat_run,$(foreach master,$(CHECK_MASTERS),$(master) $(FINAL_NETLIST_$(master)) $(CHECKS_OUT)/broken/$(master)_heavy.spef),shift,SS,$(CHECKS_OUT)/broken/slice_heavy.rpt) \
	    > $(CHECKS_OUT)/broken/slice_heavy.log 2>&1
	grep '^flat shift SS: ttt_mapper with \|^check setup_wns_ps .*MISS$$' $(CHECKS_OUT)/broken/slice_heavy.log
	grep -q '^check setup_wns_ps .*MISS$$' $(CHECKS_OUT)/broken/slice_heavy.log
	@echo "flat-timing-fails: slices with heavy wires fail, as they must"

# west, east and south pins of two layouts of the top
compare-pins: $(PINS_BASE_DEF) FORCE
	@[ -n "$(PINS_OTHER_DEF)" ] || { echo "compare-pins: PINS_OTHER_DEF must name the second revision's DEF of ttt_mapper"; exit 1; }
	mkdir -p $(CHECKS_OUT)
	tclsh scripts/compare_pins.tcl $(PINS_BASE_DEF) $(PINS_OTHER_DEF) > $(CHECKS_OUT)/pins.log 2>&1 || status=$$?; \
	cat $(CHECKS_OUT)/pins.log; \
	$(call finished,$(CHECKS_OUT)/pins.log,compare_pins); \
	$(call own_check,pin_comparison,[ $${status:-0} = 0 ])

# one west pin moved by a track, and one south pin put on the north edge
compare-pins-fails: $(PINS_BASE_DEF) FORCE
	mkdir -p $(CHECKS_OUT)/broken
	tclsh scripts/break_def.tcl $(PINS_BASE_DEF) $(CHECKS_OUT)/broken/pin_moved.def move_pin 'cli0_data[0]' 0 0.128
	tclsh scripts/break_def.tcl $(PINS_BASE_DEF) $(CHECKS_OUT)/broken/pin_north.def mirror_pin ahb_clk
	! tclsh scripts/compare_pins.tcl $(PINS_BASE_DEF) $(CHECKS_OUT)/broken/pin_moved.def > $(CHECKS_OUT)/broken/pin_moved.log
	! tclsh scripts/compare_pins.tcl $(PINS_BASE_DEF) $(CHECKS_OUT)/broken/pin_north.def > $(CHECKS_OUT)/broken/pin_north.log
	grep -F '  cli0_data[0]: ' $(CHECKS_OUT)/broken/pin_moved.log
	grep -F '  ahb_clk: on the north edge' $(CHECKS_OUT)/broken/pin_north.log
	@echo "compare-pins-fails: a moved pin and a north pin fail, as they must"

# The top's static IR drop with each slice's power drawn along its M6 pins (ir-top-NET), where
# sign-off draws it at one point of the slice. Inputs: the top's sign-off layout and instance
# powers, each master's power from its own sign-off run, and the SRAMs' estimates from the
# configurations.
IR_TOP_LIMIT_PCT ?= 2.0
IR_VOLTS ?= 0.7
IR_LOAD_PITCH ?= 10.8
IR_FEEDS ?= signoff/ttt_mapper_feeds.toml
slice_power = $(foreach master,$(CHECK_MASTERS),$(master)=$(shell python3 -c \
    "import json; print(json.load(open('$(SIGNOFF_OUT_$(master))/report.json'))['figures']['power_mw'])"))
slice_reports = $(foreach master,$(CHECK_MASTERS),$(SIGNOFF_OUT_$(master))/report.json)
top_macro_mw = $(shell sed -n 's/^macro_mw = { *\(.*\) *}/\1/p' signoff/ttt_mapper.limits.toml | sed 's/ *= */=/g; s/,/ /g')
ir_run = IR_ODB=$(SIGNOFF_OUT_ttt_mapper)/layout/final.odb IR_POWER=$(SIGNOFF_OUT_ttt_mapper)/power/instances.tsv \
    IR_SLICE_MW="$(5)" IR_MACRO_MW="$(top_macro_mw)" IR_FEEDS=$(2) IR_NET=$(1) IR_VOLTS=$(IR_VOLTS) \
    IR_LIMIT_PCT=$(IR_TOP_LIMIT_PCT) IR_SLICE_MODEL=$(3) IR_LOAD_PITCH=$(IR_LOAD_PITCH) IR_OUT=$(4) \
    $(CHECK_OPENROAD) -no_splash -exit scripts/ir_distributed.tcl
ir-top: ir-top-VDD ir-top-VSS
ir-top-%: $(SIGNOFF_OUT_ttt_mapper)/layout/final.odb $(SIGNOFF_OUT_ttt_mapper)/power/instances.tsv $(slice_reports) FORCE
	mkdir -p $(CHECKS_OUT)/ir
	$(call ir_run,$*,$(IR_FEEDS),pins,$(CHECKS_OUT)/ir,$(slice_power)) > $(CHECKS_OUT)/ir_top_$*.log 2>&1 || status=$$?; \
	grep '^ir_distributed \|^check ' $(CHECKS_OUT)/ir_top_$*.log; \
	$(call finished,$(CHECKS_OUT)/ir_top_$*.log,ir_distributed $*); \
	$(call own_check,ttt_mapper_ir_$*,[ $${status:-0} = 0 ])

# the same solve with the slices' power at one point, as sign-off draws it, for comparison
ir-top-point-%: $(SIGNOFF_OUT_ttt_mapper)/layout/final.odb $(SIGNOFF_OUT_ttt_mapper)/power/instances.tsv $(slice_reports) FORCE
	mkdir -p $(CHECKS_OUT)/ir
	$(call ir_run,$*,$(IR_FEEDS),point,$(CHECKS_OUT)/ir,$(slice_power)) > $(CHECKS_OUT)/ir_top_point_$*.log 2>&1 || true
	grep '^ir_distributed \|^check ' $(CHECKS_OUT)/ir_top_point_$*.log
	$(call finished,$(CHECKS_OUT)/ir_top_point_$*.log,ir_distributed $*)

# VDD fed at one bump only, and the last master's power left out
ir-top-fails: $(SIGNOFF_OUT_ttt_mapper)/layout/final.odb $(SIGNOFF_OUT_ttt_mapper)/power/instances.tsv $(slice_reports) FORCE
	mkdir -p $(CHECKS_OUT)/broken/ir
	sed 's/^\(sources.VDD = \[\[[^]]*\]\).*/\1]/' $(IR_FEEDS) > $(CHECKS_OUT)/broken/one_bump.toml
	grep -q '^sources.VDD = \[\["M9", [0-9.]*, [0-9.]*\]\]$$' $(CHECKS_OUT)/broken/one_bump.toml
	! $(call ir_run,VDD,$(CHECKS_OUT)/broken/one_bump.toml,pins,$(CHECKS_OUT)/broken/ir,$(slice_power)) > $(CHECKS_OUT)/broken/one_bump.log 2>&1
	grep '^check ir_drop_pct VDD .*MISS$$' $(CHECKS_OUT)/broken/one_bump.log
	! $(call ir_run,VDD,$(IR_FEEDS),pins,$(CHECKS_OUT)/broken/ir,$(filter-out $(lastword $(CHECK_MASTERS))=%,$(slice_power))) \
	    > $(CHECKS_OUT)/broken/no_power.log 2>&1
	grep '^ir_distributed: .* of $(lastword $(CHECK_MASTERS)) has no power of its own run and no estimate$$' $(CHECKS_OUT)/broken/no_power.log
	@echo "ir-top-fails: VDD fed at one bump and a slice without its power fail, as they must"
