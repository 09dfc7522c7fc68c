r09: the upper shapes' outputs spaced, and two top runs stopped for lack of memory
====================================================================================

The top was laid out again from its synthesized netlist on the slice shapes
of r08, which are unchanged and keep their whole runs of r08. Two layouts
were built, each with the Makefile's seven threads a stage in a folder of its
own: one with a routing rule for the upper shapes' outputs (commit 4b3f776,
the one taken), and one with that rule and a dense M8 and M9 mesh (commit
907f55a). Figures that rest on the SRAMs' typical-only views are estimates.

The slew at the upper shape's scan output
-----------------------------------------

The top's whole run of r08 failed one electrical item at SS in both modes::

    slew/func/SS  2 pins over; worst rebuffer47220/A 0.3523 ns (at most 0.32),
                  u_slice1/scan_out[3] 0.351 ns (at most 0.32)

Both pins lie on one net. The upper shape has its status and scan outputs
on the tooth's foot, 0.192 um apart, and the net runs about 60 um on M7
over ``u_slice0`` to the first place where a top cell may stand, the channel
under ``u_slice0``. The shape drives the port with the delay cell that its
shift hold repair left (HB1xp67). Sign-off's extraction gave the net
14.6 fF, of which 12.7 fF were coupling to the neighbouring wires of the
same bus and 1.9 fF to ground.

The top's route stage now gives the 56 status and scan outputs of each upper
slice (112 nets) a routing rule with three times the M7 spacing, so that
each keeps a free track on either side. The net's load fell to 12.15 fF and
the worst slew of the top to 0.237 ns.

The dense mesh
--------------

The trial mesh of r08's record was laid out with the same routing rule: a
VDD and a VSS strap of 2.0 um in a pair every 7.2 um on M8 and M9, centred
so that a strap of each rail passes 1.5 um from each of its bumps, M5 straps
every 1.08 um over both loop filter SRAMs, and feed points generated again
from its floorplan.

