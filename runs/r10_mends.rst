r10: the mends of the client start, the staging refill and the short core reset, laid out at every level
========================================================================================================

Three faults of the frozen RTL lost or misreported client data at inputs
that the interface manual allows. Their mends change rules of the
specification, so every level was synthesized and laid out again from the
mended RTL, with the scripts of r09 and the top's dense mesh, each stage at
the Makefile's seven threads. A fourth fault, in the packer's service order,
is not mended in this run (see the last section). Figures that rest on the
SRAMs' typical-only views are estimates.

The faults and their mends
--------------------------

**Client start.** At MF_LENGTH 1,024 an SDI client on 40 slots that started
at framer word 353 at 90% of its slots announced Cm 0, 73, 114, 116: the
first real Cm came from the bytes offered since the set word, which held
only the part of the window after the start, and the buffer dropped 54
stretches of whole words. A channel that starts (its Cm is 0, it held less
than one word at the set word before, and its window before was empty) is
now held at Cm 0 for one more multiframe, so that its first real Cm comes
from a window that its client filled from the start. The same client is now
carried whole, with no overflow flag (the ``starts`` run).

The rule was first written without the condition on the buffer's content.
A reading of the rule by cases then showed an SDI client at 10% of one slot,
which sends a burst every fifth window, taken as starting at every burst and
held at Cm 0 for good (33 bus words sent, no byte mapped). With the
condition the client maps (Cm 0x20, 0x30, 0x38, ... once in five
multiframes). The commit that added the condition also said that clients at
30% and 45% of one slot carried their bytes whole; a longer run shows that
they do not (last section).

**Staging refill.** At MF_LENGTH 1,024 a channel on 71 slots at 83% ran dry
in its first data multiframe with 22 of its words in the buffer: two one-slot
channels at Cm 0 trimmed, which moved their byte positions past the refill's
read pointer, and the refill, which ranked requests by words read ahead,
served them first. The refill now ranks a request by how many cycles its
staged bytes last, serves channels at Cm 0 last, and moves a read pointer
that the byte position has passed to the position's word.

**Short core reset.** The AHB side saw the raw core_rst_n through a
two-stage synchronizer, so it missed a pulse shorter than an ahb_clk period,
and after a pulse of a few core cycles it took the core's cleared event
toggles as events (IRQ_STATUS read 0xFE) and the reset core took a COMMIT
that was still requested as a new one. The core now reports each of its
resets through a flag that the AHB side acknowledges, and takes no request
and sends no event until the acknowledge has risen and fallen.

Each fault has a case in the bench that fails on the RTL from before its
mend: the ``starts`` run (client start, the slow client and the refill) and
the ``resets`` run (the short pulses). The bench stays at eleven runs.

Synthesis and layout
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells (r09)
     - Flow's final reading: setup, hold at FF
     - Final global route overflow (r08, r09)
     - Router markers
   * - ttt_slice_lower
     - 68,877 (66,269)
     - -131.0 ps, +3.1 ps
     - 68 tracks (73)
     - 0
   * - ttt_slice_upper
     - 68,877 (66,269)
     - -97.3 ps, +0.7 ps
     - 200 tracks (59)
     - 0
   * - ttt_mapper
     - 43,465 (42,154)
     - -119.3 ps, -2.8 ps
     - 20 tracks (50)
     - 0

The refill's margin classes added about 2,400 cells to each slice. The
flow's readings keep a crosstalk allowance that sign-off's do not: on r08
the slices read -5.3 and -71.9 ps in the flow against +86.8 and +40.0 ps at
sign-off.

Sign-off of the slice shapes
----------------------------

