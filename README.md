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

![Routed top level: the strip with the loop filter's SRAMs at the south, two pairs of interlocked slices above it](runs/r10_ttt_mapper_final.png)

**The design is not signed off.** Run r10 lays out every level again from
the RTL with three mends: a client that starts in mid-multiframe no longer
takes its first real Cm from part of a window, the staging refill no longer
serves channels at Cm = 0 ahead of one that is about to run dry, and every
core reset, however short, is seen by the register file's AHB side. The lower slice shape passed its whole sign-off run (SIGNOFF PASS), and the upper one passed every check but mutants, where 25 of 30 were caught against the bar of 26 (SIGNOFF FAIL).
The top's whole run was not made. Sign-off's LVS alone passed in 42 minutes
at about 37 GB on a top layout of the mended netlist (with sparser supply via
arrays, since given up), and its DRC alone held 8.6 GB on r09's netlist, so
the whole runs of r09, which ran them side by side, most likely outgrew the
machine's 47 GB for that reason. The top's grid is now the dense M8 and M9 mesh,
which read 1.437% and 1.544% static drop on r09's netlist against 2.0%; it
has not been measured on r10. One fault stays open: the packer can let a
fast channel overwrite a superblock that is still waiting (not mended). The
second revision is laid out again
at every level, its top proved equivalent, every level scan-flushed and its pins compared (0 differences), but has not been through sign-off. Every miss
stands in `signoff/pending` with its figure, and release 1.0 has not been
made.

The RTL was frozen at commit 165d8f1. Since then the top instantiates two
slice masters, whose RTL files are generated from the slice's (design review
R24), and the mends of design review R27 to R32 have changed the slice's GMP
and refill and the top's register file.

## Targets and results

Figures of the base come from run r10, recorded in `runs/r10_mends.rst`: the
layouts of the mended RTL built by the scripts of its commit, with the
Makefile's seven threads a stage, the slice shapes' whole sign-off runs, and
the project's own checks on those layouts. The top had no sign-off run on
r10; where a row gives r09 figures they are of the RTL before the mends.
Figures that rest on the SRAMs' typical-only views are estimates. CI's run
time has not been measured on these layouts.

