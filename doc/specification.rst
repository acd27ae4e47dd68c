Fermont-DFE specification
=========================

Fermont-DFE is the adaptive decision-feedback equalizer of a 16-channel DOCSIS
upstream burst receiver. One instance serves all 16 ATDMA channels of
5.12 Msym/s. It is a flat hard macro on IHP SG13G2, clocked at 115 MHz, with
seven 512x64 single-port SRAMs. Its ports, word formats and registers are given
in the interface document (Fermont-DFE interface); this document gives the
processing behind them, its timing, and the implementation plan.

The equalizer works on bursts. A descriptor announces a burst of one modem on
one channel; the burst's samples arrive interleaved with those of the other
channels and wait in a per-channel FIFO. The block processes a burst in chunks
of at most 64 symbols, switching between channels at chunk boundaries. At each
switch the live modem's taps and last decisions are written back to the
coefficient SRAMs and the next modem's are loaded, so every modem keeps its own
equalizer state across bursts.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit
   * - sample x
     - 10-bit two's complement, I and Q
     - sample LSB
   * - feed-forward tap w, feedback tap b
     - 12-bit two's complement, I and Q, saturating
     - 2^-10 (1.0 is 1024)
   * - decision level
     - (2c - 7) S for code c = 0 to 7
     - grid step
   * - decision value D
     - 32 times the level
     - sample LSB
   * - filter sum s
     - full width (27 bits), I and Q
     - 2^-10 sample LSB
   * - slicer input z, error e
     - full width (17 and 18 bits)
     - sample LSB

The scale S is 4 for QPSK, 2 for 16-QAM and 1 for 64-QAM, so every
constellation lies on one grid of 32 sample LSBs and its corner is at 224 LSBs
(64-QAM), 192 (16-QAM) or 128 (QPSK). ``FFE_TAPS`` (N below) is a parameter
from 4 to 8; the implemented value is given under Size.

Equalizer
---------

For symbol k of a burst, with the cursor c (``CTRL.cursor``, at most N - 1),
the filter sum is

    s(k) = sum over i = 0..N-1 of w_i x(k + c - i)  -  sum over j = 1..4 of b_j D(k - j)

with complex products computed exactly. The sample x(n) is 0 for n < 0 and for
n at or beyond the burst length, and D(n) is 0 for n < 0. Tap i = c is the main
tap; c samples after x(k) are look-ahead samples.

The slicer input is z(k) = s(k) / 1024 rounded to the nearest integer, ties away
from zero, for I and Q separately. This is the only rounding in the filter.

The decision code of each component is

