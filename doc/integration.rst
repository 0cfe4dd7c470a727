Integration notes
=================

The soft-bit combiner is delivered as one hard macro, ``sbc``, for the modem
ASIC's top level. This note says what the chip needs to place, supply, clock
and time it. Ports and registers are specified in the interface document.

Views
-----

``make`` writes the layout to ``build/sbc/final.gds`` and the hand-off views
under ``build/sbc/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``final.gds`` (in ``build/sbc/``)
   * - abstract
     - ``sbc.lef``
   * - netlist with scan
     - ``sbc.v``
   * - parasitics, nominal extraction
     - ``sbc.spef``
   * - timing models
     - ``sbc_slow.lib``, ``sbc_typ.lib``, ``sbc_fast.lib``
   * - constraints by mode
     - ``func.sdc``, ``shift.sdc``

Each timing model is written in an OpenROAD session of its own with only that
corner loaded, because with several corners loaded the fast view takes the
slow corner's clock-to-output and hides hold misses at the chip level. The
models are written from the functional constraints, which include the port
driving cell (sg13g2_buf_4), so the chip's own drivers are counted twice in
them. The models were not compared with flat timing of the chip.

The fast-corner figures of paths that start or end at an SRAM pin rest on the
kit's fast SRAM view, which is characterized at -55 C, not at the -40 C of the
cells' fast corner.

Placement and supply
--------------------

The macro is a rectangle of width to height 3:2. Its signal pins are on Metal2
and Metal3: the carrier ports on the west edge, the decoder port on the east
edge, the register port, clocks, resets and ACM side-band on the north edge, and
the scan ports on the south edge. Signals are routed on Metal1 to Metal5 only.

The supply pins VDD and VSS are vertical TopMetal1 straps. The chip's TopMetal2
straps must cross them and connect through vias wherever they cross, because
the block's static IR-drop budget of 3% per rail assumes feed points at those
crossings. The chip's own drop adds to the block's. TopMetal2 over the block is
free for the chip.

Clocks and resets
-----------------

``core_clk`` (120 MHz) and ``cfg_clk`` (40 MHz) are asynchronous to each other.
The block synchronizes every crossing internally, so the chip needs no timing
between them. Both resets are asynchronous in assertion and are synchronized
inside. Hold each reset low for at least 50 ns. Port timing budgets count from
the mean clock arrival at the block's registers, so the chip balances its
clock to the block's clock pins as given by the timing models.

Scan
----

The block has eight scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``,
shifted at up to 25 MHz with ``scan_en`` and ``scan_mode`` high. In
``scan_mode`` the internal resets come straight from the reset ports and the
SRAMs are disabled. The SRAMs have no test access through the block, and
their BIST ports are tied off.
