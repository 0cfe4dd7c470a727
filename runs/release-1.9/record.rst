Release 1.9 run
===============

Release 1.9 mends the word timing's count of repeats (``doc/design_review.rst``,
U1) and the alignment that kept a coarse load's error (U3), and lays the block
out again for the four items that release 1.8 missed (U2). The floorplan,
pins and spares are release 1.8's.

Changes
-------

- Word timing (``eb330bd``). The period and its repeats now change on every word
  but one that takes a place ahead. An interval of twice the period had left
  them alone, so a word that drifts round its period built up repeats and took
  places ahead at every wrap.
- Alignment (``eb330bd``). Each write side keeps ``timing_placed``, set at a
  fade detection, a place taken ahead or a forced read that takes its pointer
  along. An alignment of a carrier without the flag moves the offset rather than
  the shift, so OFFSET learns a coarse load's error.
- Interval count (``746ef06``). Release 1.8's count was the only register of its
  region on the free clock, and the tree gave it a branch held open (0.124 mW at
  every load). Each write side now keeps the time of its last word on the word's
  gated clock and reads the interval off a shared time base, whose upper six bits
  step every other cycle. A bounded model check of the old count against the new
  interval, 400 cycles from reset with any word pattern, passed (scratch, not
  committed).
- Relation gates (``746ef06``). Their forced-read term also needs
  ``forcing_possible``, a full or nearly full buffer of this carrier for any
  pointer the slot can read from, so the gates stay shut in most read slots at
  partial load and at idle. The fresh-range proof's ``gate`` task passes with it.
- ECO (``fc9cc94``, ``875e2e1``). The hold and bound rounds put every signal net
  on the worst path to each endpoint within +0.15 ns of the coupling bound under
  a rule of double spacing on Metal2 to Metal5. The bound round's port step now
  covers every data input port.
- Whole nets (``8f09409`` to ``51b9807``). A stage after the ECO extracts in a
  session of its own, lists the nets whose resistor network leaves a pin apart
  and the nets over their slew or capacitance limit, buffers the second kind,
  and routes both with every ruled net again, up to twice.

The run
-------

One clone (``/var/cache/riffle-sbc/rel19``) with an empty build folder ran ``make
all`` at ``746ef06`` from 14:41 UTC. It was moved to later commits before the
stages that they change ran: to ``fc9cc94`` and ``875e2e1`` before the ECO, and
to ``8f09409``, ``4b09fbe`` and ``51b9807`` for the whole-net stage, each time
running again only the stages whose inputs' content had changed. The build is
therefore that of ``51b9807`` but was not made in one pass from an empty folder.
The flow, RTL and constraints of every later commit are those of ``51b9807``.

