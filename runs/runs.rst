Runs
====

``signoff.csv`` holds the main figures that sign-off compares later runs
against. It is written by ``signoff run ... --record``, here by ``make signoff
SIGNOFF_FLAGS=--record`` of the release 1.1 run R22 (every group, both
modes, commit 5894e26), and is not edited by hand. Release 1.0's copy is
the file at 1b1b93f.

One row a flow run that decided something, newest last. Slacks are setup at
the slow corner unless the row says otherwise; a dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - `echo study <2026-12-20-echo-study.rst>`_
     - eccede0
     - model only
     - -
     - -
     - -
     - -
     - -
     - -
   * - `sky130 reference <2026-12-20-sky130-reference.rst>`_
     - cd488d4
     - synthesis (sky130, ss 1.60 V 100 C)
     - -1.601 (no wires)
     - -70.6
     - -
     - -
     - -
     - -
   * - `first synthesis <2026-12-20-first-synthesis.rst>`_
     - 98aa73f
     - synthesis, both lane counts
     - -
     - -
     - -
     - -
     - -
     - 0.824 (LANES=1)
   * - `first placement <2026-12-20-first-placement.rst>`_
     - 98aa73f
     - legal placement
     - -4.16 (-0.749 after trial repair)
     - -2,149.8 (-11.6)
     - -
     - -
     - -
     - 0.857 at the floorplan
   * - `second placement <2026-12-20-second-placement.rst>`_
     - a2f85ef
     - legal placement
     - -11.94 (-2.24 after trial repair)
     - -9,164 (-82.4)
     - -
     - -
     - -
     - 0.750 at the floorplan
   * - `third placement <2026-12-20-third-placement.rst>`_
     - a963a42
     - legal placement
     - -3.99 (-0.96 after trial repair)
     - -2,536 (-20.7)
     - -
     - -
     - -
     - 0.846 at the floorplan
   * - `third placement, clock tree <2026-12-20-third-placement.rst>`_
     - d23358a
     - clock tree, timing repaired
     - -1.340
     - -115.6
     - +0.030
     - -
     - -
     - 0.846 at the floorplan
   * - `first route <2026-12-20-first-route.rst>`_
     - d23358a (netlist a963a42)
     - GDS, sign-off without the function group
     - -2.997 (crossing), -1.878 in the core, sign-off
     - -347.5, sign-off
     - -0.396, sign-off
     - 0
     - 0 router violations
     - -
   * - `first full pass <2026-12-20-first-full-pass.rst>`_
     - 846c887 (flow 8ab0121)
     - GDS and every sign-off check but an unfinished DRC
     - -3.780, sign-off (-1.96 after the tree with placement parasitics)
     - -679.4, sign-off (-397 after the tree)
     - -0.046 at the fast corner, sign-off (+0.13 after the tree)
     - 0
     - 0 router violations
     - 0.836 at global placement
   * - `acquisition study <2026-12-20-acquisition-study.rst>`_
     - b84b43b (working tree), first run 7c42cc2
     - model only
     - -
     - -
     - -
     - -
     - -
     - -
   * - `second full pass, run A <2026-12-20-second-full-pass.rst>`_
     - 8555daa
     - detailed routing, stopped
     - -1.379 at global route (-2.31 after the tree)
     - -58.2 at global route (-251 after the tree)
     - -
     - 0
     - -
     - -
   * - `second full pass, run B <2026-12-20-second-full-pass.rst>`_
     - 30d558c (tree settings of 3f6ae7c)
     - GDS, timing sign-off
     - -1.409, sign-off (-0.51 after the tree)
     - -68.7, sign-off (-30.8 after the tree)
     - -0.015 at the fast corner, sign-off
     - 0
     - 0 router violations
     - -
   * - `second full pass, run C <2026-12-20-second-full-pass.rst>`_
     - 9223088
     - GDS, ``make signoff``
     - -2.107, sign-off (-0.52 after the tree)
     - -46.9, sign-off (-20.8 after the tree)
     - -0.141 at the slow corner, sign-off
     - 0
     - 0 router violations; layout rule check in the README
     - 0.965 at global placement
   * - `second full pass, run D <2026-12-20-second-full-pass.rst>`_
     - 1d3021a
     - GDS, timing sign-off; DRC of the main decks on 2026-12-20 (post-route ECO record)
     - -1.332, sign-off
     - -30.8, sign-off
     - -0.179 at the slow corner, sign-off
     - 0
     - 0 router violations; DRC (main decks) passes
     - -
   * - `post-route ECO, run E <2026-12-20-post-route-eco.rst>`_
     - working tree before 4e1f387, on run D (1d3021a)
     - ECO, GDS, timing sign-off
     - -0.264, sign-off
     - -1.35, sign-off
     - +0.048, sign-off
     - -
     - 13 antenna nets
     - -
   * - `post-route ECO, run E2 <2026-12-20-post-route-eco.rst>`_
     - 4e1f387, on run D
     - ECO, GDS, ``make signoff``
     - -0.267, sign-off
     - -1.09, sign-off
     - +0.049, sign-off
     - -
     - 0 router violations; DRC (main decks) passes
     - 1.143
   * - `post-route ECO, run F <2026-12-20-post-route-eco.rst>`_
     - cdf627b, on run D
     - ECO, GDS, ``make signoff``
     - +0.061, sign-off
     - 0
     - -0.026 at the fast corner, sign-off
     - -
     - 0 router violations; DRC (main decks) passes
     - 1.148
   * - `post-route ECO, run F2 <2026-12-20-post-route-eco.rst>`_
     - 2a77d03, on run D
     - ECO, GDS, ``signoff run --record``
     - +0.028, sign-off
     - 0
     - +0.050 at the fast corner, sign-off
     - -
     - 0 router violations; DRC (main decks) passes
     - 1.148
   * - `third pass, ECO trial F3 <2026-12-20-third-full-pass.rst>`_
     - ECO rounds on run D, scripts as the record gives
     - ECO in five rounds, the fifth clean
     - +0.047, ECO's reading of sign-off's extraction
     - 0
     - +0.054, the same
     - -
     - -
     - -
   * - `third pass, run G <2026-12-20-third-full-pass.rst>`_
     - b0a2e96, fresh clone
     - synthesis to ``make signoff --record`` and the own checks
     - +0.029, sign-off (-1.393 before the ECO)
     - 0
     - +0.057 at the fast corner, sign-off
     - 0
     - 0 router violations; DRC (main decks) passes; SIGNOFF PASS
     - 1.136
   * - `release 1.0 <2026-12-21-release-1.0.rst>`_
     - 1b1b93f, fresh clone
     - synthesis to ``make signoff --record``, ``signoff run --release``,
       ``make views``
     - +0.029, sign-off (-1.393 before the ECO)
     - 0
     - +0.057 at the fast corner, sign-off
     - 0
     - 0 router violations; DRC (main decks) passes; SIGNOFF PASS, release
       bars included
     - 1.136
   * - `release 1.1 trial, run T <2026-12-21-release-1.1-trial.rst>`_
     - 601367e, working tree
     - synthesis to the post-route ECO's second round (the first round's
       estimate +0.112 / +0.080 ns read back as -0.098 / -0.052 ns)
     - -0.963, sign-off's extraction before the ECO (-0.273 at global route)
     - -12.6
     - -0.022 before the ECO
     - 0
     - -
     - -
   * - `release 1.1 run, first part, R11 <2026-12-21-release-1.1-run.rst>`_
     - 64d1a93, fresh clone
     - synthesis to the post-route ECO's first round, stopped in its routing
     - -0.520, sign-off's extraction before the ECO (-0.279 at global route)
     - -4.97 before the ECO
     - -0.009 before the ECO
     - 0
     - 0 router violations before the ECO
     - -
   * - `release 1.1, ECO runs R12 to R15 <2026-12-22-release-1.1-eco.rst>`_
     - 173a9bc, fd7f9b9, 16e0089, a433754, fresh clones on R11's databases
     - the post-route ECO's first round, each stopped or failed in its
       detailed routing (R15 in its fourth)
     - +0.151 on the round's own estimate (not read back)
     - -
     - +0.080 on the round's own estimate (not read back)
     - 0
     - -
     - -
   * - `release 1.1, ECO run R16 <2026-12-22-release-1.1-rounds.rst>`_
     - 7f95f0d, fresh clone on R11's databases
     - three ECO rounds read back on sign-off's extraction, stopped in the
       fourth's routing
     - -0.142 (read before round 4)
     - -
     - +0.081 (fast corner)
     - 0
     - 0 router violations after each round
     - -
   * - `release 1.1, run R18 <2026-12-22-release-1.1-rounds.rst>`_
     - 816edfc, fresh clone, empty ``build/``, new machine
     - routed GDS in 77 minutes, bit for bit R11's; the ECO stopped with
       GRT-0703
     - -0.520 before the ECO
     - -4.97 before the ECO
     - -0.009 before the ECO
     - 0
     - 0 router violations before the ECO
     - -
   * - `release 1.1, run R20 <2026-12-22-release-1.1-rounds.rst>`_
     - 7e6e6fe, fresh clone, empty ``build/``
     - the ECO, clean at its third round (251 cells changed in two rounds);
       sign-off not awaited
     - +0.143 after the ECO (-1.222 before)
     - 0 after the ECO (-6.49 before)
     - +0.080 after the ECO (+0.029 before)
     - 0
     - 0 router violations before the ECO and after round 1
     - -
   * - `release 1.1, run R21 <2026-12-22-release-1.1-r21.rst>`_
     - 22333ef, fresh clone, empty ``build/``, new machine
     - routed GDS bit for bit R20's in 4 h 7 min; rule decks and LVS pass on
       it with decap; stopped in the ECO's first round
     - -1.222 before the ECO
     - -6.49 before the ECO
     - +0.029 before the ECO
     - 0
     - 0 router violations; rule decks pass before the ECO
     - -
   * - `release 1.1, run R22 <2026-12-23-release-1.1.rst>`_
     - 5894e26, R21's clone and base databases (kept by their stamps)
     - ECO in three rounds (251 cells), SIGNOFF PASS with the release bars,
       views read back; release 1.1
     - +0.143
     - 0
     - +0.080 (fast corner)
     - 0
     - 0 router violations; rule decks and LVS pass
     - 1.172
   * - `release 1.2, run R23 <2026-12-23-release-1.2-trial.rst>`_
     - 4805893, fresh clone, empty ``build/``
     - release 1.1's base to the routed GDS, bit for bit R20's; the ECO
       stopped in its first round
     - -
     - -
     - -
     - 0
     - -
     - -
   * - `release 1.2, trial T <2026-12-23-release-1.2-trial.rst>`_
     - the change's scripts on R22's database (release 1.1)
     - spares rewired (11 cells), changed nets routed with every other net
       held but two released; sign-off's checks each in a run of its own,
       not released
     - +0.143
     - -
     - +0.080 (fast corner)
     - 0
     - 0 router violations
     - -
   * - `release 1.2, probe P1 <2026-12-24-design-repairs.rst>`_
     - c3cb30e, main working tree
     - the repaired RTL to the first global route, then stopped
     - -0.082 after the repair at global route (-10.0 on the legal placement
       before repair)
     - -
     - -
     - 0
     - -
     - -
   * - `release 1.2, run R24 <2026-12-24-design-repairs.rst>`_
     - 790d132, fresh clone, empty ``build/``
     - ``make signoff SIGNOFF_FLAGS=--record``, stopped as detailed routing
       began, when the floorplan check failed on its RTL (54.0%)
     - -0.090 after the repair at global route
     - -29.0
     - -
     - 0
     - -
     - -
   * - `release 1.2, run R25 <2026-12-24-design-repairs.rst>`_
     - 4b9ed38, fresh clone, empty ``build/``
     - ``make signoff SIGNOFF_FLAGS=--record``: routed GDS, then stopped in
       the ECO's second round
     - -1.034 routed (sign-off extraction), -0.456 after ECO round 1
     - -14.29 after ECO round 1
     - +0.047 after ECO round 1
     - 0
     - 0 router violations
     - -
   * - `release 1.2, run R26 <2026-12-24-release-1.2-r26.rst>`_
     - 997e2c1 in R25's clone (flow inputs of 4b9ed38)
     - ``make signoff SIGNOFF_FLAGS=--record``: ECO of four rounds, which did
       not converge, and sign-off: SIGNOFF FAIL (slack, clocks, goals)
     - -0.243 (sign-off)
     - 17 endpoints miss, by 1.669 in all
     - +0.044 (fast corner)
     - 0
     - 0 router violations; DRC main decks 3 of 3
     - 1.212
   * - `release 1.2, run R27 <2026-12-24-release-1.2-r27.rst>`_
     - ab75cd6, empty ``build/``
     - ``make signoff SIGNOFF_FLAGS=--record``: routed, ECO round 1 done,
       stopped in round 2 without sign-off
     - -0.739 (routed, sign-off's extraction); -0.32 after ECO round 1
       (probe, ``core_clk``)
     - -35.8 (routed, all groups of the flow's SDC)
     - +0.080 (ECO round 1's estimate)
     - 0
     - 0 router violations
     - 1.198 (flow's final report, before the ECO)
   * - `release 1.2, run R28 <2026-12-24-release-1.2-r28.rst>`_
     - b0355ea, empty ``build/``
     - ``make signoff SIGNOFF_FLAGS=--record``: stopped after global route,
       which could not close
     - -2.071 (global route, after its repairs)
     - -52.9 (endpoints, global route)
     - +0.100 (global route)
     - 0
     - -
     - 3.276 with macros after synthesis
   * - `release 1.2, run R29 <2026-12-25-release-1.2-r29.rst>`_
     - eb9180e, empty ``build/``
     - ``make signoff SIGNOFF_FLAGS=--record``: stopped in detailed routing,
       with the derotator's Booth encoders the only failing path
     - -1.59 (global route, the flow's report)
     - -22.06 (global route, the flow's report)
     - +0.100 (the tree's repair)
     - 0
     - -
     - 3.274 with macros after synthesis
   * - `release 1.2, run R30 <2026-12-25-release-1.2-r30.rst>`_
     - 7aa25ed, empty ``build/``
     - ``make signoff SIGNOFF_FLAGS=--record``: routed, ECO round 1 done,
       stopped in round 2; no sign-off
     - -1.126 routed (sign-off's extraction), -1.067 after ECO round 1;
       -0.64 on the flow's extraction
     - -9.18 after ECO round 1
     - +0.082 after ECO round 1
     - 0
     - 0 router violations
     - 3.267 with macros after synthesis
   * - `release 1.2, run R31 <2026-12-25-release-1.2-r31.rst>`_
     - 413f535, empty ``build/``
     - ``make signoff SIGNOFF_FLAGS=--record``: routed, stopped in the ECO's
       third round with router violations; no sign-off
     - -0.612 routed (sign-off's extraction), -0.104 before ECO round 3;
       +0.06 on the flow's extraction
     - -0.10 before ECO round 3
     - +0.073 before ECO round 3
     - 0
     - 0 router violations routed; 1,890 and 997 after ECO rounds 2 and 3
     - 3.256 with macros after synthesis
   * - `release 1.2, run R33 <2026-12-27-release-1.2-r33.rst>`_
     - 4a66862, empty ``build/``; flow at 9da2f35 from global route on
     - ``make signoff SIGNOFF_FLAGS=--record``: routed, in the ECO's first
       round's antenna pass at the record; no sign-off
     - -0.600 routed (sign-off's extraction), -0.067 on ECO round 1's
       reading after its repair; -0.07 on the flow's extraction
     - -6.38 routed (sign-off's extraction)
     - -0.024 routed, +0.080 on ECO round 1's reading after its repair
     - 0
     - 0 router violations and 0 antenna violations routed; 0 after ECO
       round 1's route (22,713 after its first iteration)
     - 3.284 with macros after synthesis
   * - `one lane: the phase step <2026-12-28-one-lane-phase-step.rst>`_
     - e73a8bb
     - model, bench and ``model/phase_walk_study.py``; floorplan check on
       the placed database
     - -
     - -
     - -
     - -
     - -
     - 3.284 with macros after synthesis (+0.0006 against 4410cd9);
       starting utilization 54.0%
   * - `grid writes <2026-12-28-grid-writes.rst>`_
     - 10ff532
     - model, bench at both lane counts; one-lane estimator proven equal
     - -
     - -
     - -
     - -
     - -
     - starting utilization 54.0% (0.987 mm2 of cells) in the CI rehearsal
   * - `release 1.2, run R34 <2026-12-28-release-1.2-r34.rst>`_
     - 4410cd9 (RTL of 4a66862, flow of 9da2f35), empty ``build/``
     - ``make signoff SIGNOFF_FLAGS=--record``: routed, in the ECO's second
       round at the record; no sign-off
     - -0.600 routed (sign-off's extraction), -0.067 on ECO round 1's
       reading after its repair, -0.276 on sign-off's extraction after
       round 1; -0.07 on the flow's extraction
     - -6.38 routed, -22.77 after ECO round 1 (sign-off's extraction)
     - -0.024 routed, +0.046 after ECO round 1 (sign-off's extraction)
     - 0
     - 0 router violations and 0 antenna violations routed and after ECO
       round 1
     - 3.284 with macros after synthesis
