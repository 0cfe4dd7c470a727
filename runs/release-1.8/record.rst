Release 1.8 run
===============

Release 1.8 lays the block out again for the targets that release 1.7 missed
(``doc/design_review.rst``, T3): utilization, the partial-load ratio and
sign-off's parasitics check. The RTL of the two mends of release 1.7 (T1 and
T2) is kept.

Changes
-------

- Outline. The core had stood at 1,651.68 x 1,099.98 um since release 1.2, sized
  at 56% planned routed utilization of the release 1.1 scan netlist. The
  repairs since then grew the design, and release 1.7 routed at 58.41%. The core
  is now sized from the frozen design's cells and macros (1,033,348 um2) at 56%,
  3:2, in whole rows and sites within the die limit of 1,906,000 um2: 1,661.28 x
  1,107.54 um (293 rows of 3,461 sites), die 1,681.44 x 1,130.22 um (1,900,397
  um2). A row more (294) would give a die of 1,913,285 um2. Every signal pin
  keeps its layer, size and place along its edge, so only the north and east
  pins move out with their edges (``838f3cb``).
- Spare tie nets. Release 1.7's net ``spare_03_low`` (43 pins) extracted in two
  pieces. Its SPEF shows one piece rooted at ``spare_03_flop0/SCE`` with no
  resistor to the tie, so the router had joined it to the rest only through
  that pin's shape, which LVS sees and extraction does not. A detailed route
  of the final database with the net's wire destroyed (scratch, 8 threads)
  rerouted every net from its guides and left 117 ruled clock nets in pieces,
  as the reroute of release 1.7's final stage had. Each cluster row now ties
  its inputs to a ``tielo`` of its own (nets ``spare_NN_low0`` to ``_low2``, at
  most 17 pins, each within one row), 15 clusters of 23 cells, 5,253 um2
  (``838f3cb``).
- Interval count. The word-timing count of each write side takes the free
  clock with an enable in place of its own clock gate, whose branch of the tree
  (gate, drive, buffer and leaf) was open at 86% of partial-load edges and drew
  0.16 mW for both sides there. The count and every bench run are unchanged
  (``5bfb6bd``). Synthesized area fell from 438,271 to 436,768 um2.

The run
-------

One fresh clone (``/var/cache/riffle-sbc/rel21``) with an empty build folder ran
``make all`` at ``5bfb6bd`` (08:06 to 09:42 UTC). A first clone at ``838f3cb``,
without the interval change, was stopped in global placement once the change
had passed every bench run. The sign-off run, the own checks with their fault
runs and the release run then ran in the same build, partly side by side. The
clone was moved to later commits that change documents, tests and
``signoff/pending`` only, and no stage ran again.

::

    spares        15 clusters, 5253 um2, 0.29% of the core
    cts           Design area 1028640 um^2 56% utilization; slow setup wns +0.050
    grt           slow setup wns -0.157 tns -1.966, fast hold wns 0.041, utilization 56.64%
    eco repair    before: slow setup wns -3.734 (coupling bound), 368 endpoints;
                  59 buffers at SRAM pins, 21 for routed slew, 3 after weak drivers;
                  utilization 56.90%
    balance       skew 0.219 to 0.218 ns on the routed wires, 515 nets rerouted
    eco hold      before: slow setup wns -0.634 (coupling bound), 86 endpoints;
                  68 buffers after weak drivers; utilization 57.02%
    eco bound     before: slow setup wns -0.185 (coupling bound), 30 endpoints;
                  18 buffers after weak drivers, 1 delay cell on carrier data,
                  20 at SRAM data inputs; utilization 57.08%
    final         func slow setup wns +0.355 tns 0, func fast hold wns +0.051

Detailed routing reported 0 violations and 0 antenna violations. A scratch
script that joins the resistors of each net of the route stage's SPEF found
every one of its 36,179 nets whole; on release 1.7's final SPEF it finds only
``spare_03_low`` in two pieces, as sign-off did.

The first ``signoff run --record`` passed every check but parasitics, which
failed only on the three rows of ``signoff/pending`` that nothing fails under
any longer::

    FAIL  parasitics   3 of 6 items passed, 111 s
            fail pending/slow_1p08V_125C: nothing fails under the pending row sbc:parasitics:slow_1p08V_125C: remove the row
    SIGNOFF FAIL sbc (not signed off): 27 passed; failed: parasitics; not applicable: lock, frozen, rebuilt, levels, faults, record

The rows went (``e2fff0c``), and the second run, with an output folder of its
own, gave the verdict in ``signoff_verdicts.txt``.

