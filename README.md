# MER analyzer

`mer_analyzer` measures the modulation error ratio of a DOCSIS 4.0 OFDM
downstream or OFDMA upstream channel inside a cable field meter's measurement
SoC. It takes the channelizer's FFT output two subcarriers a cycle on a
two-lane AXI4-Stream, equalizes and derotates every subcarrier, slices it
(BPSK to 16384-QAM) and accumulates its error power per subcarrier, and sends
a summary per symbol and selected constellation points on a 64-bit
AXI4-Stream. The host configures it and reads the sums over APB. The block is
placed flat on IHP SG13G2 at 102.4 MHz in an L-shaped outline with nine SRAM
macros. The same RTL, with other SRAM and clock-gate wrappers, is synthesized
for sky130 as a reference that must give bit-identical results.

![Routed block: Metal2 red, Metal3 green, Metal4 blue, Metal5 orange, TopMetal1 grey](runs/layout.png)

The picture is the routed GDS of run F2 of `2026-12-20-post-route-eco`
(commit 2a77d03): run D's routed database after the post-route ECO. The block
is **not signed off**. `signoff` ran on that GDS in both modes with every
group (verdict below), and one flop output's capacitance, 308.2 fF against
300 fF, stands in `signoff/pending`, with two of the project's own targets:
the map SRAM's clock lead and the utilization over the L.

## RTL freeze

