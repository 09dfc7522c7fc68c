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

![Routed top level: the strip with the loop filter's SRAMs at the south, two pairs of interlocked slices above it](runs/r08_ttt_mapper_final.png)

**The design is not signed off.** Both slice shapes passed their whole
sign-off runs (SIGNOFF PASS, run r08). The top was routed on the interlocked
floorplan with no router marker and its whole run passed timing in every
mode and corner, routing, LVS and DRC, 26 checks in all, but failed one
electrical item: the
slew at `u_slice1/scan_out[3]`, which the upper shape drives with a delay cell
across the lower slice, is 0.351 ns against 0.32 ns. Its macro check (the
interlocked pairs' bounding boxes overlap by design) and sign-off's IR drop
(each slice's power drawn at one point) are listed as faults of the tool. The
project's own solve of the top's drop reads 3.885% (VDD) and 4.354% (VSS)
against 2.0%, the taps' balance misses its 10 ps at both corners, and the
final global routes end with overflow. The second revision is laid out at
every level, proved equivalent, scan-flushed and pin-compared, but has not
been through sign-off. Every miss stands in `signoff/pending` with its
figure, and release 1.0 has not been made.

The RTL is frozen at commit 165d8f1. The one change since is the top's
instantiation of the two slice masters, whose RTL files are generated from
the slice's (design review R24).

## Targets and results

The figures come from run r08: the layouts built by the scripts of commit
0359580, which later commits leave unchanged, with the Makefile's seven
threads a stage, the second revision's layouts built from them, and the
sign-off runs and measurements recorded in `runs/r08_interlocked_top.rst`.
The bench's `restart` run was extended after those runs (commit 15b36cb).
Figures that rest on the SRAMs' typical-only views are estimates. CI's run
time has not been measured on these layouts.

| Target | Specification | Base | Second revision | Run |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV, extracted | 714.449 ps | lower +86.8 ps, upper +40.0 ps, top +38.1 ps (sign-off, both modes) | not signed off; the flow's own reading, which keeps a crosstalk allowance, is lower -17.8 ps, upper -33.4 ps, top -85.2 ps (base: -5.3, -71.9, -56.3 ps) | r08 |
| Hold at SS, TT and FF | met | lower +9.8 ps, upper +9.3 ps, top +5.9 ps at FF (sign-off) | not signed off | r08 |
| Fabric clock | 2.000 ns | met (sign-off's slack check of the top, 42 of 42 items) | not signed off | r08 |
| Flat timing across the hierarchy, both modes at SS and FF | met | func: setup +40.0 ps (SS) and +190.6 ps (FF), hold +22.8 ps (SS) and -7.1 ps (FF) at the top's `dmp_*` port registers, missed; shift: setup +446.0 ps (SS) and +575.0 ps (FF), hold +17.0 ps (SS) and -10.4 ps (FF) at the same registers, missed (`make flat-timing`) | not measured | r08 |
| Port registers' clock | within 5% of the period (35.7 ps) of the mean | top 9.9 ps spread and 10.5 ps offset at SS, 6.6 and 11.6 ps at FF; lower 12.2 and 10.0 ps, upper 25.1 and 23.8 ps at SS (`make clock-skew`) | not measured | r08 |
| Tap delay plus shape latency | equal (the project's 10 ps) | 12.1 ps apart at SS and 31.7 ps at FF: missed | not measured | r08 |
| Size | about 310,000 cells, 18 SRAMs | 307,230 synthesized (4 x 66,269 + 42,154); 18 SRAMs | the base's netlist apart from repair buffering and sizing | r08 |
| Payload throughput | 10 bytes a cycle per slice | 10.0 (`FIGURE payload_bytes_per_cycle`, bench `workload`, sign-off's bench) | the same RTL | r08 |
| Request-to-word latency | at most 12 cycles | 10 cycles on every slice (`make request-latency`) | the same RTL | r05 |
| SLVT share | at most 32% of cells | lower 19.82%, upper 15.26%, top 14.89%, whole block 17.08% (`make slvt-share`) | not measured | r08 |
| Partition utilization | 54% (second revision at most 58%) | 50.93% (lower) and 50.95% (upper) of each shape's own core: missed, see the pending list | 53.81% and 54.07% | r08 |
| Channels between partitions | at most 12 um | 10.044 to 10.104 um, the stepped channels included | 7.908 to 7.992 um | r08 |
| Outline | 1.55 wide as tall, die at most 196,000 um² (second revision: 6% lower) | 550.254 by 355.320 um (1.549), 195,516 um² | 550.254 by 333.990 um, 183,779 um² | r08 |
| Macros | every SRAM upright, routed against the kit's abstracts | all 18 upright (R0 or MY); routing and LVS pass at sign-off at every level; the top's macro check fails on the pairs' bounding boxes (a fault of the tool), the floorplan check's outline comparison passes | all 18 upright (floorplan check) | r08 |
| Routing layers | slices M1-M6, top M1-M7, M8-M9 power | held; 0 router markers at every level | 0 router markers at every level | r08 |
| Global routes | no overflow | lower 73, upper 59, top 65 tracks: missed (cause and trials in the run record) | lower 125, upper 112, top 635 tracks | r08 |
| Hold cells in a slice | at their causes | lower 3,932, upper 5,265 (24,106 in r05) | not counted | r08 |
| Static IR drop | 3% per rail: 1.0% slice, 2.0% top, at TT and 0.7 V | lower 0.898% and 0.941%, upper 0.876% and 0.925% (sign-off); top 3.885% (VDD) and 4.354% (VSS) by the project's solve: missed; sign-off reads 7.798% and 6.933% with each slice's power at one point (a fault of the tool) | not measured | r08 |
| Power | -- | lower 68.76 mW, upper 69.93 mW, top 317.35 mW with its four slices, at TT with the workload's activity | not measured | r08 |
| Coverage, lines and branches | 90% | 99.44% and 99.15% (slices) | the same RTL | r08 |
| Mutants | sign-off's bars | slices 26 of 30 and 16 of 20 in control; top 30 of 30 caught in the draw over all modules (3 by a run that hung) and 17 of 20 in control. Of the slices' eight survivors one, a client restart on channel 11, has a test since (commit 15b36cb); the others and the top's three have none | the same RTL | r08 |
| Equivalence to the RTL | proved | every level (eqcheck) | every level (eqcheck); sign-off's frozen logic check not run | r08 |
| Scan chains | every chain flushed | 38 chains at the top, 8 in each shape (`make scan-flush`) | the same (`make scan-flush-rev2-LEVEL`) | r08 |
| West, east and south pins of the top | unchanged by the second revision | -- | 0 differences (`make pin-compare`) | r08 |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order | every level (`make handoff`) | every level (`make handoff-rev2`) | r08 |
| Sign-off | SIGNOFF PASS at every level | lower and upper SIGNOFF PASS; top SIGNOFF FAIL: 26 passed, electrical failed, macros and IR drop open on tool rows | not run: both attempts on the lower shape were stopped by the kernel for lack of memory beside the base's top | r08 |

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
another count gives another layout; CI builds at four threads a stage. The
whole sign-off runs need about 20 GB each, so `make signoff` runs them one at
a time.

The build folder is `build/`. The project needs the installed design tools
listed in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts,
Verilator 5, KLayout's Python module, and the `signoff` command, which is the
project's sign-off.
