# simulation checks of the project's own: scan shift, four-state reset, request latency
SIM_CHECKS_OUT ?= build/sim/checks
SIM_CHECK = $(SIM) sim --threads $(SIM_THREADS) --seed 1 --timescale 1ns/1ps

.PHONY: sim-checks sim-checks-fails scan-flush scan-flush-fails reset-sim reset-sim-fails request-latency request-latency-fails
sim-checks: scan-flush reset-sim request-latency
sim-checks-fails: scan-flush-fails reset-sim-fails request-latency-fails

# scan shift, on the final netlist of each level, where the chains are stitched
SCAN_NETLIST_ttt_slice_lower ?= $(FLOW_OUT)/ttt_slice_lower/6_final.v
SCAN_NETLIST_ttt_slice_upper ?= $(FLOW_OUT)/ttt_slice_upper/6_final.v
SCAN_NETLIST_ttt_mapper ?= $(FLOW_OUT)/ttt_mapper/6_final.v
SCAN_DESIGN_ttt_slice_lower := designs/ttt_slice_lower.json
SCAN_DESIGN_ttt_slice_upper := designs/ttt_slice_upper.json
SCAN_DESIGN_ttt_mapper := design.json
# the top's chains 6 to 37 run through the slices, both masters
SCAN_FILES_ttt_slice_lower = $(SCAN_NETLIST_ttt_slice_lower)
SCAN_FILES_ttt_slice_upper = $(SCAN_NETLIST_ttt_slice_upper)
SCAN_FILES_ttt_mapper = $(SCAN_NETLIST_ttt_mapper) $(SCAN_NETLIST_ttt_slice_lower) $(SCAN_NETLIST_ttt_slice_upper)
# the kit's models without their path delays and timing checks
SCAN_SIM = $(SIM_CHECK) --top scan_flush_tb -nospecify

scan-flush: $(foreach level,$(LEVELS),scan-flush-$(level))
scan-flush-%: $$(SCAN_FILES_$$*) FORCE
	rm -rf $(SIM_CHECKS_OUT)/scan/$* && mkdir -p $(SIM_CHECKS_OUT)/scan/$*
	scripts/scan_flush prepare $* $(SCAN_DESIGN_$*) $(SIM_CHECKS_OUT)/scan/$* $(SCAN_FILES_$*)
	$(SCAN_SIM) -f $(SIM_CHECKS_OUT)/scan/$*/files.f > $(SIM_CHECKS_OUT)/scan/$*/sim.log 2>&1 \
	    || { tail -5 $(SIM_CHECKS_OUT)/scan/$*/sim.log; exit 1; }
	$(call own_check,$*_scan_flush,scripts/scan_flush judge $(SIM_CHECKS_OUT)/scan/$* $(SIM_CHECKS_OUT)/scan/$*/sim.log)

# the same on copies of the level's netlist with one chain cut and with two scan inputs swapped
scan-flush-fails: $(foreach level,$(LEVELS),scan-flush-fails-$(level))
scan-flush-fails-%: $$(SCAN_FILES_$$*) FORCE
	for kind in cut swap; do \
	    dir=$(SIM_CHECKS_OUT)/scan_fails/$*_$$kind; rm -rf $$dir && mkdir -p $$dir; \
	    scripts/scan_flush break $$kind $(SCAN_NETLIST_$*) $$dir/$*.v; \
	    scripts/scan_flush prepare $* $(SCAN_DESIGN_$*) $$dir $$dir/$*.v $(filter-out $(SCAN_NETLIST_$*),$(SCAN_FILES_$*)) > $$dir/trace.log; \
	    $(SCAN_SIM) -f $$dir/files.f > $$dir/sim.log 2>&1 || { tail -5 $$dir/sim.log; exit 1; }; \
	    if scripts/scan_flush judge $$dir $$dir/sim.log > $$dir/judge.log 2>&1; then \
	        echo "scan-flush-fails-$*: the check passed the netlist with the $$kind chains"; exit 1; fi; \
	    grep -q '^SCAN FLUSH FAIL' $$dir/judge.log || { tail -5 $$dir/judge.log; exit 1; }; \
	    grep 'MISS\|^SCAN FLUSH FAIL' $$dir/judge.log; \
	done

# rising edges of core_clk after core_rst_n falls until the payload ports are 0, as the
# interface manual gives it
PAYLOAD_RESET_EDGES ?= 3
FW_RESET_EDGES ?= 2

# four-state reset simulation of the top's RTL
RESET_SIM_FILES = $(RTL_ttt_mapper) $(MODEL_FILES) tb/ttt_reset_tb.sv
RESET_SIM = $(SIM_CHECK) --top ttt_reset_tb
# the broken copy: the reset of the AHB slave's ready register taken out, which leaves
# ahb_hreadyout unknown in the first cycle after the AHB reset
RESET_BREAK_FILE ?= rtl/top/ttt_regs_ahb.v
RESET_BREAK_REGISTER ?= ready_q

reset-sim: $(SLICE_MASTER_FILES) FORCE
	mkdir -p $(SIM_CHECKS_OUT)/reset
	$(RESET_SIM) $(RESET_SIM_FILES) +payload_reset_edges=$(PAYLOAD_RESET_EDGES) +fw_reset_edges=$(FW_RESET_EDGES) +period_ns=$(PERIOD_NS) > $(SIM_CHECKS_OUT)/reset/sim.log 2>&1 \
	    || { tail -5 $(SIM_CHECKS_OUT)/reset/sim.log; exit 1; }
	$(call own_check,reset_sim,scripts/reset_sim judge $(SIM_CHECKS_OUT)/reset/sim.log)

