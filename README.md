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

## Releases

| Release | Commit | State | Record |
| --- | --- | --- | --- |
| 1.0 | 1b1b93f | signed off | `runs/2026-12-21-release-1.0.rst` |
| 1.1 | not yet made | in progress: base layers ready for metal-only changes; the post-route ECO's rounds converge but have not yet read the margins of +0.10 ns setup and +0.05 ns hold | trial `runs/2026-12-21-release-1.1-trial.rst`, first part of the release run `runs/2026-12-21-release-1.1-run.rst`, the ECO's changes and runs `runs/2026-12-22-release-1.1-eco.rst`, the ECO's rounds and the rebuffer chains `runs/2026-12-22-release-1.1-rounds.rst`, run R21 on a new machine `runs/2026-12-22-release-1.1-r21.rst` |

A release is its commit. To rebuild one, clone the repository, check out the
commit, make `build/` an empty folder and run `make signoff`. On 2026-12-21
a fresh clone of 1b1b93f was built with `make final` on a new machine, and
every database up to `5_2_route.odb` hashed the same as in release 1.0's run.

## Release 1.0

Release 1.0 is commit 1b1b93f, and the block is **signed off**. In a fresh
clone of that commit with an empty `build/`, `make signoff
SIGNOFF_FLAGS=--record` rebuilt the block from the RTL through the post-route
ECO at 8 threads, ran the project's own checks after sign-off and exited 0.
Its sign-off run ended

    SIGNOFF PASS mer_analyzer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and `signoff run signoff/mer_analyzer.toml --release` in the same clone then
ended

    SIGNOFF PASS mer_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, faults

`make views` then wrote the hand-off views from that database and read every
one back. The picture above is the released GDS. The record
`2026-12-21-release-1.0` gives the run, which rebuilt run G of
`2026-12-20-third-full-pass` bit for bit, so the analysis in that record holds
for the released database. `signoff/pending` is empty, and what stays open is
listed under Status.

## Release 1.1, in progress

Release 1.1 changes the base layers once, so that later changes can be made in
metal alone. The function, the ports, the outline, the macro places and every
target of release 1.0 stay. What has landed:

- The register read multiplexer is registered, and the answer follows one core
  cycle later (commit f495841). This is the one RTL change after the freeze.
  Its reason is the routed report of release 1.0, whose worst path before the
  post-route ECO (-1.393 ns) was the host register read from
  `address_sampled` through the multiplexer into `read_data_q`, a path of
  exactly one cycle. The longest register transfer of the testbench runs grows
  from 8 to 9 `apb_clk` cycles, within the interface's bound of 12.
- 84 spare groups on a 200 um grid over the L, each with its own tie cells,
  with the spare flops on the ungated `core_clk` tree and in no chain
  (`flow/spares.tcl`), and the spare check `make check-spares`.
- Decap on half of the free sites before detailed routing, locked
  (`flow/decap.tcl`). The ECO removes and restores only `sg13g2_fill_*`.
- The tree stage feeds register clock pins over 0.085 ns on its estimate,
  before and after repair. The bar comes from release 1.0's routed clock
  nets, on which routing added at most 0.079 ns. The ECO repairs no clock net
  and fails if one is over its limit.
- The ECO ends only at a round that reads setup of +0.10 ns and hold of
  +0.05 ns on sign-off's extraction, and the sign-off configuration carries
  both as goals.
- Sign-off judges power and IR drop over the workload's sustained stream
  (`FIGURE stream_start_ns` and `stream_end_ns`).

The trial run of these changes (run T, the flow inputs of 601367e) is given
in the record `2026-12-21-release-1.1-trial`. It was built in a working tree,
not a fresh clone, and its clock tree stage used the earlier bar of 0.11 ns.

