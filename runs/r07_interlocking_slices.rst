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
