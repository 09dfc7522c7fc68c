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

![Routed top level: the strip with the loop filter's SRAMs at the south, two pairs of interlocked slices above it](runs/r14_ttt_mapper_final.png)

**Both slice shapes are signed off; the top reads SIGNOFF OPEN on two faults
of the sign-off tool, and the second revision was not laid out again.** The RTL is that of run r13, in which the packer has three holding
registers, loaded and shifted in turn, so that three channels whose words the
bus serves one by one no longer overwrite a waiting superblock (`make
pack-stress`: no overrun in 450 random mixes, where the packer of r11
overran in 6). Run r14 kept that RTL. Its bench's `pack` run now sends the
same number of JC requests in every window, as the interface manual's framer
cadence requires; in r13 the multiframe grew by 9 cycles when the pages went
live, and a fast channel dropped two words. The upper shape's ECO stage now
repairs setup on its routed wires, so that its slow timing view meets the
top's clock. Both shapes' whole sign-off runs of r14 end SIGNOFF PASS. The
top was laid out again on the new views, and its whole run (fourteen jobs,
2 hours 31 minutes) passes every check but the macro overlap of the
interlocked pairs' bounding boxes and the drop with each slice's power at
one point, both tool rows of the pending list. The second revision was not laid out again on the new base (listed).
Every miss stands in `signoff/pending` with its figure, and release 1.0 has
not been made.

The RTL was frozen at commit 165d8f1. Since then the top instantiates two
slice masters, whose RTL files are generated from the slice's (design review
R24), and the mends of design review R27 to R34 have changed the slice's
GMP, refill and packer and the top's register file.

## Targets and results

