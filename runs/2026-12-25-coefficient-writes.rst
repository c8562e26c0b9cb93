Release 1.2: three repairs of the coefficient writes
=====================================================

After the twelve repairs of records ``2026-12-24-design-repairs`` and
``2026-12-24-further-repairs``, three faults of the coefficient writes
remained on input that the documents allow: a cut symbol's gap written after
the next symbol's pilot inside it (the design review's R26), a last gap read
stale while the next symbol opens one-step gaps (the former listed miss
``starved_gap``), and the data subcarriers beside a class 3 band of 128 or
more, which were never interpolated. Each repair was made on a branch from
59b2bdc, and each before run used that RTL (copied and named by
``scripts/run_bench.sh --files``).

Faults and tests
----------------

.. list-table::
   :header-rows: 1

   * - Fault and cause
     - Repair
     - Case
     - Before (59b2bdc)
     - After
   * - A symbol cut after its anchor: its gap was handed out from the top
       down, one write a cycle from about 12 cycles after the closing
       anchor, so a next symbol that followed at once read the low entries
       before their writes landed, and the gap's write then overwrote the
       next symbol's pilot update
     - gaps are written from the bottom up, the first write landing at edge
       17 after the closing anchor's beat and one entry an edge after it; a
       cut symbol interpolates between the anchors it delivered, in the RTL
       and now in the model, which times each such write
     - ``cut_gap``: ``SP_OFFSET`` 7, the symbol with c = 21 cut after 79
       beats, the next at once (one lane: a one-beat symbol before c = 23)
     - fails at one lane (records3 beat 0: expected
       ``0_1127fc0000761297``, received ``0_1127fc00007642b8``) and at two
       (records1 beat 0: ``0_112ff80000ea3e75`` for ``0_112ff80000ea670c``)
     - passes at both lane counts and on sky130
   * - With host-loaded pilots on every even subcarrier, the next symbol's
       one-step gaps kept four gaps waiting, and the gap with the fewest
       writes left went first, so the earlier window's last gap waited until
       the next symbol's stream had passed it
     - in the upstream mode a gap of one step, whose write lies midway
       between its anchors, skips the store and goes out on the pilot
       update's path when that path is idle, landing at edge 13; the store
       then holds only the earlier window's gap, which goes first at any
       spacing
     - ``starved_spacing`` (groups of four symbols 120, 92, 80, 64 and 32
       idle cycles apart) and ``starved_gap`` (0 idle cycles)
     - ``starved_spacing`` fails at two lanes (records0 beat 32, the first
       symbol 32 idle cycles after its predecessor: expected
       ``0_10300000003c39f4``, received ``0_10300000003c46a1``) and passes
       at one; ``starved_gap`` failed as a listed miss
     - both pass at both lane counts and on sky130
   * - The lowest data subcarrier above a class 3 band of 128 or more was
       never between two anchors and never below a first anchor under 128,
       so in the whole sweep it took only its own pilot's Newton step; below
       an interior band every subcarrier up to 127 below it was affected
     - a scattered-pattern position of class 3 goes to the estimator as a
       vacant anchor, with no update; the anchor beside it fills the
       subcarriers up to 127 on that side (the window's edges are two cases
       of the same rule), and a host-loaded pilot is withheld for
       interpolation only behind an anchor that is not vacant
     - ``guard_bands``: class 3 on 0 to 147, 1,500 to 1,699, 3,000 to
       3,039, the PLC band and 3,948 to 4,095, ``COEF_INIT_VALUE`` 0.7/H,
       the whole first sweep
     - fails at one lane (records0 beat 4: expected ``0_1106f0000031a205``,
       received ``0_1106f0000034dc11``), two lanes (records0 beat 2) and
       sky130; 78 data coefficients more than 5% off 1/H at one lane (148,
       149, 1,424 to 1,499 but the pilots, 1,700, 1,701), worst 11.8%
     - passes at both lane counts and on sky130; no data coefficient more
       than 1.5% off; the last summary's MER 36.45 to 36.81 dB (one lane)

The merged RTL (7477e0e, with the estimator's timing change 242fbd7 and the
SRAM wrapper assertion eb9180e) passes ``make bench`` 12 of 12, ``make
lanes2`` 12 of 12 and ``make model-check``; ``make macro-pins`` passed on
both branches.

The host's wait
---------------

The interface gave the host's wait for a coefficient write as "at most about
270" cycles. A host write that has waited 16 cycles now raises a registered
claim in ``table_ports`` that holds the interpolation path off that bank
until the host is granted, which bounds the wait at 19 cycles plus one per
symbol start and one per pipeline read of that entry in that time. An
assertion checks the bound in every RTL run. No bench run raises the claim,
because no case writes coefficients while the estimator is busy.

Merge
-----

``make cases`` on the merged model left every case file as the two branches
wrote them. The model's fills beside class 3 and its timing of cut-symbol
interpolation met in one place: a fill below an anchor is timed as a gap from
the position 128 below it, a fill above an anchor as a gap that the position
128 above it closes, and a symbol cut short fills above an anchor only where
it delivered that position.

What is still open
------------------

- ``starved_grid`` (new listed miss, ``make bench-misses``): host-loaded
  pilots on every fourth subcarrier give gaps of two steps that leave a
  lane's interpolation path no spare cycle. At 0 idle cycles the two-lane
  build reads the earlier symbol's last gap before it is written (records0
  beat 18: expected ``0_103000000046629c``, received
  ``0_10300000004687b8``); 59b2bdc already failed it at 32 idle cycles. One
  write a cycle and eight places cannot serve both symbols.
- A next symbol that reaches the ``n``-th entry of a cut symbol's gap sooner
  than ``14 + n`` cycles after the closing anchor's beat reads it before the
  closing anchor's update exists, and the interpolation then overwrites its
  update. At 0 idle cycles that is a gap whose lower anchor lies below 28. A
  probe case one cycle earlier fails at two lanes, so the figure is exact.
  The specification states the outcome.
- By reasoning only: at 0 idle cycles the trailing edge of a downstream
  window whose last anchor lies below about 30 may be read before it is
  written; at two lanes, the withholding of a host-loaded pilot where lane
  0's anchor of the same beat is vacant is exercised by no case.
- Fills in the part of a cut symbol that arrived are checked only in
  ``cut_gap``'s map; the "about 140/270 cycles" for a whole symbol's last
  write in the specification were not derived again for upstream maps that
  alternate one-step gaps and pilot updates.
- No synthesis or timing run was made on either branch alone; the merged RTL
  goes into the next layout.