The release run of commit 64d1a93 (run R11, record
`2026-12-21-release-1.1-run`) started in a fresh clone with an empty
`build/`. It built the block through routing in 3.5 hours, with no overflow
at global route and no clock net over its limit after routing, and its
routed database read -0.520 ns of setup before the ECO (release 1.0:
-1.393 ns), still on the host table read. Its first ECO round changed 328
cells (release 1.0: 517), and its routing had not ended when R11 was
stopped. Meanwhile trial T's ECO showed that the ECO's own routing moves the
clock tree, so that it cannot reach the margins of +0.10 and +0.05 ns (see
Open). R11's databases up to the routed one serve the runs of the changed
ECO, since the ECO is the only stage that the changes touch.

On 2026-12-22 the ECO was changed four times (record
`2026-12-22-release-1.1-eco`), each from what the run before it showed:

- it keeps the clock network's cells and wires: no flop or clock gate is
  resized, no clock net is routed again, and a round fails if a clock net
  changed its pins or lies on a changed cell (173a9bc; seen to fail on a copy
  that resized a clock buffer);
- it routes again only the nets whose pins changed, 756 instead of 4,066 on
  R11's database; the rule that also routed every SRAM and block-pin net
  again was a workaround for DRT-1010 that the router no longer needs there
  (fd7f9b9);
- it puts antenna diodes on the global routes of those nets before detailed
  routing (16e0089), since the second detailed route, after diodes, stood in
  one router worker for over two hours in R12, as it had in R11 and T;
- it routes again the net of a pin that stops the router with DRT-1231
  (a433754), which the diodes brought on in R14.

Runs R12 to R15 continued R11's build folder in fresh clones of those
commits; the stamps kept R11's databases up to the routed one, whose hashes
they printed and which equal R11's. R15, the last, made the round's repair
(324 cells changed, setup +0.151 ns and hold +0.080 ns on the round's own
estimate) and routed 756 nets again with 72 diodes; its first detailed route
took 47 minutes and ended with no violation but 24 nets over the antenna
ratio. Its second detailed route, after 53 diodes, ended in 24 minutes with
no violation and one net over the ratio; a third (17 minutes) left one net
over the ratio again, and R15 was stopped at 06:04 UTC in the fourth, the
round's last. So no round of the changed ECO has yet been read back on
sign-off's extraction.

Later on 2026-12-22 (record `2026-12-22-release-1.1-rounds`):

