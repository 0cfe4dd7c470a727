Release 1.3 run
===============

Release 1.3 is the block laid out again from synthesis with ECO 1 in the RTL,
40 spare clusters, a non-default rule on the clock nets above the leaves, fill in
the GDS, and setup and hold repaired on the coupling bound. Its function is
release 1.2's: every run's cases are release 1.2's, and the bench passes. This is
its second run. The first (``../release-1.3-first/record.rst``) failed the skew,
the Metal2 pin-access bound and the crosstalk bound; this run passes those three,
and fails one own check, the fill capacitance bound's hold, which the first run
did not include.

The run was one ``make signoff`` in a fresh clone (``/work/rel16``) beside the
lock, with an empty build folder, started at commit ``2110a0c``. While detailed
routing ran, the clone's ``make`` processes were stopped (the router went on),
so that the ECO stage could not take its stamp, and the clone was moved forward
to ``79b552c``, whose only change against ``2110a0c`` is
``flow/eco.tcl`` (the Metal2 blockages of the last ECO round, from the trial
below); then ``make`` went on. The stage stamps hash file contents, and no
earlier stage reads ``flow/eco.tcl``, so the build is that of a clean checkout
of ``79b552c``. The run started at 23:05 UTC and ended at 01:32 (2 h 26 min).
Detailed routing ended at 23:23, and the ECO stage took its stamp at 00:03, so
the flow stood 40 min of that. The run ended with exit status 2, since the
own-check target failed on the fill capacitance bound.

Verdicts
--------

``signoff run signoff/sbc.toml --record`` (IHP's extra rules in the DRC):

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 56 s
    PASS  routing      6 of 6 items passed, 222 s
    PASS  lvs          11 of 11 items passed, 344 s
    PASS  drc          3 of 3 items passed, 867 s
    SIGNOFF PASS sbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The full list is in ``signoff_verdicts.txt``. ``signoff run signoff/sbc.toml
--release --out build/signoff-release`` on the same build, from the clone beside
the lock, gave SIGNOFF PASS with 30 checks, the lock and the recorded figures
included; it leaves IHP's extra rules out, as sign-off does for a release of
over 10,000 cells (``release_verdicts.txt``). Of the own checks one fails, and
its item is in ``signoff/pending``:

::

    fail: func fast_1p32V_m40C hold slack -0.0085 ns with the fill load
    fail: shift fast_1p32V_m40C hold slack -0.0085 ns with the fill load
    fill_cap: FAIL

Release 1.3 is therefore not signed off, and release 1.2 stays the signed-off
release. Every other own check passes, and every fault run fails on its bad
input (``own_checks.txt``).

Changes against the first run
-----------------------------

The first run (``../release-1.3-first/record.rst``, build of ``efa2162``) gave
SIGNOFF PASS but failed three own checks: ``core_clk`` skew 0.330 ns, a 24.78 um
Metal2 piece on a clock net above the leaves, and the crosstalk bound's setup at
-0.487 ns. The layout up to detailed routing is unchanged; the flow changed after
it, in ``flow/balance.tcl`` and ``flow/eco.tcl``:

- **Order of the ECO rounds.** The balance step ran ahead of both ECO rounds in
  the first run. The clock report run on each stage's database (flow extraction,
  slow corner) showed where the skew went: 0.287 ns after routing, 0.254 ns after
  the balance step and its own routing, 0.307 ns after the first ECO round and
  0.330 ns after the second. The registers that moved were the reset and
  crossing synchronisers (``u_core_reset``, ``u_cfg_reset_core``,
  ``u_config_sync``), 0.053 to 0.065 ns later after the first round. They hang on
  the ungated branch that the tree stage had sized down to buf_1 drivers
  (``clk_core_clk_drive_1557``, leaves ``clk_core_clk_leaf_1551`` to ``1555``),
  whose arrival follows every new route of their nets; each round routes all nets
  under the clock rule again, since the router breaks such nets when it moves them
  aside (DRT-0206). The balance step now runs after the first ECO round, which
  makes the largest changes, so only the later rounds' routing moves the tree.
