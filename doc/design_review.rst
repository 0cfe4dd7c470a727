Design review
=============

The plan was reviewed against the statement of work by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix
now in the specification (or the reason for none), and the bench run or flow
run that covers it. Bench runs are named by their ``+test=`` argument of
``sbc_tb``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Offset 100 against a true skew of 103. The peak is at j = 9, and the
       rule offset + j - LAGS/2 gives 97, so the error doubles every frame and
       leaves the window.
     - serious
     - The update is offset + LAGS/2 - j_peak.
     - ``tracking``: start errors of +3, -3 and +/-LAGS/2, offset read after
       one frame, output bit-exact from the next.
   * - DR2
     - A 9-bit offset taken mod 512 cannot hold +/-511. A drift from +1 to -2
       reads as 510 and pairs symbols a lap apart.
     - serious
     - Signed offset from -511 to +511, pointers with a lap bit, updates
       limited to +/-511.
     - ``skew``: +511, -511, +1 and -2 in both slot phases.
   * - DR3
     - At a skew of 300, an ``acm_update`` 100 symbols after carrier 0's frame
       start makes carrier 1 take the wrong profile for a whole frame.
     - serious
     - Each write side takes the profile from its own frame-start tag. The
       side-band is only compared and counted, and lanes a carrier did not
       capture read as zero.
     - ``profiles``: changes up and down at a skew of 300, ``acm_update`` in
       every phase of the frame, mismatch counters checked.
   * - DR4
     - Carrier 1 fades to zero LLRs, every correlator reads 0, the search
       picks an end lag and the offset walks out of the window.
     - serious
     - An update needs C_peak > 0 and 4 C_peak^2 >= S2_0 S2_1. Ties go to the
       centre. Otherwise the offset holds and loss of lock is counted.
     - ``fades``: a two-frame fade of each carrier, offset unchanged, output
       bit-exact after the return.
   * - DR5
     - After a fade of carrier 0 the weights are 4 and 252, then carrier 1
       goes silent (S1 = D = 0). A = B = 0 keeps the old weights and almost
       every output LLR is 0.
     - serious
     - A silent carrier gets weight 0 and the other 255. The old weights stay
       only when both S1 are 0. (The weight rule itself was changed again by
       case R1 below.)
     - ``fades``: S1 = 0 on each carrier, D = 0 with S1 > 0, both silent, with
       the weights read back.
   * - DR6
     - Carrier 0 stops. Every read waits for it, no codeword leaves, and
       carrier 1 overwrites its unread words.
     - serious
     - Absence after a register-set number of live words. The absent carrier's
       pointer follows the live one and its words read as missing, the weights
       are forced to 255 and 0, and the live carrier gives the framing.
     - ``absent``: each carrier stops in mid-codeword and returns, absence
       status and counter checked, output bit-exact after the return.
   * - DR7
     - A configuration reset 1 ns before the core samples held data clears it
       while it is captured, and the core takes a mix of old and default bits.
     - serious
     - Held-data registers have no reset and are loaded only at the start of a
       transfer. Defaults are sent as a transfer after a configuration reset,
       and the whole configuration after a core reset.
     - ``reset_cross``: each reset at 50 ns in each cycle of a configuration
       and of a status transfer, then every register read back and the output
       checked.
   * - DR8
     - Lags 0 to 23 cover corrections of -12 to +11 only.
     - minor
     - LAGS + 1 correlators, window exactly +/-LAGS/2.
     - ``tracking`` at +LAGS/2 and -LAGS/2.
   * - DR9
     - Saturated pilots of -32 on both carriers sum to 131,072, one past the
       18-bit range.
     - minor
     - -32 is clamped to -31 at the bank's inputs, in the RTL and the model.
     - ``tracking``: saturated pilots, peak at the centre lag.
   * - DR10
     - A core reset alone restarts from the stale coarse offset, which is out
       of the window after a drift of more than LAGS/2.
     - minor
     - The core keeps its tracked offset through its own reset and loads it
       from the first configuration that arrives, unless software has written
       the coarse offset since.
     - ``resets``: core reset after a tracked drift of more than LAGS/2,
       output bit-exact after the next frame.
   * - DR11
     - At a skew of 511 with the carriers a cycle out of phase, carrier 1's
       word is written a cycle after carrier 0's entry is overwritten.
     - minor
     - A word still in its input register is read from there.
     - ``skew`` at +511 and -511 in both phases.
   * - DR12
     - SRAM input hold is 0.99 to 1.06 ns on A_DIN at the slow corner. A
       driver beside its pin with a 0.3 ns early clock tap misses hold.
     - minor
     - About 0.5 ns of delay cells on each driven DIN, address and control pin,
       with room kept in the channels.
     - Routed hold at both corners, with the delay-cell count and channel
       utilization in the run record.
   * - DR13
     - The kit's fast SRAM view is at -55 C while the cells' fast corner is
       -40 C.
     - minor
     - Fast-corner figures at the macro pins are marked as resting on the
       -55 C view.
     - Timing run records and the integration notes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Carrier 0 in a deep fade gives pilot LLRs of +/-1 only (S1 = 128,
       S2 = 128, D = 0), carrier 1 is good (S1 = 2,560, D = 65,536). The rule
       S1 / D gives w0 = 255 and w1 = 0, so the output is built from noise.
     - serious
     - Weights from S1^2 / max(D, 1365), which does not depend on the LLR
       scale, with the quantization variance as the floor. The case gives 27
       and 229.
     - ``fades``: the deep-fade case, weights read back and output
       bit-exact.
   * - R2
     - Each fade of carrier 1 at full load loses the words missed before
       detection (8 at a timeout of 16 cycles), so every fade moves the
       pointer relation. After two fades and a core reset the restored offset
       is 16 off and outside the window.
     - serious
     - Absence is counted in live words, the pointer relation is kept, and at
       detection the absent pointer is set from it, the skipped words reading
       as missing. The relation after any number of fades equals the real
       skew.
     - ``absent``: repeated fades at a fixed skew, offset unchanged and output
       bit-exact; ``resets``: a core reset after fades.
   * - R3
     - Carrier 0 returns while carrier 1 gives the framing, its frame start is
       stored 8 words early, and the framing jumps back to it, cutting carrier
       1's codeword short.
     - serious
     - With the relation kept (R2) the returning frame start lands in place.
       Framing passes back to carrier 0 only at a symbol in which both words
       are frame starts, and until then carrier 0's pointer is the one moved
       by tracking.
     - ``absent``: carrier 0 returning while carrier 1 frames, output
       bit-exact through the return.
   * - R4
     - A coarse offset of +500 followed by the correct -100 leaves a 500-word
       read backlog that never drains at full load, so carrier 1 is read from
       overwritten entries.
     - serious
     - An offset load moves both read pointers forward by the smaller backlog
       and discards data up to the next frame start.
     - ``registers``: load +500, then -100, output bit-exact from the next
       frame.
   * - R5
     - At offset +508 a fade of carrier 1 stalls reads while carrier 0 writes
       on, so its backlog passes 512 and live words are overwritten.
     - serious
     - A read proceeds when waiting longer would overwrite the live carrier's
       oldest unread word, and the missing word reads as zero.
     - ``absent``: a fade at offset +508, output bit-exact.

