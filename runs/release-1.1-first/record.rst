First release 1.1 run
=====================

This run left the ``core_clk`` skew open. The release was built again from a
later commit, whose record is ``runs/release-1.1/``.

Commit ``69bba26`` was cloned afresh into an empty build folder and built with
one ``make signoff``: the flow from synthesis to GDS and the views, ``signoff run
signoff/sbc.toml -j 10 --record``, the project's own checks and their fault runs.
Sign-off passed with 29 checks. Of the own checks, the scan shift, four-state
reset, power, utilization and views checks passed and the clock report failed on
``core_clk`` skew (0.330 ns against 0.30 ns), so ``make signoff`` failed and the
design is not signed off. Each fault run printed FAIL on its bad input, the new
clock-path slew fault run included. ``signoff run signoff/sbc.toml --release
--out build/signoff-release`` on the same build gave SIGNOFF PASS with 30 checks.
``signoff_verdicts.txt``, ``release_verdicts.txt`` and ``own_checks.txt`` hold
the tools' own lines, ``sbc_routed.png`` and ``sbc_clock_tree.png`` (coloured by
region buffer, root and trunk black, ``cfg_clk`` grey) the layout and the tree.

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    SIGNOFF PASS sbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    test=workload: standard cells 15.871 mW (total 32.857 mW, SRAMs 16.986 mW)
    test=partial: standard cells 6.291 mW (total 15.741 mW, SRAMs 9.450 mW)
    test=idle: standard cells 1.867 mW (total 2.736 mW, SRAMs 0.869 mW)
    power: PASS
    fail: func slow_1p08V_125C core_clk: skew 0.330 ns over 0.3
    clock_report: FAIL

Partial-load power
------------------

Four causes of partial-load power that does not follow the load were removed.
The correlator's front registers were clocked at every data step, and with steps
four cycles apart its broadcast went to zero and back between epoch steps, so
the lag multipliers switched three times per step instead of two; the RTL change
of ``c60d72e`` removes both. The carrier data passed a hold delay cell ahead of
the valid mask on 50 bits, which toggled at the port rate; the global-route
stage now leaves the nets ahead of the mask untouched, and the 40 delay cells
that the carrier paths still get sit behind it. The input port buffers are
sg13g2_buf_1 instead of buf_2. The buffers below the three gates held open are
sized down where their registers are early (38 steps).

.. list-table:: Standard-cell power, mW, typical corner, sign-off extraction
   :header-rows: 1

   * - run
     - full
     - partial
     - idle
     - partial / full
     - idle / full
   * - closing run of 1.0 (``511e981``)
     - 15.993
     - 6.540
     - 2.084
     - 40.9%
     - 13.0%
   * - trial with taps sized too (``04c296f``)
     - 15.853
     - 6.224
     - 1.795
     - 39.3%
     - 11.3%
   * - first run of 1.1 (``3f35812``, failed sign-off electrical)
     - 15.871
     - 6.290
     - 1.867
     - 39.6%
     - 11.8%
   * - release 1.1 (``69bba26``)
     - 15.871
     - 6.291
     - 1.867
     - 39.6%
     - 11.8%

.. list-table:: Groups that changed, mW (full / partial / idle), ``power.py --groups``
   :header-rows: 1

   * - group
     - 1.0
     - 1.1
   * - ``u_correlator``
     - 0.928 / 0.600 / 0.003
     - 0.892 / 0.546 / 0.003
   * - ``u_write0``, ``u_write1`` (port buffers and carrier delay cells)
     - 2.128 / 0.868 / 0.236
     - 2.055 / 0.784 / 0.146
   * - ``core_clk`` root and trunk
     - 1.208
     - 1.173
   * - ``core_clk`` clock gates
     - 0.530 / 0.348 / 0.232
     - 0.537 / 0.355 / 0.236
   * - ``core_clk`` below the gates
     - 3.412 / 1.242 / 0.177
     - 3.155 / 1.097 / 0.084
   * - gates held open (branch and flops), ``open_1`` to ``open_3``
     - 0.104 + 0.058 + 0.154 in every run
     - 0.071 + 0.028 + 0.114 in every run
   * - clock tree
     - 5.213 / 2.861 / 1.683
     - 4.929 / 2.690 / 1.560

.. list-table:: Hold delay cells by path, cells and mW (full / partial / idle)
   :header-rows: 1

   * - class
     - 1.0
     - 1.1
   * - carrier ports
     - 50, 0.071 / 0.071 / 0.071
     - 40, 0.045 / 0.015 / 0.000
   * - other ports
     - 184, 0.003 / 0.003 / 0.007
     - 164, 0.001 / 0.001 / 0.003
   * - SRAM inputs
     - 133, 0.119 / 0.029 / 0.000
     - 123, 0.098 / 0.031 / 0.000
   * - scan links
     - 1,087, 0.011 / 0.003 / 0.002
     - 1,057, 0.003 / 0.001 / 0.002
   * - register to register
     - 79, 0.002 / 0.001 / 0.000
     - 58, 0.001 / 0.000 / 0.000
   * - all
     - 1,533, 0.206 / 0.108 / 0.080
     - 1,442, 0.147 / 0.049 / 0.006

