Soft-bit combiner specification
===============================

The soft-bit combiner (SBC) sits between the two carrier demodulators of the
1+1 frequency-diversity modem and the shared LDPC decoder. Each carrier's words
are stored in a deskew buffer of their own. Both buffers are read at an offset
that aligns the carriers, the lag and the noise of each carrier are measured on
the pilots that open every frame, and the two LLR streams are combined lane by
lane with one weight per carrier. The combined LLRs are packed into codewords
of 1,920 LLRs in two ping-pong buffers, from which the decoder reads 60-bit
words over a valid/ready port.

The block is one flat IHP SG13G2 hard macro (level ``sbc``, top module
``sbc``) clocked at 120 MHz. Ports, registers and the behaviour seen at them are
given in the interface document. This document gives the rules inside the
block that decide what is seen there.

The RTL was frozen at commit ``ad22dba``. A later change to it needs a reason
from a report, a review or a failing test.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LAGS``
     - 16
     - correlator window is +/- LAGS/2 symbols, LAGS + 1 correlators
   * - absence limit
     - 16 (register)
     - live-carrier words without a word of the other carrier before it is absent
   * - deskew depth
     - 512 words
     - per carrier
   * - codeword
     - 1,920 LLRs, 192 words
     - per codeword buffer

LAGS is even and may lie between 16 and 32. The value above was chosen from the
cell count of the first synthesis and the first routed design (see Sizing).

Words and frames
----------------

A carrier word holds lane i in bits 6i+5 to 6i (i = 0 to 9), each a 6-bit
two's-complement LLR. Bit 60 is the frame-start tag, bit 61 the pilot tag and
bits 63 and 62 the profile tag. Profile p (0 to 3) carries 4 + 2p LLRs per
symbol in lanes 0 to 3 + 2p (16-, 64-, 256- and 1024-QAM).

A frame opens with the frame-start word, which is also the first of 64 pilot
words. A pilot is a QPSK symbol with its two LLRs in lanes 0 and 1. The data
symbols that follow carry whole codewords, at least one per frame, so a frame
holds at least 64 + 192 symbols. A frame ends where the next frame-start word
arrives. A frame-start word without the pilot tag never occurs on the carrier
ports.

Each carrier delivers at most one word every other core cycle, and both
carriers run at the same symbol rate.

Deskew write side
-----------------

Each carrier has an input register at its port, a write pointer and a deskew
buffer (a 512 x 64 single-port SRAM). The write pointer ``w`` counts the words
taken into the input register. It has 11 bits, the low 9 of which address the
SRAM. The distance from a read pointer to its write pointer runs from -511 for
a lagging carrier to 513 for a leading one (512 words in the SRAM and one in the
input register), so two bits above the address are needed to keep "written" and
"not yet overwritten" exact compares. A leading carrier reaches 513 at a skew of
511, and at a smaller skew once a fade of the lagging carrier has forced reads
(see Deskew read side).

The input register always takes the four tag bits. Of the LLR lanes it takes
lanes 0 and 1 of a pilot word, and lanes 0 to 3 + 2p of a data word, where p is
the carrier's write profile. The other lanes hold their previous contents. The
write profile is loaded from the profile tag of the carrier's own frame-start
word and applies from the next word on. The ACM side-band never changes it.

A word in the input register is written to the SRAM in the next write slot. The
SRAM alternates write slots and read slots, one cycle each, so a word is written
within two cycles of its arrival and the next word can never overrun it.

Each carrier keeps a frame-start queue of four entries, into which the write
pointer of every frame-start word is pushed. The read side uses it to know in
advance the read slot that reads a frame-start word.

Absence and its compensation
----------------------------

Carrier c is absent on the write side once the other carrier (the live one)
has delivered ``absence limit`` words since c's last word. It is present again
from its next word. Absence must not be taken from a gap of fewer words, so the
register has a floor of 4.

Both carriers run at one symbol rate, so the difference of the two write
pointers is fixed while both deliver. The block keeps that relation for each
carrier as ``relation_c = w_live - w_c``, sampled at the first word of the live
carrier that follows each word of c (a word of the live carrier in the same
cycle as c's word counts as following it), from both pointers as that word
leaves them. A forced read that takes the live carrier's write pointer along
(see Deskew read side) moves it past the place of its next word, and
``relation_c`` takes that move at the same edge, in a sample as well. A move of
c's own pointer is not added. When c becomes absent, its write pointer is set to
``w_live - relation_c``, with w_live counting the word that detects the
absence. The words that c missed, from its old write pointer up to the new one,
form c's missing range. While c is absent, its write pointer and the end of its
missing range advance with every word of the live carrier, and nothing is
written to its SRAM.

A gap shorter than the absence limit is compensated by c's next word. That
word takes the place ``w_live - relation_c``, with w_live not counting a live
word of the same cycle, when that place lies 1 to 511 places ahead of c's
write pointer. The places skipped form a missing range, recorded by the same
rules as at a fade detection. A compensated gap is not an absence: the ABSENT
bit and the absence count do not change, and c's word clears the silence count
as any word does.

A place one ahead can also come from a word that moves to the other side of
the live carrier's word of its symbol period, and such a word comes less than
two symbol periods after c's last word. The block therefore times c's words.
The interval is the number of cycles from c's last word to its next (63 at
most, and 63 after a core reset). An interval equal to c's period counts as a
repeat of it, an interval of exactly twice the period whose word takes a place
ahead leaves the period and its repeats as they are, and any other interval
becomes the new period with no repeats (no period when it is over 31 cycles). A place one ahead is taken only
when all of these hold:

- c's word comes exactly twice the period after its last word.
- The period has been repeated at least as many times as it has cycles (5
  repeats of a 5-cycle period). No drift of the words within their symbol
  periods can repeat an interval for that long, so the period is then the
  symbol period.
- ``relation_c`` has been sampled since the core reset and since the last gap
  of either carrier: c's absence, two live words since c's last word (one in
  the same cycle counting), or two words of c without a live word between.

A word of c in the cycle after the live word that samples ``relation_c`` takes
no place ahead, because the sample is taken from the pointers as that word
finds them.

