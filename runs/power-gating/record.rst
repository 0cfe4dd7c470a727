Clock gating for idle and partial load
======================================

The first RTL kept 872 flops on the ungated core clock and 89 on the
configuration clock: the carrier input registers (128 flops with load enables,
since the word valid is a port), the write-side queues, counters, read-side
pointers, the status snapshot and the always-on control of the correlator. On a
clock-tree database of the flow at LAGS 24 (typical corner, parasitics estimated
from placement, activity from the bench's workload, partial and idle runs, SRAMs
left out) ``tests/power/power.py`` measured the ratios far over their targets.

Every register group was then put behind a clock gate whose enable is its own
load condition. The input register and write pointer open on the port valid,
the capture registers for lanes 4 to 9 only when the read profile uses them,
the lanes only for data symbols of a frame, the bank's delay lines only from a
pilot until LAGS + 1 steps later, and the counters by their events. A status
snapshot is sent only when the status has changed. The flops left on ungated
clocks are the reset synchronizers, both handshakes, the read-slot phase, the
word-valid flags, the commanded profile and the snapshot resend flag.

.. list-table::
   :header-rows: 1

   * - database
     - ungated flops (core, cfg)
     - full load
     - partial load
     - idle
   * - first RTL
     - 872, 89
     - 27.6 mW
     - 18.4 mW (66.6%)
     - 11.3 mW (41.0%)
   * - gating, first round
     - 
     - 22.9 mW
     - 12.9 mW (56.3%)
     - 5.01 mW (21.9%)
   * - gating, third round
     - 22, 14
     - 21.5 mW
     - 10.3 mW (48.1%)
     - 4.13 mW (19.2%)

In the third round, 107 delay buffers (buf_16) that the tree builder inserts
between the root and the clock gates to balance latency took 2.51 mW in every
run, 61% of the idle figure. Subtracting them from the same database gave 19.0,
7.8 (41.2%) and 1.6 mW (8.6%), which is an estimate and not a rebuilt tree.
``-delay_buffer_derate 0`` still gave 111 such buffers. Both ratios remain over
their targets (idle at most 15%, partial at most 40%) and are listed as open.

The figures rest on estimated parasitics and on the bench's whole runs,
reset and configuration included. They were not repeated on the routed design
in this record.
