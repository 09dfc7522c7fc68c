Pelion-TTT specification
========================

Pelion-TTT is the timing-transparent client mapper of a 400G OTN muxponder. It
maps up to 64 constant-bit-rate clients (FC-400, FC-800 and SDI) into the four
ODU4s that the line framer combines into an ODUC4. The block holds four slice
partitions of one RTL (``ttt_slice``, instances ``u_slice0`` to ``u_slice3``),
hardened in two interlocking shapes, and a top level (``ttt_mapper``). Each
slice takes up to 16 client channels, time-multiplexed on a 100-bit code-group
bus from the client SerDes, decodes and transcodes them, buffers each channel,
and maps it by GMP into ODTU4.ts tributary slots of its own ODU4, which it
sends to the framer ten bytes per cycle. The top holds the ODU4 timing
generator, the slot maps, the AHB-Lite register file and the egress clock
regeneration loop filter. The kit is ASAP7 and the core clock runs at 1,399.68
MHz (714.449 ps), 72 times the 19.44 MHz OTN reference.

Ports and registers are given in the *Pelion-TTT interface* manual. This
document gives the function behind them, the partition interface, the
physical plan and the verification plan.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAMs
   * - slice partition, lower shape
     - ``ttt_slice`` as ``ttt_slice_lower``
     - ``u_slice0``, ``u_slice2``
     - 2 ``fakeregfile_128x64``, 2 ``fakeram_256x128``
   * - slice partition, upper shape
     - ``ttt_slice`` as ``ttt_slice_upper``
     - ``u_slice1``, ``u_slice3``
     - 2 ``fakeregfile_128x64``, 2 ``fakeram_256x128``
   * - top
     - ``ttt_mapper``
     - one
     - ``fakeram7_128x64``, ``fakeram7_256x32``

``CHANNELS``, the parameter of ``ttt_slice``, is the number of channel
contexts in a slice. It was planned at 16 and is accepted from 8 to 16, and
it is set to 12, the value that brings the total nearest the planned 310,000
cells: the first synthesis gave 253,000 cells in all at 8, 313,000 at 12 and
380,000 at 16 (run record r01). The top instantiates the slices without
overriding it. A slice therefore maps up to 12 clients, and the block up to 48.
Channel numbers
on the ports stay 4 bits wide at every value of ``CHANNELS``, and words for
a channel at or above ``CHANNELS`` are dropped.

The slice is hardened as two masters with the same RTL, synthesized contents
and port list, one for each shape (see *Floorplan*), because one cell name
holds one layout (design review R24). ``make slice-masters`` generates the RTL
of both from the slice's RTL with the module name changed. Each master has
its own floorplan script, abstract, timing views, GDS cell, routed netlist
and sign-off run under the slice's locked limits.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Contents
   * - ``core_clk``
     - ``core_clk``
     - 714.449 ps
     - 10 ns
     - every slice register; ``tgen``, ``slotmap``, ``lpf`` and the core
       side of ``regs``
   * - ``ahb_clk``
     - ``ahb_clk``
     - 2.000 ns
     - 10 ns
     - the AHB-Lite slave, the kept register copies and the replay sequencer

The clocks are asynchronous to each other. Setup uncertainty is 20 ps on
``core_clk`` and 60 ps on ``ahb_clk``; hold uncertainty is 8 ps on both, in
both modes. Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold
also at FF.

In ``func``, ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both are 1,
and each clock runs at 100 MHz on its own port. Scan is full: every flip-flop
is a scan flip-flop, and chains never mix clocks.

``core_rst_n`` and ``ahb_rst_n`` are asserted asynchronously and released
through a two-stage reset synchronizer (``ttt_reset_sync``) in their own
domain. ``scan_mode`` holds the synchronizer outputs inactive. Every other
flip-flop resets synchronously from the synchronized reset, or, in pure
datapath, not at all, because no ASAP7 scan flip-flop has an asynchronous
reset. The synchronized core reset passes one pipeline register in the top and is
registered once more in each slice before it fans out, so a slice leaves
reset one cycle after the top's core logic. After ``core_rst_n`` rises, the
synchronized reset releases after the second rising edge. ``frm_*``,
``dmp_*`` and client words are taken from the fourth rising edge of
``core_clk`` after ``core_rst_n`` rises.

Core reset alone
~~~~~~~~~~~~~~~~

The core reset clears every channel context, the core copies of the slot maps
and of the channel configuration, ``MF_LENGTH`` and ``LPF_GAIN`` in the core,
the timing generator (which leaves lock), the loop filter pipeline, its queue
and its per-client valid bits, and the core half of every crossing. While it
is asserted the slices ignore the client bus, the framer inputs and the
demapper inputs, and drive the payload and frequency-word outputs to zero. A
``core_rst_n`` pulse of any length resets the core, because its reset
synchronizer clears asynchronously, and every core reset is followed by a
whole replay.

The AHB side learns of a core reset from the core's own synchronized reset,
never from the pin. Each core reset sets a flag in the core side of ``regs``,
which crosses into ``ahb_clk`` through a synchronizer. The AHB side answers
with an acknowledge, the core clears the flag when it sees the acknowledge,
and the AHB side drops the acknowledge when it sees the flag clear.
``core_up`` is 0 from the flag being seen until the acknowledge drops. From
its reset until it sees the acknowledge drop, the core side takes no request
and changes no event toggle, and events of that time are sent after it. Both
sides therefore take in the same resets, and no request or event toggle from
before a reset is taken after it.