::

    synth         442,711 um2 (release 1.8: 436,768)
    grt           slow setup wns -0.184 tns -5.899, fast hold wns +0.050
    eco repair    before: slow setup wns -1.409 (coupling bound), 438 endpoints;
                  74 buffers at SRAM pins, 41 for routed slew, 15 after weak drivers
    balance       skew 0.253 to 0.211 ns on the routed wires, 549 nets rerouted
    eco hold      before: slow setup wns -0.656 (coupling bound), 248 endpoints;
                  79 buffers after weak drivers, 1,831 nets under the spacing rule
    eco bound     before: slow setup wns -0.371 (coupling bound), 31 endpoints;
                  21 buffers, 508 more nets spaced, 45 delay cells on input port
                  paths (35 carrier data, 7 reg_rdata, 2 commanded_profile,
                  u_reader.ready_held), 18 at SRAM data inputs
    whole         pass 1: net573 split (u_deskew0's BIST tie), net17389
                  (u_deskew1.u_sram/A_REN, 1.104 ns) and net17393 (wire17402, 386 fF)
                  over their limits; 2 buffers, 2,894 nets rerouted, 3 diodes;
                  pass 2: none
    final         func slow setup wns +0.357 tns 0, func fast hold wns +0.038

The first layout of the clone reached the final stage without the whole-net
stage. Its crosstalk bound, on the flow's own extraction, found five loaded pins
of net573 without parasitics: the router had joined the net's two pieces over
the SRAM's BIST pins without a junction in its wire graph. A first version of
the stage routed only that net, and a trial in a scratch folder left 117 clock
nets split and a clock trunk over the antenna ratio, so the stage routes every
ruled net again, as the ECO rounds do. Its first full sign-off run then failed
only the electrical check, on net17389 and net17393, which the later rounds'
spaced routing had lengthened; the stage now buffers such nets too.

A second clone (``/var/cache/riffle-sbc/base``) built release 1.8's RTL with the
new ECO (no whole-net stage). Its bound round started at -0.056 ns at one
endpoint against release 1.8's -0.185 ns at 30, and its crosstalk bound on the
flow's extraction ended at +0.159 ns (release 1.8: -0.194 ns), with plain setup
at +0.448 ns.

``signoff run signoff/sbc.toml --record`` (default output folder) on the build
gave the verdict in ``signoff_verdicts.txt``: SIGNOFF PASS, 28 checks with IHP's
extra DRC rules. Seven mutants survive. Six are release 1.8's, and the seventh
is the new forcing term inverted in ``u_write0``'s relation gate, which a probe
found to show at no port (``tb/README.rst``). Release 1.8's survivor
``u_read.symbol_frame_start`` never reset was not drawn this time.

The own checks, their fault runs and the fresh-range proofs on the same build are
in ``own_checks.txt``. Every own check passes but the fill load bound. All 16
fault runs fail as required. ``make stress`` passes 20 of 20 seeds, and ``make
stress-fault`` fails 20 of 20 with the reverse patch regenerated in
``73dc2af``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8
     - release 1.9
   * - setup, func slow (ns)
     - +0.355
     - +0.357
   * - hold, func fast (ns)
     - +0.051
     - +0.038
   * - cells, area (um2)
     - 36,579, 563,667
     - 37,298, 576,727
   * - utilization
     - 57.08%
     - 57.79%
   * - standard-cell power, full / partial / idle (mW)
     - 16.532 / 6.664 / 2.017
     - 17.004 / 6.724 / 1.851
   * - partial and idle ratios
     - 40.3%, 12.2%
     - 39.5%, 10.9%
   * - clock tree, full / partial / idle (mW)
     - 4.383 / 2.432 / n/a
     - 4.395 / 2.365 / 1.330
   * - units, full / partial (mW)
     - 12.149 / 4.232
     - 12.606 / 4.358
   * - wire length (um, sign-off)
     - 1,811,750
     - 1,915,740
   * - coupling bound, setup / hold (ns)
     - -0.194 / +0.036
     - +0.027 / +0.031
   * - fill bound, setup / hold (ns)
     - +0.050 / -0.0016
     - -0.0016 / -0.0083
   * - ``core_clk`` skew, slow (ns), mean latency (ns)
     - 0.224, 1.463
     - 0.226, 1.597
   * - static IR drop
     - 0.062%
     - 0.083%

The partial-load ratio now holds, with 0.5 points to spare. The clock tree draws
0.067 mW less at partial load. The units draw more at both loads (0.126 mW at
partial load, 0.457 at full), with 719 more cells and 5.7% more wire than
release 1.8. Full-load power therefore rose more than partial-load power, and
that part of the ratio's gain comes from the larger layout, not from a saving.

The coupling bound passes: double spacing took the bound round's start from
-0.371 ns to the final +0.027 ns on this RTL. The fill bound now misses on two
other paths. Its hold miss is a scan link at the fast corner whose plain hold
(+0.038 ns) is the design's worst, and its setup miss is a lane sum behind the
captured symbol's bypass flag. Neither has a repair in the flow. The ECO's
margins (0.03 ns of hold on register paths) are below the 0.046 ns that the fill
takes from this link. The mean ``core_clk`` latency rose by 0.134 ns, which the
port budgets follow (``doc/integration.rst``, Release 1.9).

``signoff run signoff/sbc.toml --release`` on the same build, from a clone of
``5e0c593`` beside the lock, gave SIGNOFF PASS, 30 checks with lock and record
(``release_verdicts.txt``). ``.ci/run`` in fresh clones of ``73dc2af`` and
``64926d2`` passed 5 of 5 steps in 302 s and 309 s with an empty HOME.

Not checked: glitch noise, and the timing models against release 1.2's.
