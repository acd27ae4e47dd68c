Fermont-DFE interface
=====================

Fermont-DFE is seen from outside through three valid/ready streams on the
core clock (samples in, descriptors in, decisions out), an AXI4-Lite slave on
the divided clock, two synchronous resets and the scan ports. This document
gives what is visible at those ports. The processing behind them (filters,
rounding, adaptation, chunking) is in the specification.

Ports
-----

All ports are on the south edge unless the table says otherwise. Every input
is sampled on the rising edge of its clock, and every output changes only
after a rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 115 MHz (8.695 ns)
   * - ``aclk``
     - in
     - 1
     -
     - south
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - clk
     - south
     - core reset, active low, synchronous
   * - ``aresetn``
     - in
     - 1
     - aclk
     - south
     - AXI reset, active low, synchronous
   * - ``smp_valid``
     - in
     - 1
     - clk
     - west
     - sample valid
   * - ``smp_ready``
     - out
     - 1
     - clk
     - west
     - sample ready
   * - ``smp_channel``
     - in
     - 4
     - clk
     - west
     - channel of the sample, 0 to 15
   * - ``smp_i``, ``smp_q``
     - in
     - 10 each
     - clk
     - west
     - in-phase and quadrature sample, two's complement
   * - ``smp_first``
     - in
     - 1
     - clk
     - west
     - the sample is the first of a burst
   * - ``smp_burst``
     - in
     - 3
     - clk
     - west
     - burst number, read only with ``smp_first``
   * - ``dsc_valid``
     - in
     - 1
     - clk
     - west
     - descriptor beat valid
   * - ``dsc_ready``
     - out
     - 1
     - clk
     - west
     - descriptor beat ready
   * - ``dsc_data``
     - in
     - 32
     - clk
     - west
     - descriptor beat
   * - ``dec_valid``
     - out
     - 1
     - clk
     - east
     - output word valid
   * - ``dec_ready``
     - in
     - 1
     - clk
     - east
     - output word ready
   * - ``dec_data``
     - out
     - 32
     - clk
     - east
     - decision or energy word
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - aclk
     - south
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - aclk
     - south
     - write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - aclk
     - south
     - write data handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - aclk
     - south
     - write data and byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - aclk
     - south
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - aclk
     - south
     - write response, always OKAY (0)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - aclk
     - south
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - aclk
     - south
     - read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - aclk
     - south
     - read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - aclk
     - south
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - aclk
     - south
     - read response, always OKAY (0)
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - clk, aclk
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk, aclk
     - south
     - scan chain outputs

The AXI4-Lite protection signals are not implemented. ``scan_in`` and
``scan_out`` are unconnected in the RTL and are stitched to the scan chains
during layout. Chain 7 holds the ``aclk`` registers and chains 0 to 6 the
``clk`` registers.

Streams
-------

A word moves on a stream at each rising edge at which valid and ready are
both high. A source that raises valid holds valid and its data unchanged
until that edge. ``dec_valid`` follows the same rule, so a word once offered
is never withdrawn or changed. Ready may rise and fall at any time, and
``dec_ready`` may be low for any number of cycles.

The design may hold ``smp_ready`` low only while the core is in reset or its
internal sample write queue is full. ``dsc_ready`` is low in reset, during
the coefficient initialisation that follows it, and while the descriptor
at the head waits for its channel (see Contention).

Sample stream
~~~~~~~~~~~~~

One transfer carries one complex sample of one channel. Samples of one
channel must arrive in time order. Samples of different channels may be
interleaved in any order.

The source marks the first sample of every burst with ``smp_first`` and gives
the burst's number on ``smp_burst`` in the same transfer. The number is the
one in the burst's descriptor, and two consecutive bursts of a channel must
have different numbers (a count modulo 8 serves). The block uses the mark to
find where each burst starts, so that a channel enabled in mid-burst, a
descriptor lost to a framing error or a reset never shifts a burst's samples.

Descriptor stream
~~~~~~~~~~~~~~~~~

A burst descriptor is two beats. Bit 31 marks the first beat.

