Release 1.1 run
===============

Commit ``a1c8202`` was cloned afresh into an empty build folder and built with
one ``make signoff``: the flow from synthesis to GDS and the views, ``signoff run
signoff/sbc.toml -j 10 --record``, the project's own checks and their fault
runs. Sign-off passed with 29 checks, every own check passed and every fault run
printed FAIL on its bad input, so ``make signoff`` ended without error. ``signoff
run signoff/sbc.toml --release --out build/signoff-release`` on the same build
gave SIGNOFF PASS with 30 checks. ``signoff_verdicts.txt``,
``release_verdicts.txt`` and ``own_checks.txt`` hold the tools' own lines (of the
clock-slew fault run's 40 printed misses, four are kept), ``balance.txt`` the
flow's sizing report of the routed tree, ``sbc_routed.png`` and
``sbc_clock_tree.png`` (coloured by region buffer, root and trunk black,
``cfg_clk`` grey) the layout and the tree.

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    SIGNOFF PASS sbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    test=workload: standard cells 15.696 mW (total 32.682 mW, SRAMs 16.986 mW)
    test=partial: standard cells 6.071 mW (total 15.522 mW, SRAMs 9.450 mW)
    test=idle: standard cells 1.635 mW (total 2.504 mW, SRAMs 0.869 mW)
    power: PASS
    func   slow_1p08V_125C  core_clk       3279   1.434   1.595   1.677   0.243
    clock_report: PASS
    SIGNOFF PASS sbc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The flow up to the routed database is that of the first release 1.1 run
(``69bba26``, ``runs/release-1.1-first/``), and the routed database came out the
same: the new stage's report starts from its skew of 0.331 ns. What changed is
the sizing of the routed clock tree ahead of the ECO.

Cause
-----

The tree stage sizes the tree on global-route parasitics. Tracing every register
of the first run's layout from its clock pin to the root, on the tree stage's
estimate and on sign-off's extraction, showed the estimate about 0.05 ns late on
six of the seven branches and 0.05 ns early on the branch of channel B (region
buffer at (860, 238) um), whose region and tap nets came out 35 ps slower once
routed. That branch holds the latest registers (the
packer's word gate at 1.580 ns), and the branch of channel A next to the hub the
earliest (1.250 ns), so the estimate could not see which branches to slow. The
spread below the taps was 0.22 ns, which left room to bring the skew under the
plan figure by slowing whole branches.

Fix
---

``flow/balance.tcl`` runs after detailed routing on the flow's extraction (which
matched sign-off's to the last digit on the first run's layout) at the slow
corner alone, with latency taken as the clock report takes it. A balance pass
makes a buffer one size smaller where that lifts the registers more than 0.22 ns
before the latest one most, and a power pass then makes the root, trunk drivers,
region buffers and taps smaller, level by level in repeated rounds, while the
skew on the routed wires stays within 0.24 ns. Each
step must keep the net's slew below 0.20 ns and the SRAM clock pins' lead within
0.31 to 0.49 ns. The resized cells keep their place, and their 35 nets are
routed again before the ECO repairs setup and hold. The specification's Clock
structure section gives the rules.

