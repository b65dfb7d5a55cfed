Baraboo-SIC interface
=====================

Baraboo-SIC cancels decoded Enhanced Spread Spectrum Aloha bursts from a sliding window of received samples. You feed
it samples and burst descriptors, and it returns the residual samples, with every accepted burst subtracted, and the
final estimates of each burst. This page gives everything that is seen at the ports and registers, with the numbers
that verification needs. The signal processing that produces the estimates and residuals is defined bit for bit in
`Signal processing`_.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - ``clk``
     - core clock, 8.5 ns (117.6 MHz), or 8.0 ns (125 MHz) in the 125 MHz speed grade. Every register of the core,
       the lanes and the banks is on ``clk``.
   * - ``pclk``
     - APB clock, 25 ns (40 MHz), asynchronous to ``clk``. Only the APB bridge and the ``irq`` output register are on it.
   * - ``rst_n``
     - core reset, active low, asserted asynchronously, released synchronously inside the block
   * - ``presetn``
     - APB reset, active low, asserted asynchronously, released synchronously inside the block

Both resets must be held low for at least 100 ns (four ``pclk`` periods, twelve ``clk`` periods), with both clocks
running. That is long enough for each side of the APB crossing to see the other side's reset. A reset of one
domain alone does the following.

``rst_n`` alone
   Every core register returns to its reset value. The window is emptied, with head and tail at index 0, every resident
   burst and every estimate not yet transferred is lost, and ``CTRL.ENABLE`` is cleared. During the reset and
   afterwards, ``sample_ready`` and ``dec_sym_ready`` stay low and ``residual_valid`` and ``dec_est_valid`` stay low
   until software sets ``CTRL.ENABLE``. Head and tail are 0 after the reset, so software writes ``HEAD`` first to start
   at another index. An APB access that is in progress when the core reset is asserted ends with ``apb_slverr``, unless
   the core had already answered it, in which case it ends normally. A write that ends with ``apb_slverr`` this way may
   have reached the register file before the reset cleared it. An access that the bridge starts while it sees the core
   in reset, through its synchronized copy of the core's alive flag, ends with ``apb_slverr`` and has no effect. The
   bridge sees the core's reset within four ``pclk`` cycles of its assertion and its end within four ``pclk`` cycles of
   its release plus the core's own two-cycle synchronizer. ``irq`` falls within four ``pclk`` cycles.

``presetn`` alone
   The APB bridge returns to idle and ``apb_ready`` and ``irq`` are low during the reset. An access in progress is
   dropped: if it was a write, it may or may not have taken effect. The core keeps running and loses no sample,
   burst or estimate. The first access after the reset ends is served normally.

With ``test_mode`` high, both reset synchronizers are bypassed and the resets act directly.

Transfers
---------

All data links use valid/ready: a word is transferred at a rising edge of ``clk`` at which both valid and ready are
high. Once a sender raises valid, it holds valid and the data unchanged until the transfer. A receiver may raise and
lower ready at any time. No port accepts or offers a transfer while the logic behind it is in reset.

Top ports
---------

