Second full pass: review fixes and setup closure
================================================

Four flow runs took the RTL changes that followed the first full pass to
GDS, each from a clean worktree of the commit named, with its own build
folder and 8 threads. The RTL changes have two reasons. The second review of
the plan (R12 to R16 in the design review) changed the acquisition rules, the
error sums and the reset crossing, and the first full pass's sign-off report
named the paths that missed setup.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What changed against the run before
     - Reached
   * - A
     - 8555daa
     - pilots measured, lead-in and window restart, new sum added beside each
       sum macro, setup repair on the first global route
     - detailed routing, stopped to free cores for B
   * - B
     - 30d558c with the tree settings of 3f6ae7c
     - ready-flag reset crossing, equalizer split at bit 8 of ``W``, slicer
       corner points as constants, result stream, trunk buffers every 200 um
     - GDS, timing sign-off
   * - C
     - 9223088
     - estimator: continuous-pilot masks and edge gaps, a register before the
       gap store, registered coefficient writes
     - GDS, full sign-off (``make signoff``)
   * - D
     - 1d3021a
     - C's database from the tree on, global-route repair with 30% slew and
       capacitance margins and 0.2 ns of setup margin
     - GDS, timing sign-off

Setup through the flow
----------------------

Slow corner, 5% OCV. After the tree the figure is the project's own STA on
``4_cts.odb`` with propagated clocks and placement parasitics (what the README
calls placed timing); at global route it is the flow's repair log; after
routing it is the flow's final report on its own extraction; sign-off is
``signoff``'s own extraction and STA.

.. list-table::
   :header-rows: 1

   * - Stage
     - First pass (846c887)
     - A
     - B
     - C
     - D
   * - after the tree, WNS / TNS (ns)
     - -1.96 / -397
     - -2.31 / -251
     - -0.51 / -30.8
     - -0.52 / -20.8
     - as C
   * - global route after repair, WNS (ns)
     - not repaired
     - -1.379
     - -0.305
     - -0.035
     - -0.001 (0.2 ns margin)
   * - routed, flow's extraction, WNS / TNS (ns)
     - -
     - -
     - -0.73 / -15.1
     - -1.14 / -9.3
     - -0.45 / -4.4
   * - sign-off setup, WNS (ns) / endpoints
     - -3.780 / 904
     - -
     - -1.409 / 239
     - -2.107 / 120
     - -1.332 / 79
   * - sign-off hold, worst (ns) / endpoints
     - -0.046 / 8
     - -
     - -0.015 / 1
     - -0.141 / 89
     - -0.179 / 89
   * - sign-off slew / capacitance, pins over
     - 84 / 24
     - -
     - 76 / 16
     - 68 / 25
     - 56 / 14
   * - detailed route, violations / time
     - 0 / 5,975 s
     - -
     - 0 / 3,294 s
     - 0 / 3,451 s
     - 0 / 3,350 s

Run A's worst endpoint at global route was ``scan_out[8]``, fed from the
``scan_en`` input through the chain tail's AND gate. That path exists only
while the flow leaves ``scan_en`` free, and was timed across the clocks under
the crossing bound. ``constraints/flow.sdc`` now cuts it, with its reason.

Causes and fixes
----------------

After the tree of run A, the worst groups were the equalizer's multipliers
(-2.29 ns), the slicer (-1.99 ns), the crossing from the APB's held address
into the core's read data (-2.31 ns against its 9.7 ns bound) and the
estimator's gap store (-0.85 ns). The path into the equalizer began at the
initialization value register in the register file, ran through the bank
and group selects of the coefficient, and spent 2 ns in the buffer tree of
the multiplier's ``W`` input::

   2.771 ^ u_register_file.gen_coef_init_value[2].value_q[0]/CLK
   3.995 ^ .../Q (sg13g2_sdfrbpq_1)          0.216 pF, slew 1.351
   5.423 ^ u_table_group0/_1683_/Y (sg13g2_a22oi_1)
   6.498 ^ _2023_/X (sg13g2_mux2_1)
   8.454 ^ gen_lane[0].u_lane/u_equalizer/fanout4452/X
  13.5     product_qq[27]/D                  slack -2.286

The equalizer now multiplies by the two bytes of ``W`` separately and adds
the halves in its second stage, each table group keeps a copy of the
initialization value, the slicer selects the fallback point of a removed
corner after its multiplier, and the core works from its own copy of each
APB transfer. Run B's tree read -0.51 ns.

Run B's placement showed the estimator's gap store at -11.1 ns before repair:
the anchor tracking, the edge-gap muxes, the gap's distance and the store's
eight load enables in one cycle. Run C registers the new gap first and writes
the coefficients from registers. Its tree read -0.52 ns with TNS down from
-30.8 to -20.8 ns, and global route after repair -0.035 ns on one endpoint.

