r11: the packer's service order, the trim and the fill loop mended, laid out at every level
==========================================================================================

Three more faults lost client data at inputs that the interface manual
allows. Their mends change rules of the specification, so every level was
synthesized and laid out again from the mended RTL with the scripts of this
commit, each stage at the Makefile's seven threads, and the second
revision was laid out again from the new base. The same change adds a
scripted step to the top's ECO stage, streams the GDS without repeated via
shapes, lowers the upper shape's M6 route adjustment and mends the slice's
scan reorder. Figures that rest on the SRAMs' typical-only views are
estimates.

The faults and their mends
--------------------------

**Packer.** A fast channel could overwrite a superblock that was still
waiting in the transcode buffer: the packer served superblocks by a deadline
of completion time plus fill time, and a loaded superblock was never given
back. It now takes the oldest waiting superblock of the channel that is
nearest to it (the blocks that the channel writes before it reaches that
half again, counting the words still on their way from the bus port), and a
superblock within one block of its channel takes back a holding register
whose superblock the shifter has not started. The new ``pack`` run (slices 0
and 1 with a 72-slot channel at 90% beside eight one-slot FC channels, slices
2 and 3 with a client that stops inside a superblock) stops on the RTL from
before the mend at 10,068 ns on the overrun assertion in ``ttt_pack.v`` and
passes after it. Only that assertion catches the old fault: the payload
checker finds no wrong byte with assertions off. The bound holds for a
channel alone and for channels that the bus does not interleave word by
word. Three channels whose words the bus interleaves one by one can still
bring three superblocks within reach in the same few cycles, which two
holding registers cannot take; a cycle model of the packer (outside the
repository) found this in 2 to 6 of 3,000 random mixes of each kind, and it
stays open (``pack_interleaved_channels`` in the pending list).

**Trim.** The trim acted on every channel at Cm 0, also on a slow client
whose Cm fell to 0 for one multiframe after a window without a completed
superblock, and the words it dropped were bytes that the next multiframe
would have mapped. Only a channel that waits for its first Cm is now
trimmed: from a core reset, a multiframe without slots, a start, or a set
word at which it holds less than one word and gets Cm 0, until a multiframe
maps it. The ``starts`` run carries SDI clients at 33% and 40% of one slot:
7 payload mismatches on the RTL from before the mend, none after it. This
replaces ``make slow-client`` and its pending row.

**Fill loop.** T = W + floor((F - 256)/2) - floor(M/8) lost the part that
the division by M truncated and took F only halved, so the fill settled
anywhere in a band of about 2M bytes, and a channel on all 80 slots at 80%
reached 448 to 464 bytes at its set words. T now adds the ΣCnD of the set in
use and takes a quarter of F - 256 and 5M/16 off, so that the fill settles
near 256 + 5M/4 bytes (356 bytes on 80 slots). The reference model's new fill
check (``make model-check``) follows one channel cycle by cycle over every
slot count: with the old rule it drops words in 30 of 24,000 runs at
MF_LENGTH 1,024 and trims channels that map in 545, with the new rule in
none; at worst the new rule fills all 32 words of a buffer without dropping
one. The bench's ``slotmap`` run now puts an FC channel on all 80 slots of
slices 1 and 2 at 80% and 79.1% with 14 JC requests a window; it passes with
the old rule too, so the model's check is the only one that fails on it.

The bench now has twelve runs. ``jc``, ``disparity`` and ``codes`` run their
cases on a slice of each shape, and both slice configurations list the
``starts`` run, which they had left out, so that sign-off's mutants reach
the refill's class selection through both shapes.

Synthesis and layout
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells (r10)
     - Flow's final reading: setup, hold at FF
     - Final global route overflow (r10)
     - Router markers
   * - ttt_slice_lower
     - 68,520 (68,877)
     - +3.0 ps, +5.7 ps
     - 97 tracks (68)
     - 0
   * - ttt_slice_upper
     - 68,520 (68,877)
     - -77.4 ps, +2.9 ps
     - 77 tracks (200)
     - 0
   * - ttt_mapper
     - 43,465 (43,465)
     - -98.7 ps, -4.4 ps
     - 12 tracks (20)
     - 0

The design has 4 x 68,520 + 43,465 = 317,545 synthesized cells and 18 SRAMs.

**Upper shape's M6.** The global router keeps whole tracks in a gcell, so
an adjustment of 0.25 held back three of M6's nine tracks, 32.5% of the
layer against 25.5 to 25.9% on M3 to M5. Over the tooth M6 is the only free
horizontal layer, and 151 of the upper shape's 200 tracks of r10 lay there.
The upper shape now holds back two (0.20 on M6): 19 tracks of M6 and 77 in
all in r11. Moving the south pins into the corridors beside the elastic
buffers took the shape to 74 tracks at global route, but the pins stood on
M3 half off its tracks, the top's router found no access point for 176 of
them on ``u_slice1`` (DRT-0073), and the pins were taken back. A lower
placement routability target and a density of 0.55 were tried at global
route on the r10 netlist and were worse.

