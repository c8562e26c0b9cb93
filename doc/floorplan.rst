Floorplan
=========

The MER analyzer is placed flat on IHP SG13G2 in an L-shaped outline. The
channelizer sits in the notch at the north-east corner and feeds the block
across the notch's vertical edge. The nine SRAMs stand on the outer edges with
their pin edges towards the logic, so that the interior stays open for
vertical routing. Lane 0 runs west under the map and N1 and down past W2 and
W1 to S1. Lane 1 turns the inside corner into the pocket framed by T1, E1, S3
and S4.

With one lane (``LANES = 1``, chosen from the first synthesis) the lane serves
both table groups in alternate symbols, so its pipeline reaches all eight table
SRAMs. It sits in the middle of the L, with the CPE tracker, where the paths to
the west, south and pocket SRAMs are about equally long.

Outline
-------

The outline is derived from the flow's synthesis of the frozen lane count
(run ``2026-12-20-first-synthesis`` in runs/). After scan replacement at the
floorplan the standard cells cover 0.857 mm2 and the SRAMs 2.377 mm2 (eight
0.2642 mm2 two-port SRAMs and one 0.2639 mm2 single-port SRAM). At 52% the core
L must therefore cover (0.857 + 2.377) / 0.52 = 6.22 mm2.

The L is the bounding box less a notch of 40% of its width and 45% of its
height, so it covers 0.82 of the box. With the box at 1.6:1 and the core 20 um
inside every die edge, a die of 3,550 x 2,220 um gives a core L of 6.233 mm2.
The notch starts at x = 2,130 um and y = 1,221 um, so it is 1,420 um wide and
999 um high. Each core edge is moved down to the site grid (0.48 um) and the row
grid (3.78 um).

.. list-table::
   :header-rows: 1

   * - Corner
     - x (um)
     - y (um)
   * - lower left
     - 19.68
     - 18.90
   * - lower right
     - 3,529.92
     - 18.90
   * - below the notch
     - 3,529.92
     - 1,198.26
   * - inside corner
     - 2,109.60
     - 1,198.26
   * - left of the notch
     - 2,109.60
     - 2,199.96
   * - upper left
     - 19.68
     - 2,199.96

The floorplan check measures 51.9% on the floorplan of commit 98aa73f. On the
frozen RTL (commit 846c887) the standard cells cover 0.836 mm2 after scan
replacement, so the rule asks for (0.836 + 2.377) / 0.52 = 6.18 mm2, and the
outline above gives 51.6% at global placement. It stays, since the check
allows 52 +/- 2%.
``flow/outline.tcl`` holds the outline, the SRAM places and the pin stretches,
and every hook and the check read them from there.

The die is a true L polygon. This OpenROAD builds polygon-aware rows, and it
reserves the notch itself with a placement blockage and an obstruction on every
layer. The power grid and the pin placer keep out of the notch. The 20 um strip
between the core's inside edges and the notch carries a hard placement blockage
as well, because the global placer otherwise parks cells there that reach into
the notch. The abstract written by ``write_abstract_lef`` has the bounding box as
its size and the notch obstructed on every layer, so the abstract shows the L.

Macros
------

Both SRAMs carry every signal pin on the bottom edge of their LEF, on Metal2.
The orientation turns that edge towards the logic. Coordinates are the lower
left corners of the placed footprints, and every macro is locked.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - x (um)
     - y (um)
     - Orientation
     - Pins face
   * - map
     - ``u_map_reader/u_map/u_macro``
     - 1,320
     - 1,863.54
     - R0
     - south
   * - N1
     - ``u_table_group0/u_coef_bank0/u_macro``
     - 506
     - 1,814.63
     - R0
     - south
   * - W2
     - ``u_table_group0/u_coef_bank1/u_macro``
     - 20
     - 1,050
     - R90
     - east
   * - W1
     - ``u_table_group0/u_sum_bank0/u_macro``
     - 20
     - 20
     - R90
     - east
   * - S1
     - ``u_table_group0/u_sum_bank1/u_macro``
     - 526
     - 20
     - MX
     - north
   * - T1
     - ``u_table_group1/u_coef_bank0/u_macro``
     - 2,130
     - 810
     - R0
     - south
   * - E1
     - ``u_table_group1/u_coef_bank1/u_macro``
     - 3,144.63
     - 20
     - R270
     - west
   * - S3
     - ``u_table_group1/u_sum_bank0/u_macro``
     - 1,452
     - 20
     - MX
     - north
   * - S4
     - ``u_table_group1/u_sum_bank1/u_macro``
     - 2,158
     - 20
     - MX
     - north

