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

The picture is the routed GDS of run C of `2026-12-20-second-full-pass`
(commit 9223088). The block is **not signed off**: `signoff` ran on that GDS
in both modes, and setup, hold, slew, capacitance, one fanout and clock slew
still miss. The misses stand in `signoff/pending`.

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

| Item | Value |
| --- | --- |
| Die bounding box | 3,550 x 2,220 um (7.881 mm2) |
| Notch, north-east corner | from x = 2,130 um and y = 1,221 um, 1,420 x 999 um |
| Die L | 6.462 mm2 |
| Core L | 20 um inside every die edge, on the site and row grid, 6.233 mm2 |

## Targets and results

Figures come from the runs named, on the commit given. Slacks are setup at the
slow corner (1.08 V, 125 C) with 5% OCV. "Second pass C" is run C of the
record `2026-12-20-second-full-pass`.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Core clock | 102.4 MHz, 0.3 ns setup uncertainty | -1.332 ns, TNS -30.8 ns, 79 of 13,694 endpoints (sign-off, routed and extracted); worst path the register file's read data. Run C read -2.107 ns on 120 endpoints | second pass D, 1d3021a; C, 9223088 |
| Placed timing | -0.49 ns at worst, placement parasitics | -0.41 ns, TNS -4.6 ns on the last placed database (after the tree and repair on global-route wires, `make placed-timing-final`); -0.52 ns right after the tree | second pass D, 1d3021a; C, 9223088 |
| Hold | met at every corner | -0.179 ns (slow), -0.100 ns (typical), -0.084 ns (fast) on 57 to 89 scan paths; run C -0.141 ns | second pass D, 1d3021a; C, 9223088 |
| APB clock | 50 MHz, asynchronous | met | second pass C, 9223088 |
| Lane count | planned 2, accepted 1 to 2, nearest 31,000 cells | LANES = 1 | first synthesis, 98aa73f |
| Cells | planned 31,000; sign-off bound 93,000 | 63,565 logic cells (72,712 with buffers and ties), 6,427 registers | second pass C, 9223088 |
| Input stall on the sustained run | 0 cycles | 0 | bench `test=workload`, 9223088 |
| Symbol cycles | at most 2,048 | 2,048 | bench `test=workload`, 9223088 |
| Summary latency | at most 13 cycles | 12 | bench `test=workload`, 9223088 |
| Utilization over the L | 52% at the floorplan | 53.6% at global placement | second pass C, 9223088 |
| Outline | 1.6:1, notch 40% x 45% at the north-east | die 3,550 x 2,220 um, notch from (2,130, 1,221) | first synthesis, 98aa73f; kept at the freeze |
| Routing | Metal1 to Metal5, no violation | 0 router violations, `signoff` routing passes | second pass C, 9223088 |
| Static IR drop | 3% per rail, fed where the chip's TopMetal2 straps cross | 0.16% on VDD and 0.15% on VSS at 53.0 mW of workload power (typical corner) | second pass C, 9223088 |
| LVS | clean | passes | second pass C, 9223088 |
| DRC | clean, no waiver | not known: 7 of the deck's 9 partitions ended with 0 errors on run C's GDS, and the latch-up partition (LU.c) and the well and active partition (NW, Act) were still running when this commit was made | second pass C, 9223088 |
| SRAM clock lead | 0.2 to 0.5 ns over the read-data capture flops | 16 of 17 clock pins; the map SRAM leads by 0.174 ns | second pass C, 9223088 |
| Scan | 9 chains, no clock mixing, shift through every chain | 8 x 789 or 790 flops on `core_clk`, 95 on `apb_clk`; shift simulation passes | second pass C, 9223088 |
| Four-state run | no unknown control output after reset | passes, 16 outputs, after the bench waited for the new APB recovery after a core reset | second pass C, 9223088 (bench of this commit) |
| IHP and sky130 bit-identical | identical sums and summaries on the sustained run | final IHP netlist and sky130 netlist: 48 beats (8 summaries) and 8,197 APB reads identical | second pass C, 9223088 |
| sky130 reference | synthesized at ss, 1.60 V, 100 C | 74,836 logic cells, WNS -1.752 ns, TNS -12.0 ns (no wires, SRAM typical view: estimate) | `make reference`, 9223088 |
| Coverage | 90% of lines and branches | passes (`signoff` coverage) | second pass C, 9223088 |
| Mutants | sign-off's bars | pass; four survivors, listed below | second pass C, 9223088 |
| Sign-off | SIGNOFF PASS in both modes | not signed off: slack fails (hold at the slow and typical corners was not yet in `signoff/pending` on that commit), electrical and clocks open; DRC unfinished | second pass C, 9223088 |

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
  route, routing and fill to GDS. Each stage is redone only when the content
  of its inputs changes.
- `make gds` and then `make signoff` ran in a clean worktree of 9223088.
  Every sign-off check but DRC reported, and the project's own checks ran
  by their make targets on the same database.
- `make views` writes the hand-off views (GDS, LEF, a timing model per
  corner, netlist, SPEF and the SDC of each mode).

Open:

- Setup. Sign-off reads -1.332 ns on 79 endpoints (run D; run C -2.107 ns on
  120). The worst paths are the register file's read data, gathered from the
  tables across the die, and the coefficient bank select into the equalizer.
  On both, gates sized for the global-route estimate drive longer routed
  wires: run C met -0.035 ns at global route and read -1.14 ns after routing.
  Repair with margins at global route (run D) recovered 0.78 ns.
- Hold misses by up to 0.179 ns on scan paths at every corner.
- Slew (56 pins), capacitance (14 pins) and the fanout of the `apb_clk` tree's
  root (16) break their limits, and 7 clock pins see 212 ps of slew at the
  typical corner against 150 ps (run D).
- The map SRAM's clock leads its capture flops by 0.174 ns, under 0.2 ns.
- On the final database the cells cover 56.3% of the core L, after the tree,
  hold and timing repair (53.6% at global placement, where CI checks it).
- No repair runs after routing. `flow/eco.tcl` extracts its own parasitics,
  which read +0.84 ns of setup where sign-off reads -1.409 ns (run B), so it
  is not part of `make signoff`; it must read sign-off's parasitics for each
  corner first.
- The size, 63,565 logic cells, is about twice the planned 31,000, because
  the plan did not count the multipliers that the arithmetic needs.
- DRC of run C had two partitions still running at this commit (see the
  table).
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
| `make signoff` | the whole sign-off on the routed design, then the project's own checks |
| `make own-checks` | scan shift, four-state run, IHP/sky130 netlist comparison, SRAM clock lead and floorplan check on the final database |
| `make eco` | a trial post-route ECO in the flow variant `eco`; not part of `make signoff` (see Open) |
| `make views` | the hand-off views in `build/views` |

The documents are in `doc/`: the specification, the interface, the floorplan,
the design review and the integration notes. Run records are in `runs/`.
