Release 1.1
===========

Release 1.1 is commit 4805893, the first commit that carries this record and
the ``runs/signoff.csv`` of R22. Its flow inputs equal those of 5894e26, where R22
ran; 5894e26 itself still carries release 1.0's ``runs/signoff.csv``, so a rebuild
of 5894e26 fails the record check. This record gives the release run, R22:
``make signoff SIGNOFF_FLAGS=--record``, ``signoff run
signoff/mer_analyzer.toml --release`` and ``make views``, and the figures that
the release asks for. Sign-off passed in both runs, so the block is
**signed off** at release 1.1.

Run
---

R22 ran in the clone of run R21 (record ``2026-12-22-release-1.1-r21``):
a fresh clone of 22333ef made on 2026-12-22, brought to 5894e26 by a
fast-forward pull with no local change (``git status`` clean), with
``build/`` a link to the folder under ``/var/cache`` that R21 had begun
empty. The commits from 22333ef to 5894e26 change the Makefile's
``signoff`` target (the own checks run beside sign-off), the README and
records, and no flow input, so the stage stamps kept R21's databases from
synthesis to the routed GDS:

.. code-block:: text

   synth: inputs unchanged, keeping build/flow/results/ihp-sg13g2/mer_analyzer/base/1_synth.odb
   ...
   gds: inputs unchanged, keeping build/flow/results/ihp-sg13g2/mer_analyzer/base/6_final.gds

R21 built those databases from an empty ``build/`` at 8 threads (17:55 to
22:01 UTC on 2026-12-22), and they equal R20's bit for bit (``6_final.odb``
before the ECO ``4415ae8710fbf465``). R21's own ECO had been stopped, so the
ECO ran again here from its start: the ECO stage removes its folder and
begins from the routed database. So the release run is R21's base and R22's
ECO and sign-off, not one run from an empty folder; a single run would take
about 8 hours on this machine, the length of a working session. This is
the one departure from the release procedure, and it is stated in the
README.

``make signoff SIGNOFF_FLAGS=--record`` started at 23:41 UTC on
2026-12-22 and exited 0 at 02:11 UTC on 2026-12-23: ECO 6,925 s at 12
threads, then sign-off (35 minutes) with the own checks beside it.
``signoff run --release`` and ``make views`` ran after it, side by side.

ECO
---

The ECO repeated R20's rounds exactly (record
``2026-12-22-release-1.1-rounds``), each read on sign-off's extraction of
the database it starts from (functional mode, slow corner for setup, fast
for hold):

.. list-table::
   :header-rows: 1

   * - Round
     - Read: setup, hold (ns)
     - Estimate after repair: setup, hold (ns)
     - Cells new or resized
     - Nets routed again
     - Clock nets with another wire
   * - 1
     - -1.222, +0.029 (TNS -6.49)
     - +0.151, +0.081
     - 247
     - 537
     - 483 of 1,666
   * - 2
     - -0.023, +0.075 (TNS -0.02)
     - +0.161, +0.081
     - 4
     - 10
     - 84
   * - 3
     - +0.143, +0.080
     - clean, database unchanged
     - 0
     - 0
     - 0

The ECO changed 251 cells in all (release 1.0: 643). Round 1 took 72
minutes, round 2 23 and round 3 8, each beginning with sign-off's
extraction of its start (about 5 minutes); the final report and GDS took
13 minutes. The clock network's cells were not changed and
no clock net was routed again; the wires that changed on clock nets are the
router's mending around rerouted signal nets, which the rounds list.

The database that sign-off judges, ``eco/6_final.odb``, hashes
``97a515c549265768`` and its GDS ``5daa7693fcfc709d`` (first 16 hex digits
of the sha256).

Verdicts
--------

``make signoff SIGNOFF_FLAGS=--record`` (lines from its log):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 992 s
   PASS  ir           2 of 2 items passed, 1633 s
   PASS  routing      6 of 6 items passed, 1655 s
   PASS  lvs          11 of 11 items passed, 1811 s
   PASS  drc          3 of 3 items passed, 2082 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mer_analyzer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals include the margins of this release, from the project's
configuration ``signoff/mer_analyzer.toml``:

.. code-block:: text

   pass setup_slack_ns 0.14309 (at least 0.1)
   pass hold_slack_ns 0.080425 (at least 0.05)

``signoff run signoff/mer_analyzer.toml --release``, after it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 284 s
   PASS  lvs          11 of 11 items passed, 1846 s
   PASS  drc          3 of 3 items passed, 2093 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mer_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, faults

It exited 0 after 35 minutes; its record check compared 20 figures with the
``runs/signoff.csv`` that the first run had just written. Frozen, rebuilt,
levels and faults have nothing to judge in this block, as in release 1.0.

``make views`` (lines from its log):

