Integration notes
=================

These notes are for the chip team that places ``crx`` beside the PLL and the
location MCU. The ports, registers and record are in the interface document
and the block's plan in the specification.

Hand-off views
--------------

``make views`` writes the views below into ``build/crx/views/`` from the
final database, and ``flow/finish.tcl`` writes the GDS. Each timing model is
written in an OpenROAD session with its own corner loaded alone, since with
both corners loaded the fast model takes the slow clock-to-output, and from
the mode's SDC read without its driving cells, so that the top's own
drivers are not counted twice. The models carry no derate: the top applies
its own OCV, and the SRAM's 10% derate of the block's SDC is not in them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``final.gds``
     - Layout with fill, streamed by KLayout from the final database
   * - ``crx.lef``
     - Abstract with pins on met2 and met3, the met1 rails and met5 straps of
       the supplies, and every layer obstructed over the block
   * - ``crx_func_ss.lib``, ``crx_func_ff.lib``, ``crx_shift_ss.lib``, ``crx_shift_ff.lib``
     - Timing models by mode at the slow (ss, 100 C, 1.60 V) and fast (ff,
       -40 C, 1.95 V) corners
   * - ``crx.v``, ``crx_power.v``
     - Final netlist with scan, and the same with supply pins
   * - ``crx_ss.spef``, ``crx_ff.spef``
     - Parasitics of the final layout, extracted by OpenRCX with the kit's
       max and min rules
   * - ``crx_func.sdc``, ``crx_shift.sdc``
     - The block's constraints by mode as the timer reads them on the final
       layout, written by ``write_sdc``

A typical-corner model is not written, since the flow times only the slow
and fast corners.

Floorplan and power
-------------------

The block is a 3:2 rectangle with a 340 um square free of cells, signals
below met4 and supply straps at its north-west corner, where the PLL sits.
Signals use li1 to met4. The supplies are ``vccd1`` and ``vssd1`` on met5
straps, which the chip grid joins from above. The static drop inside the
block is part of the 3% budget per rail, so the chip's own share is what is
left after the block's figure in the run records.

Clocks
------

``clk_core`` comes from the PLL on the west edge just south of the keep-out.
Its insertion inside the block is at most 3.8 ns at every flop and SRAM
clock pin, which the chip balances against its timestamp counter beside the
PLL. ``clk_adc`` is the ADC's forwarded clock at the south edge, ``pclk``
the MCU's APB clock at the east edge. The three are asynchronous to one
another inside the block, and the chip must not time paths between them.
``scan_clk`` drives every domain when ``test_mode`` is high.

Resets
------

Each reset is asynchronous and may be asserted at any time, but must stay
asserted for at least its minimum length: ``rst_core_n`` 12 ``clk_core``
cycles, ``rst_adc_n`` 8 ``clk_adc`` cycles and ``presetn`` 4 ``pclk``
cycles, with its clock running. In scan shift the reset pins must be held
deasserted.

Programming
-----------

After the resets, the MCU writes ``RATE``, ``START_UP``, ``START_DOWN``,
``GUARD`` and ``WEAK``, then ``CTRL`` with ``RUN`` set. A record then leaves
every 4N + G cycles. Core registers answer with ``pslverr`` while the core is
in reset or has not yet taken its configuration, so a driver retries on
``pslverr`` after a core reset.

Range calibration
-----------------

The FIFO's recentred latency depends on the phase of ``clk_adc`` against
``clk_core``. With clock edges within about 100 ps of one another it can
settle one ``clk_core`` cycle apart at two receiver starts, which moves
every later delay by the equivalent of four samples, and only the frames
around the restart carry the restart flag. The driver therefore keeps the
``FIFO`` register's sum from the calibration start, and after each FIFO
restart (a receiver start, an ADC reset, or a frame with the restart flag)
it corrects the calibration by the latency step that the interface
document's rule gives. With ``clk_adc`` edges within about 100 ps of the
falling edges of ``clk_core`` that rule does not hold, and the calibration
must be repeated after each restart.
