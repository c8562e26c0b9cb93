Release 1.2: design repairs and the new base
============================================

Release 1.2 is now a new build of the base layers. Its RTL is release 1.1's
with the drop-count clear and ``ID`` 0x4D455202 that the metal trial T
carried (record ``2026-12-23-release-1.2-trial``), and with eight repairs of
faults seen at the ports, two of the project's own checks and a set of
corrections to the documents. The metal stage in ``eco/`` is not used for
it; it runs at a0550b3. This record gives the faults, their tests, the
placement probe P1, the area that the repairs cost, and the release runs R24
and R25. Run R26 ran the ECO and sign-off on R25's layout, and sign-off failed
(record ``2026-12-24-release-1.2-r26``). Release 1.2 is **not signed off**.

Faults and tests
----------------

Each fault was repaired at its cause and has a bench case that the model
writes. The bench keeps its twelve runs, since sign-off allows no more: a run
now names a list of cases, run in order with a power-up reset between them.
Before is the RTL of 2a23b4b (release 1.1 with the drop-count change), except
for the empty CPE sum, whose before is c3cb30e; after is 790d132, and the
bench passes the same on 4b9ed38. Every case
was run on IHP at one and two lanes and on sky130 at one lane.

.. list-table::
   :header-rows: 1

   * - Fault and cause
     - Repair
     - Case (run)
     - Before
     - After
   * - A cut-short first symbol of a measurement spent the first visit, so
       entries beyond the cut kept the older sums (``sc_input.sv``,
       ``visited_even`` and ``visited_odd``)
     - a count of the window beats visited in the measurement, per parity with
       one lane; every beat beyond it is a first visit
     - ``cut_first`` (``early,cut_first,empty_sum``)
     - fails, sum entry 601 0x73 for 0x5a (one lane), entry 600 0x424 for
       0x169 (two lanes)
     - passes
   * - Scattered positions in class 3 took Newton steps and ended gaps
       (``mer_lane.sv``, ``scattered_update``)
     - a class 3 position is no pilot and no anchor; the trailing edge gap
       ends 128 above the last anchor
     - ``band_pilots`` (``band,band_pilots``)
     - fails, point r = 3040 (-6205, -451) for (-3617, -236)
     - passes
   * - ``T = 0`` gave the CORDIC's sum of step angles, 99.9 degrees
       (``cpe_tracker.sv``)
     - upstream: phase 0; downstream: no phase measured, the phase in force
       stays and the next symbol is stale
     - probe section of ``upstream``; ``empty_sum``
     - fails, ``PHASE`` 0x47064706; at c3cb30e ``empty_sum`` fails at the
       summary of c = 3 (12.6 dB where 24.5 dB is expected)
     - passes
   * - A symbol that starts before the lock decision took c = 0 from the
       symbol after it (``sc_input.sv``, ``lock_pending``)
     - the detector's ``armed`` flag tells ``sc_input`` that a symbol began
       after the locking band, and the next symbol then takes c = 1
     - ``late_lock`` (``plc,late_lock``)
     - fails, the tenth summary shows c = 0
     - passes
   * - Upstream continuous pilots inside a gap were interpolated
       (``channel_estimator.sv``, ``mark``)
     - interpolation writes no class 1 subcarrier in either mode
     - ``upstream_pilots`` (``upstream,...``)
     - fails, records0 beat 0
     - passes
   * - A continuous pilot in an upstream gap cost a step and a stall, and gaps
       were dropped (``advance``, ``arrival``)
     - a slot counts only the steps that write and skips a continuous pilot
       for free; a gap with nothing to write is not stored
     - ``upstream_gaps`` (``upstream,...``)
     - fails, coefficient entry 93 keeps its ``COEF_INIT`` value
     - passes
   * - A waiting gap lost every tie and a later symbol read it stale
       (slot order)
     - gaps of the window before first while fewer than four wait, then
       fewest writes, then the gap that closed first
     - ``short_gaps`` (``window8k,short_gaps``)
     - fails; its upstream section also fails on 790d132's estimator with
       only the old service order put back (beat 6, total 8,535,188 for
       8,529,143)
     - passes
   * - The registers that drive the SRAMs' address, data and mask pins had
       the asynchronous core reset, which moves those pins inside the
       macros' hold window
     - no register behind those pins has an asynchronous reset; the valid
       flags clear at the edges in reset, and every write enable is ANDed
       with the synchronized reset
     - ``make macro-pins`` (own check, in CI)
     - fails, 27 of 27 pins behind asynchronous resets
     - passes, 17 enables proved 0 in reset at one lane