| Target | Specification | Base | Second revision | Run |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV, extracted | 714.449 ps | lower +10.5 ps, upper +37.7 ps (sign-off); top -9.4 ps (`--only slack,electrical`: 21 of 26,981 endpoints, all from the demapper's client inputs `dmp_client*` into `u_dmp_port`, whose paths carry up to three hold cells; the flow's own reading -119.3 ps) | not signed off; the flow's reading lower -152.4 ps, upper -63.0 ps, top -139.7 ps | r10 |
| Hold at SS, TT and FF | met | lower +9.3 ps, upper +10.0 ps (sign-off); top +8.2 ps at FF (`--only slack,electrical`); electrical passes | not signed off; the flow's reading at FF -13.3, -13.6 and -6.4 ps | r10 |
| Fabric clock | 2.000 ns | top not judged on r10 (met in r09's whole run) | not signed off | r09 |
| Flat timing across the hierarchy, both modes at SS and FF | met | not measured on r10 (met in r09 in both modes at SS and FF) | not measured | r09 |
| Port registers' clock | within 5% of the period (35.7 ps) of the mean | not measured on r10 (r09: top 12.4 ps spread at SS) | not measured | r09 |
| Tap delay plus shape latency | equal (the project's 10 ps) | 11.4 ps apart at SS by the ECO stage's own extraction (705.7 to 717.1 ps); not measured on sign-off's extraction (r09: 25.6 ps at SS, 38.1 ps at FF, missed) | not measured | r10 |
| Size | about 310,000 cells, 18 SRAMs | 318,973 synthesized (4 x 68,877 + 43,465); 18 SRAMs | the base's netlist apart from repair buffering and sizing | r10 |
| Payload throughput | 10 bytes a cycle per slice | 10.0 (`FIGURE payload_bytes_per_cycle`, bench `workload`, sign-off's bench of both shapes) | the same RTL | r10 |
| Request-to-word latency | at most 12 cycles | 10 cycles (`make request-latency`); the check's judge fails on the resets run's sub-cycle reset pulses, see the pending list | the same RTL | r10 |
| SLVT share | at most 32% of cells | lower 14.3%, upper 14.6%, top 11.1% at placement (the flow's report); `make slvt-share` not run on r10 | not measured | r10 |
| Partition utilization | 54% (second revision at most 58%) | 49.75% (lower) and 49.33% (upper) at placement; the routed share not measured on r10 (r08: 50.93% and 50.95%, missed) | 52.39% and 52.09% at placement | r10 |
| Channels between partitions | at most 12 um | 10.044 to 10.104 um (floorplan unchanged since r08) | 7.908 to 7.992 um | r08 |
| Outline | 1.55 wide as tall, die at most 196,000 um² (second revision: 6% lower) | 550.254 by 355.320 um (1.549), 195,516 um² | 550.254 by 333.990 um, 183,779 um² | r08 |
| Macros | every SRAM upright, routed against the kit's abstracts | all 18 upright; macros, routing and LVS pass at sign-off in both shapes (r10); the top's macro check fails on the pairs' bounding boxes (a fault of the tool, r09) | all 18 upright | r10, r09 |
| Routing layers | slices M1-M6, top M1-M7, M8-M9 power | held; 0 router markers at every level | 0 router markers at every level | r10 |
| Global routes | no overflow | lower 68, upper 200, top 20 tracks: missed (cause and trials in the run records) | lower 193, upper 106, top 7 tracks | r10 |
| Static IR drop | 3% per rail: 1.0% slice, 2.0% top, at TT and 0.7 V | lower 0.900% and 0.943%, upper 0.877% and 0.925% (sign-off); top not measured on r10: the dense mesh now taken read 1.437% (VDD) and 1.544% (VSS) by the project's solve on r09's netlist, and sign-off reads its drop with each slice's power at one point (a fault of the tool) | not measured | r10, r09 |
| Power | -- | lower 71.47 mW, upper 70.70 mW at TT with the workload's activity (sign-off) | not measured | r10 |
| Coverage, lines and branches | 90% | 98.83% and 97.94% (slices, sign-off) | the same RTL | r10 |
| Mutants | sign-off's bars | lower 26 of 30 over all modules and 17 of 20 in control; upper 25 of 30, below the bar of 85%, and 17 of 20 (r10 sign-off). The upper shape's extra survivor is in the refill's class selection (rtl/slice/ttt_ebuf.v, class_first), which the traffic of slices 1 and 3 does not reach; it has no test yet, nor have the other survivors | the same RTL | r10 |
| Equivalence to the RTL | proved | every level by eqcheck, and both shapes also by sign-off's equivalence check (r10) | every level by eqcheck (r10); sign-off's frozen logic check not run | r10 |
| Scan chains | every chain flushed | 38 chains at the top, 8 in each shape (`make scan-flush`) | the same (`make scan-flush-rev2-LEVEL`) | r10 |
| West, east and south pins of the top | unchanged by the second revision | -- | 0 differences (`make pin-compare`) | r10 |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order | every level (`make handoff`, r10) | every level (`make handoff-rev2`, r10) | r10 |
| Sign-off | SIGNOFF PASS at every level | lower SIGNOFF PASS, upper SIGNOFF FAIL (mutants) (r10); top not run whole on r10 (LVS alone passed on a layout of these scripts; r09's runs stopped for lack of memory) | not run | r10 |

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
make bench       # the eleven bench runs in Verilator
make model-check # the reference model's rate and fill checks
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
shape's whole sign-off run needs about 12 GB at four jobs. The top's LVS
alone needs about 37 GB, and a whole run of the top, which runs it beside
the DRC windows and other checks, outgrew the 47 GB of the machine in both
runs of r09; `make signoff` runs the levels one at a time, and the top's run
needs the machine to itself.

The build folder is `build/`. The project needs the installed design tools
listed in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts,
Verilator 5, KLayout's Python module, and the `signoff` command, which is the
project's sign-off.