The margin on the 40% target is 0.36 points, short of the half point aimed for.
The trial that also sized the taps reached 39.3% but widened the skew (below).

Clock tree
----------

The hub is found by query as the point outside the SRAMs whose longest branch,
routed round the column, is shortest: (710, 681) um in channel A, with branches
of 180 to 964 um (1.0: 314 to 1,197 um). The ``core_clk`` pin did not move.

.. list-table:: Clock report of the release run, registers, ns
   :header-rows: 1

   * - clock, corner
     - least
     - mean
     - largest
     - skew
   * - ``core_clk`` slow
     - 1.250
     - 1.428
     - 1.580
     - 0.330 (1.0: 0.318)
   * - ``core_clk`` typical
     - 0.803
     - 0.934
     - 1.040
     - 0.237
   * - ``core_clk`` fast
     - 0.552
     - 0.650
     - 0.726
     - 0.174
   * - ``cfg_clk`` slow
     - 1.030
     - 1.100
     - 1.144
     - 0.114
   * - ``cfg_clk`` typical
     - 0.650
     - 0.694
     - 0.724
     - 0.074
   * - ``cfg_clk`` fast
     - 0.436
     - 0.464
     - 0.486
     - 0.050

``core_clk`` has 48 buffers ahead of the gates and 1,516 below, 127 gates and
clones at depth 4, registers at depth 8 and no chain; ``cfg_clk`` 4 and 134
buffers, 7 gates. The SRAM clock pins lead the mean register arrival by 0.309
to 0.484 ns at the slow corner. The worst clock-path slew is 0.174 ns at the
slow corner, 0.139 ns at the typical and 0.129 ns at the fast one, the same in
both modes, against the new limit of 0.23 ns (7,304 pins).

The skew did not improve. The hub moved the east region's late branch, but the
spread within each region, where every one of the seven levels adds 20 to 60 ps
with wire length and load, sets the figure. The trial that sized taps down where
early came out at 0.403 ns with two SRAM clock pins outside their lead (0.247
and 0.517 ns), because weak taps on nets of up to 400 um were up to 0.1 ns later
after the global-route repair than the estimate at the tree stage. A trial
sizing trunk drivers showed the same on a 1,000 um branch (140 ps).

Timing and violations
---------------------

.. list-table:: Sign-off slack, ns (all TNS 0)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - +0.285
     - +0.222
   * - func, typical
     - +1.888
     - +0.122
   * - func, fast
     - +2.784
     - +0.050
   * - shift, slow
     - +17.35
     - +0.263
   * - shift, typical
     - +18.26
     - +0.149
   * - shift, fast
     - +18.76
     - +0.066

.. list-table:: Violations by class around the ECO (flow's reports on sign-off extraction)
   :header-rows: 1

   * - class
     - routed, before the ECO
     - after the repair round
     - final
   * - setup, slow
     - +0.026 ns, 0
     - +0.025 ns, 0
     - +0.025 ns, 0
   * - hold, fast
     - -0.016 ns, 9
     - +0.027 ns, 0
     - +0.032 ns, 0
   * - slew, capacitance, fanout
     - 3, 1, 1
     - 0, 0, 0
     - 0, 0, 0

The first run of 1.1 (``3f35812``) failed sign-off's electrical check on one
pin, ``place11452/X`` (sg13g2_buf_1, 305.3 fF against 300 fF), which the ECO's
``repair_design`` had left. The ECO now puts a buf_8 beside a driver whose
routed load is over its limit, as it did for slew, and the release run has none.

Die 1,876,900 um2, core 1,816,800 um2, 33,288 placed cells, utilization 55.68%.

Equivalence of the RTL changes
------------------------------

``make equivalence`` on the committed table (method and assumptions in
``tests/equivalence/README.rst``) ended with ``equivalence: FAIL``, because the
correlator row stayed undecided. The correlator was proved separately, with a
miter of its own and state lemmas that the same run proves, on smtbmc z3; that
miter is not in the repository. ``combine_lane`` and ``deskew_read`` are not
equivalent as separate modules (the lanes now see zero inputs outside a frame,
and a lane may keep a sum that nothing reads), so their changes are proved
together with the packer, where the outputs become equal.

.. list-table::
   :header-rows: 1

   * - unit, reference to candidate
     - result
   * - ``deskew_write``, ``ad22dba`` to ``511e981``
     - PASS, abc pdr, 100 s, latch model, ``scan_en`` free
   * - ``read_to_write`` (read side, lanes and packer), ``ad22dba`` to ``511e981``
     - PASS, abc pdr in 9 stages of proved hints, 372 s, ``scan_en`` low
   * - ``pilot_correlator``, ``511e981`` to ``c60d72e``, committed table
     - UNDECIDED after 1,802 s (abc pdr, ``scan_en`` low); with ``scan_en``
       free it fails, because a scan-enable cycle between epoch steps opens
       the lag clock on different broadcast values
   * - ``pilot_correlator``, same versions, separate miter
     - PASS, smtbmc z3, k-induction with proved lemmas, ``scan_en`` low, LAGS 16

The fault run (``make equivalence-fault``, the absence-gate enable of
``deskew_write`` narrowed) reports FAIL with a trace in 8 s.

Not run or not checked: metal density and IHP's extra DRC rules, as in 1.0.
