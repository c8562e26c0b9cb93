The two-lane bench in CI
========================

At 34c37e8 a copy of the top level without the line

.. code-block:: systemverilog

   assign group_sum_read_window_index[group]   = sum_read_window_index[group];

in the two-lane request routing (``gen_direct``, ``LANES == 2``) passed
every test that CI ran. The line takes each lane's sum read address to the
sum tables of its group; without it the tables' read address is undriven.

Why CI did not see it
---------------------

Sign-off's bench, coverage and mutant draw build the top level as
``design.json`` gives it, at its ``LANES`` default of 1, and sign-off's
bench may not override a parameter. At one lane the ``gen_direct`` branch
is switched off, so no sign-off check builds the line, and sign-off counts
no coverage and draws no mutant in it. The two-lane build was run only by
``make lanes2``, which CI did not call. The macro pin check, which CI runs
at both lane counts, traces what drives each macro pin and not whether the
pin gets the right value: on the copy without the line it passes at two
lanes (``scripts/check_macro_pins.py --lanes 2``, 188 s, all nine macros).

What was added
--------------

- ``make ci`` runs ``make lanes2`` (all twelve bench runs at two lanes)
  and then ``make lanes2-fault``, one after the other, beside sign-off's
  groups and the flow through global placement.
- ``make lanes2-fault`` (``tests/lanes2_fault/run.sh``) removes the line
  from a copy of the top level, builds the two-lane bench on it and runs the
  workload twice: as CI runs it, and with every assertion off
  (``+verilator+noassert``). It passes only when the copy builds and both
  runs fail, the second with a mismatch of an output against the model's.
- ``runs/2026-12-27-two-lane-routing-sweep.sh`` removes each of the sixteen
  assignments of ``gen_direct`` alone and gives each copy three two-lane
  runs. It is a one-off study, outside CI.

No RTL was changed.

Runs
----

All on this machine at 34c37e8 plus the files above, Verilator 5.046 with
``-j 4``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make lanes2`` (RTL as committed)
     - 12 of 12 pass; build 163 s, 5 min 15 s in all
   * - ``make lanes2-fault``, assertions on
     - workload fails at 434,748 ns on the sum SRAM model's assertion:
       ``a read and a write of entry 0 in one cycle``
       (``u_table_group0.u_sum_bank0``)
   * - ``make lanes2-fault``, assertions off
     - workload fails on the error sums read back over APB:
       ``error sum entry 2: expected 0x000001c5, received 0x0000003c``
       (and entries 3, 4 and on); 2 min 19 s for the whole check
   * - ``make lanes2``'s bench, ``workload`` with assertions off (RTL as
       committed)
     - passes, so the assertion-free run judges the outputs and nothing
       else fails it
   * - the routing sweep (two jobs, 19 min 51 s)
     - 0 survivors of 16: each copy fails at least one of its three runs.
       Eleven fail all three, the coefficient fill's three lines and the
       sum's first-write flag fail two (not the workload), and the sum's
       forward value fails one (``cut_beats``, an APB read of 0x8000)

Excerpt of the sweep's output (first failing run of each line, cut at
160 characters):

.. code-block:: text

   line 511: 3 of 3 runs fail  assign group_coef_read_valid[group]         = coef_read_valid[group];
       FAIL  workload: ERROR [582546.8 ns] workload records0.txt beat 0: expected 1_300183e8f844e94e, received 1_300183e800000000
   line 517: 2 of 3 runs fail  assign group_coef_fill_valid[group]         = coef_fill_valid[group];
       FAIL  early,cut_first,empty_sum,cut_beats,cut_gap,cut_low: ERROR [3483390.6 ns] empty_sum records0.txt beat 2: expected 0_110fd00000e55ccb, received 0_110fd0000
   line 521: 3 of 3 runs fail  assign group_sum_read_window_index[group]   = sum_read_window_index[group];
       FAIL  workload: [434748000] %Error: sram_2p_1024x32.sv:94: Assertion failed in mer_analyzer_tb.dut.u_table_group0.u_sum_bank0: sram_2p_1024x32: a read and a wri
   line 524: 2 of 3 runs fail  assign group_sum_write_first[group]         = sum_write_first[group];
       FAIL  early,cut_first,empty_sum,cut_beats,cut_gap,cut_low: ERROR [1863055.3 ns] error sum entry 0: expected 0x00000209, received 0x000020a8
   line 525: 1 of 3 runs fail  assign group_sum_write_forward[group]       = sum_write_forward[group];
       FAIL  early,cut_first,empty_sum,cut_beats,cut_gap,cut_low: ERROR [5585135.3 ns] APB read 0x8000 (tests/cases/cut_beats/lanes2/script.txt line 29): expected 0x00
   0 survivors

CI
--

``.ci/run`` on a clean clone of 6bbb661 with an empty ``HOME``: exit 0 in
21 min 5 s (15 min 8 s at 34c37e8 without the two-lane runs), with the
two-lane bench 12 of 12, the fault check passing, and sign-off's mutant draw
unchanged at 28 of 30 and 15 of 20.

What is still open
------------------

No mutant draw reaches the logic that only the two-lane build has: the
second lane, the routing above, the estimator's late branches for lane 1
(``gen_newton_late``, ``gen_pending_late``), its lower-step path
(``pass_lower``) and the input stage's two-lane path. The two-lane bench
has been seen to fail on the planted fault above and on the sixteen
removals of the sweep, and on nothing else planted.
