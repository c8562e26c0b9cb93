Release 1.2, run R30: all fifteen repairs with the Booth timing changes
======================================================================

R30 builds the base layers of release 1.2 with the RTL of all fifteen repairs
(records ``2026-12-24-design-repairs``, ``2026-12-24-further-repairs`` and
``2026-12-25-coefficient-writes``) and the three timing changes that R28 and
R29 called for (record ``2026-12-25-release-1.2-r29``). Global route ended
at -0.67 ns on the flow's report, against -1.59 ns in R29 and -2.07 ns in R28,
and a probe on the placement's wires found a single endpoint at -0.16 ns.
Detailed routing ended with no violation, and the flow's final report read
-0.64 ns (TNS -2.58 ns; R27: -0.739 ns and -35.8 ns on sign-off's
extraction). Sign-off's extraction of the same database, which the ECO reads,
gave -1.126 ns, and the ECO's first round, which repairs by sizing, ended at
-1.067 ns on the equalizer's products. R30 cannot reach the +0.10 ns goal
without a change in the RTL or the floorplan, and has no sign-off.

Run
---

A fresh clone of 7aa25ed (``/work/r30``) with an empty ``build/`` ran ``make
signoff SIGNOFF_FLAGS=--record`` from 00:41 UTC. The commits after 7aa25ed
change documents, records and the case generator (its files unchanged), and
no flow input, so their layout is R30's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures
   * - synthesis
     - 00:44
     - 3,266,867 um2 with macros (R29: 3,273,924)
   * - floorplan, global placement
     - 00:49
     - floorplan check 28 of 28 on ``3_3_place_gp.odb``, starting
       utilization 53.6% (0.967 mm2 cells + 2.377 mm2 macros over the
       6.233 mm2 L)
   * - placement repair, legalization
     - 01:01
     -
   * - clock tree and its repair
     - 01:23
     - setup repair from -8.187 ns (15,087 endpoints) to -1.032 ns (3,642
       endpoints, the equalizer's ``product_qi_high[17]``); 462 hold
       buffers, hold +0.100 ns; the port step found no port register more
       than 0.30 ns after the mean (400 registers, mean 2.996 ns)
   * - global route and its repairs
     - 02:00
     - first setup repair from -1.948 ns (8,316 endpoints) to -0.951 ns on
       the gap store's ``slot_last[37]``, whose path carried two chains of
       about 12 ``rebuffer`` cells each; with the chains shortened, the
       second repair went from -0.549 to -0.505 ns (55 endpoints under the
       0.2 ns margin); 97 hold buffers; the flow's report: WNS -0.67 ns,
       TNS -8.81 ns; 0 overflow, 6,315,321 um of wire
   * - detailed route
     - 03:20
     - 0 violations after the router's iterations; the route stage with
       decap and antenna repair took 7,021 s
   * - final report, GDS
     - 03:34
     - the flow's extraction: WNS -0.64 ns, TNS -2.58 ns
   * - post-route ECO, round 1
     - 03:46
     - on sign-off's extraction: setup -1.126 ns and hold +0.005 ns before,
       -1.067 ns (TNS -9.18 ns, 55 endpoints) and +0.082 ns after; 404 new
       or resized cells, 703 nets routed again; the run was stopped in
       round 2, since sizing could not reach the goal

The probe of record R29 (``constraints/func.sdc``, propagated clocks, both
corners, the flow's wire RC on the placement) read ``5_1_grt.odb`` at
-0.16 ns, with one failing endpoint:

.. code-block:: text

   wns max -0.16
   tns max -0.16
   -0.16  1 endpoint  gen_lane[0].u_lane/u_equalizer/product_ii_low

The derotator, R29's only failing family, is no longer among the failing
endpoints. After the tree the worst families on the same probe were the
equalizer's products (-1.04 ns, from the coefficient bank's read select
``coef_read_bank_q2`` through an ``a22oi_1`` driving 0.15 pF), the
derotator (-0.97 ns, from the Booth digit registers through a fanout tree of
``buf_1``), the slicer's ``error_q``, the estimator's ``slope_*`` and the
sum bank's ``sum_next_data``; the repairs at global route closed all but
one on the probe.

The gap store's step search
---------------------------

The first repair at global route stopped at -0.951 ns on ``slot_last``: the
path from ``active_slot`` through the 8:1 selection of the active gap's mask
and last step, the open-bit compare and the group search, back into
``slot_last``, is about 50 cells long, and the repair strung buffer chains on
it. Shortening the chains took it out of the worst list, but the same loop was
R26's failing path at sign-off (-0.243 ns), so it has the least margin to
give in routing.

A bit-exact restructure of the loop was tried on a branch: each gap kept
its remaining open steps as a mask, and the active gap's mask was carried
in registers of its own, so the 8:1 selection and the compare left the
loop. It matched the previous estimator on every cycle of every bench case
(6,335,654 cycles at one lane and 12,673,678 at two, 0 mismatches, and a
planted change caught), but it added about 22k um2 an estimator, against
about 12k um2 that the floorplan has to spare for the whole block, and a
synthesis of the estimator alone with buffering read the loop at 4.59 ns
against 4.61 ns. It was not merged. A cheaper form, without a second write
port into every slot's mask, is still to be found.

The routed database
-------------------

The probe on ``6_final.odb`` with sign-off's slow extraction of ECO round 1
(``constraints/func.sdc``) reads:

.. code-block:: text

   wns max -1.13
   tns max -18.59
   -1.13  8 endpoints  gen_lane[0].u_lane/u_equalizer/product_qi_low
   -1.11  7 endpoints  gen_lane[0].u_lane/u_equalizer/product_ii_low
   -0.72  5 endpoints  u_register_file.xfer_read_data
   -0.47 29 endpoints  gen_lane[0].u_channel_estimator/slot_last
   -0.31  4 endpoints  gen_lane[0].u_channel_estimator/step_bit
   -0.23  1 endpoint   u_table_group0/u_sum_bank0/u_macro/A_MEN

The equalizer's products lead, as after the tree: their path starts at the
coefficient banks' read registers and the bank select (``coef_read_bank_q2``)
in the table groups, whose select gate (an ``a22oi_1`` on 0.15 pF after the
tree) drives the read data across the die into the lane. The next layout
needs that path shorter: the lane's equalizer placed by the coefficient
banks, or the bank select moved so that one register stands at the
equalizer's end of the wire. The gap store's loop comes next (-0.47 ns).

Picture
-------

``2026-12-25-release-1.2-r30-routed.png`` is R30's routed GDS before the
ECO (``6_final.gds`` of the base variant), drawn by ``scripts/gds_image.py``:
Metal2 red, Metal3 green, Metal4 blue, Metal5 orange, TopMetal1 grey.

Not run
-------

The ECO's later rounds, sign-off and the own checks on R30's layout.
