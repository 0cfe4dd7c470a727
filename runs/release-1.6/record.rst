Release 1.6 run
===============

Release 1.6 repairs the gap, return and update defects that a test of release
1.5 at its ports found (``doc/design_review.rst``, S1 to S4), restructures the
deskew decisions that release 1.5 missed setup on, narrows two clock gates for
the partial-load power ratio, and lays the block out again from synthesis.

Changes
-------

RTL, each step with its bench result on all twelve runs:

- One-place returns (S1). A returning word takes its place from 1 to 511
  ahead. At first every locked run with the carriers a cycle apart delivered
  its codewords a read slot late, since the first word met a relation of 0;
  the one-place case now counts only on a relation sampled since the core
  reset and since the last gap of either carrier (S4), and the locked runs
  pass.
- Alignment shift (S2). The frame-start alignment moves a shift of the read
  pointers, ``r1 = r0 + offset + shift``, and leaves the offset at the
  carriers' skew.
- Framing of the previous symbol (S3). The pending update and the alignment
  take ``framing_now`` while the previous symbol is in the capture stage.
- Timing. The read decision forms each forced-read term for a full buffer and
  for one at its edge, and the port valids gate the edge terms last. Each
  write side drives the move for an own word and for none, and the other side
  forms both relation sums from registers and selects with the valids and
  ``read_go``. Both were proved equivalent to the RTL before them with yosys
  ``equiv_make``/``equiv_simple``/``equiv_induct`` (1,309 and 1,754 cells),
  and each proof failed on a planted edit.
- Power. The relation clock opens in a read slot only where the other side's
  read pointer has reached its write pointer (release 1.5 opened it in every
  read slot); the fresh-range task ``gate`` proves that the register keeps its
  value whenever the clock is off, and fails with the flag tied low. The
  second and third stages of the kept offset in ``config_sync`` and the kept
  offset itself are clocked only while they change or no load has been
  followed since a core reset; the first stage stays on the ungated clock.

Flow: every SRAM data input with under 0.08 ns of hold slack and at least 1 ns
of setup slack gets a delay cell in the last ECO round, for the fill load's
hold miss of release 1.5.

A further restructure, which added the read pointer last to relation sums
formed from registers, was proved equivalent but left out: synthesis grew by
9,300 um2 (2.1%), against 3,750 um2 for all the changes above.

Power groups of release 1.5
---------------------------

``tests/power/power.py --groups`` on the release 1.5 and release 1.4 databases
(the report needed two fixes: antenna diodes on clock nets and the spare flops
are now grouped rather than refused):

.. list-table::
   :header-rows: 1

   * - group (mW, full / partial)
     - release 1.4
     - release 1.5
   * - ``u_write0``
     - 1.358 / 0.553
     - 1.740 / 0.724
   * - ``u_write1``
     - 1.379 / 0.528
     - 1.590 / 0.768
   * - ``u_read``
     - 1.241 / 0.539
     - 1.509 / 0.660
   * - ``u_config_sync``
     - 0.287 / 0.287
     - 0.288 / 0.286
   * - clock tree
     - 4.824 / 2.502
     - 4.104 / 2.212
   * - standard cells
     - 16.464 / 6.543 (39.7%)
     - 16.834 / 6.826 (40.5%)

The write and read sides carry the rise. Release 1.5's relation gates opened
at 71% of partial-load edges and loaded at 43%, with 0.04 mW a side spent on
edges that load nothing. ``u_config_sync`` spends 0.29 mW at every load, idle
included, on the kept offset's 40 ungated flops.

Trials
------

A trial in a clone of its own (``/var/cache/riffle-sbc/rel16``) ran the mended
RTL without the relation restructure to global routing: the relation
registers of both write sides were the worst endpoints (-0.126 ns at
``u_write1.relation[10]``), behind ``rx1_valid`` and the other side's fade
trigger. With the restructure and the narrowed relation gate, global routing
ended at -0.193 ns on ``u_read.read_missing0`` and the lane sums. Release 1.5
had -0.240 ns there. Both trials were stopped at global routing.

The run
-------

One fresh clone (``/var/cache/riffle-sbc/rel17``) with an empty build folder
started ``make signoff`` at ``ec58efd``. Its ECO stage stopped twice in the
bound round: OpenSTA aborted in ``getProperty`` on paths that an
``insert_buffer`` (``26cbef2``), and then a second path search (``1f290de``),
had left stale. The clone was moved to each fix, which changed only
``flow/eco.tcl``, so the stages before the ECO kept their stamps and the build
is that of a clean ``1f290de``. ``make all`` ended at 00:18 UTC. The sign-off
run, the own checks with their fault runs and the fresh-range proof then ran
side by side in the same clone, since a sequential ``make signoff`` would not
have ended within the session.