The RTL was frozen at commit 846c887. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test. Since then the RTL
changed for the cases of the plan's second review (R12 to R16 in
`doc/design_review.rst`: acquisition rules, measured pilots, the reset
crossing) and for the paths that the sign-off and placement reports named
(the sum update, the equalizer, the slicer, the result stream and the
estimator's gap store). The record `2026-12-20-second-full-pass` gives each
change with its report lines.

The outline stays as fixed at the freeze. On the frozen netlist the standard
cells covered 0.836 mm2 after scan replacement and the SRAMs 2.377 mm2, so the
52% rule asked for a core L of 6.18 mm2, and the outline gives 6.233 mm2. On
commit 9223088 the cells cover 0.965 mm2 at global placement, which is 53.6%
of the same core, inside the 52 +/- 2% that the floorplan check allows.
The RTL has not changed since 9223088; the later commits change the flow and
the post-route ECO only.

| Item | Value |
| --- | --- |
| Die bounding box | 3,550 x 2,220 um (7.881 mm2) |
| Notch, north-east corner | from x = 2,130 um and y = 1,221 um, 1,420 x 999 um |
| Die L | 6.462 mm2 |
| Core L | 20 um inside every die edge, on the site and row grid, 6.233 mm2 |

## Targets and results

Figures come from the runs named, on the commit given. Slacks are at the slow
corner (1.08 V, 125 C) with 5% OCV unless the row says otherwise. "ECO F2" is
run F2 of the record `2026-12-20-post-route-eco`: run D's routed database
(1d3021a, rebuilt unchanged) after `make eco` of commit 2a77d03. "Second pass
C" and "D" are runs of `2026-12-20-second-full-pass`.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Core clock | 102.4 MHz, 0.3 ns setup uncertainty | met: +0.028 ns (sign-off, routed and extracted; worst path in the channel estimator's step window). Before the ECO, run D read -1.332 ns on 79 endpoints | ECO F2, 2a77d03 |
| Placed timing | -0.49 ns at worst, placement parasitics | -0.41 ns, TNS -4.6 ns on the last placed database (after the tree and repair on global-route wires, `make placed-timing-final`) | second pass D, 1d3021a |
| Hold | met at every corner | met: +0.050 ns (fast corner), +0.097 ns (typical), +0.158 ns (slow) | ECO F2, 2a77d03 |
| APB clock | 50 MHz, asynchronous | met | ECO F2, 2a77d03 |
| Lane count | planned 2, accepted 1 to 2, nearest 31,000 cells | LANES = 1 | first synthesis, 98aa73f |
| Cells | planned 31,000; sign-off bound 93,000 | 63,565 logic cells (72,712 with buffers and ties), 6,427 registers | second pass C, 9223088 |
| Input stall on the sustained run | 0 cycles | 0 | bench `test=workload`, 9223088 |
| Symbol cycles | at most 2,048 | 2,048 | bench `test=workload`, 9223088 |
| Summary latency | at most 13 cycles | 12 | bench `test=workload`, 9223088 |
| Utilization over the L | 52% at the floorplan | 53.6% at global placement; 56.5% on the database that sign-off judges (1.148 mm2 of cells after the tree, repairs and ECO) | second pass C, 9223088; ECO F2, 2a77d03 |
| Outline | 1.6:1, notch 40% x 45% at the north-east | die 3,550 x 2,220 um, notch from (2,130, 1,221) | first synthesis, 98aa73f; kept at the freeze |
| Electrical | Liberty's slew, capacitance and fanout | slew and fanout met; capacitance 308.2 fF against 300 on one flop output (`sum_read_window_index[8]`) | ECO F2, 2a77d03 |
| Clock slew | 150 ps at register clock pins (typical) | met | ECO F2, 2a77d03 |
| Routing | Metal1 to Metal5, no violation | 0 router violations, `signoff` routing and antenna pass | ECO F2, 2a77d03 |
| Static IR drop | 3% per rail, fed where the chip's TopMetal2 straps cross | 0.16% on VDD and 0.15% on VSS at 53.2 mW of workload power (typical corner) | ECO F2, 2a77d03 |
| LVS | clean | passes | ECO F2, 2a77d03 |
| DRC | clean, no waiver | passes (2,068 s) with the kit's main rule decks. The extra rules are left out, as `signoff` does at a release of over 10,000 cells: with them, on run D's GDS, 8 of the deck's 9 partitions ended with 0 markers, and the latch-up partition (LU.c) stopped at the tool's 180-minute time-out | ECO F2, 2a77d03; second pass D, 1d3021a |
| SRAM clock lead | 0.2 to 0.5 ns over the read-data capture flops | 16 of 17 clock pins; the map SRAM leads by 0.166 ns | ECO F2, 2a77d03 |
| Scan | 9 chains, no clock mixing, shift through every chain | 8 x 789 or 790 flops on `core_clk`, 95 on `apb_clk`; shift simulation passes | ECO F2, 2a77d03 |
| Four-state run | no unknown control output after reset | passes, 16 outputs | ECO F2, 2a77d03 |
| IHP and sky130 bit-identical | identical sums and summaries on the sustained run | final IHP netlist and sky130 netlist: 48 beats (8 summaries) and 8,197 APB reads identical | ECO F2, 2a77d03 |
| sky130 reference | synthesized at ss, 1.60 V, 100 C | 74,836 logic cells, WNS -1.752 ns, TNS -12.0 ns (no wires, SRAM typical view: estimate) | `make reference`, 9223088 |
| Coverage | 90% of lines and branches | passes (`signoff` coverage) | ECO F2, 2a77d03 |
| Mutants | sign-off's bars | pass; four survivors, listed below | ECO F2, 2a77d03 |
| Sign-off | SIGNOFF PASS in both modes | not signed off: SIGNOFF OPEN, 28 checks pass and electrical is open on the one capacitance pin in `signoff/pending`; lock passes; frozen, rebuilt, levels, faults and record are not applicable (record wrote `runs/signoff.csv`) | ECO F2, 2a77d03 |

## Status

Closed:

- The specification, interface, design review table (R1 to R16), floorplan
  and integration notes are in `doc/`.
- The bit-accurate model (`model/`) writes the bench's cases (`tests/cases/`),
  and its acquisition and echo studies check the first-sweep rules over
  several sweeps.
- The RTL of every unit is in `rtl/`, with IHP and sky130 wrappers.
- The self-checking bench passes all twelve runs at both lane counts.
  Assertions in the two handshake modules check that no reset of one clock
  domain moves the other domain's registers.
- The flow takes the block from synthesis through the L floorplan, the power
  grid, scan (nine chains, tails gated by `scan_en`), placement, the clock
  tree (SRAM clocks joined after it with a lead), repair on a first global
  route, routing and fill to GDS, and then through a post-route ECO on
  sign-off's own extraction (`make eco`, `flow/eco.tcl`), whose database is
  the one that sign-off judges. Each stage is redone only when the content of its
  inputs changes.
- Timing: setup, hold, slew, fanout and clock slew are met after the ECO in
  both modes at every corner (run F2). The ECO took setup from -1.332 to
  +0.028 ns and hold from -0.179 to +0.050 ns on run D's routed database.
- The whole `signoff run` (every group, both modes, `--record`) ran on run
  F2's GDS from a checkout of 2a77d03, and the project's own checks ran by
  their make targets on the same database.
- `make views` writes the hand-off views (GDS, LEF, a timing model per
  corner, netlist, SPEF and the SDC of each mode) from the ECO database.

Open:

- One flop output, `gen_lane[0].u_lane/sum_read_window_index[8]`, drives
  308.2 fF against Liberty's 300 fF at the slow corner (run F2). The ECO holds
  capacitance to 90% of the limit on what it sees, and this net's wire grew
  when the nets around it were routed again. The next ECO round would resize
  it; it was not run, for time.
- The map SRAM's clock leads its capture flops by 0.166 ns, under 0.2 ns
  (16 of 17 clock pins are inside 0.2 to 0.5 ns).
- On the database that sign-off judges the cells cover 56.5% of the core L, after the
  tree, hold and timing repair and the ECO (53.6% at global placement, where
  CI checks it), against 52 +/- 2%.
- DRC runs the kit's main rule decks only (`decks.extra_rules = false`, as
  `signoff` does itself at a release of over 10,000 cells). On run D the
  extra rules' latch-up partition (LU.c) did not finish within the tool's
  180-minute time-out; the deck's other 8 partitions ended with 0 markers.
