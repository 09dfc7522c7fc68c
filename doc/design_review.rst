Design review
=============

The architecture plan was reviewed before any design work, against the
requirements alone, in three independent readings: ordinary operation; limits,
errors and mode changes; budgets. Each reading worked concrete cases through
the plan and kept only faults that it could show. A second reading of the
plan added rows R15 to R20, and later work on the units added R21. The
revised floorplan, which keeps every SRAM upright in interlocking slice
shapes, was read in the same way against the requirements and the whole
plan, which added R22 to R26. Three faults of the frozen RTL that lost or
misreported client data (R27 to R29) changed rules of the specification. The
changed rules and their RTL were read in the same way, by cases, which added
R30 and R31, a reading of the Cm rule on all 80 slots added R32, and a fault
of the packer's service order in the frozen RTL added R33, and a case of
three channels whose words the bus serves in turn added R34. The table keeps
each failing case, its severity, the fix now in the specification (or the
reason for none) and the test or run that covers it. Run r13 covers the
current layouts. Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A channel on TS1 and TS2 with Cm = 7,600 of 15,200. Deciding data or
       stuff per byte made every TS1 byte stuff and every TS2 byte data.
     - high
     - One accumulator step per channel per 8-word round; the decision holds
       for the channel's ts bytes (specification, *GMP*, *Accumulator*).
     - ``workload``, ``jc``: the payload checker computes data positions per
       M-byte entity for every channel's ts (1, 3, 4, 5, 6, 8 and 10 among
       them) and scattered slots.
   * - R2
     - 121,856 words a multiframe counted the 8 fixed stuff columns, so frame
       1 started on TS33 and the server size was 15,232.
     - high
     - The framer requests only the 3,800 tributary-slot columns: 1,520
       words a frame, 121,600 a multiframe (specification, *GMP*,
       *Multiframe*).
     - ``ahb``: reset value of ``MF_LENGTH``; bench assertion that lane 0
       of the first word of every frame carries TS1.
   * - R3
     - A client on 10 slots with Cm alternating 13,872 and 13,873; the JC of
       multiframe n carried Cm(n) instead of Cm(n+1).
     - medium
     - Current and next sets per channel, the next fixed at the set word and
       copied for the JC words at request word 512; swap at word 0.
     - ``jc``: Cm changes every multiframe; the Cm used in n+1 equals the
       one announced in n, word by word.
   * - R4
     - FC superblock at offset 100 after the flag and a block; two more
       blocks need 228 bits of a 192-bit window, and two words can complete
       in one cycle.
     - medium
     - A second block only when the residue is 64 bits or less, never with
       the flag; at least 96 bits a cycle.
     - ``make model-check`` over every offset 0 to 127; RTL assertion of one
       word a cycle in ``pack``.
   * - R5
     - Control blocks at positions 1, 3, 5, 7: reading in 513B order hits
       bank 1 four times and a superblock takes 8 cycles.
     - low
     - Read in natural order, two a cycle, reorder in the holding register.
     - ``workload`` (FC ordered sets in every position pattern); RTL
       assertion against transcode buffer overrun.
   * - R6
     - A late, early or missing marker shifted every lane or doubled the
       server size; the first multiframe after reset was undefined.
     - high
     - ``MF_LENGTH`` register, flywheel leaving lock on a misplaced or
       missing marker (all stuff, Cm = 0 in the JC), relock at the second
       marker in place, no mapping until locked after reset.
     - ``markers``: late, early and missing markers, stuff and JC checks,
       relock.
   * - R7
     - D.21.5 at RD- hit by one bit error: disparity as an XOR of flip bits
       stays inverted and flags most later groups.
     - high
     - Prefix operator over the 20 sub-blocks in which the last sub-block
       that sets the disparity decides it.
     - ``disparity``: one bit error at every bit position of a group, at
       most two flagged groups.
   * - R8
     - A core reset mid-traffic clears the core copies and the commit is
       itself a core-side access, so clients stay down; a short AHB reset
       while the core holds an acknowledge lets a write vanish.
     - high
     - AHB-side replay sequencer and ``configured`` level; after an AHB
       reset no core-side access starts until the acknowledge is low.
     - ``resets``: each reset alone mid-traffic, an access in the first
       cycle after each, traffic restored without software action.
   * - R9
     - Channel 9 enabled into slots 41 to 48 for multiframe i+1 announced Cm
       = 0 in multiframe i; a commit between the predicted and the framer's
       boundary split the switch.
     - medium
     - The switch is armed at the set word; from then the next Cm and the JC
       use the standby page; a later commit waits a multiframe; enable and ts
       live in the page.
     - ``slotmap``: enable, resize, disable in service, commit in the last
       words of a multiframe.
   * - R10
     - The first update of a client after reset read power-up SRAM contents.
     - medium
     - Valid bit per client, cleared by the core reset, selecting the nominal
       state; an update takes 8 SRAM cycles.
     - ``lpf``: first update of every client after reset; every bench run
       in the four-state simulator, where an unknown ``fw_*`` after reset
       shows (the project's own four-state reset script is not yet written).
   * - R11
     - 20 gate levels at SS take 615 ps in LVT against about 540 ps; wire
       costs 55 to 80 ps per 100 um.
     - high
     - About 16 levels a stage, LVT default, SLVT for loops and crossbar,
       SLVT share measured from the first synthesis.
     - Placed timing at SS with the SLVT share beside it (run records).
   * - R12
     - A serial clock trunk put ``u_slice3``'s tap three hops after
       ``u_slice0``'s, 56 to 113 ps from the mean at the port registers.
     - medium
     - Equal delay to the four taps, every top register balanced to one
       target using the routed slice's latency.
     - The top's clock check and the project's skew script (not yet run).
   * - R13
     - The second revision's reserved tenth starts at 242 um; a base pin
       between 242 and 257 um would have to move.
     - medium
     - No west or east pin above 0.846 of the base height; ``u_slice3``'s
       pins low or level with ``u_slice2``.
     - Floorplan check on pin coordinates; pin comparison between revisions
       (not yet run).
   * - R14
     - Turned SRAMs have their M4 stripes parallel to M5 and need
       off-direction pin access.
     - medium
     - Macro grid on the stripes' pitch; a detailed route of the first placed
       slice.
     - Router DRC of the trial route of the slice (run records r02 and r03),
       which needed run-time access views of the SRAM abstracts. Since the
       fix of R16 no SRAM is turned.
   * - R15
     - The top's IR-drop run loads the mesh with the top's own cells and 2 mW
       of SRAM, while in silicon the same mesh feeds four slices with 32 mW
       of SRAM alone.
     - high
     - Each slice counts at the top with the power of its own sign-off run,
       SRAMs included, drawn at its M6 pins, and the top mesh is sized for
       it.
     - The top's sign-off power check and ``ir-top`` (run r09): the top's
       own drop, 3.884% (VDD) and 4.353% (VSS), misses its 2.0% share and is
       listed in the pending list.
   * - R16
     - A ``fakeram_256x128`` turned by 90 degrees puts a real SRAM's fins and
       gates and its M4 in the forbidden direction of a FinFET process. The
       abstracts pass placement, routing, DRC and LVS all the same.
     - high
     - Every SRAM stands upright, routed against the kit's abstracts. The
       slice is hardened in two interlocking rectilinear shapes whose teeth
       hold the elastic buffers (specification, *Floorplan*). The change was
       reviewed as R22 to R26.
     - ``check-floorplan`` on macro orientation, whose failing twin turns an
       SRAM; sign-off's routing, DRC and LVS checks of both masters and the
       top.
   * - R17
     - Map B is committed just after the set word, so it waits up to two
       multiframes; software then writes map C into the same standby page,
       and a mixture of B and C goes live.
     - medium
     - From the commit until the swap, ``SLOT`` writes and a new ``COMMIT``
       of that slice get ERROR; ``STATUS.switch_pending`` is readable.
     - ``slotmap``: writes during a pending switch.
   * - R18
     - After lock returns, client data in the first locked multiframe k was
       announced as Cm = 0 by the JCs of k - 1, so the far end dropped it.
     - high
     - The next set is forced to 0 at a set word computed out of lock, so the
       first locked multiframe carries only stuff while its JCs announce the
       first real Cm; data starts in the next one. The same after reset.
     - ``markers``: the first locked multiframe is checked as all stuff, and
       the next against its announced Cm.
   * - R19
     - A core reset with 30 of 80 entries of map B written and not committed:
       the replay of a single kept table either makes a mix of A and B live
       or leaves no active page.
     - medium
     - The AHB side keeps both physical pages and the active-page select; the
       replay restores both and the committed page stays active.
     - ``resets``: core reset with a partly written standby page.
   * - R20
     - RD- and D0.1, then one bit error gives D9.1; D7.1 (000111 1001) must
       set RD+, else the next good D0.1 is flagged.
     - medium
     - The balanced sub-blocks 000111 and 0011 set positive disparity, 111000
       and 1100 negative, in the prefix operator.
     - ``disparity``: that sequence.
   * - R21
     - One 12G-SDI channel (a superblock every 59 cycles) and 15 FC-400
       channels that start together: served in order of completion, the 15
       FC superblocks take about 80 cycles of packing, and the SDI channel's
       oldest superblock is overwritten in the transcode buffer before it is
       read.
     - high
     - ``pack`` serves the waiting superblock whose channel is nearest to
       it, counting the channel's words on their way from the bus port, and
       an urgent superblock takes back a holding register that the shifter
       has not started (specification, *Slice units*, ``pack``).
     - RTL assertion against transcode buffer overrun; ``workload`` with
       aligned FC-400 starts and a 12G-SDI channel; ``pack``.
   * - R22
     - The channel between the slices of a pair steps around both teeth, so
       every piece of it lies in a slice's bounding box. Without top cells
       there, the upper slice's clock tap and its signals' registers stand
       far from its pins, across the pair.
     - high
     - The placer blocks a pair's whole bounding boxes, so top cells stand
       only in the strip, the straight channels and the edge columns, never
       inside a slice's outline. The upper slice's tap stands beside its
       partner's in the straight channel under the pair and is trimmed like
       the others, and the routes to its pins cross the lower slice on M7.
     - The outline comparison of ``check-floorplan`` and
       ``check-partitions``, whose failing twin moves a top cell into a
       slice's outline; ``clock-skew`` and ``flat-timing`` at the top.
   * - R23
     - The bounding boxes of the two slices of a pair overlap across the
       width, so sign-off's macro check fails at the top in both revisions.
     - high
     - None in the design. Rectangular slices in two columns would avoid it,
       but over a slice the top has only vertical M7, so half the client and
       payload buses would cross the other column, and slices would no
       longer span the width.
     - Sign-off's macro check at the top, read and listed in the pending
       list with a reason that starts with 'tool:'; the outline comparison
       of R22 stands in.
   * - R24
     - The top instantiated one master four times, and a layout holds one
       cell per name, so ``u_slice1`` would be drawn in the lower shape,
       overlap ``u_slice0`` and miss the top's routes, with the other shape's
       tree and latency.
     - medium
     - Two masters, ``ttt_slice_lower`` and ``ttt_slice_upper``, of the same
       RTL and synthesized contents, each with its own views and sign-off
       run under the slice's limits; the taps are trimmed to equal tap delay
       plus shape latency.
     - Equivalence of both masters to their RTL; the top's LVS;
       ``clock-skew``.
   * - R25
     - Sign-off's IR check divides by the supply of its power corner (TT,
       0.7 V) while timing stands at 0.63 V, and the plan gave neither level's
       corner, so the two shares could be taken at different supplies.
     - low
     - Both levels are measured at TT and 0.7 V with the workload's activity,
       stated with the reason in the specification (*Power grid*).
     - The IR runs of both levels: sign-off's drop check of each master and
       of the top, and ``ir-top``.
   * - R26
     - In the second revision each slice loses about 3.3 um. Reordering the
       chains after the new trees changes scan connections, which the kept
       netlist does not allow, and the register behind each ``scan_out``.
     - medium
     - The chains keep the base's order, the trees are built to the base's
       clock regions, and the remaining shift hold is repaired by buffering.
     - ``scan-flush-rev2`` and ``eqcheck-rev2`` at every level, which pass
       on the second revision of runs r08 and r09 (top); its sign-off run
       with the frozen logic check has not been run whole.
   * - R27
     - MF_LENGTH 1,024, one SDI channel on 40 slots, its client silent and
       trimmed, then starting at framer word 353 at 90% of its slots. The
       first real Cm was taken from the part of the window after the start
       (73, then 114), and the buffer dropped 54 stretches of whole words.
     - high
     - A channel that starts is held at Cm = 0 for one more multiframe, so
       that its first real Cm comes from a whole window (specification,
       *Cm and ΣCnD*).
     - ``starts``
   * - R28
     - MF_LENGTH 1,024, slice 1: a channel on 71 slots at 83% beside one-slot
       channels whose clients paused, so that they sat at Cm = 0 and trimmed.
       The trims moved their byte positions past the refill's read pointer,
       the refill ranked them first by words read ahead, and the mapping
       channel ran dry with 22 words in its buffer.
     - high
     - The refill ranks requests by how many cycles their staged bytes last,
       serves channels at Cm = 0 last, and moves a read pointer that a trim
       has passed to the byte position's word (specification, *Slice units*,
       stage).
     - ``starts``; ``jc``, whose channel on all 80 slots, on slices 2 and 3,
       takes the refill's margin classes in both slice shapes.
   * - R29
     - A core_rst_n pulse shorter than an ahb_clk period, or of a few core
       cycles: the AHB side, which saw the raw pin through a synchronizer,
       missed it or saw it end before the core's cleared toggles had
       crossed, so the replay was not repeated, a cancelled COMMIT was
       carried out, and IRQ_STATUS read events that did not happen.
     - high
     - The core reports each of its resets through a flag that the AHB side
       acknowledges, and takes no request and sends no event until the
       acknowledge has risen and fallen (specification, *Core reset alone*).
     - ``resets``
   * - R30
     - The rule of R27 as first written took a channel as starting whenever
       its Cm was 0 and its window before was empty. One SDI slot at 10% at
       MF_LENGTH 1,024 sends a burst every fifth window, so it was held at
       Cm = 0 at every burst and never mapped.
     - high
     - A channel counts as starting only while it held less than one word at
       the set word before (specification, *Cm and ΣCnD*).
     - ``starts``
   * - R31
     - One SDI slot at 33% or 40% of its rate at MF_LENGTH 1,024. A window
       that completes no superblock gives T < 0, so its Cm falls to 0 for
       one multiframe. The next superblock then finds the fill above 240
       bytes, the trim acts on it as on a channel that does not map, and
       bytes that the next multiframe would have mapped never leave the
       block, without a flag (31% to 45% alike).
     - high
     - Only a channel that waits for its first Cm is trimmed: from a core
       reset, a multiframe without slots, a start, or a set word at which it
       holds less than one word and gets Cm = 0, until a multiframe maps it
       (specification, *Slice units*, elastic buffers, and *Cm and ΣCnD*).
     - ``starts`` (SDI channels at 33% and 40% of one slot)
   * - R32
     - One FC channel on all 80 slots at 80% of their rate (511 words a
       window of 1,038 cycles) from the framer's start. T - M/8 lies just
       above 101 M, Cm moves in steps of M and F enters T halved, so each
       multiframe at Cm 101 leaves 96 bytes more, and the fill reaches 448
       to 464 bytes at the set words, too little room for a superblock and
       a burst. With F halved and no carry, the fill settles anywhere in a
       band of about 2M above 256 + M/4 that the fraction of W/M selects.
       The reference model's fill check with that rule drops words in 30 of
       24,000 runs at MF_LENGTH 1,024 and trims channels that map in 545.
     - high
     - T adds the ΣCnD of the set in use and takes a quarter of F - 256 and
       5M/16 off, so the fill settles near 256 + 5M/4 bytes at every rate
       (specification, *Cm and ΣCnD*, *Framer cadence*).
     - ``make model-check`` (fill check, which fails with the old rule);
       ``slotmap`` (slices 1 and 2 on all 80 slots at 80% and 79.1%, 14 JC
       requests a window), which the old rule also passes
   * - R33
     - An SDI channel on 72 slots at 90% in bursts of 5 words beside eight
       FC channels of one slot that start with it. Served by deadline, the
       deadline being the completion time plus the superblock's own fill
       time, three FC superblocks complete within 14 cycles and are loaded
       while the SDI channel has none waiting, both holding registers stay
       taken, and its next burst overwrites its waiting superblock. A client
       that stops inside a superblock gives that superblock a deadline 511
       cycles away while the next two complete within a few cycles.
     - high
     - Service by distance with give-back, as in R21, and three holding
       registers (R34).
     - ``pack``: slice 1 with an FC variant of the case (64 slots), slice 0
       with the stop, checked by the overrun assertion and the payload
       checker; the SDI variant on 72 slots in ``make pack-stress``'s
       random mixes, since the bench's four slices hold the other mixes.
   * - R34
     - Three FC channels on 25 to 29 slots at 93% to 99%, whose words the
       bus serves in turn, one word each. Their superblocks come within
       reach in the same few cycles while both holding registers are taken;
       the give-back passes the one free register from one urgent superblock
       to the next and drops each load in progress, the register that the
       shifter frees in that cycle is not loaded, and the third superblock is
       overwritten.
     - high
     - Three holding registers, loaded and shifted in turn; the register
       that the shifter ends can be loaded in the cycle of its last take; a
       completed superblock takes part from the next cycle; a superblock is
       given back only while its channel is more than 3 blocks from it
       (specification, *Slice units*, ``pack``).
     - ``pack``, slices 2 and 3 (two such mixes, checked by the overrun
       assertion and the payload checker); ``make pack-stress`` (random
       mixes of one slice's front end, overrun check in every cycle).
