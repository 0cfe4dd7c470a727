Release 1.4 run
===============

Release 1.4 is the block laid out again from synthesis with the repairs of nine
defects that a test of release 1.3 at its ports found, and with the fixes of the
review of those repairs (``doc/design_review.rst``, P1 to P9 and Q1 to Q4).

The run was one fresh clone (``/var/cache/riffle-sbc/trial4``) with an empty
build folder, away from the lock. ``make route`` ran from 11:18 to 12:12 UTC at
commit ``845f84e``. The clone was then moved to ``0500db7``, whose only change
to a stage input is ``flow/eco.tcl`` (the delay cells on carrier data paths),
read by no stage that had run, and ``make signoff`` ran from 12:17. At 13:10,
while sign-off ran, the clone was moved to ``73d9f59``, which changes the
fresh-range proof, the stress bench, documents and ``signoff/sbc.toml``'s
coverage exclusion, all read after that point or not at all by the run. The
stage stamps hash file contents, so the build is that of a clean checkout of
any commit from ``6bad9c0`` on, none of which changes RTL, constraints or flow.

Trials before the run
---------------------

A first trial flow of the framing repair alone stopped in global routing
(GRT-0116, congestion) after a setup repair that ended at -0.431 ns on the
lanes. Two causes were read off it. The lanes' product-edge flags had been put
behind the framing decision in the capture cycle, and ABC had mapped with the
Liberty's 50k wire-load table, since the repaired netlist's mapped area (about
205,800 um2) lies just over the 30k table's boundary of 190,512 um2. With the
50k table ABC buffered nearly every net: 471,389 um2 against release 1.3's
403,569 um2, 4,581 ``buf_1`` against 1,341. The flags are now registered at the
read, and ABC reads a Liberty copy that names the 30k table (426,554 um2).

A second trial, of all repairs with those fixes, reached global routing with
setup at -0.330 ns after the repair, behind the alignment decision that selects
the read slot's distance. The compares are now formed for each pointer in
parallel, and the decisions select one bit each; the release run's global
routing ended at -0.082 ns before the hold repair. That hold repair took its
delay cells a handful at a time with a full legalization after each (38 passes,
about 35 minutes), where release 1.3's finished in two; it ended with hold met
(+0.071 ns slow, +0.046 ns fast) and setup at -0.152 ns on the global-route
estimate. Leave for the hold repair to cost setup was started in a third clone,
stopped before its global routing ended and reverted, since the release run had
come through with the flow as it was.

Flow figures
------------

::

    eco repair, before:  slow setup wns -1.468 tns -228.782 endpoints 394 (coupling bound)
    eco hold, before:    slow setup wns -0.572 tns -24.443 endpoints 176
    eco bound, before:   slow setup wns -0.256 tns -3.960 endpoints 43
    eco: 29 buffers after weak drivers on the coupling bound
    eco: 8 delay cells on carrier data paths
    balance: 25 steps, skew 0.284 to 0.209 ns on the routed wires
    func slow setup wns 0.1854   func fast hold wns 0.0509   (final, plain parasitics)

Verdicts
--------

``signoff run signoff/sbc.toml --record`` (IHP's extra rules in the DRC), run by
``make signoff``: SIGNOFF PASS, 28 checks, with lock not applicable because the
clone stood away from it (``signoff_verdicts.txt``). ``signoff run
signoff/sbc.toml --release`` on the same build, from a clone of ``60f8f7c``
beside the lock, with its own output folder: SIGNOFF PASS, 30 checks, lock and
record included (``release_verdicts.txt``). A first ``--release`` from a clone
of ``ff036b4`` failed only its record check, since that commit still held
release 1.3's ``runs/signoff.csv``; ``60f8f7c`` holds the figures that the run
recorded.

::

    PASS  slack        39 of 39 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 344 s
    PASS  lvs          11 of 11 items passed, 440 s
    PASS  drc          3 of 3 items passed, 1058 s
    SIGNOFF PASS sbc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks (``own_checks.txt``): scan shift, four-state reset,
power, clock report, views, LEF compare, timing correlation, current density and
density pass. Three fail:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - utilization
     - 59.14% against 56 +/- 2
     - the repairs' 22,900 um2 of logic in release 1.2's outline
   * - crosstalk bound
     - func setup -0.239 ns at the slow corner
     - frame-start queue heads through the alignment and update decisions to
       the range starts and the offset
   * - fill load bound
     - func setup -0.026 ns (hold +0.024 ns, release 1.3's -0.0085 ns)
     - ``rx0_valid`` to ``offset[6]_reg``, the same read-slot logic

Every fault run reported the fault that it plants, so ``own-checks-faults``
passed. The fresh-range proof fails on a defect of the gap repair (design
review Q5), which the proof's rewrite for the repaired write side found; its
fault run fails as it must::

    SBY 14:04:56 [fresh_trigger] DONE (FAIL, rc=2)
    SBY 14:05:49 [fresh_quiet] DONE (PASS, rc=0)
    SBY 14:05:53 [fresh_cover] DONE (PASS, rc=0)

``make signoff`` ended at 14:07 with exit status 2, on the three own checks and
the proof. The CI floorplan check finds the planned utilization at 58.99%, which
stands in ``signoff/pending``; ``.ci/run`` in a fresh clone of ``60f8f7c`` with
an empty HOME passed 5 of 5 steps in 491 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup, func slow (ns)
     - +0.423
     - +0.185
   * - hold, func fast (ns)
     - +0.038
     - +0.051
   * - placed cells
     - 35,366
     - 38,447
   * - utilization
     - 57.33%
     - 59.14%
   * - power full / partial / idle
     - 15.858 mW / 38.2% / 9.4%
     - 16.464 mW / 39.7% / 11.9%
   * - ``core_clk`` skew, slow (ns)
     - 0.223
     - 0.203
   * - coupling bound setup / hold (ns)
     - +0.047 / +0.027
     - -0.239 / +0.031
   * - fill bound setup / hold (ns)
     - +0.077 / -0.0085
     - -0.026 / +0.024
   * - scan chains
     - 460 x 4, 459 x 4
     - 464 x 4, 463 x 4

Not checked: glitch noise; the timing models against release 1.2's, whose
build was not at hand.
