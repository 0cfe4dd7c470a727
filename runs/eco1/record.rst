ECO 1 build (release 1.2)
=========================

ECO 1 was built by ``make eco`` in the working checkout at commit ``b322388``,
on the release 1.1 database of ``a1c8202`` (``build/sbc/``, rebuilt unchanged by
``make``), and signed off with ``signoff run signoff/sbc_eco1.toml --record``,
which gave SIGNOFF PASS (30 checks), and with ``--release`` on the same build,
which gave SIGNOFF PASS (31 checks). The project's own checks ran on the ECO
database with ``make own-checks-eco1``. All pass but the clock report, which
finds 0.338 ns of ``core_clk`` skew against the 0.30 ns plan figure, so release
1.2 is not signed off and release 1.1 stays the signed-off release. A ``make
signoff`` from a clean checkout was not made for release 1.2. Two earlier
trials, which reused release nets in the new cones, are described at the end.

Function
--------

The patched bench passes every run on the patched RTL. On the release 1.1 RTL
(``make eco1-bench-release11``) ``fades`` and ``absent`` fail and the other ten
runs pass::

    fail run/test=fades: BENCH FAIL codeword 34 first word at cycle 19466, expected 19425 or one later
    run fades: 94 of 101 codewords delivered, 5772 word mismatches, 5804 errors
    fail run/test=absent: BENCH FAIL codeword 51 word 88: got 2f56025c813b580 ..., expected 33253468650c62e
    run absent: 112 of 117 codewords delivered, 9196 word mismatches, 9214 errors

Before the two segments for mutants 110 and 95 were added to ``fades``, a count
over the model with release 1.1's single-range rule gave 240 stale words read in
``fades`` and 2,055 in ``absent`` (faded places read while outside the range).
That count does not follow how the RTL diverges after the first stale word, and
it was not repeated for the final ``fades`` run.

The stress bench (``make eco1-stress``) passes on 20 seeds, and a probe of 300
seeds read no stale word. On the release 1.1 write side every seed fails
(``make eco1-stress-fault``, 3,988 to 22,819 stale reads a seed).

Sign-off's coverage and mutants pass on the patched RTL: 99.8% of lines, 97.9%
of branches, mutants 96.7% overall and 80% in control logic. Mutants 110 and 95,
in the new logic, survived the first draw and are caught by two ``fades``
segments added for them. The survivors left lie outside the changed logic.

The ECO
-------

The compare of the two syntheses, register by register, found 30 changed
endpoints (11 ``range_start`` bits of each carrier, the six read-slot flags of
``u_read`` and the two range gates' enables) and 50 new registers. No register
was removed. A planted fault (``make eco1-compare-fault``, the first nand2 of a
copy of the new netlist made a nor2) adds 25 changed endpoints. The new cones,
2,892 cells without synthesis buffers, were copied from the new synthesis. Each
release net that gained a load feeds them through one ``sg13g2_buf_1`` tap at
its driver, and three release loads of registers at the fanout limit moved to
taps. The old cones' 816 cells were removed. The new registers hang on 15 new
``buf_4`` leaves of 1 to 6 sinks and one new ``buf_8`` under the two range-gate
branches. They were stitched into links of chains 5, 6 and 7 near their place,
and the chain ends were shifted along the ring, which gives lengths of 460 and
459.

.. list-table::
   :header-rows: 1

   * - figure (sign-off frozen check)
     - value
   * - cells added
     - 3,534
   * - cells removed
     - 816
   * - cells resized, moved
     - 0, 0
   * - nets rerouted
     - 5,332

The goals of ``signoff/sbc_eco1.toml`` bound these at 3,900, 900 and 5,900,
from a trial of the same scripts.

Results before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``a1c8202``)
     - release 1.2 (ECO 1)
   * - setup, func slow / typical / fast (ns)
     - +0.194 / +1.848 / +2.751
     - +0.120 / +1.812 / +2.731
   * - hold, func slow / typical / fast (ns)
     - +0.203 / +0.113 / +0.044
     - +0.203 / +0.113 / +0.044
   * - setup, shift slow / typical / fast (ns)
     - +17.35 / +18.26 / +18.76
     - +17.35 / +18.26 / +18.76
   * - hold, shift slow / typical / fast (ns)
     - +0.286 / +0.164 / +0.090
     - +0.203 / +0.115 / +0.065
   * - TNS, every mode and corner
     - 0
     - 0
   * - standard-cell power, full / partial / idle (mW)
     - 15.696 / 6.071 / 1.635
     - 16.049 / 6.258 / 1.666
   * - partial and idle ratios
     - 38.7% / 10.4%
     - 39.0% / 10.4%
   * - ``core_clk`` skew, slow / typical / fast (ns)
     - 0.243 / 0.180 / 0.139
     - 0.338 / 0.229 / 0.158
   * - mean insertion, slow (ns)
     - 1.595
     - 1.614
   * - worst clock-path slew, slow / typical / fast (ns)
     - 0.187 / 0.135 / 0.111
     - 0.202 / 0.135 / 0.111
   * - placed cells, utilization
     - 33,349, 55.71%
     - 36,068, 57.20%
   * - scan chain lengths
     - 454, 454, 453 (six)
     - 460 (four), 459 (four)
   * - die area
     - 1,876,908 um2
     - 1,876,908 um2

