Release 1.1 trial
=================

Release 1.1 changes the base layers of release 1.0 once so that later changes
can be made in metal alone: a register stage after the register read
multiplexer, spare cells, decap, a clock tree that needs no repair after
routing, and a post-route ECO that ends only with setup of +0.10 ns and hold
of +0.05 ns. This record gives the first build of those changes (run T) and
the rebuild of release 1.0 that set the clock tree's bar. Release 1.1 itself
is not made here.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - What it is
   * - R10
     - 1b1b93f (release 1.0)
     - a fresh clone with an empty ``build/``, ``make final`` at 8 threads,
       then ``signoff run --only parasitics`` on the routed database
       before the ECO. ``1_2_yosys.v``, ``3_3_place_gp.odb``, ``4_cts.odb``,
       ``5_1_grt.odb`` and ``5_2_route.odb`` hash the same as in the release
       1.0 run (``340a8a95e20fdf6d``, ``e88780c0eb21ed9d``,
       ``f9078b8f54df0dbd``, ``8aae14329140f313``, ``0b5f726ee3abaa5f``).
   * - T
     - the flow inputs of 601367e, in the working tree
     - ``make route`` and then ``make signoff`` at 8 threads in the working
       tree's ``build/``, not a fresh clone. Its clock tree stage used the
       bar of 0.11 ns; the bar of 0.085 ns that R10 gave landed afterwards
       (52b6073), so T's tree is not the one that release 1.1 builds. A
       first start of T with a bar of 0.12 ns and no second pass was
       stopped at global route, once its tree stage showed a leaf that read
       0.120 ns before repair and 0.129 ns after it.

Register read
-------------

The register file now registers the read multiplexer's output every cycle,
and answers a direct transfer one cycle after it starts
(``rtl/register_file.sv``). The value read is the one at the start edge, as
before, so no expected result changed. All twelve bench runs pass on the RTL.
A counting patch to a copy of the bench (not committed) gave the longest
transfer of each kind over the twelve runs:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Release 1.0 RTL
     - Release 1.1 RTL
     - Bound
   * - register
     - 8 ``apb_clk`` cycles
     - 9
     - 12
   * - table (outside ``COEF_INIT``)
     - 11
     - 11
     - 24

On T the register read paths do not appear among the 40 worst routed
endpoints. The worst routed path before the ECO is now the host table read:

::

   Startpoint: u_register_file.address_sampled[15]$_DFFE_PN0P_
   Endpoint: u_register_file.xfer_read_data[10]$_DFFE_PP_
        8  0.127  0.656  0.665  6.369 v u_table_group0/fanout5094/X (sg13g2_buf_1)
        1  0.064  0.874  0.985  7.354 ^ u_table_group0/_1701_/Y (sg13g2_a22oi_1)
        1  0.202  1.908  1.924  9.278 v u_table_group0/_1704_/Y (sg13g2_nand2_1)
        1  0.124  1.191  1.084 10.877 v _3704_/Y (sg13g2_o21ai_1)
        1  0.108  1.449  1.624 12.501 ^ _3705_/Y (sg13g2_a21oi_1)
                                        -0.963   slack (VIOLATED)

The bank and table bits of ``address_sampled`` select a table group's read
word, which crosses the block to the register file's read multiplexer. The
gates of that multiplexer are single-strength and drive 0.1 to 0.2 pF of
routed wire each, with slews of 1.2 to 1.9 ns. Global route read the same
paths about 0.7 ns faster, so its repair left them. The ECO's weak-gate rule
buffers every such gate output (42 on T).

Timing before the ECO, slow corner, functional mode:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 (run G / R)
     - T
   * - Global route estimate, after its repair
     - -0.686 ns
     - -0.273 ns, TNS -2.9 ns
   * - Last placed database, placement parasitics (``flow/placed_timing.tcl``)
     - -0.47 ns, TNS -9.8 ns
     - -0.09 ns, TNS -0.66 ns
   * - Routed, sign-off's extraction
     - -1.393 ns
     - -0.963 ns, TNS -12.6 ns; hold -0.022 ns

Global route had no overflow on any layer (21.9% of the resources used).

Clock tree bar
--------------

``scripts/clock_leaf_slews.tcl`` writes each clock net's worst register clock
slew at the slow corner, on the tree stage's placement estimate (``4_cts.odb``)
or on an extraction, and ``scripts/clock_leaf_compare.py`` pairs them. On R10:

::

   1052 nets estimated, 1052 routed, 1052 in both
   net                                              estimate    routed     rise
   clknet_leaf_357_core_clk_regs                      0.0755    0.1542  +0.0787
   clknet_5_20__leaf_u_plc_detector\/previous_clk     0.0822    0.1466  +0.0644
   clknet_leaf_358_core_clk_regs                      0.0842    0.1443  +0.0601
   clknet_5_26__leaf_u_plc_detector\/previous_clk     0.1278    0.1705  +0.0427
   median rise +0.0009 ns, largest +0.0787 ns
   worst routed 0.1705 ns against the limit of 0.165 ns
   a bar of 0.0863 ns on the estimate covers the largest rise

The net that the release 1.0 ECO repaired (0.171 ns) read 0.128 ns at the
tree, under the bar of 0.13 ns then. The largest rise is on a leaf whose
buffer stands at y = 760 um while its seven flops sit at y = 1,270 to
1,297 um, so a 520 um wire that the estimate undervalues. The bar is now
0.085 ns, which covers the largest rise of R10. On T, built at 0.11 ns, the
tree stage fed 8 register clock nets and split 4 buffers over the fanout
limit, the pass after repair fed none, and routing added at most 0.076 ns:

::

   1150 nets estimated, 1150 routed, 1150 in both
   clknet_5_16__leaf_u_plc_detector\/previous_clk     0.0823    0.1583  +0.0760
   clknet_5_29__leaf_u_plc_detector\/current_clk      0.1025    0.1599  +0.0574
   worst routed 0.1599 ns against the limit of 0.165 ns

The ECO's first round therefore found no clock net to report, and repaired
none. At 0.085 ns, 27 of T's clock nets would have been fed at the tree.

Spares and decap
----------------

The spare insertion gave 84 groups (1,260 instances, 21,033 um2), because only
84 of the 198 tiles of the core's bounding box have half their area free. The
plan expected about 90. The floorplan check on the starting database reads
53.7% without spares and 54.0% with them, against the target of 52 +/- 2%,
judged without spares. The tree builder took the 168 spare flops as sinks of
``core_clk_regs`` (5,507 sinks against 5,306 on release 1.0, with the 33 new
flops of the register stage).

``flow/decap.tcl`` placed 74,957 ``sg13g2_decap_8`` and 11,939
``sg13g2_decap_4`` before detailed routing, 86,896 cells and 2.87 nF at the
typical corner (35.47 and 17.92 fF a cell, ``scripts/decap_capacitance.sh``).
The ECO's first round counted the same 86,896 and removed only the 363,027
fill cells.

``scripts/check_spares.py`` and ``tests/spare_fault/run.sh`` were run on a
placed copy with spares and on T's clock tree database (4_1_cts.odb): 7 of 7
checks pass on both, and the fault test catches a removed group (groups and
grid coverage fail) and a floating spare input (ties fails). The gate-level
chain tracer and scan shift pass on a netlist of the placed copy, with the
168 spare flops set apart.

ECO
---

The ECO's first round on T:

::

   ECO round 1: functional setup -0.963 ns, hold -0.022 ns, 43 slew and capacitance violations, 0 nets over the fanout limit
   ECO: 86896 decap cells
   ECO: 363027 fill cells removed
   ECO: 42 weak gates buffered
   ECO round 1 after the last setup round: setup 0.112 ns, hold 0.080 ns, TNS 0.00 ns
   ECO: 302 new or resized cells

Release 1.0's first round changed 517 cells.

Sign-off's logic checks on T
----------------------------

``signoff run --only structure,equiv,rtl,electrical,placement`` on T's
routed database before the ECO (own ``--out``) judged the spares:

::

   PASS  structure    7 of 7 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 61 s
   FAIL  electrical   16 of 19 items passed, 334 s
         fail slew/func/slow_1p08V_125C: 43 pins over; worst gen_lane[0].u_channel_estimator/_43669_/B 2.853 ns (at most 2.507)
         fail slew/shift/slow_1p08V_125C: 43 pins over
         fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], ...
   PASS  rtl          7 of 7 items passed, 586 s
   PASS  placement    3 of 3 items passed, 206 s

