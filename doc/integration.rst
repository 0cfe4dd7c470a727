Integration notes
=================

The soft-bit combiner is delivered as one hard macro, ``sbc``, for the top level
of the modem ASIC. It has two clock domains, one supply and no analog pins. The
ports and registers are specified in the interface document, and the internal
timing budgets in the specification (Timing budgets). This note gives what the
chip needs to place, supply, clock, time and test the macro.

The power and clock figures in this note come from the release 1.1 run of
commit ``a1c8202``, which built the layout and the views from a clean checkout,
ran sign-off on them (``SIGNOFF PASS``) and then the project's own checks on the
same database, all of which passed. The pin, supply and port budget figures
come from the closing run of release 1.0, commit ``511e981``, and were not
measured again; the pin positions and supply grid scripts did not change between
the two. The model comparison tables are also those of release 1.0, and the
release 1.1 figures of the same check are given after them. Release 1.2 (ECO 1)
is the current release: its section at the end gives the figures that it
changes (power, clock latency, timing models), measured on the release 1.2
run of commit ``e2092db``; the others stand as measured on release 1.1.

Views
-----

``make views`` (part of ``make all``) writes the views from the final database
to ``build/sbc/views/``. The layout is ``build/sbc/final.gds``.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - view
     - file
     - content
   * - layout
     - ``build/sbc/final.gds``
     - top cell ``sbc``, streamed by ``flow/gds.py`` with the kit's cell and SRAM
       layouts; no metal fill
   * - abstract
     - ``sbc.lef``
     - outline, pins and obstructions (see Outline and pins)
   * - netlist
     - ``sbc.v``
     - final netlist with scan, tie cells and the 65 antenna diodes, without
       filler cells
   * - netlist for LVS
     - ``sbc_pg.v``
     - the same with ``VDD`` and ``VSS`` on every instance, the SRAMs' array
       supply included
   * - parasitics
     - ``sbc_slow.spef``, ``sbc_typ.spef``, ``sbc_fast.spef``
     - sign-off's extraction (see Parasitics)
   * - timing models
     - ``sbc_slow.lib``, ``sbc_typ.lib``, ``sbc_fast.lib``
     - functional mode at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
       (see Timing models)
   * - constraints
     - ``sbc_func.sdc``, ``sbc_shift.sdc``
     - the two modes as signed off, standing alone (see Constraints)

Filler cells hold no devices and are left out of both netlists. The block has
no tap cells, since the kit's rows need none. Antenna diodes are kept in both,
because LVS extracts them as devices.

Outline and pins
----------------

The die is 1,681.44 x 1,130.22 um (1.900 mm2) with its origin at the south-west
corner, and the core starts 10.08 um in from the west and east edges and
11.34 um from the south and north edges. Release 1.8 grew the die from
release 1.2's 1,671.84 x 1,122.66 um. The pins keep their layers, sizes and
positions along their edges, so only the north and east edges and their pins
move out. The abstract has 296 pins, 294 signal
pins and the two supplies. Every signal pin is a 0.20 um wide shape reaching
0.72 um in from its edge, on Metal3 at the west and east edges (pitch 2.52 um)
and on Metal2 at the north and south edges (pitch 2.88 um). Positions are
measured along the edge from the south-west corner.

.. list-table:: Pins
   :header-rows: 1
   :widths: 34 10 10 22 24

   * - ports
     - edge
     - layer
     - from (um)
     - to (um)
   * - ``rx1_data[63:0]``, ``rx1_valid``
     - west
     - Metal3
     - 619.08
     - 780.36
   * - ``rx0_data[63:0]``, ``rx0_valid``
     - west
     - Metal3
     - 939.12
     - 1,100.40
   * - ``dec_data[59:0]``, ``dec_valid``, ``dec_ready``, ``dec_first``, ``dec_last``
     - east
     - Metal3
     - 225.96
     - 384.72
   * - ``core_clk``, ``core_rst_n``, ``cfg_rst_n``, ``acm_profile[1:0]``, ``acm_update``
     - north
     - Metal2
     - 503.04
     - 517.44
   * - ``reg_ack``, ``reg_addr[7:0]``, ``reg_rdata[31:0]``, ``reg_req``, ``reg_write``, ``cfg_clk``, ``reg_wdata[31:0]``
     - north
     - Metal2
     - 1,326.72
     - 1,660.80
   * - ``scan_out[7:0]``, ``scan_in[7:0]``
     - south
     - Metal2
     - 321.60
     - 364.80
   * - ``scan_en``, ``scan_mode``
     - south
     - Metal2
     - 514.56
     - 517.44

Signals are routed on Metal1 to Metal5, the grid uses Metal1, Metal5 (over the
SRAMs) and TopMetal1, and TopMetal2 is free for the chip. The abstract
obstructs Metal1 to Metal5 and TopMetal1 over the whole outline except one
spacing of the layer around each pin, so that a pin can be reached from outside
the edge and the supply straps from above. It has no shape on TopMetal2 and no
antenna figures (see Known limitations).

Supply
------

``VDD`` and ``VSS`` are 28 vertical TopMetal1 straps each, 2.2 um wide and
running the full height of the die at a pitch of 60 um. The first ``VSS`` strap
starts at x = 28.98 um and the first ``VDD`` strap at x = 33.38 um, 4.4 um east
of it. The straps are the supply pins. The chip crosses them with horizontal
TopMetal2 straps and must place TopVia2 at every crossing of a strap of the
same net.

The specification allows a static drop of 3% per rail, and the drops of the
block and of the chip add. The block's share is 0.5% (6 mV) and the chip's
2.5% (30 mV), from its supply to the TopVia2 at the crossings.