- in a training symbol (k below the burst's preamble length P): the preamble's
  code, 7 or 0 for 64-QAM, 5 or 2 for 16-QAM, 4 or 3 for QPSK, with bit
  2k mod 32 (I) or 2k+1 mod 32 (Q) of ``PREAMBLE[k/16]`` choosing the negative
  corner;
- otherwise: clamp(floor(z / (64 S)), -4/S, 4/S - 1) + 4, so 64-QAM slices on
  multiples of 64, 16-QAM on multiples of 128 and QPSK on the sign. A value
  exactly on a boundary goes to the level above it.

The decision value is D(k) = 32 (2c - 7) S, and the error is e(k) = z(k) - D(k).
The decision word carries the codes and e saturated to -128 to 127 (e_sat), in
training symbols too. The burst's energy is the sum of e_sat,I^2 + e_sat,Q^2
over its decided symbols after the preamble (k >= P), saturating at 2^26 - 1.
Training symbols do not count, because the energy word is the burst's MER
measure and the preamble's errors, taken while the taps move away from the
stored word, would pull a short burst's figure down. With P = 0 every decided
symbol counts. A burst whose decided symbols all lie in the preamble, an
aborted one among them, has a sum of 0. Releases 1.0 to 1.2 counted the
training symbols too, and ``ID[3:0]`` tells the two apart (interface document,
section AXI4-Lite registers).

Adaptation
----------

The taps follow a sign-data LMS. With m = ``mu_train`` for a training symbol
and ``mu_track`` otherwise, sgn(v) = +1 for v >= 0 and -1 below, and
round(g / 2^m) rounding each component to the nearest integer with ties away
from zero (g itself when m is 0):

- feed-forward tap i: g = e(k) conj(sgn(x(k + c - i))), w_i <- sat(w_i - round(g / 2^m))
- feedback tap j: g = e(k) conj(sgn(D(k - j))), b_j <- sat(b_j + round(g / 2^m)),
  skipped when D(k - j) is 0 (before the burst's start)

The step is rounded, not truncated: a floor division turns every small
negative g into -1, so each tap would drift by about half an LSB a symbol
whatever m is, and at the tracking step size that drift outweighs the
gradient and the equalizer diverges.

where conj(sgn(v)) = sgn(Re v) - j sgn(Im v) and sat clamps to -2048 to 2047.
A zero sample counts as positive, including the zeros outside the burst, so
those taps are still updated. The update uses the full-width error, not the
saturated copy in the decision word.
The signs follow from z = r - b D: the feed-forward taps move against the error
and the feedback taps with it, so both reduce e (design review DR-1). Each tap
takes the updates of a burst's symbols one at a time in symbol order.

Tap lag
~~~~~~~

The updates reach the filter after a fixed pipeline lag, and not at all within
the chunk before it. For symbol k of a chunk that starts at symbol k0, the taps
used hold the updates of every symbol before k0 and of the symbols of the same
chunk up to

- k - 5 for the feed-forward taps,
- k - 4 for b2, b3 and b4,
- k - 3 for b1.

So the first five symbols of a chunk use feed-forward taps as loaded, and the
lag does not depend on traffic, stalls or the channel order (DR-3). Every update
of a chunk is in the coefficient word before its next chunk starts.

Bursts, chunks and the coefficient word
---------------------------------------

Chunk q of a burst covers symbols 64q to 64q + 63, or to the end of the burst.
Chunks never span two bursts. A chunk starts only when every sample it reads is
in the FIFO: x(64q + c - N + 1) to x(64q + 63 + c), clipped to the burst.

At the start of a chunk the modem's coefficient word is loaded. At a burst's
first chunk the decision history is taken as zero, and if the descriptor's
``default_taps`` bit is set the taps are replaced by the default: w_c = 1.0
(0x400, I only) and every other tap 0 (DR-4). At the end of a chunk the taps and
the last four decisions are written back to the modem's word; positions before
the burst start are written as code 0. Code 0 is also a real level, but no
chunk reads those positions: a burst's later chunks start at symbol 64 or
beyond, and its first chunk takes the history as zero.

Two channels never share a word. A descriptor whose modem has a valid burst
on another enabled channel that is still owed samples is invalid, because the
two bursts overlap at the ports. A channel being closed counts as disabled:
its bursts claim nothing more. Once that burst has all of its samples, or
its channel is being closed, the modem may move: the new burst is valid, and
its first chunk is held until the earlier burst has ended, so it starts
from the taps that burst wrote back last (DR-25). Every valid
burst keeps, from its descriptor, a count of the earlier valid bursts of its
modem on other channels, and the count falls at the end of each of them.
Which bursts are valid therefore follows from the order of transfers at the
ports alone, and no stall changes it unless it makes a FIFO overflow. A modem
may follow itself on its own channel: its next burst starts from the taps
that the last one wrote back.

The word map is in the interface document. Feed-forward taps take the low bits
(C0 to C2 for N = 6), and b1 with the decision history, which the decision loop
needs first, lies in C4.

Pipeline
--------

Each stage below is one clock cycle after the sample feeder. One advance enable
moves every stage, the switch sequence and the coefficient SRAM operations; it
is low only while the output register and its skid entry are both full, so a
stall changes no result (DR-6). The stages' valid bits and the loop's reload
flag load at every advancing edge, under one clock gate in the equalizer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F1
     - the delay line shifts in x(k + c), with x_I + x_Q and x_Q - x_I
   * - F2
     - the three kinds of real products of the N taps are each summed over the taps and registered
   * - F3
     - the adder tree combines the three sums into the complex filter sum and subtracts b2 D(k-2), b3 D(k-3) and b4 D(k-4), giving r(k)
   * - L
     - z(k) = r(k) - b1 D(k-1) is rounded and sliced, or replaced by the preamble symbol, and D(k) is registered
   * - E
     - e(k) is registered, with the signs that the updates need
   * - U
     - the taps are updated

Each complex product w x takes three real multiplications, which give it
exactly in integers:

- k1 = x_I (w_I + w_Q), 10 by 13 bits
- k2 = w_Q (x_I + x_Q), 12 by 11 bits
- k3 = w_I (x_Q - x_I), 12 by 11 bits
- Re(w x) = k1 - k2 and Im(w x) = k1 + k3

The two sample sums are formed once, as a sample enters the delay line, and
the line carries them beside x_I and the sign of x_Q, which the updates read
(33 bits a position). The tap sum w_I + w_Q is formed in F2 from the tap
registers. It cannot be registered where the tap is written, because at the
load edge the taps come straight from ``A_DOUT`` (see Coefficient store) and
the first symbol's F2 follows at the next edge. F2 registers the sums over the
N taps of k1, k2 and k3, each in 22 + ceil(log2(N + 1)) bits, which hold
every such sum exactly. Each product reaches 2^21 in magnitude, so four taps
take 25 bits and eight take 26 (DR-38). F3
forms r(k) + 512 as 512 + sum k1 - sum k2 (I) and 512 + sum k1 + sum k3 (Q),
plus the feedback terms. Each of b2 D(k-2) to b4 D(k-4) enters as two
shifted copies of the tap, because 2c - 7 is 1, 2 + 1, 4 + 1 or 8 - 1 in
magnitude. Each tap is scaled by S once for its four copies. The copies are
multiples of 32, so they are summed on bits 26 to 5, and a negated copy
enters inverted with its +1 as a carry into bit 5.

In L the products of b1 with 1, 3, 5 and 7 (already scaled by S and 32) are
registers beside b1, so the loop holds a select with conditional negation, a
carry-save row, one prefix adder, the slicer and the training multiplexer. A
duplicate of the decision register feeds E and U, so their fan-out stays out of
the loop. The loop closes in one cycle with no timing exception (DR-16).
The multiples change at the edge that changes b1. An update adds (2m + 1)
times the step, whose floor E registers once in 13 bits and U scales by S.
The load clears the multiples, and at the edge after it the same adders add
(2m + 1) b1 S to the zeros, so no other adders form them.

Before a chunk's first symbol, the delay line is filled with the N - 1 samples
ahead of x(k0 + c); these are re-read from the FIFO during the switch.

Channel switch
~~~~~~~~~~~~~~

The switch is counted in rising edges of ``clk`` with the advance enable high,
from edge 0, which registers a chunk's last decision:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - last decision D(k0 + L - 1) registered (L)
   * - 1
     - its error registered (E)
   * - 2
     - last tap update (U)
   * - 3
     - C0 to C4 write the live modem's word
   * - 4
     - C0 to C4 read the next modem's word
   * - 5
     - ``A_DOUT`` captured into the tap and decision registers
   * - 6, 7, 8
     - F2, F3 and L of the next chunk's first symbol

The switch latency is 5 edges against the limit of 6. When no chunk is ready,
edge 4 waits for one. The 8 edges hold for a chunk that is not held for its
modem and has claimed its samples and 8 more N + 6 edges (10 to 14 for N = 4
to 8) before the first decision of the chunk before leaves ``dec_data``, with
``dec_ready`` high from then on; one that is ready later may start later.
The next chunk's first decision comes 8 edges after the last one,
leaving 7 cycles without a decision, so a full chunk takes 71 cycles and the
block sustains 64/71 x 115 MHz = 103.7 Msym/s when chunks are always ready.
The first main shift of the next chunk (F1) falls on edge 5, together with
the load. The 16 channels need 16 x 5.12 = 81.92 Msym/s. A burst's energy
word goes out in the gap after its last decision. The aborted energy words of
a closed channel also go out in the gaps, at most three in a gap of 8 edges.
Each is sent at an edge with no decision or energy word to send, so they
lengthen no gap.

Sample FIFO
-----------

F0 holds channels 0 to 7 and F1 channels 8 to 15, 64 words a channel. A word
holds three 20-bit samples (bits 20l to 20l + 19 for lane l, I in the lower
ten), so a channel holds 192 samples. The sample feeder reads whole words for
the chunk in progress and hands one sample a cycle to the feed-forward filter.

A sample passes one register after the port, the boundary register, and is
claimed and stored from it at the next edge. Each channel holds the sample of
lane 0 of its current word in a 20-bit register with a valid flag (16 x 21
bits). A lane 0 sample is loaded into that register and the SRAM is not
accessed. The lane 1 sample is written together with it, as one write of
{sample, held sample} with a mask of lanes 0 and 1, and the lane 2 sample is
written alone. A word therefore costs two writes instead of three. By the
SRAM's Liberty a write costs the same energy whatever its mask.

Reads have priority. Each SRAM has its own four-entry write queue, and a
write that meets a read, or an earlier write still waiting on the same
SRAM, waits there in order. An entry holds the address, the sample, its lane
and a flag that it carries the held sample. The held sample is read from the
channel's register when the entry reaches the SRAM, so the queue does not
carry it. ``smp_ready`` is a register. It falls when either queue could be
full with the sample in flight counted, or while the core is in reset.

The hold decision is made on the state before the edge:

- A lane 0 sample is held only while its channel has no queued entry.
  Otherwise it is written alone into its lane. An entry that carries a held
  sample therefore finds it unchanged, and a sample that arrives in the
  cycle in which its channel's last entry is written is not held.
- The flag clears at the next store of the channel (the lane 1 sample, whose
  write or queue entry takes the held sample), at a flush, at an empty and
  at ``rst_n``. It is never set and cleared at the same edge.

A held sample is written alone (a flush) only when a waiting chunk reads it.
With no queued entry a held sample is the channel's latest stored sample,
so the next chunk reads it only when the channel has stored exactly the
chunk's samples, or when the chunk's burst has all of its samples and no
sample is stored behind it. The sequencer raises a flush
request in those cases. Each SRAM registers, in every cycle, the lowest
requesting channel that holds a sample and has no queued entry. In the next
cycle it writes that channel's held sample, with the flag, sample and word
address of that cycle, if the channel still holds a sample, the SRAM has no
read, no queued write and no write of an arriving sample, and no sample of
that channel arrives. A registered flush whose channel stored its lane 1
sample meanwhile therefore writes nothing and blocks no other channel. A
flush does not pass through the queue, so it waits for a cycle in which its
SRAM is idle.

That wait is bounded for a source that keeps to the channels' symbol rate.
If no two samples of one channel are transferred less than 22 cycles apart
(5.12 Msym/s is one sample in 22.5 cycles), a requested flush is written at
most 104 cycles after the first cycle of its request, unless the channel's
lane 1 sample takes the held sample first. This holds whatever the other
channels of the SRAM send, hold or flush ahead of it, and for any chunk
schedule, since the feeder makes at most (n + 26) / 3 reads in any n cycles.
In a wait of w cycles each of the other seven channels arrives at most
a = 1 + (w - 1) / 22 times. It costs the wait one cycle for each write and
two for each of its held samples that is flushed or cleared meanwhile, and
it can hold a sample only at the start and at every third store, which
makes a + a / 3 + 2 cycles at most. With the reads and the four queued
writes, w is at most 1 + 43 + 4 + 7 x 8 = 104. The read rate and the wait
are both proved, with ``FFE_TAPS`` at 4, by ``make flush-bound``. A source
that sends faster can present a write for the same SRAM in every cycle that
a read leaves free, and no bound is given for it.

Emptying a channel (a disable, an overflow or a wrong-length mark) and
``rst_n`` clear its flag, so a held sample is dropped with the rest of its
data. An entry that still carries it then writes it into a position that no
chunk reads. A burst dropped for a lost mark does not empty the channel. It
never claimed a sample, so the channel's pointers, held sample and queued
entries stay as they are, and the burst behind claims from the current write
position.

Chunk readiness follows from this. A chunk starts only when every sample it
reads is in the SRAM. The samples of a channel that are not yet there are
always its latest stored ones: the held sample while the channel has no
queued entry, and at most five while it has queued entries (an entry that
carries the held sample and three more, or four entries and no held sample).
The margin of eight kept from release 1.1 covers that bound. A chunk
therefore starts when its channel has stored

- the chunk's samples and 8 more,
- more than the chunk's samples, with no queued entry,
- all of its burst's samples, with no queued entry, once a sample is stored
  behind them, so that the held one is not the burst's, or
- the chunk's samples (or all of its burst's samples), with no sample held
  and no queued entry.

Once a chunk's burst has all of its samples, the samples stored behind it
are those of the valid burst in the pending slot, or of a valid burst in
the head register behind a pending burst that owes none, and 8 of them
serve as the chunk's 8 more. An invalid burst's claims store nothing, so a
chunk whose burst is followed by an invalid one waits for the flush of its
held sample. A sample is counted at the same edge at which it is held, so no
sample in flight escapes these rules. On a channel that is otherwise idle a
flush delays the chunk's first decision by one or two cycles (run record
"Sample FIFO writes"). A chunk is chosen while the feeder still streams the
one before. Between chunks it may also be chosen while the next chunk waits
for its start, once the feeder has that chunk's stream in hand, and it then
moves into the next-chunk registers at the edge at which the next chunk
starts. After a chunk of any length the feeder so starts the stream of a
chunk that is not held for its modem and has claimed its samples and 8 more
N + 6 edges before the first decision of the chunk before leaves
``dec_data``, with ``dec_ready`` high from then on, in time for the 8-edge
switch (see Channel switch).