``core_up`` falls 2 ``core_clk`` and then 2 ``ahb_clk`` rising edges after
``core_rst_n`` falls. It rises 6 ``core_clk`` and then 3 ``ahb_clk`` rising
edges after ``core_rst_n`` rises, but never before the flag and the
acknowledge have made their round trip, 10 to 16 ns after ``core_rst_n``
fell. Each synchronizer can take one edge more where it resolves late. While
``core_up`` is 0, every access to a core-side register gets ERROR, a crossing
in progress is abandoned and the replay sequencer is cleared. When
``core_up`` rises, the replay sequencer walks the kept copies in a fixed
order (``MF_LENGTH``, ``LPF_GAIN``, the 64 ``CHAN_CFG`` registers, the two
physical pages of each slice's slot map, the active-page select of each slice)
and writes every entry that differs from its reset value into the core. It
then writes the internal ``configured`` command, which sets the core's
``configured`` level. That level, synchronized into ``ahb_clk``, is
``STATUS.configured``. Core-side accesses from software wait with
``ahb_hreadyout`` = 0 from the rise of ``core_up`` until ``configured`` is
seen. A core reset during a replay starts it again from the beginning. A
configuration write that is still crossing when the core reset comes is in
the kept copies and is replayed. A switch that was pending when the core reset
came, or whose ``COMMIT`` was still crossing, is cancelled: the committed page
stays active and the standby page keeps what software wrote.
Traffic resumes without software action once the timing generator has locked
again.
Until the replay has written a channel's format it decodes as FC, so an SDI
client that sends meanwhile can set its ``SLICE_ERRORS`` bit.

AHB reset alone
~~~~~~~~~~~~~~~

The AHB reset clears the AHB-side registers and the kept copies to their
reset values. The core keeps running on its last committed configuration and
is not written. The active-page select of each slice is the exception: while
the core is configured, the AHB side takes it from the core's active page,
which crosses into ``ahb_clk`` as a level, so ``SLOT`` writes after an AHB
reset alone still go to the core's standby page. From a core reset until
``configured`` is seen again, the kept select holds, and the replay writes it
into the core. A software that resets the AHB side alone must write the
configuration again, because reads of core-side configuration return the kept
copies. After the AHB reset, the AHB side starts no core-side access until
the core's acknowledge, synchronized into ``ahb_clk``, has been seen low.
Neither reset can produce a write in the other domain.

Data formats
------------

8b/10b
~~~~~~

A code group is ``abcdeifghj`` with ``a`` the first bit in time, as stated in
the interface manual. It decodes to the byte ``HGFEDCBA`` by the 5b/6b and
3b/4b tables of the Widmer-Franaszek code. A group is a code error if either
sub-block is not in the tables, or if the combination is not a valid data or
control character. FC uses only the control character K28.5; any other
control character is kept as a code error.

Running disparity is kept per channel, starts at RD- after reset and after a
format change, and is updated by a prefix operator over the 20 sub-blocks of
a bus word. A sub-block with more ones than zeros, and the balanced
sub-blocks 000111 and 0011, set the disparity positive. A sub-block with more
zeros than ones, and the balanced sub-blocks 111000 and 1100, set it
negative. Every other sub-block passes the disparity on. The disparity after
a sub-block is therefore set by the last sub-block before it that sets one.
A group has a disparity error when a sub-block that is not balanced has the
same sign as the disparity in front of it, or when a sub-block 000111 or
0011 meets negative disparity, or 111000 or 1100 positive disparity. The
disparity is updated in the same way whether or not the group has an error.

FC blocks
~~~~~~~~~

The characters of an FC channel are counted from 0 after reset or a format
change. Characters 8b to 8b + 7 form block b. Each block has a 2-bit header
and a 64-bit payload whose byte i is bits 63 - 8i to 56 - 8i.

* Eight data characters with no code or disparity error give a data block:
  header 01, the eight bytes in order.
* Otherwise, if there is no error and every control character is K28.5 at
  character 0 or 4 of the block, the block is a control block: header 10,
  byte 0 = the type (1: K28.5 at character 0 only, 2: at character 4 only,
  3: at both), then the data characters in order, then zeros.
* Otherwise the block is an error block: header 10, byte 0 = 0x0F, bytes 1
  to 7 zero.

The code and disparity errors of a channel also set its bit in
``SLICE_ERRORS``, once for each bus word that holds an error. A misplaced
K28.5 gives an error block without setting the flag. SDI words never set it.

A format write that changes a channel's format restarts the channel: the
disparity, the partial block, the block count within the superblock and the
packer residue are cleared, and the character count starts again at 0. A
write of the format that the channel already has is dropped, so that software
can write its whole configuration again without disturbing traffic. Superblocks completed before the write are still packed.
A format write that reaches the slice at edge e applies to bus words that the
slice registers at edge e + 1 and later; software writes a channel's format
while no word of that channel is on the bus.

Superblocks
~~~~~~~~~~~

Blocks 8s to 8s + 7 of an FC channel form superblock s, which has 513 bits,
bit 512 first. Bit 512 is the flag F, 0 when all eight blocks are data blocks.
With F = 0, bits 511 to 0 are the eight payloads in order. With F = 1, the
control blocks come first, in ascending position, then the data blocks in
ascending position. In each control block, byte 0 is replaced by
``{more, position[2:0], type[3:0]}``, where ``more`` is 1 when another control
block follows.

An SDI channel is carried bit for bit. Its code groups, taken as a bit stream
(``cliN_data[99]`` first), are cut into 64-bit chunks, and chunks 8s to
8s + 7 form superblock s of 512 bits with no flag.

Words
~~~~~

The superblocks of a channel are concatenated into one bit stream, which is
cut into 128-bit words. The first bit of the stream is bit 127 of word 0.
Bytes of a word leave in the order bits 127 to 120 first. These bytes are
the client bytes that GMP maps.

Slice units
-----------

The slice is a strip that spans the block from west to east. Its units stand
in data-flow order along it.

``cli_rx``
  Registers one bus word (10 code groups of one channel) each cycle.

``dec8b10b``
  Decodes ten groups per cycle with the running disparity of the word's
  channel, as above. The disparity of a channel is kept in a working-context
  register with a bypass, so that words of one channel in consecutive cycles
  see each other's disparity. SDI words bypass the decoder.

``xcode``
  Forms FC blocks from decoded characters and SDI chunks from raw bits, up to
  two a cycle, and writes them into the transcode buffers with the
  superblock's header flags kept in registers. Its per-channel state is the
  partial block (up to 7 characters or 63 bits), the block count and the
  header flags of the channel's two superblocks.

Transcode buffers
  Two ``fakeregfile_128x64``, each with 16 channels of 8 entries. Block b of
  channel c is in bank b[0] at address ``{c, b[3:1]}``, so a channel holds
  two superblocks.

``pack``
  Among the channels with a completed superblock waiting, ``pack`` takes the
  oldest superblock of the channel that is nearest to it, the lower channel
  on a tie. The distance of a channel to a superblock is the number of blocks
  that the channel writes into the transcode buffer before it writes block 0
  of that superblock's half again, less two for every word of the channel
  that is on its way there: in the copy of the bus port register that
  ``pack`` keeps, in ``cli_rx``, ``dec8b10b`` and ``xcode``, and at the buffer
  write. Distances of 0 to 6 blocks are told apart, and farther ones count as
  equal. A superblock at a distance of 1 block or less is urgent. The
  distances of both halves of every channel are registered, so that a
  completed superblock takes part from the cycle after its completion, with
  the distance of the cycle before. ``pack`` has three holding registers,
  which it loads in turn and the shifter ends in the same turn; the register
  whose superblock the shifter ends can be loaded in the cycle of its last
  take. When an urgent superblock finds the next register in turn taken, it
  takes back the register that the shifter reaches last, or else the one
  that it reaches next, provided that this one belongs to another channel,
  its channel is more than 3 blocks away from it and has not written into
  its half since the load began, and no load is in progress into another
  register. A load in progress into the register taken back is dropped, and
  the superblock taken back waits again as the oldest of its channel. It
  reads the 8 blocks of a superblock in natural order, two per cycle (one
  from each bank), into a holding register, puts them into 513B order there,
  and shifts them into 128-bit words at the channel's bit offset. In one
  cycle it takes at most 128 bits, and takes a second block only when the
  residue is 64 bits or less and never together with the flag. Its window is
  therefore 192 bits, it completes at most one word in a cycle, and it moves
  at least 96 bits per cycle. Residue (up to 127 bits) and offset are kept
  per channel.

  After it completes a superblock a channel writes 8 more blocks before it
  writes block 0 of the same half, which takes at least 5 bus words of SDI or
  7 of FC. The port copy sees each word 5 cycles before its blocks are
  written, the load of a superblock may start from the cycle after its
  completion, and its first pair must be read one cycle before the channel
  writes that pair again. The shifter needs at most 5 cycles for an SDI
  superblock and 6 for an FC superblock, which is no more than the bus words
  that the channel needs to reach it again, so the shifter keeps pace with
  any channel alone, and a channel alone, at any rate and with bursts of up
  to 5 words, is always taken in time: its superblock finds a free holding
  register, or one that it can take back, before its channel comes within 1
  block. Several channels are taken in order of distance, which follows the
  bus word by word, and with three holding registers two superblocks that
  come within reach in the same few cycles can be loaded while the shifter
  works on a third. For mixes of channels this bound is measured, not
  proved: ``make pack-stress`` runs one slice's front end under 450 mixes of
  100,000 cycles each (three to five channels, or one to twelve, FC, SDI or
  both, at 90% to 99% of their slots' rate with every slot in use, their
  words served in turn, in bursts of up to 5 or at random, some with a client
  that stops inside a superblock and resumes), and no superblock is
  overwritten in any of them (run r13); the same runs overwrite a superblock
  in 6 mixes with two holding registers.

Elastic buffers
  Two ``fakeram_256x128``, each with 16 channels of 16 words, 512 bytes per
  channel in all. Word k of channel c is in bank k[0] at address
  ``{c, k[4:1]}``. Bank 0 reads on even cycles and bank 1 on odd cycles, and
  a bank writes only in a cycle in which it does not read. Writes wait in a
  queue per bank, ``CHANNELS``/2 + 1 words deep. Because each channel's words
  alternate banks, the queue of a bank never holds more than half the
  channels plus one, and never overflows. A word becomes readable when it
  has been written into the SRAM.

  A word that finds its channel's 32 words taken is dropped and sets the
  channel's overflow flag. A channel that waits for its first Cm (see *Cm
  and ΣCnD*) is trimmed: while its Cm is 0, both in the word being computed
  and in the word being mapped, each word that reaches the buffer while the
  channel holds more than 240 bytes leaves only the newest 16 words. The
  byte position jumps to the first of them and F becomes 256, wherever the
  older words are. This holds about 256 bytes ready for the first mapped
  multiframe. A channel that maps its client is never trimmed, so a
  multiframe at Cm = 0 between two mapped ones, which follows a window that
  completed no superblock, costs it no byte. A bank also writes in its read
  cycle when no channel asks for a read.

``gmp``
  Keeps per channel the accumulator, the current and next Cm and ΣCnD, the
  staging read position and the counters for the next Cm. Described below.

