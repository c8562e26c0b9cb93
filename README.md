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

The picture is the routed GDS of run G of `2026-12-20-third-full-pass`: a
fresh clone of the flow at commit b0a2e96 with an empty `build/`, from
synthesis through the post-route ECO. The block is **signed off**: `make signoff` ended
`SIGNOFF PASS mer_analyzer: 28 passed; not applicable: lock, frozen, rebuilt,
levels, faults, record`, in both modes at every corner, and the project's own
checks pass on the same database. Lock is not applicable in a clone outside
the project's own folder; `signoff lock` passes on the committed limits.
`signoff/pending` is empty. Release 1.0 is not declared yet (see Open).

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
The RTL has not changed since 9223088; the later commits change the flow, the
post-route ECO, the checks and the testbench (the write-phase sweep of the
`apb` run, which catches a mutant), and add documents and views.

| Item | Value |
| --- | --- |
| Die bounding box | 3,550 x 2,220 um (7.881 mm2) |
| Notch, north-east corner | from x = 2,130 um and y = 1,221 um, 1,420 x 999 um |
| Die L | 6.462 mm2 |
| Core L | 20 um inside every die edge, on the site and row grid, 6.233 mm2 |

## Targets and results

Figures come from the runs named. "G" is run G of the record
`2026-12-20-third-full-pass`: a fresh clone of commit b0a2e96 (the clone was
made at 334f0f3 and moved forward by commits that no flow stage before the
ECO reads), with an empty `build/`, built by `make signoff
SIGNOFF_FLAGS=--record` at 8 threads. Slacks are at the slow corner (1.08 V,
125 C) with 5% OCV unless the row says otherwise. "Second pass C" and "D" are
runs of `2026-12-20-second-full-pass`.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Core clock | 102.4 MHz, 0.3 ns setup uncertainty | met: +0.029 ns (sign-off, routed and extracted). The routed database read -1.393 ns before the post-route ECO | G, b0a2e96 |
| Placed timing | -0.49 ns at worst, placement parasitics | -0.47 ns, TNS -9.8 ns on the last placed database (after the tree and repair on global-route wires, `make placed-timing-final`, fitted wire RC) | G, b0a2e96 |
| Setup at global route within 0.2 ns of routed | repair before routing predicts routing | not met: -0.686 ns on the global-route estimate after its repair, -1.393 ns routed and extracted; one register read path +0.008 against -1.393 ns | G, b0a2e96 |
| Hold | met at every corner | met: +0.057 ns (fast corner), +0.140 ns (typical), +0.259 ns (slow) | G, b0a2e96 |
| APB clock | 50 MHz, asynchronous | met | G, b0a2e96 |
| Lane count | planned 2, accepted 1 to 2, nearest 31,000 cells | LANES = 1 | first synthesis, 98aa73f |
| Cells | planned 31,000; sign-off bound 93,000 | 63,565 logic cells (72,712 with buffers and ties), 6,427 registers; 78,419 placed cells and 1.136 mm2 of cell area after the ECO | G, b0a2e96 |
| Input stall on the sustained run | 0 cycles | 0 | bench `test=workload`, G |
| Symbol cycles | at most 2,048 | 2,048 | bench `test=workload`, G |
| Summary latency | at most 13 cycles | 12 | bench `test=workload`, G |
| Utilization over the L | 52 +/- 2% at the start | 53.6% at global placement (0.965 mm2 of cells after scan replacement and 2.377 mm2 of SRAMs over the 6.233 mm2 core L); 56.4% on the database that sign-off judges (1.136 mm2 of cells after the tree, repairs and ECO) | G, b0a2e96 |
| Outline | 1.6:1, notch 40% x 45% at the north-east | die 3,550 x 2,220 um, notch from (2,130, 1,221) | first synthesis, 98aa73f; kept at the freeze |
| Die area | at most 7,881,000 um2 | 7,881,000 um2 (3,550 x 2,220 um bounding box), `signoff` goals pass | G, b0a2e96 |
| Electrical | Liberty's slew, capacitance and fanout | met at every corner in both modes | G, b0a2e96 |
| Clock slew | 150 ps at register clock pins (typical) | met | G, b0a2e96 |
| Clock tree fanout and slew at the tree | no ECO on a clock net | the tree stage split the `apb_clk` root and fed 7 nets; after routing the ECO fed one more register clock net (0.171 ns against its 0.165 ns bar at the slow corner) | G, b0a2e96 |
| Routing | Metal1 to Metal5, no violation | 0 router violations, `signoff` routing and antenna pass | G, b0a2e96 |
| Static IR drop | 3% per rail, fed where the chip's TopMetal2 straps cross | 0.20% on VDD and 0.14% on VSS at 54.4 mW of workload power (typical corner) | G, b0a2e96 |
| LVS | clean | passes | G, b0a2e96 |
| DRC | clean, no waiver | passes (2,090 s) with the kit's main rule decks; the extra rules are left out, as `signoff` does at a release of over 10,000 cells (see Open) | G, b0a2e96 |
| SRAM clock lead | 0.2 to 0.5 ns over the read-data capture flops | 17 of 17 clock pins, 0.293 to 0.459 ns; the map SRAM leads by 0.306 ns | G, b0a2e96 |
| Scan | 9 chains, no clock mixing, shift through every chain | 8 x 789 or 790 flops on `core_clk`, 95 on `apb_clk`; shift simulation passes | G, b0a2e96 |
| Four-state run | no unknown control output after reset | passes, 16 outputs | G, b0a2e96 |
| IHP and sky130 bit-identical | identical sums and summaries on the sustained run | final IHP netlist and sky130 netlist: 48 beats (8 summaries) and 8,197 APB reads identical | G, b0a2e96 |
| sky130 reference | synthesized at ss, 1.60 V, 100 C | 74,836 logic cells, WNS -1.752 ns, TNS -12.0 ns (no wires, SRAM typical view: estimate) | `make reference`, G |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.6% of branches | G, b0a2e96 |
| Mutants | sign-off's bars | pass: 28 of 30 caught over all modules (2 proved equivalent, 2 set aside), 19 of 20 in control logic | G, b0a2e96 |
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS: 28 checks pass; lock, frozen, rebuilt, levels, faults and record are not applicable (lock outside the project's folder, where `signoff lock` passes; record wrote `runs/signoff.csv`) | G, b0a2e96 |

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
  tree (fanout split and slow leaf pins fed at the tree, SRAM clocks joined
  after it with a lead aimed at 0.35 ns), repair on a first global route,
  routing and fill to GDS, and then through the post-route ECO (`make eco`),
  whose database is the one that sign-off judges. Every estimate from
  placement on uses wire RC fitted to sign-off's extraction
  (`flow/set_rc.tcl`). Each stage is redone only when the content of its
  inputs changes.
- The ECO runs in rounds, each on sign-off's extraction of the database it
  starts from, and ends at the first round that reads every figure within its
  limit, so the database that sign-off judges has been read back in full. On
  run G it took setup from -1.393 to +0.029 ns and hold from -0.041 to
  +0.057 ns in three rounds, the third of which read the database clean.
- Sign-off: `make signoff SIGNOFF_FLAGS=--record` in a fresh clone with an
  empty `build/` ended `SIGNOFF PASS` (run G): setup +0.029 ns and hold
  +0.057 ns at worst, electrical, clocks, routing, antenna, DRC (main decks),
  LVS, IR drop, power, gate-level simulation (24 of 24), equivalence, RTL,
  mutants and coverage. The record `2026-12-20-third-full-pass` gives the
  worst path in each mode and corner.
- The project's own checks pass on run G: scan shift through all nine
  chains, the four-state run, the IHP and sky130 netlists bit-identical on the
  sustained run (exit criterion 2), all 17 SRAM clock leads, and the
  floorplan check (28 of 28, utilization 53.6% at the start).
- `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF per
  corner, netlist, SDC per mode) from the ECO database, and `make
  views-check` reads them back. On run G every view read back, and the
  handed-off netlist, SPEF and SDC time within 1.5 ps of sign-off in both
  modes at every corner (record `2026-12-20-views`).
- `doc/integration.rst` gives the pin order along each edge (generated by
  `make pin-table` from run G), the kit map, the port budgets, clocks, resets,
  supply, scan and the outline for chip integration.

Open:

- Setup before routing does not predict routed setup within 0.2 ns: after the
  repair at global route the estimate reads -0.686 ns, and the routed database
  -1.393 ns. The fitted wire RC corrected the capacitance of long nets (median
  0.96 of extracted, from 0.78), but the register read paths run through
  `a221oi_1` gates, which have no stronger size, on nets beside the table read
  buses, whose coupling gives up to 53% more load than any per-layer value.
  The post-route ECO mends them.
- The ECO still feeds one register clock net after routing (0.171 ns against
  its 0.165 ns bar at the slow corner); the tree stage's 0.13 ns bar on the
  estimate did not cover its routed wire.
- DRC runs the kit's main rule decks only (`decks.extra_rules = false`, as
  `signoff` does itself at a release of over 10,000 cells). With the extra rules and the tool's time-out raised sevenfold,
  run F2's GDS (an earlier database; the run was started before run G
  existed) gave 0 markers in 8 of the deck's 9 partitions, the well and
  active partition included, and the latch-up partition (LU.c) was still
  running after 4.5 hours when this was written. LU.c is not known for run G.
- Release 1.0 is not declared. `signoff run signoff/mer_analyzer.toml
  --release` in run G's clone (b0a2e96) ended `SIGNOFF PASS mer_analyzer: 29
  passed; not applicable: lock, frozen, rebuilt, levels, faults` (record
  compared 18 of 18 figures with `runs/signoff.csv`), but the release run
  proper (a fresh clone at the release commit with `make signoff`, `signoff
  run --release` and `make views`) has not been made.
- The size, 63,565 logic cells, is about twice the planned 31,000, because
  the plan did not count the multipliers that the arithmetic needs.
- Mutant survivors: two are equivalent (the slicer's corner constant and the
  derotator's saturation compare change no output for any input, checked over
  all inputs), and the lost reset on the pipeline tag `window_first_stage`
  survives because the tag shifts in lockstep with the valid bit and every
  read of it is gated by that bit, so no input shows it (record
  `2026-12-20-third-full-pass`). The enable of the held APB write data is now
  caught by the `apb` run's write-phase sweep.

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
