Acquisition study: first sweep, carrier offset and window change
================================================================

The acquisition study (``model/acquisition_study.py``, part of
``make model-check``) runs the reference model through the first sweep after
the lock in three cases. A constant carrier offset of 0.002 rad a symbol checks
that the coefficients and the CPE tracker keep one phase reference. A first
pilot far from ``1/H`` checks that every entry is usable after one sweep. In the
8K mode a change of window checks that window 1 is not read with window 0's
coefficients. Every case runs one lane, as the block is built, behind a 0.5 us
echo at -25 dBc with a noise MER of 45 dB, 4096-QAM data and ``SMOOTH_SHIFT``
set to 3. The rejected rules run through model options beside the specified
rule, and each of them must fail the criterion it is there for.

The study ran twice on this date. The first run found two faults in the
downstream first sweep and led to the two rule changes that the specification
(section Channel estimator) and the RTL have carried since commit 4d59f27. The
second run checks the adopted rules. You can rerun it with
``python3 model/acquisition_study.py``, which takes about 30 s on four
processes and exits with status 1 when a criterion fails.

First run
---------

The first run used the working tree above commit 7c42cc2, with the 16-symbol
lead-in, the whole first-pilot step, the window restart and measured pilots.
It took 33 s and exited with status 1, because the specified rules of that time
failed the offset bound and the first-pilot criterion.

Under the carrier offset the worst data subcarrier was 0.0258 rad off after the
first sweep (RMS 0.0076 rad, mean +0.0047 rad), beyond the 0.016 rad at which
outer 4096-QAM points are sliced wrongly, and the RMS stayed above the
0.004 rad bound in all five later sweeps. In the first-pilot case the CPE moved
by 0.0115 rad during the sweep. The entries whose own pilot came in symbols 16
to 31 ended at -34.5 dB, and the highest 128 entries of the window at -12.3 dB
with 98 of them above -40 dB.

Both faults came from interpolation. It wrote the continuous pilots'
coefficients from the anchors, which had taken the phase of the symbol they
were written in, so the CPE tracker's phase reference moved with the sweep and
entries kept early and late in the sweep held different references. Above the
last anchor of a symbol nothing was interpolated, so those entries (4005 to
4087 here) got exactly one whole step from ``COEF_INIT_VALUE`` at their own
pilot. The specification now keeps continuous pilots out of interpolation in
the downstream sweep and lets the entries outside the outer anchors take those
anchors' new values. The model defaults follow it
(``interpolate_continuous=False``, ``hold_edges=True``).

The previous rules remain in the study as the rejected rule "interpolated
pilots, open edges" (``interpolate_continuous=True``, ``hold_edges=False``).
With the same seeds its column in the second run reproduces every figure above.

Second run
----------

The second run used commit b84b43b with the updated study script in the working
tree. It took 32 s on four processes, reported ``every criterion passed`` and
exited with status 0. ``python3 -m pytest -q -p no:cacheprovider
model/test_model.py`` passed 41 of 41 tests on the same tree.

Carrier offset
~~~~~~~~~~~~~~

The residual is the phase of ``W * H`` after derotation over the data
subcarriers of every symbol in the sweep. The reading is taken over the 8
symbols after each sweep. Sweep 1 contains the acquisition itself, so the
criteria start at sweep 2.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Mean (rad)
     - RMS (rad)
     - Worst (rad)
     - Reading
     - Previous rule, RMS (rad)
     - Previous rule, worst (rad)
   * - 1
     - +0.0007
     - 0.0397
     - 0.1172
     - 43.2 dB
     - 0.0398
     - 0.1164
   * - 2
     - +0.0025
     - 0.0035
     - 0.0112
     - 43.3 dB
     - 0.0076
     - 0.0258
   * - 3
     - +0.0023
     - 0.0032
     - 0.0106
     - 43.8 dB
     - 0.0068
     - 0.0235
   * - 4
     - +0.0023
     - 0.0030
     - 0.0100
     - 43.7 dB
     - 0.0061
     - 0.0194
   * - 5
     - +0.0023
     - 0.0029
     - 0.0091
     - 44.0 dB
     - 0.0055
     - 0.0177
   * - 6
     - +0.0023
     - 0.0028
     - 0.0084
     - 44.0 dB
     - 0.0050
     - 0.0159

