Release 1.2, run R31: the equalizer's sum in carry-save form
=============================================================

R31 builds the base layers of release 1.2 from an empty ``build/`` at
413f535: the fifteen repairs of R30, the equalizer's products summed in
carry-save form (dc6f05b) and a slew limit of 1.5 ns that applies in the flow
alone (413f535). Global route ended at -0.01 ns on the flow's report, against
-0.67 ns in R30, detailed routing took 32 minutes with no violation, and the
flow's final report read +0.06 ns. Sign-off's extraction of the routed
database read -0.612 ns before the ECO, against -1.126 ns in R30.

The ECO's first round routed clean, but its second and third rounds, which
changed 38 and 8 cells, ended their detailed routes with 1,890 and 997
violations, and the map SRAM's clock pin stayed over its slew limit, which
the ECO cannot mend since it keeps the clock network. The run was stopped
in round 3 and has no sign-off.

Changes
-------

R30's worst routed path ran from the coefficient banks' read registers
through the bank and group selection, across the die, into a 9 x 12
multiplier and its carry-propagate adder. The equalizer now Booth-encodes the
early sample, selects the coefficient's multiples with its digits and adds
the thirteen terms of each output (twelve partial products and one term for
the negative digits and the rounding constant) in five levels of 3:2
compressors. The sum and carry are registered at edge 3, and the carry
propagation joins the scaling and saturation at edge 4, so latency and every
output are unchanged. A synthesis of the module alone at the slow corner
(no wires) reads:

.. list-table::
   :header-rows: 1

   * - Path
     - Before (4f6dd69)
     - After (dc6f05b)
   * - coefficient input to register
     - 4.55 ns
     - 3.31 ns
   * - second stage
     - 6.06 ns
     - 5.29 ns
   * - area
     - 53,878 um2
     - 43,812 um2

``2026-12-25-equalizer-equivalence.sh`` compares the two equalizers on
20,000,003 cycles of random operands, extremes drawn often and resets
between: 0 mismatches, and 23,204 with a planted change of the rounding
constant.

R30 also left weak gates on long nets (an ``a22oi_1`` into 0.15 to 0.22 pF
on the coefficient and host read data), which the library's 2.5 ns slew
limit allows. The flow's constraints now set 1.5 ns, and sign-off keeps the
library's limit. Placement's repair then found 1,077 slew violations and
inserted 9,034 buffers in 1,949 nets.

Run
---

A fresh clone of 413f535 (``/work/r31``) with an empty ``build/`` ran ``make
signoff SIGNOFF_FLAGS=--record`` from 22:01 UTC at 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures
   * - synthesis
     - 22:02
     - 3,255,526 um2 with macros (R30: 3,266,867)
   * - floorplan, global placement
     - 22:04
     - floorplan check 28 of 28 on ``3_3_place_gp.odb``, starting
       utilization 53.4% (0.954 mm2 cells + 2.377 mm2 macros over the
       6.233 mm2 L)
   * - placement repair, legalization
     - 22:10
     - 9,034 buffers for 1,077 slew, 1,235 fanout and 145 capacitance
       violations
   * - clock tree and its repair
     - 22:18
     - setup repair from -9.094 ns to -0.294 ns (R30: -1.032 ns), the
       derotator's ``rotated_i[16]``; 573 hold buffers, hold +0.100 ns; the
       port step moved 7 registers under a new buffer (400 port registers,
       mean 2.990 ns)
   * - global route and its repairs
     - 22:37
     - first setup repair to +0.077 ns against its 0.2 ns margin, 26 buffers
       of rebuffer chains taken out, second repair +0.091 ns; 102 hold
       buffers; the flow's report: WNS -0.01 ns, TNS -0.01 ns; 0 overflow,
       6,265,008 um of wire
   * - detailed route
     - 23:09
     - 0 violations, 0 antenna violations; the route stage took 32 minutes
       (R30: 117)
   * - final report, GDS
     - 23:17
     - worst slack +0.06 ns on the flow's extraction, 3,547,456 um2
   * - post-route ECO, round 1
     - 23:53
     - on sign-off's extraction: setup -0.612 ns, hold +0.030 ns before;
       +0.151 ns and +0.080 ns on the round's own reading after; 443 new or
       resized cells, 733 nets routed again, 0 router violations after 9
       iterations
   * - round 2
     - 00:25
     - before: setup -0.139 ns (-0.055 ns in the functional mode alone, the
       rest on ``scan_en`` at ``symbol_cos_digits``), hold +0.016 ns; after:
       +0.138 ns on its own reading; 38 cells, 74 nets routed again, 1,890
       router violations after 64 iterations
   * - round 3
     - stopped 01:20
     - before: setup -0.104 ns on the equalizer's ``sum_i_save[13]``
       (TNS -0.10 ns, one endpoint), hold +0.073 ns; after: +0.125 ns on its
       own reading; 8 cells, 16 nets routed again, 997 router violations
       after 64 iterations, and 997 again after the first antenna pass's
       route; stopped in the second