When c delivers again, its words are written from its write pointer, so they
take the places that they would have taken without the gap or fade. Timing
alone cannot tell which symbol a returning word carries, so a word that comes
on the other side of the live carrier's word of a symbol period than c's words
did before lands one place off. Every word of c inside a missing range reads as
missing, so c is absent on the read side until its next frame-start word is
read, and the read side aligns it there (see Deskew read side). The alignment
takes the place off out of the read pointers and leaves the offset at the
carriers' skew.

A carrier that has never delivered since reset has a relation of 0, so a late
start is compensated or filled in the same way from the first words of the
live carrier on.

Missing ranges
--------------

Each carrier holds two missing ranges, the newest (entry 0), taken or extended
by the latest fade, and the older (entry 1). An entry has a start, an end and an
active flag, and covers the words from its start up to, but not including, its
end, compared as 11-bit differences. A word reads as missing when it lies in
either active entry. After a core reset the newest entry is active with start
0x600 and end 0, and the older entry is inactive.

A word that its carrier has not written since the core reset also reads as
missing, whenever an offset load or update places a read pointer there. Until
the write pointer first reaches 1,024, every place written since the reset lies
below 1,024, so a read pointer with bit 10 set lies below pointer 0 and its SRAM
word dates from before the reset. A flag per carrier records that the write
pointer has reached 1,024, and until then such a read is missing. From then on
a read pointer at most 513 words behind its write pointer cannot fall below
pointer 0.

At the detection of a fade the write pointer moves from ``w`` to ``j``, and the
words from ``w`` to ``j`` are missing. An entry counts as free when it is
inactive or is released in the same cycle. The fade is recorded as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - condition
     - result
   * - newest active, its end equal to ``w`` (no word delivered since its end)
     - newest end becomes ``j``
   * - otherwise, newest free
     - newest becomes ``w`` to ``j``
   * - otherwise, older free
     - older takes the newest range, newest becomes ``w`` to ``j``
   * - otherwise (both in force), a frame-start word delivered since the newest
       end and none between the older end and the newest start
     - older becomes the older start to the newest end, newest becomes ``w``
       to ``j``
   * - otherwise (both in force)
     - newest end becomes ``j``

In the last two rows two of the three ranges are merged into one, so that the
words delivered between them also read as missing. The pair is chosen so that a
frame start and its 64 pilots stay in use wherever one of the two gaps holds no
frame-start word. The block keeps this with two flags per carrier, set by the
frame-start words delivered since the newest end and between the two entries.
A frame-start word dropped by a full frame-start queue counts too.

The start of every entry is kept within 513 words of its end, the largest
distance of a read pointer behind its write pointer (see Deskew write side). A
start more than 513 words behind the end is moved to the end less 513, and a
jump that would give a start ahead of the end leaves the entry empty. No unread
word is lost by this.

While c is absent, each word of the live carrier advances the newest end by
one, and the newest start too once the entry holds 513 words, so a read pointer
513 words behind still finds its word in the entry. An entry is released once a
read slot reads a word at or past its end. The newest entry is
released so only while c is present, since it can still grow. The older entry
is released whether c is absent or not, so that a long fade cannot hold it for
more than a buffer lap.

A merge marks fewer than 513 delivered words as missing for at most one buffer
lap, so the other carrier's weighted LLRs alone go out for them. It never gives
stale data.

Deskew read side
----------------

The read side has a read pointer for each carrier, ``r0`` and ``r1``, with
``r1 = r0 + offset + shift`` after every change. The offset is a signed value
from -511 to +511, the skew of carrier 1 behind carrier 0 in symbols. The
alignment shift is an 11-bit value that collects the moves of frame-start
alignments of misplaced words (see below). A core reset clears it, and offset
loads and tracking updates leave it. In each read slot
both buffers are read together, once both carriers have written the symbol.
A word is available to the read side when ``w_c - r_c >= 1``. A word that is
still in its input register is taken from there, so that the full skew of 511
symbols holds in both slot phases.

A read slot also proceeds when one carrier's word is not available and the
other carrier would otherwise overwrite its oldest unread word before the next
read slot. The unavailable word then reads as missing. This keeps the live
carrier's data whole while a fade is being detected at a large skew. Such a
forced read finds the place at or beyond the carrier's write pointer, so while
that carrier is not absent on the write side its write pointer moves to the
place after the one read, and a word of that carrier taken at the same edge is
written there. The carrier is then readable again from its next word.

A word reads as missing when it lies in one of its carrier's missing ranges
or was forced as above. A missing word has all lanes and tags zero and marks its
carrier missing for that symbol.

A data word's lanes above 3 + 2p, where p is its carrier's read profile, read
as zero, and so do lanes 2 to 9 of a pilot word. The read profile of a carrier
is loaded from the profile tag of its frame-start word when that word is read.

Every read slot that reads is one symbol step. Symbol steps feed the
correlator bank, the noise estimators and the lanes.

While carrier c is absent on the read side and the other carrier is not, c is
aligned by its frame-start word, since its words may lie up to 2 places off
after a gap. In the read slot that reads the other carrier's frame-start word,
c's read pointer moves onto c's next frame-start word when that lies 1 or 2
places ahead of it. In a read slot that would read c's frame-start word while
the other carrier's next frame-start word lies 1 or 2 places ahead, c's read
pointer holds and c reads as missing, until both frame-start words are read in
one slot. If the write side has placed words of c by timing alone since the
core reset (at a fade detection, a place taken ahead or a forced read that took
its write pointer along), the shift changes with c's pointer and the offset
stays. Otherwise no word of c lies off its place, and c was absent only for
places that it has not written since the reset, where a load or an update put
its pointer. The move then takes out an error of the offset, so the offset
changes with c's pointer and the shift stays, unless the offset would leave
-511 to +511.
A tracking update due in the slot that reads the other carrier's frame-start
word moves c's pointer first, and c's frame-start word is then sought from the
moved pointer, so that a move of up to LAGS/2 and a misplacement of up to 2
are taken out together.
Absence on the read side is taken after the symbol of the previous read slot.