Both shapes had whole runs with ``--record``, at four jobs each, side by
side (``runs/signoff.csv`` takes their figures)::

    SIGNOFF PASS ttt_slice_lower: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    FAIL  mutants      1 of 2 items passed, 4468 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 23 (all): rtl/slice/ttt_ebuf.v:467: bit 4 of a constant inverted in
                  '(class_active & ((7'd1 << k) - 7'd1)) == 7'd0', in the logic of u_elastic.class_first
    SIGNOFF FAIL ttt_slice_upper (not signed off): 26 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - lower r08
     - lower r10
     - upper r08
     - upper r10
   * - Setup at SS, hold (worst corner)
     - +86.8, +9.8 ps
     - +10.5, +9.3 ps
     - +40.0, +9.3 ps
     - +37.7, +10.0 ps
   * - Static drop, VDD and VSS
     - 0.898%, 0.941%
     - 0.900%, 0.943%
     - 0.876%, 0.925%
     - 0.877%, 0.925%
   * - Power at TT, workload
     - 68.76 mW
     - 71.47 mW
     - 69.93 mW
     - 70.70 mW
   * - Mutants caught, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 16 of 20
     - 25 of 30, 17 of 20
   * - DRC beyond stock rules, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass

Coverage reads 98.83% of lines and 97.94% of branches in both. The mutants
are drawn alike in both shapes, but the bench reaches each shape through the
slices that use it: survivor 23, in the refill's class selection, is caught
through slices 0 and 2 and not through 1 and 3. It has no test yet, and the
upper shape's row stands in ``signoff/pending``. The bench's runs took 51 s
in all on the loaded machine, against the 40 s that sign-off asks for.

The top had no whole run on r10. A run of ``--only slack,electrical`` was
first stopped by the kernel (the timer exited with -9) while both shapes'
whole runs ran beside it; run again alone it reads::

    PASS  electrical   13 of 13 items passed, 482 s
    FAIL  slack        41 of 42 items passed, 483 s
            fail setup/func/SS: -0.009447 ns (at least 0), dmp_client[3] to u_dmp_port.data[27]$_DFF_P_/D;
                 21 of 26981 endpoints miss, by 0.1346 ns in all
    figures: setup_slack_ns=-0.009447 hold_slack_ns=0.008184

The failing paths run from the demapper's client inputs through a port
buffer and one gate into ``u_dmp_port``, and carry up to three hold cells
(HB4xp67, HB1xp67, HB4xp67, 0.18 ns in all on ``data[27]``), which the tree
and ECO stages added for the FF corner. In r09 the top read +38.7 ps. No
ECO was tried in this session. The top's
netlist is proved equivalent to its RTL by eqcheck, in both revisions, as are both shapes'.

Memory of the top's sign-off
----------------------------

Both whole runs of the top in r09 were stopped by the kernel at 46.6 GB.
Two runs of one check each, on this machine, showed where the memory goes:

* DRC alone (``--only drc``, on the dense-mesh layout of the r09 netlist):
  the sign-off process held 8.6 GB, flat over the first 42 of its 404
  windows, and was stopped there by hand to free the machine.
* LVS alone (``--only lvs``, on a layout of the mended top netlist before
  the start rule's last change): the process grew to at least 36 GB and
  passed every item in 42 minutes (0 of 74,596 nets open, 0 shorts, 0 of
  999 ports without their label; the slices were traced to their pins). A
  first attempt on the same kind of layout was stopped by the kernel at
  36.9 GB while two slices' slack checks ran beside it.

So LVS alone needs about 37 GB, and a whole run that runs it beside the DRC
windows and other checks outgrows 47 GB. Supply via arrays at two to four
times the minimum cut pitch (2.2 million cuts against 7.4 million) did not
lower LVS's peak noticeably and were not kept. The top's whole run was not
made in this session.

Not mended, not run
-------------------

* The packer's service order: a fast channel can overwrite a superblock
  that is still waiting in the transcode buffer (72 slots at 90% beside
  eight one-slot channels, or a 56-slot client that stops inside a
  superblock). Its mend was not ready for this layout.
* An SDI client at 30% to 45% of one slot at MF_LENGTH 1,024 loses bytes in
  the multiframe after each fall of its Cm to 0 through T < 0, because the
  trim then acts on it as on a channel that maps nothing (3 payload
  mismatches at 40%, ``make slow-client``, listed as ``slow_client_40``).
* The top's whole sign-off run, and the second revision's sign-off at every
  level.
* The judge of ``make request-latency`` pairs answers with the wrong
  requests around the ``resets`` run's sub-cycle reset pulses; the latency
  that it measures is 10 cycles (listed as ``request_latency``).