Clock structure review
----------------------

The clock structure that replaced the stock tree builder's tree was reviewed
against the requirements, the Floorplan and clocking section and the flow's tree
script, on a trial tree built from the fourth pass's placement (estimated and
global-route parasitics, no detailed route).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The clock report's rule against delay chains ahead of the gates matches
       the seven core_clk trunk drivers, each of which drives one region buffer
       over a 250 to 1,400 um branch, the ungated buf_1 cells, and the cfg_clk
       trunk driver standing next to its root.
     - serious
     - A chain is a buffer ahead of the gates whose only load is another buffer
       within 20 um. cfg_clk has no trunk level, its gate-level cells form one
       region, and a region of one tap has no region buffer.
     - Clock report on the routed design (tree table, chains 0).
   * - C2
     - In ``shift`` the two clocks are timed as one source, and hold fails at
       functional D pins from cfg_clk to core_clk flops at the fast corner
       (worst -0.593 ns on the trial tree at ``u_status_sync`` synchronizer
       inputs), because the cfg_clk tree is up to 0.6 ns shorter.
     - serious
     - D is not captured while scan_en is 1. shift.sdc removes hold from each
       clock to the D pins of the other clock's flops and keeps every check on
       the chain links and lockup latches.
     - Sign-off timing, shift mode, fast corner.
   * - C3
     - Skew reaches 0.25 ns at global route against the 0.30 ns plan figure,
       with leaves of one to eight registers and 194 leaves of one register.
     - medium
     - A gate drives a buf_16 that takes up to 8 gate buffers, so a gate's
       registers need no clone per 8 leaves. The ungated registers get a gate
       held open, which gives their branch the gates' delay. Sizing leaves by
       load, leaves of 80 um and twice-wide trunk nets were tried at global
       route and each widened the spread, so none is used.
     - Clock report skew on the routed design.
   * - C4
     - The flow's clock wire estimate (2.49 ohm per um) is 3.6 times Metal5's,
       so the east branch looks 0.29 ns late after the tree (0.05 ns at global
       route), and hold repair after the tree inserted 1,505 delay cells on
       that picture.
     - medium
     - No hold repair after the tree. Hold is repaired from global route on.
     - Hold delay cell count in the run record.
   * - C5
     - The ungated part of the tree (taps, the clock pins of 243 gates and
       clones, region buffers, trunk) takes about 2.2 mW at the typical corner,
       10.6% of full load, leaving 0.9 mW for the rest of idle under the 15%
       target.
     - medium
     - The gate driver level (C3) brings the gate-level cells from 231 to 116
       and the taps from 39 to 25.
     - Power check, idle and full-load runs on the routed design.
   * - C6
     - A gate's clock pin sees the clock about 0.6 ns before the registers, so a
       carrier port feeding a gate enable has about 3.7 ns, not 4.33 ns
       (``rx0_valid`` to ``u_read.u_pointer_gate``, +0.12 ns at global route).
     - medium
     - The timing budget table has a row for it. Sign-off's gating check
       covers it.
     - Sign-off timing, gating checks at the slow corner.
   * - C7
     - The early SRAM clock leads the launching registers by only 0.11 to
       0.13 ns at the fast corner, where SRAM input hold binds, while the
       specification claimed the hold gain of the slow corner.
     - minor
     - The specification states the fast-corner lead and that most SRAM input
       hold is made up with delay cells.
     - Sign-off hold at the SRAM pins, fast corner.
   * - C8
     - Nothing stops the root from driving more than 8 trunk drivers if the
       region buffers grow to 9.
     - minor
     - The tree script stops with an error above 8.
     - Flow run (tree stage).
   * - C9
     - The tree stage's log gave the SRAM lead from late arrivals (0.29 ns)
       while the clock report uses mean latency (0.375 ns).
     - minor
     - The log uses the mean of early and late arrival.
     - Tree stage log against the clock report.

