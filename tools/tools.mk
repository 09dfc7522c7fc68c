# tool commands
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 4
SIM_THREADS ?= 4

# synthesis
# Each slice master is synthesized on its own from the same RTL and the slice's constraints.
build/synth/%/inputs.sha: FORCE
	$(call content_stamp,tools/synth.tcl $(RTL_$*) constraints/$(CONSTRAINTS_$*)_func.sdc constraints/$(CONSTRAINTS_$*)_common.sdc,$(SYNTH) $(BLACKBOXES_$*) $(CELL_LIBS_LVT) $(CELL_LIBS_SLVT) $(MACRO_LIBS))

build/synth/%/synth.v: build/synth/%/inputs.sha
	rm -rf $(@D)/stages
	CELL_LIBS="$(CELL_LIBS_LVT) $(CELL_LIBS_SLVT)" MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF="$(TECH_LEF)" VIEW_LEFS="$(VIEW_LEFS)" \
	    BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_SDC=constraints/$(CONSTRAINTS_$*)_func.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
	    $(SYNTH) --run-record $(@D)/run.json tools/synth.tcl $* $(@D) $(RTL_$*) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(@D)/synth.log
	cat $(@D)/vt.txt

# equivalence
# The checker refuses paths through links, so it runs in the real folder with its inputs one
# folder below. The scan outputs leave the reference and a copy of the netlist, and scan_en
# is held at 0 by the job.
# Only exit 0 (equivalent) passes. A search that ends without an answer (exit 2) stands as a
# listed miss while signoff/pending holds the level's key (LEVEL_eqcheck); not equivalent (1),
# a refused input or a log without a verdict always fails.
# Timing repair in the layout flow may take SLVT flip-flops and clock gates, which synthesis
# never uses, so the check reads their library too.
EQCHECK_LIBS := $(CELL_LIBS_RVT) $(CELL_LIBS_LVT) $(CELL_LIBS_SLVT) $(ASAP7_LIB)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib $(MACRO_LIBS)

build/eqcheck/%/in/ref.v: build/synth/%/inputs.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH) ref --top $* $(addprefix --lib ,$(CELL_LIBS_LVT) $(MACRO_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
	    --remove-port scan_out --findings $@.findings -o $@ $(RTL_$*) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

eqcheck-%: build/eqcheck/%/in/ref.v build/synth/%/synth.v $$(EQCHECK_NETLIST_$$*)
	rm -rf build/eqcheck/$*/in/stages build/eqcheck/$*/in/lib
	cp -r build/synth/$*/stages build/eqcheck/$*/in/stages
	mkdir -p build/eqcheck/$*/in/lib && cp $(EQCHECK_LIBS) build/eqcheck/$*/in/lib/
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); head = re.search(r"\bmodule\s+$*\s*\((.*?)\);", text, re.S); \
	    ports = ",".join(port for port in head[1].split(",") if port.strip() != "scan_out"); text = text[:head.start(1)] + ports + text[head.end(1):]; \
	    open(sys.argv[2], "w").write(re.sub(r"^(\s*)output(\s[^;]*\bscan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M))' \
	    $(EQCHECK_NETLIST_$*) build/eqcheck/$*/in/net.v
	cp tools/eqcheck_$*.yaml build/eqcheck/$*/job.yaml
	status=0; cd $(realpath build/eqcheck/$*) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	grep -h 'Verdict' eqcheck.log || { tail -5 eqcheck.log; echo "eqcheck $*: no verdict (exit $$status)"; exit 1; }; \
	case $$status in 0|2) ;; *) tail -5 eqcheck.log; echo "eqcheck $*: exit $$status"; exit 1;; esac; \
	cd $(CURDIR) && $(call own_check,$*_eqcheck,[ $$status = 0 ])

# four-state simulation
# Every run of the bench also runs in four states, where an unknown value after reset shows.
bench-poppy: $(SLICE_MASTER_FILES) FORCE
	mkdir -p build/sim/poppy
	runs='$(BENCH_RUNS)'; IFS=';'; for run in $$runs; do \
	    name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g' | tr -c 'A-Za-z0-9=,\n' '_'); log=build/sim/poppy/run.$$name.log; \
	    IFS=' '; $(SIM) sim --top $(BENCH_TOP) --threads $(SIM_THREADS) --seed 1 --timescale 1ns/1ps $(addprefix -I,$(BENCH_INC)) \
	        $(RTL_ttt_mapper) $(MODEL_FILES) $(BENCH_FILES) $$run +period_ns=$(PERIOD_NS) > $$log 2>&1 \
	        && grep -qx 'BENCH PASS' $$log || { echo "FAIL $$run"; tail -5 $$log; exit 1; }; \
	    echo "pass $$run"; \
	done

# equivalence of each level's second revision, the top's and each slice shape's, whose netlist
# keeps the base's logic apart from repair buffering and sizing, with the same RTL
build/eqcheck/rev2/%/in/ref.v: build/synth/%/inputs.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH) ref --top $* $(addprefix --lib ,$(CELL_LIBS_LVT) $(MACRO_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
	    --remove-port scan_out --findings $@.findings -o $@ $(RTL_$*) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

eqcheck-rev2-%: build/eqcheck/rev2/%/in/ref.v build/synth/%/synth.v build/rev2/flow/%/6_final.v
	rm -rf build/eqcheck/rev2/$*/in/stages build/eqcheck/rev2/$*/in/lib
	cp -r build/synth/$*/stages build/eqcheck/rev2/$*/in/stages
	mkdir -p build/eqcheck/rev2/$*/in/lib && cp $(EQCHECK_LIBS) build/eqcheck/rev2/$*/in/lib/
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); head = re.search(r"\bmodule\s+$*\s*\((.*?)\);", text, re.S); \
	    ports = ",".join(port for port in head[1].split(",") if port.strip() != "scan_out"); text = text[:head.start(1)] + ports + text[head.end(1):]; \
	    open(sys.argv[2], "w").write(re.sub(r"^(\s*)output(\s[^;]*\bscan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M))' \
	    build/rev2/flow/$*/6_final.v build/eqcheck/rev2/$*/in/net.v
	cp tools/eqcheck_$*.yaml build/eqcheck/rev2/$*/job.yaml
	status=0; cd $(realpath build/eqcheck/rev2/$*) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	grep -h 'Verdict' eqcheck.log || { tail -5 eqcheck.log; echo "eqcheck rev2 $*: no verdict (exit $$status)"; exit 1; }; \
	case $$status in 0|2) ;; *) tail -5 eqcheck.log; echo "eqcheck rev2 $*: exit $$status"; exit 1;; esac; \
	cd $(CURDIR) && $(call own_check,$*_rev2_eqcheck,[ $$status = 0 ])