- R16 (7f95f0d, on R11's databases) ran three ECO rounds and read each back
  on sign-off's extraction: setup -0.520, -0.234, -0.182 and -0.142 ns,
  hold -0.009, -0.006, +0.072 and +0.081 ns, with 324, 33 and 8 cells
  changed. It was stopped in the fourth round's routing. The rounds converge,
  but at about 0.05 ns and 1 hour 45 minutes a round.
- R16's worst path ran through 22 `sg13g2_buf_1` rebuffer cells in series
  (2.4 ns), one of five such chains (81 buffers) that the repair after the
  tree and the repair at global route string, a trap that the tool notes
  name. Taking the chains out whole (816edfc) put their far loads back on
  their drivers (-1.332 ns against -0.614 ns at global route) and, inside
  the ECO's incremental route, stopped with GRT-0703 (run R18). From
  a5e9c54 each chain is shortened to its first buffer, at global route by
  the resizer and in the ECO by odb edits (`flow/rebuffer_chains.tcl`);
  at global route that read -0.290 ns where the chains read -0.614 ns.
  Both ways are checked, and both checks were seen to fail on a bad input.
- R18 (816edfc) rebuilt the block from an empty `build/` on a new machine in
  77 minutes to the routed GDS, and its databases are R11's bit for bit.
- R20 (7e6e6fe, empty `build/`) is the release procedure with the chains
  shortened. Its routed database read -1.222 ns before the ECO (R11:
  -0.520 ns), on the host table read's weak gates, not on the derotator;
  its first ECO round changed 247 cells (release 1.0: 517) and estimated
  +0.151 ns setup and +0.081 ns hold. Sign-off's extraction of that round
  read setup -0.023 ns and hold +0.075 ns, with no slew, capacitance, fanout
  or antenna violation (R16's first round: -0.234 ns). The second round
  changed 4 cells, and the third read setup +0.143 ns and hold +0.080 ns
  (functional mode) and ended the ECO clean: 251 cells changed in all
  (release 1.0: 643). Sign-off of that database in both modes began after
  it and was not awaited, so release 1.1 is not yet made.

The machine was then replaced, and R20's build folder with it. Run R21
(record `2026-12-22-release-1.1-r21`) is the release procedure again, in a
fresh clone of 22333ef (the same flow inputs as R20's 7e6e6fe) with an
empty `build/`, on a machine about half as fast:

- it rebuilt R20's base bit for bit (`6_final.odb` before the ECO
  `4415ae8710fbf465`), in 4 hours 7 minutes to the GDS; the routing stage
  took 12,118 s, with three antenna passes after the first detailed route
  and one guide-tile iteration that ran 60 minutes on one core;
- the kit's main rule decks and LVS, run by `signoff run --only drc,lvs` on
  that base database with its 86,795 decap cells (2.87 nF at the typical
  corner), pass: no rule is broken by decap. The ECO keeps every decap cell,
  and the decks' result on the ECO database comes with the sign-off run;
- its ECO's first round repeated R20's (247 cells, 537 nets), and R21 was
  stopped in that round's detailed routes so that its record could land.

Since R21, `make signoff` runs the project's own checks beside the sign-off
run and prints their log after it, so that their time no longer follows
sign-off's.

Release 1.1 is made when a release run passes `make signoff
SIGNOFF_FLAGS=--record`, `signoff run signoff/mer_analyzer.toml --release`
and `make views`. Until then release 1.0 is the signed-off release.

## Targets and results

The table gives release 1.0. "R" is the release run above, at commit 1b1b93f. "G" is run G of
`2026-12-20-third-full-pass` at commit b0a2e96, whose databases R rebuilt bit
for bit; two figures were measured on G alone. Slacks are at the slow corner
(1.08 V, 125 C) with 5% OCV unless the row says otherwise.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Core clock | 102.4 MHz, 0.3 ns setup uncertainty | met: +0.029 ns (sign-off, routed and extracted); the routed database read -1.393 ns before the post-route ECO | R, 1b1b93f |
| Placed timing | -0.49 ns at worst, placement parasitics | -0.47 ns, TNS -9.8 ns on the last placed database (after the tree and repair on global-route wires, `make placed-timing-final`) | G, b0a2e96 (the same database as R) |
| Setup at global route within 0.2 ns of routed | repair before routing predicts routing | not met: -0.686 ns on the global-route estimate after its repair (G, the same database as R), -1.393 ns routed and extracted (R) | G and R |
| Hold | met at every corner | met: +0.057 ns (fast corner), +0.140 ns (typical), +0.259 ns (slow) | R, 1b1b93f |
| APB clock | 50 MHz, asynchronous | met | R, 1b1b93f |
| Lane count | planned 2, accepted 1 to 2, nearest 31,000 cells | LANES = 1 | first synthesis, 98aa73f |
| Cells | planned 31,000; sign-off bound 93,000 | 63,565 logic cells (72,712 with buffers and ties), 6,427 registers; 78,419 placed cells and 1.136 mm2 of cell area after the ECO | R, 1b1b93f |
| Input stall on the sustained run | 0 cycles | 0 | bench `test=workload`, R |
| Symbol cycles | at most 2,048 | 2,048 | bench `test=workload`, R |
| Summary latency | at most 13 cycles | 12 | bench `test=workload`, R |
| Utilization over the L | 52 +/- 2% at the start | 53.6% at global placement; 56.4% on the database that sign-off judges, after the tree, repairs and ECO | R, 1b1b93f |
| Outline | 1.6:1, notch 40% x 45% at the north-east | die 3,550 x 2,220 um, notch of 1,420 x 999 um from (2,130, 1,221) | first synthesis, 98aa73f; kept at the freeze |
| Die area | at most 7,881,000 um2 | 7,881,000 um2, `signoff` goals pass | R, 1b1b93f |
| Electrical | Liberty's slew, capacitance and fanout | met at every corner in both modes | R, 1b1b93f |
| Clock slew | 150 ps at register clock pins (typical) | met, 118.5 ps at worst | R, 1b1b93f |
| Clock tree fanout and slew at the tree | no ECO on a clock net | not met: the tree stage split the `apb_clk` root and fed 7 nets, and after routing the ECO fed one more register clock net (0.171 ns against its 0.165 ns bar) | R, 1b1b93f |
| Routing | Metal1 to Metal5, no violation | 0 router violations; `signoff` routing and antenna pass | R, 1b1b93f |
| Static IR drop | 3% per rail, fed where the chip's TopMetal2 straps cross | 0.20% on VDD and 0.14% on VSS at 54.4 mW of workload power (typical corner) | R, 1b1b93f |
| LVS | clean | passes | R, 1b1b93f |
| DRC | clean, no waiver | the kit's main rule decks (590 rules) pass in the release run, which leaves the extra rules out as `signoff` does at a release of over 10,000 cells; a separate `signoff run --only drc` with the extra rules (862 rules, latch-up LU.c included) gives 0 markers on run G's GDS, the same layout | R, 1b1b93f; extra rules on G |
| SRAM clock lead | 0.2 to 0.5 ns over the read-data capture flops | 17 of 17 clock pins, 0.293 to 0.459 ns | R, 1b1b93f |
| Scan | 9 chains, no clock mixing, shift through every chain | 8 x 789 or 790 flops on `core_clk`, 95 on `apb_clk`; shift simulation passes | R, 1b1b93f |
| Four-state run | no unknown control output after reset | passes, 16 outputs | R, 1b1b93f |
| IHP and sky130 bit-identical | identical sums and summaries on the sustained run | the released IHP netlist and the sky130 netlist agree on 48 beats (8 summaries) and 8,197 APB reads | R, 1b1b93f |
| sky130 reference | synthesized at ss, 1.60 V, 100 C | 74,836 logic cells, WNS -1.752 ns, TNS -12.0 ns (no wires, SRAM typical view: estimate) | `make reference`, R |
| Coverage | 90% of lines and branches | 98.8% of lines, 97.6% of branches | R, 1b1b93f |
| Mutants | sign-off's bars | pass: 28 of 30 caught over all modules (2 proved equivalent, 2 set aside), 19 of 20 in control logic | R, 1b1b93f |
| Hand-off views | every view read back by its consumer | read back; the handed-off netlist, SPEF and SDC time within 1.5 ps of sign-off in both modes at every corner | R, 1b1b93f |
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS, 29 checks (`make signoff`) and 30 with the release bars (`--release`) | R, 1b1b93f |

## Status

Closed:

- The specification, interface, design review (R1 to R21), floorplan and
  integration notes are in `doc/`. The integration notes give the pin order
  along each edge (generated by `make pin-table`), the kit map, the port
  budgets, clocks, resets, supply, scan and the outline.
- The bit-accurate model (`model/`) writes the testbench's cases
  (`tests/cases/`). The self-checking testbench passes all twelve runs at
  both lane counts.
- The RTL of every unit is in `rtl/`, with IHP and sky130 wrappers. It was
  frozen at commit 846c887; the record `2026-12-20-second-full-pass` gives
  each change after the freeze up to 9223088 with its report lines. Release
  1.1 changes it once more, at f495841: a register stage after the register
  read multiplexer, for the worst path of release 1.0's routed report before
  the ECO (-1.393 ns, record `2026-12-20-third-full-pass`).
- The flow takes the block from synthesis through the L floorplan, the power
  grid, scan (nine chains), placement, the clock tree, repair on a first
  global route, routing and fill to GDS, and then through the post-route ECO
  (`make eco`), whose database is the one that sign-off judges. Every
  estimate from placement on uses wire RC fitted to sign-off's extraction.
  Each stage is redone only when the content of its inputs changes.
- The ECO runs in rounds, each on sign-off's extraction of the database it
  starts from. In the release 1.0 run it ended at the first round that read
  every figure within its limit, and took setup from -1.393 to +0.029 ns and
  hold from -0.041 to +0.057 ns in three rounds. From release 1.1 on it ends
  only at a round that also reads setup of +0.10 ns and hold of +0.05 ns.
- Sign-off and the project's own checks pass on the released database (see
  Release 1.0): scan shift through all nine chains, the four-state run, the
  IHP and sky130 netlists bit-identical on the sustained run, all 17 SRAM
  clock leads, and the floorplan check (28 of 28).
- `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF per
  corner, netlist, SDC per mode), and `make views-check` reads them back.
- The kit's extra DRC rules, the latch-up rule LU.c included, pass on the
  released layout. They ran in a separate `signoff run --only drc` on run G's
  GDS, which differs from the released one only in its dates, with the tool's
  time-out raised sevenfold (LU.c took 4.5 hours on one core). The release
  configuration keeps `decks.extra_rules = false`.

Open:

- Release 1.1 is not yet made. Its changes have landed, ran once as a trial
  in a working tree (record `2026-12-21-release-1.1-trial`), and the release
  run of 64d1a93 (run R11, record `2026-12-21-release-1.1-run`) reached the
  post-route ECO, where it was stopped. Its continuations with the changed
  ECO (R12 to R16) and the release-procedure runs R18 and R20 (record
  `2026-12-22-release-1.1-rounds`) and R21 (record
  `2026-12-22-release-1.1-r21`) have not reached sign-off. R21's base
  databases, equal to R20's, are in its build folder; a later run of a
  commit with the same flow inputs keeps them by their stamps if that folder
  is still there, and otherwise rebuilds them.
- The flow has become slow since decap went in, though less on the machine
  of 2026-12-22: there R18 took 77 minutes to the routed GDS (detailed route
  46 minutes at 8 threads) and R20 108 minutes (81). On the machine before,
  R11 took 3.5 hours to the routed database, where release 1.0 took 1.6
  hours, because detailed routing with decap took 2.3 hours: its first pass
  took 48 minutes, and each of three antenna passes after it ran the router's
  first two iterations over the whole die again. The ECO repeats that in each
  round. On trial T a first ECO round took 4 hours 22 minutes at 4 threads, one
  router worker alone taking 35 minutes in a guide-tile iteration. On the
  machine that followed (R21) the base took 4 hours 7 minutes to the GDS,
  its routing stage 3 hours 22 minutes with four detailed routes, one of them
  60 minutes in a guide-tile iteration on one core, so the release procedure
  takes about twice as long there. An antenna margin on the global
  routes does not help the base: `repair_antennas -ratio_margin 30` on R21's
  global routes found no violation, where the routed wires left 32 nets over
  the ratio (probe P21).
- Setup before routing does not predict routed setup within 0.2 ns. On R11
  the estimate after the repair at global route read -0.279 ns and the
  routed database -0.520 ns (release 1.0: -0.686 and -1.393 ns); on R20,
  with the rebuffer chains shortened, -0.217 and -1.222 ns. The
  register read no longer binds. The worst class is now the host table read,
  from `address_sampled` through the table groups' read multiplexers into
  `xfer_read_data`, on `nand2_1`, `o21ai_1` and `a21oi_1` gates that drive
  0.07 to 0.23 pF of routed wire across the block. The post-route ECO
  buffers them.
- The post-route ECO has not yet reached the margins of release 1.1 (R21)
  on a release database. The best read-back is R16's -0.142 ns setup and
  +0.081 ns hold after three rounds, on R11's base; the rounds lost 0.385,
  0.318 and 0.225 ns between their own estimate and the read-back. Three
  attempts were made: the ECO keeps the clock network (R16), whole rebuffer
  chains taken out (816edfc, which stopped with GRT-0703 in R18), and the
  chains shortened at global route and in the ECO (R20: the ECO ended clean
  after two repairing rounds with +0.143 ns setup and +0.080 ns hold in the
  functional mode on sign-off's extraction; sign-off's own verdict in both
  modes was not awaited). On trial T its own routing moved the clock tree:
  the first round's estimate read setup +0.112 ns and hold +0.080 ns, and
  sign-off's extraction of its result -0.098 and -0.052 ns, because the
  rerouted `core_clk` wire moved the register tree 0.15 ns against the other
  branch (record `2026-12-21-release-1.1-trial`). Since 173a9bc the ECO keeps
  the clock network's cells and wires, but no round with that change has yet
  been read back on sign-off's extraction (see Release 1.1). The router may
  still move clock wires nearby while it mends violations (65 nets on T);
  each round now lists the clock nets whose wire changed.
- The ECO's detailed routing is slow and has stood still. Each of its
  detailed routes runs the router's first iterations over the whole die
  (about 25 minutes at 8 threads). The second detailed route of a round,
  after antenna diodes, entered a guide-tile iteration in which one thread
  built a worker's rule checker alone for over two hours (R12, stopped), as
  in R11 and for 35 minutes on T. The diodes now come before the first
  detailed route, but on R15 the routed wires still left 24 nets over the
  ratio (30 without them), so the second detailed route is still needed
  (on R15 it passed its guide-tile iteration in 6 minutes and ended in 24),
  and the first took 47 minutes instead of 26. Not yet tried: diodes on the
  global routes with a wider margin, or jumpers (`repair_antennas
  -jumper_only`) there, so that the routed wires need no second route.
- The 13 scan ports get their buffers only in the ECO, since the flow adds
  the scan ports after the other ports got theirs. Their loads lie up to
  2.7 mm from the ports on the west edge, so each round routes those long
  nets again. Buffering them before routing needs a new build of the base
  layers.
- The spare grid gives 84 groups, where the plan expected about 90, because
  only 84 of the 198 tiles have half their area free.
- Each spare group's tie cell drives 28 inputs against Liberty's default
  fanout of 8. The timer does not apply the limit to constant nets, so no
  check reports it.
- The size, 63,565 logic cells in release 1.0, is about twice the planned
  31,000, because the plan did not count the multipliers that the arithmetic
  needs.
- Mutant survivors: two are equivalent (the slicer's corner constant and the
  derotator's saturation compare change no output for any input, checked over
  all inputs), and the lost reset on the pipeline tag `window_first_stage`
  survives because the tag shifts in lockstep with the valid bit and every
  read of it is gated by that bit, so no input shows it (record
  `2026-12-20-third-full-pass`).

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
| `make eco` | the post-route ECO in rounds in the flow variant `eco`, each on sign-off's extraction of the database it starts from, until one finds nothing to repair and reads both margins; its database is the one that sign-off judges |
| `make signoff` | the whole sign-off on the ECO database, with the project's own checks beside it, whose log (`build/signoff/own-checks.log`) is printed after it (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make own-checks` | scan shift, four-state run, IHP/sky130 netlist comparison, SRAM clock lead, floorplan check and spare check on the ECO database |
| `make check-spares` | the spare groups on the ECO database: groups, cells, grid, ties, clock, scan and dont_touch |
| `make spare-fault` | the spare check on a copy with a group removed and on one with a spare input floating; both must fail |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode), read back by `make views-check` |
| `make pictures` | the routed GDS's wires and the placement with the spare groups in green, from the ECO database, in `build/pictures` |
| `make pin-table` | the pin-order and clock-cell tables of the integration notes (`doc/pin_order.rst`) from the ECO database |

The documents are in `doc/`: the specification, the interface, the floorplan,
the design review and the integration notes. Run records are in `runs/`.