The own checks on the same build (``own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, four-state reset
     - pass
   * - utilization
     - pass: 57.08% (36,579 cells, 563,667 um2)
   * - power
     - fail: partial load 40.3% of 16.532 mW, idle 12.2%
   * - clock report
     - pass: skew 0.224 / 0.152 / 0.110 ns, worst clock-path slew 0.173 ns
   * - views, current density, density, scan enables
     - pass
   * - LEF compare
     - pass, against the table written from this run's views, so it shows
       only that the check reads them; the pins' moves against release 1.2
       are in the integration notes
   * - correlation
     - pass, within 0.1 ps in every mode and corner (run again once sign-off's
       report was written)
   * - crosstalk bound
     - fail: func setup -0.194 ns at 26 endpoints, hold +0.036 ns
   * - fill load bound
     - fail: hold -0.0016 ns on ``dec_ready`` to ``u_reader.ready_held_reg``
       (func and shift, fast), setup +0.050 ns

All 16 fault runs fail as they must. ``make stress`` passes 20 of 20 seeds and
``make stress-fault`` fails all 20, once its reverse patch was regenerated for
the interval change (``19ed2ce``; the old patch no longer applied). The
fresh-range proof fails its ``trigger`` task on the same 13-step trace as on
release 1.7, ``quiet``, ``gate`` and ``cover`` pass, and both fault runs fail.
``signoff run --only lock,design,bench,coverage,mutants`` on the working
checkout passed, with the seven survivors of release 1.7.

Power by group, ``tests/power/power.py --groups`` on this build and on release
1.7's (mW):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.7, partial / full
     - release 1.8, partial / full
   * - interval counts (two gates; one branch held open)
     - 0.160 / 0.158
     - 0.124 / 0.124 (idle 0.101)
   * - clock tree
     - 2.458 / 4.398
     - 2.432 / 4.383
   * - units
     - 4.319 / 12.415
     - 4.232 / 12.149
   * - standard cells
     - 6.778 / 16.813 (40.3%)
     - 6.664 / 16.532 (40.3%)

An ungated register here is not free of a branch: the tree gives the ungated
registers of each region a clock gate held open, with the same cells below it
as a gated branch, so that every register sits at the same depth. The interval
counts' open branch saved 0.036 mW at partial load and 0.034 mW at full load,
and cost 0.101 mW at idle. The four branches held open draw 0.49 mW and the top
of the ``core_clk`` tree 0.955 mW at every load.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.8
   * - core (um)
     - 1,651.68 x 1,099.98
     - 1,661.28 x 1,107.54
   * - setup, func slow (ns)
     - +0.189
     - +0.355
   * - hold, func fast (ns)
     - +0.047
     - +0.051
   * - synthesized area (um2)
     - 438,271
     - 436,768
   * - placed cells
     - 36,981
     - 36,579
   * - utilization at global route / final
     - 57.52% / 58.41%
     - 56.64% / 57.08%
   * - power full / partial / idle
     - 16.813 mW / 40.3% / 11.5%
     - 16.532 mW / 40.3% / 12.2%
   * - ``core_clk`` skew, slow (ns)
     - 0.234
     - 0.224
   * - coupling bound setup (ns)
     - -0.398
     - -0.194
   * - fill bound setup / hold (ns)
     - -0.060 / +0.023
     - +0.050 / -0.0016
   * - static IR drop
     - 0.082%
     - 0.062%
   * - nets in pieces at sign-off
     - 1
     - 0

What failed and why
-------------------

The partial-load ratio stays at 40.3%. The interval counts must count every
cycle while their carrier delivers, and the tree's branches held open, its top
and the relation gates' read-slot term draw the same power at both loads. A
cheaper form of the count was not tried.

The coupling bound improved with the room of the larger core (the ECO rounds
added 0.44 points of utilization, against 0.89), but 26 endpoints still fail:
the write-pointer and start-pointer paths of the read side and the framing of
the captured symbol into the relation registers. Plain setup has 0.355 ns.

The fill bound's setup now passes. Its hold misses by 1.6 ps on the decoder's
ready input, whose capturing register's clock path the fill loads. No ECO was
run for it.

Not checked: glitch noise; the timing models against release 1.2's.

Release verdict and CI
----------------------

``signoff run signoff/sbc.toml --release`` on the same build, from a clone of
``22690c5`` beside the lock and with an output folder of its own, gave SIGNOFF
PASS: 30 checks, lock and record included (``release_verdicts.txt``).
``.ci/run`` in a fresh clone of ``62f458f`` with an empty HOME passed 5 of 5
steps in 516 s; its floorplan check planned 57.30% against its bound of 57.7%.
