Release 1.1, run R21
====================

Run R21 is the release procedure of commit 22333ef, started on a new
machine: the machine of the runs before it was replaced, and with it R20's
build folder, so R20's ECO database could not be judged. This record gives
what R21 reached before it was stopped. It did not reach
sign-off, so release 1.1 is **not made** here.

Run
---

A fresh clone of 22333ef (whose flow inputs equal those of 7e6e6fe, R20's
commit: the commits between them change records and the README only), with
``build/`` a link to a new empty folder under ``/var/cache``, ran
``make signoff SIGNOFF_FLAGS=--record`` from 17:55 UTC on 2026-12-22 at the
flow's fixed 8 threads and the ECO's 12. The clone was not updated while it
ran.

Bit for bit R20's base
----------------------

R21 rebuilt R20's databases exactly (first 16 hex digits of each file's
sha256):

.. list-table::
   :header-rows: 1

   * - Stage result
     - R21
     - R20
   * - ``1_2_yosys.v`` (synthesis)
     - ``abab72928104eb26``
     - the same
   * - ``3_3_place_gp.odb`` (global placement)
     - ``a060ce585782bcd8``
     - the same
   * - ``4_cts.odb`` (clock tree)
     - ``f1f5c8017961cd8f``
     - the same
   * - ``5_1_grt.odb`` (global route, repair, chains shortened)
     - ``9a5dfbc6ff0f807d``
     - not recorded
   * - ``5_2_route.odb`` (detailed route)
     - ``e06e22ea068e25f8``
     - not recorded
   * - ``6_final.odb`` (before the ECO)
     - ``4415ae8710fbf465``
     - ``4415ae8710fbf465``

The flow repeats exactly at its fixed thread counts, so the ECO's rounds on
this database repeat R20's too: R21's first round printed the same 247 new
or resized cells and 537 nets to route again as R20's.

Stage times
-----------

The new machine is slower than the one of R18 and R20: synthesis took 405 s
here against 217 s in R18, and every stage took about twice as long.

.. list-table::
   :header-rows: 1

   * - Stage
     - R21
     - R18 (R11's flow inputs, bit for bit R11's databases)
   * - Synthesis
     - 405 s
     - 217 s
   * - Floorplan
     - 91 s
     - 48 s
   * - Placement, legalization
     - 127 s, 432 s
     - 64 s, 235 s
   * - Clock tree
     - 688 s
     - 312 s
   * - Routing
     - 12,118 s
     - 3,430 s
   * - Final report, GDS
     - 886 s, 24 s
     - 332 s, 12 s

The routing stage is the repair hook at global route (1,200 s), pin access
(261 s), a first detailed route of 2,562 s, and three antenna passes: 32 nets
over the ratio after the first route (43 diodes), 7 after the second (32
diodes) and 2 after the third (3 diodes), none after the fourth. The second
route took 76 minutes, of which one guide-tile iteration took 60 minutes of
elapsed time on one core's time (cpu 1 h 01 min), the router's stall that R11
and R12 showed; the third and fourth routes took 17 minutes each. R20 on the
faster machine took 5,728 s for the same stage.

Decap and the rule decks
------------------------

The decap hook placed 74,884 ``sg13g2_decap_8`` and 11,911
``sg13g2_decap_4``, 86,795 cells, before detailed routing, and the ECO's
first round counted 86,795 decap cells on the routed database. With
``scripts/decap_capacitance.sh``'s figures of 35.47 and 17.92 fF a cell at the
typical corner (record ``2026-12-21-release-1.1-trial``) that is 2.87 nF.

To learn early whether the kit's decap cells break a rule, as a comment in
the flow said before release 1.1, the rule decks and LVS ran on R21's base
database before the ECO, ``6_final.gds`` with all its decap, in a sign-off
run of their own beside the ECO (``signoff run signoff/mer_analyzer.toml
--only drc,lvs`` with the base results folder, 3 jobs):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2488 s
   PASS  drc          3 of 3 items passed, 2522 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: density was not checked
   SIGNOFF PARTIAL mer_analyzer (not signed off): 2 passed; not run: ...

So the kit's main rule decks find no rule broken by the decap, and LVS
passes with the decap, the spare groups and the diodes. This is not the
database that sign-off judges: the ECO removes and restores fill and changes
about 250 cells, and keeps every decap cell. The decks' result on the ECO
database, and the decap count after the ECO, come with the sign-off run.

ECO
---

The ECO started at 22:02 UTC. Its first round read the routed database on
sign-off's extraction, repaired, and printed the same figures as R20's first
round (setup +0.151 ns, hold +0.081 ns on its own estimate; 247 new or
resized cells, 537 nets to route again). Its first detailed route left 24
nets over the antenna ratio, the second 14 and the third 3. At 23:09 UTC the
round was still in its detailed routes, and R21 was stopped there so that
this record could land; no round of R21 was read back.

Probe P21
---------

Before the first detailed route, ``repair_antennas -ratio_margin 30`` on
R21's ``5_1_grt.odb`` (a copy, with the decap hook run as the flow runs it)
reported 0 antenna violations on the global routes and added no diode,
while the first detailed route of the same database left 32 nets over the
ratio. So a margin on the global routes, as the ECO uses it, does not spare
the base's antenna passes; what the routed wires add is not in the global
routes' estimate. The probe was stopped after that reading (its
script was not committed).

What R21 shows, and what is open
--------------------------------

- R21's databases up to ``6_final.odb`` before the ECO equal R20's, so R20's
  ECO figures (third round read setup +0.143 ns and hold +0.080 ns, 251
  cells changed in all; record ``2026-12-22-release-1.1-rounds``) are the
  figures that the ECO is expected to give on this commit, since every rerun
  so far repeated exactly at the fixed thread counts; R21 did not run far
  enough to show it. They have still not been judged by sign-off in both
  modes.
- On this machine the release procedure takes far longer than on the one
  before: the base took 4 hours 7 minutes to the GDS, and the ECO's first
  round took over 70 minutes without ending. Sign-off now runs the
  project's own checks beside it (Makefile), which saves their time after
  sign-off, but the base and the ECO remain.
- Release 1.1 is made by a run that passes ``make signoff
  SIGNOFF_FLAGS=--record``, ``signoff run --release`` and ``make views``; a
  run of a later commit whose flow inputs are unchanged keeps R21's base
  databases by their stamps when it is given R21's build folder, as R12 to
  R16 kept R11's.
