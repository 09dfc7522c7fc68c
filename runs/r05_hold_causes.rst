r05: the slice's hold cells by cause
====================================

Hold repair at FF raised the routed slice of the first full pass (r05) from
56.9% to 61.7% utilization, and r05 put that down to 20,400 hold buffers. The
same layout stood in the slice's sign-off run of r06. This record splits those
cells by the endpoints they serve, to show which of the plan's causes drove
them.

What was counted
----------------

``scripts/hold_causes.tcl`` read the routed database
(``build/flow/ttt_slice/6_final.odb``), the parasitics that the finish stage
extracted from it (``6_final.spef``), the functional constraints and the kit's
Liberty at SS, and ran again at FF with the same inputs::

   HOLD_LEVEL=ttt_slice HOLD_DATABASE=build/flow/ttt_slice/6_final.odb \
   HOLD_PARASITICS=build/flow/ttt_slice/6_final.spef HOLD_CORNER=SS THREADS=4 \
   $PNR -no_splash -exit scripts/hold_causes.tcl > build/checks/hold_causes/ttt_slice_SS.log

``PNR`` is the layout flow's place-and-route tool (see tools/). Each run took
11 to 14 seconds and 0.9 GB.

The hold repair names each cell it inserts ``hold<N>``. The layout holds
24,106 of them (24,019 delay cells HB1xp67 to HB4xp67 and 87 buffers), which
take 1,628.8 um², 5.3% of the core. Their names, compared between the placed,
tree and final DEFs, date them: 8 came from placement, 20,208 from the tree
stage and 3,890 from the route stage's repair on extracted wires. A further
540 HB delay cells carry the names of other repairs (529 ``rebuffer``, 8
``max_length``, 3 ``load_slew``), and 73 of them drive scan enable pins. They
are not counted.

A chain is a hold cell that no hold cell drives, with the hold cells behind it
(19,212 chains). Its endpoints are the register pins, SRAM pins and output
ports beyond it, through logic where it stands ahead of logic, and its
startpoints are the input ports, registers and SRAM outputs ahead of it. A
chain serves an SRAM input where an endpoint is a pin of ``fakeram_256x128``
or ``fakeregfile_128x64``, a port where an input port lies ahead of it or an
output port beyond it, a scan link where it ends on a scan input SI fed from a
flop, and a functional path otherwise. A chain of several causes is counted
once, under the first of SRAM, port, scan and functional. 80 chains are such
(78 scan and functional, one port and functional, one SRAM and scan). The
endpoint column counts each pin under every cause through which a chain
reaches it.

.. list-table::
   :header-rows: 1

   * - Cause
     - Hold cells
     - Area (um²)
     - Endpoints served
     - of them driven by a hold cell
   * - Functional register paths
     - 4,034
     - 271.0
     - 14,049
     - 3,986
   * - Scan shift links
     - 17,774
     - 1,165.3
     - 14,516
     - 14,515
   * - SRAM inputs
     - 1,528
     - 125.5
     - 436
     - 423
   * - Ports
     - 770
     - 67.0
     - 345
     - 334
   * - Total
     - 24,106
     - 1,628.8
     - --
     - --

Where the hold cells come from
------------------------------

Scan links took three quarters of the cells. 14,516 of the 22,512 links from
one scan flop to the next carry hold cells, 1.2 a link, and 14,370 of those
join flops under two different leaf clock cells. Of all links that cross
leaves 93% were repaired, and of those within one leaf 2%. The chains were
stitched by location after global placement, before the tree was built, so
neighbours in a chain fall under different leaves. The tree is balanced, and
launch and capture arrive within 13.3 ps of each other (0.0 ps on average at
SS). Below their common clock cell, though, each side of a link has 122 ps of
tree on average, and the early and late arrivals on that part leave 20.6 ps of
hold skew after the shared part is credited back. From the SS log::

   with hold cells, one leaf             146  spread    0.1 mean   -0.7 to    0.7  hold skew    0.4 mean    0.8 p90  unshared    1.2
   with hold cells, two leaves         14370  spread    0.0 mean  -13.0 to   13.3  hold skew   20.6 mean   28.9 p90  unshared  122.3
   without hold cells, one leaf         6919  spread   -0.0 mean   -1.5 to    2.3  hold skew    0.3 mean    0.7 p90  unshared    1.1
   without hold cells, two leaves       1077  spread   -0.3 mean   -9.5 to    9.0  hold skew    6.5 mean    8.2 p90  unshared   37.1

At FF the repaired links that cross leaves have 73.5 ps unshared and 11.3 ps
of skew, on a path from QN to SI with no logic in it.

The functional chains follow the same pattern. On the worst hold path through
each, 3,737 of 3,846 join registers under two leaves, with 185 ps of unshared
tree and 29.2 ps of hold skew at SS (16.6 ps at FF). Both causes are OCV on
the unshared part of a tree of 9 to 13 levels.

The SRAMs take 1,528 cells on 436 inputs, 3.5 an input: every input of both
elastic buffers and 80 of each transcode buffer's 144. Their clock pins arrive
2.4 to 8.7 ps before the mean of the registers that drive them (291.2 against
299.9 ps at ``u_ebuf1``, SS), so the tree does not cause these cells. The
50 ps of hold that the SRAM's view asks (read on the worst path at each clock
pin) does. These figures rest on the SRAMs' typical-only view and are
estimates.

The ports take 770 cells. In each of the 237 chains behind an input port the
worst hold path starts at the port, whose minimum input delay is 0 at the mean
clock arrival. ``cli_data`` takes 236 cells, ``sch_owner`` 120 and the
``pay_data`` outputs 117.

Checks and what was not checked
-------------------------------

The same script in openroad on the sign-off run's DEF and SS parasitics
(``build/signoff/ttt_slice/layout/final.def``, ``parasitics/SS.spef``) gave
the same table, 20.6 ps of hold skew on the repaired links that cross leaves,
28.6 ps on the functional chains, and SRAM clocks 2.1 to 6.3 ps before their
registers. It took 24 minutes, most of them in the search for each chain's
worst path.

The script fails on a bad input. On the global placement database
(``3_global.odb``), which holds no hold cells, it stopped with "holds no hold
cells" and exit code 1, and given a parasitics file that does not exist it
stopped with "no file" and exit code 1. It also fails where a chain reaches no
endpoint, and none did.

The split is structural and read from the final layout. The repair was not
replayed, so it is not known for which corner, mode or margin each cell was
put in, nor what hold slack the paths would have without it. An endpoint
beyond logic counts as served even where its own path would have met hold.
Shift-mode slacks and the top level were not examined. Two figures were not
traced: the stage logs report 20,544 hold buffers inserted at the tree stage
and 1,947 at the route stage, against 20,208 and 3,890 names in the layout,
and at FF the worst hold slack at the repaired SRAM inputs is +15.6 to
+31.8 ps, well above the 3 and 4 ps margins that the repairs were given.