.. list-table:: First beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``first``
     - 1
   * - 30:22
     - ``modem``
     - modem index, 0 to 511
   * - 21:18
     - ``channel``
     - channel, 0 to 15
   * - 17:16
     - ``modulation``
     - 0 QPSK, 1 16-QAM, 2 64-QAM, 3 invalid
   * - 15:8
     - ``preamble``
     - preamble length in symbols, 0 to 128
   * - 7
     - ``default_taps``
     - 1 loads the default taps at the burst's first chunk
   * - 6:3
     -
     - reserved, ignored
   * - 2:0
     - ``burst``
     - burst number, as on ``smp_burst`` with the burst's first sample

.. list-table:: Second beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``first``
     - 0
   * - 30:16
     -
     - reserved, ignored
   * - 15:0
     - ``length``
     - burst length in symbols, 1 to 65535

A second beat without a first beat ahead of it is dropped. A first beat
followed by another first beat is dropped, and the new one starts a new
descriptor. Each of these adds one to ``CNT_FRAMING``, whatever channel
the beats name.

A descriptor must be transferred before the first sample of its burst, and
descriptors of all channels must be sent in order of burst start. A
descriptor must not be sent before the last sample of its channel's burst
two ahead of it. It can then wait at the port up to 1,172 cycles behind the
head (a round of 16 chunks of at most 73 cycles each, a flush included, and
4 cycles to take it), so the source sends it at least that long before its
burst, or holds the burst's first sample until the descriptor is taken.
Where the burst ahead is shorter than 1,172 cycles on the air (52 symbols at
5.12 Msym/s), no lead meets both rules, and the source holds the first
sample. A burst
starts at the first sample of its channel that arrives after its descriptor
was transferred with ``smp_first`` set and ``smp_burst`` equal to its
number, and claims that sample and the next ``length`` - 1 samples of its
channel. Until its burst starts, the oldest burst of a channel that is still
owed samples claims nothing, and every sample of the channel is dropped and
added to ``CNT_DISCARD``, marked samples with another number included. A
burst whose descriptor was lost or dropped is therefore discarded whole, and
after ``CHAN_EN`` sets a channel's bit, or after ``rst_n``, the channel's
samples are discarded until a burst with a descriptor starts.

A marked sample that arrives while the channel's started burst has not yet
claimed all of its samples shows that the burst's length was wrong. The
sample is dropped without being counted, ``CNT_FRAMING`` counts one, and the
channel is closed as after a FIFO overflow (see Contention) except that its
``overflow`` bit is not set.

The source must mark every burst that has a descriptor at its first symbol,
whether or not the modem transmitted. If a mark is lost all the same, the next
burst's mark shows it. A marked sample whose number is not that of the
channel's waiting burst (its oldest burst still owed samples, before that
burst has started) but is that of the burst right behind it (the channel's
next descriptor) drops the waiting burst, which gives no output word, adds one
to ``CNT_FRAMING``, and starts the burst behind it. This is not done while the
waiting burst is valid and still waits for an earlier burst of its modem on
another channel; the marked sample is then discarded. A channel whose waiting
burst has no mark and no burst behind it, is held in that way, or has a
length-0 descriptor behind it, discards its samples until its ``CHAN_EN`` bit
is cleared, which ends its bursts. Once a third descriptor of that channel is
in the head register, the descriptor stream of every channel waits too.

A descriptor is invalid if its modulation is 3, its length is 0, its
preamble is longer than 128 symbols or longer than the burst, or its modem
index belongs to a valid burst of another enabled channel that has not yet
claimed all of its samples when the descriptor's second beat is transferred
(the two bursts overlap). A channel that is being closed counts as disabled
until its bursts have ended: its bursts claim nothing more, and the new
burst is valid and waits for them to end. A sample transferred at the same
edge as that beat is not yet claimed. An invalid descriptor adds one to
``CNT_INVALID``. It takes one of its channel's two burst slots like a valid
one, and still starts and claims ``length`` samples of its channel, which
are dropped and added to ``CNT_DISCARD``. It produces no output word. A
descriptor of length 0 needs no mark and claims nothing. It leaves its slot
when the bursts ahead of it have left theirs, and while it is the channel's
next descriptor no mark drops the waiting burst.

A modem may move to another channel once its burst there has all of its
samples or that channel is being closed. The new burst is valid, and its
first chunk waits until every earlier valid burst of that modem on other
channels has ended, so it starts from the taps that those bursts wrote back
last. The outcome
depends only on the order of transfers at the ports, never on ``dec_ready``
or on how the chunks are scheduled, unless a FIFO overflow, which a stalled
output can cause, closes a channel.

