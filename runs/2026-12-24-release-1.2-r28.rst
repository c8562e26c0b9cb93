Release 1.2, run R28: the base layers with all twelve repairs
===============================================================

R28 builds release 1.2's base layers with the RTL of all twelve repairs
(record ``2026-12-24-further-repairs``), Booth synthesis and the port-register
clock step after the tree. Setup at global route read -2.071 ns after both
repairs, against R27's -0.197 ns, on a path that the cut-symbol forwarding
added, so the run was stopped after global route as one that cannot close.
It has no sign-off, and release 1.2 stays **not signed off**.

Run
---

A fresh clone of b0355ea (``/work/r28``) with an empty ``build/`` ran
``make signoff SIGNOFF_FLAGS=--record`` from 18:42 UTC. An earlier start of
the same run at d1cb03a (18:22 UTC) was stopped in placement, because the SRAM
wrappers then took the macro pin assertion and the flow's inputs changed. The
commits after b0355ea change cases, documents and records, and no flow input,
so their layout is R28's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures
   * - synthesis
     - 18:46
     - 3,276,007 um2 with macros (R27: 3,334,493)
   * - floorplan, global placement
     - 18:51
     - floorplan check 28 of 28 on ``3_3_place_gp.odb``, starting utilization
       53.8% (0.976 mm2 cells + 2.377 mm2 macros over the 6.233 mm2 L)
   * - placement repair, legalization
     - 19:02
     -
   * - clock tree and its repair
     - 19:33
     - 4 buffers for fanout and 56 for slew on the tree; no port register more
       than 0.30 ns after the mean (400 registers, mean 3.001 ns), so the
       port step moved none; setup -1.193 ns (``rotated_i[16]`` of the
       derotator, R27: -2.117 ns), hold +0.100 ns; the repair took 1,153 s
   * - global route and its repairs
     - 20:30
     - first setup repair from -3.033 ns (7,649 endpoints) to -2.482 ns,
       180 buffers of rebuffer chains removed, second repair -2.071 ns (957
       endpoints, end TNS -52.9 ns), hold +0.100 ns; worst endpoint
       ``stage7_w_difference[15]`` of the channel estimator; 0 overflow,
       6,257,700 um of global wire; the stage took 2,791 s
   * - detailed route
     - (stopped)
     - stopped at 20:31 UTC, as it began

What stops it
-------------

A timing probe on ``4_cts.odb`` (OpenROAD, slow and fast Liberty,
``constraints/func.sdc`` with propagated clocks, the flow's wire RC on the
placement) shows the path. It starts at the estimator's ``newton_index``,
goes through the 12-bit compare of the pilot update in flight into the
lane's coefficient forwarding (``u_lane``, an ``or4`` and its fanout), and
comes back into the estimator's ``stage7_w_difference``, which takes the
anchors' coefficients for interpolation:

.. code-block:: text

   Startpoint: gen_lane[0].u_channel_estimator/newton_index[1]$_DFF_PN0_
   Endpoint: gen_lane[0].u_channel_estimator/stage7_w_difference[2]$_DFF_PN0_
        2    0.049    0.198    0.595    7.296 v gen_lane[0].u_lane/_3554_/X (sg13g2_or4_2)
        4    0.030    0.323    0.279    8.123 v gen_lane[0].u_lane/_3600_/Y (sg13g2_o21ai_1)
                                       -2.074   slack (VIOLATED)

The tree stage's repair had also strung 47 ``buf_1`` rebuffer cells on it,
which global route removes (180 such buffers in all). The next worst
endpoints on the same probe are ``stage7_w_difference`` and ``stage7_w_sum``
(-1.18 to -2.07 ns), the derotator's ``rotated_i`` and ``rotated_q`` (-1.04
to -1.24 ns), the slicer's ``error_i`` (-1.06 ns) and ``newton_data`` (-1.03
to -1.05 ns).

The forwarding path is one cycle from the pilot update's index register
through the lane and back. The next layout needs it registered: the compare
can be made a stage earlier on the index one cycle ahead, or the forwarded
coefficient taken into the estimator's stage 7 from a register. The
derotator, slicer and Newton endpoints led R27's list after the tree too
(-2.1 ns there), and were no longer among its worst after global route, so
they are not what stops R28.

The port-register step moved nothing on this tree: the estimate put no port
register more than 0.30 ns after the mean. Whether the routed port skew
passes is therefore not known.

Not run
-------

Detailed routing, the ECO, sign-off and the own checks on R28's layout.