Review of the release 1.1 changes
---------------------------------

The changed clock structure (hub position, sizing from the layout, clock-path
slew limit), the correlator's clock gating and the carrier input hold were
reviewed against the statement of work and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The budget for a carrier port to a clock-gate enable took a 0.6 ns lead
       of the gate's clock pin. Four cells lie between that pin and the
       registers, 0.66 ns for a 16-flop gate without wire and up to about
       0.9 ns with it, so the budget was about 0.3 ns too generous.
     - medium
     - The budget row uses a lead of up to 0.9 ns (3.43 ns less the enable
       setup).
     - Sign-off gating checks at the slow corner.
   * - R2
     - Sizing taps down while their latest register stays 40 ps ahead allows an
       early register to be delayed by up to the skew less 40 ps, which takes
       setup time from paths launched there, such as the lanes.
     - medium
     - Taps and trunk drivers are no longer sized at the tree stage. Only the
       branches of the gates held open are, which launch the read-slot phase,
       word valids and synchronizers. The sizing on the routed wires (S1 below)
       sizes them again, and the ECO after it repairs setup.
     - Sign-off setup at the slow corner in both modes.
   * - R3
     - Clock nets may be routed on Metal2 to Metal5. A 1,000 um branch with its
       vertical leg on Metal2 gives about 0.25 ns of slew, over the 0.23 ns
       limit, and the branch argument holds only on Metal4 and Metal5.
     - medium
     - No layer restriction was added. The clock report reads the slew at every
       clock-tree pin of the final layout at each corner and mode and fails over
       0.23 ns.
     - Clock report (worst 0.174 ns at the slow corner in the run of
       ``3f35812``).
   * - R4
     - An offset load or frame start inside an epoch leaves the broadcast and
       select holding the Q value of the abandoned step, which the next epoch's
       first lag edge might add.
     - medium
     - None, since the proof below finds the ports unchanged against release
       1.0, whose broadcast returned to zero after every step.
     - Sequential equivalence of ``pilot_correlator`` against release 1.0
       (tests/equivalence).
   * - R5
     - Capture lanes 4 to 9 are clocked only in a frame and for the carrier's
       read profile, so at a profile mismatch after an offset load a lane could
       combine stale LLRs of the previous frame.
     - medium
     - None, since the proof below finds the outputs unchanged against the
       frozen RTL, whose capture lanes were clocked at every read.
     - Sequential equivalence of the read side with the lanes and packer
       (``read_to_write``) from the frozen RTL to release 1.0.
   * - R6
     - A buf_1 at the depth of the gates that stood far from its SRAM would pass
       the slew limit at about 170 um of wire.
     - low
     - None. The flow places the buf_1 and the buf_4 at the SRAM clock pin, so
       the buf_1 drives only the buf_4 beside it, and the tap drives the wire.
     - Clock report slew check.
   * - R7
     - The plan gave no hold budget for the carrier inputs, so "hold delay on
       these paths" had no stated basis, and it did not say where the tag bits
       that the gate enables read are taken.
     - low
     - A budget row gives the minimum input delay of 0 ns from the mean register
       arrival. The tags come from the masked word.
     - Sign-off hold at the fast corner, port paths.
   * - R8
     - Text errors: the SRAM pin sees the clock two cells before the registers,
       not one; cfg_clk has seven cells, not eight; the idle toggle list left out
       the SRAM clock buffers, the branches of the gates held open and the
       cfg_clk tree; the count of gating exceptions was wrong.
     - low
     - Corrected in the specification.
     - 