.. list-table:: Static drop of the block (typical corner, workload run, 32.9 mW with the SRAMs)
   :header-rows: 1

   * - net
     - drop
     - where
   * - ``VSS``
     - 0.88 mV (0.073%)
     - ``clk_core_clk_trunk_1591``
   * - ``VDD``
     - 1.05 mV (0.087%)
     - ``clk_core_clk_trunk_1593``

Sign-off feeds each net over the whole length of its straps, which stands for
crossings close together. A strap fed only at its two ends adds i r L^2 / 8,
with the block's 27.4 mA spread over 28 straps (about 0.87 uA per um), the kit's
0.021 ohm per square on a 2.2 um strap (9.5 mOhm per um) and L = 1,130.22 um,
which gives 1.3 mV (0.11%). The 0.5% share therefore holds for any crossing
pitch, even with twice the mean current in one strap. The drop with feeds at
actual crossings has not been analysed.

Power
-----

Power is reported on the final database at the typical corner, with the typical
SPEF and the activity of the testbench's three runs on the netlist. The
specification's ratios apply to the standard cells alone.

.. list-table:: Power at the typical corner (release 1.1 run)
   :header-rows: 1
   :widths: 16 16 18 16 16 18

   * - load
     - testbench run
     - standard cells (mW)
     - of full load
     - limit
     - SRAMs, estimate (mW)
   * - full
     - ``test=workload``
     - 15.696
     - 100%
     - 
     - 16.986
   * - partial
     - ``test=partial``
     - 6.071
     - 38.7%
     - 40%
     - 9.450
   * - idle
     - ``test=idle``
     - 1.635
     - 10.4%
     - 15%
     - 0.869

Both ratios are within their limits, and the power check passed. The SRAM figures are estimates. They rest on the kit's typical
SRAM Liberty view, which gives one scalar energy per pin event with no
dependence on slew or load, and on pin activity from the kit's behavioural SRAM
model. Sign-off's own power check reports 32.57 mW for the full-load run, and
the project's check puts 16.99 mW of it in the SRAMs. The block draws about 27.1 mA from the
1.2 V supply.

Clocks
------

``core_clk`` (120 MHz) and ``cfg_clk`` (40 MHz) are asynchronous. Every
crossing between them is synchronized inside the block, so the chip needs no
timing relation between the two. Each clock has its own tree inside the block,
which starts at the pin and has no added delay cells. The ``core_clk`` branches
are balanced by making the tree's own buffers smaller on the routed wires
(specification, Clock structure). ``core_clk`` passes eight cells from the pin to
every register and ``cfg_clk`` seven, as the clock report counts them, so the
mean insertion at the slow corner is about 1.6 ns for ``core_clk`` and 1.1 ns for
``cfg_clk``. The ``core_clk`` mean is 0.92 ns lower at the fast corner than at the
slow one (0.78 ns in release 1.0), and the port budgets count from each corner's
mean.

.. list-table:: Clock latency from the clock pin, rising edge (release 1.1 run)
   :header-rows: 1
   :widths: 12 10 14 14 16 16 18

   * - clock
     - corner
     - model, least (ns)
     - model, largest (ns)
     - registers, least (ns)
     - registers, largest (ns)
     - registers, mean (ns)
   * - ``core_clk``
     - slow
     - 1.074
     - 1.663
     - 1.434
     - 1.677
     - 1.595
   * - ``core_clk``
     - typical
     - 0.669
     - 1.066
     - 0.890
     - 1.070
     - 1.012
   * - ``core_clk``
     - fast
     - 0.443
     - 0.725
     - 0.584
     - 0.723
     - 0.678
   * - ``cfg_clk``
     - slow
     - 0.959
     - 1.105
     - 1.029
     - 1.144
     - 1.099
   * - ``cfg_clk``
     - typical
     - 0.605
     - 0.704
     - 0.650
     - 0.724
     - 0.694
   * - ``cfg_clk``
     - fast
     - 0.408
     - 0.476
     - 0.436
     - 0.486
     - 0.464

The model columns are the ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, taken over every register and SRAM clock pin with an ideal edge at the
clock pin and no derate. The register columns come from the project's clock
report, which drives the pin with a sg13g2_buf_4 as sign-off does and takes the
mean of the early and late arrival under the 5% derate. Where both reach the
same pins (the largest latency, and the least of ``cfg_clk``), the register
figures lie up to 0.07 ns above the model's.

The SRAM clock pins lead the registers on purpose and carry the least
``core_clk`` latency. Their lead on the mean register arrival is 0.41 to
0.47 ns at the slow corner, 0.25 to 0.31 ns at the typical corner and 0.16 to
0.21 ns at the fast one. The ``core_clk`` skew over all its registers is
0.243 ns at the slow corner, 0.180 ns at the typical corner and 0.139 ns at the
fast one, within the clock report's 0.30 ns at the slow corner. Every
clock-tree pin is held to a slew of 0.23 ns by the block's constraints, and the
worst in that run was 0.187 ns at the slow corner.

The models count setup, hold and clock-to-output from the clock pin, with the
block's latency inside them, so timing at the chip level is right whatever the
chip's latency. To give the block's ports the margins of the budgets below, the
chip's tree delivers the edge at each clock pin earlier than at its own
registers that exchange data with the block, by the block's mean register
latency of that corner (for ``core_clk`` 1.60 ns at the slow corner and
0.68 ns at the fast one). The chip's tree builder takes that offset from the
register mean of the table, because the models' clock tree path arcs give only
the least and largest latency.

Port budgets
------------

The block is signed off with the port delays below, counted from the mean
clock arrival at its registers, that is from the edge at the pin plus the mean
latency of the table above. An input must arrive no later than the maximum
delay after that mean arrival and change no earlier than the minimum delay. An
output is valid no later than one period less the maximum delay after the mean
arrival, and changes no earlier than the minimum delay after it.

