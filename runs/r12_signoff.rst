r12: equivalence at every level, the second revision placed from the base, the top's whole run
================================================================================================

The RTL and the base's layouts are those of r11. This run changes the
equivalence jobs of the slice shapes, lays the second revision out again
with its placement started from the base's, and makes the sign-off runs that
r11 left: the top's whole run on r11's layout and the second revision's. The
layout stages ran at the Makefile's seven threads a stage.

Equivalence of the slice shapes
-------------------------------

CI's run of r11's commit failed (exit 2 after 5,791 s) on one step,
``eqcheck-ttt_slice_lower``, whose search ended INCONCLUSIVE, as it had
twice in r11. The same job on the synthesized netlist, with no layout in
between, ended INCONCLUSIVE too (in about four minutes), and named the
packer's ``spare_far`` and ``back`` as the suspects. The reference writer's
findings list two reads past the end of a vector, which the reference writes
as x::

    warning rtl/slice/ttt_pack.v:111: this read of far can pass the end of [23:0]: simulation gives x there, the netlist any value, ...
    warning rtl/slice/ttt_slice_control.v:51: this read of format can pass the end of [11:0]: ...

``far`` has 24 entries under a 5-bit key. Under ``golden_x: free`` the
netlist has to agree with every value of that x; with ``golden_x:
dont_care``, as the reference writer's own help asks where its findings name
x, an x may take any value, so a pass claims equality wherever the RTL gives
a value. With it:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
   * - ``ttt_slice_lower``, synthesized
     - EQUIVALENT (20 s)
   * - ``ttt_slice_lower``, r11 routed
     - EQUIVALENT
   * - ``ttt_slice_upper``, r11 routed
     - EQUIVALENT
   * - ``ttt_mapper``, r11 routed (its job unchanged, ``golden_x: free``)
     - EQUIVALENT
   * - second revision of both shapes and the top, r12 routed
     - EQUIVALENT

Each pass line names the claim: ``golden_x: dont_care (an x in the golden
may be any value)``. The make recipe now fails on not equivalent, a refused
input or a log without a verdict, and lets an undecided search (exit 2)
stand only as a listed miss under the level's ``_eqcheck`` key in the pending
list. It was seen on stand-in checkers: exit 0 passes, exit 1 and 3 fail, a
log without a verdict fails, exit 2 fails without a pending row and passes
with one, and exit 0 with a pending row fails because the row must go.

Second revision: placement from the base
----------------------------------------

r11's second revision drew each shape's placement anew. On the upper shape
that put the GMP's divider (``u_gmp.quotient``) at x = 466 um, 220 um east of
the channel select (``u_gmp.divide_chan``) and the totals (``u_gmp.total``)
at x = 245 to 257 um, so that the select's path ran 442 um out and back
(30 levels, -492.6 ps before placement repair). The repair judged the target
out of reach, took fewer steps (RSZ-9960) and left -138.6 ps; the flow's final
report read -207.0 ps. The base's layout has the divider at x = 411 um.

Both outlines have the same corners, in the same order, at other heights.
``flow/rev2/place.tcl`` now starts each cell at its place in the base's
final layout, mapped piecewise linearly between the corners' x and y
coordinates (73,058 cells of the lower shape and 72,745 of the upper), and incremental global
placement goes on from there.

.. list-table::
   :header-rows: 1

   * - Flow reading (SS setup, FF hold)
     - lower r11
     - lower r12
     - upper r11
     - upper r12
     - top r11
     - top r12
   * - placement, before repair
     - -105.3
     - -100.7
     - -492.6
     - -167.5
     - --
     - --
   * - placement
     - +18.6
     - +17.9
     - -138.6
     - -7.1
     - --
     - --
   * - final, setup
     - -84.4
     - -21.3
     - -207.0
     - -110.8
     - -84.0
     - -60.1
   * - final, hold at FF
     - +1.6
     - -12.9
     - +1.4
     - +3.2
     - -8.5
     - +1.5

The flow's timing reads more pessimistic than sign-off's. Sign-off's slack
and electrical checks (``--only slack,electrical``, three jobs) on the new
layouts:

.. code-block:: text

    ttt_slice_lower_rev2: PASS  electrical   13 of 13 items passed
                          PASS  slack        36 of 36 items passed
                          figures: period_ns=0.71445 setup_slack_ns=0.070657 hold_slack_ns=0.008754
    ttt_slice_upper_rev2: PASS  electrical   13 of 13 items passed
                          PASS  slack        36 of 36 items passed
                          figures: period_ns=0.71445 setup_slack_ns=0.005792 hold_slack_ns=0.008991

