Release 1.1 run, the post-route ECO's rounds
============================================

The record ``2026-12-22-release-1.1-eco`` ends with run R15, stopped in the
fourth detailed route of its first ECO round. This record gives run R16,
which ran the ECO of 7f95f0d through three rounds and read each back on
sign-off's extraction, the change that its reports led to (rebuffer chains,
816edfc), and the runs of that change.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, build folder
     - What it is
   * - R16
     - 7f95f0d in a fresh clone, on a copy of R11's build folder;
       started 06:25 UTC, stopped 11:19 in the detailed routing of round 4
     - the ECO at 12 threads, a round with a net over the antenna ratio not
       clean
   * - R17
     - 816edfc in a fresh clone, on a copy of R11's build folder; started
       11:20 UTC
     - rebuffer chains taken out before the ECO's repair. The machine was
       replaced while it ran, and its build folder and log were lost with
       it, so nothing of R17 was read.
   * - R18
     - 816edfc in a fresh clone, with ``build/`` a new empty folder under
       ``/var/cache``; started 11:55 UTC on the new machine
     - the release procedure, ``make signoff SIGNOFF_FLAGS=--record``, with
       the flow at its fixed 8 threads and the ECO at 12; stopped by the
       ECO's error at 13:19
   * - R19
     - a working tree of 816edfc with whole chains taken out at global route
       (not committed), on a copy of R18's build folder through the tree;
       started 12:27
     - the chains' cause at global route, judged there; stopped at 12:55
   * - P18
     - probes (scripts not committed) on R18's ``5_1_grt.odb`` and on its
       routed database with the ECO's first extraction
     - whole chains against chains shortened to their first buffer, at
       global route and in the ECO, and the guards on bad inputs
   * - R20
     - 7e6e6fe in a fresh clone, with ``build/`` a new empty folder;
       started 14:22 UTC
     - the release procedure with chains shortened at global route and in
       the ECO

R16
---

R16 continued R11's base layers; the stamps kept R11's databases, whose
hashes it printed and which equal R11's (``1_2_yosys.v``
``abab72928104eb26`` to ``6_final.odb`` ``c2f0b9ca69adfc62``). Each round
starts with sign-off's extraction of the database before it ("read" below),
repairs on those parasitics ("estimate") and routes the changed nets again.
Slacks are in ns, functional mode, setup at the slow corner and hold at the
fast corner.

.. list-table::
   :header-rows: 1

   * - Round
     - read: setup, hold
     - cells changed
     - estimate: setup, hold
     - nets routed again
     - first detailed route
     - antenna nets after it
     - clock nets whose wire changed
   * - 1 (on R11's routed database)
     - -0.520, -0.009 (TNS -4.97)
     - 324
     - +0.151, +0.080
     - 756
     - 31 min at 12 threads (R15, 8 threads: 47 min, the same violation
       counts in every iteration)
     - 24, then 1, 1 and 0 after the third antenna pass
     - 481 of 1,666
   * - 2
     - -0.234, -0.006
     - 33
     - +0.136, +0.085
     - 189
     - 37.5 min
     - 8, then 0 after one pass
     - 440
   * - 3
     - -0.182, +0.072
     - 8
     - +0.083, +0.084
     - 109
     - -
     - -
     - 454
   * - 4
     - -0.142, +0.081
     - -
     - +0.114, +0.081
     - -
     - stopped at 11:19 UTC in this route
     - -
     - -

The first detailed route of round 1 stopped once with DRT-1231 on
``fanout7831/X``; the round routed ``net7828`` again, as a433754 does, and
the router then read the design. The one net left over the antenna ratio
after the first two passes was ``gen_lane[0].u_channel_estimator/net11320``,
at the pin ``fanout3643/A``.

So the rounds did converge, but slowly: setup gained 0.29, 0.05 and 0.04 ns
in rounds 1 to 3, and the gap between a round's estimate and the read-back
of its result was 0.385, 0.318 and 0.225 ns. No round read the margins of
+0.10 ns setup and +0.05 ns hold, and at about 1 hour 45 minutes a round
the ECO would need several more rounds at that rate. Hold met its margin
from round 3 on.

Worst paths of R16
------------------

Round 2's read-back (on round 1's database) had its worst path from
``symbol_sin[12]`` to ``u_derotator/rotated_q[5]`` (-0.234 ns). Round 3's
read-back, in ``timing/func/slow_1p08V_125C/setup.rpt`` of that round's
sign-off extraction:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Path
   * - -0.182
     - ``symbol_sin[15]`` to ``u_derotator/rotated_q[5]``
   * - -0.128
     - to ``u_derotator/rotated_q[6]``
   * - -0.002
     - ``stage9_smooth_shift[1]`` to ``newton_data[18]``