The two-port SRAM is 685.49 x 385.37 um (385.37 x 685.49 um upright) and the
single-port SRAM 784.48 x 336.46 um.

Halos, clearance and blockages
------------------------------

Every SRAM has a hard halo, a 20 um ring deepened to 40 um along its pin edge.
The read data must be captured next to the pins, because the access time
leaves about 1.2 ns of the period for wire and skew, and a read-data wire must
stay under the pin's 64 fF (about 330 um of Metal3). In front of every pin edge,
over its whole length, 100 um must therefore stay free of other macros and
their halos, inside the core. The floorplan check measures that clearance for
every pin edge.

Channels between facing SRAM edges up to 150 um apart are treated as follows.
A channel under 60 um is closed by a hard placement blockage. A wider one gets
a soft blockage, 40 um deep, across each end that opens into the core, so that
the placer does not crowd the mouth that every route out of the channel
crosses. Wider gaps (the result-stream stretch between S1 and S3, the pocket
under T1) are logic areas.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Blockage
   * - N1 to map
     - 128.5
     - soft, at the south mouth
   * - W1 to S1
     - 120.6
     - soft, at the north mouth
   * - S3 to S4
     - 20.5
     - hard, whole channel

The 301 um gap between S4 and E1 is a logic area.

Rows are removed under every SRAM and 20 um around it. That also empties the
slivers between the SRAMs and the core edge, where no grid stripe would reach
the rails.

Pins
----

Signal pins are 1 um deep, as wide as their layer's minimum, and centred on a
routing track. No signal pin is above Metal5.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Range (um)
     - Layer
     - Pitch (um)
   * - ``sc_*`` (64): ``sc_tdata[47:24]`` lowest, then ``sc_tvalid``,
       ``sc_tready``, ``sc_tuser``, ``sc_tdata[23:0]``
     - notch, vertical edge at x 2,130
     - y 1,241 to 1,815
     - Metal3
     - 8.8 to 9.2
   * - ``res_*`` (67): ``res_tvalid``, ``res_tready``, ``res_tlast``,
       ``res_tdata``
     - south
     - x 1,232 to 1,432
     - Metal2
     - 2.9 to 3.4
   * - APB, clocks, resets, scan (113): ``apb_prdata`` lowest, then
       ``apb_pready``, ``apb_pslverr``, ``apb_pwdata``, ``apb_rst_n``,
       ``apb_clk``, ``core_clk``, ``core_rst_n``, the other APB inputs,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - y 725 to 1,030
     - Metal3
     - 2.5 to 2.9

The upper subcarrier's data enters lowest on the notch edge, next to T1, and
the lower subcarrier's highest, next to the map. The result pins fill the stretch between the
halos of S1 and S3, and the west pins the stretch between the halos of W1 and
W2. Because the die is a true L, the notch's vertical edge is a die edge and
its pins lie on the boundary like any other.

Power grid
----------

The block's supply pins are its TopMetal1 stripes. TopMetal2 stays empty for
the chip, whose straps will cross the TopMetal1 pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Direction
     - Width (um)
     - Pitch (um)
   * - Metal1
     - rails on every row
     - east-west
     - 0.44
     - 3.78 (row)
   * - Metal5
     - stripes over the logic, centred between two rails
     - east-west
     - 2.0
     - 75.6 a pair
   * - Metal5
     - stripes over the flat SRAMs, across their Metal4 straps
     - east-west
     - 2.0
     - 37.8 a pair
   * - TopMetal1
     - block pins, down to the rails and the SRAMs
     - north-south
     - 3.0
     - 50.4 a pair

Each SRAM has Metal4 straps (``VDD!``, ``VDDARRAY!``, ``VSS!``) across its
short side. Over the flat SRAMs they run north-south, and the Metal5 stripes
cross them. Over the upright SRAMs (W1, W2, E1) they run east-west beside
Metal5, so TopMetal1 drops straight onto them, and the core's Metal5 stripes
are kept off these three. A Metal5 stripe directly over a rail would block the
rail's via stacks to TopMetal1, so the core's Metal5 stripes are centred
between rails and no wider than 2.4 um. The TopMetal1 pitch of 50.4 um puts
both nets across every row segment beside an SRAM, the shortest of which is
about 60 um.