.. list-table::
   :header-rows: 1
   :widths: 42 14 22 22

   * - ports
     - clock
     - input delay, max / min (ns)
     - output delay, max / min (ns)
   * - ``rx0_*``, ``rx1_*``
     - core_clk
     - 3.75 / 0
     - 
   * - ``dec_ready``
     - core_clk
     - 3.3 / 0
     - 
   * - ``dec_data``, ``dec_valid``, ``dec_first``, ``dec_last``
     - core_clk
     - 
     - 3.3 / 0
   * - ``acm_profile``, ``acm_update``
     - core_clk
     - 4.5 / 0
     - 
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - cfg_clk
     - 10 / 0
     - 
   * - ``reg_ack``, ``reg_rdata``
     - cfg_clk
     - 
     - 10 / 0
   * - ``scan_in``, ``scan_out``, functional mode
     - core_clk
     - 2.5 / 0
     - 2.5 / 0
   * - every port, shift mode (40 ns)
     - its clock
     - 12 / 0
     - 12 / 0

The resets are bounded at one core period (8.333 ns) in functional mode and
one shift period (40 ns) in shift mode, with no hold check, because assertion
is asynchronous and release is synchronized. Sign-off drives every input with a
sg13g2_buf_4 and loads every output with 10 fF.

Constraints
-----------

``sbc_func.sdc`` and ``sbc_shift.sdc`` are the project's two mode files as
sign-off reads them on the final database, written back out by OpenSTA with
plain numbers and without the port driver and load. They read no other file.
Each port delay names the register clock pin that stands for the mean arrival.
In the release 1.1 views this is ``u_read.write_pointer0[3]_reg/CLK`` for
``core_clk`` and ``snapshot[60]_reg/CLK`` for ``cfg_clk``, each within 1 ps of its
clock's mean at the slow and fast corners, measured with the functional SDC and
sign-off's parasitics on the final database. Sign-off chooses the
pin for each corner on its own, so its references may differ by these amounts.
The derate of 5% on cells and nets and the clock uncertainties are those of
sign-off.

Parasitics
----------

The SPEF files are the flow's OpenRCX extraction with the kit's rules and
sign-off's cut resistances. The kit's rules are nominal only, so the
capacitance is scaled in each file's ``*C_UNIT`` line, by 1.12 at the slow
corner and 0.88 at the fast one, as sign-off does. Resistance is not scaled.
Each file equals sign-off's extraction at its corner apart from the date line,
which the views check confirms.

Timing models
-------------

Each model is written by OpenROAD's ``write_timing_model`` in a session with
only that corner's Liberty and parasitics loaded, since with several corners
loaded the fast model takes the slow corner's clock-to-output. The models
assume:

- the functional mode (``scan_en`` and ``scan_mode`` low), with the
  functional SDC's clocks, uncertainties, case analysis and exceptions;
- an ideal transition at every input and the clock pins, since the view SDC
  has no driving cell, so setup and hold are single values;
- clock-to-output tables over the load at the pin, which add to the block's own
  wire from each output buffer (2 fF for most outputs, 20 to 27 fF for
  ``reg_rdata``);
- no derate and no clock uncertainty inside any arc, so the chip applies its
  own;
- recovery checks, which appear as setup arcs of ``core_rst_n`` and
  ``cfg_rst_n`` to both clocks;
- one clock-to-output per output and transition, the latest, used for hold as
  well.

The inputs ``scan_en`` and ``scan_mode`` and the unread ``reg_wdata[31:16]``
have no arcs. ``make check-views`` times each model against the block on the
final database at its corner (tests/README, Hand-off views). Setup and hold at
every input, the late clock-to-output at every output, with no load and with
10 fF, and the clock latencies must agree within 5 ps. The model's early
clock-to-output may lie up to 100 ps later than the block's, and the chip keeps
that hold margin on every path that starts at a block output.

.. list-table:: Model against block, largest difference per class
   :header-rows: 1
   :widths: 12 22 12 54

   * - corner
     - class
     - figures
     - largest difference, model less block
   * - slow
     - setup / hold
     - 340 / 336
     - -0.1 ps (``rx1_valid``) / -0.1 ps (``reg_write``)
   * - slow
     - clock-to-output, late / early
     - 208 / 208
     - +0.3 ps (``reg_rdata[0]``) / +84.7 ps (``scan_out[1]``)
   * - slow
     - the same at 10 fF
     - 208 / 208
     - -1.5 ps (``reg_rdata[22]``) / +84.6 ps (``scan_out[1]``)
   * - typical
     - setup / hold
     - 340 / 336
     - -0.1 ps / -0.1 ps
   * - typical
     - clock-to-output, late / early
     - 208 / 208
     - -0.2 ps / +67.1 ps (``scan_out[1]``)
   * - typical
     - the same at 10 fF
     - 208 / 208
     - -1.5 ps / +67.0 ps
   * - fast
     - setup / hold
     - 340 / 336
     - +0.1 ps / +0.1 ps
   * - fast
     - clock-to-output, late / early
     - 208 / 208
     - +0.2 ps / +55.1 ps (``scan_out[1]``)
   * - fast
     - the same at 10 fF
     - 208 / 208
     - -1.4 ps / +54.9 ps
   * - all
     - clock latency, least / largest
     - 4 / 4 per corner
     - 0.1 ps

