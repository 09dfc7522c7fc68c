# Pelion-TTT client mapper

Pelion-TTT is the timing-transparent client mapper of a 400G OTN muxponder. It
maps FC-400, FC-800 and SDI clients into the four ODU4s that the line framer
combines into an ODUC4: four identical slice partitions (`ttt_slice`), each of
which decodes, transcodes, buffers and GMP-maps up to 12 clients into the 80
tributary slots of its ODU4, and a top level (`ttt_mapper`) with the ODU4
timing generator, the slot maps, an AHB-Lite register file and the egress clock
regeneration loop filter. It is built in ASAP7 for a 1,399.68 MHz core clock.

![Routed top level: the top strip at the south, four slices above it](runs/r06_ttt_mapper_final.png)

**The design is not signed off.** Both levels have been taken from
synthesis through the clock trees, the final route, an ECO, fill and GDS,
and through whole sign-off runs (runs r05 and r06). In r06 setup, hold,
electrical rules, clocks, power and flat timing across the hierarchy are met
at both levels. The misses stand in `signoff/pending` with their figures: the
SRAM pins, which the router reached through trimmed abstracts (routing and
LVS, see below), the turned SRAMs' M4 pins (DRC at the top), the top's static
IR drop, and the slice's utilization.

The RTL is frozen at commit 165d8f1. From there on an RTL change needs a
reason from a report, a review finding or a failing test.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, extracted | 714.449 ps | slice +51.0 ps, top +48.8 ps (sign-off, func) | r06 |
| Hold at SS, TT and FF | met | slice +11.0 ps, top +9.8 ps at FF (sign-off, both modes) | r06 |
| Flat timing across the hierarchy | met | func: setup +35.8 ps (SS) and +181.2 ps (FF), hold +26.9 and +9.8 ps; shift: setup +393.3 and +550.1 ps, hold +26.9 and +9.8 ps (sign-off's layouts and parasitics) | r06 |
| Clock skew | top registers on port paths within 5% of the period of the mean | slice: port registers within 7.3 ps of the mean; top: four slice taps 7.5 ps apart at SS and 8.9 ps at FF, port registers within 30.0 ps of the mean at SS | r06 |
| Fabric clock | 2.000 ns | met at the top (sign-off) | r06 |
| Size | about 310,000 cells, 18 SRAMs | 307,293 synthesized (4 x 66,269 + 42,113); 18 SRAMs; `CHANNELS` = 12 | r05 |
| Payload throughput | 10 bytes a cycle per slice | 10.0 (`FIGURE payload_bytes_per_cycle`, bench `workload`) | bench, ten runs |
| Request-to-word latency | at most 12 cycles | 10 cycles on every slice (`make request-latency`) | r05 |
| SLVT share | at most 32% of cells | slice 10.4%, top 17.6%, whole block 11.5% of 460,460 cells | r06 |
| Partition utilization | 54% | 62.4% in the routed slice (54% at the floorplan); hold repair added 20,400 cells | r05 |
| Channels between partitions | at most 12 um | 10.08 to 10.16 um | r06 |
| Routing layers | slices M1-M6, top M1-M7, M8-M9 power | held; 0 router markers against the trimmed SRAM abstracts; against the kit's, 1,949 in the slice and 291 in the top, all on M4 at the SRAM pins (none at the top's upright SRAM, routed against the kit's abstract) | r06 |
| Outline | 1.55 wide as tall | 509.1 by 329.4 um (1.545); slice 493.0 by 63.18 um | r05 |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | `make handoff`, both levels | r06 |
| Static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.954%; top 4.16% (VDD) and 4.67% (VSS) by the project's own solve with each slice's power along its pins; sign-off's check reads 15.9% and 13.2% (see below) | r06 |
| Power | -- | slice 68.8 mW, top 312.6 mW at TT with the workload's activity (each slice at its own run's power) | r06 |
| Coverage, lines and branches | 90% | top 99.7% and 99.5%, slice 99.4% and 99.2% | r06 |
| Mutants | sign-off's bars | top 30 of 30 and 17 of 20 in control; slice 26 of 30 and 16 of 20 | r05 |
| Sign-off | SIGNOFF PASS at both levels | not reached: slice OPEN (routing, lvs); top FAIL (ir, drc; open routing, lvs, levels); see `signoff/pending` | r06 |

The outline that 54% utilization gives with the routed slice's cell area
(19,021 um² of cells, taps and macros over a core of 30,482 um², run r05) is a
slice core of 35,224 um². Solved as before for a 1.55 aspect ratio with 10 um
channels, 8 um edge columns and the 36 um top strip, that is a die of 542.2 by
349.8 um (189,700 um²) and a slice of 526.2 by 68.3 um. The current floorplan
is still the one derived from the synthesized area (509.1 by 329.4 um), so the
routed slice stands at 62.4%.

The router reached the pins of the SRAMs through run-time abstracts whose M4
obstructions stand 0.15 um back from the pins, because the turned
`fakeram_256x128` has no reachable pin in the kit's abstract. Sign-off's
routing check, which reads the kit's abstracts, finds M4 shorts and spacing
markers at those pins, and LVS one short group. A turned SRAM is not legal in
a FinFET process, and the fix, interlocking slice shapes, needs a design review
of its own (design review R16).

Sign-off's IR-drop check of the top draws each slice's power at one terminal
at the slice's centre, so that the slice's whole current (98 mA) runs along
its thin M6 pin strips to that point; it reads 15.9% on VDD. That item stands
open in `signoff/pending` under a row whose reason starts with `tool:`, and
the project's own solve stands in (`make ir-top`, `scripts/ir_distributed.tcl`):
the same layout, grid, feed points and powers with each slice's power drawn
along its M6 pins. It reads 4.16% on VDD and 4.67% on VSS, a miss of its own
that the pending list carries; the same solve with the power at one point
reads 15.85%, as sign-off does.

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
                 # layout of both levels to GDS, route and floorplan checks, early sign-off,
                 # equivalence, and the simulation checks
make bench       # the ten bench runs in Verilator
make model-check # the reference model's rate check
make synth       # synthesis of both levels
make flow        # both levels to GDS, with the slice's views for the top
make handoff     # GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level
make signoff     # the whole sign-off run of the slice, then of the top, and the project's
                 # own measurements
```

The sign-off layouts of runs r05 and r06 were built with
`make FLOW_THREADS=8 ROUTE_THREADS=8 flow`. Each layout stage repeats exactly
at a fixed thread count, and another count gives another layout; CI builds at
four threads a stage.

The build folder is `build/`. The project needs the installed design tools
listed in `tools/README.rst`, the ASAP7 platform of OpenROAD-flow-scripts,
Verilator 5, KLayout's Python module, and the `signoff` command, which is the
project's sign-off.