A frame-start word of one carrier is known to the read side once written. So
that an alignment is not missed, a read slot that reads one carrier's
frame-start word while c is absent on the read side waits, unless the read is
forced, until the other carrier has written its frame-start word within 2
places or 3 words from its read pointer on. The slot does not wait for c while
c is absent on the write side.

Framing
-------

One carrier gives the framing of each symbol. A carrier is absent on the read
side from the symbol that reads one of its missing words up to, but not
including, the symbol that reads its next frame-start word. In a symbol in which
one carrier is absent on the read side and the other is not, the other carrier
frames. While both are present, carrier 1 keeps the framing until a symbol in
which both words are frame-start words, so that a returning carrier 0 cannot cut
into carrier 1's frame, and carrier 0 frames from that symbol on. While both are
absent, the carrier that framed the symbol before keeps the framing. The first
of them whose frame-start word is read then frames. If that is carrier 1, it
keeps the framing until both frame starts fall in one symbol. The framing is
carrier 0 after a core reset.

A symbol whose framing word is a frame-start word starts a frame. A symbol
whose framing word is a pilot is a pilot symbol. Any other symbol in a frame is
a data symbol, a missing framing word included. The lanes of a data symbol are
lanes 0 to 3 + 2p of the framing carrier's read profile p. Symbols before the
first frame start, after a reset or an offset load, are discarded.

Pilot processing
----------------

Let t count the symbol steps from the start of a frame (t = 0 at the
frame-start symbol). For carrier c, let x_c(t) be its lane 0 and lane 1 LLRs at
step t, with -32 clamped to -31, and let p_c(t) be 1 when that word is a pilot
word that is not missing. Values from before a reset are zero with p = 0.
Delays count symbol steps and run across frame boundaries and discarded
symbols.

The frame's epoch covers t = 0 to 63 + LAGS. Correlator j (j = 0 to LAGS)
accumulates over the epoch

    C_j = sum of p_0(t - LAGS/2) p_1(t - j) (x_0I(t - LAGS/2) x_1I(t - j) + x_0Q(t - LAGS/2) x_1Q(t - j))

in an 18-bit signed accumulator. The largest possible sum is 128 x 961 =
123,008, so the clamp keeps it in range. Noise estimator c accumulates over the
same epoch, from the same delayed values::

    S1_c = sum of p_c(t - LAGS/2) (|x_cI| + |x_cQ|),   S2_c = sum of p_c(t - LAGS/2) (x_cI^2 + x_cQ^2)

so S1 has 12 bits and S2 has 17. With a skew error of up to LAGS/2 either way,
every pilot of both carriers falls inside the epoch.

After the epoch a serial search finds the largest C_j. A tie goes to the j
nearest LAGS/2, and then to the lower j. If carrier 1's stream is e symbols
late, with e from -LAGS/2 to +LAGS/2, the peak lies at j = LAGS/2 - e. The
frame is in lock when C_peak > 0 and 4 C_peak^2 >= S2_0 S2_1 (a normalized
correlation of at least 0.5). The offset update is then

    offset_next = offset + LAGS/2 - j_peak, limited to -511 .. +511.

Otherwise the offset stays, loss of lock is set and the frame is counted. Loss
of lock clears at the next frame in lock. A silent or absent carrier has no
pilots, so its frames are counted as out of lock and the offset holds.

An error of more than LAGS/2 symbols lies outside the window, and no lag
aligns the two pilot sequences. The bank forms the same sums as always. With
pilots that correlate little with a shifted copy of themselves, as random QPSK
pilots do, the peak stays far below the lock threshold, so the frame is out of
lock and the offset holds. The error then stays until a coarse offset load
removes it or the stream moves back into the window.

A new frame start inside an epoch abandons the epoch and starts another. An
offset load abandons the epoch and any result not yet applied. ``ESTIMATE0``,
``ESTIMATE1``, ``CORRELATION``, LOSS_OF_LOCK and ``LOCK_LOSS_COUNT`` may or may
not show the results of an epoch that a load abandons during its search or
weight computation.

Weights
-------

The weight unit runs once per frame after the epoch. For carrier c,

    D_c = 128 S2_c - S1_c^2,    Q_c = max(D_c, 1365)

and

    A = S1_0^2 Q_1,    B = S1_1^2 Q_0,
    w0 = floor((512 A + A + B) / (2 (A + B))),    w1 = 256 - w0,

each limited to 255. S1^2 / Q is the carrier's squared mean magnitude over its
variance, which does not change with the LLR scale. The floor of 1,365 (128^2 /
12) is the variance of quantization alone, so a carrier whose LLRs collapse to
+/-1 in a deep fade is not taken for a clean one. A carrier with S1 = 0 gets
weight 0 and the other 255. When S1_0 = S1_1 = 0 the previous weights stay.

The weight computation and the lock test finish within 300 cycles of the end of
the epoch. A frame start read before the epoch's search has ended abandons the
epoch's results, and results that are ready only after a frame start apply at
the next one.

Applying updates
----------------

A frame's offset update and weights apply from the next frame start. The
offset update takes effect at the read slot that reads the next frame-start
word of the carrier that framed the symbol of the previous read slot, which the
read side knows from that carrier's frame-start queue. That symbol may still
be in the capture stage. A frame-start word that this carrier did not deliver
therefore leaves the update pending for a frame. An update stays pending
through frames out of lock until it is applied or an offset load drops it.
When it is applied, the framing carrier's read pointer runs on, and the other
carrier's pointer moves by the change, so ``r1 = r0 + offset + shift`` holds
again.

The weights in use are loaded at every frame start. They are the override
weights when the override is enabled, otherwise the last weights that the
weight unit produced. After a core reset they are 128 and 128 until the first
load.

While one carrier is absent on the read side and the other is not, the symbol
is combined with weight 255 for the present carrier and 0 for the absent one,
whatever the weights in use. This starts with the symbol that reads the first
missing word and ends before the symbol that reads the carrier's next
frame-start word. The forced weights are not the weights in use, and the
``WEIGHTS`` register never shows them.

An offset load drops the offset update and the weights that are not yet
applied, those still being computed included, so the weights in use stay until
a later frame produces new ones.

Offset loads
------------

