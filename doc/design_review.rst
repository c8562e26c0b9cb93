Design review
=============

The plan was reviewed against the requirements before design work began, in
three passes: ordinary operation, limits and errors and mode changes, and
budgets. A second review of the plan, after the RTL freeze, gave
R12 to R16, and the review of the plan for release 1.1 (spare cells, decap
and timing margin on the base layers) gave R17 to R21. The review of the first plan
for release 1.2, a change of the register interface made in metal on release
1.1's database, gave R22 to R24. Release 1.2 was then built as new base layers
instead, with that change in the RTL. The review of the plan changes for the
last four repairs of release 1.2 (forwarding after a cut symbol, the second
coefficient write path, the phase at a mode change) gave R25 to R31, and the
review of the plan changes for the three repairs of the coefficient writes
that followed (gaps written from the bottom up, one-step gaps on the pilot
update's path, vacant anchors beside class 3, the host's claim) gave R32 to
R34. Each row gives the failing case that was shown, its severity, the fix
that the specification now carries, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A host read of subcarrier 200 granted on port A at the edge where the
       pipeline writes the same entry on port B. The datasheet gives no
       outcome, and the IHP and sky130 models disagree.
     - serious
     - The table port compares the addresses and delays a host access that
       would meet the pipeline's access by one slot. The wrapper's read
       register holds between reads.
     - bench run ``apb`` (host accesses aimed at entries in use during a
       stream), repeated on both netlists
   * - R2
     - With one lane and the bank chosen by the lane number, subcarriers
       1,000 and 1,001 share one entry, and four macros are never used.
     - serious
     - Bank ``{r[0], r[1]}`` for both lane counts. One lane switches table
       groups every symbol.
     - every bench run at the block's ``LANES=1`` against the model's
       one-lane results, and ``make lanes2`` at ``LANES=2``
   * - R3
     - Summary beat 0 entered the output register at edge 11, so beat 1 left
       at edge 13 with no reserve.
     - serious
     - Both lane totals are added straight into the output register at edge
       10. No register may stand between the error power and the output
       register.
     - ``FIGURE summary_latency_cycles`` of run ``workload`` (limit 13) and
       the bench's latency assertion on every summary
   * - R4
     - Sums written only where the first symbol accumulates keep stale values
       (pilots of symbol 0, excluded entries, a narrowed band, the other
       parity of one lane).
     - serious
     - Every in-window entry is written in every measured symbol, starting
       from 0 at the first visit.
     - run ``workload`` reads back all 4,096 sums, the excluded band
       included, and run ``band`` narrows the band in mid-measurement
   * - R5
     - Interpolating every symbol overwrote the smoothed coefficients. A
       0.5 us echo at -25 dBc then capped the reading near 25 dB.
     - serious
     - Interpolation fills only subcarriers without a pilot of their own
       during the first sweep, and always in the upstream mode.
     - ``model/echo_study.py`` (reading after the first sweep, fixed and
       rejected rule) and run ``plc`` (coefficients after the first
       sweep symbols)
   * - R6
     - A core reset during an APB write left the core's synchronizer holding
       the request, and its late acknowledge completed the next access.
     - serious
     - Each side takes part in a transfer only while it sees the other side's
       ready flag, and serves no request that it has not seen low since its
       own reset (see R14, which replaced the first fix).
     - runs ``core_reset`` and ``apb_reset``, with short reset pulses at six
       phases
   * - R7
     - Pin edges of W2, S1 and S4 faced a neighbouring macro 20.6 um away.
       The farthest read-data wire exceeded the pin's 64 fF limit.
     - serious
     - New macro places with at least 100 um free in front of every pin edge.
     - ``scripts/check_floorplan.py`` in CI, placed timing of the read paths
   * - R8
     - The Metal4 supply straps of the upright macros run parallel to the
       Metal5 stripes, so no via joins them.
     - serious
     - TopMetal1 connects straight down to the straps of W1, W2 and E1.
     - ``check_power_grid`` in the flow, and the sign-off checks grid and
       macros
   * - R9
     - The cell ceiling of 62,000 lets a netlist of three times the planned
       size pass.
     - serious
     - None. The ceiling stays, because synthesis settings alone move the count by
       about half. ``LANES`` is set against the planned 31,000 from the first
       synthesis.
     - the first synthesis record in runs/
   * - R10
     - The equalizer and derotator estimates ignored that sg13g2 has no adder
       cells.
     - minor
     - Estimates raised. ``LANES`` and the outline come from the first
       synthesis.
     - the first synthesis record in runs/
   * - R11
     - The read-path budget used the plain flop's setup time. Full scan makes
       the capture flop sg13g2_sdfrbpq_1 with 0.30 ns.
     - minor
     - The budget uses 0.30 ns, which leaves about 1.2 ns for wire and skew.
     - placed timing report of every macro read path
   * - R12
     - A constant carrier offset of 0.002 rad a symbol with step 1/8. If the
       continuous pilots' coefficients take each symbol's phase, the CPE
       tracker measures only the remainder, and data coefficients set once a
       sweep end up near 0.028 rad off, where outer 4096-QAM points are
       sliced wrongly.
     - serious
     - Continuous pilots update only their gain, and in the downstream sweep
       interpolation leaves their coefficients alone, so the tracker keeps
       the whole phase and the error stays near one symbol's drift.
     - ``model/acquisition_study.py`` (offset part, four sweeps), run ``plc``
       (carrier offset, coefficients compared)
   * - R13
     - Initial coefficient 1 for a channel that needs 2, step 1/8. An entry
       whose pilot comes early in the first sweep moves to 1.125 and then
       once a sweep, and is still at 1.77 ten sweeps later. Entries above
       the last anchor of a symbol are never interpolated.
     - serious
     - A scattered pilot takes the whole Newton step during the first sweep,
       which starts with a 16-symbol lead-in, and the entries outside the
       outer anchors take those anchors' values.
     - ``model/acquisition_study.py`` (first-pilot part, rejected rules
       fail), run ``plc`` (initial value far from ``1/H``)
   * - R14
     - The host writes a table entry while the stream runs and ``apb_rst_n``
       falls just before a ``core_clk`` edge. The core's handshake flops
       clear asynchronously while they steer a macro's address and write
       enable.
     - serious
     - No flop is reset by the other domain's reset. A ready flag of each
       side crosses through a synchronizer and cancels at a clock edge, and
       the core works from its own copy of the transfer.
     - the bench's reset-domain assertion in runs ``core_reset`` and
       ``apb_reset``, which fails on the previous RTL
   * - R15
     - An 8K channel measured in window 0, then in window 1 without
       ``COEF_INIT``. The table still holds window 0's coefficients and the
       first sweep does not run again.
     - serious
     - A change of window starts the first sweep again.
     - ``model/acquisition_study.py`` (window part), run ``window8k`` (a
       different echo in each window)
   * - R16
     - An eight-symbol measurement in which a continuous pilot's sum reads 0
       and a data subcarrier crossed by a scattered pilot holds seven powers.
       The requirement asks for the error power of every subcarrier outside
       the exclusion bands.
     - serious
     - Pilots are measured against their reference, with the error scaled
       back by the boost. Only class 3 is left out.
     - ``model/test_model.py`` (pilot power, class 3), the sums of every
       bench case
   * - R17
     - About 90 spare groups bring about 180 ``sg13g2_sdfrbpq_1`` flops in no
       chain. The floorplan check would report scan flops outside a chain,
       the chain tracer would end scan shift in a failure, spares inserted
       before stitching would stop the stitcher at the tie on their clock,
       and in the starting database they would take utilization from 53.6%
       to about 54.0% against a bound of 54%.
     - serious
     - Spares are inserted after stitching and after the starting database,
       before the tree. The scan checks and the floorplan check set
       ``spare_*`` apart and count the spare flops against the spare count,
       and the floorplan check reports the start with and without spares.
     - scan shift, ``scripts/check_floorplan.py`` and the spare check
       ``scripts/check_spares.py`` on the release 1.1 database
   * - R18
     - ``sg13g2_decap_4`` and ``_8`` are spacer cells like fill. Each
       repairing round of the post-route ECO removed every spacer and put
       back only ``sg13g2_fill_1`` and ``_2``, so the signed database would
       end with no decap.
     - serious
     - Decap on half of each gap in the rows before detailed routing,
       locked. The ECO removes and restores only ``sg13g2_fill_*`` and fails
       if the decap count changes.
     - decap count and capacitance before and after the ECO, and the rule
       decks on the ECO database, in the record ``2026-12-23-release-1.1``
   * - R19
     - A spare flop with its clock tied needs a clock leaf in a metal-only
       change, but the leaves are built to the fanout limit of 8. A ninth
       load fails the electrical check and adds an unbalanced sink.
     - serious
     - The spare flops are sinks of the ungated ``core_clk`` tree from the
       start, with inputs tied low, reset inactive and no chain.
     - the spare check (clock connection) and sign-off's clock checks on the
       release 1.1 database
   * - R20
     - The register read from ``address_sampled`` through the read
       multiplexer into ``read_data_q`` is exactly one cycle, so a two-cycle
       multicycle path would be false and the host would read wrong values
       at the slow corner while timing passed.
     - serious
     - No multicycle path. The multiplexer's result is registered, and the
       answer and its acknowledge follow one core cycle later, inside the
       bound of 12 ``apb_clk`` cycles for a register transfer.
     - bench runs ``registers`` and ``apb`` on the RTL and, in sign-off's
       gate-level simulation, on the final netlist
   * - R21
     - The ECO ended at the first round with setup and hold at 0 or more,
       and the record check allows 2% of the period, so a base at +0.03 ns
       would pass and leave a metal-only change no room.
     - serious
     - The ECO ends only at a round that reads setup of at least +0.10 ns and
       hold of at least +0.05 ns, and the sign-off configuration carries both
       as goals.
     - sign-off's goals on ``setup_slack_ns`` and ``hold_slack_ns`` on the
       release 1.1 database
   * - R22
     - The input stage acts on commands at the next symbol's first beat and a
       waiting stop outranks a later start. A clear taken from the
       ``MEASURE_START`` pulse wipes the counts when a stop and then a start
       are written before the next first beat, although no measurement
       starts, and a start written in the middle of a stalled symbol clears
       the counts while ``SYMBOL_COUNT`` restarts only at the next symbol.
     - serious
     - The clear is taken where a measurement starts or restarts
       (``symbol_begins & restart``, where ``SYMBOL_COUNT`` restarts),
       registered once, because the clear's path through the counters misses
       the slow corner otherwise. The spare flop that holds it takes the core
       reset, stays on its clock leaf and out of the scan chains. The
       interface gives the exact cycle of the clear.
     - the testbench's release 1.2 cases (a stop then a start in two writes, a
       start then a stop, a start with the stream stalled, a start with a
       stop) on the changed RTL and, in gate-level simulation, on the metal
       netlist; equivalence of the metal netlist with the resynthesized RTL
   * - R23
     - The locked testbench expects ``ID`` 0x4D455201. Run with the project's
       design description, the change's sign-off would judge release 1.1's
       RTL, and run from a patched copy it would hold neither the locked
       limits nor the locked testbench.
     - serious
     - The change's configuration runs from the project's root, so that its
       lock check compares the project's own files, and names a design
       description of its own for the patched copy's RTL, testbench and cases
       (the cases by plusarg). The record lists each changed or removed line
       of the locked testbench with its reason.
     - the change's sign-off with the lock check passing, and the testbench
       diff in its run record
   * - R24
     - The router moves other nets' wires and clock trunks when it routes
       changed nets on the database (release 1.1's ECO moved 84 clock nets'
       wires for 10 rerouted nets), while the frozen clock-tree item compares
       only cells, places and sinks, and the base stands 43 ps above the
       setup goal and 30 ps above the hold goal.
     - serious
     - The changed nets are routed in a session of their own from the DEF,
       with every other net held as special wiring, and their wires are
       spliced into the database. The change's configuration sets a goal on
       ``nets_rerouted`` of at most the nets the change names and freezes
       every layer that the change does not use.
     - the change's sign-off (frozen, goals, slack) and the list of changed
       GDS layers in its run record
   * - R25
     - Host-loaded pilots on every even subcarrier below 3,966 and at 4,094,
       upstream, two lanes, next symbol 0 idle cycles later: from its fourth
       beat four one-step gaps wait, the shortest goes first, and the
       earlier symbol's top gap waits about 1,900 cycles past the stated
       270-cycle bound, so the next symbol reads entries above 3,967 stale.
     - moderate
     - A one-step gap of the upstream mode is written on the pilot
       update's path when that path has no update, so this map puts no gap
       of the odd parity into the store, and the top gap goes first at any
       spacing. With two lanes a gap of two steps between anchors 4 apart
       sends its lower write the same way. For the other gaps of a grid
       that leaves a lane's fill path no spare cycle, such as grids 5, 6, 7,
       8, 12 and 16 apart, each lane of two has a second stepper and
       interpolator for the earlier window's gaps, which takes its bank
       ahead of the fill path and waits only for the pilot update's path.
     - ``starved_gap``, ``starved_spacing``, ``starved_grid``,
       ``starved_grid6``, ``starved_grids``
   * - R26
     - A downstream sweep symbol cut after its anchor at 129: its gap of 64
       steps is written top down and reaches entry 2 about 143 cycles after
       its start, after the next symbol's scattered pilot at 2 has written
       its own update, which is then overwritten.
     - moderate
     - Gaps are written from the bottom up, in the order of the next
       symbol's reads, so a cut symbol's gap is written ahead of them where
       that symbol's beat of the gap's ``n``-th entry comes at least
       ``14 + n`` cycles after the closing anchor's beat. In the case shown
       the next symbol reads entry 2 before the closing anchor's update is
       formed. It steps from the coefficient before the interpolation, and
       each lane keeps its latest pilot update and drops the writes of older
       gaps to that entry, so the update stands.
     - ``cut_gap`` (gaps from 28, next symbol 0 idle cycles later),
       ``cut_low`` (gap from 2)
   * - R27
     - A downstream symbol followed 10 idle cycles later by an upstream one:
       the 65-cycle rule gave the older phase and the mode rule phase 0, and
       the stale flag was defined as keeping an older phase.
     - minor
     - The 65-cycle rule and the empty-sum rule name the mode, and the stale
       flag means that no phase measured by the symbol before was applied.
     - ``probe_after_downstream``
   * - R28
     - A pilot update dropped by a ``COEF_INIT`` that ends 12 cycles later
       is still forwarded as the base of the next beat's update of its
       entry, which then stands.
     - minor
     - Not repaired; the README lists it.
     - none (reasoning only)
   * - R29
     - The list of registers behind macro pins without asynchronous reset
       named no interpolation write register.
     - minor
     - The specification's table names ``coef_fill_*`` and
       ``sum_forward_stage``.
     - ``make macro-pins``
   * - R30
     - A cut symbol's last pilot at r = 4 and the next symbol's first at
       r = 0 write bank {0, 0} in two cycles in a row, against "never in two
       cycles in a row".
     - minor
     - The sentence holds within one symbol, and says so; the hold is
       decided again every cycle.
     - ``cut_between``, ``cut_beats``
   * - R31
     - The host's wait for a coefficient write is given as about 270
       ``core_clk`` cycles, which no test can hold to.
     - minor
     - A host write that has waited 16 cycles claims its bank from the
       interpolation path, which bounds the wait at 19 cycles plus one for
       each symbol start and each pipeline read of that entry in that time.
     - assertion in ``rtl/table_ports.sv`` in every RTL run; no run raises
       the claim
   * - R32
     - Symbols cut after one beat, each with a pilot in the claimed bank,
       add one cycle each to the host's bound, so they can hold a host
       coefficient write for as long as they continue.
     - minor
     - The interface states the bound with its terms per symbol start and
       per pipeline read.
     - none (reasoning only)
   * - R33
     - At 0 idle cycles a downstream window whose last anchor lies below
       about 30 may have its trailing edge read by the next symbol before it
       is written.
     - minor
     - Not repaired; the README lists it.
     - none (reasoning only)
   * - R34
     - A fill beside a vacant anchor writes class 3 entries up to 127 into
       the band, and at two lanes a host-loaded pilot beside lane 0's vacant
       anchor of the same beat takes a branch of the withholding rule that
       no case reaches.
     - minor
     - Class 3 entries are never measured, so their coefficients do not
       matter. The withholding branch is argued from the RTL.
     - ``guard_bands`` (fills); none for the branch