The widths follow from the kit's DC current limits (``DCCURRENTDENSITY`` in
the technology LEF): 1 mA/um on Metal1, 2 mA/um on Metal2 to Metal5, 15 mA/um
on TopMetal1, 0.4 mA a cut on Via1 to Via4 and 1.4 mA a cut on TopVia1. The
derivation assumes a budget of 150 mW for the block at 1.2 V, that is 125 mA
on each net, of which the nine SRAMs draw 41 mA (4.6 mA each) and the logic
84 mA over about 2.7 mm2. The sign-off power run replaces that budget.

.. list-table::
   :header-rows: 1

   * - Element
     - Limit
     - Worst load
     - Share
   * - Metal1 rail, 0.44 um, fed every 50.4 um from both ends
     - 0.44 mA
     - 25.2 um x 1.2e-4 mA/um = 0.003 mA
     - under 1%
   * - Via stack from a rail to TopMetal1
     - 0.4 mA a cut
     - 50.4 um of rail, 0.006 mA
     - under 2%
   * - TopMetal1 stripe, 3.0 um, one net, fed from one end only
     - 45 mA
     - a 50.4 um column over 2,079 um (3.2 mA) plus two upright SRAMs' share
       (1.2 mA)
     - 10%
   * - Metal5 stripe over an SRAM, 2.0 um
     - 4 mA
     - 4.6 mA shared by at least nine stripes of the net
     - under 15%
   * - Via4 between an SRAM's straps and the grid
     - 0.4 mA a cut, 12 cuts a net
     - 12,864 to 16,128 cuts a net (*trial*)
     - under 0.1%
   * - TopVia1 to an SRAM's grid
     - 1.4 mA a cut, 4 cuts a net
     - 390 to 3,456 cuts a net (*trial*)
     - under 1%

Figures marked *trial* were counted on a trial top with the same grid and
SRAM orientations, before the RTL existed.

``check_power_grid`` runs on each net right after the grid is built and stops
the flow on any island or unconnected supply pin. On the floorplan of commit
98aa73f both nets
pass. With the upright SRAMs' grid left out, it fails on both nets
(``PSM-0069``) at the upright SRAMs' Metal4 straps. Static IR drop is judged
at sign-off.

Scan
----

Synthesis maps plain flops. Right after the floorplan, and before the grid
(``scan_replace`` crashes once the grid exists), every flop becomes its scan
twin, ``sg13g2_sdfrbpq_1`` for the usual ``sg13g2_dfrbpq_1``. After global
placement the chains are stitched by location.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[0..7]``, ``scan_out[0..7]``
   * - 8
     - ``apb_clk``
     - ``scan_in[8]``, ``scan_out[8]``

Each flop's clock is traced back through buffers and clock gates to its port,
so a chain never mixes clocks and needs no lockup latch. The flops of each
clock are ordered along a serpentine of 100 um bands and cut into chains of
equal length. The stages of each synchronizer (flops inside an instance named
``u_*sync*``) stay together in data order, so that no chain starts or ends
inside a synchronizer and every stage but the last feeds only the next. Each
tail replaces the tie cell on its ``scan_out`` port through an AND gate with
``scan_en``, so that ``scan_out`` reads 0 in functional mode, and ``scan_en``
drives every scan enable. At commit 98aa73f the 5,079 flops give eight chains of 623
or 624 flops on ``core_clk`` and one of 92 on ``apb_clk``. The chain list
is written to ``3_3_scan_chains.txt`` in the flow's reports.

Clock tree
----------

``core_clk`` enters on the west edge. The tree builder takes it as a buffered
trunk, with a buffer every 200 um, to the centre of the registers and builds an
H-tree below it, with clusters of at most 8 registers within 50 um. The clock
gates hang from a separate tree, each with a small tree of its own. With a
buffer every 300 um the roots of the PLC detector's gated trees drove 16 to 32
buffers; with 200 um they drive 8.

Two faults of the built tree are mended in the same stage
(``flow/clock_repair.tcl``, from ``flow/post_cts.tcl``), before timing repair:

- The builder leaves the H-tree's upper branch points unbuffered where their
  segments are shorter than the buffer distance, so the root of the small
  ``apb_clk`` tree (95 sinks) drives all 16 leaf buffers. Every tree buffer
  over the fanout limit of 8 has its loads split by position between new
  buffers, each at the centre of its group.