The check passed with no fault in the LEF or the models. The largest early
clock-to-output difference, 84.7 ps at the slow corner, leaves 15.3 ps of the
100 ps hold margin that the chip keeps. In the release 1.1 run the check passed
again with no fault. Setup, hold, late clock-to-output and latency agreed within
1.4 ps at every corner, and the largest early clock-to-output difference was
85.0 ps at the slow corner, 64.6 ps at the typical and 50.0 ps at the fast one,
all at ``scan_out[2]``. Without load, the early clock-to-output
of the decoder port lies 53 to 69 ps before the model's figure at the slow
corner and 38 to 44 ps at the fast one, that of the register port 36 to 45 ps
and 21 to 26 ps, and that of the scan outputs 55 to 85 ps and 38 to 55 ps. The
gap comes from the different early and late loads and slews that the timer uses
along the clock tree and the output path, which a single arc cannot hold.

.. list-table:: Largest figures of the block, model boundary
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - setup, carrier port
     - 2.467 (``rx0_valid``)
     - 1.389
     - 0.862
   * - hold, carrier port
     - 0.924 (``rx0_data[8]``)
     - 0.622
     - 0.454
   * - setup, register port
     - 7.884 (``reg_req``)
     - 4.734
     - 3.027
   * - hold, scan input
     - 0.936 (``scan_in[0]``)
     - 0.655
     - 0.486
   * - clock-to-output, decoder port
     - 2.191 (``dec_data[10]``)
     - 1.407
     - 0.960
   * - clock-to-output, register port
     - 4.003 (``reg_rdata[24]``)
     - 2.458
     - 1.613
   * - clock-to-output, scan output
     - 3.670 (``scan_out[2]``)
     - 2.291
     - 1.494

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and
released through a two-flop synchronizer in their own clock. Each must be held
low for at least 50 ns and at least two ``cfg_clk`` periods, with both clocks
running. The specification (Resets) sets no order between them, and gives the
effect of each alone. The interface document gives what the ports do meanwhile.
At power-on both must be low together for at least 50 ns, because the core's
copy of its tracked offset has no reset and is dropped only when both ports are
low at one ``core_clk`` edge. In shift mode both resets reach the flops straight
from the pins, so the tester holds them high.

Scan
----

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``,
shifted with ``scan_en`` and ``scan_mode`` high at up to 25 MHz, with both
clock pins driven from the one test clock. Every flop of the block is on a
chain.

.. list-table:: Chains
   :header-rows: 1

   * - chain
     - flops
     - clock domains
   * - 0, 1
     - 454 each
     - core_clk
   * - 2
     - 453
     - 105 core_clk, 348 cfg_clk
   * - 3 to 7
     - 453 each
     - core_clk

Chain 2 holds the configuration flops as one block in its middle, between 52
core flops ahead and 53 behind, with a lockup latch (sg13g2_dllrq_1,
``scan_lockup_0`` and ``scan_lockup_1``) at each end of the block, so every
chain starts and ends on a core flop. The other chains have no lockup latch. In ``scan_mode`` the
internal resets come straight from the reset pins and the four SRAMs are
disabled (``A_MEN`` low), so they neither read nor write, and their outputs
are not observed through the chains.

The SRAMs expose nothing to test at the block's pins. Their BIST ports are tied
inactive (``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN`` and
``A_BIST_CLK`` low, address, data and mask zero), ``A_DLY`` is tied high as
the datasheet asks, and the bit mask ``A_BM`` is all ones. The SRAMs therefore
have no test access of their own and are exercised only through the functional
datapath.

Metal fill and density
----------------------

The GDS is filled after it is streamed from the final DEF. ``flow/gds.py``
writes ``final_unfilled.gds``, and ``flow/metal_fill.py`` adds fill in the top
cell on the kit's filler datatype (22) and writes ``final.gds``. Fill is cut
from tiles on a fixed grid at the spacings below from every drawn shape, and
none lies over the SRAMs or within its spacing of the die edge. Activ fill lies
only outside the cell outlines, GatPoly needs none, and TopMetal2 is left to
the chip. The database holds no fill, so routing, extraction and the timing
views do not see it.

.. list-table:: Density of release 1.3 (the kit's density deck on the filled GDS)
   :header-rows: 1

   * - layer
     - spacing to drawn shapes (um)
     - tile, gap (um)
     - density
     - kit bounds
   * - Activ
     - 0.42 (1.1 to GatPoly and Cont)
     - 5, 0.42
     - 36.92%
     - 35 to 55%
   * - GatPoly
     - no fill
     -
     - 23.04%
     - at least 15%
   * - Metal1
     - 1.0
     - 5, 0.42
     - 39.45%
     - 35 to 60%
   * - Metal2
     - 1.0
     - 5, 0.42
     - 38.84%
     - 35 to 60%
   * - Metal3
     - 1.0
     - 5, 0.42
     - 38.85%
     - 35 to 60%
   * - Metal4
     - 2.0
     - 5, 0.42
     - 44.30%
     - 35 to 60%
   * - Metal5
     - 1.0
     - 5, 0.42
     - 46.12%
     - 35 to 60%
   * - TopMetal1
     - 3.05
     - 10, 3.05
     - 38.46%
     - 25 to 70%
   * - TopMetal2
     - no fill
     -
     - 0%
     - the chip's (TM2.c asks 25% over the chip)

No 800 um window of Activ or Metal1 to Metal5 lies outside the kit's bounds.
The kit's TopMetal2 minimum cannot hold in a block whose TopMetal2 is the
chip's, so sign-off's density option is off and ``make check-density`` runs the
kit's deck and holds every other layer to its bounds. The chip fills
TopMetal2 over the macro.

Sign-off's extraction reads the database, so the fill's capacitance is not in
the SPEF or the timing models. ``make check-fill-cap`` bounds it with the fill
taken as grounded and as full planes wherever it lies over or under a wire.
On release 1.2's layout that bound cost the worst setup path 0.187 ns (slack
-0.010 ns), fill beside the wires alone 0.026 ns, and hold stayed positive. On
release 1.3 (second run) setup holds on the bound (+0.077 ns), but hold at the
fast corner is -0.0085 ns on the input port path ``rx0_data[0]`` to
``input_word0[0]_reg``, from the load on its capture clock's nets; with fill
beside the wires alone it is +0.034 ns. The bound takes floating fill as
grounded planes, so it is an upper bound. Until the block holds it, the chip
should keep at least 10 ps of extra hold margin on the block's data inputs
(the bound misses by 8.5 ps on ``rx0_data[0]``, and the check names only the
worst path), or take the fill into its own extraction.