The worst path runs through 22 ``sg13g2_buf_1`` in series,
``rebuffer11704`` to ``rebuffer11632``, each driving only the next, from
9.263 to 11.697 ns: 2.43 ns of a 9.77 ns clock period in buffers that only
pass the signal on. The design holds five such chains of three or more
``rebuffer*`` cells (31 in the channel estimator; 22, 20, 5 and 3 in the
derotator; 81 buffers), all already in R11's base netlist, so they come from
the flow's setup repair and not from the ECO, which adds no buffers for
setup. The tool notes ('signoff help closing', section "ihp-sg13g2, at
size") name the trap: setup repair can string dozens of rebuffer cells on a
side path, and removing the chains took a block from -0.35 to -0.02 ns.

Three causes of the gap between estimate and read-back are named here but
were not separated by a run: the chains (the ECO sized around them), nets
whose wire the ECO cannot estimate until they are routed, and the router's
rip-up, which changed the wire of 440 to 481 clock nets in every round
although the ECO routes no clock net itself.

The change: chains taken out before repair (816edfc)
----------------------------------------------------

From 816edfc each ECO round takes out every chain of three or more
``rebuffer*`` buffers, each driving only the next, before it repairs. On a
copy of R16's round-3 database (a probe, not committed) it found the chains
of 3, 5, 22, 20 and 31 and removed 81 cells (527,732 to 527,651 instances).

The first version of that probe passed the names to ``remove_buffers``, as
the tool notes suggest. The names of the lane's cells are escaped
(``gen_lane\[0\]...``), none matched, and ``remove_buffers`` then stripped
all 11,299 buffers of the design, the clock tree's too. So the ECO now
finds each cell by ``get_cells``, checks that the cell's database name is
the chain's name, hands the cells over as objects, and fails unless the
instance count falls by the chains' length exactly. That check's failing
case on a bad input is given under P18 below, for its successor.

R18: the base layers rebuilt on a new machine
---------------------------------------------

R18 built the block from an empty ``build/`` on a new machine. Its stages
took 217 s (synthesis), 48 s (floorplan), 64 s (global placement), 235 s
(legal placement), 312 s (tree), 3,430 s (routing, of which the detailed
route took 46 minutes at 8 threads and ended with no violation), 332 s
(final report) and 12 s (GDS): 77 minutes to the routed GDS, where R11 took
3.5 hours on the machine before. The databases are R11's bit for bit:
``1_2_yosys.v`` hashes ``abab72928104eb26`` and ``6_final.odb``
``c2f0b9ca69adfc62`` (sha256, first 16 digits), as in R11's record. So the
base layers repeat on a new machine from the committed files, and R16's
reading of them holds for R18.

The ECO's first round read sign-off's extraction as R16's did (setup
-0.520 ns, hold -0.009 ns, TNS -4.97 ns), found the five chains, and
stopped at their removal:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 496 GRT-0703

``rsz::remove_buffers_cmd`` joins the global routes of a removed buffer's two
nets while the incremental global route is open, and on the routed
database it found no segment at the buffer's pin. The probe on R16's
round-3 database had called it without an incremental global route, so it
had not shown this. 816edfc's ECO therefore cannot run.

