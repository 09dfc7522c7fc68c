r08: the interlocked top routed, and whole runs of every level
==============================================================

The top was laid out on the interlocked floorplan from its synthesized
netlist to GDS around both slice shapes, and the shapes were laid out again
with the slice tree balanced on clock wires estimated at M5. Every level went
from the synthesized netlist through GDS and its views with the Makefile's
own seven threads a stage (``make flow``, commit 0359580), and through a whole
``signoff run``, the shapes side by side and the top after them. The layouts
were built twice, on two machines, and gave the same figures to the last
digit. Figures that rest on the SRAMs' typical-only views are estimates.

The top's regions
-----------------

In r07 the strip's units and the port registers were placed in regions of
the strip and the edge columns through every stage. The placer closes a
region to every cell outside its group, and the repair and clock buffers that
later stages add to those units join no group, so they were legalized outside
the regions, into the straight channel and the edge columns beside it. After
the tree stage the global routes there overflowed by 45,433 tracks, and the
detailed route stopped with 462,273 violations after three iterations.

The regions now hold the strip's units and the port registers through global
placement only (specification, *Floorplan*). They are removed after it, the
port registers are legalized where global placement left them and held there,
and the netlist is repaired with the channels open to every cell.

.. list-table::
   :header-rows: 1

   * - Top, SS unless noted
     - r07
     - r08
   * - Placement, setup (estimated wires)
     - --
     - +15.3 ps
   * - Tree stage, setup; hold at FF
     - -1,225.3 ps (global routes)
     - -87.9 ps; -0.1 ps
   * - Global route overflow (r07 after the tree stage, r08 final)
     - 45,433 tracks
     - 65 tracks, all on M6
   * - Detailed route
     - 462,273 violations, stopped
     - 0 markers
   * - Final, on the extracted routes (flow's reading)
     - --
     - setup -56.3 ps, hold +18.7 ps, FF hold -1.6 ps (TNS -4.5 ps)
   * - Hold cells
     - 10,450 at the tree stage
     - 14,334 in the final layout

The tree stage padded the taps after the first global route with four trim
cells, two at ``u_slice0`` (163.4 and then 78.3 ps short) and one each at
``u_slice1`` (72.6 ps) and ``u_slice2`` (78.1 ps), put two cells ahead of
the trunk for the latest region, 106.9 ps after the taps, and one buffer
ahead of the root of each of eight regions that stood 10.5 to 33.5 ps early.
On the extracted routes of the ECO stage the taps with each shape's latency
stood at 633.4 to 641.8 ps after one more trim at ``u_slice2``, and the
top's clock regions, padded again, at 637.1 to 645.7 ps against the latest
tap's 641.8 ps. Sign-off's extraction reads the taps 12.1 ps apart (below).

The slice tree's clock wires
----------------------------

The first top of r08 was built on the slices of r07 and read -93.3 ps at SS.
Its worst paths ended in the upper shape's GMP loop, where the views gave
the shape a minimum period of 721.8 ps, and the shape's own worst path into
a GMP accumulator read -7.3 ps at SS on its extracted routes.

The accumulators sit behind the round gate ``u_gmp.u_round_gate``. The
platform estimates clock wires at 51 ohm/um, where the layer that carries the
slice's clock, M5, has about 19, so the gate's long and lightly loaded branch
looked slow to the tree builder. It balanced the gate 9 ps late on the
estimates, and once routed the gate's registers were clocked 49 ps early
against the rest of their region, which took that much from every path into
the accumulators.

The slice's stages now estimate clock wires on M5 (``set_wire_rc -clock
-layer M5``), balance the gates for three rounds and pad a gate that still
stands more than 15 ps early against the plain registers of its region (none
did). The routed gates then stood within 13.6 ps of their regions.

