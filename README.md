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

![Placed top level: the top strip at the south, two pairs of interlocked slices above it](runs/r07_ttt_mapper_place.png)

**The design is not signed off.** Both slice shapes have been laid out from
the synthesized netlist to GDS with every SRAM upright and routed against the
kit's abstracts, and went through sign-off (run r07). The lower shape's whole
run passed 27 of 28 checks, among them slack, routing, DRC and LVS, and failed
only the record check, since the new master had no row in `runs/signoff.csv`
yet (recorded since). The upper shape's whole run was stopped three times to
keep memory for the runs beside it, and its slack, LVS and routing checks,
run alone, pass. The top has been placed on the
interlocked floorplan and taken through its tree stage, but it does not
route: the placer blocks each pair's whole bounding boxes, so the top's own
cells stand only in the strip, the two straight channels and the edge
columns, and after the tree stage its global routes overflow the edge columns
beside the straight channel between the pairs. The top's last routed layout
(r06) had rectangular slices with turned SRAMs and is no longer the design.
The misses stand in `signoff/pending` with their figures.

The slices' figures below come from their layouts of commit 5323f5b (views
from 30641cc). A later commit deepened the slices' pins to their layer's
minimum area, which the route check had found short on four unread inputs;
the layouts it gives passed CI (route check, and sign-off's macros, grid
and slack checks), not yet a whole sign-off run.

The RTL is frozen at commit 165d8f1. The one change since is the top's
instantiation of the two slice masters, whose RTL files are generated from
the slice's (design review R24).

## Targets and results

Figures of the slices are from their whole sign-off runs of r07; the top's
are from r07 where the top reached the stage, else from r06 on the former
rectangular floorplan, marked so.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, extracted | 714.449 ps | lower +50.6 ps, upper +10.3 ps (sign-off, func); the flow's own timer reads 90 to 105 ps worse; top: not routed (tree stage on overflowing global routes, flow's reading -1,225 ps) | r07 |
| Hold at SS, TT and FF | met | lower +9.3 ps, upper +8.8 ps at FF (sign-off); top: not routed | r07 |
| Flat timing across the hierarchy | met | not measured on the interlocked floorplan; r06 (rectangular): all met | r06 |
| Clock skew | top registers on port paths within 5% of the period of the mean | top's tree stage: taps plus each shape's latency within 5.5 ps (587.2 to 592.8 ps), clock regions' means within 12 ps (638.0 to 649.8 ps) at SS on global routes; not measured on extracted routes | r07 |
| Fabric clock | 2.000 ns | met at the top in r06; not routed in r07 | r06 |
| Size | about 310,000 cells, 18 SRAMs | 307,293 synthesized (4 x 66,269 + 42,113); 18 SRAMs; `CHANNELS` = 12 | r05 |
| Payload throughput | 10 bytes a cycle per slice | 10.0 (`FIGURE payload_bytes_per_cycle`, bench `workload`) | bench, ten runs |
| Request-to-word latency | at most 12 cycles | 10 cycles on every slice (`make request-latency`) | r05 |
| SLVT share | at most 32% of cells | lower 17.47%, upper 15.40% of each routed shape's cells; the top is not laid out | r07 |
| Partition utilization | 54% | 51.27% (lower) and 51.30% (upper) over each shape's own core, routed (`scripts/check_floorplan`) | r07 |
| Channels between partitions | at most 12 um | 10.044 to 10.104 um, the stepped channels included (floorplan check on the placed top) | r07 |
| Outline | 1.55 wide as tall, die at most 196,000 um² | 550.254 by 355.320 um (1.549), 195,516 um²; shapes 534.222 um wide, band 67.5 um, 84.78 um at the tooth | r07 |
| Macros | every SRAM upright, routed against the kit's abstracts | all 18 upright (R0 or MY); slices: routing and LVS pass at sign-off | r07 |
| Routing layers | slices M1-M6, top M1-M7, M8-M9 power | slices: held, 0 router markers; top: not routed | r07 |
| Global routes | no overflow | lower 159 tracks, upper 47 tracks (0 markers after the detailed route); top 45,433 tracks after its tree stage | r07 |
| Hold cells in a slice | at their causes | lower 6,057, upper 6,698 (24,106 in r05), `scripts/hold_causes.tcl` | r07 |
| Static IR drop | 3% per rail (1.0% slice, 2.0% top), at TT and 0.7 V | lower 0.90% (VDD) and 0.94% (VSS); upper not run; top: not run on the interlocked floorplan (r06: 4.16% and 4.67% by the project's own solve) | r07 |
| Power | -- | lower 69.75 mW, upper 69.79 mW at TT with the workload's activity | r07 |
| Coverage, lines and branches | 90% | lower 99.44% and 99.15% | r07 |
| Mutants | sign-off's bars | lower 26 of 30 and 16 of 20 in control | r07 |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order | all three levels from their final layouts (`make handoff`; LEF with the rectilinear outline); second revision not built | r08 |
| Sign-off | SIGNOFF PASS at every level | not reached: lower FAIL on the record check alone (27 passed); upper: slack, LVS and routing pass, the rest not run; top not run on the interlocked floorplan | r07 |

The outline is derived in the specification (*Floorplan*) from the routed
slice of r05 at 54%; with the spine and its scan reorder the routed slices
hold about 18,000 fewer hold cells than r05's, so they stand at 51.3%.

The router reached every SRAM pin through the kit's abstracts. The transcode
buffers' abstract leaves M4 open just inside the macro beside its supply
stripes, so the floorplan adds routing obstructions that leave those pins
reachable along M4 from outside only, as the other SRAMs' abstracts do.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels (`slice/`, `top/`) and the wrappers of SRAMs, clock gates and synchronizers (`common/`) |
| `sim/` | the project's own simulation models of the four SRAM macros and the clock gate |
| `model/`, `tb/` | the reference model, its rate check, and the self-checking testbench of `ttt_mapper` |
| `constraints/` | SDC of each level and mode |
| `flow/`, `scripts/` | layout scripts of each level and the floorplan check |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface manual, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Use

```
make ci          # the test command: lint, model check, sign-off function checks, synthesis,
                 # both slice shapes to GDS and the top to its tree stage, route and floorplan
                 # checks, early sign-off, equivalence, and the simulation checks
make bench       # the ten bench runs in Verilator
make model-check # the reference model's rate check
make synth       # synthesis of the slice masters and the top
make flow        # every level to GDS, with the slices' views for the top
make handoff     # GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order of each level
make handoff-rev2 # the same views of the second revision
make signoff     # the whole sign-off run of each slice shape, then of the top, and the
                 # project's own measurements
```

The sign-off layouts of runs r05 to r07 were built with
`make FLOW_THREADS=8 ROUTE_THREADS=8 flow`; from run r08 the Makefile's own
default is seven threads a stage (`FLOW_THREADS=7 ROUTE_THREADS=7`), so that
two levels build side by side on a 15-core machine and `make signoff` gives the
recorded layouts. Each layout stage repeats exactly at a fixed thread count,
and another count gives another layout; CI builds at four threads a stage.

The build folder is `build/`. The project needs the installed design tools
listed in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts,
Verilator 5, KLayout's Python module, and the `signoff` command, which is the
project's sign-off.