So the spare cells, with their unconnected outputs, tied inputs and 168
extra flops, pass the structure check and both equivalence proofs (6,447
registers against the synthesized netlist). The electrical misses are the
ones that the ECO repairs (slew at the slow corner and the scan ports'
buffers). The fanout items pass with 8 at worst, on a fanout buffer: the tie
nets of 28 loads are not counted there either.

ECO rounds on T
---------------

T's ECO was started again from its first round on 2026-12-21 at 18:20 UTC,
at 4 threads beside the release run (a probe outside make's stamps, with
the committed ``flow/eco.tcl``). Its first round ended at 22:42, 4 hours 22
minutes later. Its detailed routing ran four times: once after the repair
(38 nets over the antenna ratio after it) and three times after diodes (85,
28 and 6). In the second of these one router worker alone held a guide-tile
iteration for 35 minutes (at 90% with 16 violations). Two nets were still
over the antenna ratio after the third, which the round logs. The decap
count stayed at 86,896.

The second round read the first round's result back on sign-off's
extraction:

::

   ECO round 1 after the last setup round: setup 0.112 ns, hold 0.080 ns (the round's own estimate)
   ECO round 2 before: setup -0.098 ns, hold -0.052 ns, TNS -0.33 ns
   ECO round 2 after the second setup round: setup 0.094 ns, hold 0.080 ns
   ECO: 292 new or resized cells

So a round loses about 0.2 ns of setup and 0.13 ns of hold between its
estimate and the next extraction, and the second round changed as many cells
as the first. The hold misses are on short paths between ordinary registers
(``control_q[5]`` through a ``mux2_1`` into ``u_sc_input.symbol_context[51]``,
and many like it at -0.03 to -0.05 ns). The same path at the fast corner,
before and after the first round:

.. list-table::
   :header-rows: 1

   * - Point
     - Before the ECO
     - After round 1
   * - ``core_clk`` port to the root of the macro and gated branch
     - 0.121 ns
     - 0.169 ns
   * - ``core_clk`` port to ``clkbuf_regs_0_core_clk`` (register tree)
     - 0.202 ns
     - 0.356 ns
   * - launch clock at ``control_q[5]``
     - 1.099 ns
     - 1.167 ns
   * - capture clock at ``symbol_context[51]``
     - 1.324 ns
     - 1.524 ns
   * - hold slack
     - +0.080 ns
     - -0.052 ns

The cause is the ECO's own rerouting. It destroys and routes again every net
on an SRAM pin or a block pin, since the router's off-grid jogs onto those
pins read back as diagonal pieces (DRT-1010, an error) on nets left alone.
``core_clk`` is such a net: its wire grew from 2,134 to 2,362 um, it now
drives 5 pins where it drove 2 (the antenna repair's diodes), and the
register tree's arrival moved 0.15 ns against 0.05 ns for the other branch.
76 clock nets had another wire length after the first round: by the ECO's
rule, the two clock ports' nets, 6 leaves that reach SRAM clock pins and 3
leaves of flops that the round resized; and 65 more, the root of
``core_clk_regs`` among them, that the router changed while it mended its
violations nearby (a script of the probe compared each net's wire length in
the two databases). A clock tree that the ECO may not repair is thus changed by the
ECO's routing, and the margins of +0.10 and +0.05 ns cannot be reached
reliably while that goes on. T's ECO was stopped in the second round's
routing.

A second probe ran T's first ECO round again with a copy of
``flow/eco.tcl`` (not committed) that takes the clock network's nets out of
the set to route again. It kept the wires of 11 clock nets (the two ports'
nets, the 6 SRAM clock leaves and the 3 leaves of resized flops) and routed
3,972 other nets again. The router read the design without DRT-1010, so the
jogs on these nets read back. The probe was stopped before its routing
ended, so whether the clock then holds at the next extraction is not known.

Not run or not reached
----------------------

- T is not a fresh clone, and its tree is not the one of the committed bar.
- The ECO's second round was stopped in its routing, so no database of T
  reached sign-off, and power and IR drop over the stream window, the own
  checks and the spare fault test on an ECO database were not run on T.
- The layout pictures of the signed release 1.1 database are not drawn yet;
  the spare groups are shown on R11's routed database before the ECO
  (record ``2026-12-21-release-1.1-run``).
- Release 1.1's fresh-clone run, ``signoff run --release``, ``make views``
  and the pin table are still to come.
