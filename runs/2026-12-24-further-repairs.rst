Release 1.2: four further repairs, their merge and the area they cost
======================================================================

After the eight repairs of record ``2026-12-24-design-repairs``, four faults
remained on input that the documents allow. This record gives each fault, its
repair and test, what the merge of the four changes found, the design review
of the changed plan, and the area that took the starting utilization out of
the floorplan band until synthesis changed. All four are in the RTL of the
third layout, run R28 (record ``2026-12-24-release-1.2-r28``).

Faults and tests
----------------

Each repair was made on a branch from 5dee911, and each before run used that
RTL (copied and named by ``scripts/run_bench.sh --files``). The after runs
are the branch heads, and the merged RTL passes them all (see Merge).

.. list-table::
   :header-rows: 1

   * - Fault and cause
     - Repair
     - Case or check
     - Before
     - After
   * - A symbol that starts a few beats after a cut-short symbol read the sum
       and coefficient of an entry before the earlier symbol's writes landed,
       and its own write then replaced them (sum read at edge 7 and written at
       edge 10, pilot coefficient read at edge 1 and written at edge 12)
     - the sum bank adds to the newest in-flight sum of the entry (one to
       three cycles ahead); the pilot update is forwarded into the later
       beat's coefficient where it lands in time, and otherwise into its
       Newton step (the table of the specification, "Channel estimator")
     - ``cut_beats``: pilot and data maps, b + g from 1 to 14
     - fails at both lane counts (two lanes: sum entry 0 0x21fb0 for 0x55acf);
       run one point at a time, the pilot map fails for b + g up to 12 with
       two lanes and up to 5 with one, the data map up to 3 and at b = 1,
       g = 0, as the fault was found
     - passes, also on sky130
   * - With dense host-loaded pilots the next symbol's pilot updates took the
       write port in every cycle, so the last gap of a symbol waited until
       the next symbol read it (``channel_estimator.sv``, one write port a
       lane); a cut symbol flipped the window tag of the waiting gaps back
     - interpolation writes on a path of its own into the other bank, taking
       the host's slot; a one-cycle hold only when both writes go to one
       bank; a flag marks the gaps of every earlier window, also after a cut
     - ``dense_pilots`` (two lanes), ``cut_between`` (one lane)
     - ``dense_pilots`` fails at two lanes (records0 beat 8
       ``...3438fa`` for ``...344aaf``), ``cut_between`` at one lane
       (records0 beat 4 ``...413472`` for ``...42869f``)
     - passes
   * - The phase that the last downstream symbol measured turned the first
       symbol of an OFDMA probe, whose Newton steps then diverged
       (``cpe_tracker.sv``)
     - a symbol whose mode differs from the symbol before it is derotated by
       phase 0 and marked stale
     - ``probe_after_downstream``
     - fails; MER by symbol 5.2, 30.5, -0.5, 29.7 dB (one lane) and 5.2,
       -0.6, -1.0, -1.1 dB (two lanes)
     - passes; 30.4, 30.5, 29.5, 29.7 dB and 30.4, 29.8, 29.7, 29.8 dB
   * - The coefficient and sum write enables and the map write were ANDed
       with the synchronized reset, which asserts asynchronously, so the
       reset moved them inside the macros' hold window (slow-corner Liberty
       of RM_IHPSG13_2P_1024x32_c2_bm_bist: 0.91 ns on ``B_MEN`` and
       ``B_WEN``, 1.38 ns on ``B_ADDR``)
     - every pin from registers without asynchronous reset, the flags that
       start an access cleared at the edges in reset
     - ``make macro-pins`` on every enable, address, data and mask pin; an
       assertion in each SRAM wrapper on pins that change between edges
     - ``make macro-pins`` fails, 43 pins at ``LANES=1`` and 39 at
       ``LANES=2``; ``core_reset`` fails at 248,516.4 ns on the group 0 sum
       bank 1 (as a testbench monitor, the same rule)
     - passes; ``make macro-pins-fault`` catches its three planted faults
       ; the wrapper assertion fails ``core_reset`` on a copy of b0355ea whose sum write enable is ANDed with the reset again (``sram_2p_1024x32: a macro pin changed between clock edges`` at 248,516 ns, group 0 sum bank 1)

The ``upstream`` case changed with the phase rule: its last symbol is
upstream right after 40 downstream ones, so it now starts from phase 0. One
input from the earlier record's list, one lane with host-loaded pilots 24 to
26 apart on each parity at 0 idle cycles, did not fail before the write-path
repair on 15 maps tried, so it has no case.

What the cut-symbol repair cannot give
--------------------------------------

