Integration notes
=================

The block is handed to chip integration as one hard macro, ``xpic``, in its notched outline. This page gives what you need to place it, connect it and time it at the chip level. Port behaviour is in the Interface and behaviour page.

Views
-----

``make views`` writes the hand-off views into ``build/xpic/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``xpic.gds``
     - Layout, merged with the kit's cell and SRAM layouts
   * - ``xpic.lef``
     - Abstract with the notched outline as an OVERLAP polygon, pins and obstructions
   * - ``xpic_slow.lib``, ``xpic_fast.lib``
     - Timing models at 1.08 V 125 C and 1.32 V -40 C, each written in a session with only that corner loaded
   * - ``xpic.v``
     - Final netlist, fill cells removed
   * - ``xpic_slow.spef``, ``xpic_fast.spef``
     - Extracted parasitics, capacitance scaled 12% up for the slow corner and 12% down for the fast corner
   * - ``xpic.sdc``
     - The functional constraints

The Liberty views are written from a copy of the constraints without the drivers of the ports, so that the chip's own drivers time the inputs. In those sessions the input paths read a few picoseconds of hold below zero, because the ports have no driver there. Time the block at the chip with your real drivers.

Outline and pins
----------------

The die is 2117.28 x 1840.86 um, with a notch of 423.36 x 612.36 um at the southwest corner for the sampling clock synthesizer. Nothing of the block lies in the notch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West, above the notch
     - ``adc_data`` and ``adc_valid`` in the converters' bit order, north to south. Channel 0's pins sit beside its own column, the others at the height of the band below the SRAM row
   * - Notch, north face
     - ``clk_smp`` and ``rst_smp_n``
   * - East
     - ``dem_data``, ``dem_valid``, ``dem_early_valid``, ``pilot_data`` and ``pilot_valid``
   * - North, east of the SRAM row
     - ``cfg_*``, ``clk_cfg`` and ``rst_cfg_n``
   * - South, east of the notch
     - ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``

Note that ``clk_smp`` and ``rst_smp_n`` stand 0.22 um above the notch's north face rather than on it, because the router counts the notch as an obstruction and cannot close a pin that touches it. Reach them from the notch side with a short Metal2 stub.

Each input port has an antenna diode beside it, so the abstract carries a diffusion area for your router's antenna check.

Supplies and layers
-------------------

Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1, and the TopMetal1 stripes are the block's VDD and VSS pins. TopMetal2 is empty over the whole block and belongs to the chip. The static IR-drop limit of 3% per rail is shared between the block and the chip, since their drops add. The block's own share is reported by the sign-off run.

Clocks
------

``clk_smp`` (160 MHz) and ``clk_cfg`` (50 MHz) are asynchronous. Each has one balanced tree inside the block, so budget the insertion delay in the chip's tree from the Liberty views. The SRAMs are clocked early from the ``clk_smp`` tree, by 0.80 to 0.86 ns at the slow corner and 0.34 to 0.40 ns at the fast corner, which gives the SRAM read path its margin. In shift and capture both clocks run at 25 MHz.

Port timing
-----------

The budgets of the specification count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``adc_*``
     - clk_smp
     - input delay 2.2 ns
   * - ``pilot_*``
     - clk_smp
     - input delay 2.8 ns
   * - ``dem_*``
     - clk_smp
     - output delay 3.1 ns
   * - ``cfg_*``
     - clk_cfg
     - input and output delay 8 ns
   * - ``rst_smp_n``, ``rst_cfg_n``
     - asynchronous
     - bounded by 6.25 ns, no hold check
   * - every port in shift and capture
     - its chain's clock
     - 25% of the 40-ns period

Every port is specified with an sg13g2_buf_2 driver and a 20 fF load.
