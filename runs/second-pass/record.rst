Second full pass at LAGS 16
===========================

The flow of commit ``ad22dba`` (LAGS 16, the core sized with the measured area
growth, local clock buffers for far flops, clock fanout split, hold margin
0.08 ns at global route) ran from RTL to GDS in about 18 minutes, and the whole
``signoff run`` took about 13 minutes on 10 cores.

Result
------

27 checks passed, drc (0 markers) and lvs among them. The verdict was SIGNOFF
FAIL on slack, electrical and record.

.. code-block:: text

   FAIL  electrical   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_deskew1.u_sram/A_DIN[2] 0.6291 ns (at most 0.5952)
                      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_deskew0.u_sram/A_DOUT[62] 67.81 fF (at most 64)
   FAIL  slack        fail hold/func/fast_1p32V_m40C: -0.044341 ns (at least 0), input_word0[26]_reg/Q to u_deskew0.u_sram/A_DIN[26]; 2 of 7360 endpoints miss
   ERROR record       runs/signoff.csv has no row for sbc: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (LAGS 24)
     - second pass (LAGS 16)
   * - placed cells
     - 36,169
     - 33,549
   * - utilization
     - 62.7%
     - 56.9%
   * - die
     - 1,627.68 x 1,092.42 um
     - 1,671.36 x 1,122.66 um
   * - setup slack, slow
     - +0.000 ns
     - +0.205 ns
   * - hold slack, fast
     - -0.050 ns (7 endpoints)
     - -0.044 ns (2 endpoints)
   * - clock-pin slew, typical
     - 262.8 ps (29 pins over 150)
     - 54.4 ps
   * - clock latency and skew, core_clk slow
     - 2.51 ns, 0.56 ns
     - 2.48 ns, 0.73 ns
   * - clock fanout over 8
     - 1 driver
     - none
   * - power, typical, workload (SRAMs)
     - 37.7 mW (17.0 mW)
     - 37.3 mW (17.0 mW)
   * - static IR drop
     - 0.11%
     - 0.09%

Diagnosis and fix
-----------------

The remaining misses all sit at SRAM pins. The two hold endpoints are deskew
SRAM data inputs whose drivers are the input registers, at the fast corner with
0.88 times nominal capacitance. One A_DIN pin has a long wire from its driver and
one A_DOUT drives a long wire to its capture flop, each just past the SRAM
Liberty's limit. These are repaired by an ECO on the routed database
(``flow/eco.tcl``): repair_design for the slew and capacitance, setup repair by
sizing only, hold repair with a margin of 0.04 ns, and an incremental route of
the touched nets. The first attempt extracted parasitics in the ECO's own
session and the router then stopped with DRT-1010 (non-orthogonal wires),
because extraction rewrites the router's patches. Extraction now runs in a
session of its own that writes only a SPEF. On this database the ECO inserted 2
buffers and 5 hold cells, rerouted 40 nets and ended with 0 router violations.

The bench cell count of ``size`` fell from 34,724 to 26,864 synthesized cells,
because ABC left fewer buffers at LAGS 16.
