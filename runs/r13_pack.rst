r13: the packer's third holding register, laid out at every level
=================================================================

Three channels whose words the bus serves one by one could overwrite a
superblock that was still waiting in the transcode buffer. The mend changes
the packer's RTL, so every level was synthesized and laid out again from it
with the scripts of this commit, each stage at the Makefile's seven threads.
The second revision could not be laid out again on the new base (below).

The fault and its mend
----------------------

With two holding registers, one shifting and one loaded, three superblocks
that came within reach of their channels in the same few cycles found at
most one register to load. The give-back passed that register from one
urgent superblock to the next and dropped each load in progress, and a
register that the shifter freed in a cycle was not loaded in that cycle, so
the third superblock was overwritten. The packer now has three holding
registers, which it loads and the shifter ends in the same turn; the
register whose superblock the shifter ends can be loaded in the cycle of its
last take; the schedule registers the distance of both halves of each
channel, so that a completed superblock is a candidate from the cycle after
its completion; and a loaded superblock is given back only while its channel
is more than 3 blocks from it (1 before), the register that the shifter
reaches last first. Synthesis gives 70,476 cells a slice (68,520 in r11) and
43,465 at the top, 325,369 in all.

**Stress check.** ``make pack-stress`` (``tb/ttt_pack_stress.sv``) runs one
slice's front end (bus port, decoder, transcoder, transcode buffers and
packer) under random mixes and counts the packer's own overrun check in
every cycle. Its ten runs hold 450 mixes of 100,000 cycles: three to five
channels (or one to twelve), FC, SDI or both, at 90% to 99% of their slots'
rate with all 80 slots in use, their words served in turn, in bursts of up to
5 words or at random, a quarter of them with a client that stops inside a
superblock for 300 to 900 cycles; 128 mixes of three FC channels on 23 to 30
slots served in turn; and the two three-channel mixes that were reported
(FC 0, 1 and 3 on 28, 25 and 27 slots at 0.324, 0.290 and 0.315 words a
cycle; FC 0, 9 and 10 on 27, 27 and 26 slots at 0.299). No mix overran (with
30,062 give-backs in all). ``make pack-stress-fails`` runs the same on the
packer of 708ae43, taken from the history, and 6 mixes overran::

    +seed=1 +mixes=64: PACK STRESS FAIL: 1 of 64 mixes overran
    +seed=3 +mixes=64: PACK STRESS FAIL: 1 of 64 mixes overran
    +seed=7 +mixes=64 +three +cap=3 +share_low=0.93: PACK STRESS FAIL: 3 of 64 mixes overran
    +seed=8 +mixes=64 +three +cap=3 +share_low=0.93: PACK STRESS FAIL: 1 of 64 mixes overran

The two reported mixes did not overrun in this front end with either packer:
the bus order of the project's client model is not the one of the report,
and the overrun depends on the cycle in which the three completions meet.
Earlier runs of the harness before its SDI rate was corrected drove SDI
channels at 125% of their slots and are not counted here. The stress check
is a measurement over random mixes, not a proof; the specification's pack
paragraph says so.

**Bench.** Sign-off allows twelve bench runs, so the mixes are part of the
``pack`` run: slices 2 and 3 carry three FC channels on 26, 27, 27 and 25,
26, 29 slots at 93% to 99%, whose words the client model now serves in turn
(``client_turn``, a slice at a time); slice 1 the fast FC channel on 64 slots
beside eight one-slot channels, and slice 0 the client that stops inside a
superblock. On the packer of 708ae43 the run stops at 4,469 ns on the overrun
assertion in ``u_slice2``. On this commit's packer no assertion fires, but
the run fails on another fault (next section).

A fault of the fast channel's start
-----------------------------------

In the ``pack`` run of this commit the fast channel of slice 1 drops two
words from its elastic buffer after its start, with the overflow flag::

    MISMATCH at cycle 14431: slice 1 channel 0: multiframe 12 word 906 lane 5 carries b6, client byte 84624 is c4
    [14433] slice 1 channel 0 aligned again at client byte 84640, 16 bytes from the byte that failed
    MISMATCH at cycle 14494: slice 1 channel 0: multiframe 12 word 968 lane 0 carries 05, client byte 85072 is cb

With the SDI variant (72 slots, slice 0) in its place the same happens in
multiframe 14 (``slice 0 channel 0 ... client byte 102384``), and with the
packer of 708ae43, built without its assertions, that arrangement drops
words in multiframes 13 and 14. The pack run of r11, with both fast channels
and the stop in other slices, passed: its pages were written in another
order, so the commit, and the fast channels' start, fell elsewhere. With
``+show_cm`` the 64-slot channel announces Cm 111, 113, 115, 114, 114, 114
and 114 from its first mapped multiframe on, where its client's rate asks
about 115.2 (7,374 transcoded bytes a multiframe over M = 64), so its first
two multiframes leave about 400 bytes more in a buffer that the trim
started at 256; the 72-slot SDI channel announced 109 to 112 where its rate
asks about 115. The cause in the start
and the Cm rule was not found in this run; the fault is listed
(``fast_channel_start_fill``), and the pack run fails on it, in the bench and
in sign-off's bench check.