R19: whole chains taken out at global route
-------------------------------------------

The chains are made before the ECO: R18's ``4_cts.odb`` already holds the
chains of 3 and 5 (from the repair after the tree), and its ``5_1_grt.odb``
all five (the chains of 22, 20 and 31 from the repair at global route). R19
took every chain of three or more out in the global-route hook, after its
setup repair, and repaired setup again by sizing and pin swaps alone. Its
first setup repair ended at -0.279 ns, as R11's had; taking the 81 buffers
out read -0.472 ns, and the second repair -0.401 ns. Judged at global
route, that was worse than without the change, and R19 was stopped in its
detailed route.

P18: chains shortened instead of taken out
------------------------------------------

Each chain's last buffer drives one load, and the chain's first buffer is
the only load that it puts on its driver. Taking the whole chain out puts
the far load, and its wire, back on that driver. The probes compared the
two on R18's ``5_1_grt.odb``, routed globally again with the hook's layer
adjustments and estimated on the global routes, 4 threads:

.. list-table::
   :header-rows: 1

   * - State
     - setup (ns)
     - TNS (ns)
   * - as built, with the chains
     - -0.614
     - -3.59
   * - every chain taken out (81 buffers)
     - -1.332
     - -11.02
   * - every chain shortened to its first buffer (76 buffers out)
     - -0.351
     - -2.16
   * - shortened, then setup repaired by sizing and pin swaps
     - -0.290
     - -1.04

Hold read +0.090 ns throughout, and +0.101 ns after a hold repair with the
flow's margin; no chain was left after the repair. So from a5e9c54 the
global-route hook shortens each chain to its first buffer, with the
resizer's removal, and repairs setup again by sizing and pin swaps, which
string no buffers. After the same shortening made by odb edits instead,
the repair stopped with EST-0104 ("inconsistent parasitics state"), so the
hook uses the resizer.

In the ECO, whose incremental global route stopped the resizer's removal
(R18), the chains are shortened by odb edits: the other buffers and their
nets are destroyed and the loads moved to the first buffer's net, pin by
pin. A probe ran a copy of the ECO (a5e9c54, cut after its second setup
round, 4 threads) on R18's routed database with R18's first extraction.
It read, on the round's own estimate:

.. list-table::
   :header-rows: 1

   * - Step
     - setup (ns)
     - hold (ns)
   * - before
     - -0.520
     - -0.009
   * - after slew and capacitance
     - -0.520
     - -0.376
   * - after the chains were shortened (76 buffers out)
     - -0.457
     - -0.376
   * - after setup, hold and the second setup round
     - +0.156
     - +0.080

With the hook's change the routed database should hold no chain, so this
step of the ECO is expected to find none; it stays as the guard for a
chain made elsewhere.

Both ways are checked: the cell count must fall by each chain's length less
one, and each removed buffer's net must have no pin left. Copies with a
bad input, run on R18's ``5_1_grt.odb``, stopped with the guards' errors:

- the resizer's removal given an empty list, as with an unmatched name,
  stripped 11,084 buffers, and the copy stopped with ``11084 cells removed
  for the 2 after ...rebuffer10714``. In a5e9c54 the count was checked only
  after the procedure had read the removed first buffer again, and that copy
  aborted in the tool instead; 7e6e6fe checks each chain at once.
- the odb edits without moving the loads stopped with ``net ...net10708 of
  a removed rebuffer still has pins``.

R20
---

R20 ran the release procedure on 7e6e6fe from an empty ``build/``. Its
synthesis equals R18's (``1_2_yosys.v`` ``abab72928104eb26``), and so does
the tree's database (``4_cts.odb`` ``f1f5c8017961cd8f``), since the change
begins at global route. Stage times: 271 s, 53 s, 83 s, 339 s, 383 s, then
routing 5,728 s (its detailed route 81 minutes at 8 threads, against 46 on
R18), final report 382 s and GDS 12 s; the GDS was written at about 16:10
UTC, 1 hour 48 minutes after the start. ``6_final.odb`` hashes
``4415ae8710fbf465``.

