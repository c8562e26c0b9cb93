Release 1.1 run, the post-route ECO
===================================

Run R11 (record ``2026-12-21-release-1.1-run``) built release 1.1's base
layers from a fresh clone through routing, and its post-route ECO was
stopped in its first round. Trial T had shown that the ECO's own routing
moved the clock tree (record ``2026-12-21-release-1.1-trial``, section ECO
rounds on T). This record gives the three changes made to the ECO on
2026-12-22, the runs that continued R11's build folder with them, and the
probes that led from one change to the next.

Runs
----

Each release-run continuation was a fresh clone of its commit, made beside
the locked limits, with ``build/`` a link to R11's build folder or a copy
of it, and ran ``make signoff SIGNOFF_FLAGS=--record`` at the flow's fixed 8
threads. The stamps of R11's stages (synthesis to GDS) matched each clone's
inputs, so make kept those databases and started at the ECO; each run first
printed the hashes of R11's databases, and all six equal those in R11's
record (``1_2_yosys.v`` ``abab72928104eb26`` to ``6_final.odb``
``c2f0b9ca69adfc62``). The build folder is therefore not new and empty, as
the release procedure asks: the base layers are R11's.

Probes ran a copy of ``flow/eco.tcl`` (not committed) on a copy of R11's
``6_final.odb`` and sign-off's extraction of it, through the flow's own
``run`` target outside make's stamps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or script
     - What it is
   * - R12
     - 173a9bc
     - the ECO keeps the clock network's cells and wires; started 00:27 UTC
   * - P12
     - 173a9bc's ECO up to the set of nets to route again, 4 threads
     - a check of the new code on R11's database before R12
   * - F12
     - P12 with one clock buffer resized before placement
     - the new clock-net guard seen to fail
   * - P14
     - 173a9bc's ECO without the rule that routes every SRAM and block-pin
       net again, 6 threads
     - does the router read the design without DRT-1010?
   * - R13
     - fd7f9b9
     - that rule removed; started 02:40 UTC, stopped 03:21
   * - P15
     - fd7f9b9's ECO up to ``repair_antennas`` on the global routes, 1 thread
     - which nets get diodes before detailed routing?
   * - R14
     - 16e0089
     - diodes on the global routes before detailed routing; started 03:23
   * - R15
     - a433754
     - the net of a pin without access routed again; started 03:51

R12, R13 and R14 were stopped or failed before their first ECO round ended,
as described below; R12 had stood for over two hours in one router worker
when it was stopped.

First change: the clock network keeps its cells and wires (173a9bc)
---------------------------------------------------------------------