# The simulation of the broken copy may also stop on an assertion of the RTL, so its exit
# status is not read; the judgement must fail on the outputs alone.
reset-sim-fails: $(SLICE_MASTER_FILES) FORCE
	rm -rf $(SIM_CHECKS_OUT)/reset_fails && mkdir -p $(SIM_CHECKS_OUT)/reset_fails
	scripts/reset_sim break $(RESET_BREAK_FILE) $(RESET_BREAK_REGISTER) $(SIM_CHECKS_OUT)/reset_fails/$(notdir $(RESET_BREAK_FILE))
	$(RESET_SIM) $(filter-out $(RESET_BREAK_FILE),$(RESET_SIM_FILES)) $(SIM_CHECKS_OUT)/reset_fails/$(notdir $(RESET_BREAK_FILE)) \
	    +payload_reset_edges=$(PAYLOAD_RESET_EDGES) +fw_reset_edges=$(FW_RESET_EDGES) +period_ns=$(PERIOD_NS) > $(SIM_CHECKS_OUT)/reset_fails/sim.log 2>&1 || true
	if scripts/reset_sim judge $(SIM_CHECKS_OUT)/reset_fails/sim.log > $(SIM_CHECKS_OUT)/reset_fails/judge.log 2>&1; then \
	    echo "reset-sim-fails: the check passed the RTL without the reset of $(RESET_BREAK_REGISTER)"; exit 1; fi
	grep -q '^RESET SIM FAIL' $(SIM_CHECKS_OUT)/reset_fails/judge.log || { tail -5 $(SIM_CHECKS_OUT)/reset_fails/judge.log; exit 1; }
	grep 'MISS\|^RESET SIM FAIL' $(SIM_CHECKS_OUT)/reset_fails/judge.log

# request-to-word latency, from bench runs with the latency monitor bound into the top
LATENCY_TESTS ?= workload jc markers resets slotmap
LATENCY_FILES = $(RTL_ttt_mapper) $(MODEL_FILES) $(BENCH_FILES) tb/ttt_latency_monitor.sv
LATENCY_LOGS = $(foreach test,$(LATENCY_TESTS),$(SIM_CHECKS_OUT)/latency/$(test).log)

$(SIM_CHECKS_OUT)/latency/%.log: $(SLICE_MASTER_FILES) FORCE
	mkdir -p $(@D)
	$(SIM_CHECK) --top $(BENCH_TOP) $(addprefix -I,$(BENCH_INC)) $(LATENCY_FILES) +test=$* +period_ns=$(PERIOD_NS) > $@.next 2>&1 \
	    || { tail -5 $@.next; exit 1; }
	mv $@.next $@

request-latency: $(LATENCY_LOGS)
	$(call own_check,request_latency,scripts/request_latency judge --reset-edges $(PAYLOAD_RESET_EDGES) $(LATENCY_LOGS))

# the same on a copy of the first run with every answer three cycles later, and on the runs
# with the limit below the measured latency
request-latency-fails: $(LATENCY_LOGS)
	mkdir -p $(SIM_CHECKS_OUT)/latency_fails
	scripts/request_latency delay 3 $< $(SIM_CHECKS_OUT)/latency_fails/delayed.log
	if scripts/request_latency judge --reset-edges $(PAYLOAD_RESET_EDGES) $(SIM_CHECKS_OUT)/latency_fails/delayed.log > $(SIM_CHECKS_OUT)/latency_fails/delayed.judge 2>&1; then \
	    echo "request-latency-fails: the check passed answers 3 cycles late"; exit 1; fi
	if scripts/request_latency judge --limit 9 --reset-edges $(PAYLOAD_RESET_EDGES) $(LATENCY_LOGS) > $(SIM_CHECKS_OUT)/latency_fails/limit.judge 2>&1; then \
	    echo "request-latency-fails: the check passed a limit of 9 cycles"; exit 1; fi
	for judged in delayed limit; do \
	    grep -q '^REQUEST LATENCY FAIL' $(SIM_CHECKS_OUT)/latency_fails/$$judged.judge || { tail -5 $(SIM_CHECKS_OUT)/latency_fails/$$judged.judge; exit 1; }; \
	    grep 'later than\|^FIGURE\|^REQUEST LATENCY FAIL' $(SIM_CHECKS_OUT)/latency_fails/$$judged.judge; \
	done

# scan shift on the second revision's netlist of a slice shape, whose chains keep the base's order
scan-flush-rev2-%: build/rev2/flow/%/6_final.v FORCE
	$(MAKE) --no-print-directory scan-flush-$* SCAN_NETLIST_$*=$< SIM_CHECKS_OUT=build/rev2/sim/checks

# the same on the top's second revision, whose chains 6 to 37 run through both shapes' second revisions
scan-flush-rev2-ttt_mapper: build/rev2/flow/ttt_mapper/6_final.v $(foreach shape,$(SLICE_SHAPES),build/rev2/flow/$(shape)/6_final.v) FORCE
	$(MAKE) --no-print-directory scan-flush-ttt_mapper SCAN_NETLIST_ttt_mapper=$< \
	    $(foreach shape,$(SLICE_SHAPES),SCAN_NETLIST_$(shape)=build/rev2/flow/$(shape)/6_final.v) SIM_CHECKS_OUT=build/rev2/sim/checks
