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

![Routed top level: the strip with the loop filter's SRAMs at the south, two pairs of interlocked slices above it](runs/r11_ttt_mapper_final.png)

**The design is not signed off.** The RTL and the base's layouts are those
of run r11, in which the packer takes the superblock whose channel is
nearest to it and can take back a holding register, the trim acts only on a
channel that waits for its first Cm, and the Cm rule carries the ΣCnD in use
and takes a quarter of the fill, so that the fill settles near 256 + 5M/4
bytes. Both slice shapes pass their whole sign-off runs (SIGNOFF PASS, r11).
The top's whole run (r12, on r11's layout) passes every item of its own
checks, but ends SIGNOFF FAIL: its DRC and LVS each failed on a pending row,
read when the run started, that said they had not been judged, and its macro
and IR checks stay open on faults of the tool (the slices' bounding boxes,
and each slice's power drawn at one point, where the project's own solve
reads 1.181% and 1.519% against 2.0%). eqcheck proves every level's netlist
equal to the RTL, with the reference's x taken as any value in the shapes.
The second revision's shapes now start their placement from the base's
places, and both pass their whole sign-off runs (SIGNOFF PASS, r12; the upper
shape with +5.8 ps of setup); the revision's top has not been through
sign-off. The packer can still
let a superblock be overwritten when three channels' words are interleaved
one by one (listed). Every miss stands in `signoff/pending` with its
figure, and release 1.0 has not been made.

The RTL was frozen at commit 165d8f1. Since then the top instantiates two
slice masters, whose RTL files are generated from the slice's (design review
R24), and the mends of design review R27 to R33 have changed the slice's
GMP, refill and packer and the top's register file.

## Targets and results

Figures of the base come from run r11, recorded in `runs/r11_mends.rst`
(the layouts of the mended RTL built by the scripts of its commit, with the
Makefile's seven threads a stage, and the slice shapes' whole sign-off
runs), and from run r12, recorded in `runs/r12_signoff.rst` (the top's whole
sign-off run and the project's own measurements on r11's layouts). Figures of
the second revision come from r12's layouts and runs. Where a row gives an
earlier run, that figure was not measured again. Figures that rest on the SRAMs' typical-only views are
estimates. CI's run time has not been measured on these layouts.