Each SRAM's read enable is high only for a read and its write enable only for
a write, so an idle cycle raises neither. The coefficient store uses the same
SRAM wrapper. No SRAM is accessed while ``scan_en`` is high. The held samples
and their flags are registers on the scan chains, so after a shift the core
must be reset by ``rst_n`` before samples are sent again, which drops every
held sample.

A sample stays in the FIFO until the last chunk that reads it has read it.
The N - 1 samples x(64q - N + 1) to x(64q - 1) are kept for chunk q of the
same burst, whatever the cursor, and count toward the 192. No sample ahead
of a burst's first stored sample is read from the SRAM, because a burst's first chunk takes its history
as zero (section "Bursts, chunks and the coefficient word").

With descriptors in order of burst start, the descriptor at the head waits at
most one round of chunks for a busy channel (16 x 71 = 1,136 cycles, 51 samples
of each channel at 5.12 Msym/s), and a channel's FIFO peaks near 130 of its 192
samples (design review, the case of a third descriptor for a busy channel).
Only a stalled output can fill it. A sample for a full FIFO
disables its channel, sets its sticky overflow bit and aborts its bursts with a
flagged energy word (design review, the case of a 40 us output stall).
The bursts end once the channel's chunks in flight have completed (the chunk
in progress and those already chosen, two at most), so an aborted
burst's decisions stop at a chunk boundary. An overflow that comes while a
burst's first chunk is in progress and its second is not yet chosen, with a
preamble longer than 64 symbols, therefore leaves 64 decision words, all of
them training symbols, the channel's ``overflow`` bit set and an energy word
with ``aborted`` set and a sum of 0 (run ``preamble_overflow`` of the flush
bench).
Channels are enabled by software and all are
disabled after ``rst_n``.

Samples carry no burst boundary of their own, so the first sample of every
burst is marked (``smp_first``) with a three-bit burst number that its
descriptor repeats. A burst starts claiming only at its own marked sample;
until then the channel's samples are discarded and counted. A channel enabled
in mid-burst, a descriptor lost to a framing error and a reset therefore cost
the samples of the bursts concerned, and the next burst with a descriptor
starts at its own first sample (design review, the case of a channel enabled
while a burst is on the air). A marked sample inside a started burst
means a wrong length, and closes the channel as an overflow does, counted as a
framing error, so a channel never loses its sample alignment silently. A burst
whose own mark is lost is dropped, also as a framing error, when the mark of
the burst behind it arrives, so that one lost mark does not hold the channel.
Two cases still hold it: a burst whose mark is lost while it waits for an
earlier burst of its modem (the mark of the burst behind comes during the
wait and is discarded), and one whose next descriptor has length 0. Once a
third descriptor of that channel is in the head register, they hold the
descriptor stream of every channel too, until software clears the channel's
``CHAN_EN`` bit.

A few cases of the lost-mark rule follow from it and are fixed here:

- A dropped burst ends at the edge at which the dropping mark is
  transferred, and from then on it is owed no samples. A descriptor of its
  modem on another channel whose second beat is transferred at that same
  edge is invalid, as for the last sample of a burst, and one transferred
  an edge later is valid.
- Only the burst right behind the waiting one can drop it. A mark with the
  number of the burst two behind, sent when the marks of the waiting burst
  and the one behind it were both lost, is discarded and counted like any
  other number, and the channel discards its samples until it is cleared.
- A burst whose descriptor still waits in the head register can start and
  claim samples like one in a burst slot. If its mark is lost, the burst
  behind it cannot be transferred until it has moved into a slot, so the
  drop comes only after that, and not while the burst still waits for an
  earlier burst of its modem, whether that wait was counted in the head or
  in the slot.

Channel contexts
~~~~~~~~~~~~~~~~

