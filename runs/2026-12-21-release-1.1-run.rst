Release 1.1 run, first part
===========================

This record gives the first part of the release 1.1 run: a fresh clone of
commit 64d1a93 built from the RTL through routing, and the first round of its
post-route ECO. The run did not reach sign-off before this record was
written, so release 1.1 is **not made** here, and no figure below is a
sign-off figure of release 1.1 unless it says so.

Run R11
-------

The clone of 64d1a93 was made beside the locked limits, so that ``signoff
lock`` is judged, with ``build/`` a link to a new empty folder under
``/var/cache``. ``make signoff SIGNOFF_FLAGS=--record`` started in it at
18:21 UTC on 2026-12-21 at the flow's fixed 8 threads. The clone was not
updated while it ran.

Stage times, from the make log. Probes of trial T at 4 threads ran beside
R11 on the same 15 cores for most of the run; they change no result, since
the flow's thread count is fixed, but may have lengthened the times.

.. list-table::
   :header-rows: 1

   * - Stage
     - R11
     - Release 1.0 (its record)
   * - Synthesis
     - 497 s
     - 270 s
   * - Floorplan
     - 103 s
     - 69 s
   * - Placement and legalization
     - 677 s
     - 471 s
   * - Clock tree
     - 720 s
     - 549 s
   * - Routing (global route and its repair 1,762 s, decap and detailed
       route 8,259 s)
     - 10,038 s
     - 3,901 s
   * - Final report and GDS
     - 592 s
     - 451 s

Detailed routing took 2 hours 18 minutes. Its first pass took 48 minutes and
left 32 nets over the antenna ratio; three more passes followed, after 52, 8
and 1 diodes, and each pass ran the router's first two iterations over the
whole die again (19 to 25 minutes a pass). Release 1.0 had no decap, and its
routing stage took 3,901 s in all.

