First full pass: frozen RTL to GDS and sign-off
================================================

``make gds`` on commit 846c887 (the frozen RTL, with the flow of 8ab0121), 8
threads, in a build of its own. This is the layout in ``runs/layout.png``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 647
     - 60,672 cells, 56,858 of them logic, 5,099 flops
   * - floorplan
     - 111
     - scan replacement, SRAMs, pins, grid
   * - global placement, scan stitching
     - 289
     - 51.6% over the L; chains of 624 or 625 flops on ``core_clk``, 92 on
       ``apb_clk``
   * - repair and legal placement
     - 389
     - 6,894 buffers for slew, capacitance and fanout
   * - clock tree and repair
     - 1,005
     - 902 buffers on the register tree (9 to 10 from the port to a flop),
       782 hold buffers
   * - routing
     - ROUTE_TIME
     - no overflow; DRC_LINE

The SRAM clock join gave these leads over the read-data capture flops, with
placement parasitics at the slow corner:

.. code-block:: text

   sram_clock: u_map_reader.u_map/u_macro               capture 3.440 ns, lead 0.245 ns, direct
   sram_clock: u_table_group0.u_coef_bank0/u_macro      capture 2.797 ns, lead 0.236 ns, direct
   sram_clock: u_table_group0.u_coef_bank1/u_macro      capture 2.896 ns, lead 0.180 ns, buffered
   sram_clock: u_table_group0.u_sum_bank0/u_macro       capture 3.057 ns, lead 0.211 ns, buffered
   sram_clock: u_table_group0.u_sum_bank1/u_macro       capture 2.727 ns, lead 0.247 ns, buffered
   sram_clock: u_table_group1.u_coef_bank0/u_macro      capture 2.911 ns, lead 0.348 ns, direct
   sram_clock: u_table_group1.u_coef_bank1/u_macro      capture 2.747 ns, lead 0.123 ns, direct
   sram_clock: u_table_group1.u_sum_bank0/u_macro       capture 2.838 ns, lead 0.320 ns, buffered
   sram_clock: u_table_group1.u_sum_bank1/u_macro       capture 2.922 ns, lead 0.378 ns, direct

Two leads fall short of 0.2 ns. The taps that would give more lead already
drive 8 loads, the fanout limit, and the join tries at most three candidates.

After the tree, with placement parasitics and the functional constraints at the
slow corner, setup was -1.96 ns (TNS -397) and hold +0.13 ns. The worst
groups:

.. code-block:: text

   -1.957  32 endpoints  u_table_group0.u_sum_bank0 (new sum into the SRAM data inputs)
   -1.909  32 endpoints  u_table_group1.u_sum_bank1
   -1.609 176 endpoints  lane: equalizer, slicer, error power
   -1.381  67 endpoints  result stream (res_tready to the held summary's load)
   -1.001   7 endpoints  sc_input sweep index

The sum banks' data inputs lose the SRAM clock's lead, and their new sum is a
36-bit addition after the read register. The paths into the lane start at the
coefficient bank select and at the slicer's decision.