The two burst slots of a channel are two fixed register sets in the
sequencer, one for the current burst and one for the pending burst behind
it. A set holds the descriptor's fields (valid flag, burst number, modem,
modulation, preamble length and ``default_taps``), a started flag, the
samples still owed (16 bits), the samples claimed from the next chunk's start
on (8 bits) and the number of earlier valid bursts of its modem on other
channels that have not ended (6 bits). That number can reach 35: the two
sets of each of the 15 other channels, the head register, the next, live and
written-back chunks and a held cleanup end.

- A descriptor goes into the current set when that set is empty, or when it
  empties in the same cycle and no burst is pending. Otherwise it goes into
  the pending set.
- When the current burst ends, the pending burst moves into the current set
  with the counts it reaches in that cycle, so a sample that it claims in
  that cycle, or the end of an earlier burst of its modem, is not lost.
- A dropped pending burst only frees its set.

Each set steps its own counts. The current set's owed and wait counts step
by a constant under gates of their own, so a claim or a burst end, which come
late in the cycle, only opens their gates. The available count shares the
gate of the presence flags and chunk count, and the pending set's claim and
wait counts share one gate, because each of those registers holds its value
through its own logic in the cycles that only the other's enable adds. An arrival claims at
most one burst, but one shared step needs a select of the claimed burst's
counts, which costs more cells than the 32 steps it replaces (run record
"Area recovery: sequencer"). The wait count cannot be shared at all,
because one burst end lowers the counts of all later bursts of its modem.
The RTL asserts that an install always finds a free set and never overwrites
a burst, that an arrival claims from at most one set of its channel, and that
a moved burst arrives in the current set with all of its fields and counts.

Coefficient store
-----------------

C0 to C4 are read and written together as one 320-bit word, addressed by the
modem index. After ``rst_n`` an initialisation sweep writes the default word
(main tap 1.0 at the cursor) to all 512 modems in 512 cycles, while
``dsc_ready`` is low. AXI accesses wait for the sweep, so software can set the
cursor only afterwards. A cursor write is therefore taken only while every
channel is disabled, and one that changes the value runs the sweep again once
no chunk is in flight, so that a modem's first burst without the
``default_taps`` flag starts with its main tap where the look-ahead and the
preamble alignment expect it (DR-26). A channel cleared just before the
cursor write can still have chunks in flight: the chunk in progress and
those already chosen. They complete at the
old cursor and write back, and the sweep starts after the last write-back, so
every word ends as the default at the new cursor. AXI4-Lite reaches one
32-bit half of one SRAM word by a masked access, granted only between
switches; its read data is captured in the ``clk`` domain.

Every SRAM output goes straight into a register, with one buffer near the pin.
``A_DOUT`` may drive at most 64 fF (about 340 um of wire); after its 6.5 ns
clock-to-output at the slow corner about 1.4 ns remain for the wire, buffer, one
multiplexer and setup (DR-17). The SRAM clock pins may be clocked early, never
late.

Clocks, resets and modes
------------------------

``clk`` (8.695 ns) and ``aclk`` (17.39 ns) are separate ports with aligned
rising edges, and are timed together as synchronous clocks; there is no
asynchronous crossing. Because ``aclk`` comes from a divider outside the
block, its edge may arrive at the port earlier or later than the ``clk`` edge
it is aligned to. The skew between the two ports must stay within 0.2 ns in
every corner, and chip integration must check it there; the block's timing
adds 0.2 ns to the setup and hold uncertainty of every path between the two
clocks, in both directions (DR-28). Only the AXI4-Lite interface runs on ``aclk``.
Configuration, the preamble and the counters live in the core. A request from
the AXI interface to the core is a level held with its address and data until
the core answers with a level, and each side drops its level only after seeing
the other's (a four-phase handshake), so every signal between the domains is
held for at least two ``clk`` cycles.

Both resets are synchronous and active low. Each is registered twice at its
port and then drives a buffered tree. Both handshake levels are 0 between
accesses, so after any number of accesses a reset of either side leaves the
two sides agreeing. A reset can never start an access that nobody requested
or make one look complete before it ran, and only an access that was in
progress at ``rst_n`` can run after the sweep (DR-27).

- ``rst_n`` alone clears the core and its configuration, disables every channel
  and starts the initialisation sweep. AXI accesses wait unaccepted until the
  sweep ends. The AXI interface is not reset.
- ``aresetn`` alone returns the AXI interface to idle and drops the transaction
  in progress; the core runs on, and its configuration is kept (DR-14).

No port accepts a transfer while the logic behind it is in reset. The interface
document gives the cycle at which each ready rises.

Clock gating is used throughout, through the ``dfe_clock_gate`` wrapper of
``sg13g2_slgcp_1`` with its test enable on ``scan_en``. Every gate enable
includes the registered reset, so a gated register always sees the edges that
reset it (DR-8). Only the reset registers, the port registers and a few
control registers that take a new value in every cycle (the feeder's
pipeline stages, one-cycle pulses) run on the free clock, 36 flops besides
the port and reset registers.

Register groups share a gate where that costs no logic. Two groups share one
gate when their enables are equal, or when every register of each group
takes its own value as its next value in the cycles that only the other
group's enable adds, so that the merged enable changes no register. A gate
whose enable is high in most cycles stays, because its registers would each
need a hold multiplexer without it. Release 1.2 merges 34 gates in this way
(305 to 271 gates at synthesis), and the decision for each gate is in run
record "Clock gating by measured benefit".

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
   * - ``func``
     - ``clk`` 8.695 ns, ``aclk`` 17.39 ns
     - 0
   * - ``shift``
     - both 40 ns (25 MHz), in phase
     - 1

Every register is a scan flop. Eight chains are stitched by location after the
first global placement: chains 0 to 6 hold the ``clk`` registers and chain 7 the
``aclk`` registers, so no chain crosses a clock domain. The SRAM enables are held
off while ``scan_en`` is high.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside delay (each way)
   * - samples ``smp_``
     - clk
     - 3.5 ns
   * - descriptors ``dsc_``
     - clk
     - 4.3 ns
   * - decisions ``dec_``
     - clk
     - 3.9 ns
   * - AXI4-Lite ``s_axi_``
     - aclk
     - 8.7 ns
   * - resets and other ports
     - their clock
     - 4.3 ns
   * - every port in ``shift``
     - its clock
     - 10 ns

Budgets count from the mean clock arrival at the registers, with 0.26 ns of
setup and 50 ps of hold uncertainty (0.46 ns and 0.25 ns between ``clk`` and
``aclk``, for the port skew), 5% derates on cells and nets, the slow
corner (1.08 V, 125 C) for setup and both corners for hold. Inputs and outputs
are registered at the boundary except ``dec_ready``, ``s_axi_bready`` and
``s_axi_rready``, which drive the load enable of their output register through
one gate level (DR-2), leaving 8.695 - 3.9 - 0.26 = 4.5 ns for ``dec_ready``.

Size
----