- **Balance step.** A new first pass makes the small buffers below the gates
  above the latest registers one size larger while the skew falls: here
  ``clk_core_clk_buffer_1556`` from buf_4 to buf_8 (0.319 to 0.280 ns). The
  balance pass lifts the registers more than 0.20 ns early (was 0.22), and the
  power pass keeps the skew within 0.22 ns (was 0.24). Cells are legalised after
  the sizing, and the nets of moved cells are routed again with the rest.
- **Third ECO round and buffers on the bound.** Each round now reads the failing
  paths of the coupling bound and puts a buf_8 after every driver on them whose
  slew is over 0.30 ns at the slow corner. A third round repeats the second on
  the second's routing.
- **Metal2 pieces.** The third round blocks, for its routing, the track of each
  Metal2 piece over 18 um of a net under the clock rule, from 2.5 um inside its
  ends.

Trials
------

All trials ran from the first run's routed database (``5_3_route``), which the
second run reproduced: its first ECO round's log and extraction are equal to the
trial's, the SPEF header's date aside. Figures are the own checks on the flow's
extraction, which agrees with sign-off's to 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - database
     - skew (ns)
     - setup, plain (ns)
     - bound setup (ns)
     - bound hold (ns)
   * - first run, after the first ECO round
     - 0.307
     - -0.655
     - -2.141
     - -0.040
   * - first ECO round, before balancing (``2110a0c``)
     -
     - -0.523
     - -1.693 (192 endpoints)
     - -0.065
   * - balance step
     - 0.205 on its input wires
     -
     -
     -
   * - second round (63 buffers on the bound)
     - 0.220
     - +0.278
     - -0.086 (13 endpoints)
     - pass
   * - third round (17 buffers; 6 threads)
     - 0.223
     - +0.423
     - pass
     - pass

The third round's trial at 6 threads kept the 24.78 um Metal2 piece of
``clk_core_clk_buffer_net_461``. Tries to remove it:

- Blocking every piece over 15 um, widened by up to 1 um to either side where no
  other net's Metal2 lay: the router stayed at 8 violations from its 8th
  iteration on, and the run was stopped.
- Blocking every piece over 15 um on its own track only: the 24.78 um piece was
  gone, but ``clk_core_clk_buffer_net_1358`` went from a 15.52 um piece to a
  21.42 um one on the next track.
- Blocking the new pieces and routing their nets again in the same session: the
  router does not read blockages made after it loaded the design, and the
  pieces came back unchanged. In sessions of their own the second pass broke
  ``clk_cfg_clk_region_net_1750`` (DRT-0206).
- Blocking only the pieces over 18 um, once, ahead of the round's routing, at 8
  threads (``79b552c``): the clock report passed, with skew 0.223 ns, and the
  crosstalk bound passed. This is the flow of the second run.

The fill capacitance bound (``make check-fill-cap``) was run on the first run's
build after it: setup -0.285 ns on ``u_read.capture_bypass0`` to
``g_lane[2].u_lane.sum[12]``, hold -0.013 ns at ``rx0_data[0]``, with fill beside
the wires alone +0.207 and +0.037 ns. The check is part of ``make signoff`` from
``2110a0c`` on.

