Integration notes
=================

These notes are for the owner of the chip level that instantiates
``ttt_mapper``. The ports and registers are given in the *Pelion-TTT
interface* manual, and the function and the physical plan in the *Pelion-TTT
specification*.

Placement in the chip
---------------------

The block sits between the client SerDes to the west and the line framer to
the east, and abuts the line DSP along its north edge, which has no pins. The
northern tenth of the west and east edges is reserved for the integration and
holds no pin. The south edge carries AHB-Lite, scan, the clocks and the
resets.

The block has two revisions. The base revision is 550.254 by 355.320 um. In
the second revision the line DSP takes a strip 6% of the base height along the
north edge, so the block is about 334.0 um tall. Its width and every west,
east and south pin stay where they are in the base revision.

Clocks and resets
-----------------

``core_clk`` enters at the middle of the south edge and must come from the
OTN reference multiplied by 72 (1,399.68 MHz). ``ahb_clk`` is the fabric
clock, asynchronous to it, at 500 MHz in ``func``, and no other rate is
supported. Both resets may be asserted
asynchronously, and each is released inside the block through a synchronizer
in its own domain. A master on the AHB-Lite port sees wait states until the
AHB side is out of reset (two ``ahb_clk`` cycles after ``ahb_rst_n`` rises).
Core-side registers answer ERROR while the core is in reset and wait while
the configuration is replayed after it.

Clock tap and latency
~~~~~~~~~~~~~~~~~~~~~

The top builds a trunk from ``core_clk`` up the centre of the die, with a
repeater beside each tap. Each slice has its clock pin on its south edge at
267.084 um from its west end, which is 275.100 um in the top. The lower shape
has it on its flat south edge, and the upper shape on the foot of its tooth.
The tap of a lower slice stands in the channel under its clock pin. An upper
slice's clock pin faces the stepped channel, where the top places no cell, so
its tap stands in the straight channel under the pair, 3 um east of its
partner's.

Each tap is trimmed so that the tap delay plus the shape's own latency is the
same for all four slices, and every region of the top's registers is balanced
to that sum. A shape's latency is the clock tree path of its timing view,
which is written without a driving cell on the clock pin. The top's own
timing views give the insertion delay of each clock in the same way. The
figures below are at SS on extracted routes.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Value
     - Run
   * - Mean register arrival by clock region inside a shape
     - lower 328.9 to 344.6 ps, upper 358.8 to 400.2 ps
     - r08, final layouts of the shapes
   * - Tap delay plus shape latency, four slices
     - 641.0 to 652.1 ps
     - r09, the top's ECO stage on its routed layout
   * - Mean arrival of the top's clock regions
     - 643.1 to 653.0 ps
     - r09, the top's ECO stage on its routed layout

Timing budgets at the ports
---------------------------

The block is signed off with the budgets below, counted from the mean clock
arrival at its port registers. Every input is taken as driven by
``BUFx4_ASAP7_75t_L`` and every output as loaded by 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``cli*``
     - ``core_clk``
     - 290 ps
     -
   * - ``frm_*``
     - ``core_clk``
     - 290 ps
     -
   * - ``dmp_*``
     - ``core_clk``
     - 360 ps
     -
   * - ``pay*``
     - ``core_clk``
     -
     - 320 ps
   * - ``fw_*``
     - ``core_clk``
     -
     - 360 ps
   * - ``ahb_*``
     - ``ahb_clk``
     - 1.0 ns
     - 1.0 ns
   * - ``core_rst_n``, ``ahb_rst_n``
     - none
     - at most 714.449 ps to every first synchronizer stage
     -

In ``shift`` mode (``scan_en`` = 1, ``scan_mode`` = 1, each clock at 100 MHz
on its own port) every port has 30% of its clock's period as input and output
delay. The 38 scan chains are numbered as the interface manual gives, and
their ports are timed in ``shift`` mode only.

Inside the block every slice port is registered on both sides. A slice's
inputs have an input delay of 300 ps and its outputs an output delay of
300 ps against its own clock pin.

Floorplan
---------

