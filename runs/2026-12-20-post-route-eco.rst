Post-route ECO
==============

Run D of the second full pass (1d3021a) routed clean but missed setup by
1.332 ns on 79 endpoints, hold by 0.179 ns on scan paths, slew on 56 pins,
capacitance on 14, the fanout of the ``apb_clk`` root and clock slew on 7
register clock pins. Its gates had been sized for global-route wires, and the
routed wires came out longer. This record covers the post-route ECO
(``flow/eco.tcl``, ``make eco``), which repairs the routed database with
sign-off's own extraction of it, and the runs that took it to sign-off. Every
run starts from run D's routed database (``6_final.odb``), which main's RTL and
flow files rebuild unchanged (each stage's content hash matched), with 8
threads.

How the ECO works
-----------------

``make eco`` first runs ``signoff run --only parasitics`` on the routed
database and then ``flow/eco.tcl`` in the flow variant ``eco``, whose
``6_final`` files are what ``make signoff`` judges. The script:

- reads sign-off's SPEF for the slow and fast corners and the constraints as
  the post-tree repair reads them. On run D it reads -1.33 ns of setup and
  -0.18 ns of hold, where sign-off read -1.332 and -0.179 ns;
- buffers the scan ports that meet logic directly (13), splits the
  ``apb_clk`` root's 16 loads between two buffers, and feeds register clock
  pins over the slew limit from a buffer at their centre (SRAM clock pins are
  left alone, since a buffer would take its delay off the SRAM's clock lead);
- holds slew and capacitance to 90% of their limits on data nets, by a
  stronger driver where the library has one and else a buffer beside the
  driver; SRAM outputs keep 10% of their 64 fF;
- buffers every gate with no stronger size whose output edge is slower than
  1 ns on a path within 0.3 ns of failing;
- repairs setup by resizing and pin swaps (0.1 ns margin) and hold by
  buffers (0.05 ns margin);
- places only new and resized cells, with every other cell locked, routes
  their nets again together with the SRAM and port nets, and repairs antennas
  after routing (diodes, then the router again, up to three rounds).

Resizing keeps each net's extracted wire, so the script's figures stay exact
for resized cells. New buffers' nets have no extracted wire until the next
sign-off run, and the script reads them optimistically: it read +0.085 ns of
setup in every run below.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - ``flow/eco.tcl``
     - What changed against the run before
     - ECO time
   * - E
     - working tree before 4e1f387, not committed
     - first version on sign-off's parasitics
     - 26 min (no antenna rounds)
   * - E2
     - 4e1f387
     - antenna rounds after routing; SRAM clock pins left out of the clock
       slew repair; clock-slew nets found from the registers
     - 54 min
   * - F
     - cdf627b
     - 90% slew and capacitance bars, weak gates searched on every output,
       SRAM output capacitance margin, a last resizing round
     - 45 min
   * - F2
     - 2a77d03
     - the slew and capacitance rounds leave the clock network alone
     - 44 min

Sign-off figures of each run (``signoff run``, own extraction, slow corner for
setup, worst corner for hold):

.. list-table::
   :header-rows: 1

   * - Figure
     - D (before)
     - E
     - E2
     - F
     - F2
   * - setup (ns) / endpoints
     - -1.332 / 79
     - -0.264 / 12
     - -0.267 / 9
     - +0.061
     - +0.028
   * - hold (ns) / endpoints
     - -0.179 / 89
     - +0.048
     - +0.049
     - -0.026 / 2 (fast)
     - +0.050
   * - slew / capacitance / fanout, pins over
     - 56 / 14 / 1
     - 0 / 1 / 0
     - 0 / 1 / 0
     - 0 / 0 / 0
     - 0 / 1 / 0
   * - clock slew, register pins over 150 ps (typical)
     - 7
     - 2
     - 0
     - 0
     - 0
   * - antenna nets
     - 0
     - 13
     - 0
     - 0
     - 0
   * - SRAM clock pins with a lead of 0.2 to 0.5 ns
     - 16 of 17
     - 12 of 17
     - 16 of 17
     - 14 of 17
     - 16 of 17
   * - utilization over the L (own check)
     - -
     - -
     - 56.5%
     - 56.6%
     - 56.5%

What each run showed
--------------------

**E.** The worst path left was the coefficient bank select into the
equalizer, through an ``a22oi_1`` (no stronger size in the library) driving
172 fF of routed wire with 2.2 ns of slew. Resizing cannot mend it. The clock
slew step had buffered the clock pins of two SRAMs, which the register clock
slew limit does not cover, and moved their clock 0.36 ns later (lead 0.117
ns). The rerouted SRAM and port nets broke the antenna rule on 13 nets.

**E2.** Antennas clean after three rounds of diodes and routing. The same
``a22oi_1`` stayed: it sat at -0.04 ns behind a worse path to the same
endpoint, so the search of the worst path per endpoint never saw it, and read
-0.267 ns once that path was mended. A flop output read 318 fF, which the
script had seen under 300. ``make signoff`` on E2: every check passes but
setup (9 endpoints) and that capacitance pin; DRC (main rules) passes in
2,151 s, LVS, gatesim 24 of 24, equiv and rtl pass. The scan shift passes
once the flow's chain report goes with the ECO database.

**F.** Setup, slew, capacitance, fanout, clock slew and antennas all pass.
``make signoff SIGNOFF_FLAGS=--record`` in a worktree of cdf627b ended
SIGNOFF OPEN with only slack open (lock not applicable outside the project's
own checkout); that worktree's ``runs/signoff.csv`` was not kept.
Two scan paths miss hold by 0.026 ns at the fast corner, and two SRAM clock
leads moved (map 0.166 ns, ``u_table_group1/u_coef_bank1`` 0.696 ns). The
cause: with the 90% bars the slew and capacitance rounds flagged clock-tree
nets (a ``buf_16`` into 0.28 pF) and, since no stronger clock buffer exists,
put ``buf_8`` cells into them, six in all, among them ahead of
``clkbuf_7_91_0`` and ``clkbuf_leaf_584``. The hold miss's capture clock
passes two of them::

   1.037 ^ eco_drive_buffer_2612693/X (sg13g2_buf_8)
   1.149 ^ clkbuf_7_89_0_core_clk_regs/X
   1.208 ^ eco_drive_buffer_2712694/X (sg13g2_buf_8)
   1.406 ^ clkbuf_leaf_584_core_clk_regs/X
   1.407 ^ gen_lane[0].u_channel_estimator/slot_span[31]/CLK   slack -0.026

**F2.** The slew and capacitance rounds skip the clock network (1,391 nets,
traced from the clock ports through buffers, inverters and clock gates). On
F2's placed database no ECO data buffer drives a clock pin or a clock buffer,
where F had six.

Sign-off of run F2
------------------

``signoff run signoff/mer_analyzer.toml --record`` from a checkout of 2a77d03,
on F2's ``eco`` results, 2,078 s:

.. code-block:: text

   PASS  lock, design, size, bench, structure, coverage, crossings, equiv,
         antenna, placement, parasitics, corners, grid, gatesim (24 of 24),
         clocks, constrained, exceptions, sdc, macros, power, mutants, routing,
         rtl, ir, lvs, drc (2,068 s), goals
   PASS  slack        39 of 39 items: setup +0.027776 ns (slow),
                      gen_lane[0].u_channel_estimator/stage10_valid to
                      step_w_start[29]; hold +0.050207 ns (fast),
                      u_cpe_tracker/total_i[24] to y[24] SCD
   OPEN  electrical   capacitance/func and /shift slow_1p08V_125C: 1 pins over;
                      gen_lane[0].u_lane/sum_read_window_index[8]/Q 308.2 fF
                      (at most 300)
   N/A   frozen, rebuilt, levels, faults; record: 16 figures written
   figures: cell_area_um2=1.1476e+06 wire_length_um=4.6465e+06
            power_mw=53.172 setup_slack_ns=0.027776 hold_slack_ns=0.050207
   SIGNOFF OPEN mer_analyzer (not signed off): 28 passed; open: electrical

   drc note: the kit's extra rules were not run: decks.extra_rules is false in
   a design of over 10,000 cells; density was not checked
   ir: worst drop 1.88 mV (0.16%) on VDD, 1.75 mV (0.15%) on VSS

Own checks on F2's database (make targets with ``FLOW_WORK`` at its build):

.. code-block:: text

   SCAN PASS  9 chains in 103 s (8 x 789 or 790 on core_clk, 95 on apb_clk)
   PASS  four-state run: 16 checks clean, no bench error (53 s)
   48 result beats compared (8 summaries), 0 differ; 8197 APB reads, 0 differ
   16 of 17 SRAM clock pins lead their capture flops by 0.2 to 0.5 ns
     FAIL  u_map_reader.u_map/u_macro/A_CLK  lead 0.166 ns
   check_floorplan: FAIL utilization 56.5% = (1.148 mm2 cells + 2.377 mm2
     macros) / 6.233 mm2 core L, target 52 +/- 2; the other checks pass

DRC of run D with the kit's extra rules
---------------------------------------

To learn what the extra rules say, ``signoff run --only drc`` ran once more on
run D's GDS with ``decks.extra_rules`` at its default, on 3 cores. The main
decks and 5 of the 6 extra partitions ended with 0 markers, among them the
well and active partition (NW, Act) after 2.6 hours. The latch-up partition
(LU.c) stopped at the tool's time-out of 180 minutes, so that check is not
known. With the main decks alone, run D's GDS passed in 1,712 s.

Left open
---------

- One capacitance pin (308.2 fF against 300): the next ECO round would resize
  its flop; it was not run, for time.
- The ECO's setup figure is optimistic for new buffers' nets (+0.085 ns in
  every run); only a sign-off run judges a round.
- ``flow/eco.tcl`` places a buffer beside a driver in three places with the
  same lines (``duplicates`` finds them). They were not folded into one
  procedure after F2, since the file is an input of the database that sign-off judged
  and a change re-runs the ECO.
- The map SRAM's clock lead (0.166 ns) and the utilization over the L (56.5%)
  stay in ``signoff/pending`` as the project's own rows.
