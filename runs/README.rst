Runs
====

Each row is one run of the flow that decided something. Timing is the flow's
own report at the stage reached, or the sign-off figure where a sign-off run
followed. Hold is the worst of both corners. Area is the placed standard-cell
area without fill. The records beside this file give the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 10 10 10 8 8 14

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - first placement (``place/``)
     - c6eb52b
     - placed
     - +0.030
     - 0
     - -0.576 (before the tree)
     - 
     - 
     - 476,289 at floorplan
   * - first full pass, LAGS 24 (``first-pass/``)
     - c6eb52b
     - GDS, sign-off
     - +0.000
     - 0
     - -0.050
     - 0
     - 0
     - 592,478
   * - clock slew trial (``first-pass/``)
     - a463396
     - clock tree
     - -0.018
     - -0.038
     - +0.047
     - 
     - 
     - 
   * - second full pass, LAGS 16 (``second-pass/``)
     - ad22dba
     - GDS, sign-off
     - +0.205
     - 0
     - -0.044
     - 0
     - 0
     - 546,011
   * - third full pass, with ECO (``third-pass/``)
     - 2dfd48b
     - GDS, sign-off
     - +0.203
     - 0
     - +0.047
     - 0
     - 0
     - 546,107
   * - fourth full pass (``fourth-pass/``)
     - 6d8ac35
     - GDS, sign-off
     - +0.079
     - 0
     - +0.043
     - 0
     - 0
     - 546,782
   * - fifth pass, first clock structure (``clock-structure/``)
     - e962621
     - GDS, sign-off without the RTL checks
     - +0.157
     - 0
     - +0.037
     - 0
     - 0
     - 527,054
   * - sixth pass, gate driver level (``clock-structure/``)
     - 4bc63d9
     - GDS, sign-off
     - +0.099
     - 0
     - +0.029
     - 0
     - 0
     - 526,256
   * - seventh pass, buf_4 taps (``clock-structure/``)
     - 97b95a3
     - GDS, own checks
     - +0.063
     - 0
     - +0.032
     - 0
     - 0
     - 
   * - closing run, ``make signoff`` from a clean clone (``closing/``)
     - 511e981
     - GDS, sign-off, own checks, release
     - +0.282
     - 0
     - +0.053
     - 0
     - 0
     - 524,198
   * - hub and sizing trials from the closing placement (``release-1.1-first/``)
     - 04c296f (uncommitted states before it)
     - global route
     - -0.006 to -0.259 (global route)
     - 
     - +0.067 to +0.080
     - 
     - 
     - 
   * - trial with taps sized (``release-1.1-first/``)
     - 04c296f
     - GDS, sign-off, own checks
     - +0.211
     - 0
     - +0.051
     - 0
     - 0
     - 525,650
   * - first run of 1.1 (``release-1.1-first/``)
     - 3f35812
     - GDS, sign-off failed electrical (one pin at 305.3 fF)
     - +0.285
     - 0
     - +0.050
     - 0
     - 0
     - 525,030
   * - first release 1.1 build, ``make signoff`` from a clean clone (``release-1.1-first/``)
     - 69bba26
     - GDS, sign-off, own checks, release
     - +0.285
     - 0
     - +0.050
     - 0
     - 0
     - 525,050
   * - routed tree sized, trials on that routed database (``release-1.1/``)
     - a1c8202 (uncommitted states before it)
     - final, clock report, power check
     - +0.047 (flow, kept variant)
     - 0
     - +0.030 (flow, kept variant)
     - 
     - 
     - 
   * - release 1.1, ``make signoff`` from a clean clone (``release-1.1/``)
     - a1c8202
     - GDS, sign-off, own checks, release
     - +0.194
     - 0
     - +0.044
     - 0
     - 0
     - 525,570
   * - ECO 1 first trial, batch-proved cut points (``eco1/``)
     - 805f791 (scripts edited during the build)
     - ECO GDS, sign-off, own checks
     - -0.467
     - -17
     - +0.039
     - 0
     - 0
     - 545,612
   * - ECO 1 second trial, cut points proved until none refused (``eco1/``)
     - 9055b4e
     - ECO GDS, sign-off, own checks
     - -0.785
     - -44.5
     - +0.044
     - 0
     - 0
     - 546,050
   * - ECO 1 third trial, cones copied whole (``eco1/``)
     - b322388
     - ECO GDS, sign-off, own checks (skew 0.338 ns)
     - +0.120
     - 0
     - +0.044
     - 0
     - 0
     - 552,592
   * - ECO 1 fourth trial, first build: new gate buffers, clock nets respaced (``eco1/``)
     - 9b4350c with the scripts edited, not committed
     - ECO final database, sign-off slack, frozen, electrical
     - -0.010
     - -0.010
     - +0.044
     - 0
     - 
     - 
   * - ECO 1 fourth trial, release 1.2, ``make signoff`` from a clean clone (``eco1/``)
     - e2092db
     - GDS of both releases, sign-off, own checks, release
     - +0.176
     - 0
     - +0.044
     - 0
     - 0
     - 552,750
   * - release 1.3 trial build, two ECO rounds on the coupling bound (not recorded apart)
     - 0e471a7 with eco.tcl edited
     - final, GDS, views, own checks on the flow's extraction
     - +0.416 (bound -0.665)
     - 0
     - +0.059
     - 0
     - 0
     - 
   * - release 1.3 first run, ``make signoff`` from a clean clone (``release-1.3-first/``)
     - efa2162
     - GDS, sign-off, own checks (skew 0.330 ns, bound -0.487 ns)
     - +0.264
     - 0
     - +0.042
     - 0
     - 0
     - 551,449
   * - release 1.3 trials from that run's routed database: ECO rounds with the balance step between, a third round and buffers on the bound (``release-1.3/record.rst``)
     - 2110a0c, 79b552c
     - last ECO round, own checks on the flow's extraction (skew 0.223 ns, bound passes)
     - +0.423
     - 0
     - +0.038
     - 0
     - 0
     - 
   * - release 1.3 second run, ``make signoff`` from a clean clone (``release-1.3/``)
     - 79b552c
     - GDS, sign-off, own checks (skew 0.223 ns, bound +0.047 ns, fill bound hold -0.0085 ns)
     - +0.423
     - 0
     - +0.038
     - 0
     - 0
     - 554,974
   * - trial on that run's second-round database: third round with a 0.06 ns hold margin (``release-1.3/record.rst``)
     - 2ff5c53 with eco.tcl edited
     - final, filled GDS, fill bound on the flow's extraction (hold -0.0076 ns, setup -0.089 ns)
     - +0.207
     - 0
     - +0.040
     - 
     - 
     - 
   * - release 1.4 trial, framing repair only (``release-1.4/record.rst``)
     - 6b9427a
     - global route, failed (GRT-0116); ABC on the 50k wire-load table
     - -0.431
     - 
     - 
     - congested
     - 
     - 471,389 at synthesis
   * - release 1.4 trial, all repairs before the read-slot compares were split (``release-1.4/record.rst``)
     - 997397c
     - global route, stopped in hold repair
     - -0.330
     - -182.4
     - 
     - 0
     - 
     - 426,554 at synthesis
   * - release 1.4 run, ``make route`` and ``make signoff`` in a clean clone (``release-1.4/``)
     - 845f84e, 0500db7
     - GDS, sign-off, own checks (utilization 59.14%, bound -0.239 ns, fill bound setup -0.026 ns)
     - +0.185
     - 0
     - +0.051
     - 0
     - 0
     - 587,876
   * - release 1.5 trial, shared ties, hold per mode, deskew restructure (``release-1.5/record.rst``)
     - 288b891
     - final database (flow figures; utilization 58.05%, bound -0.221 ns before sign-off)
     - +0.209
     - 0
     - +0.045
     - 0
     - 
     - 568,011
   * - release 1.5 first candidate, the relation change and 21 spare clusters (``release-1.5/record.rst``)
     - a64b61f
     - global route, failed (GRT-0116) in the last incremental route
     - -0.275
     - -12.7
     - 
     - congested
     - 
     - 464,044 at floorplan
   * - release 1.5 run, ``make signoff`` in a clean clone (``release-1.5/``)
     - ee5aafe
     - GDS, sign-off (slack fails), own checks (power 40.5%, bound -0.331 ns, fill bound -0.334 / -0.018 ns)
     - -0.031
     - -0.057
     - +0.037
     - 0
     - 0
     - 566,969
   * - release 1.6 trial, the mended RTL with the read decision restructured (``release-1.6/record.rst``)
     - 9525b57
     - global route (stopped)
     - -0.126
     - -0.549
     - +0.052
     - 0
     - 
     - 428,073 at synthesis
   * - release 1.6 trial, with the relation sums restructured and the relation gate narrowed (``release-1.6/record.rst``)
     - 66e20e0
     - global route (stopped)
     - -0.193
     - -0.524
     - +0.050
     - 0
     - 
     - 
   * - release 1.6 run, in a clean clone (``release-1.6/``)
     - 1f290de
     - GDS, sign-off, own checks (utilization 58.03%, bound -0.527 ns, fill bound -0.208 ns)
     - +0.119
     - 0
     - +0.071
     - 0
     - 0
     - 567,708
   * - release 1.7 trial, placement without the virtual repair's buffers (``release-1.7/record.rst``)
     - 7f7832d
     - ECO repair round (stopped)
     - -0.364 at global route; -1.852 on the coupling bound after the repair round
     - -15.651 at global route
     - +0.050
     - 0
     - 0
     - 58.01% after the repair round
   * - release 1.7 trial, placement only, keeping the second iteration's buffers (``release-1.7/record.rst``)
     - 7f7832d, with -keep_resize_below_overflow 0.3
     - placed (stopped)
     - +0.008
     - 
     - 
     - 
     - 
     - 55.87% placed

   * - release 1.7 run, in a clean clone (``release-1.7/``)
     - 26a49bb (flow, RTL and constraints of 1f425a3)
     - GDS, sign-off (parasitics fails), own checks (utilization 58.41%, partial load 40.3%, bound -0.398 ns, fill bound -0.060 ns)
     - +0.189
     - 0
     - +0.047
     - 0
     - 0
     - 574,700

   * - release 1.8 run, in a clean clone (``release-1.8/``)
     - 5bfb6bd
     - GDS, sign-off, own checks (partial load 40.3%, bound -0.194 ns, fill bound hold -0.0016 ns)
     - +0.355
     - 0
     - +0.051
     - 0
     - 0
     - 563,667

   * - release 1.9 run, one clone built in stages (``release-1.9/``)
     - 51b9807
     - GDS, sign-off, own checks (fill bound setup -0.0016 ns, hold -0.0083 ns)
     - +0.357
     - 0
     - +0.038
     - 0
     - 0
     - 576,727

Sign-off's own figures of the last recorded run are in ``signoff.csv``, which
``signoff run --record`` writes. The power-gating record (``power-gating/``) measured three clock-tree
databases of the RTL as it was gated step by step.
