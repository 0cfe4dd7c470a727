Release 1.7 run
===============

Release 1.7 mends the two defects of release 1.6's one-place return that a test
at the ports found (``doc/design_review.rst``, T1 and T2) and lays the block out
again from synthesis, with global placement keeping none of its virtual
repair's buffers and a smaller spare set, for the utilization target.

Changes
-------

RTL (``rtl/deskew_write.sv``), with the model:

- Word timing (T1). Each write side counts the cycles since its carrier's last
  word (6 bits, saturating at 63) and keeps the last interval as the period (5
  bits, none above 31) with a count of the intervals that repeated it. A place
  one ahead is taken only for a word exactly twice the period after the last
  one, once the period has repeated as many times as it has cycles. A word
  that moves within its symbol period comes less than two periods late, and no
  drift of the words within their periods repeats an interval that long, so
  only a missing word passes. 32 flops in all, on the word clock and on a gate
  of their own that closes once the count saturates.
- Word after a sample (T2). A word in the cycle after the live word that
  samples the relation takes no place ahead.
- Every case file regenerates byte for byte with the mended model before the
  new segment was added, and the ten locked runs are unchanged.

Bench: the segment ``word_orders`` at the end of ``fades`` (606 words a
carrier; the run holds 32,759 of the bench's 32,768). A separate run was tried
first and refused by sign-off's design check (13 runs, at most 12). On the
release 1.6 RTL the run fails with 384 wrong words, all of the segment's two
codewords; scratch runs of its three parts alone fail with 382 (restart in
another order), 384 (random cycles) and 263 (moved word) and pass without
them. Writing the segment showed that a change of the period without a pause
can show an interval of exactly twice the old period; the specification now
asks for a pause of 63 cycles at a change of the symbol rate. Two model tests
cover the rule and fail on the release 1.6 model.

Flow:

- ``flow/place_global.tcl``: ``-keep_resize_below_overflow 0``. The timing-driven
  iterations had kept the buffers of their virtual repair, sized at 63%
  overflow: about 5,000 buffers. A trial on the mended synthesis placed the
  design 10,600 um2 smaller and came out of the clock tree's repair 6,400 um2
  smaller at +0.003 ns, against +0.057 ns. A trial that kept only the second
  iteration's buffers (overflow below 0.3) placed it 13,400 um2 larger than
  with all kept.
- ``flow/spares.tcl``: a cluster every 320 um, 15 clusters (was 21).