Samples and descriptors of a disabled channel are accepted and dropped
without being counted. A sample of an enabled channel that no burst claims is
dropped and added to ``CNT_DISCARD``.

Output stream
~~~~~~~~~~~~~

Each symbol of a valid burst gives one decision word, in symbol order, and
the burst ends with one energy word. Words of different channels interleave
at chunk boundaries (64 symbols of one burst at most between switches).

.. list-table:: Decision word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``energy``
     - 0
   * - 30
     - ``first``
     - first symbol of the burst
   * - 29
     - ``last``
     - last symbol of the burst
   * - 28:25
     - ``channel``
     - channel of the burst
   * - 24
     - ``training``
     - the symbol lies in the preamble
   * - 23:21
     - ``code_q``
     - quadrature decision code, 0 to 7
   * - 20:18
     - ``code_i``
     - in-phase decision code, 0 to 7
   * - 17:16
     - ``modulation``
     - the burst's modulation
   * - 15:8
     - ``error_q``
     - quadrature error, saturated to -128 to 127
   * - 7:0
     - ``error_i``
     - in-phase error, saturated to -128 to 127

A code ``c`` stands for the level (2c - 7) times the burst's scale: 4 for
QPSK, 2 for 16-QAM and 1 for 64-QAM. QPSK uses codes 3 and 4, 16-QAM codes 2
to 5 and 64-QAM all eight. In a training symbol the code is the preamble's.

.. list-table:: Energy word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``energy``
     - 1
   * - 30
     - ``aborted``
     - the burst was cut short by a FIFO overflow or a marked sample inside it
   * - 29:26
     - ``channel``
     - channel of the burst
   * - 25:0
     - ``sum``
     - sum of error_i squared plus error_q squared over the burst's symbols after the preamble, saturating at 2^26 - 1

The sum leaves out the training symbols (``training`` set in their decision
words), whose error fields are still given. A preamble that ends inside a chunk
or at a chunk boundary is counted from symbol P exactly. An aborted burst's
energy word holds the sum over the symbols after the preamble that were
decided, 0 if none was, and no decision word follows it for that burst.
Releases 1.0 to 1.2 included the training symbols in the sum; they read 0 in
``ID[3:0]``.

AXI4-Lite registers
-------------------

Addresses are byte addresses of 32-bit registers; ``s_axi_awaddr[1:0]`` and
``s_axi_araddr[1:0]`` are ignored. Bytes whose ``s_axi_wstrb`` bit is 0 keep
their value. Every access gets the response OKAY. A read of an unlisted
address returns 0, and a write to it has no effect. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4644_01N1
     - [31:8] 0x464401, [7:4] ``FFE_TAPS``, [3:0] revision: 1 (0 in releases 1.0 to 1.2)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0842
     - [2:0] ``cursor``, [7:4] ``mu_train``, [11:8] ``mu_track``
   * - 0x008
     - ``CHAN_EN``
     - RW
     - 0
     - [15:0] channel enables
   * - 0x00C
     - ``STATUS``
     - RW1C, RO
     - 0
     - [15:0] ``overflow`` (sticky, write 1 to clear), [16] ``init_busy`` (RO)
   * - 0x010
     - ``CNT_INVALID``
     - RO, write clears
     - 0
     - [15:0] invalid descriptors, saturating
   * - 0x014
     - ``CNT_FRAMING``
     - RO, write clears
     - 0
     - [15:0] framing errors, saturating
   * - 0x018
     - ``CNT_DISCARD``
     - RO, write clears
     - 0
     - [15:0] discarded samples, saturating
   * - 0x020
     - ``COEF_ADDR``
     - RW
     - 0
     - [8:0] ``modem``, [12:9] ``half``
   * - 0x024
     - ``COEF_DATA``
     - RW
     - n/a
     - 32 bits of the selected half of a coefficient word
   * - 0x040 to 0x05C
     - ``PREAMBLE0`` to ``PREAMBLE7``
     - RW
     - 0
     - two bits a symbol, 16 symbols a register

