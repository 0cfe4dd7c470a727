Soft-bit combiner interface
===========================

The soft-bit combiner (``sbc``) is one hard macro with two clock domains. The
core domain (``core_clk``, 120 MHz) carries the carrier inputs, the decoder
port and the ACM side-band. The configuration domain (``cfg_clk``, 40 MHz,
asynchronous to the core clock) carries the register port. Every port except
the resets is sampled or driven on the rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 8 54

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``rx0_data[63:0]``
     - in
     - core_clk
     - west
     - carrier 0 word (format below)
   * - ``rx0_valid``
     - in
     - core_clk
     - west
     - carrier 0 word valid, at most every other cycle
   * - ``rx1_data[63:0]``
     - in
     - core_clk
     - west
     - carrier 1 word
   * - ``rx1_valid``
     - in
     - core_clk
     - west
     - carrier 1 word valid, at most every other cycle
   * - ``dec_data[59:0]``
     - out
     - core_clk
     - east
     - ten combined LLRs, lane i in bits 6i+5 to 6i
   * - ``dec_first``
     - out
     - core_clk
     - east
     - word 0 of a codeword
   * - ``dec_last``
     - out
     - core_clk
     - east
     - word 191 of a codeword
   * - ``dec_valid``
     - out
     - core_clk
     - east
     - decoder word valid
   * - ``dec_ready``
     - in
     - core_clk
     - east
     - decoder accepts a word
   * - ``acm_profile[1:0]``
     - in
     - core_clk
     - north
     - commanded profile
   * - ``acm_update``
     - in
     - core_clk
     - north
     - loads ``acm_profile``
   * - ``reg_req``
     - in
     - cfg_clk
     - north
     - register request
   * - ``reg_write``
     - in
     - cfg_clk
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - cfg_clk
     - north
     - register address
   * - ``reg_wdata[31:0]``
     - in
     - cfg_clk
     - north
     - write data
   * - ``reg_ack``
     - out
     - cfg_clk
     - north
     - request done, one cycle
   * - ``reg_rdata[31:0]``
     - out
     - cfg_clk
     - north
     - read data, valid with ``reg_ack``
   * - ``core_clk``
     - in
     - 
     - north
     - core clock, 120 MHz
   * - ``cfg_clk``
     - in
     - 
     - north
     - configuration clock, any period longer than two ``core_clk`` periods,
       25 ns nominal
   * - ``core_rst_n``
     - in
     - async
     - north
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - async
     - north
     - configuration reset, active low
   * - ``scan_en``
     - in
     - 
     - south
     - scan shift enable
   * - ``scan_mode``
     - in
     - 
     - south
     - test mode (reset bypass, SRAMs disabled)
   * - ``scan_in[7:0]``
     - in
     - 
     - south
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 
     - south
     - scan chain outputs (tied low in the RTL)

Carrier ports
-------------

A word is taken at a rising edge of ``core_clk`` where ``rxN_valid`` is high.
There is no backpressure, and a carrier must leave at least one cycle without
``rxN_valid`` after each word. The word format and the frame rules are in the
specification (Words and frames). Words are ignored while the core is in reset
and in the two cycles after ``core_rst_n`` rises.

A word may fall at any cycle of its symbol period. A single missing word is
compensated only when the carrier's words keep one cycle of the period before
and after it, at a period of at most 31 cycles (specification, Absence and its
compensation), so a word that drifts round its period takes no place. Other
single missing words move that carrier's stream by a symbol, which tracking
takes into ``OFFSET``. A change of the symbol rate
needs a pause of both carriers of at least 63 cycles.

Decoder port
------------

A word is transferred at a rising edge where ``dec_valid`` and ``dec_ready``
are both high. While ``dec_valid`` is high and ``dec_ready`` is low, the four
outputs hold their values. ``dec_ready`` may be low for any number of cycles.
``dec_first`` is high with word 0 of each codeword and ``dec_last`` with word
191. Codewords are delivered whole and in order. When no other codeword is on
the port or waiting, ``dec_ready`` is high and the codeword's last symbol waits
for no earlier one, ``dec_valid`` rises with word 0 at the 11th or 12th
``core_clk`` edge after the edge that takes the later of the two carrier words
of that symbol (which of the two depends on the phase of the read slot). A
codeword that finds both buffers taken is dropped whole and counted in
``OVERFLOW_COUNT``. A core reset can cut a codeword short: the decoder must then
discard the words it holds of it, and the next word after the reset is a
``dec_first``.

ACM side-band
-------------

At a rising edge with ``acm_update`` high the commanded profile is loaded from
``acm_profile``. Each frame-start word of carrier c whose profile tag differs
from the commanded profile counts once in carrier c's half of
``PROFILE_MISMATCH_COUNT``. A frame-start word in the same cycle as an update
is compared with the profile commanded before the update. The side-band never
changes how data is stored or combined.

Register port
-------------

The register port is a request/acknowledge port on ``cfg_clk``. At a rising
edge where ``reg_req`` is high and ``reg_ack`` is low, the register file
performs the request given by ``reg_write``, ``reg_addr`` and ``reg_wdata``, and
drives ``reg_ack`` high for the following cycle, with ``reg_rdata`` for a read.
The host holds the request until it sees ``reg_ack`` high, and may present its
next request in the cycle after. A request is never taken while ``reg_ack`` is
high, so each request is performed exactly once and a transfer takes at least
two cycles. ``reg_rdata`` is valid only while ``reg_ack`` is high. Requests
wait without limit while the configuration domain is in reset.

A write takes effect in the register file at the edge that performs it. A read
of a read-write register returns the register file's value. Read-only status
registers return the latest status snapshot from the core. Addresses not listed
read as zero, and writes to them and to read-only registers are ignored. Bits
not listed read as zero.

