Pelion-TTT interface
====================

This manual gives what is seen at the ports and registers of ``ttt_mapper``
and of its slice partition ``ttt_slice``. Every figure that a testbench needs
to predict a port is stated here or in the specification's sections on data
formats and GMP. All bit vectors are numbered with bit 0 as the least
significant bit. Where a stream is sent over a vector, the bit or byte that
comes first in time stands at the most significant end.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1,399.68 MHz (714.449 ps) in ``func``, 100 MHz in ``shift``.
   * - ``core_rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer in ``core_clk``.
   * - ``ahb_clk``
     - in
     - AHB-Lite clock, 500 MHz in ``func``, where no other rate is supported,
       and 100 MHz in ``shift``. Asynchronous to ``core_clk``.
   * - ``ahb_rst_n``
     - in
     - AHB reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer in ``ahb_clk``.

A core reset alone and an AHB reset alone are described in the specification
under *Core reset alone* and *AHB reset alone*. The short form for a user of the ports is:

* While ``core_rst_n`` is low, ``payN_valid``, ``payN_data``, ``fw_valid``,
  ``fw_client`` and ``fw_word`` are 0, the frequency words from the second
  rising edge of ``core_clk`` after it falls and the payload ports from the
  third, and the client bus, the framer
  inputs and the demapper inputs are ignored. AHB accesses to core-side
  registers get an ERROR response while ``STATUS.core_up`` is 0.
* A ``core_rst_n`` pulse of any length, down to a fraction of a ``core_clk``
  cycle, resets the core as a long one does and is followed by the replay.
  ``STATUS.core_up`` is 0 from about 5 ns after ``core_rst_n`` falls until
  about 10 ns after it rises, and for at least 10 ns.
* After ``STATUS.core_up`` rises, core-side AHB accesses are held with wait
  states until the register file has written its kept configuration into
  the core again. ``frm_*``, ``dmp_*`` and client words are taken from the
  fourth rising edge of ``core_clk`` after ``core_rst_n`` rises. No mapping
  takes place until the timing generator has
  locked again and the core is configured.
* While the AHB side is in reset, the slave accepts no transfer: it drives
  ``ahb_hreadyout`` = 0, ``ahb_hresp`` = 0 and ``ahb_irq`` = 0. The core keeps
  running on its configuration. The synchronized reset releases at the second
  rising edge of ``ahb_clk`` after ``ahb_rst_n`` rises, and ``ahb_hreadyout``
  rises with it, so a transfer started in the first cycle after the reset
  waits and is then served normally. Core-side accesses wait further until
  the core's acknowledge has been seen low. Holding ``ahb_hreadyout`` low in
  reset departs from the AHB-Lite recommendation to drive it high there; it
  keeps a master that leaves reset first from ending a transfer that the
  slave cannot take.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. 0 in ``func``. Also the test enable of every clock gate.
   * - ``scan_mode``
     - in
     - 0 in ``func``, 1 in ``shift``. Holds the synchronized resets inactive.
   * - ``scan_in[37:0]``
     - in
     - Chain inputs. Bits 0 to 3 are the top's ``core_clk`` chains, bits 4
       and 5 its ``ahb_clk`` chains, and bits 6 + 8k to 13 + 8k the eight
       chains of ``u_slice``\ k.
   * - ``scan_out[37:0]``
     - out
     - Chain outputs, numbered as ``scan_in``. 0 before scan insertion.

Client buses (west edge)
------------------------

One bus for each slice, N = 0 to 3, all in ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cliN_valid``
     - in
     - The bus carries a word in this cycle.
   * - ``cliN_chan[3:0]``
     - in
     - Channel of the word, 0 to 15. Words of channels at or above the
       slice's ``CHANNELS`` are dropped.
   * - ``cliN_data[99:0]``
     - in
     - Ten 10-bit code groups of the channel. Group 0, the first in time, is
       ``cliN_data[99:90]``. Within a group the bits are ``abcdeifghj``
       from bit 9 down to bit 0.

The bus has no backpressure. It gives a channel at most 5 words in a row;
longer bursts of one channel can complete two superblocks of that channel
before the packer has taken the first, and overwrite it in the transcode
buffer. The sum of the client rates of a slice, counted
after transcoding, must stay below the rate of the tributary slots that the
slice's active slot map gives them. A channel whose code groups arrive faster
than its slots carry fills its elastic buffer, which then drops whole words
and sets the channel's overflow flag. A client below that rate is carried
whole, also when a window completes none of its superblocks and its Cm falls
to 0 for one multiframe. A client sends at a steady rate. One that stops runs
its channel dry, which sets the underflow flag. When it resumes, a channel
that held less than one word at a set word with its next Cm at 0 waits for
its first Cm as a starting channel does, keeping only its newest 16 words;
any other channel can drop whole words, with the overflow flag, until its Cm
has followed.