``FFE_TAPS`` is 4. The plan of about 32,000 placed cells was set before any
synthesis. The first full synthesis gave 54,281 cells with six taps, and four
taps, the value nearest the plan, still gave about 45,000 (run record "Trial
synthesis and FFE_TAPS"). With the burst-start marks and the modem order by
port order (DR-24, DR-25), release 1.0 synthesized to 48,688 cells and placed
56,281, 1.76 times the plan. The overrun is in the control units, whose
per-channel state the plan underestimated, and in the datapath.

Release 1.1 recovers area on the same function, ports and cycle timing. We
worked on the largest overruns first and judged each change at synthesis and
then at placement. The three attempts, each in its own run record, are:

- Sequencer ("Area recovery: sequencer"). Each channel keeps its current and
  pending burst in fixed register sets, so the 2:1 selection of every field by
  a slot pointer goes, the round-robin choice uses two priority encoders, and
  conditionally loaded registers take their own clock gates. The 1,792
  registers of the 32 burst contexts (56 bits each) and their 143 clock gates
  remain, so storage alone is over 2,000 cells. Sharing the claim arithmetic
  between slots cost more in selection than it saved.
- Equalizer datapath ("Area recovery: equalizer datapath"). Each complex
  product takes three real multiplications, each kind is summed over the taps
  in F2, the feedback copies are summed on their upper bits, and the b1
  multiples are formed in their update's own adders. Sixteen multipliers
  became twelve, and the F3 adder tree is what remains.
- Sample FIFO and control ("Area recovery: sample FIFO, decision output and
  control"). Per-channel fields and queue entries take their own clock gates,
  the prefetch buffer is a ring read at its head, the preamble and the
  coefficient address load by byte lane, and the coefficient store's read
  result register goes. The FIFO's 1,054 registers of per-channel state
  remain. Carrying the live burst's energy in the coefficient word's spare
  bits was judged and not taken, because an aborted burst's energy word would
  need an SRAM read outside the switch.

Synthesis now gives 42,313 cells, 13% fewer than 1.0 (table, synthesis of
1190034). The planned size is corrected to about 42,000 cells after
synthesis and about 52,000 placed cells, 1.63 times the statement of
work's estimate. The rest of the overrun is per-channel state that the
function needs (16 channels of two burst contexts, FIFO pointers and fills,
16 energy sums) and the twelve multipliers, and it stands in signoff/pending.
The sign-off size check takes the locked ceiling of 64,000 cells.

Release 1.2 recovers power, and its placed cells may rise at most 2% over
1.1's 52,050, to 53,090. The sample FIFO holds each channel's lane-0 sample
(section Sample FIFO), which adds 352 registers and 1,166 cells to the unit,
and merged clock gates took 34 gates out of the sequencer and the equalizer.
Synthesis gives 43,281 cells, and the routed layout holds 52,531 cells
besides the spare cells and their ties, 481 more than 1.1, because the clock
tree and the hold repair after it shrank (run record "Clock tree of release
1.2"). Holding lanes 0 and 1 would have written a third as often, but took
2,183 cells at synthesis and 2,541 at placement, over the limit (run record
"Sample FIFO writes").

Release 1.3 is a metal-only change of the 1.2 layout, so its placed cells are
those of 1.2, and six of the spare cells (section Spare cells) now carry
logic: the register ``term_training`` and five gates. Synthesis of the 1.3
RTL gives 43,385 cells and 5,783 registers when its operators are built as
in the 1.2 synthesis; that netlist is what sign-off proves the ECO layout
equal to, and the table below keeps the 1.2 synthesis, from which the layout
was built.

Release 1.4 lays the 1.3 RTL out again with the sample FIFO's 16 flag gates
taken out. Synthesis gives 43,421 cells and 5,783 registers, and the routed
layout holds 52,215 cells besides the 594 spare cells and their ties
(run record "Release 1.4"). The sequencer repairs after it add 381 cells to
the sequencer: synthesis gives 43,729 cells and 5,806 registers, and the
routed layout holds 52,248 cells besides the spares, 1.63 times the
statement of work's estimate and within release 1.2's limit of 53,090
(run record "Sequencer repairs").

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Cells (plan)
     - Cells / registers, 1.0
     - Cells / registers, 1.1
     - Cells / registers, 1.2
   * - ``dfe_sequencer``
     - descriptor intake and checks, 16 channel contexts of a current and a pending burst, chunk scheduler, switch sequence
     - 4,000
     - 15,462 / 2,309
     - 14,314 / 2,293
     - 14,184 / 2,293
   * - ``dfe_ffe``
     - delay line with the sample sums, three real products per tap summed over the taps, adder tree, feedback partial sum
     - 15,000 (six taps)
     - 13,724 / 382
     - 12,043 / 325
     - 11,829 / 325
   * - ``dfe_sample_fifo``
     - FIFO in F0 and F1, write queues, sample feeder with a 12-entry prefetch ring
     - 1,500
     - 6,441 / 1,050
     - 4,510 / 1,054
     - 5,676 / 1,406
   * - ``dfe_fbf_slicer``
     - decision loop and the b1 multiples
     - 2,000
     - 3,843 / 255
     - 3,184 / 255
     - 3,177 / 255
   * - ``dfe_lms``
     - tap registers, error, sign-data updates
     - 3,500
     - 3,839 / 333
     - 3,604 / 299
     - 3,719 / 299
   * - ``dfe_config``
     - registers, channel enables, preamble, counters
     - 1,500
     - 1,968 / 433
     - 1,449 / 433
     - 1,440 / 433
   * - ``dfe_decision_out``
     - output words, 16 energy accumulators, output register and skid entry
     - 300
     - 1,567 / 506
     - 1,569 / 506
     - 1,570 / 506
   * - ``dfe_coef_store``
     - C0 to C4, word map, write-back and load, initialisation sweep, AXI access
     - 1,200
     - 1,335 / 206
     - 1,303 / 174
     - 1,308 / 174
   * - ``dfe_axil_slave``
     - AXI4-Lite slave on ``aclk``
     - 300
     - 223 / 87
     - 222 / 87
     - 225 / 87
   * - top level
     - reset registers
     -
     - 286 / 4
     - 115 / 4
     - 153 / 4
   * - total
     -
     - about 29,000 logic
     - 48,688 / 5,565
     - 42,313 / 5,430
     - 43,281 / 5,782

The 1.0 column is the synthesis of 42c5af4, counted by unit as the 1.1 column
is (the 1.0 records give 48,681 from the netlist's own count). The 1.2 column
is the synthesis of release 1.2 (run record "Release 1.2").

The flow adds the scan flops, tie cells for the reset pins of the flops that
have no reset (each IHP flop has a reset pin), a buffer at each SRAM read
output, about two delay cells on each SRAM input for hold, and the clock
tree.

Tie cells are shared. After the first global placement the tied pins are
grouped in squares of 40 um on a side, and each group of up to 8 pins shares
one tie cell at its centre. Eight is Liberty's fanout limit, which sign-off
holds every net to, and 40 um keeps a tie net within about ten rows of its
cell, with a load far below the tie cell's limit of 300 fF and no antenna
risk (the tie cell's output is a diffusion). A tie of a port or of an SRAM pin stays alone. The 5,602 tie
cells that the flow gives the tied pins at the floorplan became 1,074, and the
outline counts them as shared. Fanout and span together let the sharing
reach about 3.4 pins a tie cell in release 1.2 (7,159 pins on 2,097 ties),
so the outline counts a tie cell for 3 pins; counting it for 8, the
fanout limit, as releases 1.0 and 1.1 did, undercounted the ties by about
1,200 cells, and the placed cells of 1.2 came 0.16 points over the layout
check's band.

Synthesis leaves about a thousand tied pins, nearly all SRAM BIST pins,
behind trees of buffers and inverters from one tie cell. The repairs never
size such a tree, since it carries a constant, and with the spare cells in
place branches broke the slew limit of six BIST pins of C1 and C2 in sign-off.
Before the sharing, each pin behind such a tree therefore gets a tie cell of
its own value and the tree is removed: 148 buffers and inverters give way to
996 tie cells, and 6,588 tie cells before sharing become 2,068.

Floorplan
---------

The outline is a rectangle of about 1.3 to 1, sized at the floorplan stage from
the cell area after scan swap and ties (counted at 3 tied pins a cell, as
placement shares them) and with the SRAM
read buffers, so that cells fill 54% of the free area, which this sizing
takes as the core less the SRAMs, their halos, the three cell-free lanes and
the keep-out. The statement of work counts the lanes as free, so its free
area is larger. The layout target check measures utilization over that
larger area, by which the kept outline of release 1.4 misses 54%
(integration notes, section Known limits). The die must not exceed 2,890,000 um2;
the die of release 1.2 is 1923.84 x 1462.86 um (2,814,300 um2), and the
placed cells fill 56.72% of the free area once placement has added its
buffers, with the spare cells another 0.58% (run record "Release 1.2";
1894.56 x 1440.18 um and 56.98% in release 1.1). A 300 x 300 um keep-out in the
north-east corner is blocked for placement and for routing on every layer, from
Metal1 to TopMetal2.

The seven routing blockages of the keep-out stay in the database through
routing, the ECO stage and the final stage, but the stock final stage deletes
them before it writes its DEF, from which the GDS is streamed. The routed DEF
(``build/flow/final.def``) is therefore written again from the final
database, so that it lists them as the placed DEF does, and the GDS is
streamed as before. The layout target check reads the keep-out's placement
blockage and all seven routing blockages in both DEFs.

Each SRAM is 784.48 x 191.34 um, with its signal pins on one long edge on
Metal2 and its supply stripes upright on Metal4; all seven keep that
orientation or its mirror about the x axis. Every pair of SRAMs faces a
channel that holds the logic their pins serve. The SRAMs block Metal1 to
Metal4, and Metal2 and Metal4 are vertical, so every net that leaves a channel
crosses its open end on Metal3 or Metal5 (horizontal), and the channel's
height sets how many can. For the same reason no net crosses the west column
from north to south.

The four coefficient SRAMs form a west column that hangs from the top edge: C0
over C1 and C2 over C3, the backs of the two pairs 10 um apart. Their channels
open to the east, so that the taps, their updates and the FFE multipliers that
use them sit in or just east of the channel. The lower channel takes 35% of
the height that the column leaves (234.36 um with the present outline) and the
upper one the rest (434.70 um), because every net between the lower channel
and the rest of the die must pass the corridor beside F1 (see below). A channel of
height h carries about 2.4 h Metal3 tracks and 1.2 h Metal5 tracks before the
router's reserve; the first layout, with the FIFO pair in the same column and
channels of 64 um, had to pass 330 to 510 nets through each and overflowed
(run record "Channel congestion"). A lane of 48 um free of cells runs between
the column and the west core edge, so that nets between the two channels and
the descriptor nets can pass the backs of C1 and C2. The die has a 20 um margin
on the west side and 40 um on the east, where about 120 nets pass the east end
of F1 and more climb past the east end of C4. The
b3 tap straddles C1 and C2, so its bits are captured at their pins in two
groups.

F1 over F0 form a facing pair in the south-east corner, F0 against the south
edge, with a channel of 139.86 um between them that opens west toward the
sequencer and delay line. It is sized from the 327 nets that crossed the FIFO
channel's mouth in the first layout. The sample stream is registered at the
west edge and carried east to the FIFO's write queue. C4 lies below the
keep-out against the east edge, pins facing down, 30 um (three halos) below
the keep-out so that its east-end nets can pass between them; the decision loop
sits between C4 and the FFE, and the output stage under C4, in the band of
about 380 um between C4 and F1. The configuration and AXI slave lie along the
south edge. Between the column and the F pair, the corridor beside F1 is the
only north-south route at that height, so it is kept free of cells; below F1
it stays open, since blocking it made the FIFO SRAMs' clock arrive late.

The corridor is about 217 um wide in release 1.1 (260 um in 1.0, whose die
was larger) and carries about 720 tracks on Metal2 and Metal4 after the
adjustments, so the layout keeps each unit on one side of it. The descriptor pins enter in front of the backs of C2 and C1 and cross
them on Metal5, which draws the sequencer's descriptor intake north of the
corridor, and placement runs at a target density of 0.72 (the platform's
0.65 spread the sequencer into the south channels, and about 300 of its own
nets crossed the corridor). Nets between the upper channel, the logic under
C4 and the logic above it turn round the south-west corner of C4, so a
partial blockage keeps cells to 30% of the area 200 um west of C4, from
100 um below that corner to 200 um above it.
With these, the last global route leaves 6 tracks over the adjusted capacity
on 6 gcell edges, one track on each, against 993 on 601 edges for 1315bca
(run record "Closure with margin"), and 9 tracks on 9 edges once the spare
cells and the split ties of section Size are in (run record "Release review
findings in the flow"). The smaller die of release 1.1 left 1,299 tracks
with these settings, mostly the sequencer's own nets in the strip west of
C4, so the sequencer's cells get a site of room on each side for global
placement, the placer aims at 90% of the routing capacity, and the layer
adjustments are lower. The last global route then leaves 10 tracks on 10
edges (run record "Floorplan of release 1.1"). The held-sample FIFO of
release 1.2 grew into the band above F1, and with the 1.1 settings global
routing overflowed between C4 and the keep-out and round C4's south-west
corner. The lane above C4 went from two halos to three, the corner's
density from 40% to 30% over an area that runs 200 um up C4's west side, and
global routing takes back part of the room held on each layer (adjustments
of 25%, 10% and 5% on Metal2, Metal3 and Metal4 to Metal5, against the
placer's 30%, 15% and 10%), since the detailed route had finished clean
where the global route reported 13 tracks over. The last global route leaves
5 tracks on 5 edges, at the mouth of the upper coefficient channel where
clock and sequencer nets pass the column's east edge (run record "Release 1.2"). The flow stops where more
than 10 tracks remain: the adjustments hold back 30%, 15% and 10% of each
layer's tracks for pin access and the detailed router, every edge over them
still has free tracks, and the detailed route is clean, but a larger excess
would mean a placement that has lost its partition.

Release 1.4 is a new full layout that keeps what the chip's top level is
built round: the die of release 1.3, which the floorplan takes as given
instead of sizing it (``FLOORPLAN_DIE``), the keep-out, and every signal
pin's edge, layer, shape and place, which the pin step places from a list
taken from the 1.3 layout (``flow/pins_release_1_3.tsv``) instead of
leaving them to the pin placer. The layout target check compares the
placed and the routed pins with that list. In the layout of the sequencer
repairs the cells fill 50.06% at the floorplan and 52.03% once placed of
the area that the SRAMs, their halos and the keep-out leave free, with the
spare cells another 0.53%, against the statement of work's 54% (a listed
miss). Placement runs at a target
density of 0.80, because at 0.72 about 2,500 sequencer cells stood inside
the coefficient channels and their nets overflowed global routing where
they climb the column's east side, and soft blockages also keep the
column's corners at each channel mouth free for global placement, 30 um up
and down its east side and 60 um east of it. The last global route of
release 1.4 left no track over the adjusted capacity, with the adjustments
of release 1.2 (run record "Global route overflow of release 1.4"). That of
the sequencer repairs leaves one, where the upper channel's mouth meets the
column, a miss listed up to which the flow warns and above which it stops
(run record "Sequencer repairs").

Every data input reaches the logic through a buffer of its own, fixed on
the free site nearest its pin after global placement and kept from the
repairs, and a strip of the west lane in front of the sample and
descriptor pins, 9.6 um wide, is opened for those buffers once global
placement is over (run record "Port buffers of release 1.4"). The capture
register of each bit of a coefficient SRAM takes ``A_DOUT[i]`` or
``A_DOUT[i+32]``, two pins half the SRAM's width apart, so it is fixed at
the floorplan half-way between the read buffers of those pins and handed
back to the placer after global placement. The ECO stage gives a
coefficient SRAM's read buffer a drive of 8 where an edge on its net is
over 0.4 ns at the slow corner with sign-off's parasitics, because those
data run across the die to the equalizer (run record "SRAM read paths of
release 1.4").

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - samples in front of C3, descriptors in front of the backs of C2 and C1
   * - east, below the keep-out
     - decisions, beside the decision loop
   * - south
     - AXI4-Lite, clocks, resets, scan

Signals route on Metal1 to Metal5. The SRAMs get halos of 10 um where no pins
face, and the two coefficient channels soft placement blockages at their
mouths. Placement and routing use the same layer adjustments (Metal2 0.3,
Metal3 0.15, Metal4 and Metal5 0.1). Each SRAM read output drives a buffer
(``sg13g2_buf_4``) in the second row in front of its pin, fixed and kept from
the repairs, so that no later step can hang a long wire on a pin whose load
limit is 64 fF; the first row, which touches the SRAM, is cut with its rail.

Power grid
----------

Metal1 rails, Metal5 stripes, TopMetal1 straps and TopMetal2 straps form the
grid, and TopMetal2 carries the block's supply pins. Metal5 stripes cross the
SRAMs' Metal4 supply stripes in a macro grid, and ``VDDARRAY!`` joins ``VDD``.
Each channel gets its own TopMetal1 straps. The static drop is at most 3% on
each rail at the typical corner, fed at the block's pins; at the chip level this
block's share of the drop budget must be added to the chip grid's own.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill every gap in the
rows that they fit, and plain fill cells the rest. They go in before detailed
routing, so that the router checks its vias against their Metal1; the case of
run record "Decap cells and rule M1.b" found no rule that they break beside a
rail or a via, placed before or after routing. The layout of release 1.1 holds
33,500 decap cells, 388,500 um2 of them. The kit's Liberty gives these cells no
capacitance, so no decap capacitance is stated.

Clocks
------

``clk`` enters on the south edge at x = 1043 um, in the 217 um gap between
the east end of C3 and the west end of F0, and ``aclk`` beside it at
x = 907 um. The root buffer of ``clk`` is placed near the port. The trunk
climbs that gap to a hub in the open centre of the die, between the F pair
and C4, where it splits into four branches, two into
the west half (the coefficient column, its channels, the sequencer and the
delay line) and two into the east half (the decision loop and output stage
under C4, and the F pair with the FIFO logic). The tree builder places these
buffers itself, so the hub and branches follow the placement and are
described here as built.

.. figure:: clock_tree.png
   :width: 640
   :alt: The clk tree of release 1.3 over the floorplan, free tree in blue, gated tree in orange

   The ``clk`` tree of the routed layout of release 1.3 (that of 1.2, with
   one sink added by the ECO), drawn from its DEF by ``make
   clock-picture``, with the free tree's wires and buffers in blue,
   the wires and buffers below clock gates in orange and the SRAMs in grey.
   Each original clock gate is marked by a red diamond and each gate copy by
   a green triangle.

Every gated register hangs below its clock gate, and the gate is placed in
the middle of the registers that it drives. Where those registers spread
over more than 800 um (half perimeter of their bounding box), the group is
halved across its longer side until each part fits, and each part gets its
own copy of the gate with the same enable, test enable (``scan_en``) and
clock. Each gate and each copy is a sink of the free tree and switches on
every edge, while most gates are enabled in under a twentieth of the
cycles, so a copy costs full-rate power to save wire that switches at the
gate's duty. Release 1.1 copied from 400 um, and its 594 gate cells took
1.34 mW and the free tree 4.64 mW (run record "Power breakdown"). With no
copies at all the hold repair after the tree grew by a fifth. At 800 um, 33
of the 304 gates of release 1.2 are copied into 75 copies, which gives 379
gates in all. The free registers (port, reset and every-cycle registers) are
sinks of the trunk like the gates.

The SRAM clock pins are fed ahead of the registers. Every SRAM input takes
its hold from the clock pin, and when the tree delivered ``A_CLK`` with the
registers, the hold repair after the tree needed 714 buffers, most of them on
the way into F0, F1 and C0 to C4 (252 with the taps below, in the release layout). Each ``A_CLK`` therefore gets a buffer of
its own, fed from the net four stages further up the tree (two inverter
pairs, so the edge keeps its sense, and higher where a net already drives
8 inputs), and the SRAMs are clocked 0.50 to 0.57 ns before the register
mean at the slow corner. The leaf buffers that a moved SRAM pin leaves
without a load are removed. An SRAM clocked early gives
its inputs more hold margin and its read path more time, and its address and
write paths have several nanoseconds to spare. An SRAM clocked late would
take hold time from all 282 inputs, so the clock report stops the flow where
an SRAM clock pin arrives more than 50 ps after the mean of the registers.

Leaves drive at most 8 sinks, Liberty's fanout limit. The tree builder is
bounded to 0.15 ns of skew, because without a bound it spends skew on
timing, and it builds the tree mainly of inverters, which take about half
the internal power of a two-stage buffer of the same drive. It aims at 0.2 ns
of slew at the slow corner, about 105 ps at the typical corner against
sign-off's limit of 150 ps there; left to its own aim it made far sharper
edges on 11 to 14 levels.

The two clocks are timed as synchronous, so the mean arrival of ``aclk``
at its registers is brought to that of ``clk``. The tree builder builds the
``aclk`` tree as short as it can, and the flow then inserts buffers at the
``aclk`` root, one at a time, keeping each only while it narrows the gap in
mean arrival at the slow corner, so the gap ends below half a buffer's
delay. The first buffer drives the port's whole net and makes the largest
step. The gap is set at the slow
corner only; at the fast corner ``aclk`` then arrives up to about 0.1 ns
early, within the 0.25 ns of hold uncertainty between the two clocks.

The register skew of ``clk`` is the spread of the arrivals at every ``clk``
register, SRAMs and gates left out, with each arrival taken midway between
its early and late edge, at the slow corner; it must not exceed 0.25 ns.
The tree builder balances on estimated wires, and on the first full layout
of release 1.4 the routed registers spread 0.343 ns. From release 1.4 the
skew is therefore judged on the routed layout: the ECO stage times the
routed tree with sign-off's parasitics and gives each branch of registers
alone, behind buffers and inverters only, that arrives more than 0.24 ns
before the latest register a delay buffer at its root, the largest such
branch above each early leaf, and the weakest buffer that keeps its
registers no later than the latest and their edges within 0.17 ns, and ``make clock-skew`` times the
final layout with sign-off's extracted SPEF and fails above 0.25 ns, with
sign-off's own figure beside it (run records "Clock tree of release 1.4"
and "Sequencer repairs").
Clock gates, SRAM clock taps and SRAMs are not touched. The flow's clock
report on the tree before routing tells its skew but no longer stops the
flow. The table gives the tree of release 1.2
at the tree stage of the layout of release 1.2 (529da05), against that
of release 1.1 (run record "Clock tree of release 1.2"); run record "Clock tree" gives
the first tree, on the 1.0 netlist. Sign-off's clock skew figure is the
same measure on the routed, extracted layout, which came out 0.053 ns
larger on the layout of 1.1 (run record "Clock skew measures").

.. list-table:: Clock tree
   :header-rows: 1

   * - Figure
     - Target
     - 1.1
     - 1.2
     - 1.4
     - Sequencer repairs
   * - Register skew of ``clk``, slow corner
     - at most 0.25 ns
     - 0.152 ns
     - 0.200 ns (0.302 ns routed)
     - 0.241 ns routed, after the balance
     - 0.237 ns routed, after the balance
   * - SRAM clock pins against the register mean, slow corner
     - never more than 0.05 ns late
     - 0.094 to 0.174 ns early
     - 0.50 to 0.57 ns early
     - 0.49 to 0.79 ns early
     - 0.34 to 0.79 ns early
   * - ``aclk`` mean against ``clk`` mean
     - within half a buffer's delay at the slow corner
     - -0.004 ns slow, -0.086 ns fast
     - -0.004 ns slow, -0.018 ns fast
     - -0.001 ns slow, -0.050 ns fast
     - -0.011 ns slow, -0.060 ns fast
   * - Levels from port to sink, ``clk`` / ``aclk``
     - deepest below the 14 of release 1.0; at most 11 in release 1.4
     - 11 to 14 / 11 to 12
     - 6 to 11 / 10 to 12
     - 6 to 13 / 13 to 14
     - 5 to 12 / 8 to 10
   * - Buffers and inverters, ``clk`` / ``aclk``
     - fewer than the 1,662 / 38 of release 1.0
     - 1,782 / 38
     - 1,566 / 35
     - 1,457 / 43
     - 1,553 / 31
   * - Clock gates with copies
     - copies only where skew needs them
     - 305 gates, 594 cells
     - 304 gates, 379 cells
     - 288 gates, 332 cells
     - 289 gates, 324 cells
   * - Hold buffers of the repair after the tree
     - at most the 466 of release 1.1; at most 277 in release 1.4
     - 466
     - 252
     - 267 (758 in the final layout)
     - 245 (500 in the final layout)
   * - Clock power at sign-off, workload
     - at most the 5.46 mW of release 1.0
     - 7.89 mW
     - 5.30 mW
     - 5.29 mW
     - 5.15 mW

Layout closure
--------------

Every estimate and repair of the flow times the slow and the fast corner with
the wires that sign-off extracts there: the platform's fitted wire values
with the capacitance scaled by 1.12 and 0.88, as sign-off scales the kit's
nominal extraction, and each via at the technology LEF's resistance (20 ohm
for Via1 to Via4, where the platform gives 2 ohm). On the worst 50 endpoints
of the routed layout, the flow's slack at global route differed from
sign-off's as follows (run record "Closure with margin").

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Mean, flow less sign-off
     - Most optimistic
     - Endpoints over 0.1 ns optimistic
   * - setup
     - slow
     - +0.08 ns
     - +0.29 ns
     - 20 of 50
   * - hold
     - fast
     - +0.03 ns
     - +0.09 ns
     - 0 of 50

The setup repair therefore aims 0.2 ns above zero and the hold repair 0.1 ns.
The endpoints that the estimate judges best are SRAM read-data registers
(up to 0.29 ns), which all met sign-off by 0.5 ns or more. After detailed
routing an ECO stage extracts the layout as sign-off does, repairs design
rules, setup and hold to 0.02 ns, routes the changed nets again and refills
the rows; it reports every cell that it adds or resizes, which can be none.

The slow and fast SPEF of the hand-off keep the header ``*C_UNIT 1 PF`` of
the nominal extraction, and every capacitance in them (each net's total, its
ground and its coupling values) is the nominal one times 1.12 or 0.88.
``make handoff`` checks the largest net's total and its largest capacitance
in both files against the typical SPEF times the factor. Sign-off scales its
own corners and does not read these files.

Spare cells
~~~~~~~~~~~

Spare cells for metal-only changes take about 1% of the logic's cells. The
count is derived when they go in, from the cells that are neither buffers
nor ties nor physical cells (as sign-off counts logic cells), and rounded to
whole groups. Each group stands in one row and holds the kit's smallest cell
of each common function, found by its Liberty function: an inverter, NAND2,
NOR2, AOI21, OAI21, a 2-input mux, a buffer and the scan flop
``sg13g2_sdfrbpq_1``. Every input is tied low through tie cells of its own
group, 8 pins at most on each as for the logic's ties, and the outputs stay
open. Every spare cell and spare tie is named ``spare_NN_function`` (or
``spare_NN_tie_K``), so ``get_cells spare_*`` finds them.

The groups go in after global placement and are fixed there, before the
repairs and the clock tree, so that those and detailed placement work round
them and no later step moves them. The gates and ties are kept from the
repairs. The flop is not, because the clock tree builder stops on a kept
flop, and no repair touches it since none of its pins is on a timed path.
The groups lie on a square grid over the core, at whatever pitch gives
enough points clear of the SRAMs, the halos, the lanes and the keep-out, and
at least 100 um from the channel mouths and the C4 corner, whose nets fan
out beyond their blockages. The first placement without that distance put a
group at the exit of the upper channel's mouth, and global route then left
28 tracks over the adjusted capacity south of it.

The project's own checks and reports count the spares apart from the
logic: the utilization, scan and chain figures of the layout target check,
the scan trace, and the gating and scan figures of the specification target
check. The spare flops are on no chain, and their clock and data pins are
tied. Sign-off counts every placed cell, spares included.

A metal-only change connects spares by an ECO list (cell, pin, old net, new
net), which the ECO stage applies to the routed database after checking
every old net. A spare flop that the change uses takes the clock net, reset
and scan enable of the register that the RTL gives it and joins a scan chain
by rewiring, and from then on the checks count it with the logic. Release
1.3 uses two groups (group 46 for the energy sum, group 4 for the ``ID``
revision) and leaves 426 spare cells.
