Grid writes: a second fill path for two lanes
=============================================

The rule "coefficients written during symbol n apply from symbol n + 1"
failed at two lanes on the listed miss ``starved_grid6``: upstream, host
pilots on every multiple of 6 up to 3,966 and at 4,094, groups of four
symbols down to 0 idle cycles. The summary of the second symbol of the 0-idle
group differed from the rule's (records0 beat 50, table below). The repair is in
the RTL at 6a0df43 and 2be295a (77f3c2d changes only its comments), the cases
at a16c018 and bea6c9f, the specification and the model's notes at d80f392,
and an assertion of the new bound at 967e650.

Cause
-----

With anchors 6 apart, lane 1 (odd subcarriers) opens a gap of three steps
every third beat. All of them go on its fill path, which is then busy in every
cycle, while its pilot update path stays idle, because every pilot is even.
Once four gaps wait, the store serves the gap with the fewest writes left, so
the earlier window's top gap (3,966 to 4,094, closing with the last beat)
waited until the next window ended. The next symbol, 0 idle cycles later, read
it stale. The repair of the grid of four (two steps, the lower one on the
pilot update path) does not reach gaps of three or more steps, so grids 5, 7,
8, 12 and 16 apart failed in the same way.

Repair
------

With two lanes each lane's estimator has a second stepper and interpolator,
the second fill path (``gen_second_path`` in ``rtl/channel_estimator.sv``).
It takes a gap that the fill path neither writes nor takes next: one of an
earlier window first, otherwise the oldest. It keeps the gap until it is
done, but leaves a gap of the current window as soon as one of an earlier
window waits. It steps and interpolates like the fill path, with the same
stages and latency. Its write goes out on the pilot update's port when that
path is idle, otherwise on the fill port to the other bank, so a lane still
writes at most one coefficient to each of its two banks per cycle. It takes
its bank ahead of the fill path and waits only for the pilot update path in
that bank or for a host claim. Since two gaps can now finish in one cycle,
the ages, the store count and the guard's count of older gaps allow for both.

With one lane the path is not generated. Every other change is behind a
constant ``LANES`` condition that keeps the one-lane text as it was.

The specification now states a bound with no condition on waiting gaps
(section "Interpolation"). With two lanes the last write of a whole symbol
lands at most 401 cycles after its last beat. At most 128 writes are left,
the first reaches the table at edge 17, and one follows in at least every
third cycle: 17 + 3 x 127, plus 3 cycles for the symbol start and the two
passings. Each host claim adds at most four cycles. So the writes left at the
last beat reach every entry from 800 up before the next symbol reads it, at
any spacing. With one lane no such bound is given.

A simulation assertion in the second path's block (two lanes only) checks the
bound in every RTL run: no gap of a whole window may still be in the store
at edge 398 after the window's last beat, host claim cycles aside. A step
leaves the store 4 cycles before its write lands.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of 6fa92a6
     - RTL of 967e650
   * - ``starved_grid6``, two lanes (``scripts/run_bench.sh --lanes 2 --files build/old-6fa92a6/files_ihp.f --build build/tb/old-6fa92a6 starved_grid6``; after: ``make lanes2``)
     - fails: records0 beat 50, ``0_103000000056c2a3`` expected, ``0_103000000056cfe9`` received
     - passes
   * - ``starved_grids``, two lanes (same commands)
     - fails: records0 beat 2 (grid 5), ``0_1030000000b3c9f1`` expected, ``0_1030000000b2f348`` received
     - passes
   * - single-grid copies of ``starved_grids`` (written to ``build/grid_cases`` by the case function with one grid each, run with ``+cases=build/grid_cases``)
     - grids 5, 7, 8, 12 and 16 each fail at records0 beat 2
     - all five pass (on 2be295a's RTL, the same logic)
   * - ``make lanes2``
     - not run here
     - 12 of 12, with ``starved_grid6`` and ``starved_grids`` in the ``window8k`` run (15 ms of simulated time against the 20 ms watchdog)
   * - ``make bench`` (one lane)
     - not run here
     - 12 of 12, with the two cases
   * - ``make lanes2-fault``
     - not run here
     - passes at 77f3c2d: the two-lane workload run fails with the sum read address dropped
   * - ``make cases``
     - 
     - no existing case file changes at either lane count
   * - model tests (``python3 -m pytest -q -p no:cacheprovider model``)
     - not run here
     - 81 passed
   * - ``runs/2026-12-28-grid-writes-equivalence.sh``: one-lane estimator against 6fa92a6
     - 
     - proven: 7,024 of 7,024 ``$equiv`` cells. With ``--fault`` (the one-lane guard drop removed): 1 unproven, exit 1
   * - the assertion, on a copy whose second path never takes a gap (``build/assert-fault``, ``scripts/run_bench.sh --lanes 2 --files ...``)
     - 
     - ``starved_grid6`` fails on the assertion (a gap of a whole window still in the store 398 cycles after its last beat), and ``starved_grid`` passes
   * - latest edge at which the store still held a gap of a whole window, over all twelve two-lane runs (a copy of 967e650's estimator that prints it, ``build/last-write``)
     - 
     - 77 (``parity_phase``, lane 1), so the last write landed by edge 80, against the bound's 401
   * - ``scripts/check_macro_pins.py --lanes 2``
     - 
     - passes (9 macros), run at 2be295a's RTL

In the first version (6a0df43) the second path served only gaps of an
earlier window. It passed the two-lane bench too. The second commit widens
it, because by the same order rule a long gap that shorter ones keep
overtaking can wait through its own window. That is an argument only: no
case covers it.

Left open and unchecked
-----------------------

- The one-lane netlist. The proof shows that the one-lane estimator is
  logically unchanged, and ``synth -run begin:fine`` gives the same cell
  inventory by type as 6fa92a6's file: 1,470 cells. After ABC the counts
  differ. A generic ``synth`` gives 22,397 cells against 22,361, and a
  mapping to the IHP typical library (``synth -booth``, ``dfflibmap``,
  ``abc -liberty``) gives 18,350 cells and 308,575 um2 against 18,331 and
  308,470 um2. That mapping moves with names alone. 6fa92a6's file read after
  an unrelated eight-bit module, which only shifts Yosys's internal name
  counter, gives 22,322 generic cells, and with only the new declarations
  added (no logic) it gives 22,349. So the differences of +36 cells and
  +105 um2 are within a band of about +/-40 cells that changes no logic. The
  flow's own synthesis and placement of this commit were not run, so the
  one-lane cell area in the layout is not measured.
- The 401-cycle bound is argued from the RTL's rules. The assertion checks
  it only on the bench's inputs, where the store was empty by edge 77 at the
  latest. The argument relies on the specification's earlier statement that
  at most 128 steps are left at the last beat.
- One lane keeps the old behaviour. The fill path serves the earlier
  window's writes first only while fewer than four gaps wait. Where two
  symbols of one parity follow each other, the next symbol can read those
  writes before they land. A locked downstream symbol takes its parity from
  ``c`` and an upstream one from the symbol count, so a change of mode can
  bring two symbols of one parity in a row. No case covers this.
- Not run: the sign-off's mutant draw and coverage on the new RTL text (the
  second path is dead code at the default LANES = 1, which sign-off builds),
  the sky130 reference bench, and any layout.
