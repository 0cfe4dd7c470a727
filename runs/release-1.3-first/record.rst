Release 1.3, first run
======================

This is the record of release 1.3's first ``make signoff``. The second run,
which closed its skew, Metal2 and crosstalk misses, is ``../release-1.3/record.rst``.

Release 1.3 is the block laid out again from synthesis with ECO 1 in the RTL,
40 spare clusters, a non-default rule on the clock nets above the leaves, fill in
the GDS, and setup and hold repaired on the coupling bound. Its function is
release 1.2's: every run's cases are release 1.2's, and the bench passes.

The run was one ``make signoff`` in a fresh clone (``/work/rel15``) with an
empty build folder, started at commit ``0e471a7``. The clone was moved forward
three times while the flow ran, each time before any stage or check that reads
the changed files had started, and the stage stamps hash file contents, so the
build is that of a clean checkout of ``efa2162``:

- ``5835da7`` (``flow/eco.tcl``: antenna repair repeated up to three times),
  before the ECO stage took its stamp;
- ``2eb512b`` and ``18c3897`` (``tests/crosstalk/crosstalk.tcl``,
  ``tests/clock_report.tcl``, ``tests/power/power.tcl``: unused spares left out
  of the unannotated-driver counts), before the own checks;
- ``efa2162`` (``tests/clock_report.py``: pin-access pieces of up to 20 um),
  before the own checks.

``git diff 0e471a7 efa2162 -- flow rtl constraints Makefile design.json`` shows
only the ``flow/eco.tcl`` change. The run took 1 h 35 min and ended with exit status 2, since two own-check targets failed.

Verdicts
--------

