Release 1.2, run R26: sign-off of the new base layers
=====================================================

R26 is the first sign-off of release 1.2's layout: the new base layers of
run R25 (record ``2026-12-24-design-repairs``) and the post-route ECO on
them. **Sign-off failed**, so release 1.2 is **not signed off**:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 172 s
           fail setup/func/slow_1p08V_125C: -0.24265 ns (at least 0), gen_lane[0].u_channel_estimator/active_slot[0]$_DFFE_PN0P_/Q to gen_lane[0].u_channel_estimator/step_bit[1]$_DFFE_PN0N_/D; 17 of 14025 endpoints miss, by 1.669 ns in all
   FAIL  clocks       15 of 16 items passed, 354 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.50152 ns (at most 0.5), u_sc_input/beat_data[18]$_DFFE_PN0P_/CLK at 3.298, mean 2.796; 2 of 404 port registers over
   FAIL  goals        4 of 6 items passed, 0 s
           fail setup_slack_ns: -0.24265 (at least 0.1)
           fail hold_slack_ns: 0.044443 (at least 0.05)
   SIGNOFF FAIL mer_analyzer (not signed off): 27 passed; failed: slack, clocks, goals; not applicable: frozen, rebuilt, levels, record

The other 27 groups passed, and so did every project check beside it. This
record gives the run, the ECO's rounds, why the ECO did not close, and what
the next layout needs.

Run
---

R26 ran in the clone of R25 (``/work/rel12``, a fresh clone of 4b9ed38
begun with an empty ``build/``), brought to 997e2c1 by a fast-forward pull
with no local change. The commits after 4b9ed38 change tests, documents and
records only, so the stage stamps kept R25's databases from synthesis to the
routed GDS (``synth: inputs unchanged`` ... ``gds: inputs unchanged``). The
ECO stage removes its folder and begins from the routed database, so it ran
again from its first round. ``make signoff SIGNOFF_FLAGS=--record`` started
at 05:45 UTC and ended at 09:00 UTC: ECO 10,100 s at 12 threads (four
rounds, final report and GDS), then sign-off (about 25 minutes) with the
project's own checks beside it. Make exited with an error because sign-off
failed.

The ECO database, ``eco/6_final.odb``, hashes ``ecc9ce3884bac309`` and its
GDS ``402b120bcea00af4`` (first 16 hex digits of the sha256).

