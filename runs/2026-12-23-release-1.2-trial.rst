Release 1.2: first runs of the change in metal
==============================================

Release 1.2 clears ``DROP_COUNT`` where a measurement starts and reads
``ID`` 0x4D455202, made in metal on release 1.1's database. This record gives
the runs of its first day: the base build from an empty ``build/`` (R23), and
trial T of the change on release 1.1's own database from R22. Release 1.2 is
**not signed off**: the change's whole sign-off has not run yet.
Release 1.2 was then built as new base layers with eight design repairs
(record ``2026-12-24-design-repairs``), and this metal change was not
released; its scripts run at a0550b3.

R23: release 1.1's base from an empty folder
--------------------------------------------

``make eco`` in a fresh clone of 4805893, with ``build/`` a new empty folder
under ``/var/cache``, at the pinned 8 threads (12 for the ECO), from 07:36 UTC.
Every base database up to the routed GDS hashed as in R20 and R21
(``1_2_yosys.v`` abab7292..., ``3_3_place_gp.odb`` a060ce58...,
``3_place.odb`` c9694bf0..., ``6_final.odb`` 4415ae8710fbf465...).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 505
   * - floorplan
     - 87
   * - placement and legalization
     - 127 and 569
   * - clock tree
     - 894
   * - routing
     - 10,895
   * - final and GDS
     - 796 and 22

The ECO's first round had run 33 minutes when it was stopped at 12:05 UTC, to
free the cores for trial T before the day's landing. The folder keeps the base
stages with their stamps, so the release run starts again at the ECO.

Why the start is registered
---------------------------

The plan ORs ``symbol_begins & restart`` into the drop counters' clear,
registered once if the path needs it. On release 1.1's database with sign-off's
slow-corner extraction and the 5% derate, ``symbol_begins`` arrives at 7.66 ns
after the edge (from ``sc_tvalid`` through ``_2430_``), and the clear takes
4.73 ns from the clear's flop output (3.32 ns) to ``point_drops[0]/D`` (8.05
ns), through the counters' saturating adders. A clear taken at once would
arrive near 12.9 ns against 11.99 ns required, about 0.9 ns short. The start is
therefore registered in a spare flop, and the counters clear one edge after
the edge at which ``SYMBOL_COUNT`` restarts (``doc/interface.rst``, Drop
counts).

The patch and its testbench
---------------------------

``eco/release_1_2.patch`` changes ``rtl/sc_input.sv`` (the registered flag),
``rtl/mer_analyzer.sv`` (the OR into the clear), ``rtl/register_file.sv`` (the
ID), the model and its tests, and the testbench. ``make release-synth``
resynthesizes the patched copy with the flow's synthesis (746 s); the new
register is ``u_sc_input.measurement_begins$_DFF_PN0_``.

Lines of the locked testbench that the patch changes (none is removed; 229
lines are inserted in ``tb/mer_analyzer_tb.sv``):

.. list-table::
   :header-rows: 1

   * - Locked line
     - Change
     - Reason
   * - ``tb/mer_analyzer_tb.sv`` 25, ``ID_VALUE = 32'h4D45_5201``
     - 0x4D455202
     - release 1.2's identifier
   * - ``tb/mer_analyzer_tb.sv`` 35, first entry of the reset values,
       ``32'h4D45_5201``
     - ``ID_VALUE``
     - the reset value of ``ID`` is the identifier, taken from one constant
   * - ``tb/four_state_tb.sv`` 17, ``ID_VALUE = 32'h4D45_5201``
     - 0x4D455202
     - release 1.2's identifier

The inserted checks run in the ``apb`` run: the ``ID`` value, drops before a
start and zero at the new measurement's first beat, drops counted after it,
six restarts with the first beat at edges 5, 6, 7, 10, 11 and 12 after the
previous symbol's last beat (a point drop counts at edge 6 and a summary drop
at edge 11, so both sides of the clearing edge are taken), a start written
with a stop, a stop then a start, a start then a stop, a start with
``res_tready`` low, and a start with the point count saturated. The
``backpressure`` run's own drop accounting keeps the counts that a start
clears.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench (``scripts/run_bench.sh``)
   * - the change, registered
     - 12 of 12 pass (28 s of runs)
   * - release 1.1
     - ``registers``, ``apb`` and ``core_reset`` fail on the ``ID`` read
   * - release 1.1 with only the new ``ID``
     - ``apb`` fails: ``expected 0x00000000, received 0x00030002`` at the first
       symbol after ``MEASURE_START``
   * - the change with the clear taken at once
     - ``apb`` fails at the restart on edge 6 (``expected 0x00000001,
       received 0x00010001``)