``signoff run signoff/sbc.toml --record`` (IHP's extra rules in the DRC):

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  coverage     4 of 4 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 260 s
    PASS  lvs          11 of 11 items passed, 323 s
    PASS  drc          3 of 3 items passed, 816 s
    SIGNOFF PASS sbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The full list is in ``signoff_verdicts.txt``. ``signoff run signoff/sbc.toml
--release`` on the same build, from the clone beside the lock, gave SIGNOFF
PASS with 30 checks, the lock included; it leaves IHP's extra rules out, as
sign-off does for a release of over 10,000 cells (``release_verdicts.txt``). Of the own checks, three fail,
and the items are in ``signoff/pending``:

::

    fail: func slow_1p08V_125C core_clk: skew 0.330 ns over 0.3
    fail: 1 clock nets above the leaves with a piece over 20.0 um outside Metal3-Metal5, first clk_core_clk_buffer_net_461 Metal2 24.78
    clock_report: FAIL
    fail: func slow_1p08V_125C setup slack -0.4871 ns at coupling factors 2/0, 143 endpoints
    crosstalk: FAIL

Release 1.3 is therefore not signed off, and release 1.2 stays the signed-off
release. Every other own check passes, and every fault run fails on its bad
input (``own_checks.txt``).

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.2 (``e2092db``)
     - release 1.3
   * - placed cells (sign-off)
     - 36,079
     - 35,243
   * - logic / spare / hold / clock / antenna cells
     - 32,667 / 0 / 1,503 / 1,840 / 69
     - 30,856 / 840 / 1,494 / 1,884 / 169
   * - utilization
     - 57.21%
     - 57.13% (spares 0.74 points)
   * - setup, func, slow / typ / fast (ns)
     - +0.176 / +1.831 / +2.721
     - +0.264 / +1.809 / +2.708
   * - hold, func, slow / typ / fast (ns)
     - +0.203 / +0.113 / +0.044
     - +0.155 / +0.085 / +0.042
   * - setup, shift, slow / typ / fast (ns)
     - +17.35 / +18.26 / +18.76
     - +17.37 / +18.27 / +18.77
   * - hold, shift, slow / typ / fast (ns)
     - +0.279 / +0.156 / +0.085
     - +0.155 / +0.085 / +0.042
   * - TNS, every mode and corner
     - 0
     - 0
   * - coupling bound, func setup slow / hold fast (ns)
     - -1.334 / -0.090
     - -0.487 / +0.029
   * - coupling bound, shift setup slow / hold fast (ns)
     - +17.26 / -0.047
     - +16.29 / +0.035
   * - ``core_clk`` skew, slow / typ / fast (ns)
     - 0.244 / 0.180 / 0.140
     - 0.330 / 0.210 / 0.159
   * - ``core_clk`` mean insertion, slow / typ / fast (ns)
     - 1.598 / 1.014 / 0.678
     - 1.644 / 1.036 / 0.683
   * - worst clock-path slew, slow / typ / fast (ns)
     - 0.181 / 0.135 / 0.111
     - 0.193 / 0.140 / 0.109
   * - worst slew above the leaves, slow (ns)
     - not judged
     - 0.193 (``clk_core_clk_region_1598/A``)
   * - standard-cell power, full / partial / idle (mW)
     - 16.017 / 6.235 / 1.648
     - 15.662 / 5.938 / 1.431
   * - partial-load and idle ratios
     - 38.9% / 10.3%
     - 37.9% / 9.1%
   * - wire length (um), vias
     - 1,732,314, 231,047
     - 1,709,294, 223,142
   * - static IR drop
     - 0.055%
     - 0.070% (0.834 mV)
   * - DRC markers
     - 0 (main rules)
     - 0 (main and extra rules)
   * - scan chains
     - 460 x 4, 459 x 4
     - 460 x 4, 459 x 4

Flow against sign-off
---------------------

The flow's final stage times each mode at each corner in a session of its own.
Its figures agree with sign-off's to 0.1 ps (``make check-correlation``):

::

    mode   corner            check    flow ns  sign-off ns  diff ps
    func   slow_1p08V_125C   setup     0.2640       0.2640     -0.0
    func   slow_1p08V_125C   hold      0.1550       0.1550     -0.0
    func   typ_1p20V_25C     setup     1.8090       1.8090     -0.0
    func   typ_1p20V_25C     hold      0.0850       0.0850     -0.0
    func   fast_1p32V_m40C   setup     2.7077       2.7077     -0.0
    func   fast_1p32V_m40C   hold      0.0416       0.0416     +0.0
    shift  slow_1p08V_125C   setup    17.3673      17.3673     -0.0
    shift  slow_1p08V_125C   hold      0.1550       0.1550     +0.0
    shift  typ_1p20V_25C     setup    18.2733      18.2733     -0.0
    shift  typ_1p20V_25C     hold      0.0850       0.0850     +0.0
    shift  fast_1p32V_m40C   setup    18.7658      18.7658     -0.0
    shift  fast_1p32V_m40C   hold      0.0416       0.0416     +0.0
    correlation: PASS

Release 1.2's 0.30 ns between the two came from the kit's Liberty, which gives
every input pin a capacitance range that OpenSTA uses at its upper end on late
paths and its lower end on early ones. Sign-off's cells have one value a pin.
The flow now reads a run-time copy of the kit's files without the ranges, and
reads the parasitics ahead of the constraints, since the port delays pick their
reference register from the arrivals that they see.

Misses and their causes
-----------------------

**Crosstalk bound, func setup -0.487 ns.** The 143 failing endpoints are the
lane sums behind ``u_read.capture_bypass0`` and ``capture_missing0``, which
fan out to all ten lanes, and the missing-range registers of both write sides
behind ``u_write0.queue_head[0]`` (-0.461 ns). The ECO rounds repair setup on the coupling bound by
sizing and pin swaps only, because the input port nets are dont_touch and a
buffering move stopped the resizer. On the worst path one ``sg13g2_nand3_1``,
the kit's only size of that gate, drives 64 fF of coupled wire with 0.91 ns of
slew and 0.75 ns of delay. The first round's repair reached -0.036 ns on its
estimates, but the estimates of the rerouted nets carry no coupling, and the
second round started from -2.14 ns and ended at -0.27 ns on estimates. After the
run, a trial on a copy of its last ECO input let the setup repair buffer as
well (dont_touch lifted, on the same bound): the resizer stopped with RSZ-0074
(no tree from the global routes of ``u_read.capture_bypass0``), as the
incremental global routes do not give it whole trees. A second trial on
the same copy added a round with an explicit ``sg13g2_buf_8`` after every
driver on the failing paths whose slew was over 0.35 ns on the bound (22
buffers), then the same sizing, hold repair and routing. The bound's setup
went from -0.487 to -0.255 ns and the failing endpoints from 143 to 16, with
sign-off's plain setup at +0.264 ns and the bound's hold at +0.028 ns (flow
extraction, crosstalk check). Such rounds, in a scripted stage on the routed
database, are the next step. Neither trial is part of the flow or the release. Hold passes on the
bound in both modes (+0.029 and +0.035 ns).

**Skew 0.330 ns.** The balance pass sized the tree to 0.230 ns on the routed
wires. Each ECO round then routes all 561 nets under the clock rule again,
because the router broke such nets when it moved them aside (DRT-0206). That
moved the region branch ``clk_core_clk_region_1593`` from 0.749 to 0.793 ns and
its taps by about 0.04 ns at the slow corner, where the latest registers sit.
The development build of the same flow gave 0.246 ns. The balance pass should
run after the last routing of the clock nets, or the ECO rounds should route
again only the ruled nets that they break.

**A 24.78 um piece on Metal2.** ``clk_core_clk_buffer_net_461`` reaches a pin
through a Metal2 piece longer than the 20 um pin-access bound, which was set
from the routed trial (longest piece 16.8 um) before this run. Of the wire above
the leaves, 3,562 um lie on Metal2 against 70,580 um on Metal3 to Metal5.

Checks that passed
------------------

- LEF and outline: 296 pins, 462 pin rectangles, die and core equal to
  release 1.2's table, 0 differences.
- Spares: 40 clusters (west 18, channel A 5, channel B 5, east 12), 840 cells,
  13,427 um2; 80 spare flops left out of the chains. The scan shift fault run
  fails on a planted plain flop and on a spare flop put into use, and so does
  the floorplan check's in CI (``check-floorplan-flop-fault``). That no repair
  changed or moved a spare was traced stage by stage on a trial build, not on
  this one.
- Density (kit's deck on the filled GDS): every layer within the kit's global
  bounds and no 800 um window outside its bound; TopMetal2 0%, left to the chip.
- Current density (full-load IR run against the LEF's DC limits): worst 0.149
  of the limit on Metal1, 0.046 on TopVia1, 0.027 on Metal4.
- Scan shift through all eight chains, four-state reset, power, utilization,
  views, correlation.
- The fresh-range proof: trigger and cross pass by k-induction, the cover task
  reaches a detection, and the fault task fails.

Not checked or weak
-------------------

- The fill is in the GDS only, so sign-off's extraction does not see it. With
  the fill taken as grounded, as full planes wherever it lies over or under a
  wire, release 1.2's worst setup path lost 0.187 ns (slack -0.010 ns) and from
  fill beside the wires alone 0.026 ns (``make check-fill-cap``, not part of
  ``make signoff``); hold stayed positive. This bound was not run on release 1.3.
- Glitch noise is not analysed. The bound of twice the coupling is not an upper
  limit where a neighbour switches faster than the victim.
- The current density check judges the grid segments and vias of sign-off's IR
  run only, not the current into each cell pin, and TopMetal1 is fed along its
  whole length there.
- The spare clusters in the west middle and east bottom sit in white space away
  from the logic.
- The spare tie cells drive 42 inputs each; fanout limits exempt constant nets.