The R25 record said that the clock buffer ``clkbuf_5_10_0_core_clk_regs``,
with 6 loads and 11 antenna diodes on its net, would fail sign-off's fanout
item. That was wrong: sign-off leaves antenna diodes aside when it counts
fanout (``signoff help timing``, electrical: "IHP: 8, on clocks too;
antenna diodes aside"), as the ECO's own count does, and R26's electrical
group passed 19 of 19 items with the note "antenna diodes count as
capacitance, and not as fanout". No routing change was made for it.

ECO
---

Each round reads sign-off's extraction of the database it starts from
(functional mode; slow corner for setup, fast for hold). The estimate after
repair is the ECO's own timer on that extraction with the round's changes:

.. list-table::
   :header-rows: 1

   * - Round
     - Read: setup, hold (ns)
     - Estimate after repair: setup, hold (ns)
     - Cells new or resized
     - Nets routed again
     - Clock nets with another wire
   * - 1
     - -1.034, +0.007 (TNS -16.21)
     - -0.141, +0.081
     - 498
     - 1,090
     - 564
   * - 2
     - -0.456, +0.047 (TNS -14.29)
     - +0.151, +0.081
     - 105
     - 304
     - 501
   * - 3
     - -0.145, +0.077 (TNS -1.23)
     - +0.153, +0.081
     - 17
     - 137
     - 492
   * - 4
     - -0.231, +0.079 (TNS -1.65)
     - +0.150, +0.081
     - 11
     - 106
     - 435
   * - sign-off
     - -0.243, +0.044
     - (round 4's changes, not read back by the ECO)
     - -
     - -
     - -

Rounds 1 and 2 repeated R25's rounds exactly. From round 2 on, each round's
estimate was about +0.15 ns and the next reading 0.3 to 0.4 ns worse, so
the ECO did not converge. The ECO stops after four rounds
(``ECO_ROUNDS``), and ``eco: round 4 still repaired; its changes have not
been read back``; sign-off then read round 4's changes at -0.243 ns setup,
and at +0.044 ns hold on ``sum_read_window_index[9]`` to the SRAM address
``u_table_group1/u_sum_bank0`` ``A_ADDR[7]`` (round 4 read +0.079 before
its changes).

Why the ECO did not close
-------------------------

The worst endpoint in rounds 2, 3 and 4 and at sign-off is the same:
``step_bit[1]`` of the channel estimator's gap store (-0.372, -0.145, -0.231
and -0.243 ns), from ``active_slot``. The path is about 50 cells and 9.4 ns
of logic at the slow corner: the 3-bit ``active_slot`` selects one slot's
64-bit mask and 7-bit limit through buffer trees of up to 0.32 pF, and the
search ``highest_open_bit`` (64 compares against the limit and two 8-way
priority encoders) gives the step bit. It is the one-search-a-cycle form of
4b9ed38, which took the per-slot next-step registers out to keep the
starting utilization in its band. Of the 17 failing endpoints (sign-off's
``sta.tsv``), 15 are that search's and selection's registers: ``step_bit[1]``
and ``[2]``, eleven bits of ``slot_limit`` (-0.201 ns at worst) and
``active_slot[0]`` and ``[1]`` (-0.063 and -0.067 ns); the other two are the
equalizer's ``product_ii_high[18]`` and ``[19]`` (-0.060 and -0.025 ns).

The cells on the path are the same in round 3's reading and round 4's
(``timing/func/slow_1p08V_125C/setup.rpt`` of each round's extraction), so
round 3's estimate of +0.153 ns did not come from a changed path. Two
probes on round 4's starting database with round 4's extraction, each the
ECO's first setup repair (``repair_timing -setup -setup_margin 0.15
-skip_gate_cloning -skip_buffering -skip_buffer_removal``) in a scratch
session at 2 threads, show where it came from:

- P2, the ECO's own settings: -0.231 to +0.069 ns with 47 pin swaps and
  3 resized cells, as in round 4. After the swaps several nets on the path
  read less wire capacitance than extracted, some none at all:
  ``_09275_`` 2.9 fF to 0, ``_09503_`` 5.1 fF to 0, ``_11486_`` 0.9 fF to
  0, ``_09117_`` 6.1 to 0.6 fF, ``active_slot[1]`` 13.8 to 8.2 fF. A pin
  swap moves a net's connection to another pin, the extracted network no
  longer fits it, and with no estimator set the net keeps part of its wire
  or none. The ECO's comment knew that a swapped net loses its wire and
  gave 0.05 ns of margin for it; on this path it was worth 0.3 to 0.4 ns.
- P3, the same with ``-skip_pin_swap``: 9 cells resized and the worst
  slack unchanged at -0.231 ns. Sizing alone cannot repair the path.
- A third probe, with buffering allowed and the placement estimate set as
  the source for changed nets, stopped with RSZ-0074 (no tree from the
  global routes for ``active_slot[1]``) and gave no figure.

So the ECO as written cannot close this database: its pin swaps read
gains that routing does not keep, and the moves it trusts do not reach the
path. The path itself is too long for 9.766 ns less the 0.3 ns
uncertainty once routed.

The port skew item fails by 1.5 ps: ``u_sc_input/beat_data[18]`` is
clocked 0.502 ns after the mean of the 404 port registers at the slow
corner (0.373 and 0.290 ns, under 0.5, at the typical and fast corners).

What the next layout needs
--------------------------

Not done in this record; each needs a new run of the base layers or the
ECO:

- The gap store's step search in two cycles or with a registered per-slot
  next bit, so that the path has slack at the clock tree. The starting
  utilization is 54.0%, at the top of the 52 +/- 2% band, so the registers
  it adds must be paid for elsewhere or the band question raised.
- The ECO's setup repair without pin swaps, or with the swapped nets
  estimated, so that its figures track sign-off's; P2 and P3 above are the
  evidence.
- The port register ``u_sc_input/beat_data[18]`` nearer the mean clock
  arrival (its leaf is 0.5 ns late at the slow corner).

Own checks
----------

``build/signoff/own-checks.log`` of the same run (lines from it):

.. code-block:: text

   SCAN PASS  9 chains in 71 s
   PASS  four-state run: 16 checks clean, no bench error (24 s)
   48 result beats compared (8 summaries), 0 differ
   8197 APB reads compared, 0 differ
   NETLISTS PASS  both runs pass and agree, in 165 s
   17 of 17 SRAM clock pins lead their capture flops by 0.2 to 0.5 ns
   7 of 7 spare checks passed
   28 of 28 checks passed

The macro pin check passed on the RTL at both lane counts. The chains are
eight of 810 or 811 flops on ``core_clk`` and 95 on ``apb_clk``; the 168
spare flops are in no chain. The SRAM clock leads run from 0.279 to 0.461
ns. The floorplan check reads 54.0% at the start without the spares, 54.3%
with them and 57.6% on the ECO database (1.212 mm2 of cells and 2.377 mm2 of
macros over the core L of 6.233 mm2).

The sky130 reference synthesis of the same RTL, made by the own checks
(``make reference``): 76,805 cells, 73,715 logic cells, WNS -2.968 ns and
TNS -169.9 ns at ss, 1.60 V, 100 C without wires (release 1.1: -1.546 ns).

Figures
-------

From sign-off's ``report.json`` of R26:

.. list-table::
   :header-rows: 1

   * - Item
     - R26
   * - Cells
     - 73,490 after synthesis, 64,385 logic cells, 6,594 registers; 82,007
       placed cells, 1.212 mm2 of cell area
   * - Wire
     - 4,883,646 um, 535,841 vias; 0 router violations
   * - Slack, functional mode
     - setup -0.243 (slow), +1.936 (typical), +2.919 (fast); hold +0.219,
       +0.143, +0.044 ns
   * - Slack, shift mode
     - setup +2.793 (slow); hold +0.044 ns (fast)
   * - Clock
     - latency 2.796 ns (slow corner), register clock slew 86.8 ps at most
       (limit 150), port skew 0.502 ns (limit 0.5)
   * - Power, IR drop
     - 77.41 mW over the sustained stream (typical): clock tree 36.46,
       registers 26.74, logic 10.29, SRAMs 3.92, leakage 0.09; static drop
       0.141% (1.69 mV)
   * - Coverage, mutants
     - 98.7% of lines, 97.6% of branches; 90% caught over all modules and in
       control logic, survivors as in record ``2026-12-24-design-repairs``
   * - Gate-level simulation, LVS, DRC
     - 24 of 24; LVS 11 of 11; DRC 3 of 3 (main decks, extra rules not run)

``make pin-table`` on the ECO database gave the pin order of release 1.1
unchanged and a clock network of 2,330 cells (release 1.1: 2,213); the
table in ``doc/pin_order.rst`` stays release 1.1's, since this database is
not released. ``make pictures`` drew ``runs/2026-12-24-release-1.2-r26-layout.png``
(``scripts/gds_image.py``: Metal2 red, Metal3 green, Metal4 blue, Metal5
orange, TopMetal1 grey) and ``runs/2026-12-24-release-1.2-r26-spares.png``
from the ECO database.

Not run on R26: ``signoff run --release`` (sign-off failed), ``make
views`` and the views check, and the kit's extra DRC rules.
``runs/signoff.csv`` keeps release 1.1's figures, since R26's run is not a
release.
