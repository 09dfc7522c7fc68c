r06: the top's clock balanced on routes, and whole runs of both levels
======================================================================

The slice was run again through a whole ``signoff run`` on the RTL of commit
165d8f1, whose slice netlist is byte for byte that of r05, so that the top
could count its power. The top went again from its placement (unchanged
since r05) through a new tree stage, the final route, a new ECO stage of its
own, fill and GDS, with 8 threads a stage (``make FLOW_THREADS=8
ROUTE_THREADS=8``, commit 896daa3), and through a whole ``signoff run``. Each
sign-off run ran alone, apart from the project's own measurements beside the
top's. Figures that rest on the SRAMs' typical-only views are estimates.

Slice, third whole run
----------------------

``signoff run -j 6 signoff/ttt_slice.toml`` (63 minutes)::

   PASS  lock, size, structure, design, crossings, placement, grid, equiv, coverage, bench
   PASS  electrical, parasitics, corners, slack (36 of 36), macros, rtl, power, exceptions
   PASS  constrained, clocks, sdc, ir, gatesim (20 of 20), drc, mutants, record
   OPEN  lvs          1 short group at the SRAM pins
   OPEN  routing      1,949 M4 markers and 33 supply-to-signal shorts at the SRAM pins
   SIGNOFF OPEN ttt_slice (not signed off): 26 passed; open: routing, lvs

Its figures equal those of r05's second run, since the layout is the same:
setup +51.0 ps at SS, hold +11.0 ps at FF, 68.85 mW with the workload's
activity at TT, 0.954% of static drop, 62.40% utilization, lines and branches
99.44% and 99.15%.

Top: the tree stage
-------------------

On the routed top of r05 the four taps came out 57 ps apart at SS and the
top's registers 90 ps before the slices' registers. Two faults of the tree
stage caused it:

* It sized the pads and the delay chain on placement's estimates, which put
  the top's registers 121 ps and the taps about 45 ps later than the
  extracted routes did.
* It took the padding target anew each round, so that a pad that overshot
  raised it: every tap, the latest too, ended with five to ten pads.

With the top's registers early against the slices, every path from a top
register into a slice needed hold buffers at FF (the slice's timing view asks
for 126 ps of hold at its inputs at FF, the internal latency less the
internal path), and those delay cells are four times slower at SS: the path
from one client port register into ``u_slice0`` carried 247 ps of them. By
the flow's reading the worst path into a slice then had 16.8 ps of setup
slack and the worst path out of one -0.5 ps.

