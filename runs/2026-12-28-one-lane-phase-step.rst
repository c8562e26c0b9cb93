One lane: a step of the common phase reached the next symbol by half
====================================================================

With one lane the CPE tracker gave the next symbol, which serves the other
parity, ``P_other + ((phi - P_same) >>> 1)``: that parity's phase measured two
symbols back, moved on by half the measured parity's change over two symbols.
That is an estimate of a constant drift. A step of the common phase at symbol
m enters that change whole and was halved, and the symbol after took the step
from its own parity's measurement and the half again. Symbol m + 1 therefore
got half the step and symbol m + 2 one and a half, and the other parity's
phase carried the noise of three measurements. Under phase noise one lane
read up to 1.4 dB below two lanes. Two lanes were not affected.

Change
------

The next symbol of the other parity now takes the phase just measured, moved
by an estimate ``D`` of the difference between the two parities' phase
references. Each measurement samples the difference as ``P1 - P0``, the two
parities' last phases. ``D`` follows the samples with a gain of 1/16 on an
error clamped to +/-64 (binary angle), with four fraction bits, so a step of
the common phase moves it by 4 at most. Reset, ``COEF_INIT`` (which starts
both parities in one reference) and a phase of the other mode set ``D`` to 0.
The tracker updates ``D`` in the first rotation cycle of the CORDIC and forms
the phase in the second, so both phases are still ready at edge 57. Two lanes
are unchanged: no two-lane expected file changed.

A first version took the median of the last three samples into an average of
gain 1/16. It passed the same tests, but its IHP synthesis grew by
10,951 um2 (11,425 um2 in the tracker), which puts the starting utilization
at about 54.1% when added to R34's placed 53.9%, over the floorplan's
52 +/- 2%. The clamped version grows the tracker by 2,943 um2 on synthesis,
and one lane read 0.04 to 0.08 dB nearer two lanes with it on the three
conditions below.

Specification (CPE tracker), model, the model's empty-sum test and
``rtl/cpe_tracker.sv`` change with it.

Tests
-----

Case ``phase_step`` runs the fault's input: 4K downstream, ``SMOOTH_SHIFT`` 3,
no PLC, 64-QAM, continuous pilots on 82 random subcarriers (2%), flat channel
of gain 0.3 at 35 dB, ``COEF_INIT`` of 1/H, then 30 measured symbols 120 idle
cycles apart with the common phase at 0, at 3,663 from symbol 10 and at 5,965
from symbol 20. The case generator refuses the case unless the phase applied
to the two symbols after each step is within 64 of the step at both lane
counts. The bench then holds the RTL's records to the model's.

.. list-table::
   :header-rows: 1

   * - Run
     - Phases applied to symbols 9 to 14 and 19 to 23
   * - model of 4410cd9, one lane
     - refused: -4, 3, 1824 at symbol 11 (the step is 3,663)
   * - model after the change, one lane
     - -4, 3662, 3670, 3662, 3671 and 3683, 5961, 5971, 5961
   * - model, two lanes (unchanged)
     - -2, 3666, 3672, 3668, 3664 and 3670, 5968, 5968, 5972
   * - bench on the RTL of 4410cd9 with the new case
     - ``phase_step`` fails at ``records0.txt`` beat 4

``model/phase_walk_study.py`` (in ``make model-check``) runs case
``parity_phase``'s channel with the common phase in a Gaussian random walk
and compares one lane's MER over the 260 symbols after the first sweep with
two lanes' on the same symbols. It fails when one lane reads more than 0.3 dB
below two lanes.

.. list-table::
   :header-rows: 1

   * - SNR, rms step a symbol
     - one lane, 4410cd9
     - one lane, after
     - two lanes
   * - 45 dB, 0.01 rad
     - 34.75
     - 36.08
     - 36.16
   * - 45 dB, 0.004 rad
     - 40.49
     - 41.28
     - 41.39
   * - 38 dB, 0.01 rad
     - 33.12
     - 33.99
     - 34.04

The study fails on the model of 4410cd9 (1.41, 0.90 and 0.92 dB short) and
passes after the change. Case ``parity_phase`` still passes: one lane reads
43.63 dB over the eight symbols after the sweep, two lanes 43.79 dB (before
the change 43.58 dB).

Not measured
------------

The walk was run on one channel and one seed. Upstream with continuous pilots
on one parity only, the other parity's empty sum counts as phase 0, so ``D``
moves towards the whole phase by 4 a symbol, and that parity is derotated by
nearly the measured parity's phase for hundreds of symbols. The model's
empty-sum test states that outcome. No layout carries this change: run R34
was built from 4410cd9.
