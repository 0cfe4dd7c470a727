Fourth full pass
================

This pass is the design as the repository now builds it: the RTL frozen at
``ad22dba``, chains that end on flops with a reset, and the ECO with SRAM pin
buffers, antenna repair and a capacitance margin of 30% (flow of commit
``6d8ac35``). Three runs of the ECO stage were made on it, and sign-off ran
after each of the first two.

.. list-table::
   :header-rows: 1

   * - run
     - ECO content
     - sign-off
   * - 1 (``e79a7d7``)
     - SRAM pin buffers (50), antenna repair, capacitance margin 15%
     - 28 passed, electrical failed: ``g_lane[1].u_lane.result[4]_reg/Q``
       327.4 fF (limit 300)
   * - 2 (``6d8ac35``)
     - the same with a capacitance margin of 30% (6 more buffers)
     - 28 passed, electrical failed: the same pin, 327.3 fF
   * - 3 (not kept)
     - buffers on 39 scan links over 150 um, SRAM outputs buffered beyond
       100 um (75 pin buffers)
     - not run: the flow's own final report showed hold misses of -0.179 ns
       (slow) and -0.071 ns (fast) at ``u_cwbuf0.u_sram/A_DIN[0]`` and
       ``u_cwbuf1.u_sram/A_DIN[0]``

Result of run 2
---------------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_lane[1].u_lane.result[4]_reg/Q 327.3 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst g_lane[1].u_lane.result[4]_reg/Q 327.3 fF (at most 300)
   SIGNOFF FAIL sbc (not signed off): 28 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 33,605
   * - utilization
     - 56.9% (cells 546,782 um2, macros 486,566 um2, core 1,651.20 x 1,099.98 um)
   * - setup slack, slow (func, shift)
     - +0.079 ns, +17.39 ns
   * - hold slack, fast (func, shift); slow (func)
     - +0.043 ns, +0.059 ns; +0.224 ns
   * - clock latency, skew, worst clock-pin slew (typical)
     - 2.47 ns, 0.76 ns, 57.4 ps
   * - power, typical, workload run (SRAMs)
     - 37.3 mW (17.0 mW)
   * - static IR drop
     - 0.09% (1.06 mV)
   * - DRC, LVS, router violations, antenna
     - 0, pass, 0, pass
   * - hold delay cells, channel utilization (run 1)
     - 1,809 delay cells; channel A 52.5% (105 delay cells), channel B 35.6% (107)

Diagnosis
---------

The overloaded net is the output of a lane result flop. It feeds three gates
beside it and the scan input of ``u_read.captured1[35]_reg``, 375 um away on the
other side of two SRAMs: the placement strips of the stitcher cross the SRAM
column. In the ECO's own session the net read 0.29 pF of wire at nominal
extraction, and 1.12 times that is what sign-off measures. repair_design did not
buffer it even with a 30% margin. It estimates the parasitics of the nets it
works on again, rather than using the extracted ones, so it sees the long scan
link as shorter than it is.

Run 3 buffered every scan link longer than 150 um beside its driver, which takes
the long wire off the functional net. It also buffered more SRAM outputs and
shifted two codeword SRAM data inputs out of hold, because the hold repair ran
on estimated parasitics for the new nets. It was not kept. The fix for the next
pass is to stitch within the regions west and east of the SRAM column, so that
no scan link crosses it, and to hold-repair again after the ECO's route.

Project checks on run 2
-----------------------

.. code-block:: text

   scan_shift: PASS     8 chains of 453 to 454 flops, 2 lockup latches, 0 mismatches
   reset_xcheck: PASS   600 core and 200 cfg samples, 0 unknown
   utilization: PASS    utilization 56.89%, target 56.0% +/- 2.0 points
   clock_report: PASS   core_clk insertion 2.23 to 2.99 ns (mean 2.47), skew 0.76 ns, func, slow;
                        SRAM clock pins 0.346 to 0.483 ns ahead of the mean register arrival
   power: FAIL          full 20.434 mW, partial 9.721 mW (47.6%, limit 40%), idle 3.885 mW (19.0%, limit 15%)

The fault targets of these scripts (``make own-checks-faults``) were run on the
third pass's database, and that of the four-state check again on this one: each
script reported FAIL on its bad input (a cut chain link, an output flop's reset
tied high, idle and full activity exchanged, a 40% utilization target, a 1 ps
skew limit). The clock report per mode and corner is in
``clock_report_excerpt.txt``.