The lower shape's -12.9 ps of hold at FF in the flow's report reads +8.8 ps
at sign-off. The upper shape's setup, +5.8 ps, is the thinnest margin of any
shape so far.

The project's checks on the second revision: ``make compare-pins`` with both
tops' final DEFs reads 0 differences (173 south, 459 west, 365 east pins);
``make scan-flush-rev2-*`` passes every chain (8 in each shape, 38 at the
top); the floorplan check reads 0 misses on both shapes' final layouts, at
54.81% (lower) and 54.53% (upper) of their cores against the revision's 58%.
The check of the revision's top had judged its shapes against the base's 54%
and read four misses; it now takes the revision's limits, and the new
``make check-partitions-rev2`` runs it, with a broken twin (the lower shape
with 12,000 cells added) that fails at 70.43%.

The base's measurements
-----------------------

On r11's layouts, ``make slvt-share`` reads 22.77% SLVT in the top's own
cells, 22.92% in the lower shape, 18.13% in the upper shape and 20.93% over
the whole chip, against 32%; ``make check-partitions`` reads the routed
shapes at 52.30% (lower) and 52.12% (upper) of their cores, inside the
check's final range of 45.5 to 54% and below the specification's 54% (the
pending row ``partition_utilization_routed``).

The top's whole sign-off run
----------------------------