.. list-table::
   :header-rows: 1

   * - Slice shape, SS
     - r07 clock wires
     - r08, M5 estimate
   * - Lower: final setup (flow's reading)
     - -38.5 ps
     - -5.3 ps
   * - Upper: final setup (flow's reading)
     - -122.8 ps
     - -71.9 ps
   * - Lower, upper: minimum period of the SS view
     - 647.1, 721.8 ps
     - 628.3, 681.9 ps
   * - Lower, upper: mean register arrival by region (extracted)
     - --
     - 328.9 to 344.6 ps, 358.8 to 400.2 ps
   * - Lower, upper: hold cells
     - --
     - 3,932, 5,265

The flow's reading keeps an allowance for crosstalk that sign-off does not
take, so its final slack reads 92 to 112 ps worse than sign-off's at every level (below).

The top's abstract
------------------

The top's M8 straps were neither pin nor obstruction in its abstract, so a
router above the top could have crossed them. The abstract now keeps its
obstructions up to M8, the higher of the top routing layer and two layers
below the supply pins' layer.

Global routes
-------------

The final global routes end with overflow against the capacity that the
layer adjustment of 0.25 leaves, while the detailed routes end with no
marker. Each overflowed edge was traced from the guides of a global route
run as the route stage runs it, on copies of r08's tree-stage databases.

.. list-table::
   :header-rows: 1

   * - Level
     - Overflow
     - Where, and the cause
   * - Lower shape
     - 73 tracks (M2 16, M4 32, M6 22)
     - 58 at the staging crossbar, the select logic in front of
       ``u_stage.out_data`` (about 4,000 gates, wire-bound), which placement
       packs into the lower 45 um of the 67.5 um band; a cut through it needs
       about 2,250 horizontal tracks of the band's 2,800. The rest on M6 at
       the elastic and transcode buffers' edges.
   * - Upper shape
     - 59 tracks (M4 19, M3 17, M5 11, M6 8)
     - 57 at the same crossbar; the M6 over the tooth, the only horizontal
       layer over its SRAMs, carries 681 nets against about 630 tracks.
   * - Top
     - 65 tracks, all on M6
     - Over the strip SRAM ``u_lpf_state1`` (42 um tall in the 45 um strip),
       so the strip's east-west traffic crosses it on M6 alone: slot map
       table 1, which placement split across both SRAMs, the register
       commands to the tables, and the other SRAM's pins, which face east
       across it. The pending list had placed this overflow at ``u_slice0``'s
       south pins, reading the router's densest-demand line as its place.

Trials, each from r08's databases in a scratch folder at four threads and
judged at global route with the flow's own timing reading at SS; none is a
committed layout:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Setup at global route
   * - Lower shape, r08
     - 73
     - -35.0 ps
   * - The route's layers and capacity shown to the placer
     - 104
     - -94.0 ps
   * - Two sites of padding beside the crossbar's gates
     - 94
     - -60.6 ps
   * - Placer density 0.45
     - 65
     - -34.2 ps (TNS -874 ps)
   * - Crossbar held in a column of the band's height through global
       placement
     - 30 (lower); 8,957 (upper, over the tooth)
     - -51.6 ps (lower)
   * - Top, r08
     - 65
     - -117.3 ps; routed and repaired -45.9 ps
   * - Both strip SRAMs at the strip's east end, facing west
     - 0
     - -186.2 ps; routed and repaired -102.7 ps, taps 51 ps apart

Padding and density spread the crossbar along the band, which does not
lower the number of wires across a cut; only height does, and in the upper
shape the column moved the payload transmitter west of the staging and
loaded the tooth. Moving the strip's SRAMs cleared the top's overflow at its
cause but lengthened the AHB read path by 126 ps and unbalanced the taps, so
no trial was taken and the overflow stays in the pending list.

The top's static drop
---------------------

The project's own solve (``make ir-top-VDD ir-top-VSS``, each slice's power
along its M6 pins, 0.7 V) read the interlocked top for the first time. The
slices' own drops, from their whole runs, are within their 1.0% share.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Top, worst (the SRAM ``u_lpf_state0``)
     - 3.885%
     - 4.354%
   * - Top, worst standard cell (in the strip)
     - 3.278%
     - 3.796%
   * - Top, at the slices' pins
     - 2.18%
     - 2.50%
   * - Top, each slice's power at its centre (sign-off's form)
     - 7.79%
     - 6.93%
   * - Lower shape, own run
     - 0.898%
     - 0.941%
   * - Upper shape, own run
     - 0.876%
     - 0.925%

The drop was traced with zero-power probe cells on both nets of every supply
via from V4 up, solved again on the same layout. At ``u_lpf_state0`` the VDD
terminal reads 27.6 mV, M4 26.5, M5 26.0, M6 23.9, M7 23.7, M8 22.3 and M9
20.7 mV, 18 um from its bump; at the slices' pins M6 to M9 read 14.5 to
15.3 mV on VDD and 15.8 to 18.3 mV on VSS. So most of the 14 mV budget is
lost in the M8 and M9 mesh, not below it: the straps were 1.6 um wide every
21.6 um per rail, and each bump landed 4.5 to 7.7 um along one M9 strap from
the nearest M8 strap of its rail. Below M8 the slices' pins lose under 1 mV,
the strip's cells 2 to 3 mV and the SRAM about 5.5 mV, its 4.9 mW drawn at
one point over three M5 straps. VSS stays the worse rail at the strip,
because the first VSS bump row lies 43.2 um north of the die's south edge.