Known limitations
-----------------

- The models give one clock-to-output, the latest, so the chip keeps the hold
  margin given under Timing models on paths from the block's outputs.
- The models hold no derate. The chip's cell derate reaches their
  clock-to-output arcs, but not the setup and hold values, which already
  include the block's internal paths without the 5% that sign-off applies.
  Those paths are signed off at the block level within the port budgets above.
- There is no model of shift mode. Scan timing at the chip level uses
  ``sbc_shift.sdc`` with the netlist and parasitics, or the 12 ns budgets.
- The kit's fast SRAM view is characterized at -55 C, not at the -40 C of the
  cells' fast corner, so fast-corner figures of paths through an SRAM rest on
  that view.
- The abstract has no antenna figures (gate and diffusion area per pin), since
  ``write_abstract_lef`` writes none, so the chip's antenna check cannot see the
  block's input gates. Every used input drives one buffer or hold delay cell.
- The IR drop with feeds at the chip's actual crossings has not been analysed.
- The SRAM power is an estimate from the kit's typical SRAM Liberty view and
  behavioural model (see Power).
- The models were compared with the block with no load and with 10 fF at the
  outputs, and not with flat timing of a chip.

Release 1.2 (ECO 1)
-------------------

Release 1.2 is the release for the chip, and release 1.1's views are replaced
by those under ``build/sbc_eco1/views/``. The ECO changes no port, pin, pin
order, outline or supply: sign-off's frozen check holds ports, pins, pin order,
outline, placement and clock tree against the release 1.1 database, with only
the ECO's removed cells, new clock buffers and new registers excepted. The LEF
abstract is therefore that of release 1.1 apart from its obstructions.

The timing models were written again from the ECO database of the release 1.2
run (``runs/eco1/record.rst``), one corner a session as for release 1.1.
``eco/eco1/compare_models.py`` compares them with release 1.1's, arc by arc,
where an arc is a pin, its related pin, its timing type and one table, and its
figure the largest value of the table. Of the 1,100 arcs, 821 at the slow corner move by less than 10 ps (1,028 at
typical, 1,040 fast). The largest changes are the hold of ``rx0_data[60]`` and
``rx1_data[60]``, the frame-start tags (+0.688 and +0.328 ns at the slow corner,
+0.254 and +0.127 ns fast), because the tag now also sets the frame-start flags
of the missing ranges through the range gate; the clock-to-output of
``scan_out[6]`` (-0.602 ns slow) and ``scan_out[2]`` (+0.200 ns) and the setup
and hold of ``scan_in[6]`` (0.20 ns), whose chains begin and end at other flops
after they were rebalanced; and the setup of ``rx0_valid`` and ``rx1_valid``
(+0.185 and +0.153 ns slow), whose release paths to the read pointers carry the
new cones' loads. The specification's
input delays still hold at the port, and sign-off's port budgets pass in both
modes. The views check passed on the ECO database.

.. list-table:: Release 1.2 figures that change (release 1.2 run)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - ``core_clk`` skew, slow / typical / fast (ns)
     - 0.243 / 0.180 / 0.139
     - 0.244 / 0.180 / 0.140
   * - ``core_clk`` registers' mean latency, slow (ns)
     - 1.595
     - 1.598
   * - ``core_clk`` registers' latest latency, slow (ns)
     - 1.677
     - 1.678
   * - worst clock-path slew, slow / typical / fast (ns)
     - 0.187 / 0.135 / 0.111
     - 0.181 / 0.135 / 0.111
   * - standard-cell power, full / partial / idle (mW)
     - 15.696 / 6.071 / 1.635
     - 16.017 / 6.235 / 1.648
   * - partial and idle ratios
     - 38.7% / 10.4%
     - 38.9% / 10.3%
   * - SRAM power, full / partial / idle (estimate, mW)
     - 16.986 / 9.450 / 0.869
     - 16.986 / 9.450 / 0.869
   * - setup slack, func slow (ns)
     - +0.194
     - +0.176
   * - hold slack, func fast (ns)
     - +0.044
     - +0.044
   * - placed cells, utilization
     - 33,349, 55.71%
     - 36,079, 57.21%

Release 1.3
-----------

Release 1.3 is not signed off (see the README), and release 1.2 remains the
release for the chip. Its views are written under ``build/sbc/views/`` by a
build of ``79b552c``. The figures below are those of release 1.3's second run
(``runs/release-1.3/record.rst``).

The macro is a drop-in replacement for release 1.2. The floorplan places every
pin from the committed table of release 1.2's LEF
(``tests/lef_compare/release-1.2.tsv``), and ``make check-lef`` compares the
release 1.3 abstract and DEF with that table: the size, the 296 pins with their
462 rectangles on their layers in their order, the supply pins, the die and the
core are equal, with 0 differences. Only the obstructions may differ.

.. list-table:: Spare clusters by region
   :header-rows: 1

   * - region
     - clusters
   * - west of the SRAM column
     - 18
   * - channel A (between the deskew SRAMs)
     - 5
   * - channel B (between the codeword SRAMs)
     - 5
   * - east of the SRAM column
     - 12