- A few registers sit on upper tree nets or far from their leaf buffer, and
  their clock pins broke the 150 ps slew limit after routing. Register clock
  pins over 0.085 ns at the slow corner on the placement estimate are fed
  from a buffer at their centre, before timing repair and once more after
  it, since repair moves and resizes flops. The post-route ECO repairs no
  clock net: it fails on a register clock pin over 0.165 ns at the slow
  corner on sign-off's extraction, its bar for the limit of 150 ps at the
  typical corner. Over the 1,052 clock nets of release 1.0, routing added at
  most 0.079 ns to a net's worst register clock slew on the tree stage's
  estimate, so the bar is 0.165 - 0.079 ns, rounded down.
  ``scripts/clock_leaf_slews.tcl`` writes the figures and
  ``scripts/clock_leaf_compare.py`` pairs them.

The SRAM clock pins are taken off ``core_clk`` before the tree is built and
joined to it afterwards (``flow/sram_clock.tcl``). Each SRAM is joined to the
tree net, through a buffer of its own or straight, that makes its clock lead
its read-data capture flops by 0.2 to 0.5 ns. The join measures up to three
candidates and takes the first within 0.08 ns of 0.35 ns, else the nearest to
0.35 ns, so that routing can move the lead either way. The read path, from the
clock to the read data registered next to the pins, binds, and the lead gives
it that much more of the period. The address and control inputs give it up,
and so does the new error sum into the sum SRAMs, which is written from a
register beside each macro. ``scripts/sram_clock_lead.tcl`` checks the leads
on the routed block.

After the tree the flow reads the SDC again with ``clock_tree_built`` set, so
that port budgets count from the built tree, and repairs setup and hold.

Spare cells and decap
---------------------

The core is cut into 200 x 200 um tiles from its lower-left corner. Every tile
whose free area (inside the L, outside the SRAMs, their halos and the
blockages) is at least half a tile gets one group of spare cells near its
centre, 84 groups on this floorplan. Each group holds the cells below, named
``spare_<column>_<row>_<cell>`` with columns and rows counted from 0 at the
lower-left tile.

.. list-table::
   :header-rows: 1

   * - Cells
     - Master
     - Connection
   * - ``tielo``, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - drive the group's nets ``spare_<column>_<row>_lo`` and ``_hi``
   * - ``inv_0``, ``inv_1``
     - ``sg13g2_inv_2``
     - inputs on ``_lo``, output open
   * - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - inputs on ``_lo``, output open
   * - ``a21oi``, ``o21ai``, ``mux2``, ``xor2``, ``buf_4``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_buf_4``
     - inputs on ``_lo``, output open
   * - ``flop_0``, ``flop_1``
     - ``sg13g2_sdfrbpq_1``
     - ``D``, ``SCD`` and ``SCE`` on ``_lo``, ``RESET_B`` on ``_hi``,
       ``CLK`` on the ungated ``core_clk`` tree, ``Q`` open

The gates, the tie cells and the two nets are dont_touch, so no repair
changes them. The spare flops are left free, because the tree builder cannot
take a dont_touch sink. They are sinks of the ``core_clk`` tree from the
start, so a metal-only change that uses one adds no load to a leaf, and they
join no scan chain. The spares are inserted by the clock tree stage's first
hook (``flow/spares.tcl``), after the chains are stitched and after the
globally placed database on which the starting utilization is judged, and
are legalized before the tree is built. ``scripts/check_spares.py`` checks
the groups, their cells and tiles, their ties, the flops' clock and their
absence from the chains on the database that sign-off judges.

Each tie cell drives all 28 tied inputs of its group. The Liberty default
fanout limit is 8, but the timer does not apply it to constant nets, so the
electrical checks do not report these nets.

A metal-only change rewires some spares and writes the list of the spares it
uses as JSON beside its database (``metal_1_2_spares.json`` from the metal
stage in ``eco/``, which runs at commit a0550b3).
Each used spare is listed with its group and master, each rewired input with
the net it joins and the tie net it left, each moved load with its new net,
and the nets that the change touches. You pass the list to the check with
``--used FILE``. The check
then prints the used and free spares per master and the groups in use, keeps
the rules above for every spare that the list leaves out, and adds a check of
the used ones.