.. code-block:: text

   views: wrote build/views/mer_analyzer.lef
   views: wrote build/views/mer_analyzer.v
   views-check: GDS extent 0.000 0.000 3550.000 2220.000 um, LEF size 3550.0 by 2220.0 um
   views-check: LEF has 244 signal pins and supplies VDD VSS
   views-check: func slow setup WNS 0.1431 ns, sign-off 0.1431 ns, difference +0.0000 ns, agrees
   views-check: func fast hold WNS 0.0804 ns, sign-off 0.0804 ns, difference -0.0000 ns, agrees
   views-check: shift slow setup WNS 2.7956 ns, sign-off 2.7929 ns, difference +0.0027 ns, agrees
   views-check: every view read back

It exited 0 after 11 minutes. The netlist, SPEF and SDC as handed off time
within 2.7 ps of sign-off's figures in both modes at every corner (twelve
figures; the bound is 10 ps). ``make pin-table`` then wrote
``doc/pin_order.rst`` from the ECO database: the pin order is release
1.0's, and the clock-cell table changed with the new tree (2,213 clock
network cells; 6,615 flop clock pins, of them the 168 spare flops).
``make spare-fault`` failed the spare check, as it must, on a copy with
group ``spare_0_4`` removed (groups and grid coverage) and on one with
``spare_0_4_nand2_0/B`` floating (ties).

The project's own checks, run by ``make signoff`` beside sign-off
(``build/signoff/own-checks.log``):

.. code-block:: text

   SCAN SHIFT PASS
   FOUR-STATE PASS
   48 result beats compared (8 summaries), 0 differ
   8197 APB reads compared, 0 differ
   NETLISTS PASS  both runs pass and agree, in 241 s
   17 of 17 SRAM clock pins lead their capture flops by 0.2 to 0.5 ns
   7 of 7 spare checks passed
   28 of 28 checks passed

The scan chains are 8 of 794 flops on ``core_clk`` and 95 on ``apb_clk``;
the 168 spare flops are set apart and in no chain. The SRAM clock leads run
from 0.403 to 0.463 ns.

Worst paths
-----------

From sign-off's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, the
worst path of each (5% OCV, the uncertainty and port budgets of the limits):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns), path
     - Hold (ns), path
   * - func, slow
     - +0.143, ``u_channel_estimator/stage10_valid`` to ``new_sweep_index[6]``
     - +0.260, ``u_table_group0/sum_next_data[18]`` to the SRAM ``u_sum_bank0``
   * - func, typical
     - +1.958, port ``res_tready`` to ``u_result_stream/held_beat0[34]``
     - +0.148, as at the slow corner
   * - func, fast
     - +2.964, as at the typical corner
     - +0.080, ``u_result_stream/gen_entry[7].stored[38]`` to ``gen_entry[3].stored[38]``
   * - shift, slow
     - +2.793, port ``core_rst_n`` to ``u_register_file.sp_offset[1]`` (its ``set_max_delay``)
     - +0.260, as in func
   * - shift, typical
     - +5.426, ``core_rst_n`` to ``u_slicer/grid[95]``
     - +0.148, as in func
   * - shift, fast
     - +6.885, ``core_rst_n`` to ``u_slicer/grid[84]``
     - +0.080, as in func

(``u_channel_estimator`` and ``u_slicer`` are under ``gen_lane[0]``.) The
worst setup path is the channel estimator's sweep index update, 37 cells
after ``stage10_valid``: buffers on the valid bit's fanout, the index's
compare and increment, a second buffer tree, and ``_51155_``
(``sg13g2_and4_2``), which drives 153 fF of routed wire with a 0.51 ns
slew into the last gate. The host register read of release 1.0 and
the host table read of R20's routed database no longer bind after the ECO.

Spares, decap, utilization
--------------------------

- Spare groups: 84 groups of 15 cells (1,260 instances) on the 200 um
  grid, one in each of the 84 tiles of the L with half their area free; 168
  spare flops on the ungated ``core_clk`` tree, 16 to 17 stages from the
  port; 2,688 spare inputs tied to their own group's tie cells; 1,092 gates
  and ties dont_touch (``make check-spares``, above).
- Decap (counted on the databases with ``odb``): 74,884 ``sg13g2_decap_8``
  and 11,911 ``sg13g2_decap_4`` on the routed database before the ECO and
  the same on the ECO database, 86,795 cells, 2.87 nF at the typical corner
  (35.47 and 17.92 fF a cell, ``scripts/decap_capacitance.sh``, record
  ``2026-12-21-release-1.1-trial``). The main rule decks and LVS pass on
  the ECO database (above), so no rule is broken by decap. Antenna diodes:
  879 before the ECO, 998 after.
