Third full pass, with the ECO stage
===================================

The flow of commit ``2dfd48b`` added the scripted ECO on the routed database
(``flow/eco.tcl``) to the second pass's design. Sign-off then ran with
``--record``, which wrote ``runs/signoff.csv``.

Result
------

27 checks passed, slack among them: setup +0.203 ns (func, slow) and hold
+0.047 ns (fast). The verdict was SIGNOFF FAIL on two checks.

.. code-block:: text

   FAIL  antenna      fail nets: 2 nets break an antenna rule: input_word0[33] on Metal3 at place11272/A (ratio 486.14, at most 200.00), net15105 on Metal3 at place11273/A (ratio 296.10, at most 200.00)
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_deskew1.u_sram/A_DIN[2] 0.6288 ns (at most 0.5952)
                      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_deskew0.u_sram/A_DOUT[62] 67.81 fF (at most 64)

The project's own checks ran on this database:

.. code-block:: text

   scan_shift: PASS        8 chains of 453 to 454 flops, 0 mismatches
   reset_xcheck: FAIL      scan_out is 0xxxx000 after both resets
   utilization: PASS       utilization 56.86%, target 56.0% +/- 2.0 points
   clock_report: PASS      SRAM clock pins 0.354 to 0.472 ns ahead of the mean register arrival (func, slow)
   power: FAIL             full 20.450 mW, partial 9.724 mW (47.5%), idle 3.893 mW (19.0%)

Diagnosis and fix
-----------------

The ECO rerouted the nets of its new cells without an antenna pass, so two
rerouted nets broke the ratio. It now repairs antennas and routes again before
fill. repair_design does not act on the SRAM's own pin limits, and the ECO's
extraction is nominal while sign-off takes 1.12 times the capacitance at the
slow corner, so the two SRAM pins stayed just over. The ECO now buffers every
SRAM input whose slew is over 0.5 ns and every SRAM output whose load lies over
150 um away.

Four chains ended on datapath flops without a reset, so ``scan_out[6:3]`` was
unknown after reset in functional mode. The stitcher now ends each chain on a
flop with a reset.

The power ratios stay over their targets. The largest single cost in idle is
the tree builder's latency-balancing buffers between the clock root and the
clock gates (see the power-gating record). No fix was tried in this pass.