The top's whole run on r11's layout (``signoff run -j 8 --record``, started
with both shapes' r11 reports in place) took 4 hours 30 minutes, 4 hours 27
of them for its DRC windows (404 of 2,016). Every check's own items pass
but the two open rows of the tools and one bookkeeping item in each of DRC
and LVS::

    FAIL  lvs          7 of 8 items passed, 7158 s
            fail pending/*: nothing fails under the pending row ttt_mapper:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 16006 s
            fail pending/*: nothing fails under the pending row ttt_mapper:drc: remove the row
    OPEN  macros       18 of 19 items passed, 2489 s
            fail overlap: 2 overlaps: u_slice0 and u_slice1 at (8.016, 115.392), u_slice2 and u_slice3 at (8.016, 270.528) [open: tool: ...]
    OPEN  ir           0 of 2 items passed, 5602 s
            fail drop/VDD: 3.4153 % (at most 2), 23.9 mV at u_slice3 (265.712, 310.05) [open: tool: ...]
            fail drop/VSS: 3.6407 % (at most 2), 25.5 mV at u_slice3 (265.712, 309.666) [open: tool: ...]
    PASS  slack        42 of 42 items passed, 2519 s
    PASS  mutants      2 of 2 items passed, 5361 s
    figures: ... power_mw=324.04 period_ns=0.71445 setup_slack_ns=0.011292 hold_slack_ns=0.011394 ...
    SIGNOFF FAIL ttt_mapper (not signed off): 25 passed; failed: drc, lvs; open: macros, ir; not applicable: frozen, antenna, rebuilt, faults, record

The pending list held rows for the top's DRC and LVS, which said that r11's
layout had not been judged. They were taken out ten minutes into the run,
but sign-off reads the list when a run starts, so each check reported its
row as stale and failed on it. Their own items all pass: in LVS 0 shorts,
0 of 77,829 nets open, every port labelled, 0 wells without a tap, and the
GDS equal to the database; in DRC 258 rules on 404 windows with no judged
marker (359,930 markers in 17 rules that stock blocks break too, which
sign-off does not judge). The rows are gone, and a repeat of the whole run,
which would read SIGNOFF OPEN on the two tool rows alone if nothing else
changed, was not made. Mutants catch 29 of 30 over all modules and 16 of 20
in control logic; power is 324.0 mW at TT with the workload's activity; the
slices' bounding-box overlap and the drop with each slice's power at one
point remain the tool's faults, tried again in this run with the same
report. Its figures are in ``runs/signoff.csv``, written by the run.

The project's measurements on the same layout and its sign-off extraction:
``make flat-timing`` meets both modes at both corners with every slice on
its own netlist and parasitics (func: setup +11.3 ps and hold +25.0 ps at SS,
+157.5 and +9.6 ps at FF; shift: +363.4 and +25.0 ps at SS, +524.7 and
+8.1 ps at FF); ``make clock-skew`` finds every shape's and the top's port
registers inside 35.7 ps (the top's core_clk ports 25.4 ps at SS, 8.2 ps at
FF), and the taps' sum of tap delay and shape latency spread over 10.0 ps
at SS (730.0, 724.9, 735.0, 730.3 ps; at the limit, judged a miss) and
23.7 ps at FF (429.4 to 453.1 ps), against 25.6 and 38.1 ps in r09.
``make ir-top``, the project's solve with each slice's power (from its own
r11 run) drawn along its M6 pins, reads 1.181% on VDD and 1.519% on VSS
(worst at the loop filter SRAM ``u_lpf_state0``, 8.3 and 10.6 mV) against
2.0%: the dense mesh of r10, measured here for the first time, meets the
top's share, and the pending rows ``ttt_mapper_ir_VDD`` and
``ttt_mapper_ir_VSS`` (3.884% and 4.353% on r09's mesh) go. Sign-off's own IR
check still draws each slice's power at one point (3.415% and 3.641%), the
tool row ``ttt_mapper:ir``.

Memory and the order of the runs
--------------------------------

The top's whole run started alone with ``-j 8`` beside two equivalence
jobs. Its own process grew to 25 GB, beside the checks that it runs. With
the second revision's two whole runs beside it (four jobs each) the
machine's 47 GB were full and 24 GB of swap in use, so both revision runs
were stopped after 63 minutes, before the top's LVS, and started again from
the beginning: the lower shape's at six jobs beside the top's DRC, the upper
shape's at four jobs 26 minutes later. The swap (two files of 32 and 16 GB)
is the machine's, not the project's.

The second revision's typical-corner views were then built with
``FLOW_THREADS=2``. The revision's placement and tree stages carry the thread
count in their stamps, so that build laid the lower shape out again at two
threads, and the upper shape's placement and tree, before it was stopped in
the upper shape's route; the upper shape's final layout, which its sign-off
run reads, was not touched. The lower shape was then built again at the
Makefile's seven threads. The rebuilt lower shape's final DEF has the SHA-256
(353c8025...) that the shape's sign-off report gives for the DEF it judged,
so the seven-thread build repeats exactly; its GDS was streamed again and
its bytes differ from the judged one's, which was not looked into further.

Second revision sign-off
------------------------

The lower shape's whole run (``-j 6 --record``, 1 hour 52 minutes) passes
every check::

    PASS  mutants      2 of 2 items passed, 6511 s
    PASS  drc          3 of 3 items passed, 5916 s
    SIGNOFF PASS ttt_slice_lower_rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=70.501 period_ns=0.71445 setup_slack_ns=0.070657 hold_slack_ns=0.008754 ... shape_utilisation_pct=54.807

Mutants catch 26 of 30 over all modules and 18 of 20 in control logic (the
survivors 2, 17, 26 and 28 of the base's runs), lines and branches are
covered at 99.34% and 98.72%, and the static drop is 0.889% (VDD) and
0.939% (VSS) against 1.0%.

The upper shape's whole run (``-j 4 --record``, 2 hours 24 minutes) passes
every check too::

    PASS  drc          3 of 3 items passed, 8134 s
    SIGNOFF PASS ttt_slice_upper_rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=69.982 period_ns=0.71445 setup_slack_ns=0.005792 hold_slack_ns=0.008991 ... shape_utilisation_pct=54.526

Mutants catch 27 of 30 and 18 of 20, and the static drop is 0.881% (VDD)
and 0.929% (VSS).

The revision's top has no sign-off run: it needs the machine to itself for
about four and a half hours, after both shapes' runs.

Open after r12
--------------

- The top's whole run is to be repeated with the corrected pending list; on
  this layout it would read SIGNOFF OPEN on the two tool rows alone.
- The revision's top has no sign-off run; its flow reads -60.1 ps of setup,
  and the base's top read +11.3 ps at sign-off from -98.7 ps in its flow.
- The slice shapes' equivalence claims equality wherever the RTL gives a
  value: the packer's read of ``far`` under a 5-bit key past its 24 entries
  is free in the language, and a vector of 32 entries, or a guard, would
  make the RTL define it; that is an RTL change, and was not made.
- The upper revision shape meets setup by 5.8 ps, against 31.4 ps for the
  base's upper shape.
- The pending list's other rows stand: the packer's three-channel
  interleave, the latency judge on the resets run, global route overflow,
  the routed partition utilization below 54%, the taps' clock spread, and
  the tool's two rows.