On trial T the ECO moved the register tree 0.15 ns against the other
branch of ``core_clk``, because it routed the ``core_clk`` port net and the
SRAM clock leaves again (the rule for SRAM and block-pin nets) and resized
flops, whose clock leaves it then routed again. From 173a9bc no sequential
cell is resized in a round (its Liberty cells are set dont_use for the
round, and a flop's load gets a buffer instead), no clock-network net is
routed again, and the round fails if a clock net changed its pins or lies on
a changed cell. After routing it lists each clock net whose wire encoding or
diode count changed.

R12's first round, on sign-off's extraction of R11's routed database (the
figures before repair equal R11's, since the database is the same):

::

   ECO round 1 before: setup -0.520 ns, hold -0.009 ns, TNS -4.97 ns
   ECO: 16 sequential cells kept from resizing
   ECO round 1 after the last setup round: setup 0.151 ns, hold 0.080 ns, TNS 0.00 ns
   ECO: 324 new or resized cells
   ECO: 8 clock nets on SRAM or block pins keep their wires
   ECO: 4066 nets to route again

R11's round, without the change, had changed 328 cells and routed 4,098
nets again. The 8 clock nets are the two ports' nets and the 6 SRAM clock
leaves.

Probe F12 ran P12's script with ``clkbuf_leaf_1_core_clk`` resized to
``sg13g2_buf_8`` just before placement, and the round stopped as it should:

::

   Error: eco_fault_probe.tcl, 564 ECO: clock net delaynet_28_core_clk is on the changed cell clkbuf_leaf_1_core_clk

R12's first detailed route took 25 minutes and left 0 violations and 30 nets
over the antenna ratio; ``repair_antennas`` put 56 diodes on them. The
second detailed route began with 1,077 violations, had 53 after its third
iteration, and then entered a guide-tile iteration in which one thread
worked alone while the process grew to 15 GB. A stack trace of that thread
(gdb, about 02:09) showed it in ``FlexGCWorker::Impl::init``, building the
design-rule checker's pin polygons for one worker, called from
``FlexDR::guideTilesFlow``. It had not left that iteration when R12 was
stopped at 04:13 UTC, after over two hours. R11's round had been stopped in
the same kind of iteration, and T's had stood in one for 35 minutes.

Second change: only the changed nets are routed again (fd7f9b9)
----------------------------------------------------------------

The rule that routed every SRAM and block-pin net again dated from the first
full pass of 2026-12-20, where the router had read its jogs onto those
off-grid pins back as diagonal pieces (DRT-1010). R12 had shown that the
router reads R11's database with 8 such nets kept (the clock nets above). Probe P14 dropped the
rule: the round routed 756 nets again instead of 4,066, and the router read
the design without DRT-1010. Its first detailed route (6 threads) again left
30 nets over the antenna ratio, so the extra nets were not their cause; its
second detailed route reached a guide-tile iteration with 52 violations and
the process grew past 8 GB there, as in R12. fd7f9b9 dropped the rule, and R13
ran it at 8 threads: 756 nets, and again 30 nets over the ratio after its
first detailed route. R13's own iteration counts were overwritten in the
log folder by the runs after it; P14's are in the table below. R13 and P14
were stopped at 03:21, before their second detailed routes could stand in
the same way.

Third change: diodes before detailed routing (16e0089)
------------------------------------------------------

The second detailed route, after the diodes, is what stood in every run. So
the diodes now come before the first one: ``repair_antennas`` runs on the
global routes right after ``global_route -end_incremental``. Probe P15
showed what it does there: it found 32 nets over the ratio (with the
margin of 30%) and put 72 diodes on them, all 72 on nets that the round
routes again; nets that keep their detailed wires got none, so no kept wire
misses a new pin. R14 ran this. Its first detailed route stopped after 1.5
minutes with

::

   [ERROR DRT-1231] Pin fanout7831/X does not have access point

which ended the round (R14 failed at 03:36).

Fourth change: the net of a pin without access is routed again (a433754)
--------------------------------------------------------------------------

The sign-off tool's notes on ECOs describe DRT-1231 after an ECO on nets
that were not touched, and advise destroying those nets' wires and routing
again. From a433754 the round catches DRT-1231, reads the pin's name from
its own log, destroys that net's wire, updates the global routes and runs
the router again; a clock net, or a pin that stops the router a second
time, is an error. R15 runs this.

R15
---

R15's round made the same repair as R12's (324 cells changed, setup +0.151
and hold +0.080 ns on its own estimate), routed 756 nets again, and put 72
diodes on 32 nets on their global routes. Its first detailed route stopped
with DRT-1231 on ``fanout7831/X``, as R14's had; the round routed that pin's
net (``net7828``) again and started the router a second time, which then
read the design without the error. That route began with many more
violations than R13's, which had no diodes before it:

.. list-table::
   :header-rows: 1

   * - Iteration
     - P14 (fd7f9b9's rule, 756 nets, no diodes, 6 threads)
     - R15 (a433754, 756 nets and 72 diodes, 8 threads)
   * - 0th
     - 4,428
     - 19,556
   * - 1st
     - 515
     - 4,264
   * - 2nd
     - 443
     - 3,409
   * - 3rd
     - 2
     - 70
   * - 4th (guide tiles)
     - 0
     - 1
   * - 5th (guide tiles), 6th (stubborn tiles)
     - -
     - 1, then 0
   * - time
     - 25 min 42 s
     - 47 min 32 s
   * - nets over the antenna ratio after it
     - 30
     - 24

The diodes are placed by ``repair_antennas`` itself into the free sites
beside the gates they protect, over the wires of nets that keep their
routing, so a likely cause of the extra violations is wires of kept nets
that run over those sites; the router's report of them was not written
before R15 was stopped, so this is not confirmed.

So the diodes on the global routes did not spare the second detailed route:
the routed wires still left 24 nets over the ratio, against 30 without
them, and the first route took almost twice as long. R15's round put 53
diodes on those 24 nets and started its second detailed route at about
05:02. That route began with 712 violations, had 25 after its second
iteration, and then passed its guide-tile iteration in 6 minutes (the
process grew to 8.5 GB there) with 0 violations, 23 minutes 52 seconds in
all. It
left one net over the antenna ratio, so the round started a third detailed
route at about 05:37. That one took 17 minutes 22 seconds (40 violations
after its first iteration, 0 after its second) and left the same count, one
net over the ratio, so the round put diodes on it again and started a fourth
detailed route at about 05:59, its last allowed (three antenna passes).
R15 was stopped in that route at 06:04 UTC, to land this session's work, so
its round never wrote a database and was never read back.

Not reached
-----------

- No round of the changed ECO has been read back on sign-off's extraction,
  so whether keeping the clock network's wires brings the read-back near the
  round's estimate (+0.151 ns setup, +0.080 ns hold) is not known. The
  router may also move clock wires while it mends violations; the round's
  list of changed clock nets was never printed.
- Release 1.1's sign-off run, ``signoff run --release``, ``make views``,
  the own checks, the spare fault test, the pin table, the pictures of the
  signed database, power and IR drop over the stream window, the decap count
  after the ECO and the worst path of each mode and corner: none was run.
- The release procedure asks for a new empty ``build/``; these runs reused
  R11's base layers, whose hashes they printed. A full rebuild takes over
  six hours at 8 threads now (3.5 hours to the routed database, plus the
  ECO).
