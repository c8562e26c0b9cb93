Release 1.2, run R33: all repairs on main, with the SRAM clock join of 34c37e8
==============================================================================

R33 builds the base layers of release 1.2 from an empty ``build/`` at
4a66862: the seventeen repairs that R31 lacked two of, the one-lane phase
reference (a408577), the SRAM clock join that was tried only on R31's tree
(34c37e8), and an ECO whose detailed route gives the nets of any violations
left after 32 iterations new global routes (4a66862). The clone was brought
forward to 8437c47 (bench lists only) before its route stage, and to
7b42371 and 9da2f35 for the two changes to the global-route stage below. No
RTL, constraint or flow input other than ``flow/global_route.tcl`` changed
between 4a66862 and 9da2f35.

Run
---

A fresh clone (``/work/r33``) with an empty ``build/`` ran ``make signoff
SIGNOFF_FLAGS=--record`` from 02:48 UTC at 12 threads. Other runs shared the
machine up to 04:15 (the bench, sign-off's source groups and a CI rehearsal).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures
   * - synthesis
     - 02:51
     - 3,283,819 um2 with macros (R31: 3,255,526)
   * - floorplan, global placement
     - 02:57
     - floorplan check 28 of 28 on ``3_3_place_gp.odb``, starting
       utilization 53.9% (0.984 mm2 cells + 2.377 mm2 macros over the
       6.233 mm2 L)
   * - placement repair, legalization
     - 03:07
     - 9,310 buffers for 1,147 slew, 1,224 fanout and 107 capacitance
       violations
   * - clock tree and its repair
     - 03:24
     - setup repair to -0.571 ns (R31: -0.294 ns) on the slicer's
       ``error_q[16]``; 476 hold buffers, hold +0.100 ns; the port step
       moved no register (400 port registers, mean 2.992 ns); all nine SRAM
       clock pins joined at leads of 0.268 to 0.313 ns
   * - global route, first attempt
     - 03:45
     - stopped: first setup repair to -0.214 ns, then GRT-0267 (net14147 of
       the estimator with disconnected segments) in the resizer's parasitics
       update after the first rebuffer chains were shortened
   * - global route, second attempt (7b42371)
     - 04:12
     - stopped at the same place, since the new global route came after the
       removal
   * - global route, third attempt (9da2f35)
     - 04:46
     - first setup repair -0.214 ns; chains of 6, 4, 3, 18 and 19 shortened
       (45 buffers) on placement parasitics; routed globally again; second
       repair -0.103 ns (30 endpoints); 57 hold buffers; 0 overflow,
       6,533,337 um of wire
   * - detailed route
     - 06:04
     - 0 violations after the first route (21,011 at its first iteration)
       and after each of two antenna passes (30 and 2 antenna violations
       before them), 0 antenna violations; 1 hour 17 minutes (R31: 32
       minutes with no antenna pass)
   * - final report, GDS
     - 06:17
     - worst slack -0.07 ns on the flow's extraction (R31: +0.06 ns),
       3,591,074 um2
   * - post-route ECO, round 1
     - antenna pass running at 07:22
     - on sign-off's extraction before: setup -0.600 ns (R31: -0.612 ns),
       hold -0.024 ns, TNS -6.38 ns; on the round's own reading after
       repair: setup -0.067 ns on the estimator's ``active_slot[0]``, hold
       +0.080 ns; 546 new or resized cells (197 drivers buffered, 329
       resized, 31 weak gates buffered), 911 nets to route again; one pin
       without access point (DRT-1231 on the estimator's ``_34505_/A1``)
       had its net routed again; the route went from 22,713 violations
       after its first iteration to 0 after its sixth (R31's round 1:
       21,842, 0 after 9), so no violating net was routed again; 33 nets
       over the antenna ratio then went to the antenna pass

Sign-off's placement (3 of 3 items), antenna (1 of 1), grid (7 of 7) and
LVS (11 of 11, the SRAMs as the kit's black boxes) groups pass on the routed
database before the ECO (``signoff run --only
placement,macros,grid,routing,antenna,power,ir,drc,lvs`` on the base
variant, run beside the ECO). Its macros, routing, power, IR and DRC
groups had not ended when this record was written.

The worst path
--------------

Sizing alone left the gap store's service selection at -0.067 ns: the
path from ``newton_index`` through the candidate comparisons of the
selection tree into ``active_slot``, the loop that R30 and R31 also found
with the least margin. The slicer's decision and error (``error_q[16]``,
-0.591 ns after the tree) and the result stream's ``res_tready`` path into
``held_beat0`` (-0.596 ns, four ``buf_1`` fanout buffers in series) were
repaired in round 1.

Picture
-------

``2026-12-27-release-1.2-r33-routed.png`` is R33's routed GDS before the
ECO (``6_final.gds`` of the base variant), drawn by ``scripts/gds_image.py``:
Metal2 red, Metal3 green, Metal4 blue, Metal5 orange, TopMetal1 grey.

Not run
-------

The run was still in the ECO's first round when this record was written,
so the rest of the ECO, sign-off, ``--release``, the views and the own
checks have not run on R33's layout.