The databases hash as follows (first 16 hex digits of each file's sha256), so
that a later part of the run can show it starts from these:

.. list-table::
   :header-rows: 1

   * - Stage result
     - R11
   * - ``1_2_yosys.v`` (synthesis)
     - ``abab72928104eb26``
   * - ``3_3_place_gp.odb`` (global placement)
     - ``a060ce585782bcd8``
   * - ``4_cts.odb`` (clock tree)
     - ``f1f5c8017961cd8f``
   * - ``5_1_grt.odb`` (global route and repair)
     - ``115717549dfae0c8``
   * - ``5_2_route.odb`` (detailed route)
     - ``3ed41422682a2a06``
   * - ``6_final.odb`` (before the ECO)
     - ``c2f0b9ca69adfc62``

Base layers
-----------

Synthesis gave 72,658 cells. Trial T had the same flow inputs up to the
clock tree, and R11's ``1_2_yosys.v``, ``3_3_place_gp.odb`` and
``3_place.odb`` hash the same as T's, so T's placement figures (53.7% at the
start without spares, 54.0% with them) hold for R11. The spare stage inserted 84 groups of 15
cells before the tree. The tree stage, at the committed bar of 0.085 ns,
split 2 buffers over the fanout limit (4 new buffers), fed 37 register clock
pins over the bar, and found none over it in its pass after repair; the tree
builder took 5,507 register sinks on ``core_clk_regs``. Global route had no
overflow on any layer (21.9% of its resources used) and its repair ended at
-0.279 ns on the global-route estimate. ``flow/decap.tcl`` placed 74,880
``sg13g2_decap_8`` and 11,928 ``sg13g2_decap_4``, 86,808 cells, which at 35.47
and 17.92 fF a cell (``scripts/decap_capacitance.sh``, typical corner) give
2.87 nF.

The picture shows the spare groups (green) among the cells (orange) on the
routed database before the ECO, drawn by ``flow/layout_boxes.tcl`` and
``scripts/layout_image.py`` (``make pictures`` draws it from the database
that sign-off judges). The ECO does not move spare cells, which are placed
and dont_touch.

.. image:: 2026-12-21-release-1.1-spares.png

Routed timing before the ECO
----------------------------

The ECO's first round read sign-off's extraction of the routed database
(``signoff run --only parasitics``) and, on it:

::

   ECO round 1 before: setup -0.520 ns, hold -0.009 ns, TNS -4.97 ns
   ECO round 1: functional setup -0.520 ns, hold -0.009 ns, 41 slew and capacitance violations, 0 nets over the fanout limit
   ECO: 86808 decap cells

Release 1.0 read -1.393 ns here and trial T -0.963 ns. No clock net was over
its slew or fanout limit after routing, so the ECO went on; at release 1.0
one register clock net was (0.171 ns against 0.165 ns).

``scripts/routed_paths.tcl`` on the same database and SPEF gives the worst
class. It is still the host table read that trial T showed, from the bank and
table bits of ``address_sampled`` through a table group's read multiplexer
into ``xfer_read_data``:

::

   Startpoint: u_register_file.address_sampled[15]$_DFFE_PN0P_
   Endpoint: u_register_file.xfer_read_data[2]$_DFFE_PP_
   Fanout      Cap     Slew    Delay     Time   Description
        8    0.138    0.711    0.707    6.382 v u_table_group0/fanout5094/X (sg13g2_buf_1)
        1    0.228    2.109    1.661    8.821 v u_table_group0/_1728_/Y (sg13g2_nand2_1)
        1    0.150    1.430    1.345   10.928 v _3766_/Y (sg13g2_o21ai_1)
        1    0.069    1.031    1.329   12.257 ^ _3767_/Y (sg13g2_a21oi_1)
                                       -0.520   slack (VIOLATED)

Its cause is the one found on T: single-strength gates of the read
multiplexer drive 0.07 to 0.23 pF of routed wire across the block, which
global route read as shorter. Three of the 26 failing endpoints are on this
class (``xfer_read_data`` bits 2, 8 and 10). The others are the channel
estimator's ``weight_valid``, ``weight`` and ``coef_write_window_index``
(-0.43 to -0.03 ns), the derotator's ``rotated_q`` and the equalizer's
``product_*`` registers (-0.29 to 0.00 ns), and the coefficient SRAMs'
``B_MEN``, ``B_WEN`` and ``A_MEN`` (-0.25 to -0.01 ns).

ECO, first round
----------------

::

   ECO: 362746 fill cells removed
   ECO: 13 scan ports buffered
   ECO: 81 drivers resized, 73 buffered
   ECO round 1 after the last setup round: setup 0.151 ns, hold 0.080 ns, TNS 0.00 ns
   ECO: 328 new or resized cells
   ECO: 4098 nets to route again

The round changed 328 cells (release 1.0's first round: 517; T's: 302). The
figures after repair are the ECO's own, on the extraction it read with its
changes estimated; the next round reads them back on a new extraction.

The round's first detailed route ended at about 22:30 with 0 violations and
30 nets over the antenna ratio. The second, after diodes, reached its first
guide-tile iteration before 23:00 and stood there at 80% with 22 violations,
one worker busy, for over 30 minutes until 23:36, as on trial T. R11 was stopped there,
so this round's result was never read back.

Not reached
-----------

- The rest of the ECO, so the database that sign-off would judge, and with it
  the sign-off run, ``signoff run --release``, ``make views``, the own checks,
  the spare fault test, the pin table, the pictures of the signed database,
  power and IR drop over the stream window, the decap count after the ECO and
  the worst path of each mode and corner. The run ends with this record.
- Trial T's ECO showed, while R11 ran, that the ECO's own routing moves the
  clock tree (record ``2026-12-21-release-1.1-trial``, section ECO rounds on
  T), so R11's ECO, with the same ``flow/eco.tcl``, is not expected to reach
  the margins of +0.10 and +0.05 ns either. Release 1.1 needs that fixed
  first. The databases above can serve a later part of the run, since the
  ECO is the only stage that the fix changes.