.. list-table:: Sizing of the routed tree (``balance.txt``; the figure after the balance pass is from the trial's report)
   :header-rows: 1

   * - pass
     - steps
     - skew on the routed wires
   * - balance: region buffers 1544, 1536 and 1545, trunk drivers 1557, 1559
       (two steps), 1560 and 1562, taps 1543 and 1529, gate buffers 915 and 1387
     - 12
     - 0.331 to 0.205 ns
   * - power: the root, trunk driver 1558 and 1559, region buffers 1535, 1545,
       1550, 1551 and 1556, and 15 tap steps
     - 23
     - 0.205 to 0.227 ns
   * - after the 35 nets were routed again and the ECO (clock report)
     - 
     - 0.243 ns

After the nets of the resized cells (the root, trunk and region nets among
them) were routed again and the ECO had run, the figure came out 16 ps above
the prediction. The two passes were tried first on the first
run's routed database in a scratch folder, with the ECO, the final stage, the
clock report and the power check run by hand:

.. list-table:: Trials on the first run's routed database
   :header-rows: 1

   * - variant
     - skew (ns)
     - full / partial / idle (mW)
     - partial / full
     - hold delay cells
   * - first release 1.1 run, no sizing (``69bba26``)
     - 0.330
     - 15.871 / 6.291 / 1.867
     - 39.6%
     - 1,442
   * - balance pass only
     - 0.209
     - 15.782 / 6.204 / 1.779
     - 39.3%
     - 1,444
   * - balance and power passes (kept)
     - 0.243
     - 15.696 / 6.071 / 1.635
     - 38.7%
     - 1,503

The power pass was kept: it takes 0.6 points off the partial-load ratio for
34 ps of skew, which leaves 57 ps to the plan figure.

Clock tree
----------

.. list-table:: Clock report of the release run, registers, ns
   :header-rows: 1

   * - clock, corner
     - least
     - mean
     - largest
     - skew
   * - ``core_clk`` slow
     - 1.434
     - 1.595
     - 1.677
     - 0.243 (first 1.1 run: 0.330)
   * - ``core_clk`` typical
     - 0.890
     - 1.012
     - 1.070
     - 0.180
   * - ``core_clk`` fast
     - 0.584
     - 0.678
     - 0.723
     - 0.139
   * - ``cfg_clk`` slow
     - 1.029
     - 1.099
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

The mean ``core_clk`` insertion rose from 1.428 to 1.595 ns at the slow corner,
since sizing only slows branches. ``core_clk`` keeps 48 buffers ahead of the
gates and 1,516 below, 127 gates and clones at depth 4, registers at depth 8 and
no chain; ``cfg_clk`` 4 and 134 buffers and 7 gates. The SRAM clock pins lead the
mean register arrival by 0.407 to 0.469 ns at the slow corner (first run 0.309 to
0.484). The worst clock-path slew is 0.187 ns at the slow corner
(``u_write0.u_relation_gate.u_cell/CLK``), 0.135 ns at the typical and 0.111 ns
at the fast one, the same in both modes, against the limit of 0.23 ns.

Power
-----

.. list-table:: Groups that changed, mW (full / partial / idle), ``power.py --groups``
   :header-rows: 1

   * - group
     - first 1.1 run
     - release 1.1
   * - ``core_clk`` root and trunk (root, trunk drivers, region buffers, taps)
     - 1.173
     - 0.944
   * - ``core_clk`` clock gates
     - 0.537 / 0.355 / 0.236
     - 0.535 / 0.353 / 0.233
   * - ``core_clk`` below the gates
     - 3.155 / 1.097 / 0.084
     - 3.151 / 1.097 / 0.084
   * - clock tree
     - 4.929 / 2.690 / 1.560
     - 4.693 / 2.458 / 1.328

.. list-table:: Hold delay cells by path, cells and mW (full / partial / idle)
   :header-rows: 1

   * - class
     - first 1.1 run
     - release 1.1
   * - carrier ports
     - 40, 0.045 / 0.015 / 0.000
     - 102, 0.114 / 0.030 / 0.000
   * - other ports
     - 164, 0.001 / 0.001 / 0.003
     - 164, 0.001 / 0.001 / 0.003
   * - SRAM inputs
     - 123, 0.098 / 0.031 / 0.000
     - 122, 0.097 / 0.031 / 0.000
   * - scan links
     - 1,057, 0.003 / 0.001 / 0.002
     - 1,057, 0.003 / 0.001 / 0.002
   * - register to register
     - 58, 0.001 / 0.000 / 0.000
     - 58, 0.001 / 0.000 / 0.000
   * - all
     - 1,442, 0.147 / 0.049 / 0.006
     - 1,503, 0.215 / 0.063 / 0.006

The delay cells on carrier-port paths went from 40 to 102, all behind the valid
mask (none is reached from a port through buffers and delay cells alone). The
carrier input registers (``input_word0``, ``input_word1``) arrived 0.12 to
0.00 ns before the register mean in the first run and arrive 0.11 ns before to
0.04 ns after it now, and the port's minimum input delay of 0 ns counts from that
mean, so their hold takes more delay. The added cells cost 0.069 mW at full load
and 0.015 mW at partial load, against the 0.229 mW saved in every run by the
smaller ungated buffers.

Timing and violations
---------------------

.. list-table:: Sign-off slack, ns (all TNS 0)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - +0.194
     - +0.203
   * - func, typical
     - +1.848
     - +0.113
   * - func, fast
     - +2.751
     - +0.044
   * - shift, slow
     - +17.35
     - +0.286
   * - shift, typical
     - +18.26
     - +0.164
   * - shift, fast
     - +18.76
     - +0.090

The worst setup path is now ``rx0_valid`` to ``u_read.write_pointer0[1]_reg``
(+0.194 ns, first run +0.285 ns on another path). Its input delay counts from the
constraints' reference clock pin near the mean arrival, which the late derate
puts at 1.676 ns against 1.523 ns at the capturing register, and its data path
holds a buf_2 on 0.22 pF (0.58 ns) that the ECO, which sizes but does not
buffer, left in place.

.. list-table:: Violations by class around the ECO (flow's reports on sign-off extraction)
   :header-rows: 1

   * - class
     - routed and sized, before the ECO
     - after the repair round
     - final
   * - setup, slow
     - -0.009 ns, 1
     - +0.047 ns, 0
     - +0.047 ns, 0
   * - hold, fast
     - -0.016 ns, 13
     - +0.019 ns, 0
     - +0.030 ns, 0
   * - slew, capacitance, fanout
     - 3, 1, 1
     - 0, 0, 0
     - 0, 0, 0

The flow's reports time the functional constraints with the test ports free, so
their setup figures lie below sign-off's. Before the sizing, the same routed
database read +0.026 ns of setup and 9 hold misses (first run's record).

Die 1,876,908 um2, core 1,816,815 um2, 33,349 placed cells, utilization 55.71%.

Equivalence of the RTL changes
------------------------------

``make equivalence`` on commit ``96bfb18`` (the same RTL and proof table as the
release commit) ended with ``equivalence: PASS`` in about 12 minutes with four
runs side by side:

.. list-table::
   :header-rows: 1

   * - unit, reference to candidate
     - result
   * - ``gated_register`` (enable register model)
     - PASS, abc pdr, 2 s
   * - ``deskew_write``, ``ad22dba`` to ``511e981``
     - PASS, abc pdr, 224 s, latch model, ``scan_en`` free
   * - ``read_to_write`` (read side, lanes and packer), ``ad22dba`` to ``511e981``
     - PASS, abc pdr in 9 stages of proved hints, 430 s, ``scan_en`` low
   * - ``pilot_correlator``, ``511e981`` to the working tree (``c60d72e``)
     - PASS, abc pdr in 2 stages of proved hints, 420 s, ``scan_en`` low

The run times are sums over the runs of a proof. ``make equivalence-fault`` and
``make equivalence-fault-correlator`` each end with the proof reporting FAIL
with a trace (``tests/equivalence/README.rst``).

Not run or not checked: metal density and IHP's extra DRC rules, as in 1.0.
Crosstalk has not been analysed (sign-off's checks list no crosstalk or noise
check), and the sizing left some clock
nets with weaker drivers (trunk driver 1559 and taps 1529 and 1552 are buf_2),
whose slower edges are more open to it; the clock nets also still route partly
on Metal2 (design review R3). The slew limit and the extraction cover the
delay, not the coupling. The antenna repair branch of ``flow/balance.tcl`` has
not run, since neither the trial nor the release had an antenna violation after
the reroute. The reason given for the shift mode's hold false path in
``constraints/shift.sdc`` quotes insertions differing by up to 0.6 ns, and on
this layout they differ by up to 0.65 ns at the slow corner; the reason itself,
that no D pin captures in shift, does not depend on the figure.