Verdicts
--------

::

    PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 816 changes
    PASS  slack        39 of 39 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS sbc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks on the ECO database: scan shift through every chain, four-state
reset, power (39.0% and 10.4%), utilization (57.20%) and the views check pass.
The clock report fails::

    func   slow_1p08V_125C  core_clk       3329   1.437   1.614   1.775   0.338
    fail: func slow_1p08V_125C core_clk: skew 0.338 ns over 0.3
    clock_report: FAIL

The latest registers arrive at 1.775 ns against 1.677 ns in release 1.1. They
are on the two range-gate branches, whose gate buffers now drive the new leaves
as well and must keep their sizes and places. The unchanged ``u_write1.queue``
registers moved from 1.677 to 1.760 ns. A fix would be a new gate buffer of its
own for the new leaves of each branch, placed and sized to the branch's mean
arrival. The miss is listed in ``signoff/pending``.

Every own check's fault run on the ECO database (``make
own-checks-faults-eco1``) printed FAIL on its bad input: scan shift, four-state
reset, power, utilization, clock report (skew and slew) and views.

Earlier trials
--------------

The first two trials reused release nets in the new cones, each proved equal by
a Yosys equivalence proof against the new synthesis, to copy fewer cells. In the
first, the pairs were proved in one run, in which each proof takes the other
pairs as equal. Unequal pairs then made some proved ones unsound, and sign-off's
equivalence found 75 registers whose next states differed (the bench still
passed on that netlist). In the second, the pairs were proved again until a run
refused none, and equivalence passed, but setup missed by 0.785 ns: the reused
nets lie on the release paths of the read pointer, and the taps and the long
wires from them to the cones next to the write sides came on top. Reuse was
dropped, and the cones are copied whole.

.. list-table::
   :header-rows: 1

   * - trial
     - cells added / removed
     - setup, slow (ns)
     - ``core_clk`` skew (ns)
     - sign-off
   * - first, one batch proof
     - 2,050 / 345
     - -0.467
     - 0.374
     - equiv, rtl, slack, electrical fail
   * - second, proved until none refused
     - 2,300 / 497
     - -0.785
     - 0.289
     - slack open, the rest pass
   * - third, cones copied whole (release 1.2)
     - 3,534 / 816
     - +0.120
     - 0.338
     - SIGNOFF PASS

Weaknesses
----------

The new registers sit in three chains, and the balance comes from moving chain
ends, which rewires links of every chain. Each timing round of the ECO destroys
and reroutes every net of the patch, to get round a resizer error (RSZ-0074) and
a crash outside the incremental router. The new leaf buffers come in small
clusters (15 for 50 registers), which adds clock-tree power and load.