At global route the hook shortened the same five chains (76 buffers out),
and its second setup repair, by sizing and pin swaps, went from -0.279 to
-0.217 ns on the hook's own estimate, with no chain left.

The routed database read worse than R11's on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - ECO round 1
     - R18 (= R11), chains kept
     - R20, chains shortened at global route
   * - read: setup, hold (ns)
     - -0.520, -0.009
     - -1.222, +0.029
   * - TNS (ns)
     - -4.97
     - -6.49
   * - estimate after the round's repair: setup, hold (ns)
     - +0.156, +0.080 (P18's copy of the ECO)
     - +0.151, +0.081
   * - cells changed, nets routed again
     - -
     - 247, 537
   * - clock nets whose wire changed
     - -
     - 483 of 1,666

R20's worst routed path (``eco_parasitics/round1/timing/func/
slow_1p08V_125C/setup.rpt``) is not on the derotator but the host table
read: from ``u_register_file.address_sampled[15]`` through
``u_table_group0``'s read multiplexer into the register file, where
``u_table_group0/_1704_`` (``sg13g2_nand2_1``) drives 192 fF in 1.83 ns,
``_3704_`` (``o21ai_1``) 152 fF in 1.26 ns and ``_3705_`` (``a21oi_1``)
121 fF in 1.85 ns. That is the class that R11's routed database had as its
worst (README, Open): weak gates that the estimate at global route leaves
on nets whose routed wire comes out long. The next paths read -0.625 and
-0.606 ns. So the shortening did what the probes showed on the derotator,
and the routed figure moved with another class whose wires the estimate
does not predict; R20 does not separate how much of the 0.7 ns is the
changed placement of that class's cells and how much their routing.

R20's first ECO round changed 247 cells (release 1.0: 517 in its first
round), found no chain, routed 537 nets again and ended with no router
violation and no net over the antenna ratio. Its read-back, the second
round's reading of sign-off's extraction, follows.

The second round read R20's first round back at about 17:05 UTC: setup
-0.023 ns (TNS -0.02 ns), hold +0.075 ns, no slew, capacitance, fanout or
antenna violation on sign-off's extraction. So the gap between a round's
estimate and its read-back fell from R16's 0.385 ns to 0.174 ns, and the
first read-back from -0.234 to -0.023 ns. The worst path is now
``gen_lane[0].u_channel_estimator/stage10_valid`` to ``new_sweep_index[6]``
(``eco_parasitics/round2/timing/func/slow_1p08V_125C/setup.rpt``). The
second round changed 4 cells to an estimate of +0.161 ns setup and
+0.081 ns hold, and routed 10 nets again (84 clock nets changed their
wire). The third round read it back at 17:22 UTC: setup +0.143 ns, hold
+0.080 ns, TNS 0, and no slew, capacitance, fanout or antenna violation in
the functional mode on sign-off's extraction, so the ECO ended there
("ECO round 3: clean, database unchanged"). The ECO changed 251 cells in
all (release 1.0: 643). The margins of R21 are met in the ECO's reading of
the functional mode; ``make signoff`` then began sign-off of both modes, and
this record was written before it ended, so neither sign-off's verdict nor
the scan-shift mode's figures are known here.

Not reached
-----------

- Sign-off's verdict on R20's ECO database, with the goals on
  ``setup_slack_ns`` and ``hold_slack_ns`` in both modes, was not awaited.
  ``signoff run --release``, ``make views``, the own checks, the pin table,
  the pictures and the figures of the release record were not run on R20.
- Whether the host table read's weak gates can be sized at global route
  for their routed wires, so that the routed database reads within 0.2 ns
  of the estimate, was not tried.
