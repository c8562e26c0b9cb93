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

![Release 1.1, routed: Metal2 red, Metal3 green, Metal4 blue, Metal5 orange, TopMetal1 grey](runs/layout.png)

## Releases

| Release | Commit | State | Record |
| --- | --- | --- | --- |
| 1.0 | 1b1b93f | signed off; superseded by 1.1 | `runs/2026-12-21-release-1.0.rst` |
| 1.1 | 4805893 | signed off: base layers ready for metal-only changes (spare cells, decap, +0.143 ns setup and +0.080 ns hold) | `runs/2026-12-23-release-1.1.rst`; the runs that led to it: `runs/2026-12-21-release-1.1-trial.rst`, `runs/2026-12-21-release-1.1-run.rst`, `runs/2026-12-22-release-1.1-eco.rst`, `runs/2026-12-22-release-1.1-rounds.rst`, `runs/2026-12-22-release-1.1-r21.rst` |
| 1.2 | not yet | in progress: new base layers with twenty design repairs on the main branch, `DROP_COUNT` cleared at each measurement's start and `ID` 0x4D455202; **not signed off**: R26 failed sign-off (setup -0.243 ns, port skew 0.502 ns), R27 to R31 were stopped before sign-off, and R33 and R34 (eighteen repairs, RTL of 4a66862) had not reached sign-off when these figures were written (see Release 1.2 layout) | `runs/2026-12-24-design-repairs.rst`, `runs/2026-12-24-further-repairs.rst`, `runs/2026-12-25-coefficient-writes.rst`, `runs/2026-12-26-cut-symbol-and-grid-writes.rst`, `runs/2026-12-27-one-lane-phase-reference.rst`, `runs/2026-12-28-one-lane-phase-step.rst`, `runs/2026-12-28-grid-writes.rst`, `runs/2026-12-24-release-1.2-r26.rst`, `runs/2026-12-24-release-1.2-r27.rst`, `runs/2026-12-24-release-1.2-r28.rst`, `runs/2026-12-25-release-1.2-r29.rst`, `runs/2026-12-25-release-1.2-r30.rst`, `runs/2026-12-25-release-1.2-r31.rst`, `runs/2026-12-27-release-1.2-r33.rst`, `runs/2026-12-28-release-1.2-r34.rst`; the metal trial that was not released: `runs/2026-12-23-release-1.2-trial.rst` |

A release is its commit. To rebuild one, clone the repository, check out the
commit, make `build/` an empty folder and run `make signoff`. On 2026-12-21
a fresh clone of 1b1b93f was built with `make final` on a new machine, and
every database up to `5_2_route.odb` hashed the same as in release 1.0's run.

## Release 1.2

Release 1.2 is in progress and **not signed off**. The RTL, model,
testbench and documents on the main branch are release 1.2's, and its layout
is a new build of the base layers. The last signed-off layout is release 1.1
(4805893), which carries none of the repairs below.

The latest layout, run R34 (record `2026-12-28-release-1.2-r34`), was built
from an empty `build/` at 4410cd9, with R33's RTL (4a66862, the first
eighteen repairs) and flow (9da2f35). It repeated R33's figures stage by
stage: no router or antenna violation after detailed routing, -0.07 ns on
the flow's report, and -0.600 ns of setup and -0.024 ns of hold on
sign-off's extraction before the ECO. The ECO's first round repaired to
-0.067 ns on its own reading, by sizing and by buffering weak drivers, and
routed with no router or antenna violation. Sign-off's extraction of that
round's database then read -0.276 ns of setup, +0.046 ns of hold and
-22.77 ns of TNS (-6.38 ns before the ECO): the rounds do not converge
towards the +0.10 ns goal. The second round was routing when these figures
were written (20:50 UTC), so R34 has no sign-off and no hand-off view. On
R34's routed database before the ECO, sign-off's macros (11 of 11 items),
routing (6 of 6), power (4 of 4) and IR (2 of 2) groups pass; R33's run gave
placement, antenna, grid and LVS passes on the same database. The nineteenth and twentieth repairs (e73a8bb and
2be295a) landed after R34 had started, and no layout carries them. The
figures in the targets table are therefore still release 1.1's.

What changes from release 1.1 (each of the twenty repairs has a bench case
or check that fails on the RTL before it, records `2026-12-24-design-repairs`
for the first eight, `2026-12-24-further-repairs` for the next four,
`2026-12-25-coefficient-writes` for the next three,
`2026-12-26-cut-symbol-and-grid-writes` for the next two,
`2026-12-27-one-lane-phase-reference` for the eighteenth and
`2026-12-28-one-lane-phase-step` and `2026-12-28-grid-writes` for the
nineteenth and twentieth, which no layout carries yet):

- A measurement's drop counts start from zero (`DROP_COUNT` is cleared one
  edge after the edge at which `SYMBOL_COUNT` restarts), and `ID` reads
  0x4D455202.
- A measurement whose first symbol is cut short starts every sum entry that
  the cut symbol did not reach from 0 in the next symbol that reaches it.
- A scattered-pilot position in class 3 is no pilot for the estimator. It
  stands as a vacant anchor: the anchor beside it fills the subcarriers up to
  127 on that side, so the data subcarriers beside a class 3 band of 128 or
  more converge like every other (case `guard_bands`, with guard bands of
  148 and an exclusion band of 200 inside the window).
- A symbol whose continuous-pilot sum is 0 measures phase 0 in the upstream
  mode and no phase in the downstream mode, where the phase in force stays.
- A symbol that starts before the PLC lock decision keeps the pilot pattern's
  count `c` with the frame.