The later beat's equalizer takes its coefficient at edge 3, and the earlier
pilot's update exists from edge 10. Below a distance of 10 cycles (11 on the
odd subcarriers of two lanes) the later beat could equalize with the updated
coefficient only if the stream stalled, which the requirements forbid, or
through more stages before the equalizer, which the summary latency of 13
cycles does not leave. Those beats equalize with the coefficient before the
update and add their step to the updated one, so no update is lost. The
specification and the model state this, and ``cut_beats`` checks it.

Merge
-----

The four branches were merged on main (0a35b35, 50a510a, b053ae2, ab634fd).
The merge needed these changes of its own:

* The cut-symbol branch marked which write-port loads carried pilot updates,
  with a flag that read the old shared valid; with interpolation on its own
  path the bench did not build (``interp_valid`` not found). The pending
  pilot update is now the write register's valid bit (38af000).
* An interpolation write could meet a pipeline read of its entry on the two
  ports of one macro. The table port now keeps that read off the macro and
  serves it from the write data, as it does for pilot updates (b053ae2).
* ``make macro-pins`` failed on 36 sum data pins behind the new
  ``sum_forward_stage`` flags, which had an asynchronous reset; they are
  cleared at the edges now (0ad4822).
* The bench had 13 runs; ``cut_beats`` joined the list of the other cut
  cases, since sign-off allows twelve (0727620).
* Sign-off's design check failed the testbench's macro pin monitor, which
  reached inside the design at 53 places. The rule is now a simulation
  assertion in each SRAM wrapper (b0355ea).

On b0355ea ``make bench`` passed 12 of 12 runs, ``make lanes2`` 12 of 12, and the sky130 wrappers passed ``workload``, ``core_reset`` and
``apb_reset``. Sign-off's lock, design, bench and coverage groups passed on
b0355ea (bench 16 of 16 items; the runs took 74 s in all, against the 40 s
that the tool advises for gate simulation and mutants). ``make macro-pins`` passed at both lane counts
on 0ad4822, whose RTL differs from b0355ea only in the wrappers' simulation
assertions.

Sign-off's mutant draw on b0355ea caught 25 of 30 overall, under the limit:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1638 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

Two survivors had no stimulus: the clamp of ``POINT_COUNT`` to 8
(``mer_lane.sv``) and byte strobe 2 of an even map word (``map_reader.sv``).
``profiles`` now sets ``POINT_COUNT`` to 15, and ``registers`` writes an even
word of each table with a partial strobe. Both mutants, planted by hand in a
copy, fail those cases (``profiles`` records0 beat 4; ``registers`` APB read
0x2490, 0x0123ba67 for 0x01dcba67). On 695cb3f the lock, design, bench,
coverage and mutants groups pass on a clean clone with an empty ``HOME``:
27 of 30 caught overall and 15 of 20 in control logic. The README lists the
survivors.

Design review
-------------

The changed plan was reviewed by working cases through the specification and
interface (rows R25 to R31 of ``doc/design_review.rst``). One fault was shown
on the bench: host-loaded pilots on every even subcarrier make the next
symbol keep four one-step gaps waiting from its fourth beat, so at 0 idle
cycles the earlier symbol's top gap is served only when the stream passes it,
and the two-lane build reads it stale. The case is kept as the listed miss
``starved_gap`` (``make bench-misses``, outside CI):

.. code-block:: text

   FAIL  starved_gap       1.1 s  ERROR [539146.7 ns] starved_gap records0.txt beat 8: expected 0_103000000046f978, received 0_1030000000473a00

The one-lane build passes it. The specification now states the condition of
the write bound. The other rows are corrections of the documents, made, and
two faults found by reasoning and not repaired (R26, R28).

Area
----

The floorplan check judges the starting utilization against 52 +/- 2%. With
the RTL of 7902c16 (the phase repair only) the cells at global placement
covered 0.988 mm2, 53.99% and 893 um2 under the ceiling. With all four
repairs (38af000) they covered 1.034 mm2, 54.7%, and the check failed:

.. code-block:: text

   FAIL  utilization: start without spares 54.7% = (1.034 mm2 cells + 2.377 mm2 macros) / 6.233 mm2 core L, target 52 +/- 2 judged on this figure

Synthesis after synthesis, the two table groups grew from 21.8k to 38.1k and
38.5k um2 each (forwarding registers and the second write path) and the lane
by 7k um2. Yosys's Booth mapping of multipliers with adder trees
(``SYNTH_ARGS = -booth -arith_tree``) took the channel estimator from 398k to
327k um2 and the cells at global placement to 0.977 mm2 (53.8%, ab634fd).
After ``repair_design`` on the global placement, without timing repair, the
worst setup at the slow corner read -14.43 ns on R27's netlist, -12.13 ns with
``-booth`` and -9.82 ns with both (TNS -5,694, -4,152 and -3,832 ns), so the
change is kept for speed as well.

Not run
-------

Timing of the repaired RTL beyond those placement probes, the mutant draw
(in CI), gate-level simulation and the layout, which are R28's.
