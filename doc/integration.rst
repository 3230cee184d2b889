=============================
Coypu-DEMOD Integration Notes
=============================

Coypu-DEMOD is delivered as a hard block in two revisions, the base and the
final drop with roll-off compensation. Both have the same outline, pins, pin
order and latency, so you place and route the chip once and can exchange the
revisions without touching the top level. These notes list what you need for
that. The ports and registers are specified in the *Coypu-DEMOD Interface*, and
the floorplan and power grid in the *Coypu-DEMOD Specification*.

Views
=====

Each revision is handed over with the views below, which ``make views``
writes after the finish stage and checks against the abstract. The LEF
abstracts of the two revisions are identical in size, pins and blockages.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - View
     - File
     - Contents
   * - GDS
     - ``6_final.gds``
     - Layout of the block with the SRAM macros merged
   * - LEF
     - ``6_final.lef``
     - Abstract with outline, pins on Metal2 and Metal3, supply pins on
       TopMetal1, and obstructions up to TopMetal1
   * - Liberty
     - ``views/coypu_demod_MODE_CORNER.lib``
     - Timing model of the ports for func and shift at the slow
       (1.08 V, 125 °C) and fast (1.32 V, -40 °C) corners
   * - Netlist
     - ``6_final.v``
     - Gate-level Verilog after scan stitching and routing, without fill
   * - SPEF
     - ``6_final.spef``
     - Extracted parasitics of the routed block, one extraction for both
       corners
   * - SDC
     - ``views/coypu_demod_MODE.sdc``
     - The block's constraints for func and shift with every budget
       resolved, without port drivers and loads
   * - Sign-off configuration
     - ``signoff/coypu_demod.toml``
     - The block's sign-off setup with its limits

Each timing model is written with one corner loaded, so the fast model
carries the fast clock-to-output (1.31 ns against 3.05 ns slow on
``out_start``) and a hold check at your level sees the block's real minimum.
The models are built without port drivers and loads, because their arcs are
tables over your input slew and output load. Note that they leave out the
block's path exceptions with ``-through`` or ``-to``, which are the bounds of
the two bridge crossings, so they can be tighter than the block itself but
never looser. In func mode ``scan_en`` and ``test_mode`` are held at 0, so
``scan_out`` is a constant 0 there and has no arc.

Pins
====

The sample bus enters on the west edge, the depth bus leaves on the east edge,
and the register port, test pins, clock and core reset sit on the north edge.
The south edge has no pins. The pin order within each edge is that of the base
revision's final layout, and the final drop keeps it. The edges, layers and
spans are tabulated in the *Coypu-DEMOD Specification*, section "Pins and roll-off
room". TopMetal2 is free for your routing and your power grid over the whole
block.

Clocks and budgets
==================

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - func
     - shift
     - Relation
   * - ``clk``
     - 6.25 ns
     - 20 ns
     - Core clock, every stream port
   * - ``reg_clk``
     - 25 ns
     - 20 ns
     - Asynchronous to ``clk``, register port and scan chain 0

The port budgets are given in the *Coypu-DEMOD Interface*, section "Ports". The
register port is timed to ``reg_clk`` at the block's boundary, so if you derive
``reg_clk`` by dividing a chip clock, deliver the divided clock itself to the
``reg_clk`` pin. The block assumes no phase relation between its two clocks,
and its constraints bound the two bridge crossings to one period of the
capturing clock. Keep those bounds if you merge the block's constraints into
the chip's.

The depth stream follows the sample stream by exactly 302 ``clk`` cycles from
the accepted start to ``out_start`` in both revisions. The scan converter can
align A-lines to the probe position by this count.

Power
=====

The block's ``VDD`` and ``VSS`` pins are its TopMetal1 straps. They run north
to south over the full height, 2.2 µm wide at a 75.6 µm pitch. Connect them to
your TopMetal2 straps where these cross the block. The SRAM supplies
(``VDD!``, ``VDDARRAY!``, ``VSS!``) are tied to the block's grid inside.

The block's static drop is at most 2% per rail, measured from the points where
your TopMetal2 crosses its TopMetal1 pins. The drop in your grid up to those
points adds to it, so your budget for the chip's grid is the chip's total limit
less the block's 2%.

Fill and density
================

The block holds filler cells in its rows but no metal or active fill, and its
sign-off did not check density. Fill the block's area with the chip's own fill
step, keeping out of its routing, and check density at the chip level.

Power-up
========

Hold ``scan_en`` and ``test_mode`` at 0. Assert ``rst_n`` and ``reg_rst_n``
together for at least 3 ``reg_clk`` cycles with both clocks running, then
release them. The stream is ignored until ``CTRL.ENABLE`` is set. The SRAM
contents are undefined after power-up and survive every reset, so you load the
tables before you enable the stream.

Loading the tables
==================

At start-up you load both pages of all three tables with the stream disabled.

1. Write ``TABLE_ADDR`` with ``TABLE`` = 0 and ``WORD`` = 0.
2. For each of the 256 words write ``TABLE_DATA_LO`` with bits [31:0] and then
   ``TABLE_DATA_HI`` with bits [63:32]. ``WORD`` steps by itself.
3. Repeat steps 1 and 2 for ``TABLE`` = 1 and ``TABLE`` = 2.
4. Read ``ERROR`` and check that ``TABLE_DROP`` is 0. You can read words back
   through ``TABLE_DATA_LO`` and ``TABLE_DATA_HI`` while the stream is disabled
   and idle.
5. Write ``FOLD``, then ``CTRL`` with the pages, ``CAL_ENABLE`` and
   ``ENABLE``.

To change a table while the stream runs, load the page that ``CTRL`` does not
name. Read ``STATUS.TABLE_BUSY`` as 0 before each write to ``TABLE_DATA_HI``,
because with A-lines back to back a posted word waits for a gap. Then switch
the page bit in ``CTRL``, which applies from the next accepted start. Before
you load the old page again, wait until its ``*_IN_USE`` bit in ``STATUS`` is 0.

Final drop
==========

The final drop reads ``ID`` = 0x434F_4401 and adds ``CTRL.ROLLOFF_ENABLE``,
``STATUS.ROLLOFF_IN_USE`` and the 16 ``ROLLOFF_CURVE`` registers. You write the
curve only while ``STATUS.ROLLOFF_IN_USE`` is 0, which means with
``CTRL.ROLLOFF_ENABLE`` cleared and the last A-line with the roll-off enabled
out of the block. Software that reads ``ID`` bit 0 can drive both revisions.