Review of the routed clock-tree sizing
--------------------------------------

The sizing of the routed tree ahead of the ECO (``flow/balance.tcl``) and its
records were reviewed against the release 1.1 build data.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The power pass's 0.24 ns holds only before the nets are routed again and
       the ECO runs, and nothing in the step measures it afterwards (0.243 ns in
       the release run).
     - medium
     - The specification calls it a figure on the routed wires before the
       reroute. The 0.30 ns plan figure is held by the clock report.
     - Clock report on the final layout.
   * - S2
     - Trunk driver 1559 and taps 1529 and 1552 end as buf_2. Their slower
       edges are more open to crosstalk, which no check of the project or of
       sign-off analyses, and some clock nets run on Metal2 (R3).
     - medium
     - None. The weakness is listed in the README and the run record.
     - Slew check of the clock report (delay only).
   * - S3
     - Sizing raised the mean insertion from 1.43 to 1.60 ns and the spread
       between the slow and fast corners from 0.78 to 0.92 ns, and the later
       input registers took 62 more carrier-port hold delay cells.
     - medium
     - Stated in the specification, the integration note and the run record.
     - Sign-off port timing in both modes at three corners.
   * - S4
     - The integration note named reference clock pins and gave a model
       comparison from release 1.0 as if current.
     - medium
     - The pins of the release 1.1 views are named, and the release 1.1
       figures of the views check are given beside the 1.0 tables.
     - Views check of the release run.
   * - S5
     - The step's antenna repair branch has never run, and its log reports the
       nets whose wires it removed before routing them.
     - low
     - None yet. No run had an antenna violation after the reroute.
     - Sign-off antenna check.
   * - S6
     - The reason of the shift mode's hold false path in ``constraints/shift.sdc``
       quotes insertions differing by up to 0.6 ns; they now differ by up to
       0.65 ns.
     - low
     - None yet. The reason, that no D pin captures in shift, does not depend
       on the figure.
     - 

Review of ECO 1
---------------

