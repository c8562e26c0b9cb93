Release 1.2, run R29: the forwarding compare registered, the derotator's Booth encoders exposed
===============================================================================================

R29 builds the base layers of release 1.2 with the twelve repairs of R28 and
one timing change in the RTL: the estimator takes a pilot update that a beat
of the same entry meets into its stage 7 after forming the sum and difference
of both coefficients, and the lane compares the update's index a cycle
early (242fbd7). That path, R28's worst at -2.07 ns, left the failing list,
and global route ended at -1.59 ns on the derotator alone. The run was
stopped in detailed routing, since the derotator needed an RTL change, and it
has no sign-off.

Run
---

A fresh clone of eb9180e (``/work/r29``) with an empty ``build/`` ran ``make
signoff SIGNOFF_FLAGS=--record`` from 22:50 UTC on 2026-12-24.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures
   * - synthesis
     - 22:53
     - 3,273,924 um2 with macros (R28: 3,276,007)
   * - floorplan, global placement
     - 22:58
     - floorplan check 28 of 28 on ``3_3_place_gp.odb``, starting
       utilization 53.8% (0.975 mm2 cells + 2.377 mm2 macros over the
       6.233 mm2 L)
   * - placement repair, legalization
     - 23:08
     -
   * - clock tree and its repair
     - 23:27
     - setup repair from -7.336 ns (14,040 endpoints, the gap store's
       ``active_slot[0]``) to -1.219 ns (1,334 endpoints, the derotator's
       ``rotated_i[16]``); 489 hold buffers, hold +0.100 ns; the port step
       moved 2 of 400 port registers under a new buffer (mean 3.004 ns)
   * - global route and its repairs
     - 00:26
     - first setup repair from -2.247 ns (4,727 endpoints) to -1.512 ns,
       second -1.418 ns (46 endpoints under the 0.2 ns margin); the flow's
       report: WNS -1.59 ns, TNS -22.06 ns; 0 overflow, 6,160,204 um of
       wire
   * - detailed route
     - (stopped)
     - stopped at 00:41 UTC in its first iteration, when R30 began

Probes
------

The probes read a database with ``constraints/func.sdc``, propagated clocks,
both corners' Liberty and the flow's wire RC on the placement, so their
figures are estimates. On ``4_cts.odb``, ``stage7_w_difference`` was no
longer among the failing endpoints (R28 on the same probe: -2.07 ns). On
``5_1_grt.odb`` only the derotator failed:

.. code-block:: text

   wns max -1.18
   tns max -8.54
   -1.18  8 endpoints  gen_lane[0].u_lane/u_derotator/rotated_i
   -0.71  9 endpoints  gen_lane[0].u_lane/u_derotator/rotated_q

and the next endpoints met by a few tens of picoseconds
(``u_error_power.power[22]`` +0.04 ns, ``u_slicer/error_i[15]`` +0.07 ns).

Cause
-----

R27 had the same derotator endpoints at -1.59 ns after the tree, and its
repair at global route took them to +0.76 ns. R28 and R29 synthesize
multipliers in radix-4 Booth form (``SYNTH_ARGS = -booth -arith_tree``), and
their repairs could not move them. Yosys Booth-encodes a product's second
operand, here the symbol's cosine and sine, and the encoders and partial
product selects are chains of ``sg13g2_xnor2_1`` and ``sg13g2_xor2_1``, which
the kit offers in one drive strength only, so repair can neither size them nor
buffer between them without lengthening the path. The worst path ran from the
equalizer's ``y_i`` through 45 cells into ``rotated_i[16]``, whose last
``xnor2_1`` drove 0.089 pF to a flop placed 520 um away, toward the slicer
(0.94 ns for that cell).

A synthesis of the derotator alone (``synth -flatten``, ``dfflibmap``, ``abc
-D 9766`` on the slow Liberty, OpenSTA at 9.766 ns with no wires) shows the
asymmetry:

.. list-table::
   :header-rows: 1

   * - Derotator
     - Area a lane
     - From ``y_i``, ``y_q``
     - From cosine, sine
   * - without Booth
     - 76.8k um2
     - 7.67 ns
     - 7.70 ns
   * - ``-booth``
     - 50.8k um2
     - 7.45 ns
     - 9.37 ns
   * - ``-booth -arith_tree`` (R28, R29)
     - 51.3k um2
     - 7.33 ns
     - 9.19 ns

The equalizer's products have the same pattern: with the coefficient as the
second operand, Booth put its encoders on the path from the coefficient
macros' read registers across the die (6.06 ns against 4.50 without Booth),
which is why ``product_*`` endpoints were among R29's worst after the tree
(-1.14 ns on the probe).

Changes for the next layout
---------------------------

- The lane holds the symbol's cosine and sine as radix-4 Booth digits,
  encoded where ``symbol_cos`` and ``symbol_sin`` were loaded, and the
  derotator selects its partial products from ``y_i`` and ``y_q`` on those
  digits (462d926). The derotator alone then reads 7.35 ns from ``y`` and
  7.37 ns from the digits with ``-booth -arith_tree``, for 50.9k um2 a lane
  with the 48 digit flops (53.0k before with the 32 phase flops). 16.96
  million vectors, every crossing of 60 corner values and 4 million random
  ones, gave the same results as the previous RTL and the formula.
- The equalizer's products take the coefficient as the first operand
  (bdd6d2e): 4.55 ns from the coefficient, 6.44 ns from the sample, which is
  a register of the lane's stage 2.

Not run
-------

Detailed routing, the ECO, sign-off and the own checks on R29's layout.