``make macro-pins-fault`` fails the check on a copy with a sum address reset
again (the four sum ``B_ADDR`` pins) and on one with an ungated sum write
enable (four ``B_WEN`` pins). The whole bench passed twelve of twelve runs at
790d132 on IHP at one and two lanes; sign-off's bench check read 21.1 s of
simulation for the twelve runs.

The reset-domain check in ``apb_slave`` and ``register_file`` now takes the
time of each rising edge of its own clock and fails when a watched register
changes at any other time while its own reset is released; the watched lists
hold every handshake and answer register, ``prdata_q`` included. The sign-off
fault entry ``tests/faults/core_reset_in_apb_high_phase.patch`` clears the APB
side's ``core_ready`` copy at a core reset while ``apb_clk`` is high. With the
old assertion all twelve runs pass on that patch; with the new one
``core_reset`` fails, and ``signoff run ... --only faults`` passed 1 of 1.

Placement probe P1
------------------

``make place``, ``placed-timing`` and the routing stage up to its global
route, in the main working tree at c3cb30e (the RTL of 790d132 except the
downstream rule for an empty CPE sum), 12 threads. The routing stage was
stopped once detailed routing had started.

.. list-table::
   :header-rows: 1

   * - Point
     - Figure
   * - synthesis
     - 74,021 cells, 3.34 mm2 of chip area with the macros
   * - legal placement, ideal clocks, before repair
     - WNS -10.0 ns, TNS -4,062 ns, all in the estimator's new gap store
       (``new_w_end``, ``slot_next``) behind ``buf_1`` fanout chains
   * - after the tree's repair
     - WNS -1.428 ns (``u_equalizer/product_ii_low[18]``)
   * - after the repair on the first global route
     - WNS -0.082 ns (``u_channel_estimator/slot_next[14]``), 0 overflow,
       Metal2 42.5% and Metal3 39.2% used

Release 1.1's R20 read -0.217 ns at the same point, so the repairs cost no
timing that the flow does not recover before routing.

Utilization and runs R24 and R25
--------------------------------

R24 was a fresh clone of 790d132 with ``build/`` an empty folder under
``/var/cache``, running ``make signoff SIGNOFF_FLAGS=--record`` at 12 threads
from 01:05 UTC on 2026-12-24. The CI run of 1e79b1e (fresh clone, empty
``build/`` and ``HOME``, ``.ci/run``) then failed the floorplan check on the
same RTL:

.. code-block:: text

   FAIL  utilization: start without spares 54.0% = (0.991 mm2 cells + 2.377 mm2 macros) / 6.233 mm2 core L, target 52 +/- 2 judged on this figure

The repairs had added 17,812 um2 to the synthesized netlist (3,321,967 um2 at
2a23b4b, 3,339,779 um2 at 1e79b1e), 13,762 of it in the channel estimator's
gap store. Commit 4b9ed38 finds a gap's next step by one search a cycle, from
a per-slot limit, in place of two searches and a 7-bit next-step register per
slot, and replaces the registered 12-bit trailing end by one bit. The bench is
unchanged and passes at both lane counts and on sky130. Synthesis then reads
3,333,421 um2, and the check passes at the edge of its band:

.. code-block:: text

   PASS  utilization: start without spares 54.0% = (0.987 mm2 cells + 2.377 mm2 macros) / 6.233 mm2 core L, target 52 +/- 2 judged on this figure

R24 was stopped at 02:16 UTC as its detailed route began, since its RTL was
no longer the release's. Its stages to that point took 253 s (synthesis),
58 s, 153 s, 299 s and 588 s (clock tree); the tree's repair left -0.685 ns
and the repair at global route -0.090 ns (``slot_next[43]``), with no
overflow.

R25 is a fresh clone of 4b9ed38 with an empty ``build/``, running the same
command from 02:16 UTC, and brought to b472b0e by a fast-forward pull while
its ECO ran, so that its sign-off would judge the latest cases. Commits after
4b9ed38 change tests, documents and records only, so its stages stand for
them. It was stopped in its ECO; run R26 then ran the ECO and sign-off in its
folder, and sign-off failed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figure
   * - synthesis, floorplan, placement, legalization
     - 264, 62, 86, 295
     - floorplan check 28 of 28 in CI on the same RTL
   * - clock tree
     - 636
     - -1.128 ns after its repair
   * - routing
     - 3,141
     - -0.256 ns after the repair at global route, no overflow; 0 router and
       0 antenna violations
   * - final report, GDS
     - 411, 14
     -
   * - ECO round 1
     - about 2,800
     - before: setup -1.034 ns, hold +0.007 ns on sign-off's extraction; 498
       cells changed, 1,090 nets routed again
   * - ECO round 2
     - stopped
     - before: setup -0.456 ns, hold +0.047 ns