- Interpolation writes no continuous pilot in either mode, a continuous pilot
  costs its gap no cycle, and gaps are served in a fair order.
- Every SRAM pin, the write enables included, comes from registers without
  an asynchronous reset and has no path from the reset, so the reset moves
  no pin between clock edges. A write set up before the reset arrives is
  performed whole, and one set up at an edge that the reset meets inside its
  setup or hold time is undefined (`make macro-pins`, and an assertion in
  each SRAM wrapper that fails in simulation on a pin that changes between
  `core_clk` edges).
- A symbol that starts a few beats after a symbol cut short adds its power to
  the earlier symbol's new sums at every distance, and builds its pilot
  updates on the earlier ones. It equalizes with the earlier update where
  that lands in time, at least 10 cycles after the earlier beat (11 on the
  odd subcarriers of two lanes), and with the coefficient before it where
  it does not (case `cut_beats`).
- Interpolation writes on a path of its own beside the pilot updates, taking
  the host's slot of the other bank, and the gaps of an earlier window go
  first. Each gap is written from the bottom up, in the order in which the
  next symbol reads it, and in the upstream mode a gap of one step, and with
  two lanes the lower write of a gap of two steps between anchors 4 apart,
  goes out on the pilot update's path when that path is idle. With two
  lanes each lane also has a second fill path, which writes a waiting gap,
  an earlier window's first, on the pilot update's port when that is idle
  and otherwise to the other bank. The last write of a whole symbol then
  lands at most 401 cycles after its last beat for any map and spacing, so
  the next symbol reads every entry from 800 up as written (cases
  `dense_pilots`, `cut_between`, `starved_gap`, `starved_spacing`,
  `starved_grid`, `starved_grid6` and `starved_grids`, with grids 5, 6, 7,
  8, 12 and 16 apart at 0 idle cycles, record `2026-12-28-grid-writes`).
  The path is built only with two lanes: the one-lane estimator is proven
  equal to that of 6fa92a6 (`runs/2026-12-28-grid-writes-equivalence.sh`),
  and one lane keeps the fill path's order, for which the specification
  gives no bound.
- A symbol cut short interpolates between the anchors it delivered. The next
  symbol steps from that interpolation, and its own update stands, where its
  beat of the gap's `n`-th entry comes at least `14 + n` cycles after the
  closing anchor's beat (case `cut_gap`). Where the beat comes sooner, the
  symbol steps from the coefficient before the interpolation, unless the
  write went out early on the pilot update's path, and its update still
  stands: each lane keeps its latest pilot update and drops the writes
  of older gaps to that entry (case `cut_low`).
- A host write to a coefficient table waits at most 19 `core_clk` cycles,
  plus one for each symbol start and each pipeline read of that entry in that
  time: after 16 cycles a claim holds the interpolation off that bank
  (an assertion in `rtl/table_ports.sv` checks the bound in every RTL run).
- A symbol whose mode (`CONTROL.UPSTREAM`) differs from the symbol before it
  is derotated by phase 0 and marked stale, so a downstream phase never
  turns the first symbol of an OFDMA probe (case `probe_after_downstream`).
- With one lane, each symbol is derotated in the phase reference of its own
  parity's coefficients, and a change of the common phase measured at one
  symbol is in the whole phase applied to the next. The next symbol of the
  other parity takes the measured phase moved by the difference of the two
  parities' references, which follows the parities' last phases with gain
  1/16 on an error clamped to +/-64 (binary angle). A stale symbol takes its
  own parity's phase from the phases in force. Each lane carries the applied
  cosine and sine with the window's first beat, so a symbol cut after one
  beat and followed at once by the other parity keeps its own. On case
  `phase_step` the symbol after a step of 3,663 gets 3,662 with one lane,
  where the rule of a408577 gave 1,824. Under a random walk of the common
  phase one lane reads 0.05 to 0.10 dB below two lanes
  (`model/phase_walk_study.py`), against 0.90 to 1.41 dB with that rule. On
  case `parity_phase` one lane reads 43.63 dB over the eight symbols after
  the first sweep, where two lanes read 43.79 dB (records
  `2026-12-27-one-lane-phase-reference` and `2026-12-28-one-lane-phase-step`).
- The testbench checks at every reset of one domain that no handshake
  register of the other domain moves at any point of its own clock period,
  and sign-off plants a fault that it must catch.
- The interface and specification correct one row and two sentences and
  fill eleven gaps.

The third layout also changes the flow in three places. Synthesis maps
multipliers to Booth form and adder chains to trees (`SYNTH_ARGS` in
`flow/config.mk`), which took the cells at global placement from 1.034 to
0.977 mm2 on the RTL of the twelve repairs and the starting utilization from
54.7%, over the floorplan check's band, to 53.8%. After the clock tree, port
registers that the estimate puts more than 0.30 ns after the mean are moved
under a new buffer on an ancestor net of their leaf (`flow/port_clock.tcl`),
for R26's port skew: on R27's tree it moved 15 `sc_input` registers from
0.443 to 0.231 ns after the mean. The ECO repairs setup by sizing alone.
Three RTL changes for timing follow R28 and R29, each with the same outputs
for every input: the lane compares the pilot update's index a cycle early
and the estimator selects the forwarded coefficient after its stage-7 sum
and difference (242fbd7); the lane holds the symbol's cosine and sine as
radix-4 Booth digits, so the derotator's encoders leave the path (462d926,
16.96 million vectors against the previous RTL); and each equalizer product
takes the coefficient as its first operand, so that Booth encodes the
early sample and not the macros' read data (bdd6d2e).