A trial grid, built by the flow's own stages in a scratch folder at two and
four threads, put M8 and M9 straps of 2.0 um (the kit's widest) every 7.2 um
per rail, so that a strap of each rail passes within 1.5 um of every bump,
and M5 straps every 1.08 um over both loop filter SRAMs. Its solve read
1.328% (VDD) and 1.582% (VSS), 0.55% and 0.69% at the slices' pins, with 61
tracks of overflow and 0 router markers. Its final setup by the flow's
reading was -154.2 ps against r08's -56.3 ps, on one path from
``u_slice1/stat_ufl[8]`` to ``u_stat1_pipe.data[24]``; the next path read
-67.5 ps. The denser mesh changed placement's congestion estimate, which
counts M8 and M9, so the layout took other routes, and the status net, which
the upper shape drives weakly over 61 um of M7 across ``u_slice0``, got a
long neighbour on the next track: its coupling rose from 4.0 to 12.3 fF and
the slice's clock-to-output from 800.8 to 995.6 ps, with its slew still
under the pin's limit. A non-default rule that keeps a free M7 track beside
each of the 96 nets of the upper shapes' status outputs brought the final
reading to -70.9 ps (TNS -2,893.8 ps), 14.6 ps short of r08's, on the AHB
read path, with the drop unchanged (1.329% and 1.582%), 52 tracks of
overflow and 0 markers. Sign-off was not run on it, so the grid was not
taken and the layouts above keep r08's grid. The change stands in
``runs/r08_trial_top_grid.patch``.

Sign-off of the slice shapes
----------------------------

Both shapes ran side by side, ``signoff run -j 4 signoff/ttt_slice_lower.toml
--record`` (105 minutes) and the same for the upper shape. The upper shape's
first run lost its routing check to the kernel's memory limit (the router
was stopped while both runs routed their tiles and the second revision's
layouts were built beside them) and was run again, beside the lower shape's
last checks (101 minutes)::

   PASS  lock, size, structure, design, crossings, placement, grid, equiv, lvs, bench
   PASS  rtl, electrical, parasitics, corners, slack (36 of 36), macros, coverage, power
   PASS  routing, ir, gatesim, exceptions, constrained, clocks, sdc, drc, mutants
   SIGNOFF PASS ttt_slice_lower: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ttt_slice_upper: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Lower
     - Upper
   * - Setup at SS, func
     - +86.8 ps
     - +40.0 ps
   * - Hold at FF
     - +9.8 ps
     - +9.3 ps
   * - Power at TT, workload
     - 68.76 mW
     - 69.93 mW
   * - Static drop, VDD and VSS
     - 0.898%, 0.941%
     - 0.876%, 0.925%
   * - Register clock latency at SS, mean and spread (``clock-skew``)
     - 319.1 ps, 302.3 to 337.1 ps
     - 360.4 ps, 333.6 to 386.3 ps
   * - Port registers against all registers at SS
     - 10.0 ps
     - 23.8 ps
   * - Utilization of the shape's own core (``scripts/check_floorplan``)
     - 50.93%
     - 50.95%
   * - Lines and branches covered; mutants caught (all, control)
     - 99.44%, 99.15%; 26 of 30, 16 of 20
     - the same
   * - DRC
     - 0 on 98 of 486 windows; 42,721 markers in 11 rules that stock blocks break
     - 0 on 98 of 486 windows; 43,307 in the same rules

Both shapes drew the same mutants. The eight that survive lie where run
r04's survivors lay: the GMP lane select and an accumulator's upper bit, a
client restart, the packer's fill times and fill start, the elastic buffer's
grant mask and the divider's channel. After the runs the bench's ``restart``
run was extended to change channels 0 and 11 of every slice to the other
format and back; it fails on the restart mutant applied by hand to a copy of
the RTL (31 mismatches) and passes on the RTL. A run that loads the packer
with one fast channel beside slow channels that complete together killed
three of the packer's mutants the same way, but took the bench over the
specification's 40 seconds (47 s in sign-off's bench check), so it was not
added. The others have no test yet.