.. list-table::
   :header-rows: 1

   * - Top, SS unless noted
     - r08
     - Spacing rule (r09, taken)
     - Spacing rule and dense mesh
   * - Global route: setup (flow's reading)
     - -117.3 ps
     - -318.5 ps
     - -397.9 ps
   * - Final: setup, FF hold (flow's reading)
     - -56.3 ps, -1.6 ps
     - -54.9 ps, +1.2 ps
     - -76.5 ps, +1.6 ps
   * - Sign-off: setup, hold (r08's whole run; r09 ``--only slack,electrical``)
     - +38.1 ps, +5.9 ps
     - +38.7 ps, +7.1 ps
     - +21.8 ps, +12.3 ps
   * - Sign-off: worst slew at SS (limit 0.32 ns)
     - 0.352 ns
     - 0.237 ns
     - 0.271 ns
   * - Final global route overflow
     - 65 tracks, all on M6
     - 50 tracks, all on M6
     - 78 tracks, all on M6
   * - Supply via cuts on V7 and V8
     - 254,898 and 173,264
     - as r08
     - 909,636 and 2,274,923

The flow's reading at global route takes the spaced nets' parasitics badly,
as the r08 trial had shown (-314.6 ps there, -70.9 ps once routed).

The dense mesh's whole run passed 22 checks, slack, electrical, power and
grid among them, and read sign-off's own drop with each slice's power at one
point at 3.3956% (VDD) and 3.6199% (VSS), against r08's 7.798% and 6.933%.
The kernel then stopped it for lack of memory 104 minutes in, with the
sign-off process at 46.6 GB of the machine's 47 GB, before routing, LVS and
DRC had been judged (r08's run had completed). The mesh's pitch and width
had taken the supply via cuts from 4.6 to 7.3 million, and on the guess that
they had outgrown the memory the layout with r08's mesh was taken instead.
Its run was stopped the same way (below), so the guess does not hold. The
dense mesh closes the top's drop and passes the timing checks, and it is the
layout to run whole next, alone on the machine.

Flat timing's port reference
----------------------------

Flat timing across the hierarchy missed hold at FF in r08 (func -7.1 ps,
shift -10.4 ps), at the top's port registers ``u_dmp_port.data[*]`` from the
``dmp_*`` inputs, where the top's own run read +5.9 ps. The top's
constraints count every port delay from the register nearest the mean clock
arrival. The top's own run finds it among the top's registers, since each
slice is a block there, while the flat run also saw every slice register and
took another reference. The flat run now reads the top's constraints from a
run-time copy whose port reference is found among the top's own registers.
On r08's sign-off outputs it then read hold +5.9 ps in func and +1.9 ps in
shift at FF, and setup +176.0 and +575.0 ps.

The top's whole run
-------------------

The taken layout's whole run (``signoff run signoff/ttt_mapper.toml -j 8
--record``) passed 23 checks and left two open on their tool rows before the
kernel stopped it, 99 minutes in, while its DRC windows ran::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    OPEN  macros       18 of 19 items passed
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 7.7976 % (at most 2), 54.6 mV at u_slice3 (265.712, 310.05) [open: tool: ...]

    Out of memory: Killed process 23402 (python3) ... anon-rss:46608296kB

The project's flat timing ran beside it and was stopped first. The dense
mesh's run had ended the same way, so the sign-off process itself outgrew
the machine in both. r08's run of the same floorplan and mesh completed at
the same thread count, with its DRC windows started about an hour later,
after LVS. LVS and DRC therefore have no verdict on r09's layout, and the
top has none; both are listed in the pending list. Nothing was written to
``runs/signoff.csv``, whose top rows stay r08's.

A run of LVS and DRC alone on the same layout (``signoff run --only
lvs,drc -j 8``, in its own folder, with nothing else beside it once the
hand-off views were built) began its DRC windows 56 minutes in, before LVS,
with the sign-off process at 8.7 GB. 25 minutes later 49 of the 404 windows
were judged and the process stood at 20 to 24 GB. The kernel stopped this
run too, 92 minutes in, with 88 windows judged and the process at 46.6 GB,
so sign-off's DRC stage alone outgrows the machine on this layout, and LVS,
which it had not reached, has no verdict either. The first window's report holds 921 items, most of
them of the deck's auxiliary via rules (``V7.M8.AUX.2`` 357 times).

The project's measurements
--------------------------

The measurements ran on the stopped run's layout, extraction and instance
powers.

.. list-table::
   :header-rows: 1

   * - Measurement
     - r08
     - r09
   * - Flat timing, func: setup SS, FF; hold SS, FF
     - +40.0, +190.6; +22.8, -7.1 ps
     - +38.7, +174.5; +23.7, +5.8 ps
   * - Flat timing, shift: setup SS, FF; hold SS, FF
     - +446.0, +575.0; +17.0, -10.4 ps
     - +446.1, +575.0; +20.3, +2.7 ps
   * - Tap delay plus shape latency, SS (u_slice0 to u_slice3)
     - 614.9 to 627.0 ps, 12.1 apart
     - 616.0, 617.4, 634.3, 641.6 ps, 25.6 apart
   * - The same at FF
     - 372.2 to 403.9 ps, 31.7 apart
     - 372.6, 381.3, 397.1, 410.7 ps, 38.1 apart
   * - Port registers, spread and offset, SS; FF
     - 9.9, 10.5; 6.6, 11.6 ps
     - 12.4, 9.6; 4.2, 7.4 ps
   * - The top's own drop, VDD and VSS
     - 3.885%, 4.354%
     - 3.884%, 4.353% (dense mesh 1.437%, 1.544%)
   * - SLVT share of the top's own cells, of the whole block
     - 14.89%, 17.08%
     - 14.89%, 17.08%
   * - Hold cells at the top
     - 14,334
     - 14,389

r08's flat hold figures were read with the old port reference. The taps
drifted apart: the ECO stage's extraction read the northern pair 11 to
14 ps early and trimmed ``u_slice2`` with two cells and ``u_slice3`` with
one, while sign-off's extraction reads that pair 17 to 24 ps late after the
trims. The two extractions disagree on the trunk's north end by about 30 ps,
and a trim on sign-off's own parasitics was not tried. Delay cells scale
between the corners as the shapes' own trees do and the trunk's wire does
not, so by r08's figures the best trim by cells alone would leave about
15 ps at each corner. The partition check (``make check-partitions``:
outlines, channels and each partition's utilization) passed on the layout.
eqcheck proves the top's final netlist equivalent to the RTL, and ``make
scan-flush-ttt_mapper`` flushes all 38 chains through both shapes. The flat timing check still fails, as it must, on slices
whose wires carry a hundred times their capacitance
(``make flat-timing-fails``), and the hand-off views of the top and of the
second revision's top were built again (``make handoff handoff-rev2``).

The second revision
-------------------

The second revision's top starts from the base's final database, so it was
laid out again on the taken scripts (``make flow-rev2-ttt_mapper``) on the
shapes of r08's second revision. The flow read setup -112.0 ps at SS
(r08's second revision: -85.2 ps) and hold -1.9 ps at FF (+2.1 ps), with
0 router markers and 542 tracks of final global route overflow (635). Its
west, east and south pins match the base's (``make pin-compare``,
0 differences), eqcheck proves its netlist equivalent to the RTL, and its
38 chains flush (``make scan-flush-rev2-ttt_mapper``). It has not been
through sign-off.