An offset load comes from the register port (a write of the coarse offset) and
after every core reset (see Resets). It sets the offset at once and keeps the
alignment shift, so ``r1 = r0 + offset + shift``. The read pointers then move
forward together by the smaller of the two carriers' backlogs,
``k = max(0, min(w0 - r0, w1 - r1))``, so that the data
left in the buffers is what the new offset needs and no more. The backlogs are
those at the end of the three-cycle skip, words taken during it included. A
load that leaves a read pointer more than 513 words behind its write pointer
reads words of a later buffer lap until an offset that matches the carriers is
loaded. Any partial codeword is discarded, and symbols are discarded up to the
framing carrier's next frame start. A pending tracking update is dropped.

Until the first load after a core reset the read side only drains the buffers.
In a read slot in which a carrier would otherwise overwrite its oldest unread
word, both read pointers move on by one without a symbol step, and the read
releases the missing ranges and frame-start queue entries that it passes as any
read does. Both backlogs therefore stay within the reach of the load's skip,
however late the first configuration arrives.

Combining lanes
---------------

Each of the ten lanes combines its LLR of carrier 0 (L0) and of carrier 1 (L1)
with the weights w0 and w1 (unsigned, one integer and seven fraction bits)::

    s = w0 L0 + w1 L1,  y = sign(s) floor((|s| + 64) / 128), limited to -31 .. +31

so y is s shifted right by 7, rounded half away from zero and saturated. The
lanes fold the sum onto one 8 x 6 multiplier each, in the manner of the folding
transformation with a folding factor of 2 (*Optimized Design Platform for High
Speed Digital Filter using Folding Technique*, section II): w0 L0 is formed in
the cycle after capture and w1 L1 is added in the next, which the symbol
spacing of two cycles allows.

Codeword packing
----------------

The combined LLRs of the data symbols of a frame, each symbol's in lane order,
form one stream, which is cut into codewords of 1,920 LLRs from the frame's
first data symbol on. Word n of a codeword holds
LLRs 10n to 10n + 9, LLR 10n + i in bits 6i+5 to 6i. Because 1,920 is a
multiple of 4, 6, 8 and 10, a codeword always ends with a symbol.

A frame start discards a partial codeword. So does an offset load. A codeword
whose last symbol has been read but not yet written when the load is taken may
be delivered or discarded.

Each codeword is written into one of the two codeword buffers (256 x 64 SRAMs,
192 words used). A buffer is free, filling, full or being read. A codeword takes
a free buffer at its first LLR. When no buffer is free then, the whole codeword
is dropped. The overflow counter counts a dropped codeword when its last LLR
would have been written, so a dropped codeword that a frame start cuts short is
not counted, and the counter equals the number of codewords missing at the
decoder port. A buffer becomes free once the decoder port has read its last
word from the SRAM, which is at the edge that transfers word 188 of its
codeword, or at the next edge if ``dec_ready`` was low in any of the three
cycles before that edge. Full buffers are read in the order in which they were
filled.

Decoder port
------------

The codeword reader reads a full buffer word by word into a two-entry queue and
presents it on ``dec_data``, ``dec_first`` (word 0) and ``dec_last`` (word 191)
with ``dec_valid``. A word is transferred at a rising edge where ``dec_valid``
and ``dec_ready`` are both high. While ``dec_valid`` is high and ``dec_ready``
low, the outputs hold. Every codeword is exactly 192 words whatever its
profile. With ``dec_ready`` held high the port delivers one word per cycle, so a
codeword leaves in 192 cycles, half the time that a full-load codeword takes to
arrive (384 cycles). After each stall (one or more cycles with ``dec_ready``
low) the port can leave one cycle without a word, so a codeword during which
the decoder stalls n times leaves in at most 192 + n cycles with ``dec_ready``
high.

Read-to-write pipeline
----------------------

The frame timing allows at most 7 cycles from the read of a symbol to the
codeword-buffer write of the word that it completes. The pipeline takes 6.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - deskew SRAMs sample the read address
   * - 1
     - capture registers take DOUT (or the input register, for a bypassed word)
   * - 2
     - lane product w0 L0
   * - 3
     - lane sum with w1 L1
   * - 4
     - rounded and saturated LLR
   * - 5
     - packer rotation into the write word
   * - 6
     - codeword SRAM write

A symbol is read in the first read slot in which both of its words are
available and every earlier symbol has been read. Without a backlog, edge 0 is
therefore the first or the second edge after the edge that takes the later of
the two words. The codeword reader starts on a full buffer at the edge after
edge 6, and with the decoder port idle and ``dec_ready`` high, ``dec_valid``
rises with the codeword's first word at edge 10 after the read of its last
symbol.

The correlator bank and the noise estimators take their inputs from the capture
registers of lanes 0 and 1. Their latency is free, so the pilot values are
registered and replicated before they reach the LAGS + 1 correlators.

Configuration and status transfers
----------------------------------

The register file lives in the configuration domain. Its read-write registers
are copied to the core as one bundle through ``config_sync`` and the core's
status is copied back through ``status_sync``. Both are request-toggle
handshakes with held data: the sender loads its held-data register, toggles its
request, and the receiver, two flops later, copies the held data and toggles the
acknowledge back. The held-data registers have no reset and are loaded only
when a transfer starts, so a reset on the other side can never change data that
is being sampled. The receiver's capture flag, which opens the clock gate of the
copy, is reset only by the reset of the copy itself and otherwise changes only
at an edge of its own clock. A reset of the sending side clears the receiver's
synchronizer and request flops at once, so the flag falls at the next receiving
edge, and a copy that the flag has already called for completes from the held
data, which does not change while a transfer is in flight.

The configuration bundle holds the weight override enable and values, the
absence limit, the offset, a load flag and a 4-bit load sequence. A transfer
starts whenever the register file's copy differs from the one last sent, or an
offset load is due, and the handshake is idle. The load flag is set when the
bundle carries a coarse offset load. The first bundle that the core receives
after a core reset loads the offset whether the flag is set or not (see
Resets). A later transfer always carries the latest values, so back-to-back
writes converge on the last one, and several writes of the coarse offset during
one transfer give one load, of the last value. A written value reaches the core
at most 2 cfg_clk and 4 core_clk periods after the edge that performs the
write, or at most 4 cfg_clk and 8 core_clk periods after it while another
transfer is in flight. An offset load takes effect 5 core_clk periods after it
reaches the core.

