r07: interlocking slice shapes with every SRAM upright
=====================================================

The slices were laid out again in the two interlocking shapes of the
specification (*Floorplan*), as the masters ``ttt_slice_lower`` and
``ttt_slice_upper``, with both elastic buffers upright in each shape's tooth
and every SRAM routed against the kit's abstracts. The slice's tree became the
planned spine with the scan links reordered by clock region. Both shapes went
from the synthesized netlist (byte for byte the slice netlist of r05 with the
module renamed) through GDS and their views with 8 threads a stage
(``make FLOW_THREADS=8 ROUTE_THREADS=8``, commit 5323f5b, views at commit
30641cc), and each through a whole ``signoff run``. The top was laid out on
them through its tree stage. Figures that rest on the SRAMs' typical-only
views are estimates.

Outline
-------

The floorplan scripts derive the outline from the routed slice of r05 (19,021
um² of cells, taps and macros) at 54% over each shape's own core:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core of each shape (polygon)
     - 35,314.7 um²
   * - Slice width, band height, height at the tooth
     - 534.222 um, 67.5 um, 84.78 um
   * - Tooth, notch (width by depth)
     - 51.624 um; 71.712 by 17.28 um
   * - Die (top, slice origins on the 0.192 um grid)
     - 550.254 by 355.320 um, 195,516 um², aspect 1.549
   * - Channels
     - 10.104 um under ``u_slice0``, 10.068 um stepped and straight, 10.044 um beside the teeth

Trials
------

Each trial ran the shapes from the floorplan to the detailed route in a
scratch folder at 4 threads; none of them is a committed layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - Lower shape
     - Upper shape
     - Finding and change
   * - Kit's abstracts, placer density 0.62
     - 738 router markers; 103 tracks of global overflow at the staging crossbar
     - over 1,000 markers, not converging; stopped
     - The transcode buffer's abstract leaves M4 free for 0.1 um inside its
       edges, beside supply stripes 0.024 um from the pins, and the router
       put its access vias there (shorts and spacing faults). Extraction
       refused the layout (71 faults).
   * - Density 0.55, M4 obstruction short of the transcode buffers' pins
     - 1,476 markers, 1,458 of them at the transcode buffers; overflow 48
     - 1,697 markers; 2,789 tracks of M6 overflow over the tooth; 152
       end-of-line and 152 short markers at the south pins on the band's
       edge
     - The router takes the outside of a rectilinear outline as an
       obstruction, so the upper shape's south pins went to its tooth's foot,
       on its bounding box.
   * - M4 obstruction over the transcode buffers, pins included
     - 1,686 markers, all at the transcode buffers: vias dropped from M5 onto
       the pin column short each other
     - 5,709 tracks of M6 overflow over the tooth
     - The placer split the GMP engine and staging about the upper shape's
       tooth.
   * - Data-flow regions (front end west, back end east of the tooth)
     - placement -47.6 ps; the spine padded 40 times, tree stage -368 ps
     - placement -36.3 ps; tree stage -278 ps
     - Regions are closed to every other cell, and in shrunk form they broke
       placement timing and the spine's balance; dropped.
   * - Obstructions on M4 short of the pin column and on M5 over it; teeth at
       44% of the width; no regions
     - 0 markers; overflow 113; routed setup -33 ps
     - 0 markers; overflow 76; routed setup -107 ps
     - Taken for the layouts below.

The slice's tree
----------------

The spine (specification, *Clock tree and scan*) against the stock tree of
the same placement, at the tree stage, as the hold repair reported it and as
``scripts/hold_causes.tcl`` counted the final layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (stock tree)
     - r07 lower
     - r07 upper
   * - Hold cells in the routed slice
     - 24,106
     - 6,057
     - 6,698
   * - on scan shift links
     - 17,774
     - 895
     - 846
   * - at SRAM inputs
     - 1,528
     - 0
     - 0
   * - on functional paths, at ports
     - 4,034, 770
     - 4,431, 731
     - 5,096, 756
   * - Pads at the taps; mean register arrival by region at SS
     - --
     - 10; 416 to 435 ps
     - 21; 460 to 480 ps

Slices: the layouts
-------------------

.. list-table::
   :header-rows: 1

   * - Stage (SS unless noted)
     - Lower
     - Upper
   * - Placement, setup (estimated wires)
     - +44.1 ps
     - +16.7 ps
   * - Tree stage, setup and hold after repair
     - -40.5 ps, +5.8 ps (FF +0.4 ps)
     - -59.9 ps, -15.6 ps (FF -39.3 ps)
   * - Final global route, overflow
     - 159 tracks (48 on M6)
     - 47 tracks
   * - Detailed route
     - 0 markers
     - 0 markers
   * - Final, on the extracted routes
     - setup -39.9 ps (TNS -4,385 ps), hold +12.3 ps, FF hold +4.0 ps
     - setup -94.5 ps (TNS -20,267 ps), hold +11.7 ps, FF hold +1.3 ps

The worst path of the upper shape runs from ``u_gmp.s0_first`` to a GMP
accumulator, the one-cycle loop of the specification. It starts at 416 ps
of clock and ends at 342 ps, 74 ps apart across two regions of the spine,
and carries 92 ps of hold cells (an HB2 and a BUFx2) that the tree stage put
at the accumulator's input for a shorter path into it. The lower shape's
worst path is the same loop. The staging crossbar's output registers follow
within a few ps in the upper shape.

Sign-off of the shapes
----------------------

