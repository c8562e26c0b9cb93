One lane: each symbol derotated in its own parity's phase reference
====================================================================

With one lane a symbol sums only the continuous pilots of the parity that it
serves, equalized by that parity's coefficients, and its phase was applied to
the next symbol, which serves the other parity. The two parities'
coefficients hold phase references of their own: a continuous pilot keeps its
phase, and ``COEF_INIT`` under an echo starts the two parities' continuous
pilots at different mean phases. Every symbol was therefore turned by the
difference of the two references, and the MER read low. Two lanes sum both
parities in one ``T`` and were not affected.

Change
------

The CPE tracker keeps the last phase measured on each parity. From each
measured phase ``phi`` it forms one phase for the next symbol of each parity:
``phi`` for the same parity, and ``P_other + ((phi - P_same) >>> 1)`` for the
other, that parity's last phase taken forward by one symbol's drift. A second
CORDIC pass gives its cosine and sine, registered at edge 57 after the
window's last beat. A symbol takes its own parity's phase, from the new pair
when it is fresh and from the pair in force when it is stale. A phase of the
other mode clears the kept phases. Two lanes are unchanged: every expected
file of the two-lane bench is the same as before (a408577).

The new tracker exposed a hazard in the lane. The lane took the applied
cosine and sine at the third stage of the window's first beat, and a symbol
cut after one or two beats and followed at once by a symbol with another
phase was derotated by the later symbol's phase (``cut_low`` failed at
``records5.txt`` beat 2). The lane now takes them at the first stage and
carries them with that beat to the third, where it holds them as before.

Specification (Data flow, CPE tracker, Budgets), interface, model and the
model's empty-sum test change with it.

Test
----

Case ``parity_phase`` runs the input of the fault: 4K downstream, 64-QAM,
continuous pilots on 1.2% of both parities, guard bands of 40 at each end,
exclusion bands at 1,500 to 1,699 and 3,000 to 3,039, the PLC band at 3,306,
a 0.5 us echo at -25 dBc, 45 dB, no carrier offset, ``COEF_INIT`` of
0.7 / H0, ten symbols before the PLC frame, the preamble and the first sweep,
measured from the sweep's last four symbols to eight after it. The case
generator refuses the case unless one lane's MER over the eight symbols after
the sweep is within 0.3 dB of two lanes' and within 1.8 dB of the channel's
45 dB. The bench then holds the RTL's records to the model's.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``model/gen_cases.py parity_phase``, model of 36911d1
     - refused: one lane 43.33 dB after the sweep, two lanes 43.79 dB
   * - the same, model of a408577
     - one lane 43.58 dB, two lanes 43.79 dB; phases applied -76 -8 -68 -15
       -81 -7 (each parity's own), two lanes -38 -36 -34 -42 -40 -36
   * - ``make bench`` on the RTL of 36911d1 with the new case
     - ``parity_phase`` fails at ``records0.txt`` beat 0 (expected
       ``0_11075c00000205eb``, received ``0_11075c0000021fb6``)
   * - ``make bench`` at a408577
     - 13 of 13 pass
   * - ``make lanes2`` at a408577
     - 13 of 13 pass

Other channels
--------------

``2026-12-27-parity-phase-channels.py`` runs the same sequence on other
positions of the continuous pilots, the PLC band and the pattern. Mean MER in
dB, one lane / two lanes, with the model of 36911d1 (before) and of a408577
(after):

.. list-table::
   :header-rows: 1

   * - Seed, ``SP_OFFSET``, PLC, pilots (start/step)
     - First eight, before
     - First eight, after
     - After the sweep, before
     - After the sweep, after
   * - 2001, 5, 1106, 44/83
     - 43.23 / 43.53
     - 43.20 / 43.53
     - 43.78 / 43.86
     - 43.73 / 43.86
   * - 2002, 90, 3306, 50/81 (the case)
     - 42.78 / 43.51
     - 43.02 / 43.51
     - 43.33 / 43.79
     - 43.58 / 43.79
   * - 2003, 33, 706, 47/85
     - 42.89 / 43.65
     - 43.06 / 43.65
     - 43.46 / 43.95
     - 43.59 / 43.95
   * - 2004, 120, 2506, 60/79
     - 42.90 / 43.67
     - 43.10 / 43.67
     - 43.32 / 43.97
     - 43.57 / 43.97
   * - 2005, 64, 1906, 41/84
     - 42.93 / 43.60
     - 43.13 / 43.60
     - 43.49 / 43.94
     - 43.73 / 43.94
   * - 2006, 11, 2806, 55/82
     - 43.26 / 43.59
     - 43.20 / 43.59
     - 43.82 / 43.90
     - 43.71 / 43.90

After the sweep one lane now reads within 0.13 to 0.40 dB of two lanes
(before: 0.08 to 0.65 dB). On seeds 2001 and 2006, where the old loop had
drawn the two references close together, the new tracker reads 0.05 and
0.11 dB lower than the old one: each parity now keeps its own reference, and
the other parity's phase carries the noise of three measurements instead of
one. The first four measured symbols lie inside the sweep, where one lane
still reads a larger share of interpolated entries at every other symbol, so
the first eight read 0.33 to 0.57 dB under two lanes. In a longer run of
seed 1212 of the same kind (not kept), one lane read 44.24 dB three sweeps
later against two lanes' 44.33 dB.

Not run
-------

The drift cases of the fault (0.003 rad a symbol, 38 dB) were run on one
channel of this kind only: one lane 36.53 dB, two lanes 36.67 dB, over the
first eight measured symbols. A step of the carrier phase between two symbols
now reaches the next symbol by half and the one after by one and a half with
one lane, as the specification states; no case measures it.