- Utilization over the L (``scripts/check_floorplan.py``): 53.7% at the
  start without the spares, 54.0% with them, 56.9% on the ECO database
  (1.172 mm2 of cells and 2.377 mm2 of macros over the core L of 6.233 mm2).
  Sign-off's ``utilisation_pct`` of 46.4% is over the core rectangle.

Power and IR drop
-----------------

Sign-off's power is the workload run's activity from 412,835 to 580,039 ns,
the sustained stream as the bench prints it (``FIGURE stream_start_ns`` and
``stream_end_ns``), at the typical corner in the functional mode, with
100% of 254,351 pins annotated:

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - Clock tree
     - 34.81
   * - Registers (sequential)
     - 26.06
   * - Logic (combinational)
     - 10.00
   * - SRAMs (nine macros)
     - 3.92
   * - Total (of it leakage 0.09)
     - 74.79

Release 1.0's 54.4 mW was the average over the whole run, most of it the
register read-back. Static IR drop at 74.79 mW, fed at the 630 VDD and 578
VSS points where the chip's TopMetal2 straps cross: 0.156% (1.88 mV) on
VDD and 0.148% (1.78 mV) on VSS, against 3%.

The SRAMs' Liberty was compared with their datasheets
(``scripts/sram_access_power.py``, typical corner): the Liberty's clock-pin
energy for a write-through is the datasheet's total typical power, 61.88
and 118.1 uW/MHz for the two macros, and a read 0.78 of it; leakage is the
same. The Liberty does not give too little access power, so no
``macro_mw`` is set.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (R22)
   * - Cells
     - 72,649 after synthesis, 63,508 logic cells, 6,460 registers; 79,896
       placed cells, 1.172 mm2 of cell area
   * - Wire
     - 4,625,032 um, 524,192 vias; 0 router violations
   * - Clock
     - latency 2.785 ns and skew 0.637 ns (slow corner); register clock
       slew 102.7 ps at most (limit 150)
   * - Coverage, mutants
     - 98.6% of lines, 97.5% of branches; 27 of 30 caught over all modules
       (2 proved equivalent, 1 set aside), 19 of 20 in control logic
   * - Bench figures
     - 0 input stall cycles, 2,048 symbol cycles, summary latency 12 cycles
   * - Gate-level simulation
     - 24 of 24
   * - Placed timing
     - no negative slack (``report_wns`` 0.00, slow corner, placement
       parasitics) on ``5_1_grt.odb``, by ``make placed-timing-final`` in
       R22's clone after sign-off; before the ECO the routed database read
       -1.222 ns

The mutant draw is not release 1.0's, because the RTL changed. One survivor
is new: mutant 4, ``gen_lane[0].u_lane.measured_stage`` never reset
(``rtl/mer_lane.sv:77``). Like ``window_first_stage`` (the control
survivor of both releases), this tag shifts every cycle in lockstep with
``valid_stage``, and each of its reads (``sum_read_valid``,
``sum_write_valid``, ``lane_totals_ready`` and the sum update) is ANDed with
the valid bit of the same stage, which is reset. So no input sequence after
reset shows the lost reset at an output. That is reasoning over the RTL,
not a tool's proof, and no test can catch it.

Testbench against release 1.0
-----------------------------

The only change to ``tb/`` since 1b1b93f is the two FIGURE lines of the
stream's start and end and the variables that hold them (``git diff
1b1b93f 5894e26 -- tb``: 14 lines added in ``tb/mer_analyzer_tb.sv``, none
removed). ``tests/spare_fault`` is new and belongs to the spare check, not
the bench. ``model/`` and ``tests/cases`` are unchanged.

Left out or estimated
---------------------

Sign-off passed with these notes, as release 1.0 did:

- The kit's extra DRC rules were not run, as ``signoff`` does at a release
  of over 10,000 cells. Unlike release 1.0, they were not run separately on
  this layout (on release 1.0's they took 4.5 hours on one core).
- Density was not checked, and the SRAMs are black boxes to DRC and LVS.
- Equivalence compared functional mode only, not the ``scan_out`` ports.
- The extraction rules are nominal only; the slow and fast corners scale
  their capacitance by 1.12 and 0.88.
- Power takes its activity from a run without cell delays, so glitch power
  is left out. IR drop is static.
- One mutant was set aside by the tool's rule without proof.

Pictures
--------

``make pictures`` drew both from the ECO database: ``runs/layout.png``
(``scripts/gds_image.py`` from the GDS: Metal2 red, Metal3 green, Metal4
blue, Metal5 orange, TopMetal1 grey) and
``runs/2026-12-23-release-1.1-spares.png`` (``flow/layout_boxes.tcl`` and
``scripts/layout_image.py``: SRAMs blue, standard cells orange with fill
and decap left out, spare groups green, signal pins red).

.. image:: layout.png

.. image:: 2026-12-23-release-1.1-spares.png