``stage``
  Keeps up to four 16-byte words per channel, refilled by elastic buffer
  reads, and places each lane's byte by a byte crossbar, with byte select and
  channel select in separate pipeline stages. Staging bytes are read 4 cycles
  after their position is fixed, which is the time from a read's grant to its
  word in the staging, so a word granted in the cycle that maps its first
  byte still comes in time.

  A channel asks for a read while fewer than four of its words are read ahead
  of its byte position and its next word is in the bank of the cycle. With a
  words read ahead, at least 16a - 15 of its bytes are staged. The read
  pointer never stays behind the byte position: when a trim, or bytes taken
  before their word landed, move the position past it, the pointer moves to
  the position's word in the same cycle, and the words in between are never
  read. The staging counts them as landed when the moved position reaches it.

  The margin of a request is the number of cycles for which the staged bytes
  last at the most, with every round of the channel taken as data. A channel
  of ts slots takes at most min(ts, 10) bytes in a word and ts bytes in any 8
  words, so with B = 16a - 15 the margin is the larger of
  floor(B / min(ts, 10)) and 8 floor(B / ts), and it is 0 once the position
  has reached an unread word. The grant goes to the request of the lowest
  class, rotating within the class:

  .. list-table::
     :header-rows: 1

     * - Class
       - Requests
       - Margin (cycles)
     * - 0
       - a <= 1 and ts >= 17
       - 0
     * - 1
       - a <= 1 and 2 <= ts <= 16, or a <= 0 and ts = 1
       - 0
     * - 2
       - a = 2 and ts >= 17
       - 1 or more
     * - 3
       - a = 3 and ts >= 34
       - 3
     * - 4
       - a = 1 and ts = 1, a = 2 and 9 <= ts <= 16, or a = 3 and
         17 <= ts <= 33
       - 8
     * - 5
       - a = 2 and ts <= 8, or a = 3 and ts <= 16
       - 16 or more
     * - 6
       - Cm = 0
       - none

  A channel at Cm = 0 takes no byte, so it asks last, however few words it
  has read ahead. It counts as at Cm = 0 while the words being computed and
  mapped are both at Cm = 0. Its ts is that of the page in use, and the larger
  of two pages while those words lie in different multiframes. This is the
  service bound of the refill: a request waits only for requests of classes
  with no larger margin, first for the lower classes and then for one turn of
  the rotation in its own. The mapping takes at most 10 bytes a cycle, so
  reads fall due at no more than 0.625 a cycle, and a channel asks for each
  word when it has three words read ahead, 3 cycles (ts of 34 or more) to 264
  cycles (ts = 1) before the margin of that word ends.

``pay_tx``
  Holds computed words in an output FIFO of 32 words, forms JC words, and
  drives the output register. A request always takes its FIFO place; a word
  that has not arrived by then is answered with zeros and dropped when it
  comes, which keeps the FIFO in step with the top's count.

GMP
---

Multiframe
~~~~~~~~~~

A multiframe has L = ``MF_LENGTH`` words, a multiple of 8 from 1,024 to
121,600. With the full length, a frame has 1,520 words, every frame starts on
TS1, and a multiframe of 80 frames has 121,600 words. Word w carries in lane j
the byte of tributary slot TS ((10 w + j) mod 80) + 1, so the lane-to-slot map
repeats every 8 words, a round. A multiframe has P = L / 8 rounds (15,200 in
service). Each channel of ts slots is mapped in M-byte entities with M = ts,
one entity per round.

Accumulator
~~~~~~~~~~~

At word 0 of each multiframe a channel's accumulator is 0. At the first word
of round r (r = 1 to P) it steps:

.. code-block:: text

   acc = acc + Cm
   data = (acc >= P)
   if data: acc = acc - P

The decision holds for all ts bytes of the round: each lane that the channel
owns in the round's 8 words carries the channel's next client byte when
``data`` is 1, and the stuff byte 0x00 when it is 0. Over a multiframe exactly
Cm entities are data. Lanes whose slot has no owner carry 0x00.

A channel's byte position advances in every word that holds one of its data
lanes, by the number of such lanes. A channel can own bytes in every word, so
this update is a loop that closes in one cycle.

A data lane whose byte is not yet in the staging carries 0x00, sets the
channel's underflow flag and still takes its byte position, so that the far
end's stream stays aligned. A data lane beyond the bytes that the buffer has
accepted takes no position, which keeps F at 0 or above.

Cm and ΣCnD
~~~~~~~~~~~

Each channel keeps a current set (Cm, ΣCnD), which multiframe n uses, and a
next set, which the JC words sent during multiframe n announce. At the set
word S = 32 of multiframe n the slice takes for each channel:

* W, the client bytes offered to its elastic buffer since the previous set
  word: 16 for each word that ``pack`` completed for the channel, whether the
  buffer took it or not;
* F, its fill: the bytes that the channel holds in its elastic buffer, its
  write queue, its staging and the reads between them. F rises by 16 for
  each word that the buffer takes, and falls by each byte mapped, by 16 for
  each word discarded, and by the staging bytes cleared;
* whether the channel starts: its current Cm is 0, it held less than one word
  (F below 16) at the set word of multiframe n - 1, and no byte was offered to
  it in the window before, between the set words of multiframes n - 2 and
  n - 1.

The timing generator then sends the ts of every channel in the next page with
words S + 1 to S + 16. With M that ts and C the ΣCnD of the current set, the
next set is

.. code-block:: text

   T = W + floor((F - 256) / 4) - floor(5 M / 16) + C
   Cm = 0,           ΣCnD = 0          if M = 0, T < 0 or the channel starts
   Cm = P,           ΣCnD = 0          if floor(T / M) > P
   Cm = floor(T/M),  ΣCnD = T - Cm * M otherwise

C carries the part of an entity that the truncating division left into the
next multiframe, so that Cm averages T/M and the fill does not settle by up to
2M bytes higher or lower with the fraction of W/M. The quarter of the fill's
distance from 256 bytes returns the fill within a few multiframes, and as a
quarter, not a half, it does not turn the in-flight bytes of a superblock,
which shift one window's W against the next, into swings of Cm. On average
T equals the bytes mapped, so the fill settles where floor((F - 256) / 4)
equals floor(5M/16), near 256 + 5M/4 bytes: about 256 for a channel of few
slots, which leaves room for client bursts, and 356 for a channel on all 80
slots, whose staging and refill reads hold about 1.2 M bytes. W saturates at
2^17 - 1 words. W and F are taken in the cycle in which the set word reaches
the byte position loop, before its own bytes.

The next set also holds whether the channel waits for its first Cm, the state
in which the elastic buffer trims it. A channel waits from a core reset, and
after a set word that leaves its next Cm at 0 while it has no slots, starts,
waits already, or holds less than one word. It waits until the first
multiframe that maps it at a Cm above 0, and every next set computed while
the timing generator is out of lock makes it wait. A client that is carried
keeps more than one word in its buffer at every set word, so a multiframe at
Cm = 0 never makes it wait.
The divisions run one channel at a time, 17 cycles each, and end long before
word 512. The next set is forced to 0 when the set word is computed
while the timing generator is out of lock. The sets swap when the word index
wraps to 0.

A client may start anywhere in a multiframe, so the window in which it starts
can hold any part of its rate, and the 256 bytes that the trim holds cannot
make up for a Cm taken from it. A channel that starts is therefore held at
Cm = 0 for one more multiframe, and its first real Cm comes from a window that
its client filled from the start. Until that Cm is used the trim holds F at
256 or less. A client fast enough to give T of at least M from one window's
bytes has its data start in the second multiframe after the one in which its
first word is offered, or in the third when that word comes after the set
word. A slower client waits until its trimmed bytes raise T to M. It may skip
windows, but it then holds its bytes, so it is never taken as starting again.

A JC request reads the announcement registers. The slice copies each
channel's next set into them when the framer requests word 512 of a
multiframe. The computed words run ahead of the requests, so the next set of
multiframe n + 1 can exist while the framer is still in multiframe n; the
copy keeps the announcement tied to the framer's multiframe.

Slot map pages
~~~~~~~~~~~~~~

Each slice has a slot map of 80 entries (owner channel and valid) in an
active and a standby page, in the top. The ts of a channel in a page is the
number of valid entries that it owns. Software writes the standby page and
commits it. A commit that reaches the core before the slice's set word is
armed there. From the set word on, the next Cm and the JC owner lookup use
the standby page, and the pages swap with the sets when the word index wraps
to 0. A commit that comes after the set word waits for the following
multiframe. Channel enable and ts are held in the page: a channel is enabled
in a page when it owns an entry. From the commit until the core reports the
swap, the slice's ``switch_pending`` bit is set and writes to its standby
page get ERROR, so that the page that goes live is the one committed.

Framer cadence
~~~~~~~~~~~~~~