.. list-table::
   :header-rows: 1
   :widths: 8 26 6 12 48

   * - address
     - register
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x53424301
     - block identifier
   * - 0x01
     - ``PARAMS``
     - RO
     - LAGS
     - [7:0] LAGS
   * - 0x02
     - ``CONTROL``
     - RW
     - 0x00001000
     - [0] WEIGHT_OVERRIDE, [15:8] ABSENCE_LIMIT (values below 4 act as 4)
   * - 0x03
     - ``WEIGHT_OVERRIDE``
     - RW
     - 0x00008080
     - [7:0] W0, [15:8] W1, applied at each frame start while WEIGHT_OVERRIDE is 1
   * - 0x04
     - ``COARSE_OFFSET``
     - RW
     - 0
     - [9:0] signed offset; a write loads it into the core (-512 is stored as -511)
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - [0] ABSENT0, [1] ABSENT1, [2] LOSS_OF_LOCK, [3] FRAMING (carrier that gives the framing),
       [5:4] COMMANDED_PROFILE, [7:6] PROFILE0, [9:8] PROFILE1 (last frame-start tags written),
       [15:12] LOAD_SEQUENCE (of the last offset load applied), [16] SNAPSHOT_VALID
   * - 0x09
     - ``OFFSET``
     - RO
     - 0
     - [9:0] tracked offset, signed
   * - 0x0A
     - ``WEIGHTS``
     - RO
     - 0
     - [7:0] W0, [15:8] W1 (weights in use)
   * - 0x0B
     - ``ESTIMATE0``
     - RO
     - 0
     - [11:0] S1, [28:12] S2 of carrier 0, last epoch
   * - 0x0C
     - ``ESTIMATE1``
     - RO
     - 0
     - the same for carrier 1
   * - 0x0D
     - ``CORRELATION``
     - RO
     - 0
     - [17:0] peak value (signed), [23:18] peak lag j, last search
   * - 0x10
     - ``OVERFLOW_COUNT``
     - RO
     - 0
     - [15:0] codewords dropped
   * - 0x11
     - ``ABSENCE_COUNT``
     - RO
     - 0
     - [15:0] carrier 0, [31:16] carrier 1: times each became absent
   * - 0x12
     - ``LOCK_LOSS_COUNT``
     - RO
     - 0
     - [15:0] frames out of lock
   * - 0x13
     - ``PROFILE_MISMATCH_COUNT``
     - RO
     - 0
     - [15:0] carrier 0, [31:16] carrier 1

Counters are 16 bits wide and wrap. They are cleared by a core reset only. The
first snapshot after a reset of either domain is loaded at the sixth rising
edge of ``cfg_clk`` after the reset port rises. A status read performed at that
edge or earlier returns zero after a configuration reset (SNAPSHOT_VALID low)
and the last snapshot from before a core reset. A read performed at the seventh
edge or later returns the new snapshot or a later one.

PROFILE0 and PROFILE1 read 3 after a core reset until the carrier's first
frame-start word. The absent bits are the write side's absence, set when the
carrier becomes absent and cleared by its next word. A gap shorter than the
absence limit sets neither the bit nor the count. ``WEIGHTS`` gives the weights in
use for the current frame, so the weights computed from a frame's pilots appear
there after the next frame start. ``OFFSET`` changes at an offset load, at
the read slot where a tracking update is applied, and at a frame-start
alignment of a carrier that has had no fade, no compensated gap and no forced
read since the core reset, which takes out the error of a coarse load. Any other
alignment leaves it, so it stays the carriers' skew through fades and
compensated gaps.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two writes to one register in consecutive transfers
     - the second value stays, and the core receives it; the first may never reach the core
   * - a write of ``COARSE_OFFSET`` while a configuration transfer is in flight
     - one load of the latest written value follows the transfer in flight
   * - several writes of ``COARSE_OFFSET`` before the core takes any
     - one load, of the last value; LOAD_SEQUENCE counts every write
   * - a coarse offset load and a tracking update due in the same frame
     - the load wins and the tracking update is dropped
   * - a read of a counter or estimate while the core updates it
     - the read returns a whole snapshot, taken in one core cycle, old or new
   * - a write of ``WEIGHT_OVERRIDE`` or ``CONTROL`` in mid-frame
     - the weights change at the next frame start
   * - a request in the first cycle after ``cfg_rst_n`` rises
     - performed once the configuration domain leaves reset, two to three cycles later
   * - a write just before ``core_rst_n`` is asserted
     - held in the register file and sent with the configuration after the core reset
   * - ``cfg_rst_n`` asserted after a core reset, before the core has received a configuration
     - the core still loads the offset that it kept through the core reset, from the configuration
       sent for the core reset or from the default one after the configuration reset
   * - ``core_rst_n`` and ``cfg_rst_n`` low together for at least two ``core_clk`` periods, as
       at power-on
     - the kept offset is dropped, and the load after the core reset is of ``COARSE_OFFSET``,
       0 unless written since. It is kept when no ``core_clk`` edge falls while both are low,
       and either outcome can follow a shorter overlap
   * - ``cfg_rst_n`` asserted while a configuration transfer is in flight
     - the transfer is lost if the reset comes before the second ``core_clk`` edge after the
       request toggles (the second ``cfg_clk`` edge after the write), and lands whole if it comes
       after the third. The default configuration follows in either case.
   * - ``core_rst_n`` asserted while a status transfer is in flight
     - the snapshot lands whole or not at all, and a status read returns a snapshot from before
       the reset up to the sixth ``cfg_clk`` edge after the release
   * - ``acm_update`` and a frame-start word in one cycle
     - the word is compared with the previous commanded profile