**Scan reorder.** With the pins back, placement's repair rebuffered one
chain link of the upper shape through a ``CKINVDCx16``, which the slice's
chain walk did not follow, so the tree stage stopped. The walk now follows
clock inverters too, as the second revision's already did. The lower
shape's tree stage gave a byte-identical database with the change.

**Top's ECO.** On r10 the edge columns' registers were clocked 84 ps before
the port budgets' mean arrival at SS and 64 ps after it at FF, so hold
repair padded the demapper's input paths that then missed setup at SS. The
ECO stage now steps the delay cells of each late path down one size at a
time and keeps a step only while hold at SS and FF keeps the flow's hold
margin (4 ps). On r10's layout a floor of 8 ps took sign-off's setup from
-9.4 to +11.3 ps (53 steps); on r11's the same floor left -9.2 ps on three
endpoints (14 steps), and the margin of 4 ps gave 32 steps.

**GDS.** The top's GDS read the slices' GDS over its own, and each file
added its copy of the shared via cells, so that every via of the top and of
the slices inside it was drawn three times. The stream now keeps one copy of
each via shape.

Sign-off of the slice shapes
----------------------------

The lower shape had its whole run with ``--record`` at four jobs, beside
the upper shape's and the top's layout work. Every check passed but
mutants, where the mutants drawn from the new RTL left five survivors::

    FAIL  mutants      1 of 2 items passed, 6890 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 29 (all): rtl/slice/ttt_ebuf.v:102: u_elastic.sched_set inverted in '!sched_set',
                  in the logic of u_elastic.capture_word
    SIGNOFF FAIL ttt_slice_lower (not signed off): 26 passed; failed: mutants

Survivors 2, 17, 26 and 28 are those of r08 to r10 (the GMP's lane select
and an accumulator's upper bit, the elastic buffer's grant mask and a
written bit). Survivor 29 and, in control logic, 103 and 110 (the elastic
buffer's ``first_mapped``) are new to the draw, not to the RTL: the lines
they change are unchanged since r10. Control logic caught 18 of 20.

The slice configurations, from which sign-off takes the bench's runs for a
shape, still listed eleven runs, without ``pack``, so neither shape's run
of r11 ran it. Survivor 29 keeps the refill's speed of every channel but one
at 0 after a page is set, so that fast channels lose their read priority;
``pack`` starts large channels beside small ones and notices it. With the
mutant applied by hand to the elastic buffer of all four slices, ``pack``
ends with 72 mismatches (first ones ``MISMATCH at cycle 12608: slice 0
channel 0: multiframe 11 word 125 lane 6 carries 00``, and the same in
slices 1, 2 and 3), and it passes without the mutant. Both configurations
now list ``pack``. Sign-off's mutant check alone on the lower shape with
them (``--only mutants -j 12``, 686 s, on the same draw) catches survivor 29
and meets the bar::

    FAIL  mutants      2 of 3 items passed, 686 s
            fail pending/all: nothing fails under the pending row ttt_slice_lower:mutants:all: remove the row

26 of 30 are caught over all modules and 18 of 20 in control logic, and the
row was removed. The lower shape's whole run was then repeated with
``--record`` at fourteen jobs, alone on the machine (41 minutes)::

    PASS  mutants
    SIGNOFF PASS ttt_slice_lower: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal the first run's, and ``runs/signoff.csv`` holds them.
Survivors 103 and 110 have no test: the first only lets a channel keep the
higher of its old and new speed for the rest of a multiframe, and the
second differs from the RTL for two cycles a multiframe.

The upper shape's first whole run lost its routing check to the kernel
(openroad exited with -9 on a routing tile) at a moment when the machine
had 4 GB left, and was run again from the start; the second run, with its
process kept from the kernel's first choice, passed every check::

    PASS  mutants      2 of 2 items passed, 5168 s
            note: survivor 2 (all): rtl/slice/ttt_gmp.v:300: ... in the logic of u_gmp.lane_take
            note: survivor 17 (all): rtl/slice/ttt_gmp.v:110: ... in the logic of u_gmp.g_acc[6].excess
            note: survivor 26 (all): rtl/slice/ttt_ebuf.v:430: ... in the logic of u_elastic.grant_pick
            note: survivor 103 (control): rtl/slice/ttt_ebuf.v:105: ... in the logic of u_elastic.first_mapped
    SIGNOFF PASS ttt_slice_upper: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The same draw of mutants as the lower shape's, reached through slices 1 and
3, catches survivors 28 and 29 there, and 110 in control logic (27 of 30, and 18 of 20 in control).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - lower r10
     - lower r11
     - upper r10
     - upper r11
   * - Setup at SS, hold (worst corner)
     - +10.5, +9.3 ps
     - +96.2, +9.9 ps
     - +37.7, +10.0 ps
     - +31.4, +9.6 ps
   * - Static drop (worst rail)
     - 0.943%
     - 0.942%
     - 0.925%
     - 0.926%
   * - Power at TT, workload
     - 71.47 mW
     - 71.09 mW
     - 70.70 mW
     - 70.29 mW
   * - Lines and branches covered
     - 98.83%, 97.94%
     - 99.34%, 98.72%
     - 98.83%, 97.94%
     - 99.34%, 98.72%
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 18 of 20 (25 of 30 without ``pack``)
     - 25 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - DRC beyond stock rules, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass

The bench's runs took 91 s in all inside sign-off on the loaded machine.

Sign-off of the top
-------------------

The top had no whole run on r11. Its slack and electrical checks, run
alone of their kind beside the shapes' whole runs, read on the layout of
this commit::

    PASS  electrical   13 of 13 items passed, 962 s
    FAIL  slack        42 of 43 items passed, 964 s
            fail pending/setup/func/SS: nothing fails under the pending row ttt_mapper:slack:setup/func/SS: remove the row
    figures: period_ns=0.71445 setup_slack_ns=0.011292 hold_slack_ns=0.011394

The row was removed. With the ECO's hold floor at 8 ps the same layout read
-9.2 ps on three endpoints (``dmp_cm[12]`` into ``u_dmp_port.data[22]``).

Equivalence and the project's checks
------------------------------------

eqcheck proves the top's netlist EQUIVALENT to its RTL. On the lower
shape its search ended without a verdict, twice: INCONCLUSIVE after its
3,000 s, with the packer's new registers (``load_busy``, ``load_pair``)
among the points that it could not relate, and INCONCLUSIVE again with the
reset named (``core_rst_n`` = 0 for two cycles), its budget used up at
2,169 s. It was not run to its end on the upper shape, since the machine
was taken by the shapes' sign-off runs. Sign-off's own equivalence and RTL
checks pass in both shapes' whole runs. ``make scan-flush`` passes every
chain (38 at the top, 8 in each shape), and ``make check-floorplan`` reads
0 misses at every level. ``make request-latency`` measures 10 cycles, and its
judge still fails on the ``resets`` run's sub-cycle reset pulses (pending
row ``request_latency``).