After routing, the flow's final report read -1.14 ns on C and sign-off
-2.107 ns, because gates sized for the global-route estimate drive longer
routed wires::

   2.440 ^ u_register_file.address_sampled[3]/CLK
   3.429 ^ .../Q                             0.183 pF, slew 0.947
   7.218 v u_table_group0/_1709_/Y (sg13g2_a22oi_1)   0.087 pF, 1.058
   8.850 ^ u_table_group0/_1711_/Y (sg13g2_nand2_1)   0.137 pF, 1.632
  11.826 ^ _3726_/Y (sg13g2_a221oi_1)                 0.128 pF, 2.007
  12.553 v u_register_file.xfer_read_data[5]/D        slack -1.141

The same happens on the coefficient bank select into the equalizer (a22oi_1
into 0.218 pF with 2.8 ns of slew, -0.555 ns). Run D repairs slew and
capacitance at global route with 30% to spare and setup with 0.2 ns of
margin. It took sign-off from -2.107 to -1.332 ns (79 endpoints, TNS -30.8
ns), slew from 68 to 56 pins and capacitance from 25 to 14 pins. The worst
path is the same read data path: its gates are still sized for the estimate,
so the next step is a register for the host's read data in each table group
(the data then crosses the die from a flop) or a repair after routing.

On D's last placed database, after the tree and the repair on global-route
wires, ``make placed-timing-final`` reads -0.41 ns (TNS -4.6 ns) with
placement parasitics, inside the placed-timing target of -0.49 ns; right
after the tree, C read -0.52 ns.

Hold on C misses by up to 0.141 ns on 89 scan paths (``SCD`` pins) at the
fast corner and on 45 at the slow corner, after 879 hold buffers at the tree
and 105 at global route with a 0.1 ns margin. B missed on one. The routed
clock skew between distant gated branches is larger than the estimates that
the repairs saw. No repair runs after routing: ``flow/eco.tcl``'s own
extraction read +0.84 ns of setup and -0.46 ns of hold on B, where sign-off
read -1.409 and -0.015 ns, so the ECO was stopped and left out. The ECO must
read sign-off's parasitics for each corner before it can repair anything.

Clock tree
----------

With trunk buffers every 300 um, the roots of the PLC detector's three gated
trees drove 16 buffers on A (32 on the first pass). With 200 um they drive 8.
The root of ``apb_clk`` still drives 16 on B and C, which sign-off's fanout
check flags.

Sign-off of run C
-----------------

``make signoff`` in the worktree of 9223088, after ``make gds`` there.

.. code-block:: text

   PASS  design, size, bench, structure, crossings, equiv, coverage, placement,
         antenna, grid, parasitics, gatesim (24 of 24), corners, constrained,
         exceptions, sdc, macros
   FAIL  slack        setup/func/slow -2.1068 ns, u_register_file.address_sampled[3]
                      to u_register_file.xfer_read_data[5]; 120 of 13694 endpoints,
                      TNS -46.92 ns; hold -0.141 ns (slow), -0.088 ns (typical
                      and fast), 45 to 89 scan endpoints
   OPEN  electrical   slew 68 pins (worst 3.317 ns against 2.507), capacitance
                      25 pins (worst 399.4 fF against 300 on
                      coef_write_window_index[11]), fanout 16 on clkbuf_0_apb_clk
   OPEN  clocks       clock slew 203.4 ps against 150 on 7 pins (typical)

Own checks on run C's final database:

.. code-block:: text

   SCAN SHIFT PASS   9 chains: 8 x 789 or 790 flops on core_clk, 95 on apb_clk
   PASS  four-state run: 16 checks clean, no bench error (46 s)
   NETLISTS PASS     48 result beats (8 summaries) and 8197 APB reads identical,
                     IHP final netlist against the sky130 netlist
   FAIL  u_map_reader.u_map/u_macro/A_CLK   lead 0.174 ns; 16 of 17 SRAM clock
                     pins lead their capture flops by 0.2 to 0.5 ns
   FAIL  utilization: 56.3% = (1.133 mm2 cells + 2.377 mm2 macros) / 6.233 mm2
                     core L, target 52 +/- 2; 27 of 28 floorplan checks passed

The four-state run first failed with one bench error: its APB read right
after a core reset ended with ``apb_pslverr``, as the interface now allows
until the twelfth ``apb_clk`` edge after release. Its bench waits that long
now. ``make views`` wrote the hand-off views of run C, with the slow and fast
timing models from sessions of their own (clock to ``res_tvalid`` 2.85 ns
slow, 1.33 ns fast).

Cells: 72,712 after synthesis, 63,565 logic cells and 6,427 registers by
sign-off's count (at most 93,000). Utilization over the L at global placement
53.6% (0.965 mm2 of cells and 2.377 mm2 of SRAM in 6.233 mm2), floorplan
check 28 of 28.

Not run or not finished
-----------------------

Run A was stopped in detailed routing. The ECO was stopped after its repair
read the wrong parasitics. Run D had the timing group of sign-off only; its
layout checks, DRC, LVS and own checks were not run. The DRC figures and the rest of run C's sign-off
are in the README, with the state they had when this record was written.