The routing stage took 52 minutes, against 3 hours in R23 at 8 threads, with
no antenna pass after the first detailed route standing in a guide-tile
iteration. On the routed database the clock buffer
``clkbuf_5_10_0_core_clk_regs``, which drives two SRAMs' clock pins, has 6
loads and 11 antenna diodes on its net (one from the global-route hook, ten
from detailed routing's antenna repair). Sign-off counts no antenna diode as
a fanout load, so this is within the limit of 8; R26 (record
``2026-12-24-release-1.2-r26``) passed the electrical group on it.

R25 was stopped in its ECO's second round, and R26 continued in its folder
from the ECO on (record ``2026-12-24-release-1.2-r26``).

Mutants
-------

Sign-off's draw on 1e79b1e passed (27 of 30 over all modules, 18 of 20 in
control logic) with three survivors in the new gap store. The estimator's
smaller form (4b9ed38) changed the draw, and the CI run of 1dfb595 failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 446 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)

Three cases answer the gap-store survivors, each seen to fail on the mutant at
one lane and to pass on the RTL at both lane counts and on sky130:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Case
     - Mutant's result
   * - ``slot_symbol[free_slot] <= new_symbol`` stuck at 0 (draw of 1e79b1e)
     - ``held_gap`` (upstream, pilots 42 apart on each parity, 0 idle
       cycles), in ``window8k,short_gaps,held_gap``
     - records0 beat 6 ``0_10280000003c2d2c`` for ``0_10280000003ac4f6``
   * - ``active_slot[2]`` stuck at 0 in ``slot_upstream[active_slot]``
     - the mode change in ``upstream``, now with host pilots on both parities,
       so that a fifth gap takes slot 4 while slot 0 holds a downstream gap
     - coefficient entries 31 and 39 differ
   * - ``slot_valid[4]`` inverted in the age update
     - ``equal_gaps`` (upstream, pilots 30 apart on each parity, a symbol cut
       after one beat), in ``band,band_pilots,equal_gaps``
     - records0 beat 6 ``0_10a80000001f5f76`` for ``0_10a80000001f1983``

``signoff run --only mutants`` on 6f6a715 (with the second case, before the
third) passed 2 of 2, with ``slot_valid[4]`` still a survivor. ``candidate[1]``
stuck at 0 in the selection tree (control draw) survives: it reorders service
between slots 0 and 1, and no stimulus found made a write land after the entry
was read (240 random upstream maps at one lane and 61 at two). The survivors
``measured_stage`` and ``window_first_stage`` never reset are the pipeline tags
of release 1.1's record, and the slicer and derotator survivors are proved
equivalent by sign-off.

Found and not repaired
----------------------

* A symbol cut after one beat, with the next start 0 to 2 cycles later, loses
  the earlier symbol's sums for entries 0 and 1: the table is read again
  before the earlier write lands. Seen on 2a23b4b and 790d132 in scratch
  cases, not in the bench.
* With host-loaded pilots on every subcarrier below the last gap, two lanes
  and 64 idle cycles or fewer between symbols, a symbol's last gap is read
  stale by the next symbol; at 92 idle cycles it is written in time (scratch
  cases on 790d132). The specification now gives that condition.
* With one lane, 0 idle cycles and host-loaded pilots 30 apart on each parity,
  the stream cut (odd), whole (even), cut (odd), whole (even) lets a symbol
  read its top entries before they are written: a cut symbol flips the window
  tag a second time, so a gap of two symbols before counts as one of the
  current window and is overtaken (IHP and sky130 at 05909ba; two lanes
  pass).
* With one lane, 0 idle cycles and host-loaded pilots 24 to 26 apart on each
  parity, a gap was read stale with five gaps waiting. The specification now
  asks for 92 idle cycles with such maps, checked on a denser map only.
* The write enables still move with the reset's arrival. The interface's
  outcome for a write at that edge (the old or the new word in its own entry)
  assumes that the macro writes a whole word or nothing when only its enable
  misses its hold time; the kit's datasheet does not say so.
* The reset-domain check passes a change made in the very time step of an own
  clock edge.
* The lowest data subcarrier above a class 3 band at the bottom of the window
  is not filled by the leading edge gap (model study: r = 148 stays 0.22 off
  after the first sweep when ``COEF_INIT`` is far from 1/H).
* Icarus 13 stops on ``rtl/cpe_tracker.sv`` line 33 (an array-of-struct port),
  so ``scripts/four_state.sh --rtl`` cannot run; the four-state check runs on
  the flow's netlist, which Icarus reads.
* The testbench's own runs (``apb``, ``core_reset``, ``apb_reset``) send a
  map with no continuous pilot, so every symbol in them is stale under the
  empty-sum rule, and they no longer tell a stale symbol from a fresh one.
  ``early``, ``empty_sum`` and the model's tests cover the stale flag.