::

    place_detail  shared ties: sg13g2_tiehi 1480 ties, 1258 removed
    cts           Design area 1027809 um^2 57% utilization; slow setup wns +0.047
    grt           slow setup wns -0.291 tns -3.352, fast hold wns 0.051, utilization 57.39%
    eco repair    before: slow setup wns -0.888 (coupling bound), 382 endpoints
    balance       after: skew 0.219 min 1.465 max 1.683 mean 1.591
    eco hold      before: slow setup wns -1.213 (coupling bound), 198 endpoints
    eco bound     before: slow setup wns -0.573 (coupling bound), 68 endpoints;
                  setup repair ended at -0.420 on g_lane[8].u_lane.sum[10];
                  31 bound buffers, 14 delay cells at SRAM data inputs
    final         func slow setup wns +0.119 tns 0, func fast hold wns +0.071

The first ``signoff run --record`` on this build gave SIGNOFF FAIL on two
items::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_config_sync.held[23]_reg (cfg_clk) to configuration[23]_reg (core_clk).
    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row sbc:slack:setup/func/slow_1p08V_125C: remove the row

The ECO's slew repair had put a buffer on two held bits where they run along a
scan chain's end (bit 21 also has an inverter from synthesis), and the generic
entry did not take them; they are listed by name as qualified, and the check
verified them. The stale setup row went. The record run on the configuration
of ``81fcfa4``, same build, with its own output folder, gave SIGNOFF PASS::

    PASS  slack        39 of 39 items passed
    PASS  crossings    7 of 7 items passed
    PASS  drc          3 of 3 items passed, 1516 s
    SIGNOFF PASS sbc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run signoff/sbc.toml --release`` on the same build, from a clone of
``81fcfa4`` beside the lock, failed only on the record, since
``runs/signoff.csv`` still held release 1.5's figures. Run again from a clone of
``fbee0f1``, which commits this run's record, it gave SIGNOFF PASS: 30 passed,
lock and record included (``release_verdicts.txt``). The own checks and the
fresh-range proof keep the release from being signed off.

The own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, four-state reset
     - pass (chains 468 x 7, 467 x 1)
   * - utilization
     - fail: 58.03% (36,581 cells, 567,708 um2), against 56 +/- 2
   * - power
     - pass: partial load 38.7% of 16.371 mW, idle 10.8%
   * - clock report
     - pass: skew 0.221 / 0.135 / 0.087 ns, worst clock-path slew 0.179 ns
   * - views, LEF compare, current density, density, scan enables
     - pass
   * - correlation
     - pass, within 0.1 ps in every mode and corner (run again once sign-off's
       report existed; the first attempt ran before it and failed on the
       missing file)
   * - crosstalk bound
     - fail: func setup -0.527 ns at 70 endpoints, hold +0.029 ns
   * - fill load bound
     - fail: func setup -0.208 ns, hold +0.021 ns

The fresh-range proof fails its ``trigger`` task on a 13-step trace of a
carrier's own forced-read moves under free read pointers; ``quiet``, ``gate``
and ``cover`` pass, and both fault runs fail as they must.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup, func slow (ns)
     - -0.031
     - +0.119
   * - hold, func fast (ns)
     - +0.037
     - +0.071
   * - synthesized area (um2)
     - 430,290
     - 434,041
   * - placed cells
     - 36,274
     - 36,581
   * - utilization
     - 57.99%
     - 58.03%
   * - power full / partial / idle
     - 16.834 mW / 40.5% / 11.6%
     - 16.371 mW / 38.7% / 10.8%
   * - ``core_clk`` skew, slow (ns)
     - 0.219
     - 0.221
   * - coupling bound setup (ns)
     - -0.331
     - -0.527
   * - fill bound setup / hold (ns)
     - -0.334 / -0.018
     - -0.208 / +0.021
   * - static IR drop
     - 0.079%
     - 0.053%

What failed and why
-------------------

Utilization is 0.03 points over its bound. The repairs and the restructures
added 3,750 um2 of synthesized area, global routing ended at 57.39% (release
1.5: 57.32%), and the ECO rounds added 0.64 points, as before. The CI floorplan
check's plan (57.90%) saw it coming and is listed as open.

The coupling bound's worst paths are the lane sums of ``g_lane[8]``, from
``u_read.capture_bypass1`` through the word select, the forced weights and the
folded multiplier (-0.527 ns), which the ECO's bound round upsized to -0.420 ns
before the last routing moved their wires. Behind them come the relation
registers and the frame-start head registers, whose paths start at
``start_pointer1`` and pass the alignment decision into the read pointer, and
from there the forced-read sums (relation) or the head compare (head
registers). The fill bound's worst path is the same head-register path. Plain
setup on these paths is +0.119 ns.

Not checked: glitch noise; the timing models against release 1.2's.
