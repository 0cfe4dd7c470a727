Release 1.7 run
===============

Release 1.7 mends the two defects of release 1.6's one-place return that a test
at the ports found (``doc/design_review.rst``, T1 and T2) and lays the block out
again from synthesis with a smaller spare set, for the utilization target.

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

Flow: ``flow/spares.tcl`` puts a cluster every 320 um, 15 clusters (was 21).

Global placement's timing-driven iterations keep the buffers of their virtual
repair, sized at 63% overflow: about 5,000 buffers. With
``-keep_resize_below_overflow 0`` (``7f7832d``) a trial on the mended synthesis
placed the design 10,600 um2 smaller and came out of the clock tree's repair
6,400 um2 smaller at +0.003 ns, against +0.057 ns, but it failed later (see
Trials) and was reverted (``886d253``). A placement that kept only the second
iteration's buffers (overflow below 0.3) was 13,400 um2 larger than with all
kept.

Trials
------

Both trials ran in clones of their own and were stopped; the runs table has
their rows.

- ``7f7832d`` (``/var/cache/riffle-sbc/rel19``), placement without the virtual
  repair's buffers. Global routing ended at -0.364 ns (TNS -15.7 ns) after 605
  repair buffers, at 57.33%. The routed design reached the ECO at -4.164 ns on
  the coupling bound with 180 slew and 75 capacitance violations (release
  1.6: -0.888 ns, 99 and 47): the worst path ran through a ``nand2_1`` driving
  0.41 pF. After the repair round the bound stood at -1.852 ns at 352 endpoints
  and the utilization at 58.01% (release 1.6: 57.72%), so the run was stopped
  and the change reverted (``886d253``).
- The same with ``-keep_resize_below_overflow 0.3``, to placement only: 55.87%
  placed, 13,400 um2 more than with every buffer kept.

The run
-------

One fresh clone (``/var/cache/riffle-sbc/rel18``) with an empty build folder
started ``make all`` at ``1f425a3``. It was stopped during global routing while
the first trial ran, and ``make all`` carried on from the clock tree's
database once the trial had failed. The clone was then moved to ``26a49bb``,
whose flow, RTL and constraints are the same, and no stage ran again. ``make
all`` ended at 06:13 UTC. The sign-off run, the own checks with their fault runs
and ``--release`` then ran in the same build, partly side by side. The
fresh-range proof, the stress bench and CI's function step ran in the working
checkout on the same RTL.

::

    place_detail  shared ties: sg13g2_tiehi 1480 ties, 1254 removed
    cts           Design area 1030055 um^2 57% utilization; slow setup wns +0.057
    grt           slow setup wns -0.119 tns -0.662, fast hold wns 0.042, utilization 57.52%
    eco repair    before: slow setup wns -4.958 (coupling bound), 455 endpoints
                  (u_correlator.g_lag[0].u_lag.magnitude[5], a nand2_1 and an xnor2_1
                  driving 0.41 and 0.30 pF); 79 buffers at SRAM pins, 38 for routed
                  slew, 10 after weak drivers; utilization 57.86%
    balance       skew 0.348 to 0.220 ns on the routed wires, 539 nets rerouted
    eco hold      before: slow setup wns -1.334 (coupling bound), 927 endpoints;
                  245 buffers after weak drivers; utilization 58.30%
    eco bound     before: slow setup wns -0.462 (coupling bound), 71 endpoints;
                  setup repair ended at -0.331 on start_pointer1[8];
                  35 bound buffers, 16 delay cells on carrier data, 27 at SRAM data inputs
    final         func slow setup wns +0.189 tns 0, func fast hold wns +0.047

The first ``signoff run --record`` failed the crossings check, since the by-name
entry for two held bits that release 1.6's ECO had buffered matched no crossing
in this layout, and was stopped. The entry went (``26a49bb``), and the second
run gave::

    FAIL  parasitics   0 of 3 items passed, 114 s
            fail slow_1p08V_125C: 1 of 36845 loaded nets have no or partial parasitics (unrouted or open?): spare_03_low
    PASS  slack        39 of 39 items passed, 121 s
    PASS  lvs          11 of 11 items passed, 609 s
    PASS  drc          3 of 3 items passed, 1392 s
    SIGNOFF FAIL sbc (not signed off): 27 passed; failed: parasitics; not applicable: lock, frozen, rebuilt, levels, faults, record