``signoff run -j 4 signoff/ttt_slice_lower.toml`` (114 minutes, beside the
other shape's run, the top's layout and CI)::

   PASS  lock, size, structure, design, placement, grid, crossings, lvs (7 of 7), equiv, rtl
   PASS  coverage, electrical, parasitics, corners, slack (36 of 36), macros, bench, power
   PASS  ir, exceptions, constrained, clocks, sdc, routing (6 of 6), gatesim (20 of 20)
   PASS  drc (3 of 3), mutants
   ERROR record       runs/signoff.csv has no row for ttt_slice_lower: run once with --record, and commit it
   SIGNOFF FAIL ttt_slice_lower (not signed off): 27 passed; failed: record

Setup +50.6 ps at SS and hold +9.3 ps at FF in sign-off's reading, on the GMP
loop that the flow read at -39.9 ps; 69.75 mW at TT with the workload's
activity; static drop 0.90% on VDD and 0.94% on VSS; lines 99.44% and
branches 99.15%; mutants 26 of 30 and 16 of 20 in control. The routing, DRC
and LVS checks, which the first full pass failed at the turned SRAMs' pins,
pass. The only failure is the record check, since the new master had no row
in ``runs/signoff.csv``; its figures were then recorded with ``--record
--only size,placement,bench,power,slack,constrained,exceptions``.

The upper shape's whole run (``-j 4``, later ``-j 6``) was stopped three times
when less than 2.5 GB of memory stayed free, while it ran beside the lower
shape's run, the top's layout and CI. Its
slack, routing and LVS checks then ran on their own
(``--only slack,routing,lvs --out build/signoff/ttt_slice_upper.partial``)::

   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PARTIAL ttt_slice_upper (not signed off): 3 passed

Setup +10.3 ps at SS and hold +8.8 ps at FF in sign-off's reading, where the
flow read -94.5 ps; 69.79 mW at TT in the run that recorded its figures
(``--record --only size,placement,bench,power,slack,constrained,exceptions``). Its first, stopped runs had also passed lock, size,
structure, design, crossings, equiv, bench, placement, grid and rtl. DRC, IR,
power, gatesim, coverage and mutants were not run on the upper shape.

The flow's own timer reads both shapes 90 to 105 ps worse than sign-off's; the
flow aims at sign-off with margins for crosstalk that sign-off's reading
leaves out. That difference was not traced further.

After these runs the route check of CI found four min-area markers in each
shape, on the M5 pins of the unread inputs ``cfg_data[12]`` to
``cfg_data[15]``, which carry no wire: the floorplan's own pin rows drew pins
72 nm deep, under the layer's minimum area. The pins are now deep enough for
the minimum area of their layer (commit ec48f59); the layouts that this gives
went through CI, not through sign-off.

The top
-------

The top was placed on both shapes' views and went through its tree stage
(``make FLOW_THREADS=8 ROUTE_THREADS=8``, commit e17cb4c). Its floorplan check
on the placed DEF passed every item: the four outlines apart and inside the
die, no cell of the top in a slice's outline, every channel piece 10.044 to
10.104 um.

The placer and the legalizer block a hard block's whole bounding box, so the
stepped channels, which lie inside a pair's boxes, take no cell of the top,
and the top's cells stand in the strip, the two straight channels and the
8 um edge columns. One tree over all of the top's registers then put its
buffers in the channels, 41 levels deep with 369 ps of skew, and the top's
root had to climb 19 levels to the far columns; with a root per clock region
(strip, straight channels, stretches of the edge columns) and the largest
buffers from the top's root the regions came within 12 ps of each other
(638.0 to 649.8 ps at SS) and the taps plus each shape's latency within
5.6 ps (587.2 to 592.8 ps).

The tree stage put in 10,450 hold cells and its global route overflowed::

   [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 442% near (508.4, 210.9) um.
   [ERROR GRT-0232] Routing congestion too high.

With the overflow kept (``global_route -allow_congestion``, the top's own
route stage) the final global route overflows by 45,433 tracks, up to 577%
near the same point: the east end of the straight channel between the pairs
and the edge columns beside it, where the east column is 62% full over its
25 um beside the channel and holds 355 hold cells there. The flow read
-1,225.3 ps of setup at SS and -582.2 ps at FF on those routes. The detailed
route left 462,273 violations after three iterations and was stopped.

A trial set the cells alone on a net with an upper slice's pins on its tooth's
foot by hand into the stepped channel, held FIRM. The top's rows are cut at
the slices' boxes there, so the placement check found the cells outside any
row and overlapping; the trial was withdrawn. The top needs rows in the
stepped channel pieces and a way to place and legalize its cells there, or
room elsewhere, before it can route.

CI
--

``.ci/run`` from a clean clone of commit ec48f59 passed in 68.6 minutes, part
of it beside the upper shape's sign-off runs: both shapes through the whole
flow at four threads a stage, their route checks (0 markers each), sign-off's
macros, grid and slack checks on them, equivalence of both routed netlists
(eqcheck: EQUIVALENT), their scan flushes (8 chains of 2,815 flops) with the
failing twins, the function checks of all three levels, early runs of all
three, the floorplan checks of all three with their failing twins, lint, the
model check and the reset and latency simulations. The top ran as far as its
tree stage. An earlier clone (commit c736700) was stopped after 48 minutes,
when its route check had found the min-area markers; at four threads it had
reproduced the lower shape's layout figures of the eight-thread build.

Not run
-------

The top's whole sign-off run, its macro check (design review R23), IR drop,
flat timing and skew on extracted routes were not run on the interlocked
floorplan, since the top has no routed layout. The second revision was not
started.
