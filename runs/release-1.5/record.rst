Release 1.5 run
===============

Release 1.5 is the block laid out again from synthesis with three changes
against release 1.4: the pointer relation takes the other carrier's
forced-read move (design review Q5), the deskew decisions are restructured for
timing, and the flow takes about two points of utilization back out of the
layout.

Causes of release 1.4's misses
------------------------------

Release 1.4's final database held 1,432 hold delay cells (23,384 um2). 1,049 of
them fed scan data inputs, and a sampled link between two ``cfg_clk`` flops took
three ``dlygate4sd3_1``. The cells' hold arc on the scan data input has no condition
on the scan enable, so functional mode, which holds ``scan_en`` at 0 by case
analysis, still timed each link against ``cfg_clk``'s hold uncertainty of
0.75 ns::

    Startpoint: reg_rdata[19]_reg
    Endpoint: reg_rdata[25]_reg (rising edge-triggered flip-flop clocked by cfg_clk)
         1    0.147    0.588 ^ reg_rdata[19]_reg/Q (sg13g2_sdfrbpq_1)
         1    0.267    0.855 ^ hold15505/X (sg13g2_dlygate4sd3_1)
         2    0.282    1.137 ^ hold15420/X (sg13g2_dlygate4sd3_1)
         1    0.264    1.401 ^ hold15506/X (sg13g2_dlygate4sd3_1)
                   1.202 ^ reg_rdata[25]_reg/CLK (sg13g2_sdfrbpq_1)
              -0.102    1.100   library hold time
                        0.301   slack (MET)

Synthesis gave each tied input a tie cell of its own, and OpenROAD's tie repair
keeps one cell a load: 2,058 ties (14,900 um2), 1,212 of them on the reset pins
of flops without a reset. The clock tree's leaves held 3.1 registers each on
average, since a leaf spanned at most 50 um.

The coupling bound's worst paths ran from ``u_write*.queue_head[0]`` through the
frame-start queue's multiplexer (1.44 ns, with its fanout buffers) and the
alignment decision to the offset and the range starts. The fill bound's worst
path ran from ``rx0_valid`` through the read decision and six more gates to
``offset[6]_reg``.

Changes
-------

- The functional SDC has no hold check on the scan data inputs of ``cfg_clk``
  flops (348 pins), with the proof that every scan enable is ``scan_en``
  through buffers alone (``make check-scan-enable``). The flow repairs hold
  once in each mode, as sign-off times them.
- Ties are shared after global placement, up to eight loads within 40 um.
- Leaves of the clock tree span up to 70 um.
- Spares: 21 clusters at a 240 um pitch (40 before).
- The global-route hold margin is 0.05 ns (0.08), and the last incremental
  route after the antenna diodes may leave edges over capacity for detailed
  routing.
- RTL: the frame-start queue's head entry has a register of its own, the read
  decision is the last select of the read pointers and the offset, and the
  relation's forced-read move is taken with ``read_go`` at its last select.
  Each was proved equivalent with the RTL before it (yosys ``equiv_simple``).

Trials
------

A trial in a clone of its own (``/var/cache/riffle-sbc/trial6``, commit
``288b891``: the ties, 28 spare clusters, hold per mode with the exception, and
the deskew restructure, without the relation change) ran from synthesis to the
final database. Global routing ended at -0.148 ns setup on ``g_lane[8]``'s sum
with 57.41% utilization (release 1.4: 58.61%), and the final database had
58.05%, setup +0.209 ns and hold +0.045 ns (flow figures). Its ECO rounds added
0.64 points: hold cells, the buffers of the coupling bound and the bound's
upsizing. The last round left the bound at -0.221 ns on three lane sums.

The first release candidate, a clean clone of ``a64b61f`` (the relation change
added, 21 spare clusters), stopped in global routing::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net net17112. The following pins are not covered: hold17121/A output15205/X .
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: route_global.tcl, 45 GRT-0116

The first incremental route, after the setup and hold repair, had no overflow.
The stop came at the last one, after the antenna diodes and their legalization.
That route may now end over capacity for detailed routing to clear, and it
writes a congestion report. A trial of the clock tree alone on that placement
(leaves of 70 um) gave 1,025,455 against 1,031,795 um2 and the same spread of
register arrivals, and that change went in with it.

The run
-------

The clone (``/var/cache/riffle-sbc/rel15``) was moved to ``ba232b6`` and then
``ee5aafe`` before its clock tree stage had written, and ``make signoff`` went
on from there. Synthesis and placement had the same inputs in all three
commits, so the build is that of a clean ``ee5aafe``. It took 15:38 to 18:58
UTC, the first 30 minutes in the stopped candidate.

