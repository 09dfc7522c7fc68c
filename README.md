# Pelion-TTT client mapper

Pelion-TTT is the timing-transparent client mapper of a 400G OTN muxponder. It
maps FC-400, FC-800 and SDI clients into the four ODU4s that the line framer
combines into an ODUC4: four slice partitions of one RTL, each of which
decodes, transcodes, buffers and GMP-maps up to 12 clients into the 80
tributary slots of its ODU4, and a top level (`ttt_mapper`) with the ODU4
timing generator, the slot maps, an AHB-Lite register file and the egress clock
regeneration loop filter. The slices are hardened in two interlocking shapes,
`ttt_slice_lower` (`u_slice0`, `u_slice2`) and `ttt_slice_upper` (`u_slice1`,
`u_slice3`), so that every SRAM stands upright. It is built in ASAP7 for a
1,399.68 MHz core clock.

![Routed top level: the strip with the loop filter's SRAMs at the south, two pairs of interlocked slices above it](runs/r09_ttt_mapper_final.png)

**The design is not signed off.** Both slice shapes passed their whole
sign-off runs (SIGNOFF PASS, run r08). The top was laid out again in run r09
with the upper shapes' status and scan outputs routed at three times the M7
spacing, which took its worst slew from 0.351 ns to 0.237 ns against
0.32 ns. Its whole run passed 23 checks, slack in every mode and corner,
electrical, routing and power among them, with macros and IR drop open on
their tool rows, but it was stopped by the kernel for lack of memory before
LVS and DRC had reported, as was a run of LVS and DRC alone, so the top has
no verdict on this layout. The
project's own solve of the top's drop reads 3.884% (VDD) and 4.353% (VSS)
against 2.0%. A denser mesh read 1.437% and 1.544% and passed sign-off's
timing and electrical checks, but its whole run was stopped the same way, and
it has not been taken. The taps' balance
misses its 10 ps at both corners, and the final global routes end with
overflow. The second revision is laid out at every level, its top again in
r09, proved equivalent, scan-flushed and pin-compared, but has not been
through sign-off.
Every miss stands in `signoff/pending` with its figure, and release 1.0 has
not been made.

The RTL is frozen at commit 165d8f1. The one change since is the top's
instantiation of the two slice masters, whose RTL files are generated from
the slice's (design review R24).

## Targets and results

The slice shapes' figures come from run r08: the layouts built by the
scripts of commit 0359580, with the Makefile's seven threads a stage, and
their whole sign-off runs. The top's come from run r09, its layout of commit
4b3f776 on those shapes, its stopped whole run and `signoff run --only
slack,electrical` on the same layout, and the project's measurements on that
run's outputs, all recorded in `runs/r09_top_mesh.rst` (r08's in
`runs/r08_interlocked_top.rst`). The second revision's top was laid out again
in r09 on the taken scripts; its other figures are r08's. The bench's
`restart` run was extended after the slices' runs (commit 15b36cb), and the
top's r09 run has it. Figures that rest on the SRAMs' typical-only views are
estimates. CI's run time has not been measured on these layouts.