``cursor`` is the position of the main feed-forward tap. A value above
``FFE_TAPS`` - 1 is taken as ``FFE_TAPS`` - 1. It can be changed only while
every bit of ``CHAN_EN`` is 0, and a write with any channel enabled keeps the
old value in that field. The field reads back as written. A write that
changes the field starts the coefficient initialisation again, even where
the cursor in effect stays the same, once no chunk is in flight: every
modem's word becomes the default word with its main tap at the new cursor,
``dsc_ready`` is low, and later AXI accesses wait until it ends, as after
``rst_n``. ``mu_train`` and ``mu_track`` are the right shifts of the tap
updates in and after the preamble. ``CTRL`` and ``PREAMBLE`` are read at the
start of every chunk, which is the ``clk`` edge at which the channel switch
reads the chunk's coefficient word (edge 4 in the specification's channel
switch), so a write whose response comes before that edge applies to the
chunk. The counters clear on any write, whatever the data and strobes.

Preamble symbol k is held in ``PREAMBLE[k/16]`` at bits 2(k mod 16) (in-phase)
and 2(k mod 16) + 1 (quadrature). A 1 means the negative corner. The
preamble symbol is the corner point of the burst's constellation, code 7 or
0 for 64-QAM, 5 or 2 for 16-QAM and 4 or 3 for QPSK.

Coefficient access
~~~~~~~~~~~~~~~~~~

Each of the 512 modems has a 320-bit coefficient word, held in five SRAMs of
64 bits (C0 to C4, word bits 64n to 64n + 63 in Cn). ``half`` selects bits
32h to 32h + 31 of the word; halves 10 to 15 read 0 and ignore writes. A
read of ``COEF_DATA`` reads that half from its SRAM. A write of ``COEF_DATA``
writes it with the strobes as bit mask. Neither changes ``COEF_ADDR``.

.. list-table:: Coefficient word, N = ``FFE_TAPS``
   :header-rows: 1

   * - Bits
     - Field
   * - 24i + 11 : 24i, 24i + 23 : 24i + 12
     - feed-forward tap i (0 to N - 1), in-phase and quadrature
   * - 24N + 24j + 23 : 24N + 24j
     - feedback tap b(j + 2), j = 0 to 2, in-phase in the lower 12 bits
   * - 295:272
     - feedback tap b1, in-phase in bits 283:272
   * - 301:296
     - newest decision d(k-1): in-phase code [298:296], quadrature code [301:299]
   * - 307:302, 313:308, 319:314
     - d(k-2), d(k-3), d(k-4)
   * - all other bits
     - unused: written as 0 by the core, kept by the SRAM

Taps are 12-bit two's complement with 10 fraction bits (1.0 is 0x400).

Contention
----------

