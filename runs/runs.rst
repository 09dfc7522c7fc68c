Run table
=========

Each row is a run that decided something; its record is the file of the same
number. Slack figures are at SS with 5% OCV unless the record says otherwise.
``runs/signoff.csv`` is written by ``signoff run --record``, not by hand: its
``ttt_slice`` rows come from the slice's second whole run of r05, the rows of
both shapes from their whole runs of r13 (which end SIGNOFF FAIL on the
bench's pack run), the top's from its whole run of r12 on r11's layout, and
the second revision's from its shapes' whole runs of r12.
Sign-off's record check compares later runs with them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - r01
     - slice, top
     - synthesis
     - estimate met
     - --
     - --
     - --
     - --
     - 14,591 (slice, 12 channels); 8,214 (top)
   * - r02
     - slice (16 channels)
     - placement; trial route
     - +34.5
     - 0
     - -11.3
     - 97
     - 0
     - 16,647 cells + 3,371 macros
   * - r02
     - top
     - placement; trial route
     - -314.4
     - -33,200
     - -11.1
     - 3,331
     - 0
     - die 541.8 x 350.5 um
   * - r03
     - slice (12 channels)
     - placement; trial route
     - +15.9
     - 0
     - -10.9
     - 100
     - 0
     - die 509.0 x 328.7 um
   * - r03
     - top
     - placement; trial route
     - +5.1
     - 0
     - -9.5
     - 12
     - 0
     - die 509.1 x 329.4 um
   * - r04
     - slice, top
     - sign-off function checks
     - --
     - --
     - --
     - --
     - --
     - bench, coverage pass at both levels; mutants pass at the slice, open at the top
   * - r05
     - slice
     - GDS; whole sign-off
     - +51.0 (sign-off)
     - 0
     - +11.0 (FF, sign-off)
     - 154 (global route; detailed route clean)
     - 0 (DRC); 1,949 router markers at the SRAM pins against the kit's abstracts
     - 15,571 cells + 3,371 macros; 62.4% utilization
   * - r05
     - top
     - GDS; whole sign-off, stopped by lack of memory after its timing checks
     - met in func (sign-off)
     - 0
     - -63 (shift, SS, 4 endpoints from ``scan_in[1]``)
     - 57 (global route; detailed route clean)
     - 0 router markers against the trimmed abstracts
     - die 509.1 x 329.4 um
   * - r06
     - slice
     - whole sign-off again, same layout as r05
     - +51.0 (sign-off)
     - 0
     - +11.0 (FF, sign-off)
     - 154 (global route; detailed route clean)
     - 0 (DRC); 1,949 router markers at the SRAM pins against the kit's abstracts
     - 15,571 cells + 3,371 macros; 62.4% utilization
   * - r06
     - top
     - new tree stage and ECO; GDS; whole sign-off
     - +48.8 (sign-off)
     - 0
     - +9.8 (FF, sign-off)
     - 81 (final global route; detailed route clean)
     - 261 DRC markers on the turned SRAMs' M4 pins; 291 router markers at the strip's turned SRAM
     - die 509.1 x 329.4 um; 12,844 hold buffers (17,349 in r05)
   * - r07
     - slice, lower shape
     - GDS; whole sign-off
     - +50.6 (sign-off; flow's reading -39.9)
     - 0
     - +9.3 (FF, sign-off)
     - 159 (final global route; detailed route clean)
     - 0 router markers; DRC, routing and LVS pass at sign-off
     - shape's core 35,314.7 um²; 51.27% utilization; 6,057 hold cells
   * - r07
     - slice, upper shape
     - GDS; sign-off's slack, routing and LVS
     - +10.3 (sign-off; flow's reading -94.5)
     - 0
     - +8.8 (FF, sign-off)
     - 47 (final global route; detailed route clean)
     - 0 router markers; routing and LVS pass at sign-off, DRC not run
     - shape's core 35,314.7 um²; 51.30% utilization; 6,698 hold cells
   * - r07
     - top
     - tree stage; detailed route stopped
     - -1,225.3 (flow, global routes)
     - -422,413
     - -29.0 (SS, flow)
     - 45,433 (after the tree stage)
     - 462,273 router violations after three iterations
     - die 550.254 x 355.320 um (195,516 um²); 10,450 hold cells at the tree stage
   * - r08
     - slice, lower shape
     - GDS; whole sign-off, SIGNOFF PASS
     - +86.8 (sign-off; flow's reading -5.3)
     - 0
     - +9.8 (FF, sign-off)
     - 73 (final global route; detailed route clean)
     - 0 router markers; DRC, routing and LVS pass at sign-off
     - shape's core 35,314.7 um²; 50.93% utilization; 3,932 hold cells
   * - r08
     - slice, upper shape
     - GDS; whole sign-off, SIGNOFF PASS
     - +40.0 (sign-off; flow's reading -71.9)
     - 0
     - +9.3 (FF, sign-off)
     - 59 (final global route; detailed route clean)
     - 0 router markers; DRC, routing and LVS pass at sign-off
     - shape's core 35,314.7 um²; 50.95% utilization; 5,265 hold cells
   * - r08
     - top
     - GDS; whole sign-off, FAIL on one slew item
     - +38.1 (sign-off; flow's reading -56.3)
     - 0
     - +5.9 (FF, sign-off)
     - 65 (final global route; detailed route clean)
     - 0 router markers; routing and LVS pass at sign-off; DRC passes on 404 of 2,016 windows
     - die 550.254 x 355.320 um (195,516 um²); 14,334 hold cells
   * - r08
     - second revision, every level
     - GDS; equivalence, scan flush, pin comparison; sign-off not run
     - flow's reading: lower -17.8, upper -33.4, top -85.2
     - lower -17.8, upper -1,202.5, top -3,680.2 (flow)
     - flow's reading: +3.4, +4.3, +2.1 (FF)
     - 125, 112, 635 (final global route; detailed route clean)
     - 0 router markers at every level
     - die 550.254 x 333.990 um (183,779 um²); shapes at 53.81% and 54.07%
   * - r09
     - top, outputs spaced (taken)
     - GDS; whole sign-off stopped by the kernel for lack of memory before LVS and DRC
     - +38.7 (sign-off; flow's reading -54.9)
     - 0
     - +7.1 (FF, sign-off)
     - 50 (final global route; detailed route clean)
     - 0 router markers; routing passes at sign-off; LVS and DRC not judged
     - die 550.254 x 355.320 um (195,516 um²); 14,389 hold cells
   * - r09
     - top, outputs spaced and dense mesh (not taken)
     - GDS; whole sign-off stopped by the kernel for lack of memory before routing, LVS and DRC
     - +21.8 (sign-off; flow's reading -76.5)
     - 0
     - +12.3 (FF, sign-off)
     - 78 (final global route; detailed route clean)
     - 0 router markers; routing, LVS and DRC not judged
     - die as above; the top's own drop 1.437% and 1.544%
   * - r09
     - second revision, top
     - GDS; equivalence, pin comparison; sign-off not run
     - flow's reading -112.0
     - -6,373.6 (flow)
     - flow's reading -1.9 (FF)
     - 542 (final global route; detailed route clean)
     - 0 router markers
     - die 550.254 x 333.990 um (183,779 um²)
   * - r10
     - slice shapes, mended RTL
     - GDS; whole sign-off SIGNOFF PASS (lower), SIGNOFF FAIL (mutants) (upper)
     - +10.5 (lower), +37.7 (upper) at sign-off; flow's reading -131.0, -97.3
     - 0 (sign-off)
     - +9.3, +10.0 (sign-off)
     - 68, 200 (final global route; detailed route clean)
     - 0 router markers; DRC and LVS pass at sign-off
     - 68,877 synthesized cells each; core 35,314.7 um²
   * - r10
     - top, mended RTL, dense mesh
     - GDS; ``--only slack,electrical``; LVS alone passed on a layout of the mended netlist; no whole sign-off run
     - -9.4 (sign-off; flow's reading -119.3)
     - -25,060.7 (flow)
     - +8.2 (FF, sign-off)
     - 20 (final global route; detailed route clean)
     - 0 router markers; DRC not judged
     - die 550.254 x 355.320 um (195,516 um²)
   * - r10
     - second revision, every level
     - GDS; equivalence of the top, scan flush, pin comparison; sign-off not run
     - flow's reading -152.4 (lower), -63.0 (upper), -139.7 (top)
     - -37,963.0 (top, flow)
     - flow's reading -13.3, -13.6, -6.4 (FF)
     - 193, 106, 7 (final global route; detailed route clean)
     - 0 router markers
     - die 550.254 x 333.990 um (183,779 um²)
   * - r11
     - slice shapes, packer, trim and fill mends
     - GDS; whole sign-off SIGNOFF PASS (lower, second run with ``pack``), SIGNOFF PASS (upper)
     - +96.2 (lower), +31.4 (upper) at sign-off; flow's reading +3.0, -77.4
     - 0 (sign-off)
     - +9.9, +9.6 (sign-off)
     - 97, 77 (final global route; detailed route clean)
     - 0 router markers; DRC and LVS pass at sign-off in both
     - 68,520 synthesized cells each; core 35,314.7 um²
   * - r11
     - top, ECO with delay cells stepped down
     - GDS; ``--only slack,electrical``; no whole sign-off run
     - +11.3 (sign-off; flow's reading -98.7)
     - -22,844.8 (flow)
     - +11.4 (sign-off)
     - 12 (final global route; detailed route clean)
     - 0 router markers; DRC not judged
     - die 550.254 x 355.320 um (195,516 um²)
   * - r11
     - second revision, every level
     - GDS; pin comparison; sign-off not run
     - flow's reading -84.4 (lower), -207.0 (upper), -84.0 (top)
     - -12,040.6 (top, flow)
     - flow's reading +1.6, +1.4, -8.5 (FF)
     - 50, 87, 4 (final global route; detailed route clean)
     - 0 router markers
     - die 550.254 x 333.990 um (183,779 um²)
   * - r12
     - top, whole sign-off on r11's layout
     - whole sign-off SIGNOFF FAIL: DRC and LVS pass every own item and fail on stale pending rows; macros and IR open (tool)
     - +11.3 (sign-off); flat +11.3
     - 0 (sign-off)
     - +11.4 (sign-off); flat +8.1 (shift, FF)
     - 12 (r11's route)
     - 0 judged markers on 404 windows; LVS 0 shorts, 0 opens
     - die 550.254 x 355.320 um (195,516 um²)
   * - r12
     - second revision, shapes placed from the base's places
     - GDS; lower SIGNOFF PASS; upper SIGNOFF PASS
     - +70.7 (lower), +5.8 (upper) at sign-off; flow's reading -21.3, -110.8
     - 0 (sign-off)
     - +8.8, +9.0 (sign-off)
     - not kept (the stage logs were overwritten by a later build)
     - 0 router markers; DRC and LVS pass at sign-off in both
     - routed 54.81% and 54.53% of the shapes' cores
   * - r12
     - second revision, top
     - GDS; pin comparison, scan flush, eqcheck; sign-off not run
     - flow's reading -60.1
     - -2,173.3 (flow)
     - flow's reading +1.5 (FF)
     - 16 (final global route; detailed route clean)
     - 0 router markers
     - die 550.254 x 333.990 um (183,779 um²)
   * - r13
     - slice shapes, packer with three holding registers
     - GDS; whole sign-off SIGNOFF FAIL on the bench's pack run (a fast channel's start, listed) in both shapes
     - +31.4 (lower), +3.3 (upper) at sign-off; flow's reading -124.1, -100.5
     - 0 (sign-off)
     - +6.8, +6.9 (sign-off, FF)
     - 34, 58 (final global route; detailed route clean)
     - 0 router markers; DRC and LVS pass at sign-off in both
     - shapes' cores unchanged since r08
   * - r13
     - top
     - GDS; slack and electrical checks only: electrical passes, slack fails on the upper shape's minimum period (717.72 ps)
     - +41.3 (sign-off slack check); flow's reading -92.9
     - --
     - +11.7 (sign-off slack check)
     - 23 (final global route; detailed route clean)
     - 0 router markers; DRC not judged
     - die 550.254 x 355.320 um (195,516 um²)
   * - r14
     - slice shapes, pack run's framer cadence, upper shape's setup repair
     - GDS; whole sign-off SIGNOFF PASS in both shapes
     - +31.4 (lower), +21.0 (upper) at sign-off; flow's reading -124.1, -99.9
     - 0 (sign-off)
     - +6.8, +6.9 (sign-off, FF)
     - 34, 58 (final global route; detailed route clean)
     - 0 router markers; DRC and LVS pass at sign-off in both
     - shapes' cores unchanged since r08
   * - r14
     - top
     - GDS; whole sign-off SIGNOFF OPEN on the two tool rows (macro overlap, IR at one point)
     - +22.5 (sign-off); flow's reading -147.5
     - 0 (sign-off)
     - +9.2 (sign-off)
     - 24 (final global route; detailed route clean)
     - 0 router markers; DRC and LVS pass at sign-off
     - die 550.254 x 355.320 um (195,516 um²)