The plan for two missing ranges per carrier (release 1.2, an ECO on the routed
release 1.1 database) was reviewed with the statement of work, the released
specification and the RTL of the deskew write side, hunting cases at limits,
errors and mode changes, and whether the ECO as planned can pass sign-off. The
cases use a skew of 300 and the default absence limit of 16. Cases named below
are in the ``fades`` and ``absent`` runs of the patched bench
(``eco/eco1/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Carrier 0 is silent for 20 words in every 100. From the third fade on,
       every fade merges the two entries from the first start. At fade 23 the
       span is 2,120 words, which 11 bits hold as 72, so unread missing words
       read old SRAM data.
     - serious
     - Every start is kept within 513 words of its end, merged starts too. No
       unread word is lost, since the read pointer is at most 513 words behind
       the write pointer.
     - ``absent``: 25 periodic fades of 20 in 100 words over more than four
       laps (18 merges), and a 2,200-word fade, bit-exact. Stress bench
       ``make stress``.
   * - E2
     - Fade 1 gives [1000, 1100). After 50 words carrier 0 is silent until
       3150. Held until the carrier is present, the first range outlives a lap,
       its compare wraps, and a third fade merges a span that 11 bits cannot
       hold.
     - serious
     - Only the newest entry waits for the carrier's presence. The older entry
       is released once the read side has passed its end, absent or not.
     - ``absent``: fades of 40, 2,000 and then a third, bit-exact.
   * - E3
     - With entry 0 free and entry 1 in force, a range gate enabled from entry
       0's flag alone never releases entry 1. The plan's cone list also missed
       the gate enables and the read-slot flags in ``u_read``.
     - serious
     - The range gate's enable covers both entries. The ECO finds changed
       endpoints by comparing both syntheses register by register, clock-gate
       enables and ``u_read`` included.
     - ``fades``: after a core reset, one fade of each carrier that leaves only
       entry 1 in force across its release. Sign-off equiv on the ECO netlist.
   * - E4
     - A second entry adds 23 flops to each range gate's leaves of at most 8
       sinks, which would break sign-off's fanout limit of 8.
     - serious
     - New leaf buffers of at most eight sinks under the branch's existing
       driver, listed under ``except`` in the ECO's ``[frozen]`` table. The
       leaves hang on new gate buffers of their own on that driver's net, next
       to the driver and sized to the gate's mean arrival, since leaves on the
       release gate buffers made them and their registers late (0.338 ns of
       skew in the third trial, ``runs/eco1/record.rst``).
     - Sign-off electrical and frozen checks, clock report on the ECO
       database.
   * - E5
     - Fades at [1000, 1020) and [1200, 1220) with a frame start at 1100, then
       a third fade. Merging the older pair erases the frame start and its 64
       pilots, and carrier 0 is out of lock for about 4,000 symbols.
     - medium
     - The pair is chosen by two flags per carrier, set by frame-start words
       delivered since the newest end and between the two entries, so that a
       gap with a frame start is not merged where the other gap has none. The
       flags count a frame start that a full queue dropped, which the review's
       queued pointers would not. The cost of a merge is in the specification's
       known limitations.
     - ``fades``: three fades with the frame start in either gap, estimates,
       correlation and weights read back, bit-exact.
   * - E6
     - 46 new flops in one scan chain make it 500 long against 453.
     - minor
     - The new flops are spread over the eight chains within one flop of each
       other.
     - Scan shift simulation through every chain of the ECO netlist.
   * - E7
     - Goals on cells added and nets rerouted taken from the patch's synthesis
       leave out the new leaves, scan-link hold cells and resized cells.
     - minor
     - The goals of ``signoff/sbc_eco1.toml`` are set from a trial ECO.
     - Sign-off goals check.
   * - E8
     - An entry released in the same cycle as a third trigger still counts as
       in force, so the merge erases the words between the ranges needlessly.
     - minor
     - An entry released in that cycle counts as free. Both outcomes of a
       trigger are formed from registers and the read decision selects one.
     - ``fades``: third detections two cycles before, in and two cycles after
       the cycle of the read that passes an entry's end, bit-exact.

Review of release 1.3
---------------------

The plan for release 1.3 (ECO 1 in the RTL, the block laid out again with spare
cells, a clock rule above the leaves, fill, and bounds on crosstalk and supply
current density) was reviewed with the statement of work, the earlier plan and
the release 1.2 project, hunting faults in ordinary operation, at limits and mode
changes, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - 45 clusters of plain ``dfrbp_1`` and ``lgcp_1`` add 90 flops without
       scan. The floorplan check fails on them, the scan shift check lists
       them as on no chain, and a spare flop used by a later metal-only change
       could never join a chain, nor a plain gate stay open in shift.
     - serious
     - Spares use the scan kinds of the design (``sdfrbp_1``, ``slgcp_1``) with
       every input tied, and are named ``spare_*``. The checks leave out unused
       spares by name and still fail on any other flop off a chain.
     - Floorplan check and scan shift check on the 1.3 layout, and their fault
       runs ``check-floorplan-flop-fault`` and ``check-scan-shift-flop-fault``,
       each with a planted plain flop and a spare flop put into use.
   * - N2
     - Sign-off's density option runs the kit's density deck, which always
       applies TM2.c (TopMetal2 at least 25%). The block leaves TopMetal2 to the
       chip, so it reads 0% and DRC fails with no waiver.
     - serious
     - Sign-off's density option stays off. The own density check runs the
       kit's deck on the filled GDS, holds the block's layers to the kit's
       bounds and reports TopMetal2 as the chip's. The integration notes give
       the density per layer.
     - ``check-density`` on the 1.3 GDS, and ``check-density-fault`` on the
       unfilled GDS.
   * - N3
     - A 0.15 ns slew bound above the leaves forbids the small drivers with
       which the balance pass slowed early branches, and restoring the
       0.229 mW that the power pass saved gives 39.8% partial load against 40%.
     - serious
     - Slew above the leaves at most 0.20 ns, the balance pass's own bound, and
       no tighter figure on the trunk. The power ratios' margins are stated.
     - Clock report (skew, slew at every clock-tree pin, slew above the
       leaves, layers and rule of the nets above the leaves) with
       ``check-clock-ndr-fault``, and the power runs on the 1.3 layout.
   * - N4
     - Release 1.2 is at 57.21%. 45 clusters of about 300 um2 add 0.74 points,
       57.95% against the 58% bound, while two builds of the same netlist have
       differed by 60 hold cells.
     - serious
     - The spare set is sized from the first placement so that the routed
       design stays at most 57.7%.
     - Utilization check on the routed 1.3 layout.
   * - N5
     - Coupling grounded at twice its value on every net also delays the
       capture clock, which credits setup, and grounded at zero it speeds the
       capture clock for hold. ECO 1's third trial moved the west region's
       registers by 0.08 ns through clock-net coupling, against a hold margin
       of 0.044 ns. The fill, in the GDS only, is not in sign-off's extraction.
     - serious
     - The check reads the parasitics twice under on-chip variation, late with
       coupling at twice its value and early with none, so launch and capture
       sides move apart. The fill's capacitance is bounded where the extraction
       does not see it.
     - ``check-crosstalk`` on the 1.3 layout (setup slow, hold fast, both
       modes) and ``check-crosstalk-fault`` with every clock period halved;
       the fill bound ``check-fill-cap`` (part of ``make signoff`` from
       release 1.3's second run) and ``check-fill-cap-fault`` with four times
       the load. On that run the crosstalk bound passes and the fill bound's
       hold misses by 8.5 ps (``signoff/pending``).

Port test of release 1.3
------------------------

Release 1.3 was tested at its ports against the specification, the interface
document and the statement of work. Each defect below lost or corrupted data, or
hung the block, with legal input, and changed the specification with the RTL.
Segments are named by their generator function in ``tests/gen_cases.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Carrier 0 back from a fade, absent on the read side, and carrier 1
       silent for three frames. Framing stays on carrier 1, no symbol starts a
       frame, and 2 of 6 codewords come out right.
     - serious
     - The framing carrier of a symbol is taken from the carriers present in
       it, so carrier 0 frames while carrier 1 is absent.
     - ``absent``: ``framing_fades``.
   * - P2
     - Carrier 0 misses 100 words from pilot k of a frame. The symbol with its
       first missing word still takes carrier 0's framing, and every codeword
       of the frame is one symbol off.
     - serious
     - As P1, from that same symbol on. The lane enables take the framing from
       the missing flags at the read.
     - ``absent``: ``framing_fades`` at k = 0, 1, 10, 40, 63 and the first data
       symbol; the periodic fades of ``leading_bursts``.
   * - P3
     - Skew 511, the lagging carrier misses 40 words and the leading one 700.
       The newest range keeps 512 words while the read pointer stands 513
       behind, and the 513th word is read from the previous lap.
     - serious
     - Every range clip is at 513 words, on both carriers.
     - ``fades``: ``fades_at_full_backlog`` at +511 and at -321 with a limit
       of 200. Stress bench ``make stress``.
   * - P4
     - An offset load whose last stage meets the weight unit's finishing cycle.
       The dropped update and weights are armed again and applied.
     - medium
     - The pending weights, update and arming are cleared while the abort is
       high as well.
     - ``fades``: ``loads_against_weights``, a load swept across the weight
       unit's end.
   * - P5
     - Gaps shorter than the absence limit. Gaps of 9 to 15 words at the
       defaults are neither compensated nor tracked, repeated gaps walk the
       offset to its limit, the offset after a core reset is wrong, and at a
       skew near 511 forced reads leave the lagging carrier unreadable.
     - serious
     - A gap of 2 or more words is compensated at the carrier's next word, and
       a forced read takes a passed write pointer along. One-word gaps were
       left, until S1.
     - ``fades``: ``gaps_and_returns`` (gaps of 7, 8, 12 and 15 words, a core
       reset after them) and ``gaps_at_depth`` (skew 510).
   * - P6
     - A carrier back from a fade at the other cycle of its symbol period lands
       one place off, and the frame after its return is combined from symbols
       one apart.
     - serious
     - A carrier absent on the read side is aligned by its frame-start word.
     - ``fades``: ``gaps_and_returns``, returns at the other cycle at full
       load and at a 5-cycle symbol period.
   * - P7
     - A coarse offset of -300 loaded after a core reset's first reads puts
       carrier 1's read pointer on SRAM words written before the reset.
     - serious
     - A flag per carrier marks the places not written since the reset.
     - ``fades``: ``negative_load_after_reset``.
   * - P8
     - A configuration reset during the transfer that follows a core reset.
       The offset load is lost and ``dec_valid`` stays low for good.
     - serious
     - The core keeps its tracked offset through its own reset and loads it
       from the first configuration that arrives.
     - ``absent``: ``reset_handshakes``, 17 configuration resets across that
       transfer and 6 core resets across the first snapshot after a
       configuration reset.
   * - P9
     - A reset of one domain clears the other domain's copy-gate enable
       asynchronously, so a partial snapshot or configuration can be taken.
     - medium
     - Each copy gate's enable is reset only with the registers it gates.
     - ``absent``: ``reset_handshakes``, a configuration reset in the cycle in
       which the core's copy flag is set. Sign-off's crossing check.

Review of release 1.4
---------------------

The repaired plan (the rules changed for P1 to P9) was reviewed with the statement
of work, the specification and the interface document, working cases with the
numbers of the full-load and slower word timings, skews up to +/-511, absence limits
from 4 to 255 and resets of either domain at any time.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - Skew 40. Carrier 1 catches up 4 symbols, so an update of -4 is due at
       the next frame start, and carrier 0 misses 3 words 40 symbols before it.
       The update is dropped because carrier 0 is to be aligned, its frame start
       lies 4 places off, beyond the alignment's reach of 2, and the frame is
       combined 4 symbols apart.
     - medium
     - The update moves the absent carrier's pointer in that slot, and the
       alignment is sought from the moved pointer.
     - ``absent``: ``update_at_alignment``.
   * - Q2
     - The first configuration after a core reset arrives after a buffer has
       filled (a configuration reset released some 17 us after the core reset).
       The RTL drains the buffers before the first load, which the plan did not
       state and the model did not follow.
     - medium
     - The drain is stated under Offset loads. The model refuses a first
       configuration that arrives after a buffer has filled.
     - ``tests/test_model.py``: a late first configuration must raise. Not
       reached by the bench, since only the core reset can be held.
   * - Q3
     - Both resets low together for 5 ns. Whether the kept offset is dropped
       depends on a core_clk edge in the overlap, which the interface did not
       say.
     - minor
     - The interface bounds the overlap (two core_clk periods drop it, no edge
       keeps it).
     - 
   * - Q4
     - Frame starts at r, r + 128, ... r + 512 at a backlog of 513 are five
       unread starts, against the stated four-entry bound for 128-symbol frames.
     - minor
     - The figure is 129 symbols. Frames have at least 256.
     - 
   * - Q5
     - Found by the fresh-range proof after the review. Carrier 1 drops
       1,000 single words, offsets of -511 and then 0 are loaded, and the first
       forced read moves carrier 1's write pointer 488 places in the cycle in
       which carrier 0's relation sample is due. A fade of carrier 0 then jumps
       588 places at a limit of 100, and 2,053 of 6,776 reads return words of
       the previous lap. A follow of one place after a load of 511 at a skew
       of 0 gives stale reads too.
     - serious
     - Each write side drives the move by which a forced read takes its
       write pointer past the word's own step, and the other side adds it to
       its relation at the same edge, in a sample as well. No flops are
       added. A carrier's own move is not added (see Known limitations).
     - ``make proof-fresh-range``: ``quiet`` and ``cover`` pass, ``trigger``
       still fails on a 13-step trace of own moves under free read pointers,
       and the fault run fails as it must. The fades run's
       loads_against_weights segment fails on the release 1.4 RTL at
       codeword 76 (a 119-place move of carrier 1 compensated as a gap of
       carrier 0) and passes now. No bench case shows a stale word.

Findings at the ports of release 1.5
------------------------------------

Release 1.5 was tested at its ports against the specification and the interface
document at LAGS 16 and 32. The findings below changed the plan and its RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Carriers 505 to 508 symbols apart, one-word gaps of carrier 1 once a
       frame. Each gap takes no place, tracking moves OFFSET by one each time
       to its limit of -511 while the pointers need -512 and more, and the
       codewords are combined two symbols apart. At skew 3, one-word gaps of
       carrier 0 walk OFFSET to 14, which a core reset then loads.
     - serious
     - A returning word takes its place from 1 place ahead, once the
       relation has been sampled since the last gap of either carrier.
     - ``fades``: ``gaps_and_returns`` (one-word gaps of carrier 0 and a core
       reset after them) and ``gaps_at_the_limit`` (skew -508, six one-word
       gaps of carrier 1).
   * - S2
     - Returns at another cycle of the symbol period, at a period of 4 to 6
       cycles and at full load. The alignment moves OFFSET by one at each
       misplaced return, and the moves do not alternate, so OFFSET walks
       away from the skew that restarted pointers need.
     - serious
     - Alignments move an alignment shift of the read pointers, and the
       offset stays the carriers' skew.
     - ``fades``: ``returns_at_random_cycles`` (period 6, OFFSET read after
       each return) and the returns of ``gaps_and_returns``.
   * - S3
     - Both carriers absent on the read side, carrier 1 frames the symbol of
       one read slot, and the next slot reads carrier 0's frame start. The
       pending update is applied there, because the framing register does
       not yet hold the previous symbol's framing, and carrier 1's frame
       start is read twice.
     - medium
     - The update and the alignment take the framing of the symbol in the
       capture stage when there is one.
     - ``fades``: ``gaps_at_the_limit``, OFFSET read after the update.
   * - S4
     - Found by the model with the S1 fix. A carrier that sent in the other's
       cycle comes back a cycle after it. The other carrier, whose relation
       was sampled in the old word order, takes a place one ahead at its
       next word, both carriers are absent on the read side at the frame
       start and tracking moves the offset.
     - serious
     - The flag that allows a one-place return clears while the carrier is
       absent and after a word that shows a gap of either carrier.
     - ``tests/test_model.py``: ``test_return_from_the_same_cycle_is_aligned``.
       ``fades``: the full-load returns of ``gaps_and_returns``.

Findings at the ports of release 1.6
------------------------------------

Release 1.6 was tested at its ports against the specification, the interface
document and the requirements at LAGS 16 and 32.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Both carriers deliver every symbol at a period of 4 to 6 cycles, each
       word at a cycle of its period drawn at random. A word that falls after
       the other carrier's word of its period, where the one before fell
       before it, shows the pointer relation of a one-word gap and takes a
       place ahead, and no word takes a place back. About 1,000 words in ten
       frames move, every frame is out of lock and no codeword pairs matching
       symbols. A restart of both carriers in another word order moves the
       restarted carrier by one, which puts a coarse error of LAGS/2 out of
       the window.
     - serious
     - Each write side times its words. A place one ahead is taken only for
       a word exactly two periods after the carrier's last word, once the
       period has held for as many intervals as it has cycles. A word that
       only moves within its symbol period comes less than two periods late,
       and no drift of the words within their periods lasts that long.
     - ``fades``: ``word_orders`` fails on the release 1.6 RTL (384 of 384 words
       of its two codewords wrong) and passes now. Scratch runs of its parts
       alone fail on release 1.6 as well (the restart 382 words, the random
       cycles 384, the moved word 263), and without any of the three it
       passes on both. ``tests/test_model.py``:
       ``test_word_order_changes_take_no_place`` and
       ``test_one_word_gap_needs_a_held_period``.
   * - T2
     - At full load with the carriers in one cycle, carrier 1 moves its word
       to the cycle after carrier 0's. Carrier 0's next word, one cycle after
       carrier 1's, is placed by the relation as it stood before the sample
       of that word, and takes a place one ahead as well.
     - serious
     - A word in the cycle after a relation sample stays in place, because
       the pending sample is taken from the pointers as they stand.
     - ``fades``: ``word_orders`` (the moved word). With the timing rule of T1
       in place no case isolates this rule: a model without it gives the same
       case files for every run. A word two periods late meets a pending
       sample only when the other carrier missed a word too, and in the
       scenarios worked through, both carriers missing one slot with and
       without a change of order, the flag of S4 is then clear.
   * - T3
     - The layout of release 1.6 misses the utilization target (58.03%), the
       crosstalk bound (-0.527 ns) and the fill bound (-0.208 ns), and the
       fresh-range proof fails.
     - serious
     - Partly closed. The core is sized from the frozen design at 56% within
       the die limit, each spare cluster row has a tie cell of its own, and the
       interval counts take the free clock. Release 1.8 meets utilization
       (57.08%) and sign-off's parasitics check. It misses the partial-load
       ratio (40.3%), the crosstalk bound (-0.194 ns) and the fill bound's hold
       (-0.0016 ns), and the fresh-range proof still fails. Release 1.9 goes on
       under U2.
     - ``make signoff`` parts on the release 1.8 build
       (``runs/release-1.8/record.rst``); release 1.7's in
       ``runs/release-1.7/record.rst``.


Findings at the ports of release 1.8
------------------------------------

Release 1.8 was tested at its ports against the specification, the interface
document and the requirements at LAGS 16 and 32.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - Both carriers deliver every symbol at a period of 4 to 6 cycles. One
       carrier's word comes a cycle earlier each symbol and wraps, so its
       intervals run P - 1, P - 1, 2(P - 1). The interval of twice the period
       left the period and its repeats alone, so the period counted as held
       after two wraps and every later wrap took a place ahead: 495 to 735
       moves in ten frames, every frame out of lock. Words at random cycles of
       a period of 4 hold a period of 3 in the same way, and tracking then
       moves OFFSET 3 to 4 off the skew.
     - serious
     - An interval of twice the period leaves the period and its repeats
       alone only when its word takes a place ahead. Any other interval is a
       new period with no repeats.
     - ``fades``: ``drifting_words`` fails on the release 1.8 RTL (every word
       of its eight codewords, loss of lock) and passes now.
       ``tests/test_model.py``: ``test_drifting_word_takes_no_place``.
   * - U2
     - The layout of release 1.8 misses the partial-load ratio (40.3%), the
       crosstalk bound (-0.194 ns), the fill bound's hold (-0.0016 ns) and the
       fresh-range proof.
     - serious
     - Partly closed. The word timing reads its interval off a shared time
       base, and the relation gates open for a forced-read move only where a
       full buffer can force the read. The ECO's last two rounds give the nets of paths near
       the coupling bound double spacing, the last round puts delay cells on
       every data input port's paths near the hold margin, and a stage after
       the ECO routes every net that the extraction splits again. Release 1.9
       meets the partial-load ratio (39.5%) and the crosstalk bound (+0.027
       ns), and release 1.8's fill miss on ``dec_ready`` passes. The fill
       bound misses on two other paths (setup -0.0016 ns, hold -0.0083 ns).
       The fresh-range bound does not hold: the read side can drag a silent
       carrier's write pointer past it (specification, Known limitations).
     - The parts of ``make signoff`` on the release 1.9 build
       (``runs/release-1.9/record.rst``). ``make fresh-range-drift`` shows a
       fade range of 1,014 words.
   * - U3
     - After power-up, ``COARSE_OFFSET`` is written 1 off the skew before both
       carriers start in one cycle. Carrier 1's first reads fall on places not
       written since the reset, it is aligned at carrier 0's first frame start,
       and the move goes into the alignment shift, so OFFSET keeps the load's
       error for good.
     - medium
     - An alignment of a carrier whose words the write side has not placed by
       timing alone since the core reset moves the offset, within -511 to
       +511, and leaves the shift.
     - ``absent``: ``loads_off_the_skew`` (loads of -182, -183 and -180 against
       a skew of -181, and a core reset after the first) fails on the release
       1.8 RTL on every OFFSET read and passes now.
       ``tests/test_model.py``: ``test_alignment_after_a_load_moves_the_offset``.
