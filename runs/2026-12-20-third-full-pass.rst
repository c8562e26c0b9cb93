Third full pass
===============

Run D of the second full pass met timing only after the post-route ECO, which
mended 1.33 ns of setup, 56 slew pins, 14 capacitance pins, the ``apb_clk``
root's fanout and seven register clock pins on the routed database. Run F2 then
left one flop output at 308.2 fF against 300 fF, the map SRAM's clock lead at
0.166 ns and the floorplan check's utilization on the final database. This pass
takes each class to the stage where it arises: the wire RC of every estimate,
the clock tree's fanout and leaf slew, the SRAM clock join, the utilization
check, and an ECO that reads its own changes back. The RTL did not change; the
testbench gained the write-phase sweep that catches mutant 103.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - What it is
   * - F3
     - ``flow/eco.tcl`` of 0b4619c, then as corrected below
     - the ECO in rounds on run D's routed database. A fresh clone of 352fbe7
       with an empty ``build/`` rebuilt run D bit for bit (``6_final.def``,
       ``6_final.v`` and ``5_2_route.odb`` hash the same as run D's). Rounds 1
       and 2 ran the first version (0b4619c), round 3 the first end test
       (e253a1b without the clock repair procedures), rounds 4 and 5 the
       final end test and policy (b0a2e96, likewise), each started by hand
       where the script changed. F3 is a trial, not a build of any commit.
   * - G
     - 334f0f3, then b0a2e96
     - a fresh clone with an empty ``build/``, ``make signoff
       SIGNOFF_FLAGS=--record`` at 8 threads, with the fitted wire RC, the
       tree-stage clock repair, the SRAM join aimed at 0.35 ns and the ECO in
       rounds. The clone was made at 334f0f3 and fast-forwarded while it ran
       to commits that change the testbench, documents, ``signoff/pending``,
       the views target and its scripts, and ``flow/eco.tcl``, none of which
       a stage before the ECO reads. Later commits change documents and
       records only. The first ``make signoff``
       stopped in the ECO on a timer crash (below); after the fix (7e4f170)
       the second rebuilt the ECO onward, keeping the earlier stages by
       content hash. The ECO script took the later-round policy (b0a2e96)
       between its first and second rounds. The first round's code is the
       same in both, so the database is the one that b0a2e96 builds; the ECO
       stamp was written by hand with b0a2e96's input hash so that the own
       checks did not start the ECO again.

Wire RC
-------

The record ``2026-12-20-wire-rc`` fits each layer's unit R and C to
sign-off's extraction of run D. The platform's file gives Metal5 half the
capacitance that sign-off extracts, Metal2 and Metal3 four to six times the
resistance, and a tenth of the LEF's cut resistance, and has no corner
spread, where sign-off scales one extraction by 1.12 at the slow corner and
0.88 at the fast one. ``flow/set_rc.tcl`` now carries the fitted values for
both corners, and ``LAYER_PARASITICS_FILE`` hands it to every stage from
placement on, and to the ECO. The figures are in *Floorplan*, section Wire
parasitics.

The aim was setup after the global-route repair within about 0.2 ns of setup
after routing and extraction. It was not met:

.. list-table::
   :header-rows: 1

   * - Setup, slow corner, ``func.sdc``
     - D (platform RC)
     - G (fitted RC)
   * - global route, after its repair (``5_1_grt.odb``, global-route estimate)
     - -0.837 ns, TNS -23.1 ns
     - -0.686 ns, TNS -60.1 ns
   * - routed, sign-off's extraction (the ECO's first reading)
     - -1.332 ns, TNS -30.8 ns
     - -1.393 ns, TNS -46.1 ns
   * - register read path ``address_sampled[3]`` to ``xfer_read_data[2]``
     - -
     - +0.008 ns at global route, -1.393 ns routed

The fitted RC moved the capacitance of long nets from 0.78 to 0.96 of the
extracted figure (median), but the worst routed path is a register read
through ``a221oi_1`` gates, which have no stronger size, on nets that run
beside the table read buses:

::

   global route   1  0.068  1.379  1.237  10.582 ^ _3772_/Y (sg13g2_a221oi_1)
   routed         1  0.104  2.069  1.749  11.346 ^ _3772_/Y (sg13g2_a221oi_1)

Its load reads 53% over the estimate, which the coupling of its neighbours
gives and no per-layer value follows. The 0.7 to 1 ns that remains on such
paths is left to the ECO, which reads the routed wires. This stays open.

Clock tree
----------

``flow/post_cts.tcl`` now splits every tree buffer over the fanout limit of 8
and feeds register clock pins over 0.13 ns (slow corner, on the estimate) from
a buffer at their centre, before timing repair. On run G:

::

   clock_repair: clkbuf_0_apb_clk fanout 16 split into 2 groups
   clock_repair: clknet_7_126__leaf_core_clk_regs slew 0.300 ns, 5 register pins buffered
   clock_repair: clknet_7_127__leaf_core_clk_regs slew 0.355 ns, 2 register pins buffered
   clock_repair: 2 buffers for fanout, 7 for slew

After routing, the ECO's first round found one register clock net over its
0.165 ns bar (``clknet_5_26__leaf_u_plc_detector/previous_clk``, 0.171 ns
at the slow corner) and fed its six pins from a buffer; on run D it had split
the ``apb_clk`` root and buffered seven nets. The tree stage's bar of 0.13 ns
on the estimate did not quite cover the routed wire of that net, so the ECO
still touches one clock net. This stays open.

The SRAM join measures up to three candidate tree nets and takes the first
lead within 0.08 ns of 0.35 ns, else the nearest. It had taken the first lead
inside 0.2 to 0.5 ns, which left the map SRAM at 0.224 ns at the tree and
0.166 ns after routing on run D. On run G none of the map SRAM's
three candidates came within 0.08 ns of 0.35 ns, and the nearest read 0.256 ns
at the tree; after routing, on sign-off's extraction, all 17 SRAM clock pins
lead their capture flops by 0.293 to 0.459 ns, the map SRAM by 0.306 ns.

ECO in rounds
-------------

``make eco`` (``flow/eco.mk``) now runs the ECO in rounds. Each round reads
sign-off's extraction of the database it starts from, so that everything but
its own changes is exact, and the ECO ends at the first round that finds
setup (functional mode), hold, slew, capacitance, fanout and register clock
slew within their limits. That round leaves the database unchanged, so the
database that sign-off judges has been read back in full. The three copies of
the buffer insertion are one procedure.

Four things had to change before the rounds converged, each seen on F3 or G:

- The flow's SDC leaves ``test_mode`` and ``scan_en`` free, and their paths
  into the resets read 0.39 ns worse than the worst functional path, which no
  sign-off mode times. Setup is now judged with both held at 0, as in the
  functional mode; hold is judged with both free.