Payload (east edge)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``payN_valid``
     - out
     - A payload word or a JC word is on ``payN_data`` in this cycle.
   * - ``payN_data[79:0]``
     - out
     - Lane j (0 to 9) is ``payN_data[79-8j:72-8j]``. 0 when ``payN_valid``
       is 0.

Framer marker (east edge)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``frm_word``
     - in
     - Requests the next payload word from every slice.
   * - ``frm_mfs``
     - in
     - With ``frm_word``: the requested word is word 0 of a multiframe.
       Ignored without ``frm_word``.
   * - ``frm_oh``
     - in
     - Requests the JC word of tributary slot ``frm_ts`` from every slice.
   * - ``frm_ts[6:0]``
     - in
     - Tributary slot of the JC request, 1 to 80. Read only with ``frm_oh``.

A request that is sampled at rising edge k of ``core_clk`` is answered at
rising edge k + LAT, with LAT = 10: at that edge every ``payN_valid`` is 1 and
``payN_data`` holds the word. In the cycles that answer no request,
``payN_valid`` is 0. Both kinds of request may come in any cycle, also in
consecutive cycles, and the framer sends at most one JC request in any 32
consecutive requests. A framer of the full multiframe sends one JC request in
each frame of 1,520 words. ``frm_word`` and ``frm_oh`` must not be high in the
same cycle. If they are, the payload word is answered, the JC request is
dropped, and the ``request_clash`` flag of ``STATUS`` is set.

The framer requests at a steady cadence. The number of ``core_clk`` cycles in
a multiframe, which stands for the server rate, may differ from that of the
multiframe before by at most one cycle, and at most one cycle in a row may
pass without a payload request. GMP maps in each multiframe what it measured
in the one before, and a cycle without a payload request leaves a client's
bytes in its elastic buffer, about 10 bytes for a channel on all 80 slots, so
a larger change or a longer run can overflow or drain a channel that uses its
slots nearly in full. These limits hold at every legal client rate. They are
derived in the specification (*Framer cadence*), not measured.

Word w of a multiframe, counted from the marker, carries in lane j the byte of
tributary slot TS ((10 w + j) mod 80) + 1. A multiframe has ``MF_LENGTH``
words (121,600 after reset). The JC requests that belong to multiframe n are
those that come after the request for word 512 of n and before the request
for word 0 of n + 1. They announce the Cm and ΣCnD that multiframe n + 1 will
use. A JC request outside that window is answered with the last announcement
made.

A JC word carries the six JC bytes in lanes 0 to 5, and 0 in lanes 6 to 9:

.. list-table::
   :header-rows: 1

   * - Lane
     - Contents
   * - 0 (JC1)
     - Cm bits 13 to 6
   * - 1 (JC2)
     - Cm bits 5 to 0, then II = 0 and DI = 0
   * - 2 (JC3)
     - CRC-8 of JC1 and JC2
   * - 3 (JC4)
     - ΣCnD bits 9 to 2
   * - 4 (JC5)
     - ΣCnD bits 1 and 0, CRC-5 of ΣCnD in bits 5 to 1, and 0 in bit 0
   * - 5 (JC6)
     - 0

CRC-8 uses the polynomial x^8 + x^3 + x^2 + 1 over the 16 bits of JC1 and
JC2, most significant bit first, from an all-zero register and with no final
inversion. CRC-5 uses x^5 + x + 1 over the 10 bits of ΣCnD in the same way.
A slot that has no owner in the announced page, and every slot while the
timing generator is out of lock, is answered with Cm = 0 and ΣCnD = 0, with
valid CRCs (both 0). A slot owned by a channel at or above ``CHANNELS``
carries 0x00, and its JC requests are answered with Cm = 0 and ΣCnD = 0, as
a slot without owner.

Demapper updates (east edge)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``dmp_valid``
     - in
     - An update for the loop filter in this cycle.
   * - ``dmp_client[5:0]``
     - in
     - Client 0 to 63.
   * - ``dmp_cm[13:0]``
     - in
     - The client's recovered Cm.
   * - ``dmp_cnd[9:0]``
     - in
     - The client's recovered ΣCnD.

An update may come in every cycle, with no backpressure. Updates wait in a
queue of 64 entries. An update that finds the queue full is dropped and counts
in ``LPF_STATUS``.

