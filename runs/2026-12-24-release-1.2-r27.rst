Release 1.2, run R27: new base layers with the step search side by side
=========================================================================

R27 built release 1.2's base layers again after R26's sign-off failed on
the channel estimator's gap-store search (record
``2026-12-24-release-1.2-r26``). Two changes went in first: the search finds
each group's highest open bit side by side with the highest group (77db602),
and the ECO repairs setup by sizing alone (ab75cd6). The run reached the
ECO's second round and was then stopped with every process on the machine,
so it has **no sign-off** and release 1.2 stays **not signed off**.

Run
---

A fresh clone of ab75cd6 (``/work/r27``) with an empty ``build/`` ran
``make signoff SIGNOFF_FLAGS=--record`` from 09:55 UTC. The log ends at
14:29 UTC, 4 seconds into the ECO's second round, where the machine's
session ended. No stage failed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures
   * - synthesis
     - 10:03
     - 3,334,493 um2 with macros (3,333,421 at 4b9ed38)
   * - floorplan, global placement
     - 10:08
     - floorplan check 28 of 28 on ``3_3_place_gp.odb``, starting utilization
       54.0% (0.987 mm2 cells + 2.377 mm2 macros over the 6.233 mm2 L)
   * - placement repair, legalization
     - 10:17
     -
   * - clock tree and its repair
     - 10:30
     - setup -2.117 ns (``newton_data[22]``), hold +0.100 ns
   * - global route and its repairs
     - 11:13
     - first setup repair -0.351 ns (``stage8_k3[29]``), 106 buffers of
       rebuffer chains removed, second repair -0.197 ns
       (``new_w_end[28]``), hold +0.100 ns
   * - detailed route
     - 12:34
     - 4,892,834 um of wire, 535,318 vias, 0 violations; 0 antenna
       violations
   * - final report, GDS
     - 12:45
     - flow extraction: setup -0.556 ns (41 endpoints), hold -0.017 ns
   * - ECO round 1
     - 14:21
     - see below
   * - ECO round 2
     - (stopped)
     - sign-off's extraction of round 1's database passed (434 s)

At CTS the gap store's paths had moved down the list: ``active_slot`` D
-1.498 ns, ``slot_limit`` -0.325 ns and ``step_bit[0]`` -0.011 ns, where the
equalizer products, the slicer and the Newton step led at -2.1 ns.

ECO round 1
-----------

The round read sign-off's extraction of the routed database:

.. code-block:: text

   [INFO RSZ-0094] Found 203 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.739 |      -35.8 |      -28.3 |    203 | u_register_file.xfer_read_data\[22\]$_DFFE_PP_/D
      final |       0 |     145 |        0 |      0 |     0 |    +0.0% |   -0.557 |      -31.5 |      -19.0 |    134 | gen_lane\[0\].u_channel_estimator/new_w_end\[28\]$_DFFE_PN0P_/D
      final |       0 |     153 |            0 |    +0.1% |   0.080 |   0.000 | u_register_file.register_value_q[16]$_SDFF_PN0_/D
   eco: round 1: changed 594 cells, 1122 nets routed again, 569 clock nets with another wire

A timing probe (OpenROAD, slow Liberty, ``constraints/flow.sdc``, the slow
SPEF of round 2's extraction) read the round's result in ``core_clk`` at
-0.32 ns on ``slot_limit[30]``, with 37 of the 40 worst endpoints in
the gap store (``slot_limit`` and ``new_w_end``) and the rest on
``xfer_read_data[27]`` (-0.20 ns) and ``newton_data[26]`` (-0.11 ns). The
round's own estimate for ``new_w_end[28]``, -0.557 ns, was 0.43 ns worse than
that reading; the round rewired 569 clock nets, which moves the registers'
clock arrivals between rounds.

.. list-table::
   :header-rows: 1

   * - Point
     - R25/R26 (4b9ed38)
     - R27 (ab75cd6)
   * - setup after the clock tree's repair
     - -1.128 ns
     - -2.117 ns
   * - setup after global route's repair
     - -0.256 ns
     - -0.197 ns
   * - setup on sign-off's extraction of the routed database
     - -1.034 ns
     - -0.739 ns
   * - setup on the extraction after ECO round 1
     - -0.456 ns
     - -0.32 ns (probe, ``core_clk`` only)
   * - worst endpoint there
     - ``step_bit`` (gap store)
     - ``slot_limit`` (gap store)

What it shows
-------------

The side-by-side search took ``step_bit`` off the top, as a synthesis of
the channel estimator alone had predicted before the run (Yosys and ABC on
the slow Liberty, no wires: the ``step_bit`` endpoints from 7.84 to 7.33 ns,
for 155 um2 more cells; that script was a scratch file and is not kept).
The routed database read 0.3 ns better than R25's. The gap store's
slot selection still holds the worst endpoints. ``slot_limit`` and
``new_w_end`` depend on the selected slot through the 3-bit
``active_slot`` and its buffer trees. A one-hot slot select cut the search
endpoints to 6.76 ns in the same synthesis, for about 2,400 um2 of cells, which
the starting utilization (54.0% against the band's 54.0% ceiling) does not
allow as it stands.

Not run
-------

ECO rounds 2 to 4, sign-off, the own checks, the pictures and the views.
The equivalence of the side-by-side search with the earlier function was
proved by ``runs/2026-12-24-search-equivalence.sh`` (a Yosys miter with a
SAT proof over all inputs, ``PROVED``, exit 0; with ``--fault`` it reports
``NOT PROVED`` and exits 1). The bench passed at both lane counts on the
RTL of 77db602 (12 of 12 each) and on sky130 (``workload``).