- The timer counts the antenna diodes on a net as loads and sign-off does
  not. Fanout is counted from the timer's violators without the diodes
  (33 pins over by the timer, 0 by sign-off, on F3's second round).
- Each round's SDC carried the first round's 90% bars into the next. Rounds
  now start from Liberty's limits and write their SDC with them.
- At the 90% bars every round buffered its predecessor's buffers again: F3's
  third round buffered 71 drivers and setup fell from -0.028 to -0.185 ns once
  they were routed. Rounds after the first now repair to the limits, resize
  where a bigger size exists and leave weak gates to the first round. F3's
  fourth round resized 37 cells and its fifth read the database clean.

On run G's routed database, with both files read first, the timer crashed
(``ORD-2018``, a reference pin that is not a pin) once the routing stage's
saved SDC and the flow's SDC gave input delays against different reference
registers. The ECO now loads the database with an empty SDC and reads the
flow's SDC alone.

.. list-table::
   :header-rows: 1

   * - Round
     - F3: reading at its start (functional setup, hold, slew and capacitance pins)
     - F3: changed cells
     - G: reading at its start
     - G: changed cells
   * - 1
     - -1.332 ns, -0.179 ns, 14
     - 516
     - -1.393 ns, -0.041 ns, 52
     - 517
   * - 2
     - -0.028 ns, +0.050 ns, 1 (the 308.2 fF pin)
     - 153
     - -0.146 ns, +0.047 ns, 0
     - 126
   * - 3
     - -0.028 ns, +0.050 ns, 0
     - 153
     - +0.029 ns, +0.057 ns, 0: clean
     - 0
   * - 4
     - -0.185 ns, +0.055 ns, 0
     - 37
     - 
     - 
   * - 5
     - +0.047 ns, +0.054 ns, 0: clean
     - 0
     - 
     - 

F3's second-round reading is given in the functional mode, as read again after
the end test was corrected (-0.357 ns with ``test_mode`` free); the 308.2 fF
pin of F2 was resized there. A trial of the final script on run D from a
fresh clone read +0.028 ns and that one pin at the start of its second round,
and was stopped once G's third round read clean.
On G, the ECO took 2 hours 3 minutes, 42 minutes of it in one detailed-route
pass after the first round's antenna diodes.

Sign-off of run G
-----------------

``make signoff SIGNOFF_FLAGS=--record`` in the clone ended:

::

   PASS  electrical   19 of 19 items passed, 338 s
   PASS  slack        39 of 39 items passed, 342 s
   PASS  lvs          11 of 11 items passed, 1426 s
   PASS  drc          3 of 3 items passed, 2090 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mer_analyzer: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is not applicable because the clone lies outside the project's own
folder; ``signoff lock`` on the same limits passes there. The worst path in
each mode and corner (sign-off's items):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ns)
     - Path
   * - setup, func, slow
     - +0.029
     - ``u_channel_estimator/track_valid`` to ``new_w_end[25]``
   * - setup, func, typ
     - +2.078
     - ``res_tready`` to ``u_result_stream/held_beat1[59]``
   * - setup, func, fast
     - +2.999
     - ``res_tready`` to ``u_result_stream/held_beat1[59]``
   * - setup, shift, slow
     - +3.052
     - ``core_rst_n`` to the ``GATE`` pin of ``gen_coef_init_value[0]``'s clock gate
   * - setup, shift, typ
     - +5.598
     - ``core_rst_n`` to the ``GATE`` pin of ``u_point_count_gate``
   * - setup, shift, fast
     - +7.032
     - ``core_rst_n`` to the ``GATE`` pin of ``u_point_count_gate``
   * - hold, func and shift, slow
     - +0.259
     - ``u_plc_detector/current[178]`` to ``previous[10]``
   * - hold, func and shift, typ
     - +0.140
     - ``u_plc_detector/current[178]`` to ``previous[10]``
   * - hold, func and shift, fast
     - +0.057
     - ``u_plc_detector/previous[121]`` to ``u_lane/sample_stage[17]`` (``SCD``)

Sign-off's figure for shift setup at the slow corner is +2.817 ns, on the
recovery check from ``core_rst_n`` to a register's ``RESET_B``; the item above
names the worst clock-gate path. Other figures: register clock slew 118.5 ps at most (typical, limit 150),
port skew 0.322 ns on ``core_clk`` (limit 0.5), IR drop 0.20% on VDD and
0.14% on VSS at 54.4 mW, 0 router violations, 0 DRC markers with the main
decks, cell area 1.136 mm2, coverage 98.8% of lines and 97.6% of branches,
mutants 28 of 30 and 19 of 20 (control).

The project's own checks, run with ``make own-checks`` beside the sign-off
run on the same database once the ECO had ended, all pass:

::

   SCAN SHIFT PASS
   FOUR-STATE PASS
   48 result beats compared (8 summaries), 0 differ
   8197 APB reads compared, 0 differ
   17 of 17 SRAM clock pins lead their capture flops by 0.2 to 0.5 ns
   28 of 28 checks passed

``make signoff`` ran the same own checks again after the sign-off run and
exited 0. ``signoff run signoff/mer_analyzer.toml --release`` in the same
clone afterwards ended:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mer_analyzer: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Utilization
-----------

The floorplan check holds the starting figure to 52 +/- 2% and prints the
final one beside it: run G starts at 53.6% (0.965 mm2 of cells after scan
replacement and 2.377 mm2 of SRAMs over the 6.233 mm2 core L, at global
placement) and ends at 56.4% on the ECO database (1.136 mm2 of cells). ``make check-floorplan-fault`` adds 3,000
``sg13g2_buf_16`` cells to the start, and the check then fails on utilization
at 55.8%.

Mutants
-------

Mutant 103 (the held APB write data loaded one cycle late) is caught by the
``apb`` run's new write-phase sweep, which places the setup edge in each of 24
slices of a core clock period and drives other data in the idle cycle ahead
of it. The mutant shows only where ``core_clk`` follows the setup edge by less
than 20 ns less two core periods (0.47 ns). Mutant 94 (``window_first_stage``
never reset) survives: the tag shifts in lockstep with ``valid_stage`` on the
same ungated clock and reset, every read of it is gated by the valid bit of
its own stage, and a stale tag left by a reset always sits ahead of new
traffic in stages whose valid is 0, so no input or reset timing shows it. The
four-state run cannot show it either, since the unknown is always masked by a
valid of 0. The bench runs in 14.2 s of the 40 allowed.

DRC extra rules
---------------

The extra rules ran with ``patience = 7`` (420 minutes a partition) on run
F2's GDS, started early in the session, before run G existed. Every
partition that ended gave 0 markers, among them the well and active partition
(NW, Act), which had not ended on run D, after about 3.6 hours. The latch-up
partition (LU.c) was still running after 4.5 hours when this record was
written, so LU.c stays unknown, for F2 and for run G. ``decks.extra_rules =
false`` stays the release setting, as ``signoff`` itself does at a release of
over 10,000 cells.

Left open
---------

- Setup before routing still misses routed setup by about 0.7 ns at worst
  (the register read paths above), against the aim of 0.2 ns. The ECO mends
  it; a pre-route fix would need stronger read-mux gates or wider spacing of
  those buses.
- The ECO fed one register clock net after routing.
- LU.c of the DRC extra rules is not known.
- The ECO took 2 hours on run G, 42 minutes of it in one detailed-route pass.
- Release 1.0 (``make signoff``, ``signoff run --release`` and ``make
  views`` in a fresh clone at the release commit) is not run.
