r05: first full pass, clock trees to GDS and whole sign-off runs
================================================================

Both levels went from their synthesized netlists (commit b02a95d and later,
byte for byte the same netlists through commit 165d8f1) through the clock
tree, the final route, the ECO stage, fill and GDS, with 8 threads a stage
(``make FLOW_THREADS=8 ROUTE_THREADS=8``), and each went through a whole
``signoff run``. Figures that rest on the SRAMs' typical-only views are
estimates.

Slice
-----

The tree from the slice's clock pin has 1,567 buffers in 9 to 13 levels,
latency 359 to 376 ps at SS and 17 ps of skew. Setup after the tree was
-1,076 ps on one path: the tree builder had moved the GMP round clock gate
176 um from the logic that drives its enable, and the enable ran through two
AO21x1 over the distance. Setup repair buffered it and closed the level
(-16 ps before the route). Hold at FF failed on 9,349 endpoints in func, 7,339
of them by under 10 ps, and on the scan shift paths; repair took 20,400
buffers and raised utilization from 56.9% to 61.7%. The first try, with a
hold margin of 10 ps, took 28,800. Global routing left 154 tracks of overflow
at a layer adjustment of 0.25 (1.5% of the die above capacity, at the staging
crossbar); detailed routing and three rounds of repair on extracted wires
ended with 0 markers against the trimmed SRAM abstracts.

The first whole run found four faults of the flow, each mended before the
second:

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Cause and fix
   * - structure
     - 8 scan outputs with two drivers; 12 constant outputs; 4 unread inputs
     - The stitcher left the synthesized tie-off buffer of each ``scan_out`` on
       a net of the port's name; the finish stage now removes logic that
       drives nothing. The status bits and flag-clear bits of channels 12 to
       15 are listed with their reason.
   * - electrical
     - 4 ports meet logic without a buffer
     - The ECO stage buffers every input port whose net meets a cell other
       than a buffer.
   * - gatesim
     - 0 of 18 gate-level runs
     - The reset synchronizers saw no falling edge at time 0 and started in a
       random state; the bench now lets both resets fall at time 0. In the
       second run the units' reset pipes, which have no reset of their own,
       fired the loop filter's assertions at the first edge; the RTL's
       assertions now start once a reset has been seen, outside synthesis.
   * - slack
     - the pending row had nothing left under it
     - row removed

Second whole run (``signoff run signoff/ttt_slice.toml --record``)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  gatesim      0 of 18 items passed   (assertion at time 0, fixed after)
   PASS  drc          3 of 3 items passed
   OPEN  routing      M4 shorts and spacing at the SRAM pins
   OPEN  lvs          1 short group at the same pins
   SIGNOFF FAIL ttt_slice (not signed off): 24 passed; failed: gatesim; open: routing, lvs

``signoff run --only gatesim`` on the RTL of commit 165d8f1 then passed 18 of
18.

.. list-table::
   :header-rows: 1

   * - Figure (slice, second run)
     - Value
   * - Setup slack, SS, func
     - +51.0 ps
   * - Hold slack, FF
     - +11.0 ps
   * - Clock latency, skew, port skew
     - 297 ps, 17.1 ps, 6.8 ps
   * - Placed cells, cell area
     - 98,275, 15,571 um²
   * - Utilization
     - 62.4%
   * - Power (workload activity, TT)
     - 68.8 mW
   * - Static IR drop
     - 0.954% (limit 1.0% in the slice)
   * - Router markers against the kit's SRAM abstracts
     - 1,949, all on M4 at the SRAM pins
   * - DRC
     - 0
   * - Lines, branches, mutants, control mutants
     - 99.2%, 98.7%, 86.7%, 80.0%

The routing markers and the LVS short lie at the pins of the two turned
``fakeram_256x128`` and, with fewer markers, at the upright transcode buffers.
The router reached those pins through run-time abstracts whose M4
obstructions stand 0.15 um back from the pins; against the kit's abstracts
its wires and patches overlap the obstruction. For the upright macros the
kit's abstract can be routed directly, and the top now does so; the slice
keeps the trimmed abstracts until its next layout run.

Top
---

The placed top missed setup by 331 ps on the synchronous reset from the core
reset synchronizer to the payload port registers (31 levels, 895 um), and,
after the first tree, by up to 264 ps on the same reset into the slot maps,
the register file, the timing generator and the loop filter (2,300
endpoints). Each payload port now takes its reset from two registers at the
east edge and each strip unit from one of its own (commit b02a95d); the
placed top then met setup by +39.4 ps on estimated wires with the routed
slice's views.

The trunk went through four trials at the tree stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Taps (ps, SS)
     - Top's registers
     - SS setup after tree and repair
   * - Pads ahead of the taps, stock tree of everything
     - 313 to 341
     - 146 to 569 ps, skew 423 ps
     - -127 ps, TNS -158,698 ps
   * - Pads ahead of the taps, own root for the top's tree
     - 367 to 397
     - 641 ps mean against 696 ps
     - not repaired (pads ran away)
   * - Pads between tap and slice
     - 324 to 335
     - 682 ps mean against 634 ps
     - -251 ps, TNS -219,754 ps
   * - Same, top's tree buffered every 40 um
     - 324 to 334
     - 627 ps mean against 630 ps
     - -174 ps, TNS -45,035 ps