Sign-off of the top
-------------------

``signoff run -j 8 signoff/ttt_mapper.toml --record``, after both shapes'
runs, from 14:58 to 18:52 (3 hours 54 minutes, DRC most of it)::

   PASS  lock, size, structure, design, bench, equiv, crossings, coverage, placement, rtl
   PASS  gatesim, grid, parasitics, slack (42 of 42), corners, power, exceptions, constrained
   PASS  clocks, sdc, routing, mutants, lvs, drc, levels, goals
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst rebuffer47220/A 0.3523 ns (at most 0.32), u_slice1/scan_out[3] 0.351 ns (at most 0.32)
           fail slew/shift/SS: the same two pins
   OPEN  macros       18 of 19 items passed
           fail overlap: 2 overlaps: u_slice0 and u_slice1 at (8.016, 115.392), u_slice2 and u_slice3 at (8.016, 270.528) [open: tool: ...]
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 7.7976 % (at most 2), 54.6 mV at u_slice3 (265.712, 310.05) [open: tool: ...]
           fail drop/VSS: 6.933 % (at most 2), 48.5 mV at u_slice1 (265.712, 154.53) [open: tool: ...]
           note (drc): the deck ran on 404 of the die's 2016 windows; 230063 markers lie in 16 rules that stock blocks break too
   SIGNOFF FAIL ttt_mapper (not signed off): 26 passed; failed: electrical; open: macros, ir; not applicable: frozen, antenna, rebuilt, faults, record

The slew miss lies on the net from ``u_slice1``'s ``scan_out[3]`` pin. The
upper shape's shift hold repair left a delay cell, ``HB1xp67``
(``hold17850``), as the port's driver; the slice is signed off with 4 fF on
each output, but at the top the net runs on M7 across ``u_slice0`` from the
pin, which faces the stepped channel where the top places no cell, to the
first top cell in the channel under ``u_slice0``, about 60 um away. Each
shape's ECO stage buffers its inputs and leaves its outputs as the repairs
left them: 119 of the lower shape's 137 outputs and 90 of the upper one's
are driven by delay cells. A trial in a scratch folder put ``BUFx4`` after
every output whose driver was weaker (135 ports of the upper shape): the
shapes' final readings stayed within 2 ps, and the top laid out on them read
-78.3 ps at SS by the flow's reading, 22 ps worse than r08's, on paths out
of the slices. Its slew was not judged by sign-off, and the change, which
stands in ``runs/r08_trial_output_buffers.patch``, was not taken.

The macro check compares the slices' bounding boxes, which overlap across
each interlocked pair by design; ``check-floorplan`` compares the real
outlines from the abstracts and finds them apart, with no top cell inside
either. Sign-off's drop check draws each slice's power at one point at its
centre, so the slice's whole current runs along its M6 pin strips to that
point; the project's own solve with the power along the pins reads 3.885%
and 4.354% (above), which is the top's real miss.

The project's own measurements on the top's sign-off layout
(``make measurements``):

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - ``check-partitions``
     - 0 misses: shapes at 50.93% and 50.95%, channels 10.044 to 10.104 um,
       outlines as the abstracts, no top cell inside a slice's outline
   * - ``slvt-share``
     - 0 misses: top 14.89%, lower 19.82%, upper 15.26%, whole 17.08%
   * - ``clock-skew``
     - slices 0 misses at SS and FF; top: port registers 9.9 ps apart at
       SS, but taps with each shape's latency 614.9 to 627.0 ps at SS and
       372.2 to 403.9 ps at FF, over the project's 10 ps at both corners
   * - ``flat-timing``
     - func SS: setup +40.0 ps, hold +22.8 ps; func FF: setup +190.6 ps,
       hold -7.1 ps (TNS -163.7 ps) from the ``dmp_*`` inputs into
       ``u_dmp_port.data``, missed; shift SS: setup +446.0 ps, hold
       +17.0 ps; shift FF: setup +575.0 ps, hold -10.4 ps (TNS -260.7 ps) at
       the same registers, missed
   * - ``ir-top``
     - VDD 3.885% at ``u_lpf_state0`` (27.2 mV), 3.278% at the strip's
       cells, 2.180% at the slices' pins; VSS 4.354% (30.5 mV), 3.796% and
       2.495%: missed against 2.0%