The placement-wire probe on ``5_1_grt.odb`` (``constraints/func.sdc``,
propagated clocks, the flow's wire RC) found no failing endpoint.

The router's violations
------------------------

Each ECO round removes the fill, places its new and resized cells with the
rest locked, routes its changed nets again after destroying their wires, and
runs the detailed router over the block. Round 1's route began at 21,842
violations and ended at 0 in 9 iterations. Rounds 2 and 3 began at 23,635
and 22,520 and stopped at the router's 64-iteration limit with 1,890 and
997, mostly metal spacing and shorts on Metal2 and Metal3 (round 3: 490
spacing, 377 shorts, 54 minimum area, 45 off grid). Round 3's violations
gather in two windows: 361 at x 1,200 to 1,400 um and y 1,400 to 1,600 um,
where three buffered nets inside the equalizer carry 334 of them, and 267 at
x 800 to 1,000 um and y 600 to 800 um. So few changed cells cannot explain
that many violations, and why the router no longer converges after round 1
was not found. The base route of the same block converged in 32 minutes.

The map SRAM's clock
--------------------

The clock step joins each SRAM's clock pins to the tree net that gives a
lead of 0.2 to 0.5 ns over its read-data capture flops. The map SRAM's
latest capture flop is clocked at 3.245 ns, and the best candidate on its
branch was the leaf-level net ``clknet_8_223_0_core_clk_regs``, taken
straight for a lead of 0.184 ns. That net's driver stands at (2,699,
760) um, its leaf buffers near (2,060, 1,810) um and the SRAM's pin at
(1,706, 1,864) um. The port step then moved seven ``sc_input`` registers
under two new buffers on the same net. The flow's final report reads the
pin's slew at 0.55 ns against the SRAM's Liberty limit of 0.38 ns (0.66 ns
at global route). The ECO repairs no clock net, so the pin stayed over its
limit in every round.

The join now measures each tried tap's pin slew and ranks a tap over 0.30 ns
behind every tap under it, also tries the tree nets whose drivers lie within
300 um of the SRAM's pin, and predicts each tap's lead with 0.1 ns per mm of
wire from its driver. On R31's tree the SRAMs' leads then grew by up to
0.135 ns between the join and the stage's end, as timing repair and
legalization moved the capture flops' clocks, so the join now comes after
the tree's fanout split, slew feed and port step and aims at 0.28 ns
(within 0.06 ns) instead of 0.35 ns. Each trial ran the tree stage again on
R31's legal placement in a copy of its build folder (clone of 413f535 with
the changed scripts), and a probe on each ``4_cts.odb`` (``constraints/func.sdc``,
the flow's wire RC on the placement) read the SRAM clock pins:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Map SRAM's ``A_CLK``
     - All nine SRAMs
   * - R31 (413f535)
     - lead 0.256 ns, slew 0.590 ns, straight from
       ``clknet_8_223_0_core_clk_regs``
     - leads 0.256 to 0.456 ns, slews up to 0.590 ns
   * - slew check and nearby taps, join first
     - lead 0.580 ns, slew 0.055 ns
     - leads 0.322 to 0.580 ns (three over 0.5), slews up to 0.214 ns
   * - the same, join after the port step
     - lead 0.468 ns, slew 0.055 ns
     - leads 0.322 to 0.538 ns (two over 0.5), slews up to 0.190 ns
   * - the same, aimed at 0.28 ns (committed)
     - lead 0.460 ns, slew 0.055 ns, through its own buffer from
       ``clknet_5_27_0_core_clk_regs``
     - leads 0.281 to 0.460 ns, slews up to 0.096 ns

The last trial's setup repair after the tree ended at -0.372 ns (R31:
-0.294 ns). No trial went on to global route, so the routed leads and slews
of the change are not known.

Picture
-------

``2026-12-25-release-1.2-r31-routed.png`` is R31's routed GDS before the
ECO (``6_final.gds`` of the base variant), drawn by ``scripts/gds_image.py``:
Metal2 red, Metal3 green, Metal4 blue, Metal5 orange, TopMetal1 grey.

Not run
-------

The ECO's fourth round, sign-off, ``--release``, the views and the own checks
on R31's layout.