Each cluster (``spare_NN``) holds 2 ``sdfrbp_1``, 1 ``slgcp_1``, 4 ``inv_2``,
2 ``buf_4``, 3 ``nand2_1``, 3 ``nor2_1``, 1 ``a21oi_1``, 1 ``o21ai_1``, 1
``xor2_1``, 1 ``mux2_1``, three ``tielo`` and a ``tiehi`` in three rows, 32.16 x
11.34 um. ``views/sbc_spares.tsv`` lists every spare instance with its region,
cluster, master, place and orientation. Every input is tied to the ``tielo`` of
its row (nets ``spare_NN_low0`` to ``spare_NN_low2``, from the south), so the
flops are held in reset with their clock stopped, and the ``tiehi`` output is
free. The cells and their tie nets
are dont_touch. A metal-only change that uses a spare clears dont_touch on the
cell and on its tie net, disconnects the inputs that it needs from the tie net,
and routes them on the metal and via layers only. A spare flop put into use is
stitched into a chain and clocked from a leaf of its region; the floorplan and
scan shift checks leave out only unused spares, so they fail until it is.

.. list-table:: Figures that change against release 1.2 (release 1.3 second run)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.3
   * - ``core_clk`` skew, slow / typical / fast (ns)
     - 0.244 / 0.180 / 0.140
     - 0.223 / 0.161 / 0.121
   * - ``core_clk`` registers' mean latency, slow (ns)
     - 1.598
     - 1.546
   * - worst clock-path slew, slow / typical / fast (ns)
     - 0.181 / 0.135 / 0.111
     - 0.185 / 0.114 / 0.091
   * - standard-cell power, full / partial / idle (mW)
     - 16.017 / 6.235 / 1.648
     - 15.858 / 6.055 / 1.488
   * - static IR drop
     - 0.055%
     - 0.070%

The timing models were written again, one corner a session, and
``tests/views/compare_models.py`` compares them with release 1.2's arc by arc.
Of the 1,100 arcs, 249 at the slow corner move by less than 10 ps (268 at
typical, 288 fast), since the whole block was placed and routed again. The
largest changes are on the register port, which is timed against ``cfg_clk``
at 25 ns: the setup of ``reg_addr[2]`` and ``reg_addr[3]`` rose by up to
2.59 ns at the slow corner (to 8.56 ns) and that of ``reg_wdata[7]`` fell by
1.91 ns. The register port's 10 ns input delay still holds, and sign-off's port
budgets pass in both modes. The views check passed on the release 1.3 database,
each model within 1.5 ps of the block.

Release 1.4
-----------

Release 1.4 repairs nine defects that a test of release 1.3 at its ports found
(``doc/design_review.rst``, P1 to P9, and the review of the repairs, Q1 to Q4),
and is laid out again from synthesis. Its ports, register map, outline and pins
are release 1.2's, and ``make check-lef`` compares them as for release 1.3. What
changes at the ports:

- The framing carrier of a symbol follows the carriers present in that symbol,
  so frames whose framing carrier fades in its pilots, and frames of carrier 0
  while carrier 1 is silent, come out whole.
- A gap of two or more words of one carrier is compensated at its next word, as
  a fade is, and a returning carrier is aligned by its frame-start word. A gap
  of one word still moves the pointer relation (specification, Known
  limitations).
- Missing ranges hold 513 words, and words not written since a core reset read
  as missing.
- An offset load drops results that finish around it.
- The core keeps its tracked offset through its own reset and loads it from the
  first configuration that arrives, whatever the timing of a configuration
  reset. At power-on both resets must be low together for at least two
  ``core_clk`` periods (see Resets), or the kept offset, which has no reset, is
  loaded after the core reset.
- ``cfg_clk`` may run at any period longer than two ``core_clk`` periods.

Release 1.4 is not signed off (see the README), and release 1.2 remains the
release for the chip. Its views are written under ``build/sbc/views/`` by a
build of any commit from ``6bad9c0`` on; the figures below are those of the
release 1.4 run (``runs/release-1.4/record.rst``). The outline and pins pass
``make check-lef`` against release 1.2's table with 0 differences. The spare
clusters are release 1.3's.

.. list-table:: Figures that change against release 1.3 (release 1.4 run)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 1.4
   * - ``core_clk`` skew, slow / typical / fast (ns)
     - 0.223 / 0.161 / 0.121
     - 0.203 / 0.131 / 0.095
   * - ``core_clk`` registers' mean latency, slow / fast (ns)
     - 1.546 / 0.650
     - 1.456 / 0.632
   * - ``cfg_clk`` registers' mean latency, slow / fast (ns)
     - 1.071 / 0.455
     - 1.089 / 0.462
   * - worst clock-path slew, slow / typical / fast (ns)
     - 0.185 / 0.114 / 0.091
     - 0.180 / 0.129 / 0.107
   * - standard-cell power, full / partial / idle (mW)
     - 15.858 / 6.055 / 1.488
     - 16.464 / 6.543 / 1.964
   * - static IR drop
     - 0.070%
     - 0.062%
   * - utilization
     - 57.33%
     - 59.14%

The timing models were written again, one corner a session, and the views check
passed on the release 1.4 database, each model within 0.1 ps of the block. They
were not compared arc by arc with release 1.2's, whose build was not at hand.
The largest setup figures of the model are on the register port at the slow
corner (6.924 ns for ``reg_addr[2]``), and the largest hold figures on
``acm_profile[0]`` (1.022 ns slow, 0.427 ns fast). The register port's 10 ns
input delay still holds, and sign-off's port budgets pass in both modes.

Release 1.5
-----------