The core starts a status snapshot when the previous one has been acknowledged
and the status differs from it, and once after each reset of either side of
the handshake. Every field of one snapshot is taken in the same core cycle, so a
snapshot is coherent. A change starts a snapshot at the latest when the
transfer in flight is acknowledged, so a status read is at most 8 cfg_clk
periods and 4 core_clk periods old (233 ns at the nominal clocks).

The first snapshot after a reset is taken at the fourth core_clk edge after the
reset port rises, before any configuration can arrive, so after a core reset it
holds the reset state. It is loaded into the register file at the sixth
cfg_clk edge after the reset port rises: two edges release the reset
synchronizer, two carry the request through its synchronizer, one sets the
capture flag and one copies the held data. Until then the register file keeps
its snapshot, which a configuration reset clears. These counts assume that
four core_clk periods are shorter than two cfg_clk periods, as they are at the
nominal clocks.

Resets
------

Each domain has an active-low reset port, asserted asynchronously and released
through a two-flop synchronizer in its own clock. Each reset port is also
synchronized into the other domain, where it returns that domain's side of
both handshakes to idle, apart from a copy already called for (see
Configuration and status transfers). The minimum assertion of either reset is
50 ns and at least two cfg_clk periods. Assertion reaches every flop asynchronously, so
that length covers the release of both synchronizers, the handshakes and the
pipelines.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - Clears the core: pointers, frame-start queues, missing ranges, framing,
       pipelines, correlators, estimators, weights in use (128 and 128), tracked
       offset and alignment shift (0), commanded profile (3), status and counters, codeword buffer
       ownership and the decoder queue. The read profiles are 3, the input
       registers' lanes are zero, and until the post-reset transfer arrives the
       core uses the register file's reset values. Words on the carrier ports,
       the side-band and ``dec_ready`` are ignored until the release, and
       ``dec_valid`` is low.
       The register file keeps its contents. Once the core is out of reset, the
       whole configuration is sent again, and the first bundle that arrives
       loads the offset. The offset loaded is the tracked offset that the core
       held when the reset was asserted, which it keeps through the reset,
       unless the coarse offset has been written since the last load that the
       status snapshot reports. The bundle then carries the coarse offset with
       its load flag set. The core reads no symbol until this bundle has
       arrived.
   * - ``cfg_rst_n``
     - Returns the register file to its reset values and the configuration side
       of both handshakes to idle, clears the status copy, and drives
       ``reg_ack`` low. Requests are not taken until the release. The core keeps
       running. Once the configuration domain is out of reset the default
       configuration is sent as an ordinary transfer without an offset load, so
       the core's copy agrees with the register file and the tracked offset
       holds. If the core has not yet received a bundle since a core reset, this
       default bundle is its first and loads the kept offset.

The choice of offset after a core reset is right because the write pointers of
both carriers restart together, or one word apart when the release falls
between the two words of a symbol, and the offset stays the carriers' skew
through gaps and fades. A returning word that lands a place off moves the
alignment shift, not the offset, and the core reset clears the shift with the
pointers. The tracked offset is therefore the right start unless software has
loaded another since. When the pointers restart one word apart, the first frame
after the reset can be combined one symbol off until its tracking update. The core
keeps its own copy because a configuration reset after the core reset can clear
the status snapshot, and with it the register file's record of the tracked
offset, before the first bundle arrives.

The kept offset has no reset. Both reset ports are sampled in the core domain
through two-flop synchronizers, and when both are low at one core_clk edge, as at
power-on, the kept offset is dropped. The first bundle after that core reset
then loads the coarse offset of the register file, which is 0 unless it has been
written since the configuration reset.

Clock gating and power
----------------------

Each register sits behind a ``clock_gate`` instance (sg13g2_slgcp_1) that is
open only in the cycles in which the register can change. A gate's enable is the
load condition of its registers, formed from registers and, where a word is
taken or a read is forced, from the carrier valids, because a word must be taken
in the cycle it arrives.
A gated register holds what it would hold under a free-running clock, with
these exceptions, none of which reaches a port. The profile that travels with each
pipeline flag and the missing flags of a read slot are loaded only with their
flags. The product and sum registers of a lane are loaded only for data symbols.
Each lag adds the Q product of an epoch step at the first edge of the next step,
and only the last step has the third edge that adds it and clears the products
for the search. The correlator samples its step and frame-start flags only at
steps that shift its delay lines. Its broadcast and lag select keep the Q value
of an epoch step until the next step and return to zero only after the last one,
so the lag multipliers switch twice per step at any symbol rate. Every gate's
test enable is ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - clocked
   * - deskew write side
     - input register, period and repeat count at each word of its carrier, lanes 2 to 9 in pairs and only
       for a data word whose write profile uses the pair; write pointer, its
       first-lap flag and pointer relation at words of either carrier, the write
       pointer also at a forced read that passes it, the pointer relation in every
       read slot; absence count and flag only
       at the words that change them; both missing ranges at a fade or a
       compensated gap, at each word of the live carrier while absent, at each
       frame-start word and at each read step while either is active;
       frame-start queue and counters at their own events
   * - deskew read side
     - read-slot flags and capture registers at each read, capture lanes 4 to 9
       only in a frame and when the carrier's read profile uses them; framing state at each
       capture; weights in use at each frame start; read pointers at each read
       step, offset load and tracking update; each pipeline stage while it holds
       a symbol
   * - combining lanes
     - product and sum at the product and sum edges, and the result at the
       rounding edge, of the data symbols of a frame, for the lanes of the
       framing profile
   * - pilot correlator
     - step flags at the steps that shift the delay lines, pilot samples around
       each pilot; delay lines from a pilot sample until LAGS + 1 steps later and
       in the epoch; broadcast and select at each epoch step and after the last;
       lags at the epoch steps and in the search
   * - noise estimators, weight unit
     - in the epoch and while the weights are computed, each of the weight unit's
       registers only in the states that load it
   * - codeword packer
     - at each symbol event, the write word only when a symbol completes it
   * - codeword reader
     - while a buffer is full or read, or a word is in the output queue
   * - register file
     - at a request, its acknowledge and a configuration transfer start
   * - status snapshot
     - at the start of a status transfer