- The ECO reads new buffers' nets without extracted wires, and so reads
  setup optimistically (+0.085 ns in every run, where sign-off read -0.267
  to +0.061 ns); each round needs a sign-off run to judge it.
- The size, 63,565 logic cells, is about twice the planned 31,000, because
  the plan did not count the multipliers that the arithmetic needs.
- Mutant survivors: two are equivalent (the slicer's corner constant and the
  derotator's saturation compare change no output for any input, checked over
  all inputs); two more are a lost reset on a pipeline tag that the valid bit
  masks and an enable of the held APB data that legal APB stimulus cannot
  show.

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the IHP SG13G2 and sky130 PDKs under `$PDK_ROOT`.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | what CI runs (`.ci/run`): `signoff` lock, design, bench, mutants and coverage, the flow through global placement, the floorplan check and `signoff run --early` |
| `make bench` | every bench run on the RTL at the default lane count |
| `make lanes2` | the two-lane build against the model's two-lane results |
| `make bench-sky130` | the sustained run with the sky130 wrappers |
| `make cases` | regenerate `tests/cases` from the model |
| `make model-check` | the model's self-checks, the echo study and the acquisition study |
| `make synth`, `floorplan`, `place`, `legalize`, `cts`, `route`, `final`, `gds` | IHP flow stages in `build/flow` |
| `make placed-timing` | setup at the slow corner on the legal placement |
| `make placed-timing-final` | the same on the last placed database, after the tree and repair on global-route wires |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make reference` | sky130 reference synthesis and its slow-corner timing |
| `make check-floorplan-fault` | the floorplan check on a copy with one SRAM turned and on a start with 3,000 cells added; both must fail |
| `make eco` | the post-route ECO in rounds in the flow variant `eco`, each on sign-off's extraction of the database it starts from, until one finds nothing to repair; its database is the one that sign-off judges |
| `make signoff` | the whole sign-off on the ECO database, then the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make own-checks` | scan shift, four-state run, IHP/sky130 netlist comparison, SRAM clock lead and floorplan check on the ECO database |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode), read back by `make views-check` |
| `make pin-table` | the pin-order and clock-cell tables of the integration notes (`doc/pin_order.rst`) from the ECO database |

The documents are in `doc/`: the specification, the interface, the floorplan,
the design review and the integration notes. Run records are in `runs/`.
