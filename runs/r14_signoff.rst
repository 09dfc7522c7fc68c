r14: the pack run's framer cadence and the upper shape's setup repair
=====================================================================

The RTL is that of r13. Two changes followed its whole runs: the bench's
``pack`` run now keeps the same number of JC requests in every window, and
the ECO stage of the upper slice shape repairs setup on its routed wires.
The lower shape's layout is byte for byte that of r13, the upper shape's
differs by 45 resized cells, and the top was laid out again from its
floorplan on the new views. Every stage ran at the Makefile's seven threads.

The pack run's fast channel
---------------------------

In r13 the ``pack`` run dropped two words of slice 1's FC channel on 64
slots in its second mapped multiframe. A trace of the channel's set words
shows the cause in the bench, not in the design. The bench's framer sent
one JC request for each channel of the next page, so the multiframe grew
from 1,025 to 1,034 cycles in the multiframe in which the pages went live:

.. code-block:: text

    set word cycle   W (words)  F (bytes)  next Cm
    10433            449        256        0 (waiting)
    11458            448        256        111
    12492            454        256        113
    13526            457        464        115
    14560            454        464        114

The interface manual lets the number of cycles of a multiframe differ from
that of the one before by at most one cycle, and the specification (*Framer
cadence*) shows that a change of D cycles leaves 2rD more bytes in a buffer:
about 126 bytes for this channel at 7 bytes a cycle. With the first real Cm
taken from the window that offered the fewest words of the run (448 against
an average of about 453), the fill at the set word reached 464 bytes, and the
second half of the multiframe took the buffer to 32 words (fill 549 bytes at
cycle 14,393). The run now sets 14 JC requests for every window from its
start, as the ``slotmap`` run does, and passes on the unchanged RTL. On the
packer of 708ae43 it still stops on the overrun assertion in ``u_slice2`` at
4,469 ns, as in r13.

A rule that counts W where the client words leave the receiver, rather than
as the packer's words reach the buffer, was tried in the reference model and
lowered its worst case (at most 31 of 32 words held, against 32; lowest fill
55 bytes above 1.2 M, against 42). It is not needed for this run and was not
taken into the RTL.

The upper shape's minimum period
--------------------------------

The top's slack check in r13 failed ``min_period/func/SS`` by 3.3 ps, because
the upper shape's slow view gave core_clk a minimum period of 717.72 ps.
That figure is the period less the worst register-to-register slack of the
view's own session, with the clock port undriven and the flow's extraction,
on ``u_gmp``'s accumulator paths from ``s0_first``::

    964.0339 data arrival time
    -20.0000 clock uncertainty
      4.1400 clock reconvergence pessimism
     -3.2742 slack (VIOLATED)

Sign-off read the same path at +3.3 ps: its extraction gives 7.6% less
capacitance in all, and its clock driver adds 6.9 ps of common path. The
flow's own stages add an allowance for crosstalk that reads the shape about
100 ps late, so its repairs never aimed at what the view reads. The ECO
stage now sources a level's ``eco_repair.tcl``. The upper shape's extracts
the routed wires, times them as the views are, repairs setup to a margin of
14 ps and takes the allowance up again. It resized 45 cells and added none.

.. list-table::
   :header-rows: 1

   * - Upper shape
     - r13
     - r14
   * - Slow view minimum period
     - 717.72 ps
     - 700.26 ps
   * - Sign-off setup at SS (``--only slack,electrical``)
     - +3.3 ps
     - +21.0 ps
   * - Sign-off hold, SS and FF
     - +15.2, +6.9 ps
     - +15.2, +6.9 ps
   * - Router markers after the ECO
     - 0
     - 0

The lower shape's ECO, finish and views ran again with the new scripts and
gave the same ``6_final.def`` and views as r13. eqcheck proves the upper
shape's and the top's new netlists EQUIVALENT, ``make scan-flush`` passes on
both (8 and 38 chains), and the route check finds 0 router markers.

The top
-------