The metal change that was tried for release 1.2 on release 1.1's database
(trial T, record `2026-12-23-release-1.2-trial`) is not used. Its stage,
patch and sign-off configuration stay in `eco/` and
`signoff/mer_analyzer_1_2.toml`, outside the build and CI, and they run at
commit a0550b3, where the main branch still held release 1.1's RTL.

### Release 1.2 layout

Each layout of release 1.2 was built from an empty `build/`, and none has
passed sign-off. Setup is at the slow corner on sign-off's extraction unless
the row says otherwise.

| Run | Commit | Reached | Result | Record |
| --- | --- | --- | --- | --- |
| R25, R26 | 4b9ed38, 997e2c1 | sign-off | `SIGNOFF FAIL`: setup -0.243 ns on the gap store's search, port skew 0.502 ns, hold +0.044 ns against the +0.05 ns goal | `2026-12-24-release-1.2-r26` |
| R27 | ab75cd6 | ECO round 2 | -0.739 ns routed, about -0.32 ns after round 1 | `2026-12-24-release-1.2-r27` |
| R28 | b0355ea | global route | -2.071 ns on the flow's report, on the cut-symbol forwarding | `2026-12-24-release-1.2-r28` |
| R29 | eb9180e | detailed route | -1.59 ns at global route, on the derotator's Booth encoders | `2026-12-25-release-1.2-r29` |
| R30 | 7aa25ed | ECO round 2 | -1.126 ns routed, -1.067 ns after round 1, on the equalizer's products | `2026-12-25-release-1.2-r30` |
| R31 | 413f535 | ECO round 3 | -0.612 ns routed; rounds 2 and 3 left 1,890 and 997 router violations | `2026-12-25-release-1.2-r31` |
| R33 | 4a66862, flow at 9da2f35 | ECO round 1, antenna pass | -0.600 ns routed, -0.067 ns on round 1's reading after its repair; 0 router and antenna violations before the ECO, 0 router violations after round 1's first route | `2026-12-27-release-1.2-r33` |
| R34 | 4410cd9 (RTL of 4a66862, flow of 9da2f35) | ECO round 2 | every figure as R33's up to the ECO: -0.600 ns routed; -0.067 ns on round 1's own reading, -0.276 ns (TNS -22.77 ns) on sign-off's extraction after round 1 | `2026-12-28-release-1.2-r34` |

R31 carries two changes for R30's worst paths. The equalizer adds its
partial products in carry-save form and registers the sum and carry, so the
coefficient's read data, which crosses the die, meets no carry chain before
its register (dc6f05b, equal outputs on 20 million cycles against the
previous equalizer). The flow sets a slew limit of 1.5 ns in its own
constraints, so that its repairs buffer weak gates on long nets, and
sign-off keeps the library's 2.5 ns (413f535). Global route ended at
-0.01 ns on the flow's report (R30: -0.67 ns), detailed routing took 32
minutes with no violation (R30: 117), and the flow's final report read
+0.06 ns.

R33 builds all eighteen repairs with three flow changes since R31. The SRAM
clock join measures each tap's pin slew, also tries taps beside the SRAM,
comes after the tree's port step and aims at a lead of 0.28 ns (34c37e8):
on R33's tree it put all nine SRAMs at leads of 0.268 to 0.313 ns, against
R31's map SRAM on a leaf net 2.1 mm away (0.55 ns of slew routed, over the
Liberty limit of 0.38 ns). The ECO's detailed route stops at 32 iterations,
and if violations are left the nets that they name get new global routes and
are routed again, up to three times (4a66862), for R31's rounds 2 and 3,
which ended their 64 iterations with 1,890 and 997 violations. The
global-route stage shortens the rebuffer chains on placement parasitics and
then routes globally again (9da2f35): twice R33's stage stopped there with
GRT-0267, a net's global route left in pieces by the removed buffers.

What stands between R34 and sign-off:

- The gap store's service selection (`newton_index` and the slots' ages
  through the candidate comparisons into `active_slot`) is the one path
  class that sizing left negative in the ECO's first round (-0.067 ns on
  its own reading, in R33 and R34 alike). On a synthesized netlist without
  wires, choosing the next gap for both values of `advance` ahead of it
  gained only 0.08 ns for 2,785 um2, so that change was not kept. The path
  is three levels of 11-bit comparisons of the slots' order keys.
- The ECO's rounds do not converge. Round 1 read -0.067 ns on its own
  figures and -0.276 ns on sign-off's extraction of its routed result. Its
  slew and capacitance step puts every load of a weak driver behind one new
  buffer (`buffer_at_driver`), and round 2 found those buffers driving up to
  40 loads against the fanout limit of 8. Their routed wire and fanout are
  the likely cause of the 0.21 ns that the extraction took back, which was
  not shown path by path. Splitting the loads between buffers and reading
  each new net's routed wire before the next repair were not tried.