Every port is registered next to its pin. Port budgets count from the clock at the port registers (see
`Port timing`_).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``, ``pclk``
     - in
     - 1
     -
     - clocks
   * - ``rst_n``, ``presetn``
     - in
     - 1
     -
     - resets
   * - ``sample_valid``, ``sample_ready``
     - in, out
     - 1
     - clk
     - sample link handshake
   * - ``sample_data``
     - in
     - 32
     - clk
     - one sample: I in bits 15:0, Q in bits 31:16, two's complement
   * - ``residual_valid``, ``residual_ready``
     - out, in
     - 1
     - clk
     - residual link handshake
   * - ``residual_data``
     - out
     - 32
     - clk
     - one residual sample, same format
   * - ``dec_sym_valid``, ``dec_sym_ready``
     - in, out
     - 1
     - clk
     - decoder to block handshake
   * - ``dec_sym_data``
     - in
     - 32
     - clk
     - burst words (`Burst format`_)
   * - ``dec_est_valid``, ``dec_est_ready``
     - out, in
     - 1
     - clk
     - block to decoder handshake
   * - ``dec_est_data``
     - out
     - 64
     - clk
     - estimate words (`Estimate format`_)
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_wdata``, ``apb_rdata``
     - in, out
     - 32
     - pclk
     - APB data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1
     - pclk
     - APB response
   * - ``irq``
     - out
     - 1
     - pclk
     - interrupt, active high level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, test mode (both low in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     -
     - scan chains. Chain 0 holds the ``pclk`` registers alone.

Lane ports
----------

The lane (module ``lane``, instances ``u_lane0`` to ``u_lane3``) is a hardened partition with one set of ports for
all four copies. Every lane input and output is registered next to its pin. The lane's index is not a parameter:
the top tells each lane which bank it owns (``slot_bank``).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized core reset from the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``slot_read``, ``slot_bank``
     - in
     - 1, 3
     - slot schedule (`Lane timing`_)
   * - ``req_valid``, ``req_sub``, ``req_row``
     - out
     - 1, 1, 9
     - bank request: correlation read (``req_sub`` low) or read-modify-write (high), row of the word
   * - ``sub_valid``, ``sub_mask``, ``sub_data``
     - out
     - 1, 2, 64
     - subtrahend of a read-modify-write: samples of the lower (bit 0) and upper (bit 1) half
   * - ``rd_valid``, ``rd_data``
     - in
     - 1, 64
     - data of a correlation read
   * - ``load_valid``, ``load_ready``, ``load_data``
     - in, out, in
     - 1, 1, 32
     - burst load link from the dispatch: the seven words of `Burst format`_, after acceptance
   * - ``lane_free``
     - out
     - 1
     - the lane has a free burst slot
   * - ``lane_busy``
     - out
     - 1
     - a burst is resident or estimates are waiting
   * - ``est_valid``, ``est_ready``, ``est_data``
     - out, in, out
     - 1, 1, 64
     - estimate link to the dispatch, words of `Estimate format`_
   * - ``oldest_valid``, ``oldest_start``
     - out
     - 1, 24
     - start index of the oldest resident burst, for the window fence
   * - ``cfg_code``, ``cfg_gain_shift``
     - in
     - 16, 4
     - spreading code and gain shift from the registers, static while the lane is busy

Lane timing
-----------

Edges are the rising edges of ``clk``. The banks work in slots of two edges: in slot *s* the even edge 2\ *s* is the
read edge and the odd edge 2\ *s*\ +1 the write edge of every bank. The top counts slots modulo 8. Lane *i*
(``u_lane``\ *i*) owns, in slot *s*, the read edge of bank (*s* + 2\ *i*) mod 8 for correlation reads and the read
edge of bank (*s* + 2\ *i* + 3) mod 8 for read-modify-writes. Word *w* of the window lies in bank *w* mod 8 at row
(*w* / 8) mod 512.

All lane timing is counted at the lane's own registers:

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - ``slot_read``, ``slot_bank`` sampled by the lane
     - *t*: they describe edge *t* + 3. ``slot_read`` is high if edge *t* + 3 is a read edge, and ``slot_bank`` is
       the lane's correlation bank in the slot of edge *t* + 3.
   * - request for read edge *R* (``req_valid``, ``req_sub``, ``req_row``) in the lane's output registers
     - loaded at *R* - 2, held to *R* - 1 at least
   * - correlation read data (``rd_valid``, ``rd_data``) sampled by the lane
     - *R* + 2
   * - subtrahend (``sub_valid``, ``sub_mask``, ``sub_data``) in the lane's output registers, for a read-modify-write
       read at *e*
     - loaded at *e* + 2, held to *e* + 3 at least
   * - bank write of the read-modify-write
     - *e* + 5

A correlation request (``req_sub`` low) reads the word at ``req_row`` of bank ``slot_bank``; a read-modify-write
request (``req_sub`` high) goes to bank (``slot_bank`` + 3) mod 8. ``rd_valid`` is high for exactly the edges at
which correlation data arrives. ``sub_mask`` bit 0 enables the subtraction of the lower sample (bits 31:0 of
``sub_data``, sample 2\ *w*) and bit 1 that of the upper sample (bits 63:32, sample 2\ *w* + 1). A masked-off sample
is left untouched. A read-modify-write whose subtrahend arrives with ``sub_valid`` low writes nothing.

The load and estimate links are registered at both ends, so their receivers (the lane on ``load``, the dispatch
on ``est``) never hold ready high on two edges running, and a word moves at most every other cycle.

``oldest_valid`` and ``oldest_start`` include a loaded burst no later than four edges after its start word (the
second load word) is transferred, and keep it until the lane has finished the burst, at least eight edges after its
last subtracted word is written. Its estimate words can still be waiting to leave on ``est`` then. The dispatch
holds the burst in its own fence entry until 20 edges after the last load word.

Every read sees the result of every read-modify-write in its bank whose read edge came earlier: the bank forwards
the pending result to reads two and four edges after the read-modify-write, eviction reads included. Of the two
read edges before any read, only one can be a read-modify-write, since a bank's read edges alternate between the
two kinds. A read-modify-write whose subtrahend is cancelled still owns its write edge. A lane is in one kind of
pass at a time, so it uses at most one of its two read edges of a bank in any eight consecutive slots, and every
bank has at least four idle read edges in every eight slots.

Burst format
------------

A burst arrives on ``dec_sym`` as seven words, in this order:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0, header
     - 31:24
     - framing marker, 8'hB5
   * -
     - 23:16
     - tag
   * -
     - 15:12
     - pass count *P*, 1 to 15
   * -
     - 11:0
     - reserved, ignored
   * - 1, start
     - 23:0
     - start sample *S* of the burst, absolute 24-bit sample index (bits 31:24 ignored)
   * - 2, frequency
     - 15:0
     - initial frequency *w*\ :sub:`0`, signed, in units of 2π/2\ :sup:`16` radians per sample (bits 31:16
       ignored). The frequency estimate pulls in from errors of up to about ±128 units, the step between segment
       centres that the phase difference resolves without ambiguity.
   * - 3 to 6, symbols
     - 2\ *j* + 1 : 2\ *j*
     - symbol 16 (*word* - 3) + *j*, for *j* = 0 to 15

A symbol is two bits: bit 0 set makes its I part -1 (else +1) and bit 1 set its Q part -1 (else +1).

A word that is expected to be a header and lacks the marker is dropped. It counts in ``MALFORMED_COUNT`` and sets
``IRQ_STATUS.MALFORMED``, and the next word is again expected to be a header. Once a header with the marker is
taken, the next six words always belong to that burst.

Acceptance
   A burst is accepted if *P* is not zero and all of its 2,048 samples, *S* to *S* + 2047, are in the window at
   the edge at which its start word is transferred. Otherwise it is rejected: it returns one rejection word, counts
   in ``REJECT_COUNT`` and sets ``IRQ_STATUS.REJECTED``. Its remaining words are still taken and dropped. An
   accepted burst is loaded into a lane with a free slot, chosen in turn among the lanes that ``CTRL.LANE_EN``
   enables: the first such lane at or after a pointer that starts at lane 0 after reset and moves past each lane
   chosen. The lane is chosen at the first edge after the judgment at which an enabled lane has a free slot, with
   ``LANE_EN`` as it stands then. When no enabled lane has a free slot, the dispatch still takes the next burst's
   header and start word and judges it, and then holds ``dec_sym_ready`` low until a lane frees a slot and takes
   that burst.

Estimate format
---------------

Each accepted burst returns eight contiguous words on ``dec_est`` after its last pass, one per segment in segment
order, with no word of another burst between them. A rejected burst returns one word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - tag
   * - 55:53
     - segment *k* (0 for a rejection)
   * - 52
     - rejected
   * - 51
     - rejection reason: 1 for a pass count of zero, else 0 (samples not in the window)
   * - 50:48
     - reserved, 0
   * - 47:32
     - frequency *w*\ :sub:`k`, signed (0 for a rejection)
   * - 31:16
     - gain Q part, signed (0 for a rejection)
   * - 15:0
     - gain I part, signed (0 for a rejection)

The order of bursts on ``dec_est`` is free: a burst on a lane with a short queue can finish before an older one. A
rejection word leaves within 64 cycles of the burst's last word, unless ``dec_est_ready`` is low or eight
estimate words are being sent. The dispatch judges a burst only when no rejection word waits in the dispatch, and a
rejection word waits there while the output holds three words or a lane's eight estimate words are being sent. So
while ``dec_est_ready`` is low, ``dec_sym_ready`` can stay low after a burst's start word, once four rejection words
wait, or one while estimate words fill the output. A decoder must therefore keep taking ``dec_est`` words while it
sends bursts.

Window
------

The window holds the most recent samples, at most 8,192, in 4,096 words of two samples. Sample *x* lies in word
(*x* >> 1) mod 4096, in the lower half if *x* is even. Sample indices are 24 bits and wrap. Every comparison is made
on the offset from the tail, (*x* - *tail*) mod 2\ :sup:`24`.

*head* is the index of the next sample to arrive, and *tail* the index of the oldest sample still in the window.
Samples taken on ``sample`` pass through an input queue of four samples before they enter the window. *head*
counts the samples in that queue too, so while the window is held full, *tail* can read as low as *head* - 8,196.
After a core reset both are 0 and the block is disabled. Software writes ``HEAD``, which sets *head* and *tail* to
the written value and empties the window, and then sets ``CTRL.ENABLE``. Each sample transferred on ``sample`` gets
the index *head*, and *head* then counts up by one.

The window is full when the word of *head* is 4,096 words ahead of the word of *tail*. To take a sample that
starts a new word (an even index) while the window is full, the block first evicts the word at the tail: it sends that word's samples that are
still in the window, lower half first, on ``residual`` and moves *tail* to the next word. The tail never passes the
fence, which is the start of the oldest burst resident in a lane or in transit in the dispatch, rounded down to a
word. The evicted samples wait in a residual queue of eight samples, and an eviction read is issued only if the queue
has room for its samples. While the fence or a full residual queue holds the tail back, ``sample_ready`` stays
low. *tail*, as used for
acceptance, moves at the edge at which the eviction read is issued, which is before its samples leave on
``residual``.

An eviction read takes a read edge of the tail word's bank that the lane owning it in that slot leaves idle
(`Lane timing`_). With the window full, an eviction whose edge is taken waits a slot, so ``sample_ready`` also falls
with nothing holding the window, and those refusals set ``IRQ_STATUS.STALLED``. With the window full and
``residual_ready`` high, the block sustains these sample rates:

.. list-table::
   :header-rows: 1

   * - lanes at work
     - samples a cycle
   * - 0 to 3
     - 1
   * - 4
     - at least 0.970, and 0.985 in some timings of the lanes' segments

With up to three lanes at work, at most nine samples are refused while the evictions settle after the window fills
or after a pause of the samples, and at most eight when another lane starts work (the plan, Slot schedule).

An odd preset is allowed. Its first sample enters the upper half of its word, the tail starts at that sample, and
the first eviction sends only that one sample. Every sample that enters the window after a preset leaves on
``residual`` exactly once, in index order, unless a later preset or core reset discards it. Samples that were
evicted into the residual queue before a preset still leave on ``residual`` after the ``HEAD`` write, ahead of the
new window's first residual.

A sample is in the window, for acceptance, at most 24 cycles after the transfer of the sample that completes its
word (the upper half), unless the fence or a full residual queue holds the window full, in which case the
samples wait in the input queue until the tail can move. A lower sample whose upper partner has not arrived is not in the window yet, and a preset
discards it. The residual of a sample equals
the sample less every subtraction that accepted bursts made into it, with each subtraction saturated to the 16-bit
range (`Signal processing`_).

Clearing ``CTRL.ENABLE`` stops new headers and new samples, after any burst whose header was already taken. Lanes
finish their resident bursts, and evictions do not happen while disabled. The ``dec_sym`` port takes the rest of
every burst whose header it has transferred, and then no header or malformed word until ``ENABLE`` is set again.
Both ports' ready outputs are registers, so a sample or a header can still be transferred at the edge after the one
at which ``ENABLE`` is cleared.

Registers
---------

The registers are reached over APB (AMBA 3 APB without ``PSTRB`` and ``PPROT``). An access takes a setup cycle and
then holds ``apb_enable`` until ``apb_ready``. Every access crosses into the core domain and back, so it takes
about eight ``pclk`` cycles. Addresses are byte addresses of 32-bit registers.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0xBA5C0102
     - block identifier and revision (see `Registers by revision`_; 0xBA5C0101 in revision 1.1)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x000000F0
     - bit 0 ``ENABLE``, bits 7:4 ``LANE_EN`` (lane *i* takes new bursts if bit 4 + *i* is set)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000000
     - bit 0 enabled, bit 1 window full, bit 2 dispatch busy, bits 7:4 ``lane_busy`` of each lane. Bit 1 is set
       while 4,096 words are in the window and the next sample to enter it starts a new word. Bit 2 is set while
       the block holds a burst, rejected ones included, from the transfer of its header on ``dec_sym`` until its
       last word is dropped, or until 20 cycles after its last word is loaded into a lane.
   * - 0x00C
     - ``HEAD``
     - RW
     - 0x00000000
     - bits 23:0: read gives *head*; a write presets *head* and *tail* and empties the window
   * - 0x010
     - ``TAIL``
     - RO
     - 0x00000000
     - bits 23:0: *tail*
   * - 0x014
     - ``CODE``
     - RW
     - 0x00000B3D
     - bits 15:0: spreading code; bit *m* set makes chip *m* equal to -1
   * - 0x018
     - ``GAIN_SHIFT``
     - RW
     - 0x0000000F
     - bits 3:0: shift of the gain correction
   * - 0x01C
     - ``IRQ_STATUS``
     - RW1C
     - 0x00000000
     - bit 0 ``MALFORMED``, bit 1 ``REJECTED``, bit 2 ``DONE`` (the last estimate word of a burst was transferred),
       bit 3 ``STALLED`` (a sample was refused, see below), bit 4 ``IDLE`` (the block's work drained, see below;
       from revision 1.2)
   * - 0x020
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - the same bits; ``irq`` is high while any enabled status bit is set
   * - 0x024
     - ``DONE_COUNT``
     - RO
     - 0x00000000
     - bursts whose eight estimates were transferred, modulo 2\ :sup:`32`
   * - 0x028
     - ``REJECT_COUNT``
     - RO
     - 0x00000000
     - rejected bursts
   * - 0x02C
     - ``MALFORMED_COUNT``
     - RO
     - 0x00000000
     - dropped words that should have been headers

Unused bits read as 0 and ignore writes. An access ends with ``apb_slverr`` and has no effect in these cases:
``apb_addr[1:0]`` is not zero, the offset is above 0x02C, a write to a read-only register, a write to ``HEAD``,
``CODE`` or ``GAIN_SHIFT`` while ``CTRL.ENABLE`` is set, the dispatch is busy or any lane is busy, and any access
while the core is in reset. A read that ends with ``apb_slverr`` returns 0. Software presets ``HEAD`` and then sets
``ENABLE`` in a second write.

``REJECT_COUNT`` and ``IRQ_STATUS.REJECTED`` count a rejected burst when it is judged, a few cycles after the
dispatch takes its start word unless a rejection word still waits in the dispatch (`Estimate format`_), and before
its own rejection word leaves. ``MALFORMED_COUNT`` and ``IRQ_STATUS.MALFORMED`` count a word when the dispatch drops
it. In both cases the dispatch reaches a word only after the burst ahead of it, which can wait for a lane.
``DONE_COUNT`` and ``IRQ_STATUS.DONE`` count at the edge after the transfer of a burst's last estimate word.

``IRQ_STATUS.STALLED`` tells software that the block refused samples. A refusal is a rising edge of ``clk`` at
which ``sample_valid`` is high and ``sample_ready`` is low while ``CTRL.ENABLE`` is set (the value that the
register held in the cycle before that edge). ``STALLED`` is set at the next rising edge of ``clk``, so it can be
read as set from the second edge after the refused cycle. Refusals while ``CTRL.ENABLE`` is clear or while the
core is in reset never set it. As for the other bits, a refusal that sets ``STALLED`` at the same edge as a write
of 1 clears it leaves it set. ``sample_ready`` stays low while the fence or a full residual queue holds the
window, and falls for a slot at a time while an eviction waits for a read edge (`Window`_), so the upstream sample
queue overflows unless software sees ``STALLED`` and throttles it.

``IRQ_STATUS.IDLE`` (revision 1.2) tells software that the block's work has drained. The block is busy in a cycle
when ``STATUS`` bit 2 (dispatch busy) or any of bits 7:4 (a lane busy) would read as set, that is, in the value
that a read takes at the rising edge of ``clk`` that ends the cycle. ``IDLE`` is set at the edge that ends the first
cycle in which the block is not busy after a cycle in which it was, whatever ``CTRL.ENABLE`` holds: at the same edge
as the first read of ``STATUS`` that sees no busy bit, so a read of ``IRQ_STATUS`` whose value the core takes at
that edge still sees ``IDLE`` clear, and one taken at the next edge or later sees it set. The lanes' busy flags
reach ``STATUS`` through a register, so ``IDLE`` follows a lane's own ``lane_busy`` output by two edges. Estimate
words that have left their lane, and rejection words, count in neither ``STATUS`` bit 2 nor bits 7:4 while they wait
to be transferred on ``dec_est``, so ``IDLE`` can be set before the last estimate or rejection word is transferred.
``DONE`` marks the transfer of a burst's last estimate word. A reset
of either domain never sets ``IDLE``, neither while it is asserted nor when it ends: a core reset clears the busy
flags and ``IDLE`` together, so busy flags that it clears are no drain, and ``presetn`` alone leaves the core as
it is. As for the other bits, a drain that sets ``IDLE`` at the same edge as a write of 1 clears it leaves it set,
and ``irq`` follows ``IDLE`` while ``IRQ_ENABLE`` bit 4 is set.

``irq`` is driven from a ``pclk`` register. It follows the core's interrupt level through a synchronizer, so it
rises and falls within four ``pclk`` cycles of the core level. The core level is set one ``clk`` edge after a
status bit and its enable are both set.

Registers by revision
~~~~~~~~~~~~~~~~~~~~~

Revision 1.1 is revision 1.0 with one more interrupt source, and revision 1.2 is revision 1.1 with another.
Reset values, ``apb_slverr`` rules and every other register are the same in all three. The RTL of releases 1.0 to
1.4 also takes a write to ``HEAD``, ``CODE`` or ``GAIN_SHIFT`` while the dispatch alone is busy (integration
notes, Release 1.5). The RTL of releases 1.0 to 1.5 sets ``STATUS`` bit 2 only once the dispatch has taken a
burst's header from the port's queue, so between a rejected burst and a header that waits there it can read idle,
set ``IDLE`` and take such a write (integration notes, Release 1.6).

.. list-table::
   :header-rows: 1

   * - revision
     - ``ID``
     - ``IRQ_STATUS`` and ``IRQ_ENABLE``
   * - 1.0
     - 0xBA5C0100
     - bits 2:0 (``MALFORMED``, ``REJECTED``, ``DONE``); bit 3 reads as 0 and ignores writes
   * - 1.1
     - 0xBA5C0101
     - bits 3:0, with bit 3 ``STALLED``; bit 4 reads as 0 and ignores writes
   * - 1.2
     - 0xBA5C0102
     - bits 4:0, with bit 4 ``IDLE``

Bits 31:8 of ``ID`` are fixed in the logic. From release 1.3, bits 7:0, the minor revision, come from eight
revision cells, one a bit, each drawn so that a change of Metal2 alone sets its bit to the other value; release
1.3 draws 0x01, so ``ID`` reads 0xBA5C0101 as in revision 1.1 (integration notes, Release 1.3 and metal-only
changes). Release 1.4 is revision 1.2 made in metal on release 1.3's layout: its revision cells are changed in
Metal2 for bits 0 and 1, so ``ID`` reads 0xBA5C0102. Releases 1.5 and 1.6, revision 1.2 laid out anew, draw
0x02.

Where requests meet
-------------------

Bank edges
   Every read edge of a bank has exactly one owner lane, by the slot schedule. The write edge of a bank in slot *s*
   belongs to that bank's read-modify-write owner of slot *s* - 2. The sample unit writes only on write edges whose
   owner made no read-modify-write and reads only on read edges whose owner made no request of the owned kind.
   Nothing else can use a bank edge, so there is no arbitration and no lost access. The sample unit writes a new
   word into a location no earlier than three edges after that location's eviction read, so a read-modify-write
   that was still in flight when the fence moved past the word lands first.

Two lanes on shared words
   When bursts on different lanes share window words, the order in which the lanes read and subtract those words is
   free. Every subtraction is kept, and every read sees every earlier subtraction. The residuals and estimates of
   such bursts then depend on that order, and verification checks them by the shared-word rule and the order-free
   rule in `Verification numbers`_. The same holds for overlapping bursts on one lane, whose passes interleave with the lane's other
   bursts by the lane's run queue. A burst joins the tail of that queue when it is loaded, and again during the
   last segment of each of its passes that leaves more passes to run. The lane takes its next pass from the head
   during the last segment of the pass that runs, after that pass's burst has joined the tail, or, if the queue is
   empty then, as soon as a burst joins it. So with A (three passes) loaded first, B loaded early in A's second
   pass and C early in B's first, and B and C of two passes each, the passes run A A B A C B C.

Acceptance against eviction
   Both are decided in one place in the same cycle. A burst whose start word is transferred in the cycle in which
   the eviction read of the tail word is issued is judged against the moved tail. A burst judged accepted holds the
   fence from that cycle on.

Preset against traffic
   A write to ``HEAD`` ends with ``apb_slverr`` while ``CTRL.ENABLE`` is set, the dispatch is busy or any lane is
   busy.

APB against a core reset
   See `Clocks and resets`_. An access is never performed twice or on a changed address or data: the address and
   data are held in registers that the core samples once, on the synchronized request.

Estimates of several lanes
   The dispatch takes one burst's eight words at a time from the lanes that offer them, in turn, and puts a
   rejection word between two bursts. The order of bursts is free.

Signal processing
-----------------

Notation: ``>>>`` is an arithmetic shift right (a floor division by a power of two), rnd\ :sub:`k`\ (*x*) =
(*x* + 2\ :sup:`k-1`) >>> *k*, sat(*x*) clamps *x* to -32768 to 32767, and products and sums are exact integers.
Complex values have I and Q parts; conj negates the Q part.

Replica
   Chip *m* of the code is *c*\ :sub:`m` = -1 if ``CODE`` bit *m* is set, else +1. Chip *j* (0 to 1023) of a burst is
   *a*\ :sub:`j` = *s*\ :sub:`j>>4` · *c*\ :sub:`j mod 16`, where *s*\ :sub:`q` is symbol *q* with I and Q parts of ±1.
   The replica at burst sample *n* (0 to 2047) is, for each part separately,

   *p*\ [*n*] = Σ\ :sub:`j` *h*\ [*n* - 2\ *j* + ``TAPS``/2] · *a*\ :sub:`j`

   over *j* = 0 to 1023, with *h*\ [*t*] = 0 outside 0 to ``TAPS`` - 1. The taps *h* are root-raised-cosine values,
   roll-off 0.35, sampled at half chips, scaled to 512 at the peak and rounded. Their table for each ``TAPS`` is the
   package ``baraboo_taps_pkg``, which is normative. The lane is built with ``TAPS`` = 12, whose taps are -12, 12,
   27, -63, -40, 284, 512, 284, -40, -63, 27, 12. Chips outside the burst are zero, so the replica has no tails beyond its 2,048 samples.

Phasor
   For a 9-bit phase φ, *T*\ [*i*] = ⌊2047 sin(2π *i*/512) + 0.5⌋ for *i* = 0 to 128, and sin\ :sub:`9`\ (φ) is
   *T*\ [*r*], *T*\ [128 - *r*], -*T*\ [*r*] or -*T*\ [128 - *r*] for quadrant φ >> 7 = 0, 1, 2 or 3, where *r* = φ
   mod 128. cos\ :sub:`9`\ (φ) = sin\ :sub:`9`\ ((φ + 128) mod 512). The phasor is *E*\ (φ) = (cos\ :sub:`9`\ (φ),
   sin\ :sub:`9`\ (φ)), and rot(*x*, *E*) = (rnd\ :sub:`11`\ (*x*\ :sub:`I` *C* - *x*\ :sub:`Q` *S*),
   rnd\ :sub:`11`\ (*x*\ :sub:`I` *S* + *x*\ :sub:`Q` *C*)).

Segment phase
   Segment *k* (0 to 7) of a burst covers burst samples 256\ *k* + *n*, *n* = 0 to 255, which are window samples
   *S* + 256\ *k* + *n*. Phases are taken about the segment's centre, *n* = 127.5. For a frequency *v* (an integer),
   θ(*v*, *n*) = *v* · (2\ *n* - 255) mod 2\ :sup:`17`, and φ(*v*, *n*) = ⌊(θ(*v*, *n*) + 128) / 256⌋ mod 512.

Stored state
   For each segment a lane stores the gain *g*\ :sub:`k` (I and Q, 16 bits each) and frequency *w*\ :sub:`k`
   (16 bits), and for each burst a carried frequency *F*. A load sets *g*\ :sub:`k` = 0, *w*\ :sub:`k` =
   *w*\ :sub:`0` and *F* = *w*\ :sub:`0`. The stored values always describe exactly what has been subtracted for the
   segment: the window holds the input less rnd\ :sub:`12`\ (*u*\ (*w*\ :sub:`k`) · *g*\ :sub:`k`), apart from
   rounding.

A pass
   A pass runs segments 0 to 7 in order. For segment *k* it uses a new frequency *w'*\ :sub:`k`, which is *F* for
   *k* = 0 and 1 and *F*\ :sub:`k-1` (below) for *k* = 2 to 7.

   1. Replica rotator: *u*\ [*n*] = rot(*p*\ [256\ *k* + *n*], *E*\ (φ(*w'*\ :sub:`k`, *n*))).
   2. Correlator: *C* = Σ\ :sub:`n` *r*\ [*n*] · conj(*u*\ [*n*]) over *n* = 0 to 255, where *r*\ [*n*] is the
      window sample as read.
   3. Estimator: *g'* = (sat(*g*\ :sub:`k,I` + (*C*\ :sub:`I` >>> *G*)), sat(*g*\ :sub:`k,Q` + (*C*\ :sub:`Q`
      >>> *G*))), where *G* is ``GAIN_SHIFT``.
   4. Gain rotator: *q*\ [*n*] = *g*\ :sub:`k` if *w'*\ :sub:`k` = *w*\ :sub:`k`, else rot(*g*\ :sub:`k`,
      *E*\ (φ(*w*\ :sub:`k` - *w'*\ :sub:`k`, *n*))), each part saturated.
   5. Scaler: *d*\ [*n*] = sat(rnd\ :sub:`12`\ (*u*\ [*n*] · (*g'* - *q*\ [*n*]))), each part.
   6. Subtraction: each window sample becomes sat(*r*\ [*n*] - *d*\ [*n*]), each part.
   7. Store: *g*\ :sub:`k` = *g'*, *w*\ :sub:`k` = *w'*\ :sub:`k`.

   After segment *k* ≥ 1, the frequency estimate is formed from the stored gains of segments *k* - 1 and *k* of
   this pass. With angle θ\ :sub:`k` = cordic(*g*\ :sub:`k`), Σ = *w'*\ :sub:`k-1` + *w'*\ :sub:`k`, and *D* the
   value of (θ\ :sub:`k` - θ\ :sub:`k-1` - 128 Σ) mod 2\ :sup:`16` taken as a signed 16-bit number,

   *F*\ :sub:`k` = sat((128 Σ + *D*) >>> 8).

   The term 128 Σ is the rotation that the two segments' own frequencies explain between their centres, so *D*
   is only the unexplained part and a converged frequency gives no further step. After segment 7, *F* =
   *F*\ :sub:`7`, which reaches segments 0 and 1 on the next pass.

   After the last of its *P* passes, the burst's eight stored (*g*\ :sub:`k`, *w*\ :sub:`k`) leave as its estimate
   words.

CORDIC angle
   cordic(*x*, *y*) gives a 16-bit angle in units of 2π/2\ :sup:`16`. Start with *X* = 16\ *x*, *Y* = 16\ *y*,
   *Z* = 0, and if *X* < 0, set *X* = -*X*, *Y* = -*Y* and *Z* = 32768. Then for *i* = 0 to 13: if *Y* ≥ 0, the new
   values are (*X* + (*Y* >>> *i*), *Y* - (*X* >>> *i*), *Z* + *A*\ [*i*]), else (*X* - (*Y* >>> *i*), *Y* + (*X*
   >>> *i*), *Z* - *A*\ [*i*]), where *A*\ [*i*] = ⌊atan(2\ :sup:`-i`) · 2\ :sup:`16`/(2π) + 0.5⌋ = 8192, 4836,
   2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. The angle is *Z* mod 2\ :sup:`16`.

Value ranges
   \|\ *p*\ \| ≤ 745 and \|\ *u*\ \| ≤ 1055 in each part, so *u* fits 12 bits. *C* fits 40 bits. *g'* - *q* fits 17 bits.

Verification numbers
--------------------

Bit-exact rule
   Where no window word is covered by two bursts, every residual and estimate equals the reference model's.

Shared-word rule
   Where bursts share window words, every residual and estimate equals the reference model's when the model applies
   each segment's correlation and subtraction to the window in the order of the read edges at which the lanes
   reached the shared words. A lane reads or writes one word a slot, so two such sweeps keep one order over all the
   words they share.

Order-free rule
   For every residual sample *x*, covered by bursts *b* with final estimates (*g*\ :sub:`b,k`, *w*\ :sub:`b,k`),
   the residual differs from sat(*x*\ :sub:`in` - Σ\ :sub:`b` rnd\ :sub:`12`\ (*u*\ :sub:`b,k`\ (*w*\ :sub:`b,k`)
   · *g*\ :sub:`b,k`)) in each part by at most Σ\ :sub:`b` (*P*\ :sub:`b` - 1) · (4 + ⌊\|\ *g*\ :sub:`b,k`\ \|
   / 256⌋), where *u* is the replica rotator's output as above, *P*\ :sub:`b` the burst's pass count and
   \|\ *g*\ \| the larger magnitude of the gain's two parts. A single pass is exact. Each later pass that changes
   a frequency can leave one step of the 9-bit phase between φ(*w*) and φ(*w'*) + φ(*w* - *w'*), which the bound
   covers for every gain whose magnitude does not fall from one pass to the next. A burst whose gain shrinks
   after a frequency change can exceed it, since the bound is taken from the final gain.

Latency
   A sample is in the window 24 cycles after the sample that completes its word. A rejection word leaves within
   64 cycles.

Throughput
   A lane with a queue of single-pass bursts completes one every 4,300 cycles or fewer (figure ``burst_cycles``,
   the mean cycles between the last estimate words of consecutive bursts, other lanes idle). Four lanes complete
   at least 109,000 single-pass bursts per second at 8.5 ns, and at least 116,000 at 8.0 ns (figure
   ``bursts_per_s``).

Port timing
-----------

The port budgets are the delay outside the block, counted from the clock edge at the external register, whose
clock latency is taken equal to the mean latency of the block's port registers. Inputs may change from 0 ns after
that edge (hold) and settle by the budget; outputs settle by the period less the budget. The budgets are the same
in both speed grades, so at 8.0 ns the block keeps 0.5 ns less inside on each port path.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``sample_*``
     - clk
     - 4.25 ns
   * - ``residual_*``
     - clk
     - 3.8 ns
   * - ``dec_sym_*``, ``dec_est_*``
     - clk
     - 3.4 ns
   * - ``apb_*``, ``irq``
     - pclk
     - 11 ns

Scan and test
-------------

``scan_en`` high shifts every chain by one bit per edge of its clock, with both clocks at 40 ns. Chain 0 holds the
``pclk`` registers, and no chain mixes clocks. ``test_mode`` high bypasses the reset synchronizers, so the scan
tester controls the resets directly. Clock gates pass the clock while ``scan_en`` is high. In functional use
both are low.