Frequency words (west edge)
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fw_valid``
     - out
     - A frequency word in this cycle.
   * - ``fw_client[5:0]``
     - out
     - The client whose synthesizer takes the word.
   * - ``fw_word[31:0]``
     - out
     - The new frequency word.

Each update that is not dropped gives exactly one frequency word, in the
order in which the updates arrived. Its value is given by the loop filter's
arithmetic in the specification. The delay from update to word is not fixed.
A frequency word comes 16 cycles after its update, or 8 cycles after the
previous frequency word, whichever is later. An update is
dropped when 64 updates are waiting at the start of its cycle. A clear in the
same cycle as a drop leaves the count at 1. ``fw_client`` and ``fw_word`` are 0
while ``fw_valid`` is 0.

AHB-Lite slave (south edge)
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``
     - in
     - Slave select.
   * - ``ahb_haddr[15:0]``
     - in
     - Byte address.
   * - ``ahb_htrans[1:0]``
     - in
     - IDLE, BUSY, NONSEQ, SEQ. NONSEQ and SEQ are transfers.
   * - ``ahb_hwrite``
     - in
     - Write transfer.
   * - ``ahb_hsize[2:0]``
     - in
     - 0 byte, 1 halfword, 2 word. Larger sizes get ERROR.
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data, little-endian byte lanes.
   * - ``ahb_hready``
     - in
     - The previous transfer on the bus has ended.
   * - ``ahb_hreadyout``
     - out
     - This slave ends the data phase.
   * - ``ahb_hresp``
     - out
     - 0 OKAY, 1 ERROR (two cycles, the first with ``ahb_hreadyout`` = 0).
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data.
   * - ``ahb_irq``
     - out
     - Interrupt, high while any bit of ``IRQ_STATUS`` and of ``IRQ_ENABLE``
       are both set.

Transfers of every size and alignment are taken. A byte or halfword access
must be aligned to its size, or it gets ERROR. AHB-side registers take every
size, and a byte or halfword write changes only its lanes. Core-side
registers take only word accesses; a smaller access to them gets ERROR.

An AHB-side register answers with no wait state. A write to a core-side
register is posted: its data phase ends at once when the crossing to the core
is idle, and otherwise waits until it is. ``MF_LENGTH`` and ``COMMIT`` writes
take one wait state, in which their write data is checked, also when the
crossing is idle. Reads of core-side configuration are answered from the kept
copy on the AHB side with no wait state when the crossing is idle, and
otherwise wait until it is. Reads of core-side status wait for a round trip
through the crossing, about 8 ``ahb_clk`` cycles.

Every access to a core-side register gets ERROR while the core is in reset
or its reset is being reported to the AHB side (``STATUS.core_up`` = 0). It
waits while the register file replays the
configuration (``STATUS.configured`` = 0 with ``core_up`` = 1).

Registers
---------