The number of ``core_clk`` cycles in a multiframe stands for the server rate.
Each multiframe maps what a channel was offered between the two set words
before it, which lie mostly in the multiframe before, so the fill follows a
change of that number with a lag. A multiframe that is Δ cycles longer than
the one before leaves rΔ more bytes in the buffer, where r is the client's
rate in bytes a cycle. The multiframe after it maps the old measure and adds
rΔ again, and the fill term of T takes the 2rΔ back over the multiframes that
follow. A shorter multiframe takes as much from the fill. A cycle without a
payload request leaves r bytes that the mapping takes back only later in the
multiframe, so a run of G such cycles moves the fill by rG from its course.

A client's rate is below that of its slots, M/8 bytes a payload request, so r
is below 10 bytes a cycle. Within a multiframe the fill moves away from its
value at the set word: by the difference between the bytes that the Cm in use
maps and those that arrive, by the JC requests, in whose cycles bytes arrive
and none are mapped, by the M bytes of each data round, and by a superblock's
words, which reach the buffer together, and the client's bursts. The fill
must stay above the 1.2M bytes that a channel's staging and refill reads hold
(96 bytes on 80 slots), and its buffer must never hold 32 words when a word
arrives.

The fill check of the reference model (``make model-check``) follows one
channel cycle by cycle from its client's start, with the trim, the rule of
*Cm and ΣCnD*, and a refill that reads a word from the third cycle after the
buffer takes it, in its bank's cycle, while fewer than four words are read
ahead. It runs 40 multiframes of 1,024 words with 14 JC requests in each
window, for every slot count from 1 to 80 at 2%, 4%, ... 98% and 99% of the
slots' rate, FC and SDI clients in single words and in bursts of five words,
at a steady cadence and with a cadence that changes by one cycle every
multiframe. At 121,600 words it runs 1, 2, 8, 10, 33, 40, 79 and 80 slots at
33%, 66% and 99% for 8 multiframes with 80 JC requests in each window. No
run drops a word or trims a channel that maps:

.. list-table::
   :header-rows: 1

   * - ``MF_LENGTH``
     - Runs
     - Lowest fill above 1.2M
     - Most words held
     - 80 slots, fill at the set word
     - 80 slots, fill
   * - 1,024
     - 24,000
     - 42 bytes
     - 32 of 32 (22 runs hold 31 or more)
     - averages 350 to 366 bytes
     - 142 to 546 bytes
   * - 121,600
     - 144
     - 103 bytes
     - 30 of 32
     - averages 341 to 405 bytes
     - 220 to 512 bytes

The runs that come nearest a full buffer are those of 71 to 80 slots at 2%
to 52% of their rate in bursts of five words, and one of a single slot at 99%
(31 words). On many slots a few data rounds of M bytes and a superblock that
arrives at once move the fill by 2M or more, and the first real Cm, taken
from one window's W, can fall short by a superblock. Three runs fill all 32
words and drop nothing: 71 slots at 2% and 77 slots at 4% (FC) in their
second mapped multiframe, and 75 slots at 26% (SDI, with the changing
cadence) in their 29th. The fill check therefore shows that the design
absorbs, at every tested client rate and slot count and at both lengths:

* a change of at most one cycle in the number of cycles of a multiframe from
  one multiframe to the next;
* runs of at most one cycle without a payload request.

The check models a channel alone in its slice, whose refill is served in
every cycle of its bank. A channel whose reads wait behind other channels
holds more words at the same fill.

Timing generator and lock
-------------------------

``tgen`` follows the framer's requests. Its request counter counts
``frm_word`` requests in the multiframe and predicts the index of the next
one, wrapping at L. A marker (``frm_mfs`` with ``frm_word``) at a predicted
index other than 0 is misplaced: ``tgen`` leaves lock and aligns its
counters to the marker. A request predicted at index 0 without a marker is a
missing marker: ``tgen`` leaves lock and keeps counting. Out of lock, a
marker at the predicted index 0 counts as one in place; a misplaced or
missing one resets the count. ``tgen`` locks at the second marker in place in
a row. After reset it is out of lock, counts requests without judging them
until the first marker, aligns to it, and locks at the third. Words already
issued when lock is lost keep their index and their stuff flag; an alignment
moves the compute index to the number of issued words not yet requested.

The compute side of ``tgen`` issues words to the slices ahead of the
requests: it issues word i + 1 while fewer than AHEAD = 24 issued words have
not yet been requested. Its word index is aligned together with the request
counter. Each issued word carries the owners of its 10 lanes from the active
page, and flags for word 0, the set word, the first word of a round and
stuff. While out of lock every issued word is marked stuff: all its lanes
carry 0x00 and no bytes are consumed. Because the next set is forced to 0 at
a set word computed out of lock, the first locked multiframe carries only
stuff, while its JC words announce the first real Cm. Client data starts in
the multiframe after it. The same holds after every reset.

JC words are answered with Cm = 0 and ΣCnD = 0 while the request side is out
of lock. Until the core is configured after a reset, ``tgen`` acts as out of
lock in the same way: every issued word is stuff and every JC request is
answered with zeros, because the replay of the slot maps, one crossing per
entry, can outlast the relock. The first multiframe whose set word is computed
both locked and configured is the first to announce a real Cm, and client data
starts in the multiframe after it.

The compute side issues from the decoded request, one cycle after the port
register, and AHEAD counts against that request. Each slot table keeps its
own copy of the issued word, and arming and the swap act on that copy; the
announced page is taken from the decoded request for word 512.

Latency
~~~~~~~

A request sampled at rising edge k is answered at edge k + LAT, LAT = 10:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - k
     - port register of ``frm_*`` in the east edge column
   * - k + 1
     - request decode in the top; the JC slot registered next to each slot
       table
   * - k + 2
     - JC owner lookup; request pipeline register
   * - k + 3
     - pipeline register, carrying the owner (equal for all slices)
   * - k + 4
     - slice input register
   * - k + 5, k + 6
     - FIFO read or JC word, CRC
   * - k + 7
     - slice output register
   * - k + 8
     - pipeline register in the east edge column
   * - k + 9
     - port register of ``payN_*``; the framer samples it at k + 10

Loop filter
-----------

``lpf`` regenerates the egress clock of each of the 64 clients. An update
(client c, Cm, ΣCnD) gives the sample r = 1024 Cm + ΣCnD (24 bits). The
client's state is kept in two SRAMs: the integrator I (64-bit two's
complement) and the frequency word F (64-bit unsigned, 32 integer and 32
fraction bits) at words ``{c, 0}`` and ``{c, 1}`` of ``fakeram7_128x64``, and
the four previous samples h0 (newest) to h3 at words ``{c, 0}`` to ``{c, 3}``
of ``fakeram7_256x32``. With ``kp`` and ``ki`` from ``LPF_GAIN``:

.. code-block:: text

   avg = (4 r + h0 + h1 + h2 + h3) >> 3            24 bits
   t   = avg << 40                                 64 bits
   e   = t - F                                     65-bit signed
   I'  = I + (e >>> ki)                            64 bits, modulo 2^64
   F'  = F + (e >>> kp) + I'                       saturated to 0 .. 2^64 - 1
   fw_word = F'[63:32]
   h3, h2, h1, h0 = h2, h1, h0, r

