First full pass at LAGS 24
==========================

The flow ran from the RTL of commit ``c6eb52b`` (with the bench of ``f38d0da``)
to GDS in about 20 minutes on 8 threads, and ``signoff run signoff/sbc.toml``
then ran every group in both modes at all three corners in about 15 minutes on
10 cores.

Result
------

25 checks passed, among them drc (0 markers), lvs, routing (0 router
violations), antenna, grid, ir, equiv, rtl, gatesim, crossings, coverage and
mutants. The verdict was SIGNOFF FAIL on five checks.

.. code-block:: text

   FAIL  structure    fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[16], ...
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 6 pins over; worst _34071_/A 2.783 ns (at most 2.507)
                      fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_reader.land_clk/X 16 (at most 8)
   FAIL  slack        fail hold/func/fast_1p32V_m40C: -0.050209 ns (at least 0), input_word0[14]_reg/Q to u_deskew0.u_sram/A_DIN[14]; 7 of 8170 endpoints miss
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 262.81 ps (at most 150), result_valid_reg/CLK; 29 of 4032 pins over
   ERROR record       runs/signoff.csv has no row for sbc

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 36,169 (synthesis 34,724)
   * - utilization
     - 62.7% (cells 592,478 um2, macros 486,566 um2, core 1,607.52 x 1,069.74 um)
   * - setup slack, slow, func
     - +0.000 ns
   * - hold slack, fast, func
     - -0.050 ns (7 endpoints, SRAM A_DIN)
   * - clock latency, skew (core_clk, slow)
     - 2.51 ns, 0.56 ns
   * - power, typical, workload run
     - 37.7 mW, of which SRAMs 17.0 mW
   * - static IR drop
     - 0.11% (1.3 mV)
   * - mutants, coverage
     - 96.7% and 75% caught; lines 100%, branches 98.3%

Diagnosis and fixes
-------------------

The unread inputs are the upper half of ``reg_wdata``, which no writable field
uses. They are now listed with that reason.

The clock-pin slew came from a few leaf nets of the tree that reach flops spread
over several hundred microns (``clknet_2_1_0_core_clk_regs``: a buf_8 driving 7
sinks over 764 x 261 um). These are the always-on flops of the synchronizers and
handshakes, which the clustering could not group. Smaller clusters
(``-sink_clustering_size 6 -sink_clustering_max_diameter 40``), shorter buffer
distance, ``-no_insertion_delay`` and ``repair_clock_nets -max_wire_length 100``
or ``200`` all left 46 to 50 pins over 150 ps at the typical corner, measured on
the same placement. A local buf_4 at the centre of each group of flops more than
80 um from their driver brought the worst pin to 118 ps and none over, with
setup and hold at the clock-tree stage unchanged (slow setup -0.018 ns, hold
+0.060 ns). The first buffer of the gated ``u_reader.land_clk`` branch drove 16
buffers, so the flow now splits any clock driver with more than 8 loads.

The hold misses are on the deskew SRAM data inputs at the fast corner, where the
extraction's minimum RC is 0.88 of nominal and the flow had repaired with a
margin of 0.03 ns. The margin after global routing is now 0.08 ns.

Utilization was 62.7% because the core was sized for 56% of the scan netlist
before the clock tree and repairs, which added 24% to the cell area (476,289 to
592,478 um2). The floorplan now takes that growth into account.

LAGS was 24 at 36,169 placed cells. Synthesis gave 34,728 cells at LAGS 24 and
27,940 at LAGS 18, about 1,130 cells a lag with the clock gating of the bank, so
LAGS 20 was chosen as the nearest to 32,000 placed cells (about 31,600
expected).

Not checked in this pass: the project's own scan shift, four-state, power-ratio,
utilization and clock scripts ran on an earlier clock-tree database only
(see the power record), and metal density was not checked by the DRC run.