Synthesis and layout
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells (r11)
     - Flow's final reading: setup at SS, hold at FF
     - Final global route overflow (r11)
     - Router markers
   * - ttt_slice_lower
     - 70,476 (68,520)
     - -124.1 ps, +1.8 ps
     - 34 tracks (97)
     - 0
   * - ttt_slice_upper
     - 70,476 (68,520)
     - -100.5 ps, +1.4 ps
     - 58 tracks (77)
     - 0
   * - ttt_mapper
     - 43,465 (43,465)
     - -92.9 ps, -3.2 ps
     - 23 tracks (12)
     - 0

The flow's scripts are those of r11; the slice shapes' lower overflow came
with the new netlist's placement and was not sought. The flow's setup
readings of the slices are about 100 ps below sign-off's, as before: the
lower shape's worst paths run into ``u_stage.out_data`` with 43 ps of
negative skew and two hold buffers, the upper shape's into the GMP's
accumulators.

**Top's ECO.** Sign-off's electrical check on the top failed
``port_buffers`` at ``scan_in[6]``, which met ``u_slice0``'s scan input with
nothing between (in r11 a hold buffer stood there). The top's ECO now counts
a block's pin as logic for an input and buffered it; the layout from the ECO
stage on is the one recorded here.

Sign-off
--------

Both shapes had their whole runs with ``--record``, side by side at six
jobs each (about 85 minutes). Before them, a first pair of whole runs
stopped on sign-off's design check, which allows twelve bench runs and
found the thirteenth (``fail bench/runs: 13 runs (at most 12)``); the
interleaved mixes were then folded into ``pack``. Both runs end the same
way::

    FAIL  bench        14 of 15 items passed
            fail run/test=pack: BENCH FAIL: 4 mismatches, after: MISMATCH at cycle 14431: slice 1 channel 0: ...
    ERROR coverage     1 of 2 items passed
            error run: run test=pack of ttt_tb does not pass: ...
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=pack of ttt_tb does not pass on the RTL as Yosys reads it: ...
    FAIL  gatesim      22 of 24 items passed
            fail synth/test=pack: fails from seed1, seed2, seed3, ones: ...
    SIGNOFF FAIL ttt_slice_lower (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim
    SIGNOFF FAIL ttt_slice_upper (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim

The gate-level runs of the synthesized and the final netlists fail at the
same cycle as the RTL. Coverage and mutants did not run, so r13 has no
figure for them. Every other check passes in both shapes:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - lower r11
     - lower r13
     - upper r11
     - upper r13
   * - Setup at SS, hold (worst corner)
     - +96.2, +9.9 ps
     - +31.4, +6.8 ps
     - +31.4, +9.6 ps
     - +3.3, +6.9 ps
   * - Static drop (worst rail)
     - 0.942%
     - 0.94%
     - 0.926%
     - 0.93%
   * - Power at TT, workload
     - 71.09 mW
     - 71.84 mW
     - 70.29 mW
     - 71.04 mW
   * - Cell area
     - 14,988 um²
     - 15,302 um²
     - 14,923 um²
     - 15,288 um²
   * - DRC beyond stock rules, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass

The bench's runs took 100 s in all inside sign-off. ``runs/signoff.csv``
holds the shapes' figures of these runs, written by ``--record``.

The top had sign-off's slack and electrical checks alone (``--only
slack,electrical``, three jobs), first on the layout before the ECO change
(electrical failed on ``scan_in[6]``) and then on this commit's::

    PASS  electrical   13 of 13 items passed, 938 s
    FAIL  slack        41 of 42 items passed, 941 s
            fail min_period/func/SS: -0.003274 ns (at least 0), u_slice1/core_clk; 2 of 2 endpoints miss, by 0.006548 ns in all
    figures: period_ns=0.71445 setup_slack_ns=0.041267 hold_slack_ns=0.011664

The minimum period comes from the upper shape's SS timing view (717.72 ps;
the lower shape's gives 702.27 ps). The upper shape's own sign-off reads
+3.3 ps at SS, and the flow's view writer, on the flow's extraction, asks
3.3 ps more than the clock. The top's whole run was not made.

Equivalence and the project's checks
------------------------------------

eqcheck proves every level's routed netlist EQUIVALENT to its RTL, the slice
shapes with the reference's x taken as any value: the reference writer now
lists reads past the end of the packer's holding register state (three
entries under a 2-bit register index, whose value 3 the rotation never
takes) beside the slice control's ``format``. The top's netlist was proved
again after its ECO change. ``make check-floorplan`` reads 0 misses at every
level. ``make scan-flush`` passes every chain on the flow's netlists (38 at
the top, 8 in each shape). ``make request-latency``, ``make reset-sim`` and the
measurements that read the top's sign-off run were not run on r13.

Second revision
---------------

``make flow-rev2`` on r13's base laid out the lower shape, which routed with
0 markers, and stopped on the upper shape: its placement from the base's
places held 89,816 cells (54.47% of its core) at -338.6 ps, its tree stage
read -442.4 ps, and its global route ended with congestion (GRT-0116). The
revision's top was not built. Nothing of the revision was judged.

Not run, and open
-----------------

* The top's whole sign-off run, and every measurement of the project's that
  reads it (flat timing, clock skew, routed partition utilization, the top's
  static drop, the SLVT share).
* The second revision at every level.
* The fast channel's start (``fast_channel_start_fill``).
* The upper shape's timing view gives a minimum period of 717.72 ps, so the
  top's slack check fails by 3.3 ps at ``u_slice1`` and ``u_slice3``
  (``ttt_mapper_slice_min_period``).