A valid bit per client, cleared by the core reset, makes the first update of
a client start from the nominal state h0 = h1 = h2 = h3 = r, I = 0 and F = t,
which gives ``fw_word`` = {r, 8'h00}. An update reads two words of the first
SRAM and four of the second and writes them back, 8 SRAM cycles with the
state spread this way, so the filter takes one update each 8 cycles. Updates
wait in a queue of 64 entries. Updates leave the queue at
least 8 cycles apart, and the accesses are scheduled so that every write-back
of an update lands before the next update reads the same word. An update for
a client whose previous update is still in the pipeline therefore reads the
state that the previous one leaves, with no forwarding path, and the result
equals sequential processing in arrival order. The upper 8 bits of a history
word are written as 0 and ignored on read. The queue's entries are clocked
through one clock gate each, because most of them hold still.

Register file and crossings
---------------------------

``regs`` is the AHB-Lite slave. It keeps a copy of every core-side
configuration register and table: ``MF_LENGTH``, ``LPF_GAIN``, the 64
``CHAN_CFG`` and both physical pages of each slot map with the active-page
select. Software's ``SLOT`` writes go to the standby page of the copy and of
the core.

A core-side access crosses by a four-phase request and acknowledge handshake.
The AHB side holds address, data and direction, then raises the request. The
core side synchronizes the request, acts on its rising edge, holds any read
data and raises the acknowledge. The AHB side synchronizes the acknowledge,
takes the read data and drops the request, and the core drops the
acknowledge when it sees that. Events from the core (lock lost, lock regained,
page switch done for each slice, request clash) cross as toggles through
synchronizers, and levels (``locked``, ``configured``, the active page of
each slice) through synchronizers. The core reset crosses as a flag with an
acknowledge of its own (see *Core reset alone*).

Partition interface
-------------------

Both masters of ``ttt_slice`` have these ports. Every one is in
``core_clk``. The top drives every input from a register, and takes every
output into a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Description
   * - ``core_clk``
     - in
     - south
     - clock pin (see *Pins*)
   * - ``core_rst_n``
     - in
     - south
     - synchronized core reset from the top, active low
   * - ``scan_en``
     - in
     - south
     - shift enable and clock-gate test enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - south
     - scan chains; ``scan_out`` is 0 before scan insertion
   * - ``cli_valid``, ``cli_chan[3:0]``, ``cli_data[99:0]``
     - in
     - west
     - client bus, as ``cliN_*``
   * - ``pay_valid``, ``pay_data[79:0]``
     - out
     - east
     - answer to each request, from the slice's output register
   * - ``sch_valid``
     - in
     - south
     - a word to compute
   * - ``sch_first``, ``sch_set``, ``sch_round``, ``sch_stuff``
     - in
     - south
     - the word is word 0, the set word, the first of a round; all stuff
   * - ``sch_own_valid[9:0]``, ``sch_owner[39:0]``
     - in
     - south
     - owner of lane j in the active page: valid bit j, channel bits
       4j + 3 to 4j
   * - ``sch_ts_chan[3:0]``, ``sch_ts[6:0]``
     - in
     - south
     - with ``sch_valid``: the ts of one channel in the next page; for a
       word after the set word it includes the set word's arming
   * - ``req_word``, ``req_oh``
     - in
     - south
     - a payload request (pops the FIFO), a JC request
   * - ``req_latch``
     - in
     - south
     - with ``req_word``: the request is for word 512; copy the
       announcements
   * - ``req_jc_zero``
     - in
     - south
     - with ``req_oh``: answer Cm = 0 and ΣCnD = 0
   * - ``req_owner_valid``, ``req_owner[3:0]``
     - in
     - south
     - with ``req_oh``: owner of the requested slot in the announced page
   * - ``cfg_rounds[13:0]``
     - in
     - south
     - P = L / 8, static while in service
   * - ``cfg_valid``, ``cfg_addr[4:0]``, ``cfg_data[15:0]``
     - in
     - south
     - configuration write: addresses 0 to 15 set the format of that
       channel (data bit 0); address 16 clears the flags of the channels
       whose data bit is 1. A clear registered by the slice at edge e clears
       ``stat_*`` at edge e + 1, and an event in that cycle keeps its flag.
   * - ``stat_ovf[15:0]``, ``stat_ufl[15:0]``, ``stat_err[15:0]``
     - out
     - south
     - sticky overflow, underflow and code error flags

A request whose ``req_*`` is registered by the slice at edge e is answered
by ``pay_*`` from the slice's output register loaded at edge e + 3. The
compute path from ``sch_valid`` to the output FIFO is valid-tagged, never
stalls, and takes at most 10 cycles; the top's path from the issue to
``sch_valid`` at the slice takes exactly 6. With AHEAD = 24 and a FIFO of 32
words, the FIFO neither runs dry nor overflows at a request every cycle.

Port budgets of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

Every slice port is registered on both sides. The top's register and its
buffers take at most 250 ps of the 714 ps period, so the slice's input
budget is an input delay of 300 ps on every input, and its output budget an
output delay of 300 ps on every output, against its own clock pin. The
client bus reaches the slice from the west edge column, where its port
register stands, and the payload leaves to the east edge column.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Wrapper
     - Use
     - Accesses per cycle
   * - ``u_slice*/u_xbuf0``, ``u_xbuf1``
     - ``fakeregfile_128x64``
     - ``ttt_ram_2p_128x64``
     - transcode buffers
     - 1 write and 1 read each
   * - ``u_slice*/u_ebuf0``, ``u_ebuf1``
     - ``fakeram_256x128``
     - ``ttt_ram_1p_256x128``
     - elastic buffers
     - 1 read or 1 write each
   * - ``u_lpf_state0``
     - ``fakeram7_128x64``
     - ``ttt_ram_1p_128x64``
     - loop filter I and F
     - 1
   * - ``u_lpf_state1``
     - ``fakeram7_256x32``
     - ``ttt_ram_1p_256x32``
     - loop filter history
     - 1

Every SRAM reads synchronously: the data of an access at edge e is on its
output after e and is registered next to the macro at edge e + 1, because the
macros take 218 ps from clock to output before derating. A read and a write
of one address in one cycle does not happen by construction. The macros have
only typical timing views, so their timing is derated by 10%, and every
figure that depends on them is an estimate. Their inputs need about 50 ps of
hold at every corner. The project has its own simulation model of each macro
(in ``sim/macros``), in which a write replaces the word.

Clock gates (``ttt_clock_gate``, an integrated clock gating cell) have their
test enable on ``scan_en``. Synchronizers (``ttt_sync``) have two stages.

Floorplan
---------

The outline is a rectangle 1.55 times as wide as tall, between the client
SerDes to the west and the line framer to the east. From south to north it
holds the top strip, then ``u_slice0`` to ``u_slice3``, each spanning the
width between two top-level edge columns, with a channel under every slice.
The top strip holds the AHB slave and register file, ``tgen``, ``slotmap``,
``lpf`` with its two SRAMs and the reset synchronizers. The loop filter's
SRAMs stand flush with the strip's south edge, their pins facing east, and end
at 0.62 of the strip's width. The plan put ``tgen`` and ``slotmap`` at the
strip's east end under the framer pins. A region holding them there split the
loop filter's queue between the demapper port and the filter and cost 280 to
340 ps (run record r03), so the placer arranges the units within the strip. It
puts the AHB side in the west, the slot maps in the middle and the loop filter
queue at the east end. The edge columns hold the port registers and buffers of
every west and east port.

The strip's units and the port registers are held in regions of the strip and
the edge columns through global placement only. The placer closes a region to
every cell outside its group, so that the repair and clock buffers of the
units inside would stand outside it, and in run r07 they filled the channels
and the edge columns beside them (45,433 tracks of global overflow). After
global placement the regions are removed, the port registers are legalized
where it left them and held there, and the netlist is repaired.

Every macro stands upright (R0, MX, MY or R180) and is placed and routed
against the kit's abstracts. A macro turned by 90 degrees cannot be built,
whatever its abstract allows, because ASAP7 is a FinFET process in which the
fins and gates of all cells and bit cells run one way (design review R16).
Because the upright ``fakeram_256x128`` is 84 um tall, more than the band that
a slice's area needs, the slice is hardened in two interlocking rectilinear
shapes of equal area. A shape is a band across the width with a tooth, in
which its elastic buffers stand, and a notch, into which its partner's tooth
comes. The lower shape (``u_slice0`` and ``u_slice2``) has its tooth above the
band and its notch cut into the band from the north. The upper shape
(``u_slice1`` and ``u_slice3``) has its tooth below the band and its notch cut
in from the south. The two slices of a pair fill a band of two slice heights
and one channel. The channel between them steps around both teeth, and the
channel between the pairs is straight.

Utilization counts standard cells, taps and macros over a partition's own
rectilinear core, not its bounding box, and is measured by the project's
floorplan check.

Outline
~~~~~~~

At 54%, the 19,021 um² of cells, taps and macros in the routed slice of the
first full pass (run r05) need a core of 35,224 um² in each shape. A core
stands back from its outline by 0.27 um at the south and north and by
0.54 um at the west and east.

The tooth holds both ``fakeram_256x128`` (16.72 by 84 um) upright and back to
back, 1.08 um apart, each facing an 8 um corridor in which its hold band
stands. With the margins that is 51.6 um, which the 0.054 um site grid rounds
up to 51.624 um. The tooth's core is the first whole number of rows that
holds the SRAM, 312 rows of 0.27 um. A notch is as deep as the partner's
tooth reaches beyond its band, and as wide as that tooth with a channel of
10 um (10.044 um on the site grid) at either side.

The band follows from the die. The die holds the top strip, which is 45 um
tall because the upright ``fakeram7_256x32`` is 42 um tall and needs its halo
and a row margin, and four bands, each above a 10 um channel. It is 1.55
times as wide as tall, and the slice spans it between edge columns of 8 um.
A shape's core is the band's core, plus the tooth's core beyond the band,
less the notch's core. Solving for the core area that the slice needs, and
rounding the band's core up to whole rows, gives the sizes below.

.. list-table:: Outline of a slice, derived
   :header-rows: 1

   * - Size
     - Value
     - Derived from
   * - Core needed
     - 35,224 um²
     - routed area at 54%
   * - Band
     - 67.5 um
     - 248 rows and the margins
   * - Slice width
     - 534.222 um
     - die width less the edge columns, on the site grid
   * - Tooth
     - 51.624 by 84.78 um
     - two SRAMs, their gap and two corridors, and 312 rows
   * - Tooth beyond the band
     - 17.28 um
     - tooth height less band
   * - Notch
     - 71.712 by 17.28 um
     - tooth with a channel at either side
   * - Slice beside its partner's tooth
     - 50.22 um
     - band less notch depth
   * - Neck, between a shape's notch and its tooth
     - 30.024 um
     - tooth and notch positions below
   * - Pair of slices
     - 145 um
     - two bands and one channel
   * - Core of each shape
     - 35,314.7 um²
     - band, tooth and notch
   * - Die, from the slice's solve
     - 550.222 by 355.0 um
     - strip, four bands and four channels

The teeth stand side by side about 44% of the width from the west end
(235.008 um), where the packer ends in the trial placements, with their
inner edges 20 um (20.034 um on the site grid) either side of that point.
The lower tooth stands west of it and the upper tooth east of it. The data
flow crosses the tooth once, as the elastic buffers' words. ``u_ebuf0`` (R0)
faces west to the packer and ``u_ebuf1`` (MY) faces east to the GMP engine.

.. list-table:: Shapes in the slice's frame (um)
   :header-rows: 1

   * - Shape
     - Band, y
     - Tooth, x
     - Tooth, y
     - Notch, x
     - Notch, y
   * - lower
     - 0 to 67.5
     - 163.350 to 214.974
     - 67.5 to 84.78
     - 244.998 to 316.710
     - 50.22 to 67.5
   * - upper
     - 17.28 to 84.78
     - 255.042 to 306.666
     - 0 to 17.28
     - 153.306 to 225.018
     - 17.28 to 34.56

The transcode buffers (``fakeregfile_128x64``, 33.6 um tall) stand upright
at 0.2 of the width from the west end, against the band's north edge, back
to back. The first faces west to the transcoder and the second east to the
packer. The kit's abstract of that SRAM leaves M4 free for 0.1 um inside
each edge, where its supply stripes begin 0.024 um beside the pins, and the
router put vias there in a trial route, which gave shorts and spacing faults
at the stripes. The floorplan therefore puts an M4 routing obstruction over
each transcode buffer, pins included, as the other SRAMs' abstracts have, and
the pins are reached along M4 from outside.

The front end (``u_front``) stands west of the tooth, and the GMP engine,
staging and payload (``u_gmp``, ``u_stage``, ``u_pay_tx``) east of it. Each
group is held with its logic cones in a region that stops 15 um short of the
tooth, where the elastic buffers' logic and the control stand. The
regions steer global placement only and are released before legalization.
In a trial placement without them the placer split the GMP engine and
staging about the upper shape's tooth, and the words between them overflowed
M6, the only horizontal layer across the SRAMs. The placer's density target
is 0.50, because at 0.62 (run r05) global routing overflowed at the staging
crossbar.

Slices in the top
~~~~~~~~~~~~~~~~~

The top places each slice's origin on the tracks of every pin layer, a grid
of 0.048 um across and 0.192 um up, which widens the channels a little. The
die is then 550.254 by 355.320 um, 195,516 um² and 1.549 times as wide as
tall. The die area is a limit of the top, at most 196,000 um².

.. list-table:: Slices in the top (um)
   :header-rows: 1

   * - Instance
     - Master
     - Origin, y
     - Channel under it
   * - ``u_slice0``
     - ``ttt_slice_lower``
     - 55.104
     - 10.104, above the strip
   * - ``u_slice1``
     - ``ttt_slice_upper``
     - 115.392
     - 10.068, stepped, with its tooth in ``u_slice0``'s notch
   * - ``u_slice2``
     - ``ttt_slice_lower``
     - 210.240
     - 10.068, straight
   * - ``u_slice3``
     - ``ttt_slice_upper``
     - 270.528
     - 10.068, stepped

Every slice's origin lies 8.016 um from the west edge, which is the width of
the edge columns. The bounding boxes of a pair overlap by 24.5 um across the
width by design, while the slices' outlines never overlap. The slices are set
in place directly, because the macro placer refuses overlapping boxes. A
slice's abstract is sized to its bounding box and blocked over its real
outline only, with an obstruction over the outline on each layer. The placer
still blocks a macro's whole bounding box, so no cell of the top stands in a
stepped channel. The top's cells stand in the strip, the straight channels and
the edge columns, never inside a slice's outline, and the routes to an upper
slice's south pins reach the stepped channel on M7 over the lower slice.
Those routes run about 60 um from pins 0.192 um apart, and the upper shape
drives most of its outputs with the delay cells of its hold repair. The top
therefore routes the 56 status and scan outputs of each upper slice with
three times the M7 spacing. Without that rule one scan output took 12.7 of
its 14.6 fF from its neighbours, and its slew of 0.351 ns broke the 0.32 ns
limit (run r08).

The project's floorplan check compares the real outlines from the abstracts,
and the top's cells against them (design review R22). Sign-off's macro check
compares bounding boxes and therefore reports the overlap of every pair. That
item is listed as a fault of the tool, and the outline comparison stands in
for it (design review R23).

Pins
~~~~

The west edge carries the client buses and frequency words, the east edge
the payload, framer and demapper ports, and the south edge AHB-Lite, scan,
clocks and resets. The north edge has no pins. The second revision's
reserved northern tenth begins at 0.9 times 0.94 of the base height, so no
west or east pin lies above 0.846 of the base height. The top's client and
payload pins of each slice lie level with that slice's pins where they can.
Those of ``u_slice3`` lie lower in its span, no higher than 10 um above its
origin, and the edge column carries them up.

A slice has its client bus on its west edge and its payload on its east edge,
low in the band, from 1 um above the band's south edge. Its schedule,
configuration, scan, clock and reset pins stand on a south edge. In both
shapes the clock pin lies at mid-width (267.084 um), at least 5 um from a
corner of its edge.

.. list-table:: South pins of a slice
   :header-rows: 1

   * - Shape
     - Edge
     - Pitch
     - Other pins
   * - lower
     - the flat south edge (y 0)
     - 0.384 um
     - either side of the clock pin
   * - upper
     - the tooth's foot (y 0)
     - 0.192 um
     - east of the clock pin, which lies 12.042 um from the foot's west end

The foot is the one stretch of the upper shape's south edge that lies on its
bounding box. The router takes the outside of a rectilinear outline as an
obstruction, so pins on the band's south edge (y 17.28 um) drew 152
end-of-line and 152 short markers against it in a trial route.

Second revision
~~~~~~~~~~~~~~~

The line DSP then takes 6% of the base height along the north edge, about
21.3 um. The strip cannot shrink below its upright SRAM, and the height comes
from the slices and the channels instead. Each slice gives about 3.3 um and
each channel about 2 um. The teeth keep their height, since the elastic
buffers do not shrink, and the notches deepen by what the band gives.

.. list-table:: Second revision, derived
   :header-rows: 1

   * - Size
     - Base
     - Second revision
   * - Die height
     - 355.32 um
     - about 334.0 um
   * - Band
     - 67.5 um
     - 64.26 um (236 rows)
   * - Channel
     - 10 um
     - about 8 um (8.046 um beside the teeth)
   * - Notch
     - 71.712 by 17.28 um
     - 67.716 by 20.52 um
   * - Slice beside its partner's tooth
     - 50.22 um
     - 43.74 um
   * - Core of each shape
     - 35,314.7 um²
     - 33,597.3 um²
   * - Utilization of the routed area of r05
     - 53.9%
     - 56.6% (58% allowed)

The second revision's floorplan takes the base's outline as the base's script
computes it and takes 6% off the die that the slice's solve gives (355.0 um).
The strip keeps its 45 um and each channel narrows to 8 um. The four bands
share the rest, and each band is rounded to the nearest whole row, which
leaves the channels about 7.9 um at the slice's solve and about 8 um in the
top's die. The notches keep their centres and narrow with the channels
beside the teeth. The upper shape's side pins move up with its band by
3.264 um, the whole number of 0.192 um steps nearest above its 3.24 um. The
tracks of both side pin layers repeat every 0.192 um, and a first layout that
moved the pins by 3.24 um swapped 90 neighbouring pins of the two layers
along the edge.

Every west, east and south pin keeps its coordinates, and the edge columns
absorb the vertical shift between the fixed top pins and the moved slice
pins. The netlist is kept apart from repair buffering and sizing. The scan
chains therefore keep the base's order, since a new order would change the
netlist and the register behind each scan output (design review R26). The
trees are built to the base's clock regions, and the shift hold that remains
is repaired by buffering.

The top's second revision starts from the base's final layout, from which the
fillers, taps, clock trunk and trees and every repair, hold and port buffer
are taken out. The buffer removal keeps one buffer of each chain that runs
through a slice, between the slice's scan output and the top's port (32 in
run r08). The base's floorplan script then lays the netlist out around the
revision's shapes. Each slice's origin lies on the block grid, which widens
the channels, so channels of 8 um end the die at 334.8 um, above the
334.0 um that the revision keeps (a trial floorplan of run r08). The top's
channels are therefore planned at 7.9 um, and the die is 550.254 by
333.990 um.

.. list-table:: Slices in the top, second revision (um, run r08)
   :header-rows: 1

   * - Instance
     - Origin, y
     - Channel under it
   * - ``u_slice0``
     - 52.992
     - 7.992, above the strip
   * - ``u_slice1``
     - 104.640
     - 7.908, stepped
   * - ``u_slice2``
     - 197.376
     - 7.956, straight
   * - ``u_slice3``
     - 249.024
     - 7.908, stepped

Every signal pin of the top is then put back on the base's shapes, so the
client and payload ports of ``u_slice2`` stand 12.864 um above its pins,
which the edge columns carry. The revision's own northern tenth begins at
300.591 um, above every west and east pin. Placement and tree repair buffer
and size cells but copy no gates, and the top's six chains keep the base's
order. The pin comparison of both revisions' final layouts runs in
``make signoff``, and its twin must fail on a copy with one pin moved.

Power grid
----------

A slice routes signals on M1 to M6. Its grid has M1 and M2 rails along the
rows and M5 and M6 straps, and its M6 straps are its supply pins. With every
SRAM upright, the core's M5 straps cross the SRAMs' M4 supply stripes, and a
macro grid joins M4 to M5 where they cross. The top routes signals on
M1 to M7. It has rails and M5 and M6 straps over its own rows, M7 straps over
the whole die that join the slices' M6 pins, and a mesh on M8 and M9. Both
loop filter SRAMs stand upright and have the same macro grid from M4 to M5.

The static IR drop limit of 3% per rail is shared as 1.0% inside a slice and
2.0% at the top, since the drops of the two levels add. Both levels' drops
are measured at the power corner of the sign-off configuration, TT at 0.7 V,
with the activity of the ``workload`` run, and given as a share of 0.7 V. At
a fixed activity the current scales with the supply, so the drop's share of
the supply depends little on the supply, and the share at 0.7 V stands for
the timing corner's 0.63 V as well (design review R25). The project's solve
of the top uses the same 0.7 V.

The top's feed points are stated in its sign-off configuration at the pitch
of the chip grid above it. Each ``fakeram_256x128`` counts 3 mW and every
smaller macro 1 mW. At the top each slice counts with the power of its own
sign-off run, its SRAMs included, drawn along its M6 pins (design review
R15). Sign-off's solve draws a hardened block's power at one point, so the
project's solve with the power along the pins stands in for the top's share.

Clock tree and scan
-------------------

Slice tree
~~~~~~~~~~

A slice is about 534 um long and 67.5 um tall. Its clock tree is a planned
spine, not a stock tree. From the clock pin a balanced trunk runs east and
west along the middle of the band (y 33.75 um in the lower shape, 51.03 um
in the upper) on M5 and M6, with wires of double width and double spacing.
The slice is cut into regions about as wide as the band is tall, a power of
two of them so that the trunk is balanced, which gives eight regions 66.8 um
wide. Every spine cell stands clear of the SRAMs.

.. list-table:: Slice clock spine
   :header-rows: 1

   * - Cells
     - Count
     - Place
   * - ``BUFx16f_ASAP7_75t_L``, root
     - 1
     - on the trunk above the clock pin
   * - ``BUFx16f_ASAP7_75t_L``, trunk
     - 2, then 4
     - at the middle of the span that each drives
   * - ``BUFx12f_ASAP7_75t_L``, taps
     - 8
     - at the middle of each region
   * - ``BUFx4_ASAP7_75t_L``, pads
     - as needed
     - ahead of a tap
   * - ``BUFx8_ASAP7_75t_L``, SRAM clocks
     - 1 per SRAM
     - beside the SRAM's clock pins, fed from the trunk one level above the
       taps

Registers go to their region's tap by location. The tree builder builds the
clock gates' output nets first and then each tap's tree, which then counts
the delay behind each gate. A gate whose registers arrive more than 15 ps
ahead of the other registers of its region is padded ahead of its clock pin.
Each tap is padded until its region's mean arrival lies within 15 ps of the
latest region's. The spine then stays as built.

The tree is built and balanced on estimated clock wires with the resistance
of M5, where the clock is routed. The platform's default estimate for clock
wires is about three times that, which made a gate's long and lightly loaded
branch look slow. In the first layout of run r08 the GMP loop's round gate
stood 9 ps late against its region on the estimates and 49 ps early once
routed, so that its 180 accumulators were clocked 100 ps before
``u_gmp.s0_first``. With the M5 estimate no gate lies more than 14 ps from
its region once routed, and the mean register arrivals of the regions lie
between 329 and 345 ps (lower) and 359 and 400 ps (upper) at SS.

The SRAMs are clocked ahead of the registers, about 185 ps at SS in the trial
runs. Their inputs then need no hold padding, because no SRAM input path is
near its setup limit. The stock tree of run r05 had 9 to 13 levels and 359 to
376 ps of latency at SS, and hold repair at FF took 20,400 buffers, which
raised utilization from 56.9% to 61.7%. Because the 5% OCV acts on the part
of the tree that two registers do not share, the spine keeps the latency low
and shared, and the scan links are reordered by region (see *Scan chains*).
In trial runs of the tree stage the spine with the reordered chains needed
about 3,500 hold cells in the lower shape and 3,000 in the upper, against
about 19,500 with the stock tree, and setup after repair was level with the
stock tree's. The routed shapes of run r07 hold 6,057 and 6,698 hold cells,
against 24,106 in r05: 895 and 846 on scan links (17,774 in r05) and none at
the SRAMs (1,528). The regions' mean arrivals are padded to within 15 ps of
each other, which still left 74 ps between a launch and a capture region on
the GMP loop of the upper shape in r07. Hold repair added 3,932 cells to the
lower shape and 5,265 to the upper one in run r08.

The slice's timing views are written from an SDC without a driving cell on
the clock, one corner a session. Their clock tree path gives each shape's
latency. They are timed as the sign-off timer reads the partition, without the
allowance for crosstalk that the layout steps keep, because sign-off checks
each view's minimum period at the top's clock pins: with the allowance the
upper shape's view gave 826 ps, where sign-off read the shape itself with
setup met (run r08). The upper shape's ECO stage therefore repairs setup on
its extracted routes timed as the views are, to a margin of 14 ps, and takes
the allowance up again: 10 ps of the top's period, and 4 ps for the wires
that the repair changes. Its slow view gave 717.72 ps before that repair and
700.26 ps after it (run r14).

Top tree
~~~~~~~~

``core_clk`` enters at the middle of the south edge. The top builds a trunk up
the centre of the die, with a repeater beside each tap. The tap of a lower
slice stands in the channel under its clock pin. An upper slice's clock pin
faces the stepped channel inside its pair's bounding boxes, where the placer
sets no cell, so its tap stands in the straight channel under the pair, 3 um
east of its partner's. The taps are trimmed so that the tap delay plus each
shape's latency is the same for all four slices, because every top register on
a port path must lie within 5% of the period of the mean arrival (design
review R12).

The top's registers stand in regions that the slices' bands keep apart: the
strip, the straight channels and the stretches of each edge column beside
the slices. One tree over all of them put its buffers in the channels,
41 levels deep, with 369 ps of skew in a trial. Each region therefore has
its root at the centre of its loads, under the top's root beside the clock
port, so that the trunk and the top's trees part at the port. The tree
builder clusters each region by itself and buffers its wires at most every
40 um, so that their delay is mostly cells and scales from SS to FF as the
strip's does.

Every region is balanced to one target, the latest tap delay plus shape
latency. While the latest region is late, trim cells go ahead of the trunk,
and a region that is early gets trim cells ahead of its root. The tree stage
builds the trunk, the taps and the trees, routes the top globally and
balances on those parasitics, since placement's estimates put the top's
registers 121 ps and the taps about 45 ps later than the extracted routes of
run r05 did. A trim cell goes in ahead of each tap that the routes leave
short, so that the tap's own buffer still drives the wire to the slice's
pin. Each trim is timed as each buffer and delay cell of the kit between about
18 and 90 ps at SS, and the one nearest the goal that does not pass it
stays. Setup and hold are then repaired on the same parasitics, so that the
paths between the top and the slices are repaired against the clock as it
will be routed. The ECO stage times the clock again on the extracted routes
and trims once more. Skew, insertion delay and flat timing across the
hierarchy are measured by the project's own scripts.

Hold repair
~~~~~~~~~~~

Hold is repaired after the tree at SS and FF together, with a margin of 4 ps
for the few picoseconds that flat timing reads worse than a partition alone,
then on the scan shift paths, which the functional constraints hold off with
``scan_en`` at 0. The paths from the scan inputs and to the scan outputs are
false in the functional constraints, so the top's ECO stage repairs shift
hold with those exceptions taken back. A partition's port registers and every
register on a short path take hold buffers, because at FF a clock-to-output
of about 20 ps stands against 8 ps of uncertainty, the tree's skew and the 5%
derate.

Scan chains
~~~~~~~~~~~

A slice has 8 scan chains, and the top 4 in ``core_clk`` and 2 in
``ahb_clk``. Flip-flops are swapped for scan flip-flops after the floorplan,
and the chains are stitched by location after the first global placement. A
slice's chains are then reordered after the tree, because a link across
branches of the tree takes their variation as skew and needs hold buffers.
Each chain takes its flip-flops in the order of the tree, regions west to
east and nearest neighbour within a leaf, and keeps its first and last
flip-flop beside their ports. In a trial, 20,980 of the 22,512 links of the
lower shape lay under one leaf of the tree. No chain ends on a synchronizer's
first stage, and ``scan_en`` gets a buffer tree. The two flip-flops of each
reset synchronizer have an asynchronous reset and stay out of the chains.

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and every output drives at least
4 fF.

Verification
------------

The self-checking testbench of ``ttt_mapper`` is written from this
specification and the interface manual, with a reference model that predicts
every client byte stream, every payload word from the Cm that the JC words
announce, every JC word and every frequency word. The payload checker works as
the far-end demapper. It also fails a channel whose client sends while its
slots carry Cm = 0 for four locked multiframes, and an announced Cm and ΣCnD
that no fill and offered-word count can give under the rule of *Cm and ΣCnD*.
A slow client, whose first real Cm waits until its trimmed bytes raise T to M,
gets a longer limit from the run: four multiframes plus those in which it
offers 256 bytes and one burst. Such a channel must have client bytes checked
by the end of the run.
The slices are tested where they stand. The runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``workload``
     - All 80 slots of every slice assigned to 12 channels mixing FC-400,
       FC-800 and SDI, a payload request in every cycle but the paced JC
       requests, 1,024-word multiframes; prints ``FIGURE
       payload_bytes_per_cycle``
   * - ``resets``
     - Each reset alone in mid-traffic, an access in the first cycle after
       each, a partly written standby page across a core reset. Then both
       resets, two small channels a slice, whose configuration is replayed
       before the timing generator can lock again, and core resets of 50 ps
       to 2.9 ns. Resets over 2 and 4 ``core_clk`` edges after odd numbers of
       switches, clashes and locks, with the event bits checked after the
       replay. Resets 0 to 12 ns after a ``COMMIT`` of every slice, whose
       switch must be cancelled. Resets up to 1.2 us into the replay that
       follows a core reset of 5 to 100 cycles, after which the core must
       lock at the kept ``MF_LENGTH`` and map again
   * - ``markers``
     - Late, early and missing markers, stuff and JC checks while out of
       lock, relock, the first locked multiframe
   * - ``disparity``
     - One bit error at every bit position of a group; the disparity sequence
       of design review R20
   * - ``codes``
     - Every 10-bit code group at both disparities, K28.5 and K28.2 at every
       bus word position, errors on one channel at a time
   * - ``slotmap``
     - Enable, resize and disable in service, a commit in the last words of a
       multiframe, writes during a pending switch. Beside them an FC channel
       on all 80 slots of slices 1 and 2, at 80% and 79.1% of their rate in
       bursts of five words, starts when its page goes live, with 14 JC
       requests in every window. Overflow and underflow flags stay clear
   * - ``jc``
     - Cm changing every multiframe, checked against its announcement
   * - ``starts``
     - Slice 1 maps its first multiframe of an SDI channel on 71 slots while
       two channels of one slot beside it, whose clients paused across a set
       word, are at Cm = 0 and trim. Then slices 0, 2 and 3 carry SDI
       channels on 40 slots, two of them in slice 0, whose clients are silent
       and then start at 10% to 99% of their slots in mid-multiframe, just
       after and just before a set word. Beside them SDI channels of one
       slot start at 10% (a burst of five words every fifth window), 33%
       and 40%, whose Cm falls to 0 for a multiframe after a window without
       a superblock, and the run lasts until each maps. Every byte is
       checked, and overflow and underflow flags stay clear
   * - ``lpf``
     - Bursts over the queue, back-to-back updates of one client, the first
       update of every client after reset
   * - ``ahb``
     - Transfers of every size, back to back, wait states and every ERROR
       case
   * - ``restart``
     - Every channel configuration written again in service with its own
       format, sixteen format changes between FC and SDI checked byte for byte,
       then channels 0 and 11 of every slice changed to the other format and
       back, then one client a slice stopped until its channel runs dry, its
       underflow flag, and the channel mapping again

``FIGURE payload_bytes_per_cycle`` is the lowest over the four slices of the
payload bytes delivered and matched against the model, divided by the cycles
in which the framer requested a payload word, over whole mapped multiframes.
The JC requests (15 in each multiframe of 1,024 words in this run) take
cycles of their own, in which no payload word is requested.

The reference model's rate check (``make model-check``) runs worst-case
traffic through the packer's take rule over every offset from 0 to 127 and
through the bank alternation of the elastic buffers, and fails when either
rule is broken on purpose. Its fill check follows the rule of *Cm and ΣCnD*
and the trim over slot counts and rates (*Framer cadence*), and fails with
the rule that took F halved, without C, and trimmed every channel at Cm = 0.

The sign-off command judges both levels. The checks that it does not make are
the project's own, and each has a twin target that runs it on a broken input
and must fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Limit
   * - Every scan chain flushes a pattern in ``shift`` mode, on both levels'
       final netlists
     - ``scan-flush``
     - every scan flip-flop on a chain of one clock, chain lengths as traced
   * - No control output is unknown after reset, in four states, and the
       outputs hold their reset values (interface manual, *Clocks and resets*)
     - ``reset-sim``
     - 16 outputs
   * - Request-to-word latency of every payload and JC request
     - ``request-latency``
     - 12 cycles
   * - Placed design against the floorplan and scan targets
     - ``check-floorplan``
     - utilization, keep-outs, pin sides, macro orientation, chains, layers
   * - Partition utilization and channel widths of the final layouts, and
       the top's cells against the slices' outlines from their abstracts
     - ``check-partitions``
     - 54% (58% in the second revision), channels at most 12 um, no top cell
       inside a slice's outline and no two outlines overlapping
   * - SLVT share of each level and of the whole block
     - ``slvt-share``
     - 32% of cells
   * - Clock skew and insertion delay at each level, SS and FF; the four
       slice taps with each shape's latency, and the spread of the top's
       port registers
     - ``clock-skew``
     - taps within 10 ps, port registers within 5% of the period of the mean
   * - Flat timing across the hierarchy, SS and FF, ``func`` and ``shift``
     - ``flat-timing``
     - no negative slack
   * - Pins of two layouts of the top on the west, east and south edges
     - ``compare-pins``
     - no pin moved; none on the north edge
   * - Static IR drop of the top on each rail, with each slice's power drawn
       along its M6 pins (sign-off draws it at one point of the slice)
     - ``ir-top``
     - 2.0% of the supply
   * - Router markers and nets without wires in the final route
     - ``route-check``
     - 0