The tie net of spare cluster 3 (``spare_03_low``, 43 pins) extracts as two
pieces: nine inputs of ``spare_03_flop0``, ``spare_03_flop1``, ``spare_03_nor0``
and ``spare_03_nand0`` have no resistor path to the tie. The flow's own
extractions show the same split from detailed routing on (``5_3_route``), which
reported no violation. LVS passes. A reroute of the net in the final stage (its
wire destroyed, incremental global route, detailed route) broke 117 ruled clock
nets in the same way, with and without the constraints and layer settings read
first, so it was dropped, and the item stands open. The figures of
``runs/signoff.csv`` were written with ``--record --only`` on the checks that
give them, in a folder of their own, after the clone had been reset to
``26a49bb``.

The own checks on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, four-state reset
     - pass
   * - utilization
     - fail: 58.41% (36,981 cells, 574,700 um2), against 56 +/- 2
   * - power
     - fail: partial load 40.3% of 16.813 mW, idle 11.5%
   * - clock report
     - pass: skew 0.234 / 0.158 / 0.108 ns, worst clock-path slew 0.171 ns
   * - views, LEF compare, current density, density, scan enables
     - pass
   * - correlation
     - pass, within 0.1 ps in every mode and corner
   * - crosstalk bound
     - fail: func setup -0.398 ns at 63 endpoints, hold +0.031 ns
   * - fill load bound
     - fail: func setup -0.060 ns, hold +0.023 ns

Power by group at partial load, ``tests/power/power.py --groups`` on this build
and on release 1.6's (mW):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.6
     - release 1.7
   * - ``u_write0`` / ``u_write1``
     - 0.602 / 0.677
     - 0.660 / 0.748
   * - clock tree
     - 2.160
     - 2.458
   * - standard cells
     - 6.338 (38.7%)
     - 6.778 (40.3%)

The two gates of the word-timing counters open at 86% of partial-load edges
and draw 0.16 mW of the clock tree's rise. The counters count at every edge
while their carrier delivers, at partial load as at full load, so they add to
both loads alike and raise the ratio.

The fresh-range proof on the release 1.7 RTL fails its ``trigger`` task on the
same 13-step trace as before; ``quiet``, ``gate`` and ``cover`` pass, and both
fault runs fail as they must. ``make stress`` passes 20 of 20 seeds and ``make
stress-fault`` fails all 20 with the reverse patch regenerated. ``make
ci-function`` in the working checkout passed lock, design, bench, coverage and
mutants, with six control mutants surviving; the record run's mutants check
(96.7%) lists the same six and ``u_write1.related`` stuck at 0 in the relation
gate's enable, the seven that survived on release 1.6.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - setup, func slow (ns)
     - +0.119
     - +0.189
   * - hold, func fast (ns)
     - +0.071
     - +0.047
   * - synthesized area (um2)
     - 434,041
     - 438,271
   * - placed cells
     - 36,581
     - 36,981
   * - utilization
     - 58.03%
     - 58.41%
   * - power full / partial / idle
     - 16.371 mW / 38.7% / 10.8%
     - 16.813 mW / 40.3% / 11.5%
   * - ``core_clk`` skew, slow (ns)
     - 0.221
     - 0.234
   * - coupling bound setup (ns)
     - -0.527
     - -0.398
   * - fill bound setup / hold (ns)
     - -0.208 / +0.021
     - -0.060 / +0.023
   * - static IR drop
     - 0.053%
     - 0.082%

What failed and why
-------------------

Utilization is 0.41 points over its bound. The word timing added 4,230 um2 of
synthesized area, a third of it the 32 flops, against 2,016 um2 that the
smaller spare set gave back. Global routing ended 0.13 points above release
1.6, and the ECO added 0.89 points against 0.64, most of it in the hold round:
the balance step's reroute left 927 endpoints failing the coupling bound
(release 1.6: 198), and the round put 245 buffers after weak drivers (89).

The partial-load ratio went over with the counters, as above, on top of a
clock tree that draws 0.14 mW more for other reasons, not traced.

The parasitics failure is the open tie net above. The coupling and fill
bounds' worst paths now run from ``u_read.capture_bypass0`` through the framing
of the captured symbol and the read decision into the relation registers.

Not checked: glitch noise; the timing models against release 1.2's.

Release verdict and CI
----------------------

``signoff run signoff/sbc.toml --release`` on the same build, from a clone of
``edb343b`` beside the lock and with an output folder of its own, gave SIGNOFF
FAIL: 29 passed, lock and record included, and the three parasitics items are
marked open by ``signoff/pending`` (``release_verdicts.txt``). ``.ci/run`` in a
fresh clone of ``5c397eb`` with an empty HOME passed 5 of 5 steps in 581 s, the
floorplan check printing its planned utilization (58.06%) as open.
