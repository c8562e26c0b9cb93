Cut-symbol writes and two-step gaps
===================================

Two faults remained in the coefficient writes of release 1.2's RTL at
4f6dd69, each on input that the interface allows. Both are repaired in the
RTL, the model and the documents at 30dbdea, with a bench case each that
fails before the repair. Neither repair is in layout R31, which was built at
413f535.

A cut symbol's gap over a later pilot update
--------------------------------------------

A symbol cut short low in the window closes a gap with its last beat, and
the gap's writes land from edge 17 after that beat. A next symbol that
follows at once can update an entry of that gap first (edge 12 after its
beat, 13 on lane 1 of two lanes), and the interpolation write then landed
over the newer update, which stood until that entry's next pilot 128
symbols later. The same held for the fill below a first anchor and the
fills beside a vacant anchor.

Each lane now keeps its latest pilot update (continuous pilots aside) with
the number of gaps that were in its store or on their way to the table when
the update was formed. Writes from those older gaps are marked, and a marked
write of the kept entry is dropped in the last stage before the table. A
dropped write still takes its cycle, so no gap's timing changes, and the
updating symbol's own gaps join the store after its update and still land
(02dce29). The specification and the model give the rule and its limit: a
lane keeps one update, so where a later symbol updates two entries of one
lane before an older gap writes them, and the second update comes 13 or more
cycles before the first entry's write, that write still lands. The model
refuses such input, and no case covers it.

Case ``cut_low`` (downstream, ``PLC_ENABLE``, 38 dB with a 0.5 us echo at
-25 dBc, symbols 95 idle cycles apart until the first sweep's main part; a
symbol with c = 21 cut after 66 beats and the next at once, the same with a
one-beat symbol between, the fill below a first anchor on 127 with
``SP_OFFSET`` 106, and the fill beside a vacant position on 130):

.. list-table::
   :header-rows: 1

   * - Lanes
     - RTL of 413f535 (``run_bench.sh --files``)
     - RTL of 30dbdea
   * - 1
     - fails: records3 beat 4, ``0_1107e80000b40254`` expected,
       ``0_1107e80000b40250`` received
     - passes
   * - 2
     - fails: records1 beat 2, ``0_110fd000017624c8`` expected,
       ``0_110fd0000176259d`` received
     - passes

The bench stops at the first mismatch, which lies in the first section.
The fill sections were seen failing before the repair on probes of their
own (68 downstream variants: 9 failed at one lane and 22 at two before, none
after), not through ``cut_low``.

Gaps of two steps on a grid of four
-----------------------------------

With host-loaded pilots on every fourth subcarrier in the upstream mode,
lane 1 of two lanes opens a gap of two steps at every other beat, which
takes its fill path in every cycle, and the earlier window's last gap
waited behind these gaps until after the next symbol had read it. The lower
step of such a gap, ``W'(p0) + ((W'(p1) - W'(p0) + 2) >>> 2)``, now goes out
on the lane's pilot-update path in the cycle after the gap closes, when that
path is idle and the store has a free place, and the gap joins the store
with its upper step alone (00d9687, bb0c977; the logic is built for two
lanes only, since with one lane every anchor has the lane's parity). The
model times that write like the one-step midpoint write and refuses a read
inside its window (1de5847).

Case ``starved_grid`` (two lanes, ``SMOOTH_SHIFT`` 2, 30 dB with a short
echo, host-loaded pilots on every multiple of 4 up to 3,968 and at 4,094,
four symbols 120 idle cycles apart, then groups of four at 120, 92, 80, 64,
32, 16 and 0 idle cycles) fails on the RTL of 413f535 at records0 beat 50
(the second symbol of the 0-idle group; ``0_103000000053b947`` expected,
``0_103000000053c3cc`` received) and passes on 30dbdea. It is now in the
bench. The same form still fails at two lanes and 0 idle cycles with grids
5, 6, 7, 8, 12 and 16 apart, before and after, and passes with 3, 4 and 32:
the pilot-update path takes only writes that need no multiply. The listed
miss ``starved_grid6`` (``make bench-misses``) keeps that fault in view.
Repairing it needs a second interpolation datapath for the earlier window's
gaps, so the specification keeps the condition on its bound.

Checks
------

On 30dbdea: ``make cases`` leaves every case file unchanged, ``make bench``
12 of 12, ``make lanes2`` 12 of 12, ``make bench-sky130`` 1 of 1, ``make
model-check`` (81 tests, the echo and acquisition studies), ``make
macro-pins`` at both lane counts, and ``make bench-misses`` fails on
``starved_grid6`` alone (records0 beat 50). A CI rehearsal of ``.ci/run`` on
a clean clone of 30dbdea with an empty ``HOME`` passed; its mutant draw
caught 29 of 30 overall and 14 of 20 in control logic, with a new survivor in
the kept-update logic (``guard_gaps[1]`` stuck at 0 in its decrement). The
case ``held_cut`` (cb01e50) then caught the survivor ``window_start``
inverted in ``slot_earlier``, and the rehearsal at cb01e50 caught 28 of 30
and 15 of 20; ``guard_gaps[1]`` still survives.

Not run: a layout of these two repairs, and a synthesis with the PDK's cells.
A generic Yosys synthesis of the estimator alone gave 19 more flops in the
one-lane build.
