ECO 1 trial build (release 1.2)
===============================

ECO 1 was built by ``make eco`` in the working checkout, on the release 1.1
database of ``a1c8202`` (``build/sbc/``, rebuilt unchanged by ``make``), and
signed off with ``signoff run signoff/sbc_eco1.toml --record``. The project's
own checks ran on the ECO database with ``make own-checks-eco1``. There were two
trials. The first failed equivalence, and the cause was found and fixed in the
cut-point proof. The second is the one recorded here and in
``runs/signoff.csv``. It misses setup at the slow corner, so release 1.2 is not
signed off and release 1.1 stays the signed-off release. A ``make signoff`` from
a clean checkout and a ``--release`` run were not made for release 1.2.

Function
--------

The patched bench passes every run on the patched RTL (``signoff run
signoff/sbc_eco1.toml --only lock,design,bench``). On the release 1.1 RTL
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
segments added for them. The five survivors left (29, 97, 101, 103, 107) lie
outside the changed logic.

The ECO
-------

The compare of the two syntheses, register by register, found 30 changed
endpoints (11 ``range_start`` bits of each carrier, the six read-slot flags of
``u_read`` and the two range gates' enables) and 50 new registers. No register
was removed. Of the new cones, 300 nets were proved equal to nets of the release
and reused, which left 1,676 cells to copy (2,919 without reuse). Each release
net that gained a load feeds the new cones through a ``sg13g2_buf_1`` tap at
its driver, and four release loads of registers at the fanout limit moved to
taps. The new registers hang on new leaf buffers and new buffers under the two
range-gate branches (17 clock cells). The new registers were stitched into one
chain and the chain ends shifted, which gives lengths of 460 and 459.

.. list-table::
   :header-rows: 1

   * - figure (sign-off frozen check)
     - value
   * - cells added
     - 2,300
   * - cells removed
     - 497
   * - cells resized, moved
     - 0, 0
   * - nets rerouted
     - 3,638

The goals of ``signoff/sbc_eco1.toml`` bound these at 2,550, 550 and 3,900.

Results before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``a1c8202``)
     - ECO 1, second trial
   * - setup, func slow / typical / fast (ns)
     - +0.194 / +1.848 / +2.751
     - -0.785 / +1.492 / +2.530
   * - hold, func slow / typical / fast (ns)
     - +0.203 / +0.113 / +0.044
     - +0.203 / +0.113 / +0.044
   * - setup, shift slow / typical / fast (ns)
     - +17.35 / +18.26 / +18.76
     - +17.35 / +18.26 / +18.76
   * - hold, shift slow / typical / fast (ns)
     - +0.286 / +0.164 / +0.090
     - +0.245 / +0.139 / +0.078
   * - setup TNS, func slow (ns)
     - 0
     - -44.5 (77 of 7,775 endpoints)
   * - standard-cell power, full / partial / idle (mW)
     - 15.696 / 6.071 / 1.635
     - 16.093 / 6.283 / 1.647
   * - partial and idle ratios
     - 38.7% / 10.4%
     - 39.0% / 10.2%
   * - ``core_clk`` skew, slow / typical / fast (ns)
     - 0.243 / 0.180 / 0.139
     - 0.289 / 0.202 / 0.142
   * - mean insertion, slow (ns)
     - 1.595
     - 1.607
   * - worst clock-path slew, slow / typical / fast (ns)
     - 0.187 / 0.135 / 0.111
     - 0.189 / 0.136 / 0.112
   * - placed cells, utilization
     - 33,349, 55.71%
     - 35,152, 56.84%
   * - scan chain lengths
     - 454, 454, 453 (six)
     - 460 (four), 459 (four)

Sign-off verdict
----------------

The recorded run, with ``signoff/pending`` as it stood before this run::

    OPEN  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.78543 ns (at least 0), u_read.load_stage[0]_reg/Q to u_write1.range1_end[4]_reg/D; 77 of 7775 endpoints miss, by 44.48 ns in all
    FAIL  equiv        fail pending/*: nothing fails under the pending row sbc_eco1:equiv: remove the row
    FAIL  rtl          fail pending/*: nothing fails under the pending row sbc_eco1:rtl: remove the row
    FAIL  electrical   fail pending/*: nothing fails under the pending row sbc_eco1:electrical: remove the row
    SIGNOFF FAIL sbc_eco1 (not signed off): 26 passed; failed: equiv, rtl, electrical; open: slack

Equivalence, RTL, electrical, frozen, goals, placement, routing, antenna, DRC,
LVS, grid, IR, clocks, crossings, power, bench, gatesim, coverage and mutants
pass. The three pending rows were the first trial's and were removed, which
leaves setup as the only open item. The own checks on the ECO database pass:
scan shift through every chain, four-state reset, power (39.0% and 10.2%),
utilization (56.84%), the clock report (skew 0.289 ns, worst clock-path slew
0.189 ns) and the views check.

First trial
-----------

The first trial reused 282 release nets chosen by one batch proof, in which
each pair is proved with the other pairs of the run taken as equal. Pairs
refused in that run left some proved ones unsound, and sign-off's equivalence
then found 75 registers whose next states differed from the synthesis, while
the bench still passed on the netlist. The cut points are now proved again on
their own, round by round, until a run refuses none (six rounds, 300 pairs).
Its figures: setup -0.467 ns, skew 0.374 ns, five release registers at nine
loads, 2,050 cells added and 345 removed.

Causes and what is open
-----------------------

Setup misses by 0.785 ns on paths that start at the read side's load and update
state, pass the read pointer (about 6.6 ns at the slow corner), a tap, and the
range compares of the new cones, which stand next to the write sides, about
600 um from ``u_read``'s flags. The ECO's repair sizes the new cells and buffers
the new nets, but does not restructure them. A fix needs the range compares
formed from the pointer registers ahead of the read side's update select, which
is a change of the RTL patch, or the cones placed between the two units. It is
listed in ``signoff/pending``.

Weaknesses: the proof scripts (``compare.tcl``, ``cut_proof.tcl``) cut the
hold delay cells open in the release database as if they were sequential, which
can only refuse pairs, never prove a false one. The new registers sit on one
chain and the balance comes from moving chain ends, which rewires links of every
chain. The fault runs of the own checks on the ECO database are in
``build/ownchecks_faults_eco1.log`` of this build.