| Target | Specification | Base | Second revision | Run |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV, extracted | 714.449 ps | lower +86.8 ps, upper +40.0 ps (r08 sign-off), top +38.7 ps (r09, `--only slack,electrical`; the whole run's slack check passed all 42 items) | not signed off; the flow's own reading, which keeps a crosstalk allowance, is lower -17.8 ps, upper -33.4 ps (r08), top -112.0 ps (r09; base -54.9 ps) | r08, r09 |
| Hold at SS, TT and FF | met | lower +9.8 ps, upper +9.3 ps (r08), top +7.1 ps at FF (r09) | not signed off | r08, r09 |
| Fabric clock | 2.000 ns | met (sign-off's slack check of the top, 42 of 42 items) | not signed off | r09 |
| Flat timing across the hierarchy, both modes at SS and FF | met | func: setup +38.7 ps (SS) and +174.5 ps (FF), hold +23.7 ps (SS) and +5.8 ps (FF); shift: setup +446.1 ps (SS) and +575.0 ps (FF), hold +20.3 ps (SS) and +2.7 ps (FF) (`make flat-timing`, the ports counted from the top's own registers as in its own run) | not measured | r09 |
| Port registers' clock | within 5% of the period (35.7 ps) of the mean | top 12.4 ps spread and 9.6 ps offset at SS, 4.2 and 7.4 ps at FF (r09); lower 12.2 and 10.0 ps, upper 25.1 and 23.8 ps at SS (`make clock-skew`) | not measured | r08, r09 |
| Tap delay plus shape latency | equal (the project's 10 ps) | 25.6 ps apart at SS and 38.1 ps at FF: missed (r08: 12.1 and 31.7 ps) | not measured | r09 |
| Size | about 310,000 cells, 18 SRAMs | 307,230 synthesized (4 x 66,269 + 42,154); 18 SRAMs | the base's netlist apart from repair buffering and sizing | r08 |
| Payload throughput | 10 bytes a cycle per slice | 10.0 (`FIGURE payload_bytes_per_cycle`, bench `workload`, sign-off's bench) | the same RTL | r08 |
| Request-to-word latency | at most 12 cycles | 10 cycles on every slice (`make request-latency`) | the same RTL | r05 |
| SLVT share | at most 32% of cells | lower 19.82%, upper 15.26%, top 14.89%, whole block 17.08% (`make slvt-share`) | not measured | r08, r09 |
| Partition utilization | 54% (second revision at most 58%) | 50.93% (lower) and 50.95% (upper) of each shape's own core: missed, see the pending list | 53.81% and 54.07% | r08 |
| Channels between partitions | at most 12 um | 10.044 to 10.104 um, the stepped channels included | 7.908 to 7.992 um | r08 |
| Outline | 1.55 wide as tall, die at most 196,000 um² (second revision: 6% lower) | 550.254 by 355.320 um (1.549), 195,516 um² | 550.254 by 333.990 um, 183,779 um² | r08 |
| Macros | every SRAM upright, routed against the kit's abstracts | all 18 upright (R0 or MY); routing passes at sign-off at every level, LVS at both shapes (r08); the top's macro check fails on the pairs' bounding boxes (a fault of the tool), the floorplan check's outline comparison passes | all 18 upright (floorplan check) | r08, r09 |
| Routing layers | slices M1-M6, top M1-M7, M8-M9 power | held; 0 router markers at every level | 0 router markers at every level | r08 |
| Global routes | no overflow | lower 73, upper 59 (r08), top 50 tracks (r09): missed (cause and trials in the run records) | lower 125, upper 112 (r08), top 542 tracks (r09) | r08, r09 |
| Hold cells in a slice | at their causes | lower 3,932, upper 5,265 (24,106 in r05) | not counted | r08 |
| Static IR drop | 3% per rail: 1.0% slice, 2.0% top, at TT and 0.7 V | lower 0.898% and 0.941%, upper 0.876% and 0.925% (r08 sign-off); top 3.884% (VDD) and 4.353% (VSS) by the project's solve: missed (r09); sign-off reads 7.798% and 6.933% with each slice's power at one point (a fault of the tool); the dense mesh of r09's record read 1.437% and 1.544% but was not taken | not measured | r08, r09 |
| Power | -- | lower 68.76 mW, upper 69.93 mW, top 317.35 mW with its four slices (r08), at TT with the workload's activity | not measured | r08 |
| Coverage, lines and branches | 90% | 99.44% and 99.15% (slices) | the same RTL | r08 |
| Mutants | sign-off's bars | slices 26 of 30 and 16 of 20 in control (r08); top 17 of 20 in control, and the draw over all modules passed (r09). Of the slices' eight survivors one, a client restart on channel 11, has a test since (commit 15b36cb); the others and the top's three have none | the same RTL | r08, r09 |
| Equivalence to the RTL | proved | every level (eqcheck; the top's r09 layout also by sign-off's equivalence check) | every level (eqcheck, the top on r09); sign-off's frozen logic check not run | r08, r09 |
| Scan chains | every chain flushed | 38 chains at the top (r09), 8 in each shape (r08) (`make scan-flush`) | the same (`make scan-flush-rev2-LEVEL`; the top on r09) | r08, r09 |
| West, east and south pins of the top | unchanged by the second revision | -- | 0 differences (`make pin-compare`) | r09 |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order | every level (`make handoff`; the top's built again on r09) | every level (`make handoff-rev2`; the top's on r09) | r08, r09 |
| Sign-off | SIGNOFF PASS at every level | lower and upper SIGNOFF PASS (r08); top no verdict (r09): 23 checks passed, macros and IR drop open on tool rows, LVS and DRC not judged because the kernel stopped the run for lack of memory (r08's layout passed both) | not run | r08, r09 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels (`slice/`, `top/`) and the wrappers of SRAMs, clock gates and synchronizers (`common/`) |
| `sim/` | the project's own simulation models of the four SRAM macros and the clock gate |
| `model/`, `tb/` | the reference model, its rate check, and the self-checking testbench of `ttt_mapper` |
| `constraints/` | SDC of each level and mode |
| `flow/`, `scripts/` | layout scripts of each level and revision, and the project's own checks |
| `signoff/` | sign-off configuration of each level and revision, the locked limits and the pending list |
| `doc/` | specification, interface manual, design review, integration notes |
| `runs/` | run table, run records, layout pictures and sign-off report excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Use

```
make ci          # the test command: lint, model check, sign-off function checks, synthesis,
                 # every level to GDS, route and floorplan checks, early sign-off,
                 # equivalence, and the simulation checks
make bench       # the ten bench runs in Verilator
make model-check # the reference model's rate check
make synth       # synthesis of the slice masters and the top
make flow        # every level to GDS, with the slices' views for the top
make flow-rev2   # the second revision of both shapes and the top, from the base's layouts
make handoff     # GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order of each level
make handoff-rev2 # the same views of the second revision
make signoff     # the whole sign-off run of each slice shape, then of the top, then the same
                 # for the second revision, the pin comparison and the project's own measurements
```

The Makefile builds each layout stage with seven threads
(`FLOW_THREADS=7 ROUTE_THREADS=7`), so that two levels build side by side on
a 15-core machine. Each stage repeats exactly at a fixed thread count, and
another count gives another layout; CI builds at four threads a stage. A slice
shape's whole sign-off run needs about 25 GB, and the top's more than the
47 GB of the machine that built r09, whose kernel stopped both of its runs
at 46.6 GB; `make signoff` runs them one at a time.

The build folder is `build/`. The project needs the installed design tools
listed in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts,
Verilator 5, KLayout's Python module, and the `signoff` command, which is the
project's sign-off.