The reset synchronizers, both handshakes, the first stage of the kept offset,
the read-slot phase, each carrier's word valid, interval count and profile
mismatch flag, and the commanded profile are clocked in every cycle. The later stages of the kept
offset are clocked only while their values differ or no load has been
followed since a core reset. With no carrier, these with the branches of
the gates held open that clock them, the integrated clock gates, the SRAM clock
buffers, the ungated top of the ``core_clk`` tree and the ``cfg_clk`` tree are
all that toggle.

Data driven on a carrier port between words is masked with the port's valid, so
it toggles nothing behind the port. Ahead of the mask each data bit passes only
its input buffer (sg13g2_buf_1), and hold delay on these paths is placed behind
the mask. A deskew buffer's address moves only for a
write or when the read pointer moves. A lane outside the framing profile keeps
its multiplier select still, so its inputs do not toggle. Outside a frame every
lane gets zero inputs, since no symbol is combined there.

The gates of registers with a nonzero reset value also open while their reset
is asserted. A reset held from time zero has no falling edge in two-state
simulation, and such a value is then loaded only by a clock edge.

Scan
----

Eight scan chains are stitched by placement, balanced to within one flop, with
every flop of the design on a chain. Unused spare flops stay off the chains. The stitch follows a ring around the SRAM
column (channel B, the east region, channel A, the west region) in strips 40 um
wide, so that every link joins cells of one region or a channel and the region
beside it, and none runs across an SRAM. The configuration flops lie in the east
region and form one block in the middle of one chain, with a lockup latch
(sg13g2_dllrq_1) at each end, so every chain starts and ends on a core flop. A
chain ends on a flop with a reset and never on the first stage of a
synchronizer. In
``scan_mode`` the internal resets come straight from the reset ports and the
SRAMs are disabled (A_MEN low).

Sizing
------

The first synthesis at LAGS 24 gave 34,724 cells, of which 25,888 are logic
cells without buffers and tie cells, and the first routed design held 36,169
placed cells: the clock tree, 1,679 hold delay cells, timing repair and 2,007
tie cells (every flop of the kit has a reset pin, and flops without a reset tie
it high) come on top of the logic. Without ABC's buffers, which the flow removes
before placement, each correlator lag costs about 300 cells. Reaching 32,000
placed cells would take LAGS 12, below the accepted range, so LAGS is 16, the
nearest accepted value. The window is then +/- 8 symbols.

Floorplan and clocking
----------------------

The four SRAMs take 486,566 um2. They stand in one column slightly east of the
centre of the core, from north to south ``u_deskew0`` (R0, flush with the north
edge), ``u_deskew1`` (MX), ``u_cwbuf0`` (R0, back to back with ``u_deskew1``)
and ``u_cwbuf1`` (MX, flush with the south edge), so that the pins of each pair
face a channel between them. Channel A between the deskew buffers holds the
capture registers and lanes, channel B between the codeword buffers holds their
drivers and the ping-pong select. West of the column lie the input registers,
the write side and the correlator bank, east of it the packer, the codeword
reader and the register file.

The core holds the frozen design's cells and macros (1,033,348 um2) at 56%,
with a width of 1.5 times its height, in whole rows and sites within the die
limit of 1,906,000 um2: 1,661.28 x 1,107.54 um (293 rows of 3,461 sites) inside
a die of 1,681.44 x 1,130.22 um (1,900,397 um2), with margins of 10.08 um west
and east and 11.34 um south and north. The floorplan script plans the routed
utilization from the standard-cell area of the scan netlist A_scan, times a
growth of 1.19 from the scan netlist to the routed design:

    planned utilization = (1.19 A_scan + 486,566) / core area

Every signal pin keeps the layer, the size and the place along its edge that it
has had since release 1.2, and the pins of the north and east edges lie on
those edges. The column's x position and the two channel heights are derived
from the core height and the macro heights in the floorplan script. The carrier
ports are on the west edge, the decoder port on the east edge, the register
port, clocks, resets and side-band on the north edge and the scan ports on the
south edge.

Spare cells for metal-only changes stand in 15 clusters of 23 cells on a 320 um
grid over the west and east regions and both channels, placed after global
placement. A cluster holds the scan flop and clock gate that the design uses
(2 ``sdfrbp_1``, 1 ``slgcp_1``), 4 ``inv_2``, 2 ``buf_4``, 3 ``nand2_1``, 3
``nor2_1``, 1 ``a21oi_1``, 1 ``o21ai_1``, 1 ``xor2_1``, 1 ``mux2_1``, a
``tiehi`` and a ``tielo`` in each of its three rows. Every input is tied low by
the ``tielo`` of its row, so a spare flop is held in reset with its clock
stopped and is no clock sink, and each tie net stays within one row. The spares are named ``spare_*``, fixed and
dont_touch, and stay off the scan chains until used. They take 5,253 um2, 0.29
points of utilization.

Clock structure
~~~~~~~~~~~~~~~

``core_clk`` has a tree of eight cells from the port to every register clock
pin, and ``cfg_clk`` one of seven, built by the flow from the placement and the SRAM column. No level balances
latency with added delay cells. The branches are balanced by the size of the
tree's own buffers, chosen on the routed wires.

The nets above the leaves, from the root to the leaf buffers' inputs, are
routed under a rule of double width and double spacing and held to Metal3 to
Metal5, which lowers their resistance and their coupling. They reach their
Metal1 pins through Metal2, in pieces of at most 20 um: the last ECO round
blocks, for its own routing, the Metal2 track of any piece over 18 um, from
2.5 um inside its ends, so that the router climbs to Metal3. Slew at every pin
above the leaves is at most 0.20 ns at the slow corner. The leaf nets keep the
default rule.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - level
     - cell
     - placement and load
   * - root
     - sg13g2_buf_16
     - at the clock pin, drives the trunk drivers at the hub
   * - trunk
     - sg13g2_buf_16
     - ``core_clk`` only, one per region buffer at the hub, drives one branch
   * - region
     - sg13g2_buf_16
     - at the centre of at most 8 taps of one region within 700 um (width plus
       height)
   * - tap
     - sg13g2_buf_8
     - at the centre of at most 7 gate-level cells within 400 um
   * - gate level
     - sg13g2_slgcp_1
     - a clock gate or clone, or for ungated registers a gate held open, at the
       centre of its gate buffers
   * - gate driver
     - sg13g2_buf_16
     - next to the gate output, at most 8 gate buffers within 800 um
   * - gate buffer
     - sg13g2_buf_8
     - at the centre of at most 8 leaves within 300 um
   * - leaf
     - sg13g2_buf_4
     - at the centre of at most 8 register clock pins within 50 um