Against release 1.2 and the first run
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2 (``e2092db``)
     - 1.3 first run (``efa2162``)
     - release 1.3 (``79b552c``)
   * - placed cells (sign-off)
     - 36,079
     - 35,243
     - 35,366
   * - logic / spare / hold / clock / antenna cells
     - 32,667 / 0 / 1,503 / 1,840 / 69
     - 30,856 / 840 / 1,494 / 1,884 / 169
     - 30,941 / 840 / 1,515 / 1,884 / 186
   * - utilization
     - 57.21%
     - 57.13%
     - 57.33% (spares 0.74 points)
   * - setup, func, slow / typ / fast (ns)
     - +0.176 / +1.831 / +2.721
     - +0.264 / +1.809 / +2.708
     - +0.423 / +1.897 / +2.749
   * - hold, func, slow / typ / fast (ns)
     - +0.203 / +0.113 / +0.044
     - +0.155 / +0.085 / +0.042
     - +0.157 / +0.084 / +0.038
   * - setup, shift, slow / typ / fast (ns)
     - +17.35 / +18.26 / +18.76
     - +17.37 / +18.27 / +18.77
     - +17.37 / +18.27 / +18.77
   * - hold, shift, slow / typ / fast (ns)
     - +0.279 / +0.156 / +0.085
     - +0.155 / +0.085 / +0.042
     - +0.157 / +0.084 / +0.038
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
   * - coupling bound, func setup slow / hold fast (ns)
     - -1.334 / -0.090
     - -0.487 / +0.029
     - +0.047 / +0.027
   * - coupling bound, shift setup slow / hold fast (ns)
     - +17.26 / -0.047
     - +16.29 / +0.035
     - +16.44 / +0.031
   * - fill load bound, func setup slow / hold fast (ns)
     - -0.010 / positive (no fill in its GDS)
     - -0.285 / -0.013 (run after)
     - +0.077 / -0.0085
   * - ``core_clk`` skew, slow / typ / fast (ns)
     - 0.244 / 0.180 / 0.140
     - 0.330 / 0.210 / 0.159
     - 0.223 / 0.161 / 0.121
   * - ``core_clk`` mean insertion, slow / typ / fast (ns)
     - 1.598 / 1.014 / 0.678
     - 1.644 / 1.036 / 0.683
     - 1.546 / 0.977 / 0.650
   * - worst clock-path slew, slow / typ / fast (ns)
     - 0.181 / 0.135 / 0.111
     - 0.193 / 0.140 / 0.109
     - 0.185 / 0.114 / 0.091
   * - worst slew above the leaves, slow (ns)
     - not judged
     - 0.193
     - 0.185 (``u_correlator.g_group[2].u_lag_gate.u_cell/CLK``)
   * - longest Metal2 piece of a net above the leaves (um)
     - not judged
     - 24.78
     - 15.12
   * - standard-cell power, full / partial / idle (mW)
     - 16.017 / 6.235 / 1.648
     - 15.662 / 5.938 / 1.431
     - 15.858 / 6.055 / 1.488
   * - partial-load and idle ratios
     - 38.9% / 10.3%
     - 37.9% / 9.1%
     - 38.2% / 9.4%
   * - wire length (um), vias
     - 1,732,314, 231,047
     - 1,709,294, 223,142
     - 1,712,949, 223,747
   * - static IR drop
     - 0.055%
     - 0.070% (0.834 mV)
     - 0.070% (0.839 mV)
   * - current density, worst against its limit
     - not judged
     - 0.149 (Metal1)
     - 0.151 (Metal1)
   * - DRC markers
     - 0 (main rules)
     - 0 (main and extra rules)
     - 0 (main and extra rules)
   * - scan chains
     - 460 x 4, 459 x 4
     - 460 x 4, 459 x 4
     - 460 x 4, 459 x 4

The release 1.2 fill figures are those that the first run's record gives for
release 1.2's layout; release 1.2 itself shipped without fill.
The SRAM clock pins lead the register mean by 0.341 to 0.453 ns at the slow
corner (0.3 to 0.5 ns judged).