- The SRAM clock pins' routed slew and lead have not been read on R33 or
  R34 (`make sram-clock-lead` runs with sign-off's own checks).
- A whole rebuild takes longer than the time left after the RTL changes of
  a day: R34 took 3 hours 17 minutes from an empty `build/` to the ECO,
  with other work beside it, and its first ECO round took over 1 hour 50
  minutes with its antenna passes.

## Release 1.1

Release 1.1 is commit 4805893, and the block is **signed off**. Its release run
was made at 5894e26, whose flow inputs equal 4805893's, but 5894e26 still carries
release 1.0's `runs/signoff.csv`: a clean rebuild of 5894e26 on 2026-12-23 hashed
both databases as R22 and matched every figure, and still ended `SIGNOFF FAIL`
on the record check alone. 4805893 is the first commit that carries release
1.1's record. It changes
the base layers once, so that later changes can be made in metal alone. The
function, the ports, the outline, the macro places and every target of
release 1.0 stay. What changed:

- The register read multiplexer is registered, and the answer follows one core
  cycle later (commit f495841). This is the one RTL change after the freeze.
  Its reason is the routed report of release 1.0, whose worst path before the
  post-route ECO (-1.393 ns) was the host register read from
  `address_sampled` through the multiplexer into `read_data_q`, a path of
  exactly one cycle. The longest register transfer of the testbench runs grows
  from 8 to 9 `apb_clk` cycles, within the interface's bound of 12.
- 84 spare groups of 15 cells on a 200 um grid over the L, each with its own
  tie cells, with the spare flops on the ungated `core_clk` tree and in no
  chain (`flow/spares.tcl`), and the spare check `make check-spares`.
- Decap on half of the free sites before detailed routing, locked
  (`flow/decap.tcl`): 86,795 cells, 2.87 nF at the typical corner, the same
  before and after the ECO. The ECO removes and restores only
  `sg13g2_fill_*`.
- The tree stage feeds register clock pins over 0.085 ns on its estimate,
  a bar taken from release 1.0's routed clock nets. The ECO keeps the clock
  network's cells and wires, repairs no clock net and fails if one is over
  its limit.
- The rebuffer chains that the repairs after the tree and at global route
  string are shortened to their first buffer (`flow/rebuffer_chains.tcl`).
- The ECO ends only at a round that reads setup of +0.10 ns and hold of
  +0.05 ns on sign-off's extraction, and the sign-off configuration carries
  both as goals.
- Sign-off judges power and IR drop over the workload's sustained stream
  (`FIGURE stream_start_ns` and `stream_end_ns`), not over the whole run.

The release run R22 (record `2026-12-23-release-1.1`) ran `make signoff
SIGNOFF_FLAGS=--record`, then `signoff run signoff/mer_analyzer.toml
--release` and `make views`, at 5894e26. It ran in the clone of run R21,
a fresh clone of 22333ef brought to 5894e26 by a fast-forward pull, with
`build/` the folder under `/var/cache` in which R21 had built the base
layers from empty (record `2026-12-22-release-1.1-r21`). No flow input
changed between the two commits, so the stamps kept R21's databases up to
the routed GDS, and the ECO and everything after it ran in R22. So release
1.1 was not built in one run from an empty `build/`, as release 1.0 was: on
this machine that takes about 8 hours. R21's base equals R20's bit for bit,
and R20 also began from an empty `build/`.

The ECO ran three rounds, each read on sign-off's extraction: setup
-1.222, -0.023 and +0.143 ns, hold +0.029, +0.075 and +0.080 ns, with 247
and 4 cells changed; the third found nothing to repair. So the ECO changed
251 cells, against 643 in release 1.0. Sign-off then ended

    SIGNOFF PASS mer_analyzer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the goals `setup_slack_ns` 0.143 (at least 0.10) and `hold_slack_ns`
0.080 (at least 0.05), and the `--release` run ended

    SIGNOFF PASS mer_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, faults

`make views` wrote the hand-off views from the same database and read each
one back. The project's own checks, run beside sign-off, passed: scan shift
through all nine chains, the four-state run, the IHP and sky130 netlists
bit-identical on the sustained run, 17 of 17 SRAM clock leads, the
floorplan check (28 of 28) and the spare check (7 of 7). The picture at the
top is release 1.1's GDS; `runs/2026-12-23-release-1.1-spares.png` shows
its placement with the spare groups in green.

Power over the sustained stream is 74.8 mW at the typical corner: clock tree
34.8 mW, registers 26.1, logic 10.0 and the nine SRAMs 3.9. Release 1.0's
54.4 mW was the average over the whole workload run, mostly the register
read-back. The static IR drop at that power is 0.156% on VDD and 0.148% on
VSS.

The runs before R22 that made release 1.1's changes and decided them are
in the records `2026-12-21-release-1.1-trial`, `2026-12-21-release-1.1-run`,
`2026-12-22-release-1.1-eco`, `2026-12-22-release-1.1-rounds` and
`2026-12-22-release-1.1-r21`: the trial in a working tree, the clock
network kept by the ECO after the trial's ECO moved the clock tree, the
ECO's rounds converging at about 0.05 ns a round on run R16, and the
rebuffer chains, whose 22 buffers in series were R16's worst path. The
margins took three attempts: the ECO keeping the clock network (R16,
-0.142 ns after three rounds), whole chains taken out (stopped with
GRT-0703), and the chains shortened (R20, repeated by R22).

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
one back. The layout picture in this file at 1b1b93f is that release's GDS. The record
`2026-12-21-release-1.0` gives the run, which rebuilt run G of
`2026-12-20-third-full-pass` bit for bit, so the analysis in that record holds
for the released database. `signoff/pending` is empty, and what stays open is
listed under Status.

## Targets and results

The table gives release 1.1, since release 1.2 has no layout figure yet.
"R22" is its release run at commit 5894e26, whose
flow inputs equal those of the release commit 4805893
(record `2026-12-23-release-1.1`), whose base databases R21 built from an
empty `build/` at 22333ef, with the same flow inputs. Release 1.0's figures
are in its record and in this file at 1b1b93f. Slacks are at the slow
corner (1.08 V, 125 C) with 5% OCV unless the row says otherwise.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| Core clock | 102.4 MHz, 0.3 ns setup uncertainty | met: +0.143 ns (sign-off, routed and extracted); the routed database read -1.222 ns before the post-route ECO | R22, 4805893 |
| Margin for metal-only changes | setup at least +0.10 ns (slow corner), hold at least +0.05 ns (fast corner), both modes | met: setup +0.143 ns (func) and +2.793 ns (shift), hold +0.080 ns in both; sign-off's goals pass | R22, 4805893 |
| Placed timing | -0.49 ns at worst, placement parasitics | no negative slack (`report_wns` 0.00) on the last placed database, after the tree and repair on global-route wires (`make placed-timing-final`) | R22 on R21's database, 4805893 |
| Setup at global route within 0.2 ns of routed | repair before routing predicts routing | not met: -0.217 ns on the global-route estimate after its repair (R20, the same database as R21's), -1.222 ns routed and extracted | R20 and R22 |
| Hold | met at every corner | met: +0.080 ns (fast corner), +0.148 ns (typical), +0.260 ns (slow) | R22, 4805893 |
| APB clock | 50 MHz, asynchronous | met | R22, 4805893 |
| Lane count | planned 2, accepted 1 to 2, nearest 31,000 cells | LANES = 1 | first synthesis, 98aa73f |
| Cells | planned 31,000; sign-off bound 93,000 | 63,508 logic cells (72,649 with buffers and ties), 6,460 registers; 79,896 placed cells and 1.172 mm2 of cell area after the ECO | R22, 4805893 |
| Input stall on the sustained run | 0 cycles | 0 | bench `test=workload`, R22 |
| Symbol cycles | at most 2,048 | 2,048 | bench `test=workload`, R22 |
| Summary latency | at most 13 cycles | 12 | bench `test=workload`, R22 |
| Register transfer | at most 12 `apb_clk` cycles | 9 at the longest in the bench runs (release 1.0: 8) | bench, f495841 |
| Utilization over the L | 52 +/- 2% at the start | 53.7% at the start without the spares, 54.0% with them; 56.9% on the database that sign-off judges | R22, 4805893 |
| Outline | 1.6:1, notch 40% x 45% at the north-east | die 3,550 x 2,220 um, notch of 1,420 x 999 um from (2,130, 1,221) | first synthesis, 98aa73f; kept at the freeze |
| Die area | at most 7,881,000 um2 | 7,881,000 um2, `signoff` goals pass | R22, 4805893 |
| Electrical | Liberty's slew, capacitance and fanout | met at every corner in both modes | R22, 4805893 |
| Clock slew | 150 ps at register clock pins (typical) | met, 102.7 ps at worst | R22, 4805893 |
| Clock tree finished at the tree | no clock net repaired after routing | met: the ECO repaired no clock net and found none over its limit | R22, 4805893 |
| Spare cells | about 90 groups on a 200 um grid over the L | 84 groups of 15 cells (1,260), one in each tile with half its area free; the spare check passes 7 of 7 | R22, 4805893 |
| Decap | before detailed routing, kept by the ECO | 86,795 cells, 2.87 nF (typical), the same before and after the ECO; rule decks and LVS pass with it | R22, 4805893 |
| Post-route ECO | a small fraction of release 1.0's 643 cells | 251 cells in two repairing rounds, a third clean | R22, 4805893 |
| Routing | Metal1 to Metal5, no violation | 0 router violations; `signoff` routing and antenna pass | R22, 4805893 |
| Power at the operating point | over the sustained stream | 74.8 mW (typical): clock tree 34.8, registers 26.1, logic 10.0, SRAMs 3.9 | R22, 4805893 |
| Static IR drop | 3% per rail, fed where the chip's TopMetal2 straps cross | 0.156% on VDD and 0.148% on VSS at 74.8 mW | R22, 4805893 |
| LVS | clean | passes | R22, 4805893 |
| DRC | clean, no waiver | the kit's main rule decks (590 rules) pass; the extra rules were not run on this layout (see Open) | R22, 4805893 |
| SRAM clock lead | 0.2 to 0.5 ns over the read-data capture flops | 17 of 17 clock pins, 0.403 to 0.463 ns | R22, 4805893 |
| Scan | 9 chains, no clock mixing, shift through every chain | 8 x 794 flops on `core_clk`, 95 on `apb_clk`, the 168 spare flops in none; shift simulation passes | R22, 4805893 |
| Four-state run | no unknown control output after reset | passes, 16 outputs | R22, 4805893 |
| IHP and sky130 bit-identical | identical sums and summaries on the sustained run | the released IHP netlist and the sky130 netlist agree on 48 beats (8 summaries) and 8,197 APB reads | R22, 4805893 |
| sky130 reference | synthesized at ss, 1.60 V, 100 C | 74,466 logic cells, WNS -1.546 ns, TNS -14.6 ns (no wires, SRAM typical view: estimate) | `make reference`, R22 |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.5% of branches | R22, 4805893 |
| Mutants | sign-off's bars | pass: 27 of 30 caught over all modules (2 proved equivalent, 1 set aside), 19 of 20 in control logic | R22, 4805893 |
| Hand-off views | every view read back by its consumer | read back; the handed-off netlist, SPEF and SDC time within 2.7 ps of sign-off in both modes at every corner | R22, 4805893 |
| Sign-off | SIGNOFF PASS in both modes | SIGNOFF PASS, 29 checks (`make signoff`) and 30 with the release bars (`--release`) | R22, 4805893 |

## Status

Closed:

- The specification, interface, design review (R1 to R34), floorplan and
  integration notes are in `doc/`. The integration notes give the pin order
  along each edge (generated by `make pin-table`), the kit map, the port
  budgets, clocks, resets, supply, scan and the outline.
- The bit-accurate model (`model/`) writes the testbench's cases
  (`tests/cases/`). The self-checking testbench passes all twelve runs at
  both lane counts on release 1.2's RTL (CI rehearsal at 10ff532); a run
  names one case or a list of cases, since sign-off allows twelve runs.
- The twenty design repairs of release 1.2 each have a case or check that
  fails on the RTL before the repair and passes after it, on IHP at both
  lane counts (records `2026-12-24-design-repairs`,
  `2026-12-24-further-repairs`, `2026-12-25-coefficient-writes`,
  `2026-12-26-cut-symbol-and-grid-writes`,
  `2026-12-27-one-lane-phase-reference`,
  `2026-12-28-one-lane-phase-step` and `2026-12-28-grid-writes`). The first
  seventeen also passed on sky130. `make bench-sky130` (the sustained
  workload on the sky130 reference RTL) passes at e73a8bb, before the
  twentieth; the other cases were not run on sky130. The macro pin check
  (`make macro-pins`, in CI) covers every enable, address, data and mask
  pin; it fails on the RTL before the last repair (43 pins at `LANES=1`) and
  on three planted faults (`make macro-pins-fault`), and the restored reset-domain check catches sign-off's planted
  fault that the earlier assertion let through.
- The two-lane build runs in CI (`make lanes2`, twelve runs; 12 of 12 pass in
  the CI rehearsal of 10ff532). Sign-off's bench, coverage and mutant draw build the top level at
  its `LANES` default of 1, which switches the two-lane branches off, so no
  sign-off check can show a fault in them. `make lanes2-fault`, also in CI,
  removes the assignment of `group_sum_read_window_index` in the two-lane
  routing from a copy of the top level and needs the two-lane workload run to
  fail: it fails at the sum SRAM model's assertion on a read and a write of
  entry 0 in one cycle, and, run again with every assertion off, on the
  error sums read back over APB (entry 2: expected 0x000001c5, received
  0x0000003c). Each of the sixteen assignments of the two-lane routing,
  removed alone, fails at least one of three two-lane runs
  (`runs/2026-12-27-two-lane-routing-sweep.sh`; record
  `2026-12-27-two-lane-bench-in-ci`).
- The RTL of every unit is in `rtl/`, with IHP and sky130 wrappers. It was
  frozen at commit 846c887; the record `2026-12-20-second-full-pass` gives
  each change after the freeze up to 9223088 with its report lines. Release
  1.1 changes it once more, at f495841: a register stage after the register
  read multiplexer, for the worst path of release 1.0's routed report before
  the ECO (-1.393 ns, record `2026-12-20-third-full-pass`). Release 1.2 changes
  it again for the drop-count clear and the twenty repairs, and for four
  timing changes found on R28 to R30: the pilot update's index compared a
  cycle early, the derotator's phase held as Booth digits, the equalizer's
  coefficient as the Booth-free operand, and the equalizer's sum registered
  in carry-save form (see Release 1.2).
- The flow takes the block from synthesis through the L floorplan, the power
  grid, scan (nine chains), spare groups, placement, the clock tree, repair on
  a first global route, decap, routing and fill to GDS, and then through the
  post-route ECO (`make eco`), whose database is the one that sign-off
  judges. Every estimate from placement on uses wire RC fitted to sign-off's
  extraction. Each stage is redone only when the content of its inputs
  changes.
- The ECO runs in rounds, each on sign-off's extraction of the database it
  starts from, and ends only at a round that reads every figure within its
  limit and setup of +0.10 ns and hold of +0.05 ns. It keeps the clock
  network, the decap and the spare groups, and repairs setup by sizing
  alone, since the pin swaps that it made up to R26 read gains that the next
  extraction took back.
- Release 1.1 is signed off (see Release 1.1), with sign-off's goals on the
  margins, and the project's own checks pass on its database.
- The spare check counts used and free spares and, with a change's list of
  used spares, checks each used one; it fails on a removed group, a floating
  input and three miswired used spares (on a patched database of trial T;
  not yet on a routed one).
- `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF per
  corner, netlist, SDC per mode), and `make views-check` reads them back.
- The kit's extra DRC rules, the latch-up rule LU.c included, pass on release
  1.0's layout. They ran in a separate `signoff run --only drc` on run G's
  GDS, with the tool's time-out raised sevenfold (LU.c took 4.5 hours on one
  core). The release configuration keeps `decks.extra_rules = false`.

Open:

- Release 1.1 was not built in one run from an empty `build/`: R21 built the
  base layers from empty at 22333ef, and R22 continued at 5894e26 with the
  same flow inputs, from the ECO on (see Release 1.1). On this machine the
  whole procedure takes about 8 hours: R21's base took 4 hours 7 minutes to
  the GDS, R22's ECO 1 hour 55 minutes and sign-off 35 minutes.
- The kit's extra DRC rules (latch-up LU.c and the well and active extras)
  were not run on release 1.1's layout, which adds spares, decap and
  diodes; the main decks pass on it.
- The flow is slow since decap went in. On R21 the routing stage took 3
  hours 22 minutes: a first detailed route of 43 minutes, then three
  antenna passes, each a detailed route again, one of which stood 60
  minutes in a guide-tile iteration on one core. An antenna margin on the
  global routes does not spare those passes: `repair_antennas -ratio_margin
  30` on R21's global routes found no violation, where the routed wires left
  32 nets over the ratio (probe P21). Not yet tried: jumpers
  (`repair_antennas -jumper_only`) on the global routes.
- Setup before routing does not predict routed setup within 0.2 ns: on
  R20's database, the same as R21's, the estimate after the repair at global
  route read -0.217 ns and the routed database -1.222 ns (release 1.0:
  -0.686 and -1.393 ns). The worst class before the ECO is the host table
  read, from `address_sampled` through the table groups' read multiplexers
  into `xfer_read_data`, on `nand2_1`, `o21ai_1` and `a21oi_1` gates that
  drive 0.07 to 0.23 pF of routed wire across the block; the ECO buffers
  them. Whether they can be sized at global route for their routed wires was
  not tried.
- The router mends around rerouted signal nets and so moves wires on clock
  nets that the ECO keeps: 483 of 1,666 clock nets changed their wire in
  R22's first round and 84 in its second. The clock checks pass after it.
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
- The size, 63,508 logic cells in release 1.1, is about twice the planned
  31,000, because the plan did not count the multipliers that the arithmetic
  needs.
- The mutant draws of cb7b836 and 10ff532 pass (sign-off's lock, design, bench,
  coverage and mutants groups of `.ci/run` on a clean clone with an empty
  `HOME`): 29 of 30 caught overall (2 proved equivalent, 2 set aside) and
  15 of 20 in control logic. Survivors: the slicer's corner constant; the
  tags `window_first_stage` and `update_stage` never reset; `candidate[1]`
  below; a pipeline read left on the macro when it meets a write of its
  entry on the other port (`coef_read_meets_write` stuck at 0), whose data
  the bypass serves anyway; and `guard_gaps[1]` stuck at 0 in the kept
  update's count of older gaps. That count goes wrong only when it is
  decremented from 2 or more, which the bench reaches only in the upstream
  mode, where no older gap covers a newer pilot, so no stimulus found shows
  it (reasoning and a shadow counter in an instrumented RTL, not a proof).
  The draw of bf8d384 also left bit 5 of a constant in the estimator's
  `closing_marks`. Sign-off set that mutant aside in the draws of cb7b836 and 10ff532, by
  its rule for changes to idle or unused RAM pins and without proof, so it
  stays a survivor with no test.
  Each SRAM wrapper asserts that a read never meets a write of its entry in
  one cycle, and a copy of 7aa25ed with that mutant fails `cut_gap` at one
  lane in `make bench`, but sign-off simulates its mutants without
  assertions. The earlier-window flag's survivor (`window_start` inverted in
  `slot_earlier`) is caught by `held_cut`, where the cut symbol's long gap
  must be written before the next chain of the same parity reads it. Two
  earlier survivors, the `POINT_COUNT` clamp and byte strobe 2 of an even
  map word, got stimulus in `profiles` and `registers` (record
  `2026-12-24-further-repairs`).
- No mutant draw reaches the logic that only the two-lane build has: the
  second lane, the two-lane request routing of the top level, the
  estimator's late branches for lane 1 (`gen_newton_late`,
  `gen_pending_late`), its lower-step path (`pass_lower`) and the input
  stage's two-lane path. Sign-off draws at the `LANES` default of 1, and the
  project has no own mutant run at two lanes. The two-lane bench has been
  seen to fail on the one planted fault of `make lanes2-fault` and on each
  of the sixteen one-line removals of the routing sweep (record
  `2026-12-27-two-lane-bench-in-ci`), and on nothing else planted.
- Release 1.2's mutant draw of 4b9ed38 passed with tests for three survivors in the new
  gap store; `candidate[1]` stuck at 0 in its selection tree still survives,
  since no stimulus found made the changed order visible (record
  `2026-12-24-design-repairs`).
- Mutant survivors of release 1.1: two are equivalent (the slicer's corner constant and the
  derotator's saturation compare change no output for any input, checked over
  all inputs). Two lost resets survive, on the pipeline tags
  `window_first_stage` (also in release 1.0) and `measured_stage` (new in
  release 1.1's draw, since the RTL changed): each tag shifts in lockstep
  with the valid bit, and every read of it is gated by that bit, so no input
  shows it. That is reasoning over the RTL, not a proof, and no test can
  catch them (records `2026-12-20-third-full-pass` and
  `2026-12-23-release-1.1`).
- Release 1.2 is not signed off. No layout of it has passed: R26 failed
  sign-off, R27 to R31 were stopped before it, and R33 and R34 (4a66862's
  RTL, eighteen repairs) stopped in the ECO: R34's first round repaired to
  -0.067 ns on its own reading and -0.276 ns on sign-off's extraction, and
  its second round was routing when these figures were written (see
  "Release 1.2 layout"). No layout carries the nineteenth and twentieth
  repairs. The gap store's selection is still the loop with the least
  margin: R33's and R34's repairs at global route stopped on the
  estimator's `stage9_correction_q` and `active_slot`.
- The starting utilization of the main branch is 54.0% (0.987 mm2 of cells
  and 2.377 mm2 of macros over the 6.233 mm2 L, floorplan check 28 of 28 in
  the CI rehearsal of 10ff532), at the upper bound of the floorplan check's
  band of 52 +/- 2%, and inside it only since synthesis maps multipliers to
  Booth form. R33 and R34, with 4a66862's RTL, start at 53.9%. About
  1,800 um2 of cells are left before the bound. Not yet run on release 1.2: `--release`, the views
  and the extra DRC rules; the pin table was made on R26's database only,
  with the pin order of release 1.1 unchanged.
- Found while repairing and not repaired (records
  `2026-12-24-design-repairs` and `2026-12-24-further-repairs`):
  - A lane keeps only its latest pilot update against the writes of older
    gaps. Where a later symbol updates two entries of one lane before a cut
    symbol's gap writes them, and the second update's beat comes 13 or more
    cycles before the gap's write of the first entry lands (host-loaded
    pilots of an upstream symbol right after a cut downstream one, for
    example), that write still lands over the first update. The model
    refuses such input, and no case on the main branch covers it. A repair
    with a mask of overtaken entries in each waiting gap (ac118c8, on
    36911d1, with case `cut_upstream`, which failed on the RTL before it at
    both lane counts) is not in this repository's history and no layout
    carries it. Its masks added 7,130 cells (32%) and 567 flops to a generic
    synthesis of the one-lane estimator, about 1.7 points of starting
    utilization by scaling (an estimate). The block has no room for it: the
    starting utilization is 54.0% against the band's bound of 54%, and the
    die is at the 7,881,000 um2 of its area goal, so a repair of this size
    needs area recovered elsewhere first.
  - The bound of 401 cycles on a whole symbol's last write at two lanes is
    argued in the specification, not proven. A simulation assertion checks
    it in every two-lane bench run, and it rests on the specification's
    statement that at most 128 steps are left at the last beat. With one
    lane no bound is given: where two symbols of the same parity follow each
    other (possible at a change between the modes), the second may read the
    first one's last gap before it is written. No case covers it (record
    `2026-12-28-grid-writes`).
  - The model times each gap of a cut symbol as if it waited behind no
    other gap. In the upstream mode a short gap that closes while a longer
    one of the same lane is being written goes first and delays the rest of
    the longer one, so a next symbol that reads the longer gap near the
    model's edge gets an expectation that the RTL does not meet (host-loaded
    pilots on 0, 4, 6, 10, 16, 30 and 34, cut after 18 beats, next symbol 5
    idle cycles later, two lanes). No case comes near it.
  - By reasoning only, untested: at 0 idle cycles a downstream window whose
    last anchor lies below about 30 may have its trailing edge read before
    it is written.
  - A beat of the same entry fewer than 10 cycles (11 on the odd
    subcarriers of two lanes) after a pilot of a symbol cut short equalizes
    with the coefficient before that pilot's update, because the stream
    never stalls and the summary latency leaves no stage to wait in. The
    specification gives the outcome, and the model and `cut_beats` follow it.
  - By the design review (R32, reasoning only): symbols cut after one beat
    can hold a host coefficient write for as long as they continue.
  - By the design review (R28, reasoning only): a pilot update dropped by a
    `COEF_INIT` can still be the base of the next beat's forwarded update.
  - No bench run raises the host's claim on a coefficient bank, since no
    case writes coefficients while the estimator is busy, so the claim's
    bound is checked by its assertion but not exercised. Symbols cut after
    one beat, each with a pilot in that bank, can hold a host write for as
    long as they continue.
  - A core reset inside the setup or hold time of a `core_clk` edge leaves
    the write set up at that edge undefined, as the interface states.
  - One-lane maps with host-loaded pilots 24 to 26 apart on each parity at
    0 idle cycles, earlier listed as read stale, did not fail on 15 maps tried
    before the repair of the write paths.
  - The reset-domain check passes a change in the very time step of an own
    clock edge; the testbench's `apb`, `core_reset` and `apb_reset` runs see
    only stale symbols.
  - The bench runs take 242 s together on sign-off's bench check (CI
    rehearsal at 10ff532, beside R34's ECO; 149 s at cb7b836), over the 40 s
    that sign-off advises for its gate and mutant runs. Sign-off notes it
    and passes.
  - At two lanes, the withholding of a host-loaded pilot where lane 0's
    anchor of the same beat is vacant is exercised by no case (reasoning over
    the RTL only).
- Icarus 13 stops on `rtl/cpe_tracker.sv` line 33, so the four-state run
  cannot take the RTL (`scripts/four_state.sh --rtl`); it runs on the flow's
  netlist.
- Release 1.1's ECO has not been run in the folder of R23, which rebuilt the
  base from empty up to the routed GDS (bit for bit R20's) on 2026-12-23.

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the IHP SG13G2 and sky130 PDKs under `$PDK_ROOT`.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | what CI runs (`.ci/run`): `signoff` lock, design, bench, mutants and coverage, the two-lane bench and its planted fault, the flow through global placement, the floorplan check, the macro pin check and `signoff run --early` |
| `make bench` | every bench run on the RTL at the default lane count |
| `make lanes2` | the two-lane build against the model's two-lane results (in CI) |
| `make lanes2-fault` | the two-lane workload run on a copy of the top level without the lanes' sum read addresses, with assertions on and off; it must fail both times, the second on an output (in CI) |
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
| `make signoff` | the whole sign-off of the ECO database, with the project's own checks beside it (log `build/signoff/own-checks.log`); `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make own-checks` | scan shift, four-state run, macro pin check, IHP/sky130 netlist comparison, SRAM clock lead, floorplan check and spare check on the ECO database |
| `make macro-pins` | on the RTL at both lane counts: no macro pin behind a register with an asynchronous reset or a top-level input, and no write enable active after the first edge in reset |
| `make macro-pins-fault` | the macro pin check on copies with a sum address reset asynchronously, a sum write enable gated by the reset and an initialization flag kept through the reset; each must fail |
| `make check-spares` | the spare groups on the ECO database: groups, cells, grid, ties, clock, scan and dont_touch |
| `make spare-fault` | the spare check on a copy with a group removed and on one with a spare input floating; both must fail |
| `make views` | the hand-off views in `build/views` (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode), read back by `make views-check` |
| `make pictures` | the routed GDS's wires and the placement with the spare groups in green, from the ECO database, in `build/pictures` |
| `make pin-table` | the pin-order and clock-cell tables of the integration notes (`doc/pin_order.rst`) from the ECO database |

The documents are in `doc/`: the specification, the interface, the floorplan,
the design review and the integration notes. Run records are in `runs/`.
