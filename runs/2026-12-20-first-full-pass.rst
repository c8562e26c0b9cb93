First full pass: frozen RTL to GDS and sign-off
================================================

``make gds FLOW_WORK=build/flow_final`` on the frozen RTL of commit 846c887,
8 threads. Synthesis to legal placement ran with the flow files of 846c887; the
flow constraints (the ``scan_out`` budget), the clock tree settings and the
global-route repair changed before their stages started, so the clock tree
onward ran with the files of 8ab0121. This is the layout in
``runs/layout.png``.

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
     - 5,975
     - repair on a first global route (16 buffers, 99 hold buffers), no
       overflow, 4,198,592 um of wire and 452,930 vias, no router violation
       after three rounds of antenna repair
   * - finishing and GDS
     - 552
     - fill, extraction, GDS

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

The first detailed route took 2,349 s and each of the three antenna rounds
reran the router's first passes. The flow's own IR report (its default
activity, all TopMetal1 stripes fed) read 0.518 W and a worst drop of 4.36%.

Own checks on the final database
--------------------------------

Run by hand on the final database of this build, with the scripts of commit
55f976c (``make own-checks`` would run the same, but it asks the flow stamps
first, and the flow constraints changed after this build's synthesis).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``scripts/gate/scan_shift.sh``)
     - pass: chains of 624, 625, 624, 624, 624, 625, 624, 624 flops on
       ``core_clk`` and 92 on ``apb_clk``, each shifted through with a random
       pattern, 127 s
   * - four-state Icarus run (``scripts/four_state.sh``)
     - pass: 16 outputs never unknown after reset, 66 s
   * - IHP final netlist against the sky130 netlist, sustained run
       (``scripts/gate/compare_netlists.sh``)
     - pass: 48 result beats (8 summaries) and 8,197 APB reads identical,
       both runs pass, 246 s
   * - floorplan check on the final database
     - pass: 28 of 28, 51.6% over the L at global placement
   * - SRAM clock lead, slow corner with the flow's extraction
       (``scripts/sram_clock_lead.tcl``)
     - fail: 14 of 17 clock pins within 0.2 to 0.5 ns; the map SRAM leads
       by 0.188 ns and ``u_table_group0.u_coef_bank0`` by 0.514 ns

The sky130 reference was synthesized again from the frozen RTL for the
comparison: 70,775 cells, 68,067 of them logic, WNS -0.785 ns and TNS
-162.7 ns at ss 1.60 V 100 C without wires (the SRAM has a typical view only,
so its paths are estimates).

Sign-off
--------

``signoff run signoff/mer_analyzer.toml -D results=<this build's results> -j 12
--out build/signoff/full``, every group, both modes, all three corners.

.. code-block:: text

   PASS  lock, design, size, bench, structure, equiv, coverage, crossings
   PASS  placement, antenna, grid, gatesim (24 of 24), parasitics, corners
   PASS  power, macros, constrained, exceptions, sdc, mutants, routing, rtl
   PASS  ir           2 of 2 items passed, 1318 s
   PASS  lvs          11 of 11 items passed, 1973 s
   FAIL  electrical   2 of 19 items passed
   FAIL  slack        36 of 39 items passed
   FAIL  clocks       14 of 16 items passed

DRC had not finished when these results were committed. Three of its
partitions ended with 0 errors (the first after 2,087 s, the last after about
an hour); the others were still running after 65 minutes, and on the first
routed trial the longest ran for over two hours. The DRC result, and with it the run's verdict,
is not known.

A second run over the function, logic, timing and layout groups with
``--record`` repeated these results (22 checks pass; slack, clocks and
electrical are open under signoff/pending) and wrote ``runs/signoff.csv``.

IR drop with the workload's activity at the typical corner, fed at the strap
crossings that the integration notes assume:

.. code-block:: text

   Net              : VDD
   Total power      : 4.37e-02 W
   Worstcase IR drop: 1.54e-03 V
   Percentage drop  : 0.13 %
   Net              : VSS
   Worstcase IR drop: 1.33e-03 V
   Percentage drop  : 0.11 %

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -3.7799 ns (at least 0), u_table_group1.sum_read_bank_q2$_DFF_PN0_/Q
        to u_table_group1.u_sum_bank1/u_macro/B_DIN[11]; 904 of 11039 endpoints miss, by 679.4 ns in all
   fail hold/func/fast_1p32V_m40C: -0.046159 ns (at least 0), u_plc_detector/current[4]$_DFF_PN0_/Q
        to u_plc_detector/product[1]$_DFF_PN0_/SCD; 8 of 10825 endpoints miss, by 0.197 ns in all

Setup in shift mode, and setup and hold at every other corner and mode, met.
The functional setup misses by group (worst endpoint slack in ns, endpoints):

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ns)
     - Endpoints
   * - new sum into ``u_table_group1.u_sum_bank1``
     - -3.780
     - 35
   * - new sum into ``u_table_group0.u_sum_bank0``
     - -3.598
     - 36
   * - new sum into the other two sum SRAMs
     - -2.564
     - 64
   * - equalizer
     - -2.145
     - 60
   * - slicer
     - -2.033
     - 36
   * - channel estimator (Newton and interpolation data, slots)
     - -1.740
     - about 400
   * - result stream
     - -1.463
     - 113
   * - error power
     - -1.139
     - 24
   * - coefficient SRAM inputs, ``sc_input``, PLC detector
     - -0.972
     - 64

With one lane the new sum goes to sum SRAMs on the west, south and east edges,
up to 3 mm apart, in the cycle after the read register, and the SRAM clock's
lead comes off that cycle. Hold was repaired on global-route wires with a
0.1 ns margin: 8 scan paths miss by 0.046 ns at the fast corner, against 59
paths and 0.396 ns on the first route. No repair ran after routing.

Gate simulation passed all 12 runs on the synthesized and the final netlists
from three random starts and from all ones, after the bench stopped judging
outputs in reset before the reset had acted. The RTL and the final netlist
compare equal (31 of 18,323 compare points rest on 20,000 random cycles). Of
the mutants the bars passed; the survivors are listed by the run.