The cells are those that the tree stage places. On the routed wires the
``core_clk`` buffers of every level may be made smaller to balance the branches
and to save power, as described below.

``cfg_clk`` has its registers around its pin in the east region, so its
gate-level cells form one region and its root drives that region's buffer
directly, with seven cells to every register. A region of one tap has no region
buffer, which would leave six.

The regions are the core west of the SRAM column, the core east of it, and the
channels A and B between its SRAMs. A clock gate whose registers lie in several
regions, or that has more than 8 gate buffers in one region, is cloned, and each
clone takes the enable and the scan enable of the gate. The gate driver keeps a
gate's 64 leaves below one gate, so that about 120 gate-level cells serve
``core_clk`` where one gate per 8 leaves needed 231, which halves the clock pins
and taps that toggle in idle. buf_4 taps for all, which would save about 0.1 mW in every run, doubled the slew
at the gates' clock pins and widened the skew from 0.30 to 0.46 ns in a routed
trial, so the taps are built as buf_8 and made smaller only where the routed
tree allows it. The ungated part of the tree ahead of the gates holds only the
root, the trunk, the region buffers and the taps.

The ``core_clk`` hub is derived from the region buffers' positions. Over the
SRAMs Metal1 to Metal4 are blocked and Metal5 runs east to west, so a wire crosses
the column only horizontally, and a branch between the column and another
channel or the core beside it turns north or south beside the column's nearer
edge. Of the points on a 10 um grid outside the SRAMs and their 10 um halo, the
flow takes the one whose longest branch so routed is shortest. In the release 1.1
layout that point is (710, 681) um at the south-west of channel A, where the
branches run 180 to 964 um. The old hub, just west of the column at half the core
height, had branches of 314 to 1,197 um in release 1.0, the longest to the east
region. The branches cannot
be made equal in length, because the region buffers of channel A lie next to any
point that is central to the others, and channel B is reached only round the
column. The root stays at the ``core_clk`` pin on the north edge, which already
lies at the column's west edge, so the root net runs down that edge and into
channel A over the shortest route and the pin did not move.

Clock nets are routed on Metal2 to Metal5. In the flow's layer parasitics Metal4
has 0.63 ohm and 0.17 fF per um and Metal5 0.68 ohm and 0.09 fF per um, so an
unrepeated 1,000 um Metal5 branch behind a buf_16 adds about 0.07 ns over a
short one. A repeater would cost more than that (about 0.12 ns per buf_16), so the
branches are not repeated, and each branch has a trunk driver of its own to keep
its slew below 0.3 ns. The tree stage builds every trunk driver as a buf_16, and
the sizing on the routed wires below makes those of the shorter branches
smaller.

The branches below the gates held open toggle in every cycle at any load and
drive only the registers that are clocked in every cycle, so their buffers are
sized from the layout. On global-route parasitics at the slow corner each is made
smaller, one step at a time, while the latest register below it stays 40 ps
ahead of the latest register overall and its net's slew stays below 0.18 ns.
The buffers below the other gates keep their size at this stage, since they save
in proportion to the load.

The tree is balanced on the routed wires. The tree stage's global-route estimate
misjudged single branches by up to 0.1 ns in release 1.1: it put the branch of
channel B 0.05 ns early, and the extracted layout put it
0.05 ns late, so sizing taps and trunk drivers on that estimate widened the skew
(0.40 ns in one trial). The flow's balance step runs after the first ECO round,
on that round's extracted wires, and sizes the tree at the slow corner alone,
with the latency taken as the clock report takes it, in three passes:

- Latest. A buffer below the gates (gate driver, gate buffer or leaf) above the
  registers that arrive within 0.02 ns of the latest one is made one size
  larger, the step that lowers the skew most first, while the skew falls. This
  undoes sizing of the tree stage that the routed wires overtook, such as the
  buf_1 branch of the reset and crossing registers.
- Balance. A buffer of the tree ahead of the registers that arrive more than
  0.20 ns before the latest one is made one size smaller, the step that lifts
  those registers most first, until no step lifts them further.
- Power. The root, the trunk drivers, the region buffers and the taps, which
  toggle in every cycle, are taken level by level from the root down, and each
  is made one size smaller where the skew stays within 0.22 ns. The rounds are
  repeated until none keeps a step, so a cell can lose several sizes.

A step is kept only while no register comes later than the latest one of the
routed tree (in the balance pass), the net that the cell drives stays below
0.19 ns of slew, and every SRAM clock pin leads the register mean by 0.31 to
0.49 ns or comes no further outside that range. The cells are legalised again,
since a larger cell may not fit in its place, and the nets of every resized or
moved cell and every net under the clock rule are routed again. The two ECO
rounds that follow repair hold and setup on the new arrivals and route the nets
under the clock rule again each time, since the incremental router breaks such
nets where it moves them aside (DRT-0206). Those routings move the tree by a few
tens of picoseconds, which is why the balance step aims at 0.22 ns and the
clock report holds the routed tree to 0.30 ns. In release 1.3's first run the
balance step came before all ECO rounds, and their routing moved the buf_1
branch of the reset and crossing registers 0.065 ns later, to a skew of 0.330
ns. No cell is added to the tree. Sizing slows the branches, so the mean
insertion rose from 1.43 to 1.60 ns at the slow corner in release 1.1, and a
smaller cell also lightens its parent net, which makes its sibling branches
slightly earlier.