The mean settles at about one symbol's drift, the lag of the derotation, and
the RMS falls in every sweep. The previous rule read 40.8 to 42.5 dB over the
same sweeps. Without the offset the specified rule's RMS falls from 0.0020 to
0.0013 rad and the reading rises from 44.2 to 44.6 dB.

First pilot
~~~~~~~~~~~

The channel gain puts ``1/H`` at 1.85 on average, and ``COEF_INIT_VALUE`` is
1.0. The table gives the worst ``|1 - W * H|`` after derotation in dB at the end
of each rule's first sweep, inside the window by the symbol of the entry's own
pilot and then at the window's edges. An entry is usable below -40 dB, because
a coefficient error of 1/89 (-39 dB) moves the outer corner point of 4096-QAM
onto its decision boundary. With the lead-in no entry has its own pilot in
symbols 0 to 15, and without it none has one in symbols 128 to 143. The edge
rows give the number of entries above -40 dB in parentheses.

.. list-table::
   :header-rows: 1

   * - Entries
     - Specified
     - No lead-in
     - Smoothed step
     - Neither
     - Previous rule
   * - own pilot 0 to 15
     - -
     - -12.3
     - -
     - -6.8
     - -
   * - own pilot 16 to 31
     - -41.4
     - -40.8
     - -12.2
     - -12.2
     - -34.5
   * - own pilot 32 to 47
     - -40.5
     - -40.0
     - -17.8
     - -17.8
     - -38.1
   * - own pilot 48 to 63
     - -41.1
     - -40.8
     - -22.4
     - -22.4
     - -36.9
   * - own pilot 64 to 79
     - -42.4
     - -41.9
     - -24.7
     - -24.7
     - -39.2
   * - own pilot 80 to 95
     - -41.9
     - -41.8
     - -24.3
     - -24.3
     - -40.5
   * - own pilot 96 to 111
     - -42.8
     - -42.6
     - -24.7
     - -24.7
     - -41.5
   * - own pilot 112 to 127
     - -41.2
     - -41.9
     - -26.0
     - -26.2
     - -38.3
   * - own pilot 128 to 143
     - -42.3
     - -
     - -25.5
     - -
     - -39.1
   * - lowest 128 entries
     - -41.5 (0)
     - -12.4 (5)
     - -15.1 (128)
     - -6.8 (128)
     - -14.6 (17)
   * - highest 128 entries
     - -43.5 (0)
     - -13.3 (6)
     - -13.7 (120)
     - -7.2 (120)
     - -12.3 (98)
   * - CPE change over the sweep (rad)
     - 0.0025
     - 0.0031
     - -0.0004
     - 0.0004
     - 0.0115

The specified rule's worst entry is -40.5 dB, in the group of own pilots 32 to
47. With 45 dB of noise a single pilot's estimate has an error near -51 dB, so
the worst of some 4,000 entries lies near -41 dB and the criterion has little
margin. Without the lead-in the entries visited in the first 16 symbols stay
near -12 dB, and with a smoothed step every entry does. With neither, the
worst entry's ``|W * H|`` is 0.541 after the first sweep and 0.809 after ten
more sweeps.

Lead-in
~~~~~~~

Without noise and without an echo, the lead-in part starts every coefficient
at ``|1 - W * H|`` equal to the start value and reads the anchors of lead-in
symbols 14 and 15 inside the window and among the highest 128 entries. The
study's own lines:

.. code-block:: text

          start     1 lane        top    2 lanes        top
            0.5   2.84e-04   2.84e-04   2.84e-04   2.84e-04
            0.9   6.24e-02   8.40e-04   2.84e-04   2.84e-04
           0.95   2.49e-01   1.62e-02   2.84e-04   2.84e-04
           0.96   3.28e-01   3.73e-02   2.84e-04   2.84e-04
           0.97   4.32e-01   8.51e-02   2.84e-04   2.84e-04
           0.98   5.71e-01   1.95e-01   5.77e-04   5.77e-04
           0.99   7.54e-01   4.43e-01   4.51e-04   2.84e-04
           -0.9   2.84e-04   2.84e-04   2.84e-04   2.84e-04
          -0.96   3.38e-04   3.38e-04   2.84e-04   2.84e-04
          -0.97   8.74e-04   8.74e-04   2.84e-04   2.84e-04
           0.9j   1.15e-04   1.15e-04   1.15e-04   1.15e-04
          0.99j   5.08e-04   5.08e-04   4.49e-04   4.35e-04
   lead-in, 1 lane(s): anchors inside the window below 2^-10 from every start tried up to |1 - W * H| = 0.5, not from 0.9
   lead-in, 2 lane(s): anchors inside the window below 2^-10 from every start tried up to |1 - W * H| = 0.99