::

    place_detail  shared ties: sg13g2_tiehi 1480 ties, 1251 removed
                  shared ties: sg13g2_tielo 574 ties, 497 removed
    cts           Design area 1026381 um^2 56% utilization.
    grt           slow setup wns -0.240 tns -5.341, fast hold wns 0.031
    eco repair    before: slow setup wns -1.275 (coupling bound), 389 endpoints
    balance       after: skew 0.217 min 1.445 max 1.661 mean 1.568
    eco bound     before: slow setup wns -0.295 (coupling bound), 133 endpoints
    final         func slow setup wns -0.0312 tns -0.0573, func fast hold wns 0.0374

``signoff run signoff/sbc.toml --record`` (IHP's extra rules):

::

    FAIL  slack        38 of 39 items passed, 78 s
            fail setup/func/slow_1p08V_125C: -0.031263 ns (at least 0), rx1_valid to u_write1.range1_end[2]_reg/D; 6 of 7875 endpoints miss, by 0.05739 ns in all
    PASS  drc          3 of 3 items passed, 1141 s
    SIGNOFF FAIL sbc (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, four-state reset
     - pass (chains 467 x 2, 466 x 6)
   * - utilization
     - pass, 57.99% (36,274 cells, 566,969 um2)
   * - power
     - fail: partial load 40.5% of 16.834 mW (limit 40%), idle 11.6%
   * - clock report
     - pass: skew 0.219 / 0.136 / 0.092 ns, worst clock-path slew 0.177 ns
   * - views, LEF compare, correlation, current density
     - pass
   * - crosstalk bound
     - fail: func setup -0.331 ns at 147 endpoints, hold +0.032 ns
   * - density
     - pass
   * - fill load bound
     - fail: func setup -0.334 ns, hold -0.018 ns at ``u_cwbuf1``'s ``A_DIN[54]``
   * - scan enables
     - pass: 3,730 flops enabled by ``scan_en`` through at most 11 buffers, 42
       spare flops tied low

Every fault run reported the fault that it plants, the new scan-enable run
included. The fresh-range proof fails its ``trigger`` task on a 7-step trace of
a carrier's own forced-read moves under free read pointers; ``quiet`` and
``cover`` pass and the fault run fails as it must. ``make signoff`` ended at
18:58 with exit status 2 (``own_checks.txt``).

``signoff run signoff/sbc.toml --release`` on the same build, from a clone of
``6c16ba4`` beside the lock with its own output folder, gave SIGNOFF FAIL: 29
passed, lock and record included, and slack failed with its item marked open
by ``signoff/pending`` (``release_verdicts.txt``). ``.ci/run`` in a fresh clone
of ``ee5aafe`` with an empty HOME passed 5 of 5 steps in 554 s, and one of
``af7f85e`` in 598 s; the CI
floorplan check gives 57.56% planned utilization.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup, func slow (ns)
     - +0.185
     - -0.031
   * - hold, func fast (ns)
     - +0.051
     - +0.037
   * - placed cells
     - 38,447
     - 36,274
   * - utilization
     - 59.14%
     - 57.99%
   * - hold delay cells
     - 1,432 (23,384 um2)
     - 701 (11,447 um2)
   * - tie cells outside the spares
     - 2,058
     - 310
   * - ``core_clk`` leaf buffers
     - 1,171
     - 854
   * - spare clusters
     - 40
     - 21
   * - power full / partial / idle
     - 16.464 mW / 39.7% / 11.9%
     - 16.834 mW / 40.5% / 11.6%
   * - ``core_clk`` skew, slow (ns)
     - 0.203
     - 0.219
   * - coupling bound setup (ns)
     - -0.239
     - -0.331
   * - static IR drop
     - 0.062%
     - 0.079%

What failed and why
-------------------

The relation's forced-read move (design review Q5) reaches the relation through
an 11-bit adder from the port valids, since the move depends on the carrier's
``rx_valid`` and on the trigger. Global routing's repair ended on
``u_write1.relation``, and the ECO rounds upsized that logic for the coupling
bound. The plain setup miss and most of the bound's misses lie on paths that
the relation change or the head register lengthened: ``rx1_valid`` through the
record decision to ``u_write1.range1_end``, and ``u_read.write_pointer0``
through the forced-read follow to the range starts and ``start_pointer1``. The
lane sums behind ``u_read.capture_bypass*`` fail the bound as in the trial. A
next layout needs the move's sums formed for each outcome of the port valids,
with the valids as the last select, as the read decision already is.

The partial-load ratio rose by 0.8 points with the same RTL function. Its cause
was not traced in this run; the relation clock now opens in every read slot,
and the clock tree's leaves are larger.

Not checked: glitch noise; the timing models against release 1.2's.