From south to north the die holds the top strip, then ``u_slice0`` to
``u_slice3``, each with a channel under it. The strip is 45 um tall and holds
the AHB slave and register file, the timing generator, the slot maps, the
loop filter with its two SRAMs, and the reset synchronizers. Edge columns
8.016 um wide run along the west and east edges beside the slices and hold
the port registers and buffers of every west and east port.

The slices are hardened in two interlocking rectilinear shapes,
``ttt_slice_lower`` and ``ttt_slice_upper``, because the upright
``fakeram_256x128`` (84 um) is taller than the band that a slice's area
needs. Each shape is a band across the width with a tooth, in which its two
elastic buffers stand, and a notch, into which its partner's tooth comes. A
lower slice and the upper slice above it form a pair that fills a band of two
slice heights and one channel. The lower shape's tooth rises into the upper
shape's notch, and the upper shape's tooth reaches down into the lower
shape's notch, so the channel inside a pair steps around both teeth. The
channel under each pair is straight. The bounding boxes of a pair overlap by
design, while their outlines never do.

.. list-table:: Slices in the base revision's top
   :header-rows: 1

   * - Instance
     - Master
     - Origin (um)
     - Channel under it
   * - ``u_slice0``
     - ``ttt_slice_lower``
     - 8.016, 55.104
     - 10.104 um, straight, above the strip
   * - ``u_slice1``
     - ``ttt_slice_upper``
     - 8.016, 115.392
     - 10.068 um, stepped
   * - ``u_slice2``
     - ``ttt_slice_lower``
     - 8.016, 210.240
     - 10.068 um, straight
   * - ``u_slice3``
     - ``ttt_slice_upper``
     - 8.016, 270.528
     - 10.068 um, stepped

Every slice stands at R0 with its origin on the tracks of every pin layer.
The top's cells stand in the strip, the straight channels and the edge
columns, never inside a slice's outline. The placer blocks a slice's whole
bounding box, so the stepped channels take no cell of the top, and the routes
to an upper slice's south pins reach the stepped channel on M7 over the lower
slice. In the second revision the strip keeps its 45 um, each channel narrows
to about 8 um and each band to 64.26 um.

Outline of the slice shapes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both shapes are 534.222 um wide and 84.78 um tall over their bounding box in
both revisions, since the teeth keep their height. The second revision takes
its height from the bands, so each notch deepens. The coordinates below are
in the shape's own frame.

.. list-table:: Outline of each shape (um)
   :header-rows: 1

   * - Shape, revision
     - Band, y
     - Tooth, x
     - Tooth, y
     - Notch, x
     - Notch, y
     - Core
   * - lower, base
     - 0 to 67.5
     - 163.350 to 214.974
     - 67.5 to 84.78
     - 244.998 to 316.710
     - 50.22 to 67.5
     - 35,314.7 um²
   * - lower, second
     - 0 to 64.26
     - 163.350 to 214.974
     - 64.26 to 84.78
     - 246.996 to 314.712
     - 43.74 to 64.26
     - 33,597.3 um²
   * - upper, base
     - 17.28 to 84.78
     - 255.042 to 306.666
     - 0 to 17.28
     - 153.306 to 225.018
     - 17.28 to 34.56
     - 35,314.7 um²
   * - upper, second
     - 20.52 to 84.78
     - 255.042 to 306.666
     - 0 to 20.52
     - 155.304 to 223.020
     - 20.52 to 41.04
     - 33,597.3 um²

The abstract of a shape is sized to its bounding box and obstructed over its
real outline only, on every layer up to M6, so the top can route through the
channel and its neighbour's tooth inside the box.

Pins
~~~~

The pin order file of each level gives every pin in order along each edge
(see *Hand-off views*). The tables below give where the groups stand.

.. list-table:: Pins of a slice shape
   :header-rows: 1

   * - Pins
     - Edge
     - Layers, pitch
     - Lower shape
     - Upper shape
   * - ``cli_*`` (105)
     - west
     - M4 and M6, 0.128 um on each
     - y 0.972 to 7.644 um
     - y 18.252 to 24.924 um
   * - ``pay_*`` (81)
     - east
     - M4 and M6, 0.128 um on each
     - y 0.972 to 6.108 um
     - y 18.252 to 23.388 um
   * - schedule, request, configuration, status, scan, clock and reset (178)
     - south
     - M5
     - flat south edge, x 227.916 to 295.884 um at 0.384 um, either side of
       the clock pin
     - foot of the tooth, x 267.084 um (the clock pin) to 301.068 um at
       0.192 um

