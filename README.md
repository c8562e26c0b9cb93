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

The picture is the routed GDS of run `2026-12-20-first-full-pass`. The block
is **not signed off**: `signoff` ran every check on that GDS in both modes,
except that its DRC had not finished when the results were committed. The
misses stand in `signoff/pending`, and the largest of them is setup timing.

## RTL freeze

The RTL is frozen at commit 846c887. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test. On the frozen
netlist the standard cells cover 0.836 mm2 after scan replacement and the
SRAMs 2.377 mm2, so the 52% rule asks for a core L of (0.836 + 2.377) / 0.52 =
6.18 mm2. The outline derived from the first synthesis gives 6.233 mm2, which
is 51.6% at global placement and inside the 52 +/- 2% that the floorplan check
allows, so it stays:

| Item | Value |
| --- | --- |
| Die bounding box | 3,550 x 2,220 um (7.881 mm2) |
| Notch, north-east corner | from x = 2,130 um and y = 1,221 um, 1,420 x 999 um |
| Die L | 6.462 mm2 |
| Core L | 20 um inside every die edge, on the site and row grid, 6.233 mm2 |

## Targets and results

Figures come from the runs named, on the commit given. Slacks are setup at the
slow corner (1.08 V, 125 C) with 5% OCV.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Core clock | 102.4 MHz, 0.3 ns setup uncertainty | -3.780 ns, TNS -679.4 ns, 904 of 11,039 endpoints (sign-off, routed and extracted) | first full pass, 846c887 |
| Hold | met at every corner | -0.046 ns on 8 scan paths at the fast corner; met at the slow and typical corners | first full pass, 846c887 |
| APB clock | 50 MHz, asynchronous | met | first full pass, 846c887 |
| Lane count | planned 2, accepted 1 to 2, nearest 31,000 cells | LANES = 1 | first synthesis, 98aa73f |
| Cells | planned 31,000, ceiling 62,000 | 56,858 logic cells (60,672 with buffers and ties), 5,099 flops | first full pass, 846c887 |
| Input stall on the sustained run | 0 cycles | 0 | bench `test=workload`, 846c887 |
| Symbol cycles | at most 2,048 | 2,048 | bench `test=workload`, 846c887 |
| Summary latency | at most 13 cycles | 12 | bench `test=workload`, 846c887 |
| Utilization over the L | 52% at the floorplan | 51.6% at global placement | first full pass, 846c887 |
| Outline | 1.6:1, notch 40% x 45% at the north-east | die 3,550 x 2,220 um, notch from (2,130, 1,221) | first synthesis, 98aa73f; kept at the freeze |
| Routing | Metal1 to Metal5, no violation | no overflow, 0 router violations | first full pass, 846c887 |
| Static IR drop | 3% per rail, fed where the chip's TopMetal2 straps cross | 0.13% on VDD and 0.11% on VSS at 43.7 mW of workload power (typical corner) | first full pass, 846c887 |
| SRAM clock lead | 0.2 to 0.5 ns over the read-data capture flops | 14 of 17 clock pins; 0.188 ns (map) and 0.514 ns (`u_table_group0.u_coef_bank0`) outside | first full pass, 846c887 |
| Scan | 9 chains, no clock mixing, shift through every chain | 8 x 624 or 625 flops on `core_clk`, 92 on `apb_clk`; shift simulation passes | first full pass, 846c887 |
| Four-state run | no unknown control output after reset | passes, 16 outputs | first full pass, 846c887 |
| IHP and sky130 bit-identical | identical sums and summaries on the sustained run | final IHP netlist and sky130 netlist: 48 beats and 8,197 APB reads identical | first full pass, 846c887 |
| sky130 reference | synthesized at ss, 1.60 V, 100 C | 68,067 logic cells, WNS -0.785 ns (no wires, SRAM typical view: estimate) | first full pass, 846c887 |
| Coverage | 90% of lines and branches | 98.3% of lines, 96.7% of branches | sign-off, dfe8920 |
| Sign-off | SIGNOFF PASS in both modes | every check run on the routed GDS in both modes except DRC, which had not finished when this commit was made; fails: slack, electrical, clocks | first full pass, 846c887 |

## Status

Closed:

- The specification, interface, design review table, floorplan and
  integration notes are in `doc/`.
- The bit-accurate model (`model/`) writes the bench's cases (`tests/cases/`).
- The RTL of every unit is in `rtl/`, with IHP and sky130 wrappers, and is
  frozen at 846c887.
- The self-checking bench passes all twelve runs at both lane counts, and
  coverage is part of CI.
- The flow takes the block from synthesis through the L floorplan, the power
  grid, scan (nine chains, tails gated by `scan_en`), placement, the clock
  tree (SRAM clocks joined after it with a lead), repair on a first global
  route, routing and fill to GDS.
- The project's own checks pass on the final database, except the SRAM clock
  lead (above): scan shift, four-state run, netlist comparison and floorplan.

Open:

- Setup timing. Sign-off reads -3.780 ns on the routed block (904 endpoints,
  TNS -679.4 ns). The worst paths carry the new error sum from the sum bank
  select to the sum SRAMs, which stand up to 3 mm apart, in one cycle that
  the SRAM clock's lead shortens. The equalizer (-2.15 ns), slicer (-2.03 ns),
  channel estimator (-1.74 ns), result stream (-1.46 ns) and error power
  (-1.14 ns) follow. The placed target of -0.49 ns is missed too: -1.96 ns
  after the clock tree with placement parasitics.
- Hold misses by 0.046 ns on 8 scan paths at the fast corner.
- Slew (84 pins), capacitance (24 pins) and fanout (the roots of three gated
  clocks in the PLC detector drive 32 loads) break their limits, and 7 clock
  pins see 209 ps of slew at the typical corner against 150 ps. No repair runs
  after routing yet: the ECO script (`make eco`) is a first try whose detailed
  route did not converge on the trial layout.
- Two of the 17 SRAM clock pins lead their capture flops by 0.188 ns and
  0.514 ns, outside 0.2 to 0.5 ns.
- DRC. The sign-off run's layout rule check had not finished on this GDS when
  the results were committed: three of its partitions ended with 0 errors
  after 35 to 60 minutes, the others were still running, and on the first
  routed trial the longest partition ran for over two hours. The block's DRC
  is not known. LVS passes.
- The size, 56,858 logic cells, is 83% over the planned 31,000, because the
  plan did not count the multipliers that the arithmetic needs.
- `make signoff` has not yet run end to end from a clean checkout: the first
  full pass ran by stage targets in a build of its own, and its own checks by
  hand (run record `2026-12-20-first-full-pass`).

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
| `make model-check` | the model's self-checks and the echo study |
| `make synth`, `floorplan`, `place`, `legalize`, `cts`, `route`, `final`, `gds` | IHP flow stages in `build/flow` |
| `make placed-timing` | setup at the slow corner on the legal placement |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make reference` | sky130 reference synthesis and its slow-corner timing |
| `make signoff` | the whole sign-off on the routed design, then the project's own checks |
| `make own-checks` | scan shift, four-state run, IHP/sky130 netlist comparison, SRAM clock lead and floorplan check on the final database |
| `make eco` | a trial post-route ECO (hold, slew, capacitance) in the flow variant `eco`; not part of `make signoff` yet |

The documents are in `doc/`: the specification, the interface, the floorplan,
the design review and the integration notes. Run records are in `runs/`.
