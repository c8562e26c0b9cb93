Integration notes
=================

These notes are for the chip integrator who places ``mer_analyzer`` next to
the channelizer and connects it to the host fabric. The ports and registers
are in ``interface.rst`` and the floorplan in ``floorplan.rst``.

Kit cells and macros
--------------------

Only the wrappers differ between the IHP build and the sky130 reference. The
wrappers give both kits the same cycle behaviour at their boundary, so the RTL
above them is the same file in both builds.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - sky130 reference
     - IHP SG13G2
   * - ``sram_2p_1024x32`` (coefficients and error sums, eight instances)
     - two sky130_sram_2kbyte_1rw1r_32x512_8, written on the RW port and read
       on the R port, read data after the falling edge and registered at the
       next rising edge
     - one RM_IHPSG13_2P_1024x32_c2_bm_bist, port A read and port B write,
       read data registered next to the pins, BIST inputs at 0, ``A_DLY`` and
       ``B_DLY`` at 1
   * - ``sram_1p_1024x64`` (subcarrier map, one instance)
     - four sky130_sram_2kbyte_1rw1r_32x512_8 (two wide, two deep)
     - one RM_IHPSG13_1P_1024x64_c2_bm_bist, read data registered next to
       the pins, BIST inputs at 0, ``A_DLY`` at 1
   * - ``clock_gate``
     - sky130_fd_sc_hd__sdlclkp_1
     - sg13g2_slgcp_1
   * - ``reset_sync``, ``sync_2ff``
     - plain flops of the kit
     - plain flops of the kit (scan flops after scan insertion)

The sky130 SRAM has a typical Liberty view only, so the reference's slow-corner
timing of the macro paths is an estimate.

Clocks and resets
-----------------

``core_clk`` and ``apb_clk`` are asynchronous. Every path between them goes
through the APB handshake, whose four synchronizers (request, acknowledge and
the two ready flags) are the only places where one clock samples the other's
registers. ``core_rst_n`` and ``apb_rst_n`` can be asserted at any time, each
on its own, and neither resets a register of the other domain. Hold ``scan_en`` and ``test_mode`` at
0 in functional operation.

Power
-----

The block's supply pins are its TopMetal1 stripes, 3 um wide on a 50.4 um
pitch for each net, running north to south over the whole L. TopMetal2 is
left to the chip. The block's IR drop was analysed with the chip's TopMetal2
straps assumed to run east to west, alternating between ``VDD`` and ``VSS``
every 100 um, so each net has a strap every 200 um (``VDD`` from y = 100 um,
``VSS`` from y = 200 um, counted from the block's origin). The block is fed
where a strap crosses a stripe of its own net. With a wider strap pitch the
drop rises, so keep the straps at least this dense over the block, or run the
analysis again with your own strap plan (``scripts/power_sources.py`` holds
it and writes ``signoff/mer_analyzer.power.toml``).

Scan
----

Eight chains run on ``core_clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and
one on ``apb_clk`` (``scan_in[8]`` to ``scan_out[8]``). Each chain's tail is
gated with ``scan_en``, so ``scan_out`` reads 0 in functional operation. Shift
with ``test_mode`` and ``scan_en`` at 1: ``scan_en`` opens every clock gate and
``test_mode`` bypasses the reset synchronizers.