These positions were read from the placed layouts of run r08. In the second
revision the lower shape's pins keep their coordinates. The upper shape's
south pins keep theirs, and its west and east pins move up with its band by
3.264 um, the whole number of 0.192 um steps nearest above the 3.24 um by
which the band's south edge rises, so that the pins of the two layers keep
their order along the edge.

.. list-table:: Pins of the top
   :header-rows: 1

   * - Ports
     - Edge
     - Layers, pitch
     - Position
   * - ``cliN_*``
     - west
     - M4 and M6, 0.128 um on each
     - level with the client pins of ``u_sliceN``
   * - ``fw_*``
     - west
     - M4 and M6, 0.128 um on each
     - in the strip, from 1 um above the core's south edge
   * - ``payN_*``
     - east
     - M4 and M6, 0.128 um on each
     - level with the payload pins of ``u_sliceN``
   * - ``frm_*``, ``dmp_*``
     - east
     - M4 and M6, 0.128 um on each
     - in the strip, from 1 um above the core's south edge
   * - ``core_clk``
     - south
     - M5
     - middle of the edge, x 275.100 um
   * - resets, ``ahb_clk``, ``scan_en``, ``scan_mode``, AHB-Lite inputs
     - south
     - M5, 0.384 um
     - west of ``core_clk``, from x 251.676 um
   * - AHB-Lite outputs, ``ahb_irq``, ``scan_in``, ``scan_out``
     - south
     - M5, 0.384 um
     - east of ``core_clk``, up to x 317.724 um

.. list-table:: Side pins of the top (y, um)
   :header-rows: 1

   * - Slice
     - ``cliN_*``, west
     - ``payN_*``, east
   * - ``u_slice0``
     - 56.076 to 62.748
     - 56.076 to 61.212
   * - ``u_slice1``
     - 133.644 to 140.316
     - 133.644 to 138.780
   * - ``u_slice2``
     - 211.212 to 217.884
     - 211.212 to 216.348
   * - ``u_slice3``
     - 273.708 to 280.380
     - 275.244 to 280.380

In the strip, ``fw_*`` lie at y 1.488 to 3.948 um on the west edge, and
``frm_*`` and ``dmp_*`` at y 1.488 to 4.092 um on the east edge. These
positions were read from the final layout of run r08.

The pins of ``u_slice3`` lie no higher than 10 um above its origin, and the
edge column carries them up to the slice. No west or east pin lies above
0.846 of the base height (300.6 um), so every pin stays below the reserved
northern tenth of the second revision. In the second revision the slices
stand lower, and the edge columns absorb the difference between the fixed
pins of the top and the moved pins of the slices.

Power
-----

A slice routes signals on M1 to M6, and its M6 straps are its supply pins.
The top routes signals on M1 to M7, joins the slices' M6 pins with M7 straps
and carries a mesh on M8 and M9. The static IR drop limit of 3% per rail is
shared as 1.0% inside a slice and 2.0% at the top, since the drops of the two
levels add. Both levels are measured at TT and 0.7 V with the activity of the
bench's ``workload`` run. The top's drop is measured with the chip's bumps
every 43.2 um on the M9 straps of each rail, as its sign-off configuration
states, so the chip's grid must feed the block at that pitch or closer.

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/LEVEL``,
and ``make handoff-rev2`` those of the second revision into
``build/rev2/handoff/LEVEL`` under the same file and cell names. The levels
are ``ttt_slice_lower``, ``ttt_slice_upper`` and ``ttt_mapper``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - the final layout with the kit's cell layouts; at the top, the GDS
       cells of both slice shapes
   * - Netlist
     - ``LEVEL.v``
     - the routed gate-level Verilog without filler cells
   * - Abstract
     - ``LEVEL.lef``
     - the outline's bounding box, the pins, and obstructions over the real
       outline cut into rectangles between the heights of its corners; the
       kit's technology LEF has no overlap layer, so these obstructions carry
       the outline
   * - Timing views
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - a timing model for each corner, each written in a session with that
       corner alone, with the clock port undriven and without the layout
       steps' allowance for crosstalk
   * - Parasitics
     - ``LEVEL.spef``
     - extracted from the final routes; the kit has one set of extraction
       rules, so the file serves every corner
   * - Constraints
     - ``*_common.sdc``, ``*_func.sdc``, ``*_shift.sdc``
     - the level's constraints by mode, the slice's for both shapes; they
       source the sign-off command's SDC helper (``/opt/signoff/sdc.tcl``)
       for the mean clock arrival at the port registers
   * - Pin order
     - ``LEVEL.pins``
     - every edge of the outline counter-clockwise from its south-west
       corner, with its side and extent, and its pins in order (west and
       east edges from south to north, south and north edges from west to
       east), each with its layer and centre in um; supply pins are named
       apart

