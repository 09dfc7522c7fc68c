SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

LEVELS := ttt_slice_lower ttt_slice_upper ttt_mapper

# The slices are hardened in two shapes, and a layout holds one outline per cell name, so each
# shape is a master of its own, generated from ttt_slice.v under another module name.
SLICE_MASTERS := ttt_slice_lower ttt_slice_upper
SLICE_MASTER_FILES := $(foreach master,$(SLICE_MASTERS),rtl/slice/$(master).v)

# sources of each level, as its design JSON lists them
json_value = $(shell python3 -c 'import json; value = json.load(open("$(1)"))$(2); print(" ".join(value) if isinstance(value, list) else value)')
RTL_ttt_slice_lower := $(wildcard $(call json_value,designs/ttt_slice_lower.json,["files"]))
RTL_ttt_slice_upper := $(wildcard $(call json_value,designs/ttt_slice_upper.json,["files"]))
RTL_ttt_mapper := $(wildcard $(call json_value,design.json,["files"]))
BLACKBOXES_ttt_slice_lower :=
BLACKBOXES_ttt_slice_upper :=
BLACKBOXES_ttt_mapper := $(SLICE_MASTERS)

# constraint files of each level by name, the slice's for both masters
CONSTRAINTS_ttt_slice_lower := ttt_slice
CONSTRAINTS_ttt_slice_upper := ttt_slice
CONSTRAINTS_ttt_mapper := ttt_mapper