Release 1.5 is laid out again from synthesis. Its ports, register map, outline
and pins are release 1.2's. What changes at the ports: a forced read that takes
one carrier's write pointer along no longer counts as a gap of the other
carrier, so the other carrier's next word is placed where the relation puts it
(design review Q5). A forced read that moves a carrier's own pointer is still
not taken into its relation (specification, Known limitations).

``scan_en`` must be held low in functional operation. The functional timing
has no hold check on the scan data inputs of ``cfg_clk`` flops, because their
cells' hold arc does not depend on the scan enable. ``make check-scan-enable``
proves on the final netlist that every scan enable is ``scan_en`` through
buffers alone. Shift mode times those inputs as before.

The spare set is smaller: 21 clusters (west 10, channel A 3, channel B 3, east
5), 441 cells and 7,049 um2, listed as before in ``views/sbc_spares.tsv``.

Release 1.5 is not signed off (see the README), and release 1.2 remains the
release for the chip. Its views are written under ``build/sbc/views/`` by a
build of ``ee5aafe``; the figures below are those of the release 1.5 run
(``runs/release-1.5/record.rst``). The outline and pins pass ``make check-lef``
against release 1.2's table.

.. list-table:: Figures that change against release 1.4 (release 1.5 run)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4
     - release 1.5
   * - ``core_clk`` skew, slow / typical / fast (ns)
     - 0.203 / 0.131 / 0.095
     - 0.219 / 0.136 / 0.092
   * - ``core_clk`` registers' mean latency, slow / fast (ns)
     - 1.456 / 0.632
     - 1.573 / 0.657
   * - ``cfg_clk`` registers' mean latency, slow / fast (ns)
     - 1.089 / 0.462
     - 1.081 / 0.461
   * - worst clock-path slew, slow / typical / fast (ns)
     - 0.180 / 0.129 / 0.107
     - 0.177 / 0.111 / 0.088
   * - standard-cell power, full / partial / idle (mW)
     - 16.464 / 6.543 / 1.964
     - 16.834 / 6.826 / 1.948
   * - static IR drop
     - 0.062%
     - 0.079%
   * - utilization
     - 59.14%
     - 57.99%

The timing models were written one corner a session, and the views check passed
on the release 1.5 database. They were not compared arc by arc with release
1.2's.

Release 1.6
-----------

Release 1.6 is laid out again from synthesis. Its ports, register map, outline
and pins are release 1.2's. What changes at the ports:

- A gap of one word of either carrier takes its place, as longer gaps do, so
  one-word gaps no longer move the offset (design review S1).
- ``OFFSET`` changes only at offset loads and tracking updates. A frame-start
  alignment moves an alignment shift of the read pointers instead, so the
  offset stays the carriers' skew through gaps and returns, and the offset that
  the core keeps through its reset matches the restarted pointers (S2).
- A pending tracking update waits for the frame start of the carrier that
  framed the previous symbol (S3).

Release 1.6 is not signed off (see the README), and release 1.2 remains the
release for the chip. Its views are written under ``build/sbc/views/`` by a
build of ``1f290de``; the figures below are those of the release 1.6 run
(``runs/release-1.6/record.rst``). The outline and pins pass ``make check-lef``
against release 1.2's table.

.. list-table:: Figures that change against release 1.5 (release 1.6 run)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5
     - release 1.6
   * - ``core_clk`` skew, slow / typical / fast (ns)
     - 0.219 / 0.136 / 0.092
     - 0.221 / 0.135 / 0.087
   * - ``core_clk`` registers' mean latency, slow / fast (ns)
     - 1.573 / 0.657
     - 1.603 / 0.667
   * - ``cfg_clk`` registers' mean latency, slow / fast (ns)
     - 1.081 / 0.461
     - 1.067 / 0.453
   * - worst clock-path slew, slow / typical / fast (ns)
     - 0.177 / 0.111 / 0.088
     - 0.179 / 0.114 / 0.082
   * - standard-cell power, full / partial / idle (mW)
     - 16.834 / 6.826 / 1.948
     - 16.371 / 6.338 / 1.770
   * - static IR drop
     - 0.079%
     - 0.053%
   * - utilization
     - 57.99%
     - 58.03%

The timing models were written one corner a session, and the views check passed
on the release 1.6 database. They were not compared arc by arc with release
1.2's.

Release 1.7
-----------

Release 1.7 is laid out again from synthesis. Its ports, register map, outline
and pins are release 1.2's. What changes at the ports:

- A word that falls on the other side of the other carrier's word of its
  symbol period, without a gap, keeps its place. Release 1.6 took it for a
  one-word gap, so that words at varying cycles of their periods walked a
  carrier out of alignment (design review T1).
- A single missing word takes its place only when the carrier's words keep one
  cycle of a period of at most 31 cycles (specification, Absence and its
  compensation). Other single missing words move that carrier's stream by a
  symbol, which tracking takes into ``OFFSET``.
- A change of the symbol rate needs a pause of both carriers of at least 63
  cycles.
- A word in the cycle after the other carrier's word that samples its relation
  keeps its place (T2).

The spare set is smaller again: 15 clusters (west 6, channel A 3, channel B 3,
east 3), 315 cells and 5,035 um2, listed as before in ``views/sbc_spares.tsv``.
The extraction cuts nine inputs of cluster 3 (its flops, ``nor0`` and
``nand0``) off from the cluster's tie, while LVS finds them tied (see the
README).

Release 1.7 is not signed off (see the README), and release 1.2 remains the
release for the chip. Its views are written under ``build/sbc/views/`` by a
build of ``26a49bb``; the figures below are those of the release 1.7 run
(``runs/release-1.7/record.rst``). The outline and pins pass ``make check-lef``
against release 1.2's table.