Addresses are byte addresses. Every register is 32 bits wide, and bits not
named read 0 and ignore writes. An unmapped address gets ERROR, as does a
write to a read-only register. "Core" in the side column means that the
register acts in the core domain and that the AHB side keeps a copy of it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - AHB
     - RO
     - 0x5454_0001
     - Block identifier.
   * - 0x0004
     - ``STATUS``
     - AHB
     - RO
     - 0
     - [0] ``core_up``, [1] ``configured``, [2] ``locked``,
       [3] ``request_clash`` (sticky, cleared by a write of 1 to
       ``IRQ_STATUS`` bit 3), [11:8] ``switch_pending`` for slices 0 to 3.
   * - 0x0008
     - ``IRQ_STATUS``
     - AHB
     - W1C
     - 0
     - [0] lock lost, [1] lock regained, [2] configuration replayed,
       [3] request clash, [7:4] page switch done for slices 0 to 3. Lock
       regained is set by every lock, the first after a reset included. The
       end of lock that a core reset causes does not set lock lost.
   * - 0x000C
     - ``IRQ_ENABLE``
     - AHB
     - RW
     - 0
     - One enable for each bit of ``IRQ_STATUS``.
   * - 0x0010
     - ``SCRATCH``
     - AHB
     - RW
     - 0
     - [31:0] free for software.
   * - 0x0100
     - ``MF_LENGTH``
     - core
     - RW
     - 121,600
     - [16:0] words in a multiframe. A value that is not a multiple of 8, or
       is below 1,024 or above 121,600, gets ERROR and is not taken.
   * - 0x0104
     - ``LPF_GAIN``
     - core
     - RW
     - 0x0000_0802
     - [5:0] ``kp``, [13:8] ``ki``: the loop filter's shifts.
   * - 0x0108
     - ``COMMIT``
     - core
     - WO
     - --
     - [3:0]: commit the standby slot map of slice k. A write that names a
       slice whose switch is pending gets ERROR and commits nothing.
       Reads return 0.
   * - 0x0110 + 4k
     - ``SLICE_FLAGS``\ k
     - core
     - RO
     - 0
     - [15:0] elastic buffer overflow, [31:16] staging underflow, one bit a
       channel, sticky.
   * - 0x0120 + 4k
     - ``SLICE_ERRORS``\ k
     - core
     - RO
     - 0
     - [15:0] 8b/10b code or disparity error seen, one bit a channel, sticky.
   * - 0x0130 + 4k
     - ``SLICE_CLEAR``\ k
     - core
     - WO
     - --
     - [15:0]: a 1 clears the three flags of that channel.
   * - 0x0140
     - ``LPF_STATUS``
     - core
     - RO
     - 0
     - [7:0] updates dropped at a full queue, saturating at 255.
   * - 0x0144
     - ``LPF_CLEAR``
     - core
     - WO
     - --
     - [0]: a 1 clears the dropped count.
   * - 0x0200 + 0x40k + 4c
     - ``CHAN_CFG``\ k,c
     - core
     - RW
     - 0
     - [0] format of channel c of slice k: 0 FC-400 or FC-800, 1 SDI.
   * - 0x1000 + 0x400k + 4s
     - ``SLOT``\ k,s
     - core
     - RW
     - 0
     - Standby page of slice k, slot s = 0 to 79 (TS s + 1): [4] valid,
       [3:0] owner channel. Writes get ERROR while the slice's switch is
       pending.
   * - 0x1200 + 0x400k + 4s
     - ``SLOT_ACTIVE``\ k,s
     - core
     - RO
     - 0
     - Active page of slice k, slot s, as ``SLOT``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - An AHB write of 1 to an ``IRQ_STATUS`` bit and the event that sets it,
       in the same ``ahb_clk`` cycle
     - The bit stays set.
   * - ``SLICE_CLEAR`` and an overflow, underflow or code error of the same
       channel in the ``core_clk`` cycle in which the clear acts
     - The flag stays set.
   * - A ``COMMIT`` of slice k and the set word of a multiframe
     - A commit that reaches the core before the slice's set word is armed
       there, and the pages swap at the next word 0. A later commit waits for
       the next multiframe's set word. ``switch_pending`` stays set from the
       write until the swap, and ``SLOT`` writes of that slice get ERROR
       meanwhile.
   * - A core reset of any length while a switch is pending or its
       ``COMMIT`` is still crossing
     - The switch is cancelled. The replay restores both pages, the
       committed page active, and ``switch_pending`` clears without a
       switch-done interrupt.
   * - A core reset during the replay
     - The replay starts again from the beginning when ``STATUS.core_up``
       rises again, and ``STATUS.configured`` is set only at the end of a
       whole replay.
   * - A core reset and the events that set ``IRQ_STATUS`` bits
     - An event in the last few cycles before the reset can be lost. The
       reset itself sets no bit but configuration replayed, whatever events
       came since the previous reset.
   * - Two demapper updates for one client while the first is still in the
       loop filter
     - The second starts from the state that the first leaves. The result
       equals processing the updates one after the other in arrival order.
   * - A write to ``LPF_GAIN`` while updates are in the loop filter
     - Each update uses one pair of gains, those in force when it reaches its
       shift step, 8 cycles after it leaves the queue.
   * - A demapper update at a full queue
     - The update is dropped and counted; the queue's contents are kept.
   * - A read and a write of one elastic buffer bank in one cycle
     - Cannot happen: bank 0 reads on even cycles and bank 1 on odd cycles,
       and a bank writes only in a cycle in which it does not read. A
       write waits in its bank's queue, at most ``CHANNELS``/2 + 1 words
       deep, which never overflows.
   * - A JC request and a payload request in one cycle
     - Not allowed. The payload word is sent, the JC request dropped, and
       ``request_clash`` set.
   * - ``SLOT`` writes after an AHB reset alone
     - They reach the core's standby page, because the AHB side takes each
       slice's active page from the core. ``SLOT_ACTIVE`` returns the kept
       copy, which is 0 until software writes the page and commits. A switch
       that was pending when the AHB reset came still takes place in the
       core. Software waits for it (its switch-done bit in ``IRQ_STATUS`` is
       set) or resets the core as well. Software that cannot know whether a
       switch was pending waits two multiframes.
   * - Two AHB transfers back to back to core-side registers
     - The second waits until the first has crossed. Both take effect in
       order.