The views of all three levels were built by these rules from the final
layouts of runs r08 (both shapes) and r09 (the top). The top's netlist and parasitics hold its own cells and
nets and instantiate both shapes, whose views stand in their own folders.
Flat timing reads each slice instance with its shape's netlist and
parasitics.

An edge of a rectilinear shape is each side of its outline, so a slice has
twelve. ``scripts/pin_order`` writes the file from the final DEF and fails
on a pin that lies on no edge or on a layout that it cannot read whole
(``make pin-order-fails``). Comparing the files of both revisions shows each
pin that moved. ``make pin-compare`` compares the top's west, east and south
pins between the final layouts of both revisions and fails on any that moved.

Open items and estimates
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - SRAM timing
     - The SRAMs have typical timing views only. Their cell delays are
       derated by 10%, early and late, at every corner, and every figure that
       depends on them is an estimate. Their inputs need about 50 ps of hold
       at every corner.
   * - SRAM layout
     - The kit ships the SRAMs as abstracts without a layout, so they are
       empty cells in the GDS.
   * - SRAM power
     - The IR drop counts 3 mW for each ``fakeram_256x128`` and 1 mW for
       every smaller SRAM, as estimates.
   * - The top's layout
     - Run r09 routed the top with no router marker. Its whole sign-off
       run passed 23 checks, with macros and IR drop open on their tool
       rows, and was stopped by the kernel for lack of memory before LVS and
       DRC had reported. The slices' outputs are driven by the cells that
       their repairs left, delay cells on most of them, and are signed off
       with 4 fF each. The top therefore routes the upper shapes' status and
       scan outputs, which cross the lower shape on M7, at three times the
       M7 spacing; the worst slew is 0.237 ns against 0.32 ns.
   * - The top's IR drop
     - The project's own solve of r09's layout reads 3.884% on VDD and
       4.353% on VSS against the top's 2.0%, most of it in the M8 and M9
       mesh between the bumps and the slices. A mesh of 2.0 um straps every
       7.2 um read 1.437% and 1.544% and passed sign-off's timing and
       electrical checks; its whole run was stopped for lack of memory as
       well, and it has not been taken. The integration assumes the
       chip's bumps every 43.2 um on each rail, VDD rows at 21.6 um and VSS
       rows at 43.2 um from the block's origin.
   * - Global routes
     - The final global routes end with overflow (73 tracks in the lower
       shape and 59 in the upper one in run r08, 50 at the top in run r09), which the
       detailed routes cleared with no marker left. No check of the
       project's own judges it.
   * - Macro check of the top
     - Sign-off's macro check compares bounding boxes and reports the
       overlap of each pair by design. The item is listed as a fault of the
       tool, and the project's floorplan check compares the real outlines.
   * - Clock balance
     - On sign-off's extraction of r09 the taps with each shape's latency
       stand 25.6 ps apart at SS and 38.1 ps at FF, over the project's
       10 ps, while sign-off's timing checks pass in both modes at every
       corner.
   * - Second revision
     - Every level of the second revision is laid out, proved equivalent to
       the RTL and scan-flushed, its hand-off views are built, and its top's
       west, east and south pins equal the base's. It has not been through
       sign-off.

``signoff/pending`` lists every open sign-off item with its figure.