| Target | Specification | Base | Second revision | Run |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV, extracted | 714.449 ps | lower +96.2 ps, upper +31.4 ps (r11 whole runs); top +11.3 ps (r12 whole run); flat across the hierarchy +11.3 ps | lower +70.7 ps, upper +5.8 ps (whole runs); top not signed off, the flow's reading -60.1 ps | r11, r12 |
| Hold at SS, TT and FF | met | lower +9.9 ps, upper +9.6 ps (r11 whole runs); top +11.4 ps (r12 whole run); the top's electrical check passes | lower +8.8 ps, upper +9.0 ps (sign-off); top not signed off, the flow's reading at FF +1.5 ps | r11, r12 |
| Fabric clock | 2.000 ns | met (the top's slack check in the r12 whole run) | not signed off | r12 |
| Flat timing across the hierarchy, both modes at SS and FF | met | met (`make flat-timing` on sign-off's extraction): func +11.3/+25.0 ps setup/hold at SS, +157.5/+9.6 ps at FF; shift +363.4/+25.0 ps at SS, +524.7/+8.1 ps at FF | not measured | r11 (measured in r12) |
| Port registers' clock | within 5% of the period (35.7 ps) of the mean | top 25.4 ps spread at SS, 8.2 ps at FF; every shape within it (`make clock-skew`) | not measured | r11 (measured in r12) |
| Tap delay plus shape latency | equal (the project's 10 ps) | 10.0 ps spread at SS (at the limit, judged a miss), 23.7 ps at FF: missed (listed) | not measured | r11 (measured in r12) |
| Size | about 310,000 cells, 18 SRAMs | 317,545 synthesized (4 x 68,520 + 43,465); 18 SRAMs | the base's netlist apart from repair buffering and sizing | r11 |
| Payload throughput | 10 bytes a cycle per slice | 10.0 (`FIGURE payload_bytes_per_cycle`, bench `workload`) | the same RTL | r11 |
| Request-to-word latency | at most 12 cycles | 10 cycles (`make request-latency`), whose judge fails on the resets run's sub-cycle reset pulses (pending list) | the same RTL | r11 |
| SLVT share | at most 32% of cells | top 22.77%, lower 22.92%, upper 18.13% of their own cells, 20.93% of the whole chip (`make slvt-share` on the sign-off layouts) | not measured | r11 (measured in r12) |
| Partition utilization | 54% (second revision at most 58%) | routed 52.30% (lower) and 52.12% (upper) of their own cores (`make check-partitions`), below 54% (listed) | routed 54.81% (lower) and 54.53% (upper) (`make check-partitions-rev2`) | r11 and r12 (measured in r12) |
| Channels between partitions | at most 12 um | 10.044 to 10.104 um (floorplan unchanged since r08) | 7.908 to 7.992 um | r08 |
| Outline | 1.55 wide as tall, die at most 196,000 um² (second revision: 6% lower) | 550.254 by 355.320 um (1.549), 195,516 um² | 550.254 by 333.990 um, 183,779 um² | r08 |
| Macros | every SRAM upright, routed against the kit's abstracts | all 18 upright; macros, routing and LVS pass at sign-off in both shapes (r11); the top's macro check fails on the pairs' bounding boxes (a fault of the tool, again in r12) | all 18 upright | r11, r12 |
| Routing layers | slices M1-M6, top M1-M7, M8-M9 power | held; 0 router markers at every level | 0 router markers at every level | r11 |
| Global routes | no overflow | lower 97, upper 77, top 12 tracks: missed (cause and trials in the run records) | lower 50, upper 87, top 4 tracks | r11 |
| Static IR drop | 3% per rail: 1.0% slice, 2.0% top, at TT and 0.7 V | lower 0.942%, upper 0.926% (worst rail, sign-off, r11); top 1.181% (VDD) and 1.519% (VSS) by the project's solve with each slice's power along its pins (`make ir-top`); sign-off reads 3.415% and 3.641% with each slice's power at one point (a fault of the tool, listed) | lower 0.939%, upper 0.929% (worst rail, sign-off) | r11, r12 |
| Power | -- | lower 71.09 mW, upper 70.29 mW (r11), top 324.0 mW in all (r12) at TT with the workload's activity (sign-off) | lower 70.50 mW, upper 69.98 mW (sign-off) | r11, r12 |
| Coverage, lines and branches | 90% | 99.34% and 98.72% (both shapes, sign-off) | the same RTL | r11 |
| Mutants | sign-off's bars | lower 26 of 30 over all modules, upper 27 of 30, 18 of 20 in control logic in both (r11); top 29 of 30 and 16 of 20 (r12) | lower 26 of 30, upper 27 of 30, 18 of 20 in control logic in both | r11, r12 |
| Equivalence to the RTL | proved | eqcheck EQUIVALENT at every level, the shapes with the reference's x taken as any value (two reads past a vector's end in the RTL); sign-off's equivalence and RTL checks pass in both shapes' whole runs and the top's | eqcheck EQUIVALENT at every level | r11 (proved in r12), r12 |
| Scan chains | every chain flushed | 38 chains at the top, 8 in each shape (`make scan-flush`) | 38 at the top, 8 in each shape (`make scan-flush-rev2-*`) | r11, r12 |
| West, east and south pins of the top | unchanged by the second revision | -- | 0 differences (`make compare-pins` with both flows' final DEFs) | r12 |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order | GDS, LEF and Liberty at SS, TT and FF of each shape, GDS of the top (`make flow`); `make handoff` not run on r11 | `make handoff-rev2` not run on r11 | r11 |
| Sign-off | SIGNOFF PASS at every level | lower and upper SIGNOFF PASS (r11); top SIGNOFF FAIL (r12 whole run on r11's layout): DRC and LVS pass every item of their own and fail only on pending rows that the run read at its start, now removed; macros and IR open on the tool's faults | lower SIGNOFF PASS (r12); upper SIGNOFF PASS (r12); top not run | r11, r12 |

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
make bench       # the twelve bench runs in Verilator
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
shape's whole sign-off run needs about 12 GB at four jobs; two side by side
with other work once lost the upper shape's routing check to the kernel
(r11). The top's LVS alone needs about 29 GB since r11 (about 37 GB while
the GDS drew each shared via three times), and a whole run of the top, which
runs it beside the DRC windows and other checks, outgrew the 47 GB of the
machine in both runs of r09. In r12 the top's whole run (eight jobs) took 4
hours 30 minutes, its own process grew to 25 GB, and it finished with swap
on the machine; `make signoff` runs the levels one at a time, and the top's
run needs the machine to itself. The bench's twelve runs take
about 73 s in all on this machine at a load of about 3 (r11), against the 40 s that
sign-off aims at (a note, which makes its gate-level and mutant checks slow).

The build folder is `build/`. The project needs the installed design tools
listed in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts,
Verilator 5, KLayout's Python module, and the `signoff` command, which is the
project's sign-off.