Second revision
---------------

The second revision was laid out again at every level from the new base,
with the scripts of r10. The flow's final readings are -84.4 ps (lower),
-207.0 ps (upper) and -84.0 ps (top) of setup at SS, against -152.4, -63.0
and -139.7 ps in r10, and +1.6, +1.4 and -8.5 ps of hold at FF; the final
global routes end with 50, 87 and 4 tracks of overflow, and the detailed
routes with 0 markers. The west, east and south pins of the two tops
compare with 0 differences (``make compare-pins`` with the flows' final
DEFs). The upper shape's setup reading is the worst of any layout since
r08; no sign-off check was run on the second revision.

Memory of the top's LVS
-----------------------

Sign-off's LVS alone (``--only lvs``) on r10's top layout after the ECO
change, streamed without repeated via shapes, passed every item in 75
minutes with the sign-off process at a peak of 29.3 GB, against about 37 GB
on the layout streamed with three copies of each shared via::

    FAIL  lvs          7 of 8 items passed, 4519 s
            fail pending/*: nothing fails under the pending row ttt_mapper:lvs: remove the row
            note: traced to their pins, and not checked inside: ttt_slice_lower, ttt_slice_upper

Beside the DRC stage (8.6 GB alone) that fits the machine's 47 GB, but the
top's whole run needs both shapes' whole runs first, and took 3 hours 54
minutes in r08; it was not made in this session.

Not run, and open
-----------------

* The top's whole sign-off run and the second revision's sign-off at every
  level. The top's DRC therefore has no verdict on r11, nor its LVS,
  whose run alone above was on r10's layout.
* The project's measurements on r11: flat timing, clock skew, the routed
  partition utilization, the top's static drop (``make ir-top``), the SLVT
  share, ``make reset-sim``, ``make handoff`` and
  ``make handoff-rev2``.
* The packer's bound for three channels whose words the bus interleaves one
  by one (``pack_interleaved_channels``).
* The fill check of the reference model fills a buffer's 32 words without
  dropping one in three of its runs (71 slots at 2% and 77 at 4% of FC,
  75 slots at 26% of SDI); the model is a cycle model of one channel alone
  with a prompt refill, and its figures are estimates of the RTL.
* The bench's client can send more than five words of one channel in a row
  in runs other than ``pack``, which turns a gap rule on; the interface
  manual allows at most five.
* A client that stops without running dry is no longer trimmed when it
  resumes, and its buffer can drop words, with the overflow flag, until its
  Cm follows, as the interface manual now states.
* The pack run's later form, in which every client starts in the same cycle
  once the pages are in service, was written after the shapes' sign-off
  runs had started and is not in this commit.