.. list-table:: Figures that change against release 1.6 (release 1.7 run)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.6
     - release 1.7
   * - ``core_clk`` skew, slow / typical / fast (ns)
     - 0.221 / 0.135 / 0.087
     - 0.234 / 0.158 / 0.108
   * - ``core_clk`` registers' mean latency, slow / fast (ns)
     - 1.603 / 0.667
     - 1.458 / 0.646
   * - ``cfg_clk`` registers' mean latency, slow / fast (ns)
     - 1.067 / 0.453
     - 1.072 / 0.458
   * - worst clock-path slew, slow / typical / fast (ns)
     - 0.179 / 0.114 / 0.082
     - 0.171 / 0.111 / 0.100
   * - standard-cell power, full / partial / idle (mW)
     - 16.371 / 6.338 / 1.770
     - 16.813 / 6.778 / 1.927
   * - static IR drop
     - 0.053%
     - 0.082%
   * - utilization
     - 58.03%
     - 58.41%

The timing models were written one corner a session, and the views check passed
on the release 1.7 database. They were not compared arc by arc with release
1.2's.

Release 1.8
-----------

Release 1.8 is laid out again from synthesis on a larger die. Its ports and
register map are release 1.7's, and its function at the ports is unchanged.
What changes for the chip:

- The die is 1,681.44 x 1,130.22 um (was 1,671.84 x 1,122.66 um). The core is
  1,661.28 x 1,107.54 um with the same margins.
- Every signal pin keeps its layer, size and position along its edge. The 82
  pins of the north edge move 7.56 um north and the 64 pins of the east edge
  9.60 um east with their edges. The west and south pins are as before. Each
  supply keeps its 84 TopMetal1 pin shapes, at the edges of its straps, which
  now reach the new north edge. ``tests/lef_compare/release-1.8.tsv`` is the
  table of the new abstract.
- Each spare cluster has a ``tielo`` in each of its three rows, and each row's
  inputs are tied to it (nets ``spare_NN_low0`` to ``spare_NN_low2``, from the
  south). 15 clusters (west 6, channel A 3, channel B 3, east 3), 345 cells and
  5,253 um2, listed as before in ``views/sbc_spares.tsv``.

Release 1.8 is not signed off (see the README), and release 1.2 remains the
release for the chip. Its views are written under ``build/sbc/views/`` by a
build of ``5bfb6bd``; the figures below are those of the release 1.8 run
(``runs/release-1.8/record.rst``).

.. list-table:: Figures that change against release 1.7 (release 1.8 run)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.7
     - release 1.8
   * - ``core_clk`` skew, slow / typical / fast (ns)
     - 0.234 / 0.158 / 0.108
     - 0.224 / 0.152 / 0.110
   * - ``core_clk`` registers' mean latency, slow / fast (ns)
     - 1.458 / 0.646
     - 1.463 / 0.635
   * - ``cfg_clk`` registers' mean latency, slow / fast (ns)
     - 1.072 / 0.458
     - 1.064 / 0.454
   * - worst clock-path slew, slow / typical / fast (ns)
     - 0.171 / 0.111 / 0.100
     - 0.173 / 0.130 / 0.109
   * - standard-cell power, full / partial / idle (mW)
     - 16.813 / 6.778 / 1.927
     - 16.532 / 6.664 / 2.017
   * - static IR drop
     - 0.082%
     - 0.062%
   * - utilization
     - 58.41%
     - 57.08%

The timing models were written one corner a session, and the views check passed
on the release 1.8 database. They were not compared arc by arc with release
1.2's.

Release 1.9
-----------

Release 1.9 is laid out again from synthesis on release 1.8's floorplan. Its
ports, register map, outline and pins are release 1.8's, and ``make check-lef``
passes against ``tests/lef_compare/release-1.8.tsv``. What changes at the ports:

- A carrier whose word drifts round its symbol period while both carriers
  deliver every symbol takes no place ahead, so its codewords pair matching
  symbols and its frames stay in lock (design review U1).
- ``OFFSET`` also changes at a frame-start alignment of a carrier that has had
  no fade, no compensated gap and no forced read since the core reset. After a
  coarse load 1 or 2 off the skew, ahead of both carriers' first words, it reads
  the skew from the first frame start (U3).

Release 1.9 is not signed off (see the README), and release 1.2 remains the
release for the chip. Its views are written under ``build/sbc/views/`` by the
build of ``51b9807``; the figures below are those of the release 1.9 run
(``runs/release-1.9/record.rst``). The mean ``core_clk`` latency rose by 0.134
ns, which the views' port timing follows.

.. list-table:: Figures that change against release 1.8 (release 1.9 run)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.8
     - release 1.9
   * - ``core_clk`` skew, slow / typical / fast (ns)
     - 0.224 / 0.152 / 0.110
     - 0.226 / 0.144 / 0.102
   * - ``core_clk`` registers' mean latency, slow / fast (ns)
     - 1.463 / 0.635
     - 1.597 / 0.679
   * - ``cfg_clk`` registers' mean latency, slow / fast (ns)
     - 1.064 / 0.454
     - 1.070 / 0.454
   * - worst clock-path slew, slow / typical / fast (ns)
     - 0.173 / 0.130 / 0.109
     - 0.190 / 0.132 / 0.109
   * - standard-cell power, full / partial / idle (mW)
     - 16.532 / 6.664 / 2.017
     - 17.004 / 6.724 / 1.851
   * - static IR drop
     - 0.062%
     - 0.083%
   * - utilization
     - 57.08%
     - 57.79%

The timing models were written one corner a session, and the views check passed
on the release 1.9 database. They were not compared arc by arc with release
1.2's.