.. list-table::
   :header-rows: 1

   * - Pins of a used spare
     - Rule
   * - tied inputs in the list
     - on the net that the list gives, and the tie net that the list says it
       left is the pin's own tie in its group
   * - other tied inputs
     - on their tie net, as on a free spare
   * - output
     - drives a net that the list names as changed, alone, with at least one
       load
   * - ``CLK``, ``SCD``, ``SCE`` of a flop
     - ``CLK`` on the ungated ``core_clk`` tree, ``SCD`` and ``SCE`` tied low,
       and ``Q`` feeds no ``SCD``, so the flop stays out of every chain

A used flop must be dont_touch like the gates, because its leaf is built and
no repair may resize or move it. A spare that is wired but not in the list
fails, and so does a moved load that is not on its new net. An input can move
to its group's other tie net (``spare_3_4_mux2/A0`` went to ``_hi`` in the
metal stage), since a tie net must still be driven by its tie cell alone and
reach only its own group's spares. Given a used list,
``tests/spare_fault/run.sh`` checks that a listed input put back on its tie, an
unlisted input moved onto a design net and a wired spare left out of the list
each fail.

Decap is inserted before detailed routing (``flow/decap.tcl``). In every gap
of every row, outside the hard blockages, decap cells (``sg13g2_decap_8``,
then ``sg13g2_decap_4``) fill half of the free sites from the gap's left end.
The other half of each gap stays free in one piece for the post-route ECO's
new and resized cells, and the fill after routing takes the rest. Decap is
placed locked, so the ECO never moves it, and the ECO removes and restores
only ``sg13g2_fill_*``. ``scripts/decap_capacitance.sh`` gives 35.47 fF for
``sg13g2_decap_8`` and 17.92 fF for ``sg13g2_decap_4`` at the typical corner
(an AC simulation with the kit's device models).

Wire parasitics
---------------

Every estimate from placement on uses ``flow/set_rc.tcl``, fitted to
sign-off's extraction of run D (62,697 routed nets of 5 um or more, record
``2026-12-20-wire-rc``). Sign-off extracts once and scales capacitance by 1.12
at the slow corner and 0.88 at the fast one, and the file does the same.

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacitance, slow (fF/um)
     - Resistance (ohm/um)
     - Platform's capacitance (fF/um)
     - Platform's resistance (ohm/um)
   * - Metal2
     - 0.145
     - 0.44
     - 0.169
     - 2.54
   * - Metal3
     - 0.190
     - 0.45
     - 0.183
     - 1.54
   * - Metal4
     - 0.152
     - 0.43
     - 0.166
     - 0.63
   * - Metal5
     - 0.166
     - 0.44
     - 0.086
     - 0.68

Cuts are 20 ohm for Via1 to Via4, as the technology LEF gives them, where the
platform's file sets 2 ohm. The fit predicts a net's resistance to within
0.5% and its capacitance with a median of 0.94 and a 10th to 90th percentile
of 0.75 to 1.21, since coupling depends on the neighbours. Dense buses on
Metal5 extract up to 42% above the fitted figure, which no per-layer value
can follow, so the margins of the repairs before routing stay (30% on slew
and capacitance, 0.2 ns on setup at global route).

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the globally
placed database, in OpenROAD's Python. It prints one line a check and fails on
any miss, or on a check that cannot run. It checks the outline, utilization
against 52 +/- 2%, each SRAM's position and the side its pins face (from the
pin shapes), the clearance in front of every pin edge, the halos and channel
blockages, the notch, the pin sides, the routing layers (TopMetal2 empty), and
the chains: their count, their clocks, their balance, their ends and
``scan_en``. Before legalization a cell may straddle a blockage edge, so on a
globally placed database the notch check judges rows, macros, pins and wires,
and counts the cells that straddle the notch. On a legalized database it
judges every cell. The targets are typed into the script, apart from the
flow's settings that it reads from ``flow/config.mk``.

Utilization is held at the start, on the globally placed database: standard
cells after scan replacement, and the macros, over the core L. When the check
judges a later database (``make own-checks``), it takes the placed one as its
start and prints the later figure beside it, since the tree, the repairs and
the ECO add cells that the target does not count.

``make check-floorplan-fault`` runs the same check on a copy with S1 turned
from MX to R0, and once more with 3,000 ``sg13g2_buf_16`` cells added to the
start. The first copy must fail on S1's pin side and on its clearance, the
second on utilization, while the placed database passes.