The new views made the top's floorplan stage run again, so the top was laid
out anew. The flow reads it at -147.5 ps of setup at SS with its allowance
for crosstalk (r13: -92.9 ps), +9.9 ps of hold at SS and +1.0 ps at FF, and
its final global route at 24 tracks of overflow (r13: 23). Sign-off's slack
and electrical checks alone (``--only slack,electrical``, three jobs) pass::

    figures: period_ns=0.71445 setup_slack_ns=0.022542 hold_slack_ns=0.009184

The top's whole run (``signoff run -j 14 --record``) was started once both
shapes had passed, with the machine to itself, and took 2 hours 31 minutes,
2 hours 27 of them to the end of its DRC windows. Its process grew to 35 GB
while LVS ran. Every check passes but the two whose rows in the pending list
name faults of the tool, tried again here with the same report::

    OPEN  macros       18 of 19 items passed, 4093 s
            fail overlap: 2 overlaps: u_slice0 and u_slice1 at (8.016, 115.392), u_slice2 and u_slice3 at (8.016, 270.528) [open: tool: ...]
    OPEN  ir           0 of 2 items passed, 4423 s
            fail drop/VDD: 3.452 % (at most 2), 24.2 mV at u_slice3 (265.712, 310.05) [open: tool: ...]
            fail drop/VSS: 3.6799 % (at most 2), 25.8 mV at u_slice3 (265.712, 309.666) [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 6232 s
    PASS  drc          3 of 3 items passed, 8792 s
    PASS  levels       2 of 2 items passed, 0 s
    figures: ... power_mw=325.13 period_ns=0.71445 setup_slack_ns=0.022542 hold_slack_ns=0.009184 ...
    SIGNOFF OPEN ttt_mapper (not signed off): 27 passed; open: macros, ir; not applicable: frozen, antenna, rebuilt, faults, record

Coverage at the top is 99.84% of lines and 99.64% of branches, and mutants
catch 29 of 30 over all modules (survivor 4, bit 0 of the constant in
``held > 16`` of ``behind_taken`` in the elastic buffer) and 16 of 20 in
control logic, with survivor 90, ``first_mapped`` inverted, among those
left.

The shapes' whole runs
----------------------

Both ran side by side at five jobs each and took 1 hour 54 minutes (lower)
and 1 hour 52 minutes (upper). They read::

    ttt_slice_lower
    PASS  mutants      2 of 2 items passed, 6806 s
    figures: ... power_mw=71.838 period_ns=0.71445 setup_slack_ns=0.031408 hold_slack_ns=0.006844 ...
    SIGNOFF PASS ttt_slice_lower: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    ttt_slice_upper
    PASS  mutants      2 of 2 items passed, 6708 s
    figures: ... power_mw=71.043 period_ns=0.71445 setup_slack_ns=0.021035 hold_slack_ns=0.006917 ...
    SIGNOFF PASS ttt_slice_upper: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Coverage is 99.75% of lines and 99.46% of branches. The static drop is
0.943% (lower) and 0.926% (upper) on the worst rail. Mutants catch 26 of 30
over all modules in the lower shape and 27 of 30 in the upper one, and 18
of 20 in control logic in both. The survivors have no test yet:

* 2, ``u_gmp.lane_take``: the owner-and-rank condition held at 1;
* 17, ``u_gmp.g_acc[6].excess``: bit 11 of channel 6's accumulator held at
  0 in the sum;
* 26, ``u_elastic.grant_pick``: bit 2 of the lowest-request pick held at 0;
* 28 (lower only), ``u_elastic.written0``: bit 0 of a bank's write count
  inverted in the memory write;
* 103 and 111 (control), ``u_elastic.first_mapped``: its reset value held
  at 0, and the register held at 1.

Not run on r14
--------------

The project's measurements that read the top's sign-off run (flat timing,
clock skew, partition utilization, SLVT share, the top's drop by its own
solve), ``make handoff`` and ``make request-latency``. The second revision
was not laid out on the new base.

Noticed and left as it is
-------------------------

The bench's framer plans one JC request for each channel that owns slots in
the next page, so every run that changes the number of such channels while
clients are mapped changes the length of a multiframe by more than the one
cycle that the interface manual allows. The ``pack``, ``slotmap`` and ``jc``
runs hold the number fixed (``jc`` fills every window to its capacity).
The other runs pass, but they drive the design outside the framer cadence
that the specification's fill figures assume.