Each SRAM clock pin is fed from a tap through a buf_1 at the depth of the gates
and a buf_4 at the pin, so that it sees the clock two cells after the tap and two
cells earlier than the registers, about 0.4 ns ahead of their mean arrival at the
slow corner. That gives the SRAM read path this margin. The lead shrinks with the
cell delays to about 0.15 ns at the fast corner, where the SRAM input hold binds,
so most of that hold is still made up with delay cells.

The plan figures for ``core_clk`` in ``func`` at the slow corner are a skew of at
most 0.30 ns over all its registers and an insertion well below the 2.47 ns mean
of the stock tree builder's tree. The project's clock report fails on a larger
skew, on a clock gate or register at another depth than the others, and on a
buffer ahead of the gates whose only load is another buffer within 20 um. In
``shift`` the scan enable opens every gate and clone, so the shift clock reaches
every register through the same cells.

Every pin of both clock trees (buffer and gate pins, register, latch and SRAM
clock pins) is held to a slew of 0.23 ns in both modes and at every corner
(``set_max_transition -clock_path``). Sign-off allows 150 ps at register clock
pins at the typical corner, and the tree's buffers switch 1.54 times slower at
the slow corner (sg13g2_buf_8 output transition at 0.31 pF in the kit's Liberty,
0.258 against 0.168 ns), which gives 0.23 ns there. The limit binds at the slow
corner, where the tree is built to meet it. The project's clock report reads the
slew at every clock-tree pin of the final layout for each mode and corner, and
fails where one is over the limit or where the constraints set none.

The supply grid has Metal1 follow-pin rails and vertical TopMetal1 straps, which
are the block's VDD and VSS pins, with horizontal Metal5 straps over each SRAM
crossing its Metal4 supply pins. Metal5 straps over the standard-cell rows could
not be joined to the rails next to the Metal5 to TopMetal1 vias by the grid
generator, so the rails join TopMetal1 directly.

Timing budgets
--------------

Timing is signed off at the slow corner (slow_1p08V_125C) with 5% OCV on cells
and nets, and hold also at the fast corner (fast_1p32V_m40C). Port delays count
from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - path, slow corner
     - budget
   * - register to register, core_clk
     - 8.333 - 0.25 = 8.08 ns before derating
   * - carrier port to input register
     - 8.333 - 3.75 - 0.25 = 4.33 ns
   * - ``dec_ready`` to its first register, output register to ``dec_*``
     - 8.333 - 3.3 - 0.25 = 4.78 ns
   * - ``acm_*`` to its register
     - 8.333 - 4.5 - 0.25 = 3.58 ns
   * - register port, in and out
     - 25 - 10 - 0.75 = 14.25 ns
   * - deskew SRAM read (6.42 to 6.59 ns) to the capture flop
     - about 1.5 ns with the SRAM clock tapped 0.4 ns early
   * - carrier port to a clock-gate enable
     - 8.333 - 3.75 - 0.25 - 0.9 = 3.43 ns, less the gate's enable setup of
       about 0.1 ns, since a gate's clock pin sees the clock 0.75 ns on average
       and up to 0.9 ns before the mean register arrival
   * - carrier port to input register, hold
     - the minimum input delay is 0 ns from the mean register arrival, so the
       port path must outlast the input register's clock lag behind that mean
       plus the 0.05 ns uncertainty at the fast corner; delay for it is placed
       behind the valid mask, and the tag bits that the gate enables read are
       taken from the masked word
   * - crossings between core_clk and cfg_clk
     - bounded at one core period (8.333 ns), no hold check

Known limitations
-----------------

- A one-word gap takes its place only from a carrier that has kept the cycle
  of its words for as many symbol periods as the period has cycles, at a
  period of at most 31 cycles, and that keeps it across the gap. Any other
  one-word gap takes no place, and neither does a one-word gap together with
  a move of the word to the side before the other carrier's word. The
  carrier's stream then moves by a symbol and tracking moves the offset by
  one.
- The word timing assumes one symbol period. When the period changes while
  both carriers deliver, a word can come exactly twice the old period after
  the last one without a gap and take a place ahead. A change of the symbol
  rate therefore needs a pause of both carriers of at least 63 cycles, after
  which no period is held.
- Alignment reaches 2 places. A carrier that returns further off, after its
  skew moved by more than 2 symbols during the fade, is combined from its
  frame start at the offset in use and tracked as before. A frame-start word
  dropped by a full frame-start queue is not used for alignment.
- The wait of a frame-start slot for the words of a carrier whose frame start
  is not yet known adds up to 2 symbols of latency at full load, which stays
  like the latency of a fade.
- The places that a forced read passes lie outside any missing range. They are
  behind the read pointer, but an offset load that moves the read pointer back
  over them reads words from the previous lap.
- A forced read that moves a carrier's own write pointer is not added to its
  relation, so it shortens that carrier's next jump, which can then be negative.
  The read side can make such moves large enough for the next fade's range to
  exceed 513 words, so that the clip of its start is taken and reads inside the
  fade return words of an earlier lap. This needs the write pointers to drift
  more than about 513 places from their relation, through one-word gaps that
  take no place (600 in ``make fresh-range-drift``), and offset loads that leave
  a read pointer outside -511 to +513 of its write pointer. A core reset clears
  it.
- The frame-start queue has four entries, enough for frames of at least 129
  symbols at a backlog of 513 words. A fifth unread frame start is dropped.
- A fade longer than the absence limit leaves the live carrier up to one
  absence limit of words further behind its write pointer. At full load there
  are no spare read slots, so this latency stays until an offset load or a
  lower symbol rate. The forced read keeps it from overwriting unread words.
- An absence pointer jump inside the three cycles of an offset load's read
  pointer skip may or may not be counted in the skip.
- The release compare is an 11-bit difference, so an entry whose end is more
  than 1,024 words behind the read pointer counts as not reached. Two offset
  loads without a read between them can move a read pointer that far past an
  entry's end. The entry then stays in force until the read side reaches its
  end on the next lap, and the carrier's words in it read as missing for that
  lap.
- A third fade of a carrier while both of its missing ranges are in force
  merges two ranges (see Missing ranges). The words delivered between them read
  as missing, so that carrier's LLRs are not used for them, for at most one
  buffer lap.
