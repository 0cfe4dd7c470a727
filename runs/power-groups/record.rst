Power by group and the power ratios
===================================

The routed design of the fourth pass (flow of commit ``6d8ac35``, ``final.odb``
with SHA-1 ``1bf9f610``) misses both power ratios of the specification: idle
standard-cell power is 19.0% of full load (at most 15%) and partial load is
47.6% (at most 40%). This record splits its power by unit and by clock-tree
level, measures how often each clock gate opens against how often its registers
change, ranks the costs that do not follow the load, and measures the RTL
changes that remove the two largest of them that the RTL owns.

Method
------

``tests/power/power.py --groups`` runs the project's power check and then
reports the power of every instance in groups. The figures are those of the
check: the bench's ``workload``, ``partial`` and ``idle`` runs on the netlist in
Verilator, activity copied onto cell pins, OpenROAD at the typical corner with
the sign-off extraction (``typ_1p20V_25C.spef``), whole runs including reset and
configuration. OpenSTA charges the switching power of a net to the cell that
drives it.

The clock tree is walked from ``core_clk`` and ``cfg_clk``. A buffer between a
clock port and a gate is root and trunk, unless the tree builder named it
``delaybuf``, which marks its latency-balancing buffers. Buffers without loads
(the builder's ``clkload`` cells) are dummy loads. A clock gate row holds the
``sg13g2_slgcp_1`` cells with the nets that they drive, and below the gates are
the buffers under them. A flop belongs to the unit of the gate that clocks it,
and a flop on an ungated clock is counted as always-on. A logic cell, hold and
repair buffers included, is charged in equal shares to the units whose
registers, gate enables, SRAM pins or output ports its output reaches. The rows
``u_deskew0`` to ``u_cwbuf1`` are therefore the drivers of the SRAM pins and not
the SRAMs, and ``top`` holds the registers and logic of the top module (the
estimates kept for the weight unit and the commanded profile's load). The groups
add up to the check's standard-cell figure within 0.2%, or the report fails. It
also fails on an instance without a power figure, a missing clock port and a VCD
without the design's scope, and each of these was seen once on such an input.

A second Verilator build writes a VCD of each run. For each gate it counts the
clock edges that the gate passes and those at which at least one flop behind it
changes. The power spent on edges that load nothing is estimated as the branch
and flop power times the share of such edges, which overstates it a little,
because an edge that changes data costs more.

Power by group, routed design
-----------------------------

.. code-block:: text

   test=workload: standard cells 20.434 mW (total 37.420 mW, SRAMs 16.986 mW), 0 of 104172 pins without activity
   test=partial: standard cells 9.721 mW (total 19.172 mW, SRAMs 9.450 mW), 0 of 104172 pins without activity
   test=idle: standard cells 3.885 mW (total 4.754 mW, SRAMs 0.869 mW), 0 of 104172 pins without activity

.. list-table:: Power by group in mW, routed design of the fourth pass
   :header-rows: 1

   * - group
     - full
     - partial
     - idle
   * - ``u_write0``
     - 1.075
     - 0.451
     - 0.145
   * - ``u_write1``
     - 1.038
     - 0.467
     - 0.155
   * - ``u_read``
     - 1.177
     - 0.482
     - 0.009
   * - ``u_correlator``
     - 0.941
     - 0.606
     - 0.003
   * - ``u_noise0``, ``u_noise1``
     - 0.029, 0.032
     - 0.017, 0.019
     - 0.000, 0.000
   * - ``u_weights``
     - 0.107
     - 0.057
     - 0.001
   * - ``g_lane[0]`` to ``g_lane[3]``
     - 0.555, 0.555, 0.534, 0.540
     - 0.323, 0.325, 0.312, 0.317
     - 0
   * - ``g_lane[4]`` to ``g_lane[9]``
     - 0.549, 0.538, 0.465, 0.471, 0.460, 0.454
     - 0.046, 0.045, 0.037, 0.036, 0.034, 0.033
     - 0
   * - ``u_packer``
     - 0.606
     - 0.242
     - 0.001
   * - ``u_reader``
     - 0.699
     - 0.132
     - 0.000
   * - ``u_deskew0``, ``u_deskew1`` (SRAM pin drivers)
     - 0.230, 0.139
     - 0.064, 0.080
     - 0.002, 0.004
   * - ``u_cwbuf0``, ``u_cwbuf1`` (SRAM pin drivers)
     - 0.053, 0.049
     - 0.012, 0.008
     - 0.000, 0.000
   * - ``u_registers``, ``u_config_sync``, ``u_status_sync``
     - 0.003, 0.001, 0.007
     - 0.002, 0.000, 0.004
     - 0.014, 0.001, 0.003
   * - ``top``, reset synchronizers
     - 0.011, 0.000
     - 0.008, 0.000
     - 0.005, 0.000
   * - always-on flops, ``core_clk`` (22), ``cfg_clk`` (14)
     - 0.130, 0.023
     - 0.125, 0.023
     - 0.118, 0.023
   * - ``core_clk`` root and trunk
     - 0.927
     - 0.927
     - 0.927
   * - ``core_clk`` balancing buffers (93 ``buf_16``)
     - 2.177
     - 2.177
     - 2.177
   * - ``core_clk`` clock gates (77)
     - 0.340
     - 0.233
     - 0.139
   * - ``core_clk`` below the gates
     - 5.385
     - 1.940
     - 0.012
   * - ``cfg_clk`` root and trunk, balancing buffers (11 ``buf_16``)
     - 0.055, 0.076
     - 0.055, 0.076
     - 0.055, 0.076
   * - ``cfg_clk`` clock gates (4), below the gates
     - 0.002, 0.002
     - 0.002, 0.002
     - 0.003, 0.007
   * - units
     - 11.316
     - 4.160
     - 0.347
   * - clock tree (with dummy loads, 0.001)
     - 8.965
     - 5.414
     - 3.397
   * - standard cells
     - 20.434
     - 9.721
     - 3.885

Costs that do not follow the load
---------------------------------

The clock tree is 87% of the idle figure, and the balancing buffers alone are
58%. Without them the routed design would read 18.181, 7.468 and 1.632 mW, so
idle would be within its limit (9.0%) and partial load still over (41.1%).

.. list-table:: Ranked by partial-load power, mW
   :header-rows: 1

   * - cause
     - full
     - partial
     - idle
     - owner of the fix
   * - latency-balancing buffers between the root and the gates, 104 ``buf_16``
     - 2.253
     - 2.253
     - 2.253
     - clock tree
   * - root and trunk of both trees
     - 0.982
     - 0.982
     - 0.982
     - clock tree
   * - lane product and sum registers clocked at rounding edges that load only
       the result (31.6% of the lane edges in the partial run, none at full
       load), and the result registers clocked at product edges
     - 0.17
     - 0.37
     - 0
     - RTL, changed (A)
   * - lane operands and wide capture registers toggling before the first frame
       start, when no symbol can be combined (13% of the partial run, 7% of the
       workload run)
     - 0.09
     - 0.33
     - 0
     - RTL, changed (B, C)
   * - port buffers (128 ``buf_2``, 0.124 mW) and hold delay cells (117
       ``dlygate4sd3_1``, 0.169 mW) on ``rx0_data`` and ``rx1_data`` ahead of
       the valid mask, toggling on the data driven between words
     - 0.293
     - 0.293
     - 0.293
     - flow (hold repair)
   * - clock gate cells, of which 0.139 mW while closed
     - 0.340
     - 0.233
     - 0.139
     - fixed
   * - always-on flops (36)
     - 0.153
     - 0.148
     - 0.141
     - fixed
   * - other gates that open on edges that load nothing (lane control 0.036,
       correlator lags 0.064, weight unit control 0.015, packer buffer 0.011 at
       partial load)
     - 0.20
     - 0.13
     - 0.00
     - not changed

The figures of A and B, C are the savings measured on the placed estimate below.
The ports cost the same in every run because the bench drives new data on both
carrier ports in every cycle, which the specification allows, and the routed
netlist puts the port buffers and the hold delay cells between the port and the
mask, so they toggle at the port rate (64 toggles a cycle) whatever the load.
With the delay cells on the masked side they would toggle with the masked words
only (0.80, 0.21 and 0 of the port rate), which would save 0.034, 0.134 and
0.169 mW.

Of the 36 always-on flops, 26 are reset synchronizers, handshake flops and
snapshot and load flags of the two transfers, and the read-slot phase changes in
every cycle. The write-side pending and mismatch flags and the commanded profile
(6 flops, 5.2 uW each while static) could sit behind gates, which would save
about 0.02 mW after the gates' own 1.8 uW each. The specification clocks them in
every cycle, and they were left.

The gate with the most empty edges is the lane control gate in ``u_read`` (5
flops, open on 75.9% of the edges at full load and loading on 8.3%). Narrowing
it would save more at full load than at partial load and would raise the
partial ratio, so it was left. The correlator's lag gates open over the epoch
and load on most of its edges.

.. code-block:: text

   gate                                         flops    full open  load      mW  empty partial open  load      mW  empty    idle open  load      mW  empty
   u_read.u_lane_control_gate                       5        75.9%  8.3%   0.076  0.068        67.4% 36.3%   0.078  0.036         0.0%  0.0%   0.002  0.000
   u_correlator.g_group[1].u_lag_gate             174        11.3%  9.3%   0.265  0.046         6.7%  5.6%   0.163  0.027         0.0%  0.0%   0.002  0.000
   u_weights.u_control_gate                        20        11.5%  1.2%   0.029  0.026         6.4%  0.6%   0.017  0.015         0.1%  0.0%   0.002  0.002
   g_lane[3].u_lane.u_gate                         35        71.8% 67.7%   0.421  0.024        49.3% 46.6%   0.284  0.016         0.0%  0.0%   0.002  0.000
   u_packer.u_buffer_gate                           6        67.7% 67.6%   0.072  0.000        21.9% 12.5%   0.026  0.011         0.1%  0.0%   0.002  0.002
   g_lane[4].u_lane.u_gate                         35        71.8% 67.7%   0.408  0.023         0.5%  0.0%   0.009  0.009         0.0%  0.0%   0.002  0.000
   all gates                                     3592                     11.410  0.491                      4.147  0.260                      0.180  0.031

The lane gates show the rounding edges as loading, because the product and sum
registers change at them, but nothing reads those values. In the partial run
(one symbol every four cycles) each symbol takes three lane edges, of which only
the product and sum edges need the 29 product and sum flops and only the
rounding edge needs the 6 result flops. Before the first frame start the read
profiles hold their reset value 3, so all ten lanes receive the words' LLRs and
the wide capture registers load lanes 4 to 9 at every read. The lane clocks are
closed then, but the multipliers toggle. In the partial run the terms of lanes 4
to 9 toggle only in that time (433 toggles of ``g_lane[4].u_lane.term[9]``, all
before cycle 2004).

Changes
-------

A. ``combine_lane`` has a second gate for the result register. The product and
sum gate opens when the lane's gate enable is set and either ``start`` is set or
``round`` is not, and the result gate when the enable and ``round`` are set. The
result register loads exactly when it did before. Product and sum skip only a
rounding edge that is not also the next symbol's product edge, and the values
that they held there were never used: a symbol's sum is formed at the edge after
its product edge, and a rounding edge never falls on a sum edge, because
captures are at least two cycles apart.

B. The LLRs sent to the lanes are masked with ``in_frame``. A data symbol finds
``in_frame`` set in its capture cycle and in the next one, where its sum is
formed, because a data symbol needs the frame state and an offset load clears it
only after the reads in flight are done.

C. The gates of the capture registers for lanes 4 to 9 also need ``in_frame``. A
word read outside a frame is discarded or is a frame start, which is a pilot
whose lanes 4 to 9 are masked.

Every bench run passes on the changed RTL, with the bench of commit ``ebfead3``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 11 s
   figures: bench_codeword_cycles=384

The netlist runs inside the power check also pass on both estimate netlists
below.

Effect on a placed estimate
---------------------------

The flow of commit ``f01d7cd`` was run to the clock tree three times, on the
frozen RTL, with A, and with A, B and C, each in a build folder of its own. The
netlist and a SPEF from ``estimate_parasitics -placement`` of ``4_cts.odb`` then
went through ``power.py --groups``. The frozen RTL's estimate is within 1.2% of
the routed figures (20.203, 9.621 and 3.838 mW, the same ratios).

The tree builder put 104, 112 and 125 latency-balancing buffers into the three
trees, so these are taken out before comparing. Groups whose logic did not
change, and the repair buffers inside the others, moved by up to 0.05 mW a group
between the three runs (root and trunk 0.898, 0.949 and 0.934 mW), which is the
noise of these figures. The idle differences are within it, apart from the
0.018 mW of the ten new gates.

.. list-table:: Placed estimates, mW
   :header-rows: 1

   * - RTL
     - full
     - partial
     - idle
     - balancing buffers
     - less those, partial / full
     - less those, idle / full
   * - frozen
     - 20.203
     - 9.621
     - 3.838
     - 104, 2.258
     - 7.363 / 17.945 = 41.0%
     - 1.580 / 17.945 = 8.8%
   * - A
     - 20.254
     - 9.471
     - 4.158
     - 112, 2.477
     - 6.994 / 17.777 = 39.3%
     - 1.681 / 17.777 = 9.5%
   * - A, B, C
     - 20.440
     - 9.420
     - 4.414
     - 125, 2.751
     - 6.669 / 17.689 = 37.7%
     - 1.663 / 17.689 = 9.4%

.. list-table:: Groups that changed, placed estimates, mW (full, partial)
   :header-rows: 1

   * - group
     - frozen
     - A
     - A, B, C
   * - lanes 0 to 3
     - 2.123, 1.244
     - 2.040, 1.093
     - 2.025, 1.013
   * - lanes 4 to 9
     - 2.844, 0.221
     - 2.884, 0.210
     - 3.017, 0.069
   * - ``u_read``
     - 1.154, 0.478
     - 1.118, 0.461
     - 1.083, 0.440
   * - ``core_clk`` below the gates
     - 5.408, 1.942
     - 5.199, 1.664
     - 5.060, 1.612
   * - ``core_clk`` clock gates
     - 0.342, 0.234
     - 0.401, 0.256
     - 0.410, 0.260

.. code-block:: text

   frozen RTL
   g_lane[0].u_lane.u_gate                         35        71.8% 71.7%   0.424  0.000        49.3% 49.1%   0.284  0.001         0.0%  0.0%   0.002  0.000
   A, B, C
   g_lane[0].u_lane.u_result_gate                   6        33.8% 32.8%   0.056  0.002        15.6% 15.1%   0.027  0.001         0.0%  0.0%   0.002  0.000
   g_lane[0].u_lane.u_gate                         29        71.8% 71.7%   0.325  0.000        33.7% 33.7%   0.160  0.000         0.0%  0.0%   0.002  0.000

The result flops now see one edge a symbol instead of every lane edge, which
saves at full load too. The ten new gates add 0.018 mW while closed. Setup slack
at the clock-tree stage was +0.047 ns (frozen) and +0.045 ns (A, B, C) at the
slow corner, and the design area grew from 1,024,993 to 1,030,064 um2, most of
it in 108 more ``sg13g2_buf_16`` cells, 21 of them balancing buffers.

Ratios
------

The savings of the placed estimates, taken without balancing buffers, are
applied to the routed figures without theirs. These are estimates: no routed
database with the changes or without balancing buffers was built.

.. list-table:: Routed design, mW
   :header-rows: 1

   * - case
     - full
     - partial
     - idle
     - partial / full
     - idle / full
   * - as built
     - 20.434
     - 9.721
     - 3.885
     - 47.6%
     - 19.0%
   * - less balancing buffers
     - 18.181
     - 7.468
     - 1.632
     - 41.1%
     - 9.0%
   * - and A
     - 18.013
     - 7.099
     - 1.733
     - 39.4%
     - 9.6%
   * - and B, C
     - 17.925
     - 6.774
     - 1.715
     - 37.8%
     - 9.6%
   * - and hold delay cells behind the rx mask (flow, not built)
     - 17.891
     - 6.640
     - 1.546
     - 37.1%
     - 8.6%

Both ratios meet the specification only with a clock tree that has no
latency-balancing buffers. With the routed tree's buffers kept, the same savings
would give 44.7% and 19.7%, and the placed estimate of A, B and C, whose tree got
21 more of them, reads 46.1% and 21.6%.

Not run and open
----------------

- The full flow and sign-off were not run on the changed RTL, only ``lock``,
  ``design``, ``bench`` and ``mutants``. The mutants passed (29 of 30 and 16 of
  20 caught, two proved equal) with the five survivors that the bench's
  documentation argues, and the drawn inversion of the new lane gate enable
  (``start | !round``) was caught by the workload run. The bench and the netlist
  runs of the power check are the evidence that the function is unchanged. No
  equivalence proof between the frozen and the changed RTL was made.
- More gates led the tree builder to more balancing buffers (104, 112, 125).
  If the rebuilt tree still balances latency, the ten result gates add to it.
- The new gate enables of the lanes come from ``start`` and ``round``, which
  are decoded from registers. They were timed only at the clock-tree stage.
- The specification's clock-gating table still names one gate for the product,
  sum and rounding edges of a lane.
- Every figure is at the typical corner with the SRAMs' typical views, over the
  bench's whole runs. The partial and workload runs start with 1,600 and 680
  cycles of words before the first frame start, which weighs B and C more than
  steady operation would.
- The charge of shared logic in equal shares, and the estimate of empty-edge
  power, are conventions of the report and not measurements.

Second round
------------

The first round left the partial ratio close to its limit, so the clock-gate
enables were surveyed again for edges that load nothing, this time on the
design with the clock structure of commit ``4bc63d9``. Of the gates whose empty
edges fall mainly in the partial-load run, only the write units' pointer gates
are worth more than 0.01 mW, and their enable was narrowed (D).

Both runs of this round went through the flow of commit ``497d691`` to the
clock tree, each in a build folder of its own, and then through ``power.py
--groups`` with the netlist and a SPEF from ``estimate_parasitics -placement``
of ``4_cts.odb``, as in the first round. The tree of that commit puts the
ungated flops behind always-open gates (``clk_core_clk_open_N``), which
``groups.py`` could not place in a unit (``TypeError`` in ``group_text``), so
a flop behind a gate outside every unit is now charged to its own unit.

Ranking
~~~~~~~

A saving at full load lowers the reference of both ratios, so the gates are
ranked by the partial-load saving less 0.40 times the full-load saving. The
table sums the layout clones of each gate and both carriers or all lanes where
named so.

.. list-table:: Power on edges that load nothing, placed estimate of commit ``497d691``, mW
   :header-rows: 1

   * - gate
     - flops
     - full
     - partial
     - partial less 0.40 full
     - action
   * - ``u_write0``, ``u_write1`` pointer gates
     - 44
     - 0.000
     - 0.050
     - +0.050
     - changed (D)
   * - correlator lag gates (3)
     - 493
     - 0.142
     - 0.083
     - +0.026
     - none
   * - ``u_packer.u_buffer_gate``
     - 6
     - 0.000
     - 0.010
     - +0.010
     - none
   * - ``u_read.u_stage2_gate``
     - 5
     - 0.042
     - 0.025
     - +0.008
     - none
   * - ``u_read.u_pointer_gate``
     - 54
     - 0.052
     - 0.028
     - +0.007
     - none
   * - ``u_write0``, ``u_write1`` word gates
     - 58
     - 0.075
     - 0.035
     - +0.005
     - none
   * - ``u_read.u_lane_control_gate``
     - 5
     - 0.056
     - 0.027
     - +0.005
     - none
   * - lane product and sum gates (10)
     - 290
     - 0.126
     - 0.039
     - -0.011
     - none
   * - always-open gates of the clock tree (3)
     - 31
     - 0.260
     - 0.260
     - +0.156
     - clock tree

The report counts an edge of a gate cell as empty when none of the flops behind
that cell changes, so a flop that is loaded with its own value (the upper bits
of a pointer, the frame tags of a word, the offset between loads) makes an edge
of its clone look empty although the register as a whole loads. The sum over
clones also depends on how the tree splits a gate: ``u_read.u_stage2_gate``
reads 0.025 mW in this run and 0.006 mW in the run with D, whose ``u_read`` is
unchanged. Apart from D, the rows above open in proportion to the symbol rate
and would save more at full load than their ranking value, which is at most
0.026 mW. The capture, slot, stage 3 and symbol gates of ``u_read`` and the
packer's step gate show no empty edges in this run, and the lane result gates
of the first round are near zero.

D. Absence counter
~~~~~~~~~~~~~~~~~~

In each deskew write unit the absence count (8 flops) and the absent flag
shared the pointer gate, which opens at a word of either carrier. In the
partial run the words of both carriers arrive in the same cycle, so the count
never leaves zero while the gate opens on 21.4% of the edges. In the workload
run the carriers' words alternate, and the count rises and clears in every
cycle, so there the flops load on nearly every open edge.

``deskew_write`` now clocks the count and the flag from their own gate, which
opens for an own word only when the count is not zero, and for a word of the
other carrier alone while the carrier is present. Those are exactly the edges
at which the count or the flag changes. An absent carrier always holds a count
(the flag is set at the limit, which is at least 4, and only an own word clears
both), so the own-word term needs no test of the flag. The registers hold what
they held before at every edge. The write pointer, ``became_absent`` and
``relation_armed`` stay on the pointer gate.

The enable is a port valid ANDed with register terms, the same depth as the
pointer gate's. At the clock-tree stage, with placement parasitics at the slow
corner, ``u_write0.u_silence_gate`` has +0.197 ns of setup slack from
``rx0_valid`` and ``u_write1``'s has +1.15 ns.

Verification
~~~~~~~~~~~~

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 37 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 203 s
   coverage lines     100 % (at least 90), 1004 of 1004 covered
   coverage branches  98.06 % (at least 90), 455 of 464 covered
   mutants all        96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   mutants control    80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

All twelve bench runs pass, and the mutant figures and survivors are those of
the frozen RTL. The branch figure was 456 of 464 (98.28%). The branch that is
no longer reached is the hold case of the count (``deskew_write.sv`` line 238),
because the new gate opens only at an edge that clears, sets or counts. The
drawn mutants did not touch the new enable, so two wrong enables were run by
hand on a copy of the RTL. With ``rx_valid & absent`` in place of the count
test, four runs fail (``BENCH FAIL register 11 read 01070107, expected
00000000`` in the workload run, and the tracking, absent and profiles runs).
Without the flag in the own-word term the bench passes, which the invariant
above predicts. No equivalence proof against the frozen RTL was made.

Effect
~~~~~~

.. list-table:: Branch and flop power of the write units' pointer and absence gates, mW
   :header-rows: 1

   * - RTL
     - full
     - partial
     - idle
   * - commit ``497d691``
     - 0.508
     - 0.147
     - 0.008
   * - with D
     - 0.500
     - 0.090
     - 0.008

.. code-block:: text

   with D
   u_write0.u_pointer_gate                         13        82.6% 82.6%   0.140  0.000        21.4% 21.4%   0.044  0.000         0.0%  0.0%   0.002  0.000
   u_write0.u_silence_gate                          9        82.5% 82.5%   0.114  0.000         0.0%  0.0%   0.002  0.000         0.0%  0.0%   0.002  0.000

.. list-table:: Placed estimates of the whole design, standard cells, mW
   :header-rows: 1

   * - RTL
     - full
     - partial
     - idle
     - partial / full
     - idle / full
   * - commit ``497d691``
     - 16.058
     - 6.455
     - 1.973
     - 40.2%
     - 12.3%
   * - with D, as measured
     - 16.001
     - 6.530
     - 2.064
     - 40.8%
     - 12.9%
   * - commit ``497d691`` less the saving of D
     - 16.050
     - 6.398
     - 1.973
     - 39.9%
     - 12.3%

The change saves 0.057 mW at partial load and 0.008 mW at full load on its own
gates. The whole-design figures of the two runs differ by more than that, for
reasons outside these registers. The netlists were synthesized apart (31,769
and 31,316 cells, design area 986,072 and 983,047 um2), so the placement and
the tree above the gates moved: the ``core_clk`` root and trunk read 1.172 and
1.247 mW in every run, the ten lanes, whose RTL is unchanged, moved by -0.360
and -0.050 mW (full, partial), and the logic charged to the write units (rx
port buffers and masks, outside their flops) rose by 0.048, 0.047 and 0.017 mW
(full, partial, idle). The last row therefore applies the gate saving to the run of
the frozen RTL, as the first round did. Setup WNS at the slow corner of the
clock-tree stage was +0.051 ns and +0.045 ns.

Not run and open
~~~~~~~~~~~~~~~~

- The partial ratio stays within 0.1% of its limit on the placed estimate, and
  the measured run with D reads over it. The remaining gate-enable savings
  ranked above are worth at most 0.03 mW of partial load each, so a further
  margin has to come from the clock tree (``core_clk`` root and trunk and the
  always-open gates, 1.43 mW in every run) or from the rx port path.
- No routed database and no sign-off run was made with D. Its enable was timed
  only at the clock-tree stage, and ``rx0_valid`` to the absence gate has
  +0.197 ns there.
- The saving depends on the carriers' words arriving in the same cycle, as in
  the partial run. With the carriers one cycle apart, the count rises and
  clears at every word and the new gate opens as often as the old one.
- One further run of the flow with D and the clock-tree script of that time,
  before commit ``4bc63d9``, was measured the same way (15.810, 6.335 and 1.868
  mW against 15.926, 6.316 and 1.832 mW without D) and shows the same spread.

After the clock structure
-------------------------

The closing run (commit ``511e981``, ``runs/closing/``) was measured again with
``tests/power/power.py --groups --reuse-activity`` on its final database and
sign-off's typical extraction, from the activity of its power check. The
always-on flops now sit behind clock gates held open, so they count with their
units and the gated branches. The latency-balancing buffers are gone, and the
ungated tree ("root and trunk": root, trunk, region buffers and taps) takes
1.208 mW in every run, against 3.235 mW for the balancing buffers, root and
trunk of the fourth pass. Idle meets its target (13.0%). Partial load is 40.9%,
0.9 points over.

::

    group                            full   partial      idle  partial/full     idle/full
    u_write0                        1.127     0.462     0.154         41.0%         13.7%
    u_read                          1.124     0.457     0.009         40.6%          0.8%
    u_write1                        1.001     0.406     0.082         40.5%          8.2%
    u_correlator                    0.928     0.600     0.003         64.7%          0.3%
    u_reader                        0.684     0.129     0.000         18.8%          0.1%
    u_packer                        0.597     0.242     0.001         40.5%          0.1%
    g_lane[1]                       0.493     0.247     0.000         50.2%          0.0%
    g_lane[0]                       0.492     0.246     0.000         49.9%          0.0%
    g_lane[5]                       0.475     0.009     0.000          1.9%          0.0%
    g_lane[3]                       0.469     0.232     0.000         49.4%          0.0%
    g_lane[4]                       0.466     0.010     0.000          2.1%          0.0%
    g_lane[2]                       0.461     0.228     0.000         49.5%          0.0%
    g_lane[6]                       0.443     0.008     0.000          1.8%          0.0%
    g_lane[9]                       0.431     0.007     0.000          1.7%          0.0%
    g_lane[7]                       0.430     0.008     0.000          1.9%          0.0%
    g_lane[8]                       0.427     0.008     0.000          1.9%          0.0%
    u_deskew0                       0.168     0.051     0.002         30.1%          1.1%
    u_deskew1                       0.166     0.086     0.004         51.8%          2.5%
    u_weights                       0.104     0.057     0.001         54.2%          0.9%
    u_cwbuf1                        0.048     0.007     0.000         14.0%          0.1%
    u_cwbuf0                        0.047     0.011     0.000         23.7%          0.1%
    top                             0.043     0.040     0.036         93.3%         82.7%
    u_status_sync                   0.036     0.034     0.036         93.3%        101.6%
    u_config_sync                   0.031     0.031     0.028        100.2%         92.0%
    u_noise1                        0.030     0.018     0.000         59.9%          0.5%
    u_noise0                        0.029     0.017     0.000         60.1%          0.5%
    u_cfg_reset_core                0.010     0.011     0.010        100.0%        100.0%
    u_core_reset                    0.010     0.010     0.010        100.0%        100.0%
    u_cfg_reset                     0.003     0.003     0.004        100.0%        100.1%
    u_core_reset_cfg                0.003     0.003     0.004        100.0%        100.2%
    u_registers                     0.003     0.002     0.014         85.3%        503.9%
    unassigned                      0.000     0.000     0.000        122.8%        139.9%
    core_clk: root and trunk        1.208     1.208     1.208        100.0%        100.0%
    core_clk: clock gates           0.530     0.348     0.232         65.7%         43.9%
    core_clk: below the gates       3.412     1.242     0.177         36.4%          5.2%
    cfg_clk: root and trunk         0.032     0.032     0.032        100.0%        100.0%
    cfg_clk: clock gates            0.006     0.006     0.006         99.8%        104.1%
    cfg_clk: below the gates        0.025     0.025     0.027         99.1%        109.4%
    units                          10.780     3.680     0.401         34.1%          3.7%
    always-on flops                 0.000     0.000     0.000                            
    clock tree                      5.213     2.861     1.683         54.9%         32.3%
    standard cells                 15.993     6.540     2.084         40.9%         13.0%
    SRAM macros                    16.986     9.450     0.869         55.6%          5.1%

Release 1.1
-----------

The fourth attempt on partial-load power, with the per-group tables before (the
closing run of 1.0) and after (the first release 1.1 run, ``69bba26``), the hold
delay cells by path class and the trials that were not kept, is recorded in
``runs/release-1.1-first/record.rst``. Partial load went from 40.9% to 39.6% of
full load and idle from 13.0% to 11.8%. The sizing of the routed clock tree and
its figures are in ``runs/release-1.1/record.rst``.
