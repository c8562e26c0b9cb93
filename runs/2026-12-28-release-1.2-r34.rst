Release 1.2, run R34: R33's inputs built again from an empty build/
====================================================================

R34 builds release 1.2's layout from an empty ``build/`` at 4410cd9, whose
RTL, constraints and flow equal R33's from its global-route stage on (RTL of
4a66862, flow of 9da2f35). It carries the eighteen repairs up to a408577,
and not the one-lane phase step of e73a8bb, which landed after R34 had
started. The run was made to take R33's layout through the ECO's later
rounds and sign-off.

Run
---

A fresh clone (``/work/r34``) with an empty ``build/`` ran ``make signoff
SIGNOFF_FLAGS=--record`` from 15:26 UTC at 12 threads. The bench, the
model's studies, two syntheses and a floorplan of the main branch, and a CI
rehearsal (15:55 to 17:45) shared the machine with it.

Every stage up to the ECO repeated R33's figures, as the pinned thread
count leads one to expect:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures
   * - synthesis
     - 15:29
     - 3,283,819 um2 with macros (R33: the same)
   * - floorplan, global placement
     - 15:35
     - floorplan check 28 of 28, starting utilization 53.9% (0.984 mm2 of
       cells and 2.377 mm2 of macros over the 6.233 mm2 L)
   * - placement repair, legalization
     - 15:45
     - 612 s
   * - clock tree and its repair
     - 16:04
     - 1,108 s
   * - global route
     - 16:48
     - second setup repair -0.103 ns (30 endpoints, on the estimator's
       ``stage9_correction_q[32]``), 0 rebuffer chains left after it, 57
       hold buffers, 0 overflow (R33: the same)
   * - detailed route
     - 18:33
     - global route and detailed route 8,576 s in all (R33: about 1 hour
       50 minutes without the machine shared); 0 violations after the
       first route and after each antenna pass (47, 3 and 2 violations in
       the last passes before 0)
   * - final report, GDS
     - 18:43
     - worst slack -0.07 ns on the flow's extraction (R33: -0.07 ns)
   * - post-route ECO, round 1
     - 20:40
     - before: setup -0.600 ns, hold -0.024 ns, TNS -6.38 ns on sign-off's
       extraction (R33: the same); 13 scan ports buffered, 329 drivers
       resized and 197 buffered for slew and capacitance; after the setup,
       hold and late slew rounds on the round's own reading: setup
       -0.067 ns, hold +0.080 ns, TNS -0.16 ns; 546 new or resized cells,
       911 nets routed again, one pin without access point
       (``_34505_/A1`` of the estimator) routed again; 0 router violations;
       the first antenna pass (33 nets) routed to 0 violations in
       29 minutes and left 3 antenna violations, which got 3 diodes and a
       second pass, after which none were left; the router moved the wires
       of 583 clock nets
   * - post-route ECO, round 2
     - running at 20:50
     - before, on sign-off's extraction of round 1's database: setup
       -0.276 ns, hold +0.046 ns, TNS -22.77 ns, 81 slew, capacitance and
       fanout violations; after its repair, on its own reading: setup
       -0.150 ns, hold +0.081 ns, TNS -0.58 ns; 154 new or resized cells,
       272 nets to route again

Sign-off's groups on R34's routed database before the ECO (``signoff run
--only macros,routing,power,ir`` on the base variant, ``-j 3``, beside the
ECO): macros 11 of 11 items, routing 6 of 6, power 4 of 4 (85.5 mW) and
IR 2 of 2 pass, each after 51 to 65 minutes. R33's run gave placement 3 of 3, antenna 1 of 1, grid 7 of 7 and
LVS 11 of 11 on the same database.

Round 1 did not hold
--------------------

Round 1 read -0.067 ns after its repair, but sign-off's extraction of the
routed result read -0.276 ns, and TNS fell from -6.38 to -22.77 ns. Round 1
buffered 197 drivers for slew and capacitance with ``buffer_at_driver``,
which moves every load of a net behind one new buffer. Round 2's report
lists those buffers over the fanout limit of 8::

   eco1_drive_buffer_3314709/X               8     40    -32 (VIOLATED)
   eco1_drive_buffer_3014706/X               8     31    -23 (VIOLATED)
   gen_lane[0].u_channel_estimator/eco1_drive_buffer_5814734/X      8     26    -18 (VIOLATED)

Round 1's own figures rested on estimated wire for those new nets. Their
routed wires and fanout are the likely cause of the 0.21 ns that the
extraction took back, which was not yet shown path by path. The rounds do
not converge towards the +0.10 ns goal as they stand.
Splitting the loads of a weak driver between several buffers, and reading
each new net's routed wire before the next repair, are the changes to try
next. Neither was tried in R34.

The worst path
--------------

As in R33, sizing left the gap store's service selection at -0.067 ns. On
the synthesized netlist without wires (``sta`` on ``1_2_yosys.v`` at the
slow corner), the worst path into ``active_slot`` takes 6.22 ns, from
``newton_index`` through the write bank's comparison. Making the choice of
the next gap for both values of ``advance`` ahead of it (proven equal at
both lane counts with Yosys's ``equiv_induct``) took that to 6.14 ns, where
the path runs from ``slot_age`` through the three levels of 11-bit
comparisons of the candidate tree, and added 2,785 um2 to the synthesis. The
change was not kept, since the starting utilization has no room for it and
the gain is small.

Picture
-------

``2026-12-28-release-1.2-r34-routed.png`` is R34's routed GDS before the
ECO (``6_final.gds`` of the base variant), drawn by ``scripts/gds_image.py``:
Metal2 red, Metal3 green, Metal4 blue, Metal5 orange, TopMetal1 grey.

Not run
-------

The ECO was in its second round's route when this record was written, so
its later rounds, sign-off, ``--release``, the views, the SRAM clock leads
and the own checks have not run on R34's layout. Sign-off's DRC
group was not run on the routed database before the ECO.