One lane reaches 2^-10 from starts up to 0.5 and two lanes from 0.99, as the
specification states. In the first run one lane reached it from 0.96. The
worst anchors from a start of 0.9 (entries 548, 1444, 2340, 3236 and 3876) lie
six subcarriers above a continuous pilot. That pilot's entry is no longer
interpolated during the lead-in, so it has moved only by its smoothed gain
updates when a scattered pilot falls on it and takes the whole step. The
anchors after it then have fewer whole steps left. A separate run of this case
with ``interpolate_continuous=True`` brought those anchors to 4e-4.

Window change
~~~~~~~~~~~~~

The 8K channel has the 0.5 us echo in window 0 and a 1.3 us echo of the same
level and another phase in window 1. Each window is read after its own first
sweep of 144 symbols.

.. list-table::
   :header-rows: 1

   * - Rule
     - Window 0
     - Window 1
     - Worst entry, window 1
   * - specified, restart
     - 43.9 dB
     - 43.8 dB
     - -40.1 dB (inside)
   * - specified, no restart
     - 43.9 dB
     - 32.7 dB
     - -19.4 dB (inside)
   * - previous rule, restart
     - 43.7 dB
     - 43.5 dB
     - -35.4 dB (top)

Without the restart, window 1 keeps window 0's coefficients and each entry
gets one or two smoothed steps in 144 symbols. At the time of the first run,
a run of this part with a -20 dBc echo in window 1 read 42.6 dB against
43.7 dB, so the 1 dB criterion has little margin.

Echo study
~~~~~~~~~~

``model/echo_study.py`` reads after the 144-symbol first sweep, at 64-QAM
because the slicer's reading saturates near 36 dB at 4096-QAM. Under the
adopted rules it read 44.0 dB after the first sweep without drift and 42.5 dB
with a drift of 0.004 rad a symbol (step 2^0), against 22.6 dB for
interpolation at every symbol in both cases, and both of its criteria passed
in 18 s. Under the rules of the first run the drift case had read 32.6 dB.

Criteria
--------

.. list-table::
   :header-rows: 1

   * - Criterion
     - First run
     - Second run
   * - offset: mean and RMS residual within 0.004 rad from sweep 2 on
     - fail
     - pass
   * - offset: RMS residual grows by at most 5% a sweep
     - pass
     - pass
   * - offset: the previous rule misses the bound above
     - -
     - pass
   * - first pilot: every measured entry below -40 dB after one sweep
     - fail
     - pass (-40.5 dB)
   * - first pilot: every rejected rule fails the criterion above
     - pass
     - pass
   * - window: window 1 within 1 dB of window 0 with the restart
     - pass
     - pass (0.1 dB)
   * - window: more than 1 dB apart without the restart
     - pass
     - pass (11.2 dB)

The criterion on the previous rule was added for the second run, so that the
offset bound is shown to fail on a rule known to be wrong. To see the checks
fail once, a scratch copy of the script with the specified and previous rules
swapped was run on the offset and first-pilot parts. It failed the offset
bound, the check on the previous rule and the first-pilot criterion for both
rules, and exited with status 1. The offset growth and window checks were not
seen to fail in this way.

Not run
-------

Each part runs one seed. The offset, first-pilot and window parts ran at one
lane only, and only the lead-in part at two lanes. The lead-in part runs
without noise or echo. The study was run directly and not through
``make model-check``, and the bench cases that compare the RTL with the model
(``plc`` and ``window8k`` among them) were not run for this record. The first
run's full tables were not kept. Only its figures quoted above are from that
run.