Figures of the base come from run r14, recorded in `runs/r14_signoff.rst`
(r13's RTL and lower shape, the upper shape with the ECO stage's setup
repair, the top laid out again on the new views, built by the scripts of its
commit with the Makefile's seven threads a stage; both shapes' whole sign-off
runs and the top's whole run). The project's measurements that read the
top's sign-off run were not made on r14; where a row
gives an earlier run, that figure is of r11's layout and RTL. The second
revision has no layout of r13's RTL: its column gives r12's layouts, which
carry r11's RTL and are kept only as a record. Figures that rest on the
SRAMs' typical-only views are estimates. CI's run time has not been measured
on these layouts.

| Target | Specification | Base | Second revision (r12, r11's RTL) | Run |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV, extracted | 714.449 ps | lower +31.4 ps, upper +21.0 ps (r14 whole runs); top +22.5 ps (whole run); flat across the hierarchy not measured (r11: +11.3 ps) | lower +70.7 ps, upper +5.8 ps (whole runs) | r14 |
| Hold at SS, TT and FF | met | lower +6.8 ps, upper +6.9 ps, both at FF (r14 whole runs); top +9.2 ps (whole run); the top's electrical check passes | lower +8.8 ps, upper +9.0 ps | r14 |
| Fabric clock | 2.000 ns | met (the top's whole run) | -- | r14 |
| Flat timing across the hierarchy, both modes at SS and FF | met | not measured on r14 (r11: func +11.3/+25.0 ps setup/hold at SS, +157.5/+9.6 ps at FF; shift +363.4/+25.0 ps at SS, +524.7/+8.1 ps at FF) | not measured | r11 (measured in r12) |
| Port registers' clock | within 5% of the period (35.7 ps) of the mean | not measured on r14 (r11: 25.4 ps spread at SS, 8.2 ps at FF) | not measured | r11 (measured in r12) |
| Tap delay plus shape latency | equal (the project's 10 ps) | not measured on r14; r11: 10.0 ps at SS (judged a miss), 23.7 ps at FF (listed) | not measured | r11 (measured in r12) |
| Size | about 310,000 cells, 18 SRAMs | 325,369 synthesized (4 x 70,476 + 43,465); 18 SRAMs | -- | r13 |
| Payload throughput | 10 bytes a cycle per slice | 10.0 (`FIGURE payload_bytes_per_cycle`, bench `workload`) | -- | r13 |
| Request-to-word latency | at most 12 cycles | 10 cycles (`make request-latency`, r11), whose judge fails on the resets run's sub-cycle reset pulses (pending list); not run on r13's RTL | -- | r11 |
| Client data carried whole | the interface manual | every bench run passes, among them `pack` with its fast channels and interleaved mixes; the packer overruns no superblock in `make pack-stress` (450 mixes) | -- | r14 |
| SLVT share | at most 32% of cells | not measured on r14 (r11: top 22.77%, lower 22.92%, upper 18.13%, 20.93% of the chip); after placement 16.6% (lower) and 15.5% (upper) of cells | not measured | r11 (measured in r12), r13 |
| Partition utilization | 54% (second revision at most 58%) | not measured routed on r14 (r11: 52.30% and 52.12%, listed); 50.15% (lower) and 50.29% (upper) after placement | routed 54.81% (lower) and 54.53% (upper) | r13, r12 |
| Channels between partitions | at most 12 um | 10.044 to 10.104 um (floorplan unchanged since r08) | 7.908 to 7.992 um | r08 |
| Outline | 1.55 wide as tall, die at most 196,000 um² (second revision: 6% lower) | 550.254 by 355.320 um (1.549), 195,516 um² | 550.254 by 333.990 um, 183,779 um² | r08 |
| Macros | every SRAM upright, routed against the kit's abstracts | all 18 upright; macros, routing and LVS pass at sign-off in both shapes (r14); the top's macro check fails on the pairs' bounding boxes (r14 whole run; a fault of the tool, listed) | all 18 upright | r14, r12 |
| Routing layers | slices M1-M6, top M1-M7, M8-M9 power | held; 0 router markers at every level | 0 router markers at every level | r14 |
| Global routes | no overflow | lower 34, upper 58, top 24 tracks: missed (listed) | lower 50, upper 87, top 4 tracks | r14 |
| Static IR drop | 3% per rail: 1.0% slice, 2.0% top, at TT and 0.7 V | lower 0.94%, upper 0.93% (worst rail, sign-off, r14); top: sign-off reads 3.452% (VDD) and 3.680% (VSS) with each slice's power at one point, a fault of the tool (listed); the project's solve, `make ir-top`, not run on r14 (r11: 1.181% and 1.519%) | lower 0.939%, upper 0.929% | r14, r11 |
| Power | -- | lower 71.84 mW, upper 71.04 mW at TT with the workload's activity (sign-off); top 325.1 mW in all (r14 whole run) | lower 70.50 mW, upper 69.98 mW | r14, r12 |
| Coverage, lines and branches | 90% | shapes 99.75% and 99.46%, top 99.84% and 99.64% (sign-off) | -- | r14 |
| Mutants | sign-off's bars | lower 26 of 30, upper 27 of 30, 18 of 20 in control logic in both; top 29 of 30 and 16 of 20 (sign-off); the survivors are listed in the run record | -- | r14 |
| Equivalence to the RTL | proved | eqcheck EQUIVALENT at every level (the upper shape and the top proved again on r14), the shapes with the reference's x taken as any value (reads past a vector's end in the RTL); sign-off's equivalence and RTL checks pass in both shapes' whole runs | -- | r14 |
| Scan chains | every chain flushed | 38 chains at the top, 8 in each shape (`make scan-flush` on r14's flow netlists of the upper shape and the top, r13's of the lower) | 38 at the top, 8 in each shape (r12) | r14, r13, r12 |
| West, east and south pins of the top | unchanged by the second revision | -- | 0 differences (r12) | r12 |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order | GDS, LEF and Liberty at SS, TT and FF of each shape, GDS of the top (`make flow`); `make handoff` not run on r14 | -- | r14 |
| Sign-off | SIGNOFF PASS at every level | lower and upper SIGNOFF PASS; top SIGNOFF OPEN on the two tool rows alone (r14 whole runs) | not run on r13's RTL | r14 |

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
make ci          # the test command: lint, model check, packer stress, sign-off function checks, synthesis,
                 # every level to GDS, route and floorplan checks, early sign-off,
                 # equivalence, and the simulation checks
make bench       # the twelve bench runs in Verilator
make model-check # the reference model's rate and fill checks
make pack-stress # the packer under random channel mixes (pack-stress-fails: the packer of 708ae43)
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
run needs the machine to itself. The bench's twelve runs took
94 to 96 s in all inside sign-off's whole runs of r14, against the 40 s that
sign-off aims at (a note, which makes its gate-level and mutant checks slow).

The build folder is `build/`. The project needs the installed design tools
listed in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts,
Verilator 5, KLayout's Python module, and the `signoff` command, which is the
project's sign-off.