Density after fill, kit's deck on the filled GDS (``make check-density``):
Activ 36.92%, GatPoly 23.04%, Metal1 39.45%, Metal2 38.84%, Metal3 38.85%,
Metal4 44.30%, Metal5 46.12%, TopMetal1 38.46%, TopMetal2 0% (the chip's); no
800 um window outside its bound.

Flow against sign-off
---------------------

The flow's final stage times each mode at each corner in a session of its own
(``make check-correlation``):

::

    mode   corner            check    flow ns  sign-off ns  diff ps
    func   slow_1p08V_125C   setup     0.4225       0.4225     -0.0
    func   slow_1p08V_125C   hold      0.1572       0.1572     -0.0
    func   typ_1p20V_25C     setup     1.8973       1.8973     +0.0
    func   typ_1p20V_25C     hold      0.0844       0.0844     -0.0
    func   fast_1p32V_m40C   setup     2.7490       2.7490     -0.0
    func   fast_1p32V_m40C   hold      0.0379       0.0379     +0.0
    shift  slow_1p08V_125C   setup    17.3678      17.3678     +0.0
    shift  slow_1p08V_125C   hold      0.1572       0.1572     -0.0
    shift  typ_1p20V_25C     setup    18.2735      18.2735     -0.0
    shift  typ_1p20V_25C     hold      0.0844       0.0844     -0.0
    shift  fast_1p32V_m40C   setup    18.7659      18.7659     +0.0
    shift  fast_1p32V_m40C   hold      0.0379       0.0379     +0.0
    correlation: PASS


The miss and its cause
----------------------

**Fill load bound, hold -0.0085 ns at the fast corner.** Sign-off's extraction
reads the database, and the fill is in the GDS only, so ``make
check-fill-cap`` bounds its load: every wire piece with fill of its layer
beside it, or fill of the next layer over or under it, gets the extraction
rules' capacitance of a grounded neighbour or plane, on late paths only. The
bound added 55,514 fF over 34,774 nets, 8,932 fF of it from fill beside the
wires. Setup holds (+0.077 ns on ``u_read.capture_bypass0`` to
``g_lane[2].u_lane.sum[12]``). Hold fails on the input port path ``rx0_data[0]``
to ``input_word0[0]_reg/D`` in both modes: its plain slack is +0.038 ns, and the
load on the capture clock's nets delays the capture by 0.046 ns. The ECO rounds
repair hold to a 0.03 ns margin on the coupling bound, and the input port nets
carry no delay cells, so the port paths stand closest to that margin. With fill
beside the wires alone the slack is +0.034 ns. The bound takes floating fill as
grounded planes, so it is an upper bound, not an estimate.

After the run, a trial on a copy of this build's second-round database ran the
third round with a hold margin of 0.06 ns in place of 0.03, then the final
stage, the GDS and its fill, and the bound on the flow's extraction. Hold on
``rx0_data[0]`` rose only from +0.038 to +0.040 ns, since the repair puts no
delay cell on an input port net, and the delay cells it added elsewhere took
setup from +0.423 to +0.207 ns, so the bound failed setup as well (-0.089 ns on
``rx0_valid`` to ``input_word0[2]``) and hold stayed at -0.0076 ns. A margin
alone does not close it. A delay cell placed by hand behind the port's input
buffer on the failing port paths, or fill kept off the layers over and under
the clock nets, is the next step; neither was tried.

Checks that passed
------------------

- Clock report: skew 0.223 ns, every clock-tree pin within 0.23 ns at each corner
  and mode, 0.185 ns above the leaves, the 561 nets above the leaves under the
  rule on Metal3 to Metal5 (41,865 / 26,783 / 1,796 um) with 3,448 um of Metal2
  pin access and no piece over 20 um (longest 15.12 um).
- Crosstalk bound: func setup +0.047 ns (``u_read.read_profile0[0]`` to
  ``g_lane[4].u_lane.sum[13]``), func hold +0.027 ns, shift +16.44 / +0.031 ns.
- LEF and outline: 296 pins, 462 pin rectangles, die and core equal to release
  1.2's table, 0 differences.
- Spares: 40 clusters, 840 cells; 80 spare flops left out of the chains, which
  are 460 x 4 and 459 x 4 and shift without a mismatch.
- Density, current density (worst 0.151 of the Metal1 limit), four-state reset,
  power, utilization, views (model against block within 1.5 ps), correlation.
- The fresh-range proof and its fault run.
- CI: ``.ci/run`` in a fresh clone of ``2ff5c53`` with an empty HOME passed 5 of
  5 steps in 280 s.

Not checked or weak
-------------------

- Sign-off's routing check holds the nets under the clock rule to the LEF's
  spacing, not to the rule's; the clock report checks that the rule is set on
  every net above the leaves and the layers used, not the drawn spacing.
- The Metal2 blockage of the last ECO round cured the one piece over 18 um. The
  longest Metal2 pieces left are 15.12 um (``clk_core_clk_buffer_net_275`` and
  ``clk_core_clk_buffer_net_1358``) against the clock report's 20 um, and no
  blockage is left in the database.
- Glitch noise is not analysed. The bound of twice the coupling is not an upper
  limit where a neighbour switches faster than the victim.
- The current density check judges the grid segments and vias of sign-off's IR
  run only, not the current into each cell pin.
- The spare clusters in the west middle and east bottom sit in white space away
  from the logic; the spare tie cells drive 42 inputs each.
- That no repair changed or moved a spare was compared on this build with a
  one-off script, not a committed check: the 840 ``spare_*`` instances of the
  spares stage's database and of the final one have the same masters, places,
  orientations, placement status, dont_touch flags and pin connections.