A pad ahead of a tap lightened the trunk's load, so the other taps moved and
padding chased itself upward; pads now stand between a tap and its slice. The
third trial left the port registers of the edge columns, at the end of 330 um
branches, 158 ps after the mean arrival at FF while they met it at SS: their
delay was mostly wire, which does not scale with the cells. Hold repair then
put six delay cells on each client input, which broke setup at SS. Buffered
every 40 um, the branches scale as the strip's do. After the last trial the
worst path was the slice reset pipe of ``u_slice3`` (-174 ps), which the
placer had left low in the strip.

The final route with repair on extracted wires ended at -18.5 ps setup and
+3.0 ps hold by the flow's own reading, with 0 markers. The ECO stage
buffered 520 input ports whose nets meet a cell other than a buffer, hold
delay cells included.

The first whole run (``signoff run signoff/ttt_mapper.toml --record``) was
stopped by the kernel for lack of memory after 50 minutes, while it held 20 GB
and a second sign-off run and CI ran beside it. Its checks up to then::

   FAIL  structure    5 of 6: ahb_htrans[0] unread
   FAIL  crossings    5 of 6: the slices' scan inputs in func
   PASS  bench, equiv, coverage, gatesim (20 of 20), grid, parasitics, corners, placement, rtl
   FAIL  electrical   10 of 13: 38 pins over the 0.32 ns slew limit at SS (worst 0.353 ns,
                      scan enable at the client port registers); scan_in[1] and scan_out[0]
                      meet logic without a buffer
   OPEN  slack        39 of 42: hold in shift at SS -63.1 ps, TT -51.0 ps, FF -42.6 ps,
                      scan_in[1] to a slot map register's scan input, 4 to 6 endpoints
   ERROR power, ir    the slice's report was missing: its run had been started again
   FAIL  mutants      the pending row had nothing left under it (30 of 30, 17 of 20)

HTRANS[0] and the slices' scan inputs are now listed with their reasons, and
the mutants' row is gone. Setup passed in both modes at SS, TT and FF, and
the AHB clock too.

The second whole run (``signoff run signoff/ttt_mapper.toml --record``, run
alone for its first half) reached these verdicts before this record was
written; the DRC and level checks were still running::

   PASS  lock, size, structure, design, bench, equiv, crossings, coverage, gatesim
   PASS  grid, rtl, placement, parasitics, corners, mutants, macros
   PASS  exceptions, clocks (16 of 16), constrained, sdc
   OPEN  electrical   10 of 13 (the scan enable's slew, scan_in[1] and scan_out[0])
   OPEN  slack        39 of 42 (hold in shift from scan_in[1], 4 to 6 endpoints)
   ERROR power, ir    the slice's report was missing
   FAIL  lvs          one short group, VDD to VSS to two signal nets
   FAIL  routing      311 M4 markers and 6 supply-to-signal shorts, all at the turned
                      fakeram7_256x32; none at the upright fakeram7_128x64, now routed
                      against the kit's abstract

The slice's third whole run, started for the RTL of commit 165d8f1 so that
the top could count its power, was stopped by the kernel for lack of memory
after 45 minutes, beside the top's run and CI; its report is missing, so the
top's power and IR drop were not measured.

The project's measurements on the sign-off runs' layouts and parasitics
(``make check-partitions slvt-share clock-skew flat-timing-func-SS``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Partitions and channels
     - slice 62.40% (MISS, 58% at most); channels 10.080 to 10.164 um; outlines as planned
   * - SLVT share
     - slice 10.39%, top 14.63%, block 11.05% of 465,599 cells
   * - Slice clock, SS and FF
     - port registers within 7.3 and 2.8 ps of the mean
   * - Top clock, SS
     - taps 302.3, 276.2, 267.7, 246.9 ps (55.5 ps apart, MISS); port registers within 28.0 ps of the mean
   * - Flat timing, func at SS
     - setup -91.6 ps (TNS -20,160 ps) on the client and demapper port registers, hold +21.3 ps (MISS); on the flow's own final layouts it read -95.0 ps and +22.0 ps

Flat timing in shift mode and at FF was not run on the sign-off outputs:
with the sign-off runs beside it a flat run of 6.5 GB could not be held in
memory, and it was stopped twice.

CI from a clean clone of commit 3cd5d5b (``.ci/run``) took 99 minutes and
failed on the request-to-word latency check alone, whose judge took the
framer's requests one edge too early after a core reset (mended in commit
2a224f6). The flows of both levels, their route checks, the layout and early
sign-off runs, the function checks, equivalence of both final netlists
(EQUIVALENT), the floorplan checks and the other simulation checks passed.