``signoff run signoff/mer_analyzer_1_2.toml --only lock,design,bench`` from the
project's root, with the copy's design description: lock 2 of 2, design 14 of
14, bench 16 of 16 (figures as release 1.1's: stall 0, symbol 2,048 cycles,
summary latency 12). Coverage and mutants
were not run today; gate-level simulation is in trial T below.

Only the point half is saturated by the bench (16,400 symbols cut short after
four beats). Saturating the summary half would take about 140 million cycles,
beyond the bench's time. The two-lane build was not run with the new checks.

Trial T: the change on release 1.1's database
---------------------------------------------

T used R22's folder, whose ``eco/6_final.odb`` hashes 97a515c549265768...,
release 1.1's record. ``eco/metal_1_2_connect.py`` chose 11 spares in five
groups, nearest to each role's anchor among spares whose pins no other net's
Metal1 or Metal2 wire covers (727 of the spare pins are covered):

.. list-table::
   :header-rows: 1

   * - Role
     - Spare
     - Inputs
   * - ``restart_nand``
     - ``spare_3_3_nand2_0``
     - ``_0905_`` (start request), ``_0902_`` (no stop request)
   * - ``begins_inv``
     - ``spare_3_3_inv_0``
     - ``symbol_begins`` (tap ``net5497``)
   * - ``begins_nor``
     - ``spare_3_3_nor2_0``
     - the two above
   * - ``begins_flop``
     - ``spare_3_3_flop_0``
     - D, and ``RESET_B`` from the core reset tree (``net6237``)
   * - ``clear_nor``, ``clear_inv``
     - ``spare_3_4_nor2_1``, ``spare_4_3_inv_0``
     - ``drop_count_clear``, the flop
   * - ``index_low_nor``, ``index_high_nor``, ``not_id_nand``
     - ``spare_3_4_nor2_0``, ``spare_3_2_nor2_0``, ``spare_3_3_nand2_1``
     - ``map_host_word[3:0]`` (``address_sampled[5:2]``)
   * - ``id_bit0_mux``, ``id_bit1_mux``
     - ``spare_2_3_mux2``, ``spare_3_4_mux2``
     - the read multiplexer's next state of bits 0 and 1

Six loads move: the D inputs of ``register_value_q[1:0]`` and four functional
loads of the clear (``fanout7839`` and three gates), while the clear's scan
path to ``u_register_file.direct_q/SCD`` stays on the command flop. That makes
23 changed nets and 6 tie nets that lose pins. The spare check with
``--used`` passes 8 of 8 on the patched database (before routing).

The changed nets are routed in a scratch session from the DEF, with every
other net held as special wiring. The router did not finish clean in any
attempt so far:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Violations
     - Finding
   * - whole die held, Metal2 to Metal5, no patch rectangles held
     - 132, then 5 from the 7th iteration, about 80 s an iteration
     - too slow; a window around the change cut an iteration to about 20 s
   * - window, Metal2 to Metal3 / Metal4
     - 7 / 5, standing
     - a spare flop's ``Q`` lies under another net's Metal2 wire
   * - window, Metal1 to Metal3
     - 4
     - the flop's ``Q``, and two tie pins
   * - access points found before holding
     - 202,664 at the first iteration
     - abandoned
   * - patch rectangles held, tie wires kept less the pins that left
     - 233, then 60 at the 10th iteration
     - the kept tie wire blocks the pins that left it
   * - spares with covered pins passed over, tie nets routed again
     - 2 at the 30th iteration
     - tie cell ``spare_3_3_tielo/L_LO`` against held ``_1321_``, and
       ``spare_4_3_xor2/B`` against held ``sp_offset[4]`` (Metal2)
   * - the same, the old access of those tie pins given back
     - 4, at the same places
     - the router still takes its own access point next to the held wire end