Three trials, each from the same placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Taps on extracted routes (SS)
     - Top's registers against taps + slice latency
     - Setup at SS after the route (flow's reading)
   * - r05 tree stage, trim of the taps and registers in the ECO
     - 312.0 to 321.4 ps after trim
     - 3 ps after a 111 ps trim
     - stopped before the route: the trim moved the top against the slices by 90 ps
   * - Clock wires estimated with M5's resistance, fixed padding target
     - 183 to 224 ps (41 ps apart)
     - 33 ps early
     - -57.5 ps (TNS -2,836 ps), top-internal paths and the AHB inputs
   * - Balance on a global route of the tree stage, repair on its parasitics
     - 201.4 to 209.5 ps (8.1 ps apart)
     - 33 ps early, 2 ps after the ECO's trim
     - -18.8 ps (TNS -70 ps)

The third is the flow now: the tree stage builds the trees, routes globally,
balances, and repairs setup and hold on the global route's parasitics. Each
trim cell is timed as each buffer and delay cell between about 18 and 90 ps
and the one nearest the goal that does not pass it stays. On the global route
the taps went from 72.8, 107.2, 139.7 and 164.5 ps to 167.6, 163.0, 165.8 and
164.5 ps (an HB3xp67, a BUFx2 and a BUFx5, a BUFx3), and an HB1xp67 ahead of
the trunk brought the top's registers from 45.9 ps late to 3 ps early. The
ECO stage timed the clock again on the extracted routes and put one BUFx4
ahead of the top's root. The top now has 12,844 hold buffers against 17,349
in r05.

Top: the ECO stage
------------------

The top has an ECO stage of its own. Besides the clock trim it buffers every
port that meets logic: inputs whose net reaches a flip-flop too, which the
common rule skipped because it passed any cell with a clock pin (it had left
``scan_in[1]`` on a flip-flop's scan input), and outputs that logic drives
(``scan_out[0]``); inverters and delay cells count as buffers, as sign-off's
check read them in r05. It repairs the scan enable's slew with the case analysis
lifted, and shift-mode hold with the false paths of the scan ports taken back:
the tree stage's shift repair ran under the functional constraints, which
hold those paths false, so it never saw the hold misses from the scan inputs
that sign-off's shift mode found in r05 (up to -63 ps). The slice keeps the
common ECO stage, unchanged, so that its stamps and layout stand.

``signoff run --only slack,electrical`` on the r05 tree with this ECO passed
electrical and still failed shift hold by 26 ps from ``scan_in[2]`` and
``scan_in[12]`` (before the shift repair took the scan ports' exceptions
back); on the final layout both passed.

Top, third whole run
--------------------

``signoff run -j 8 signoff/ttt_mapper.toml --record`` (2 hours 19 minutes, of
which DRC 67 minutes)::

   PASS  lock, size, structure, design, bench, crossings, equiv, coverage, placement, grid
   PASS  gatesim (20 of 20), rtl, parasitics, electrical (13 of 13), slack (42 of 42)
   PASS  corners, macros, power, mutants, exceptions, constrained, clocks (16 of 16), sdc, goals
   OPEN  lvs          1 short group, VDD to VSS to two signal nets, at the turned SRAM's pins
   FAIL  ir           15.885% on VDD, 13.212% on VSS at the centre of u_slice3 (see below)
   OPEN  routing      291 M4 markers and 8 supply-to-signal shorts, all at the turned
                      fakeram7_256x32's pins
   FAIL  drc          260 of M4.W.2 and 1 of M4.AUX.3 on the turned SRAMs' pins
   OPEN  levels       the slice's report is OPEN
   SIGNOFF FAIL ttt_mapper (not signed off): 24 passed; failed: ir, drc; open: routing, lvs, levels

The IR and DRC rows were added to the pending list after the run had read it.
The DRC markers lie on the M4 pin shapes of the turned SRAMs, which run north
to south: the ``fakeram7_256x32`` in the strip and, inside each slice, the
``fakeram_256x128`` pair, drawn from their LEF pins since they have no
layout; M4 may be no wider than 480 nm across its tracks. The deck drew 337
of the die's 1,683 windows. The slice's own run passed DRC on the 70 of its
350 windows that it drew and reported none of these.

.. list-table::
   :header-rows: 1

   * - Figure (top, third run)
     - Value
   * - Setup slack, func, SS / TT / FF
     - +48.8 / +136.7 / +181.8 ps
   * - Setup slack, shift, SS
     - +393.3 ps
   * - Hold slack, FF, both modes
     - +9.8 ps
   * - Clock latency, skew, port skew (SS)
     - 465 ps, 66.5 ps, 30.0 ps
   * - Placed cells, cell area, utilization
     - 67,360, 10,571 um², 81.6% (slices included as macros)
   * - Power (workload activity, TT)
     - 312.6 mW, 285.2 mW of it in the slices and SRAMs
   * - Router markers, DRC markers
     - 291, 261
   * - Lines, branches, mutants, control mutants
     - 99.65%, 99.46%, 100%, 85%

The project's measurements on the sign-off runs' layouts and parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func at SS and FF
     - setup +35.8 and +181.2 ps, hold +26.9 and +9.8 ps (r05: setup -91.6 ps at SS)
   * - Flat timing, shift at SS and FF
     - setup +393.3 and +550.1 ps, hold +26.9 and +9.8 ps
   * - Top clock, SS
     - taps 189.2, 182.6, 183.4, 181.7 ps (7.5 ps apart); port registers' mean 456.8 ps against 465.3 ps, spread 21.5 ps
   * - Top clock, FF
     - taps 100.1, 102.6, 105.8, 109.1 ps (8.9 ps apart); port registers' spread 13.5 ps, offset 16.8 ps
   * - Partitions and channels
     - slice 62.40% (MISS, 58% at most); channels 10.080 to 10.164 um; outlines as planned
   * - SLVT share
     - slice 10.39%, top 17.64%, block 11.45% of 460,460 cells
   * - Slice clock, SS and FF
     - unchanged from r05 (same layout): port registers within 7.3 and 2.8 ps of the mean
   * - Pin comparison, r06 against r05
     - 0 differences over 997 pins (173 south, 459 west, 365 east)
   * - Static IR drop, slices' power along their M6 pins
     - VDD 4.163%, VSS 4.665% (MISS, 2.0% at the top); see below

Static IR drop at the top
-------------------------

Sign-off's IR check failed at 15.885% on VDD and 13.212% on VSS, 111 mV and
92.5 mV at the centre of ``u_slice3``. It draws each slice's 68.85 mW at one
terminal at the slice's centre; the current then runs along the slice's
0.29 um M6 pin strips to that point, 5 mA in a strip beside it. Inside the
slice the same current is spread over the strips' length. The project's own
solve (``scripts/ir_distributed.tcl``, ``make ir-top``) reads the sign-off
layout, its instance powers, the slice run's power, the SRAMs' estimates and
the same feed points, with the kit's resistances:

.. list-table::
   :header-rows: 1

   * - Slice power drawn
     - VDD
     - VSS
   * - at one point, as sign-off draws it
     - 15.85%
     - --
   * - along the M6 pins, one load every 10.8 um (540 a slice)
     - 4.163%: 29.1 mV at the upright SRAM's centre, 26.0 mV at the strip's south rows, 21.0 mV at u_slice3's north pins
     - 4.665%: 32.7 mV at the same SRAM, 29.6 mV at the strip's south rows, 18.5 mV at the slices' pins

The first row matches sign-off's reading, so the two solves agree on the grid
and the resistances; the second is the top's drop as the layout has it, and it
misses the 2.0% that the top may take. The worst places are the SRAMs, whose
1 mW each is also drawn at one point, and the rows along the south edge, which
lie about 20 um below the nearest VDD bumps and 43 um below the nearest VSS
bumps. Two trials on VDD, neither of them the configuration: each bump drawn
as the points of a 16 um pad over its strap read 2.49%; bumps every 21.6 um
on each rail read 3.51% at the SRAM, 3.06% at the strip's south rows and 1.70%
at the slices' pins. The drop beside the SRAMs therefore lies in the strip's
own grid more than in the bump pitch: the worst cells stand in the 4.3 um slot
between the two SRAMs (x 266.9 to 271.2 um, below y 8.9 um), the hold band
that the floorplan keeps at the upright SRAM's east-facing pins. One M5 strap
of each rail runs in the slot, and M6 and M7 straps with their vias cross it,
so the cause lies closer to the cells; it was not traced further. Both rails
stand in the pending list.

CI
--

CI from a clean clone of commit 38c92d1 (``.ci/run`` with an empty HOME)
passed in 64 minutes, beside the top's DRC. It builds both layouts at four
threads a stage, so its layouts are not the sign-off layouts above, which
were built at eight (``make FLOW_THREADS=8 ROUTE_THREADS=8``); its top passed
sign-off's slack, grid and macros checks without the pending rows that r05
needed.