MACROS := fakeregfile_128x64 fakeram_256x128 fakeram7_128x64 fakeram7_256x32
MODEL_FILES := $(sort $(wildcard sim/macros/*.v sim/cells/*.v))

# kit views
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
CELL_LIBS_LVT := \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
CELL_LIBS_SLVT := \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
CELL_LIBS_RVT := \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MACRO_LIBS := $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib)
TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef
VIEW_LEFS := $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(foreach macro,$(MACROS),$(ASAP7)/lef/$(macro).lef)

# $(call content_stamp,files,words) rewrites the target only when the files' contents or the
# words change, so that a stage is rebuilt on new contents and never on new dates alone.
define content_stamp
@mkdir -p $(@D)
@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# Sign-off and Verilator run make of their own, which must not draw on the job slots of this
# one: a slot taken by a child that is then stopped never comes back, and the run stalls.
SEPARATE := env -u MAKEFLAGS -u MFLAGS

include tools/tools.mk
-include flow/flow.mk
-include flow/rev2.mk
include tools/sim_checks.mk
include flow/checks.mk

# bench, as design.json gives it
BENCH_TOP := $(call json_value,design.json,["bench"]["top"])
BENCH_FILES := $(wildcard $(call json_value,design.json,["bench"]["files"]))
BENCH_INC := $(call json_value,design.json,["bench"]["inc"])
BENCH_RUNS := $(shell python3 -c 'import json; print(";".join(json.load(open("design.json"))["bench"]["plusargs"]))')
PERIOD_NS := $(call json_value,design.json,["clocks"][0]["period_ns"])

VERILATOR ?= verilator
VERILATOR_THREADS ?= 4
VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: FORCE all slice-masters feed-points synth bench model-check pack-stress pack-stress-fails lint ci early signoff eqcheck clean
all: synth

# slice masters
slice-masters: $(SLICE_MASTER_FILES)
$(SLICE_MASTER_FILES): rtl/slice/%.v: rtl/slice/ttt_slice.v
	{ echo '// generated from ttt_slice.v by make slice-masters'; sed '1s/^module ttt_slice #(/module $* #(/' $<; } > $@.next
	sed -n 2p $@.next | grep -qx 'module $* #(' || { rm $@.next; echo "$<: the module header is not on its first line"; exit 1; }
	mv $@.next $@

# every step that reads the RTL takes the masters as ttt_slice.v now gives them
$(foreach level,$(LEVELS),build/synth/$(level)/inputs.sha lint-$(level)) build/sim/bench/inputs.sha: $(SLICE_MASTER_FILES)

# synthesis
synth: $(foreach level,$(LEVELS),build/synth/$(level)/synth.v)
synth-%: build/synth/%/synth.v ;

# bench
build/sim/bench/inputs.sha: FORCE
	$(call content_stamp,design.json $(RTL_ttt_mapper) $(MODEL_FILES) $(BENCH_FILES) $(wildcard tb/* model/*),$(VERILATOR) $(VERILATOR_FLAGS))

build/sim/bench/obj/bench: build/sim/bench/inputs.sha
	rm -rf build/sim/bench/obj
	$(SEPARATE) $(VERILATOR) --binary -j $(VERILATOR_THREADS) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir build/sim/bench/obj -o bench \
	    $(addprefix -I,$(BENCH_INC)) $(RTL_ttt_mapper) $(MODEL_FILES) $(BENCH_FILES) > build/sim/bench/build.log 2>&1 \
	    || { grep -m 5 '%Error' build/sim/bench/build.log; exit 1; }

bench: build/sim/bench/obj/bench
	failed=0; runs='$(BENCH_RUNS)'; IFS=';'; for run in $$runs; do \
	    name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g' | tr -c 'A-Za-z0-9=,\n' '_'); log=build/sim/bench/run.$$name.log; \
	    IFS=' '; build/sim/bench/obj/bench +verilator+seed+1 $$run +period_ns=$(PERIOD_NS) > $$log 2>&1 || true; \
	    last=$$(grep -v '^- \|^FIGURE \|^\s*$$' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then echo "pass $$run"; \
	    else echo "FAIL $$run: $$last"; failed=1; fi; \
	    grep '^FIGURE ' $$log || true; \
	done; exit $$failed

# reference model's rate and fill checks, which must also fail when a rule is broken on purpose
build/sim/model/inputs.sha: FORCE
	$(call content_stamp,model/ttt_rate_check.sv,$(VERILATOR) $(VERILATOR_FLAGS))

build/sim/model/obj/rate_check: build/sim/model/inputs.sha
	rm -rf build/sim/model/obj
	$(SEPARATE) $(VERILATOR) --binary -j $(VERILATOR_THREADS) $(VERILATOR_FLAGS) --top-module ttt_rate_check --Mdir build/sim/model/obj -o rate_check \
	    model/ttt_rate_check.sv > build/sim/model/build.log 2>&1 || { grep -m 5 '%Error' build/sim/model/build.log; exit 1; }

build/sim/fill/inputs.sha: FORCE
	$(call content_stamp,model/ttt_fill_check.sv,$(VERILATOR) $(VERILATOR_FLAGS))

build/sim/fill/obj/fill_check: build/sim/fill/inputs.sha
	rm -rf build/sim/fill/obj
	$(SEPARATE) $(VERILATOR) --binary -j $(VERILATOR_THREADS) $(VERILATOR_FLAGS) --top-module ttt_fill_check --Mdir build/sim/fill/obj -o fill_check \
	    model/ttt_fill_check.sv > build/sim/fill/build.log 2>&1 || { grep -m 5 '%Error' build/sim/fill/build.log; exit 1; }

model-check: build/sim/model/obj/rate_check build/sim/fill/obj/fill_check
	build/sim/model/obj/rate_check > build/sim/model/run.log 2>&1
	grep '^RATE' build/sim/model/run.log
	grep -qx 'RATE CHECK PASS' build/sim/model/run.log
	for rule in take alternation; do \
	    build/sim/model/obj/rate_check +break=$$rule > build/sim/model/broken_$$rule.log 2>&1 || true; \
	    grep -qx 'RATE CHECK FAIL' build/sim/model/broken_$$rule.log || { echo "the check misses a broken $$rule rule"; exit 1; }; \
	done
	build/sim/fill/obj/fill_check > build/sim/fill/run.log 2>&1 & \
	build/sim/fill/obj/fill_check +break=rule > build/sim/fill/broken_rule.log 2>&1 & \
	wait
	grep '^FILL' build/sim/fill/run.log
	grep -qx 'FILL CHECK PASS' build/sim/fill/run.log
	grep -qx 'FILL CHECK FAIL' build/sim/fill/broken_rule.log || { echo "the fill check misses the broken Cm rule"; exit 1; }

# packer stress: one slice's front end under random channel mixes at 90% to 99% of their
# slots' rate, in three bus orders, with the packer's overrun check counted in every cycle; the
# fixed mixes (three_in_turn, three_equal) are two mixes of three FC channels served in turn
PACK_STRESS_FILES := model/ttt_model_pkg.sv rtl/common/ttt_clock_gate.v rtl/common/ttt_ram_2p_128x64.v \
    $(addprefix rtl/slice/,ttt_cli_rx.v ttt_dec8b10b.v ttt_dec_group.v ttt_fc_block.v ttt_xcode.v ttt_pack.v ttt_pack_schedule.v ttt_slice_front.v) \
    sim/macros/fakeregfile_128x64.v sim/cells/ICGx2_ASAP7_75t_L.v
PACK_STRESS_RUNS := +seed=1 +mixes=64;+seed=2 +mixes=64;+seed=3 +mixes=64;+seed=4 +mixes=64;+seed=5 +mixes=32 +wide;+seed=6 +mixes=32 +wide;\
    +seed=7 +mixes=64 +three +cap=3 +share_low=0.93;+seed=8 +mixes=64 +three +cap=3 +share_low=0.93;+case=three_in_turn;+case=three_equal
# the packer of two holding registers (commit 708ae43), which the check must fail
PACK_STRESS_OLD := 708ae43

pack_stress_build = rm -rf $(2) && mkdir -p $(2) && $(SEPARATE) $(VERILATOR) --binary -j $(VERILATOR_THREADS) $(VERILATOR_FLAGS) +define+SYNTHESIS \
    --top-module ttt_pack_stress --Mdir $(2) -o stress $(1) tb/ttt_pack_stress.sv > $(2)/build.log 2>&1 \
    || { grep -m 5 '%Error' $(2)/build.log; exit 1; }
pack_stress_run = runs='$(PACK_STRESS_RUNS)'; IFS=';'; for run in $$runs; do echo "$$run"; done \
    | xargs -P $(VERILATOR_THREADS) -I{} sh -c '$(1)/stress {} +cycles=100000 2>&1 | grep -v "^- " | sed "s/^/{}: /"' > $(2)

build/sim/pack/inputs.sha: FORCE
	$(call content_stamp,$(PACK_STRESS_FILES) tb/ttt_pack_stress.sv,$(VERILATOR) $(VERILATOR_FLAGS))

build/sim/pack/obj/stress: build/sim/pack/inputs.sha
	$(call pack_stress_build,$(PACK_STRESS_FILES),build/sim/pack/obj)

pack-stress: build/sim/pack/obj/stress
	$(call pack_stress_run,build/sim/pack/obj,build/sim/pack/run.log)
	grep 'PACK STRESS' build/sim/pack/run.log
	test "$$(grep -c 'PACK STRESS PASS' build/sim/pack/run.log)" -eq 10
	! grep -q 'FAIL\|%Error' build/sim/pack/run.log

# the same runs on the packer of PACK_STRESS_OLD, taken from the repository's history
pack-stress-fails: FORCE
	rm -rf build/sim/pack_old && mkdir -p build/sim/pack_old/rtl
	for file in ttt_pack.v ttt_pack_schedule.v; do git show $(PACK_STRESS_OLD):rtl/slice/$$file > build/sim/pack_old/rtl/$$file; done
	$(call pack_stress_build,$(filter-out rtl/slice/ttt_pack.v rtl/slice/ttt_pack_schedule.v,$(PACK_STRESS_FILES)) build/sim/pack_old/rtl/ttt_pack.v build/sim/pack_old/rtl/ttt_pack_schedule.v,build/sim/pack_old/obj)
	$(call pack_stress_run,build/sim/pack_old/obj,build/sim/pack_old/run.log)
	grep 'mix.*FAIL\|PACK STRESS' build/sim/pack_old/run.log
	grep -q 'PACK STRESS FAIL' build/sim/pack_old/run.log || { echo "pack-stress-fails: the check passed the packer of $(PACK_STRESS_OLD)"; exit 1; }

# lint
# The clock gate's model holds the cell's latch, which is no finding of the RTL.
lint: $(foreach level,$(LEVELS),lint-$(level))
lint-%: FORCE
	mkdir -p build/lint
	printf '`verilator_config\nlint_off -rule LATCH -file "sim/cells/*"\n' > build/lint/models.vlt
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME --top-module $* build/lint/models.vlt $(RTL_$*) $(addprefix -v ,$(MODEL_FILES)) \
	    > build/lint/$*.log 2>&1 || { grep -m 20 '%Error\|%Warning' build/lint/$*.log; exit 1; }

# sign-off
# A level's early run judges its placed DEF, and the equivalence check its last netlist. The
# top's runs read both masters' abstracts and timing views, so that paths into the slices count.
EARLY_ttt_slice_lower ?= $(FLOW_OUT)/ttt_slice_lower/4_place.def
EARLY_ttt_slice_upper ?= $(FLOW_OUT)/ttt_slice_upper/4_place.def
EARLY_ttt_mapper ?= $(FLOW_OUT)/ttt_mapper/4_place.def
EQCHECK_NETLIST_ttt_slice_lower ?= $(FLOW_OUT)/ttt_slice_lower/6_final.v
EQCHECK_NETLIST_ttt_slice_upper ?= $(FLOW_OUT)/ttt_slice_upper/6_final.v
EQCHECK_NETLIST_ttt_mapper ?= $(FLOW_OUT)/ttt_mapper/6_final.v
SIGNOFF_VIEWS_ttt_slice_lower :=
SIGNOFF_VIEWS_ttt_slice_upper :=
SIGNOFF_VIEWS_ttt_mapper := $(foreach master,$(SLICE_MASTERS),$(FLOW_OUT)/$(master)/$(master).lef \
    $(foreach corner,SS TT FF,$(FLOW_OUT)/$(master)/$(master)_$(corner).lib))
CI_CHECKS ?= lock,design,bench,mutants,coverage
LAYOUT_CHECKS ?= macros,grid,slack
SIGNOFF_CORES ?= 4

early: $(foreach level,$(LEVELS),early-$(level))
early-%: $$(EARLY_$$*) $$(SIGNOFF_VIEWS_$$*) FORCE
	$(SEPARATE) signoff run -j $(SIGNOFF_CORES) signoff/$*.toml --early $(EARLY_$*)

function-%: FORCE
	$(SEPARATE) signoff run -j $(SIGNOFF_CORES) signoff/$*.toml --only $(CI_CHECKS) --out build/signoff/$*.function

layout-%: $(FLOW_OUT)/%/6_final.def $(FLOW_OUT)/%/6_final.gds $$(SIGNOFF_VIEWS_$$*) FORCE
	$(SEPARATE) signoff run -j $(SIGNOFF_CORES) signoff/$*.toml --only $(LAYOUT_CHECKS) --out build/signoff/$*.layout

eqcheck: $(foreach level,$(LEVELS),eqcheck-$(level))

# the whole sign-off run of each level, one at a time, then the project's own checks on their
# outputs; a failing step fails the target, and every step runs
signoff: signoff-ttt_mapper
	$(MAKE) -k sim-checks measurements
signoff-ttt_slice_upper: signoff-ttt_slice_lower
signoff-ttt_mapper: signoff-ttt_slice_lower signoff-ttt_slice_upper
signoff-%: flow-% $$(SIGNOFF_VIEWS_$$*) FORCE
	$(SEPARATE) signoff run -j $(SIGNOFF_CORES) signoff/$*.toml

# steps of the project's own
# A failing step passes while signoff/pending lists its key, and a listed key whose step
# passes fails, because its row must then leave the list.
pending_row = grep -m 1 '^$(1)[[:space:]]' signoff/pending
own_check = if $(2); then \
        if $(call pending_row,$(1)) > /dev/null; then echo "$(1) passes, so its row must leave signoff/pending"; exit 1; fi; \
    elif $(call pending_row,$(1)); then :; \
    else echo "$(1) fails"; exit 1; fi

# router markers and nets without wires in the final route of each level
route-check: $(foreach level,$(LEVELS),route-check-$(level))
route-check-%: $(FLOW_OUT)/%/6_route_check.log FORCE
	@markers=$$(sed -n 's/^route: \([0-9]*\) markers in all$$/\1/p' $(FLOW_OUT)/$*/6_route_check.log); \
	unrouted=$$(sed -n 's/^route: \([0-9]*\) nets without wires$$/\1/p' $(FLOW_OUT)/$*/6_route_check.log); \
	[ -n "$$markers" ] && [ -n "$$unrouted" ] || { echo "$(FLOW_OUT)/$*/6_route_check.log has no counts"; exit 1; }; \
	echo "$*: $$markers router markers, $$unrouted nets without wires"; \
	$(call own_check,$*_router_drc,[ "$$markers" = 0 ]); \
	$(call own_check,$*_unrouted,[ "$$unrouted" = 0 ])

# continuous integration
# .ci/run calls make -k -j 3 ci with four threads a step, twelve in all. The top's function
# checks take longest, mostly in mutants, so they come first, and the layout chain next: the
# top's layout starts from both routed masters' views. Every level goes through the whole flow
# and its route, layout, equivalence and scan checks.
ci: function-ttt_mapper $(foreach level,$(LEVELS),flow-$(level) route-check-$(level)) \
    $(foreach master,$(SLICE_MASTERS),function-$(master)) \
    $(foreach level,$(LEVELS),layout-$(level) eqcheck-$(level) scan-flush-$(level) scan-flush-fails-$(level) early-$(level)) \
    check-floorplan check-floorplan-fails pin-order-fails lint model-check pack-stress \
    reset-sim request-latency reset-sim-fails request-latency-fails

# the top's supply feed points for sign-off, at the chip's bump pitch on the M9 straps
FEED_PITCH_UM := 43.2
feed-points: $(FLOW_OUT)/ttt_mapper/1_floorplan.odb
	scripts/feed_points $(FLOW_OUT)/ttt_mapper/1_floorplan.def M9 $(FEED_PITCH_UM) signoff/ttt_mapper_feeds.toml

clean:
	rm -rf build/synth build/sim build/lint build/eqcheck build/signoff build/checks

FORCE:
