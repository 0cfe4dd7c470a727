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