These are the cases in which two requests meet on one address or resource,
with their outcome.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Sample write and FIFO read on one SRAM in one cycle
     - The read goes first. The write waits in a four-entry queue, in order.
       ``smp_ready`` is low while the queue is full. No sample is lost or
       reordered.
   * - Descriptor for a channel whose two burst slots are taken
     - The descriptor waits at the head of the stream with ``dsc_ready`` low
       until the channel's current burst leaves its slot, a valid burst when
       its last chunk is chosen and an invalid one when it has claimed all of
       its samples. Descriptors behind it wait too.
   * - Sample for a full channel FIFO (192 samples)
     - The sample is dropped without being counted, the channel's enable bit is cleared, its
       ``overflow`` bit is set, and each of its valid bursts, one whose
       descriptor waits in the head register included, ends with an energy
       word with ``aborted`` set. Chunks already chosen complete first.
       The channel's FIFO is emptied.
   * - AXI coefficient access during a channel switch
     - It waits until the switch has written and read the SRAMs, and is then
       carried out. Its result is the SRAM contents at that time. The wait
       starts when the next chunk is chosen, while up to 25 decisions of the
       chunk in progress are still to leave ``dec_data`` (at most 18 samples
       not yet in the filter, 5 symbols in the pipeline stages F1 to E of the
       specification and 2 words in the output register and its skid entry),
       and lasts through an output stall. Later AXI
       accesses wait behind it, and a write then carried out to the next
       chunk's modem is overwritten by that chunk's write-back. While no
       chunk is ready the SRAMs are idle and the access is served at once.
   * - AXI write to the word of a modem whose chunk is in progress
     - The write is carried out and later overwritten by that chunk's
       write-back. A read returns the SRAM contents, which is the word as
       last written by AXI or by a write-back, not the registers of the chunk
       in progress.
   * - AXI write to ``CHAN_EN`` clearing a channel with a burst in progress
     - The chunk in progress and those already chosen complete, and a
       burst whose last chunk is among them ends normally, with its energy
       word. The channel's other bursts then end with no further words, its
       FIFO is emptied, and later samples and descriptors for it are
       dropped. Its bursts end in order, and a valid burst that still waits
       for an earlier burst of its modem on another channel ends only once
       that earlier burst has ended. The same holds
       after an overflow or a marked sample inside a burst. Until its bursts
       have ended the channel drops its samples and descriptors without
       counting them, even if its ``CHAN_EN`` bit is set again. With
       ``dec_ready`` high, and no valid burst of the channel waiting for an
       earlier burst of its modem, this takes at most 280 cycles after the
       write's response or the closing sample, and 230 more for each
       channel, this one included, whose bursts end with aborted energy
       words at the same time. A stalled output delays it without bound,
       and no port shows its end.
   * - AXI write to ``CTRL`` or ``PREAMBLE`` during traffic
     - Chunks that start after the write's response use the new value;
       chunks already started use the old one. The ``cursor`` field keeps
       its value while any channel is enabled.
   * - AXI write to ``CTRL`` that changes ``cursor``, every channel disabled
     - Chunks still in flight complete and write back. Then all 512 words
       are set to the default word at the new cursor in 512 cycles, with
       ``dsc_ready`` low. AXI accesses after the write wait until then.
   * - Marked sample with the number of the burst behind the waiting one
     - The waiting burst is dropped with no output word and counted in
       ``CNT_FRAMING``, and the sample starts the burst behind it, unless the
       waiting burst is valid and waits for an earlier burst of its modem.
   * - Marked sample while the channel's burst still owes samples
     - Counted in ``CNT_FRAMING`` and dropped, also when the channel's FIFO
       is full. The channel's enable bit is cleared and each of its valid
       bursts, one whose descriptor waits in the head register included, ends
       with an energy word with ``aborted`` set, as after an overflow, but
       ``overflow`` stays 0.
   * - Descriptor naming a modem that has a burst on another channel
     - Invalid if that burst is a valid burst of another enabled channel and
       has not yet claimed all of its samples when the second beat is
       transferred. Otherwise valid, and its first chunk waits until that
       burst has ended.
   * - AXI read and write waiting together
     - They are served one at a time; the write goes first. Only one access
       is in progress at once.
   * - ``rst_n`` asserted
     - The core, its registers and counters return to their reset values,
       every channel is disabled and all bursts and queued samples are
       forgotten. ``smp_ready``, ``dsc_ready`` and ``dec_valid`` are low
       at the latest after the third rising edge of ``clk`` that sees
       ``rst_n`` low, and stay low until the reset ends. A descriptor cut between its beats is dropped
       and its second beat counts as a framing error.
   * - End of ``rst_n``
     - The core leaves reset at the second ``clk`` edge that sees ``rst_n``
       high. It then writes the default word to all 512 modems, taking 512
       cycles, and ``init_busy`` is set. ``smp_ready`` is high from that
       edge, so the first sample is taken at the third edge that sees
       ``rst_n`` high. ``dsc_ready`` rises when the initialisation ends, 512
       to 520 cycles after the core leaves reset. Because AXI accesses wait
       for the end of the initialisation, ``STATUS.init_busy`` always reads
       0.
   * - AXI access while the core is in reset or initialising
     - It is not accepted (``awready``, ``wready`` and ``arready`` low) until
       the initialisation ends, except that a request can still be accepted
       up to the fifth ``clk`` edge that sees ``rst_n`` low. Such an access,
       like one accepted before ``rst_n`` was asserted, completes after the
       initialisation. A write may then take
       effect before the reset (and be cleared by it), after it, or both;
       every register write is idempotent, so these are the only outcomes.
   * - ``aresetn`` asserted
     - The AXI interface returns to idle, and every AXI output is low at the
       latest after the third rising edge of ``aclk`` that sees ``aresetn``
       low, and stays low until the reset ends. A transaction in progress is dropped without a
       response. A write that the master offered before ``aresetn``,
       accepted or not, may or may not take effect. The core
       and its streams carry on unchanged.
   * - End of ``aresetn``
     - ``awready``, ``wready`` and ``arready`` are first high after the
       fourth ``aclk`` edge that sees ``aresetn`` high, so the first request
       is taken at the fifth such edge, or later while the core finishes an
       access that was in progress.