The held wiring now comes from the DEF's paths: the database's path iterator
leaves out the wires' patch rectangles (134,324 of them), and for all 77,708
routed nets the segments and vias derived from the DEF equal the database's.

The stage now routes in passes: a pass that leaves a violation against a held
signal net releases that net for the next pass (clock and supply nets are
never released), at most three passes of 20 iterations. ``make metal-1.2`` ran
to its end on R22's folder, at 12 threads, in 1,314 s:

.. code-block:: text

   metal_1_2: pass 1: 2 router violations
   metal_1_2: release _1321_, sp_offset\[4\] and route again
   [INFO DRT-0199]   Number of violations = 0.
   metal_1_2: 0 antenna violations on the changed nets
   metal_1_2: 29 changed nets and 2 released neighbours (_1321_, sp_offset\[4\]) routed with 5733 um of
   wire; 0 router violations and 0 antenna violations left

Checks on T's database, each in a ``signoff run --only`` of its own or the
project's script:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``equiv`` against the resynthesized changed RTL
     - pass, 6 of 6 in 59 s: 6,448 of 6,448 registers' next states, clocks
       and resets, 101 of 101 outputs and 2,814 macro inputs proved equal, so
       the rewiring is the RTL's change (the spare flop matched
       ``u_sc_input.measurement_begins``)
   * - ``parasitics,slack``
     - pass, 39 of 39: setup +0.14309 ns, hold +0.080425 ns, equal to release
       1.1's (the worst paths lie elsewhere)
   * - ``frozen``
     - base layers, pins, pin order, outline and clock tree unchanged;
       ``cells_added``, ``cells_removed``, ``cells_resized`` and
       ``cells_moved`` 0; ``nets_rerouted`` 31; TopVia1 and TopMetal1
       unchanged; Via3, Metal4, Via4 and Metal5 changed, because five rerouted
       nets (``_0231_``, ``map_host_word[2]``, ``net5497``, ``net7837``,
       ``sp_offset[4]``) lose their old shapes there
   * - ``frozen`` with the configuration's present bounds
     - pass, 7 of 7 (TopVia1 and TopMetal1 held, 31 nets allowed)
   * - spare check with ``--used``
     - 8 of 8: 11 used spares in five groups, 1,081 free
   * - scan shift (``make own-checks-1.2``)
     - 9 chains pass (8 x 794 on ``core_clk``, 95 on ``apb_clk``), 183 s
   * - four-state run with the patched ``tb/four_state_tb.sv``
     - pass, 16 checks clean, 79 s
   * - ``rtl,gatesim``
     - pass: rtl 7 of 7 against the changed RTL (69 of 22,406 points, in the
       derotator, rest on 20,000 random cycles, as the tool notes), gatesim 24
       of 24 (the twelve runs with the new cases on the resynthesized and the
       metal netlist)
   * - IHP metal netlist against the sky130 netlist of the changed RTL
     - pass: 48 result beats (8 summaries) and 8,197 APB reads, 0 differ
   * - SRAM clock leads, floorplan check
     - 17 of 17 pins lead by 0.418 to 0.456 ns; 28 of 28
   * - ``eco/gds_layers.py`` against release 1.1's GDS
     - 9 of 34 layers differ: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4,
       Via4 and Metal5 (GDS 8, 19, 10, 29, 30, 49, 50, 66, 67); TopVia1,
       TopMetal1 and every front-end layer are the same; 538 via placements
       differ

So the change re-makes nine masks, not the three that its new wires use,
because it routes existing nets again from nothing. The configuration now
holds only TopVia1 and TopMetal1 and allows 31 rerouted nets (the change's
29 and the two released neighbours). The first frozen run used the draft's
bounds (Via3 to Metal5 held, 28 nets) and failed on them; the second, with the
present bounds, passed.

Not run or open
---------------

- The change's whole sign-off in one run, with coverage, mutants, the decks,
  LVS, power and the record, and ``--release``. Equivalence, rtl, gatesim,
  frozen and timing ran each in a run of its own.
- The extra DRC rules on the change's GDS, ``make views`` for its database,
  and the release run.
- Release 1.1's ECO in R23's folder.
- The routing releases two held neighbours and routes existing nets again
  from nothing, so it departs from holding every other net and changes six
  masks that its new wires do not use. Keeping the rerouted nets' old wires
  and adding only the new branches was not tried.
