Hand-off views
==============

``make views`` writes the views that the chip team integrates, from the
database that sign-off judges, and reads each of them back with the tool that
will consume it. This run was made on a stand-in: the post-route ECO database
of run F2 (``6_final.odb`` with sha256 ``d852a9c3a1a09966``), which sign-off
judged last and left open, not signed off. Every figure below is from that
database and will be rerun on the released one.

Views
-----

The views are written to ``build/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Layout
     - ``mer_analyzer.gds``
     - copy of the ECO variant's ``6_final.gds``
   * - Abstract
     - ``mer_analyzer.lef``
     - ``scripts/views/export.tcl`` (OpenROAD)
   * - Netlist
     - ``mer_analyzer.v``
     - ``scripts/views/export.tcl`` (OpenROAD)
   * - Timing models
     - ``mer_analyzer_{slow,typ,fast}.lib``
     - ``scripts/views/timing_model.tcl`` (OpenROAD), one session a corner
   * - Parasitics
     - ``mer_analyzer_{slow,typ,fast}.spef``
     - copies of sign-off's extraction of the same database
   * - Constraints
     - ``mer_analyzer_{func,shift}.sdc``
     - ``scripts/views/write_sdc.tcl`` (OpenSTA), generated from the project's SDC

``make views`` depends on ``make eco``. It runs ``signoff run --only
parasitics`` on the ECO database, then ``make views-only``, which writes the
views from that database and extraction, and then ``make views-check``. To
write views from a database and extraction that already exist, you can call
``make views-only VIEWS_PARASITICS=DIR`` directly.

Abstract
~~~~~~~~

ORFS's ``do-generate_abstract`` calls ``write_abstract_lef
-bloat_occupied_layers``. On this database it obstructs the whole 3550 by 2220
um bounding box on every layer that holds a shape, TopMetal2 included, and on
``LOCKED``, ``LOCKED1``, ``LOCKED2`` and ``GatPoly``. The TopMetal2 shape is the
obstruction that OpenROAD reserves in the notch of the L-shaped die, so the
chip could neither route TopMetal2 over the block nor use the notch. Without
``-bloat_occupied_layers`` it lists about 15,200 single shapes instead.

.. list-table::
   :header-rows: 1

   * - Layer
     - ``-bloat_occupied_layers``
     - ``mer_analyzer.lef``
   * - Metal1 to Metal5, TopMetal1
     - bounding box
     - die outline (L)
   * - TopMetal2
     - bounding box
     - none
   * - ``LOCKED``, ``LOCKED1``, ``LOCKED2``, ``GatPoly``
     - bounding box
     - none
   * - ``OVERLAP``
     - none
     - die outline (L)

``export.tcl`` therefore keeps the pins of ``write_abstract_lef`` and writes the
obstructions itself: one polygon that follows the die outline on Metal1 to
Metal5 and on TopMetal1, where the power grid is, and the same polygon on
``OVERLAP``. TopMetal2 carries nothing. Before it writes the LEF, the script
fails if the layout has a shape on TopMetal2 inside the outline. The signal
pins are on Metal2 and Metal3 at the die edges, and VDD and VSS are the
TopMetal1 stripes of the core grid.

Netlist
~~~~~~~

``mer_analyzer.v`` is written from the database without the cells that have no
signal pin, which are only ``sg13g2_fill_1`` and ``sg13g2_fill_2`` here. Tie
cells and the 1,006 antenna diodes (``sg13g2_antennanp``) stay, because the
SPEF names their pins and the kit has a simulation model for the diode. The
netlist serves both gate-level simulation and timing. It has the same cells as
sign-off's own export of the database. ORFS's ``6_final.v`` leaves the antenna
diodes out and is not handed off.

Parasitics
~~~~~~~~~~

Sign-off extracts the routed database once with the kit's OpenRCX rules and
writes it three times, with the capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast one. These three files are handed off, because sign-off
times the block with them. The flow's own ``6_final.spef`` is the same extraction
at nominal capacitance, equal to the typical file apart from the path divider
and 400 clock-tree names in which it escapes the slash. It has no slow or fast
version and is not handed off. The extraction run for this record, with the
command that ``make views`` uses, gave files equal to those of the last full
sign-off run apart from the date line.

The clock-tree builder escapes the slash in the names of its nets and buffers
under a kept module (200 nets and 200 instances), while the SPEF writes them
plain. ``timing_model.tcl`` renames them in its own session before it reads the
SPEF, and the netlist already has the plain form. Reading the SPEF then leaves
718 drivers unannotated and none partially. These are drivers without a
load, such as unused SRAM outputs, the clock tree's dummy loads and unread
inputs, and OpenSTA finds the same 718 when it reads the netlist with the SPEF.

Constraints
~~~~~~~~~~~

``write_sdc.tcl`` loads the netlist with all three corners and their SPEF,
sources the project's SDC after the clock tree, and writes it again line by
line. It removes the ``source`` of the sign-off helper and the ``set`` lines,
puts in each variable's value, keeps ``set_propagated_clock`` without its
condition and fails on any line that it cannot expand. Every port delay then
counts from a named register clock pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin (all corners)
     - Sign-off's pins (slow, typ, fast)
   * - ``core_clk``
     - ``u_cpe_tracker/applied_sin[2]``
     - ``gen_lane[0].u_channel_estimator/slot_w_end[194]``,
       ``u_sc_input.beat_data[39]``, ``u_table_group0/u_sum_bank1/read_data[7]``
   * - ``apb_clk``
     - ``u_apb_slave.xfer_address[11]``
     - ``u_apb_slave.xfer_address[7]``, ``u_apb_slave.xfer_strobe[2]``,
       ``u_apb_slave.xfer_write_data[28]``

The table gives the registers by instance, and the SDC names their ``CLK``
pins. Sign-off picks the register nearest the mean arrival at each corner in a
session of its own. The handed-off SDC must name one register for every
corner, so it takes the one whose worst offset from the mean over the three
corners is smallest. Port paths are where this choice enters the timing
comparison below. The header of each generated file names its generator, its
source and the database. The files contain no project or machine path.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in an OpenROAD session of its own, from the
signed database and that corner's SPEF, because with several corners loaded
the fast model took the slow corner's clock-to-output. The SRAMs use the
kit's views at each corner (fast at -55 C). Both SRAMs have views at all
three corners, so no figure rests on a typical-only view.

The models are written in functional mode from the generated functional SDC,
with ``set_driving_cell`` and ``set_load`` left out, since the model would fold
the driver into every input arc. The source latency is set to zero as ORFS
does. ``write_timing_model`` writes VDD and VSS as data inputs, which the
netlist does not have, so the script turns them into ``pg_pin`` groups with a
``voltage_map`` at the corner's voltage.

In functional mode 14 ports have no arc: ``apb_paddr[0]``, ``apb_paddr[1]``
and ``apb_penable``, which the block does not read, ``scan_en`` and
``test_mode``, which case analysis holds, and ``scan_out[0]`` to
``scan_out[8]``, which are constant 0. Shift-mode timing of the scan ports is
given by the netlist, the SPEF and the shift SDC, and not by the models.

Read-back
---------

``make views-check`` runs ``scripts/views/readback_gds.py`` in KLayout,
``readback_abstract.tcl`` in OpenROAD and ``readback_timing.tcl`` in OpenSTA
for each mode and corner. A missing or empty view, a read error or a failed
comparison stops it with a non-zero status. It was run as:

.. code-block:: text

   signoff run signoff/mer_analyzer.toml --only parasitics -D results=build/flow/results/ihp-sg13g2/mer_analyzer/eco -j 2 --out build/views-work/signoff
   make views-only VIEWS_PARASITICS=build/views-work/signoff/parasitics
   make views-check VIEWS_SIGNOFF_REPORT=<last full sign-off run>/report.json

The extraction took 421 s, ``views-only`` 2 min 41 s and ``views-check`` about
a minute. The ECO files were copied into the checkout's ``build/flow`` for the
run.

GDS, LEF and models
~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   views-check: GDS top cells ['mer_analyzer']
   views-check: GDS extent 0.000 0.000 3550.000 2220.000 um, LEF size 3550.0 by 2220.0 um
   views-check: GDS shapes on TopMetal2 by datatype: {}
   views-check: netlist has 244 ports
   views-check: LEF has 244 signal pins and supplies VDD VSS
   views-check: signal pin shapes on Metal3: 177
   views-check: signal pin shapes on Metal2: 67
   views-check: supply pin shapes on TopMetal1: 139
   views-check: obstruction on TopMetal1: 6462420 um2
   views-check: slow model mean clock-to-output 2.086 ns over 101 arcs
   views-check: typ model mean clock-to-output 1.341 ns over 101 arcs
   views-check: fast model mean clock-to-output 0.930 ns over 101 arcs

The LEF is read over the platform's technology LEF. Its 244 signal pins match
the netlist's ports by name, and each lies on the die outline. The
obstructions on Metal1 to Metal5 and TopMetal1 each cover 6,462,420 um2, the
area of the L, and TopMetal2 has none. Each model reads in OpenROAD with the
netlist's 244 ports as pins, and has setup, hold and clock-to-output arcs for
both clocks (127 setup, 125 hold and 101 clock-to-output). The same 14 ports
lack arcs in all three, and the mean clock-to-output falls from slow to fast.

Netlist, SPEF and SDC
~~~~~~~~~~~~~~~~~~~~~

OpenSTA reads the netlist, the corner's SPEF and the mode's SDC with no
warning (a warning fails the check). Its worst slacks are compared with the
figures ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` of
sign-off's report. A difference of up to 0.010 ns is accepted.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Sign-off (ns)
     - Hold WNS (ns)
     - Sign-off (ns)
   * - func
     - slow
     - 0.0278
     - 0.0278
     - 0.1579
     - 0.1579
   * - func
     - typ
     - 2.0789
     - 2.0819
     - 0.0971
     - 0.0971
   * - func
     - fast
     - 3.0119
     - 3.0168
     - 0.0502
     - 0.0502
   * - shift
     - slow
     - 3.0767
     - 3.0743
     - 0.1581
     - 0.1581
   * - shift
     - typ
     - 5.5075
     - 5.5106
     - 0.0971
     - 0.0971
   * - shift
     - fast
     - 6.8880
     - 6.8929
     - 0.0502
     - 0.0502

Functional setup at the slow corner and every hold figure agree to within
0.1 ps. The other five setup figures differ by 2.4 to 4.9 ps, and each of
those worst paths starts at a port (``res_tready`` in functional mode,
``core_rst_n`` in shift mode), whose delay counts from the common reference
register. None of the
worst paths starts or ends at an SRAM.

Fault cases
~~~~~~~~~~~

``scripts/views/fault.sh`` links the views into a folder of its own, puts in
one fault at a time and expects the read-back or the SDC generator to fail with
the matching message. The last case appends a ``foreach`` loop to a copy of
the functional SDC. Every case failed as it should:

.. code-block:: text

   fault: LEF without res_tlast failed as it should: views-check: FAIL port res_tlast of the netlist has no LEF pin
   fault: LEF height against the GDS failed as it should: ERROR: RuntimeError: views-check: FAIL the GDS extent differs from the LEF's size
   fault: typical SPEF missing failed as it should: Error: readback_timing.tcl, 32 views-check: build/views-fault/mer_analyzer_typ.spef is missing or empty
   fault: sign-off figure moved failed as it should: Error: readback_timing.tcl, 61 views-check: func slow differs from sign-off by more than 0.010 ns
   fault: SDC with a loop failed as it should: Error: write_sdc.tcl, 82 views: build/views-fault/looped.sdc:107: cannot expand 'foreach port {res_tready} { ... }'

``make views-check`` on the copy without ``res_tlast`` also stopped with
status 2.

Open
----

- ``make views`` itself was not run, because its dependency on ``make eco``
  would rebuild the flow in this checkout. Its three steps were run one by
  one as shown above.
- Nothing ties sign-off's ``report.json`` to the database. The comparison is
  against whichever full sign-off ran last, so you must run ``make signoff``
  on the same database before ``make views``.
- The models were not checked against the flat netlist in a top-level timing
  run, and cover functional mode only.
- The LEF pins carry no antenna data, and none was checked.

Rerun on run G
--------------

``make views-only`` (with sign-off's extraction of the ECO's last round,
which read the same database) and ``make views-check`` ran on the ECO
database of run G of ``2026-12-20-third-full-pass`` (commit b0a2e96), which
sign-off passed. Every view read back, with ``views-check: every view read
back`` as the last line. The GDS has one top cell, the LEF's 3,550 by 2,220 um
and no TopMetal2 shape. The LEF has the netlist's 244 pins (177 on Metal3, 67
on Metal2) and supplies on TopMetal1, and its obstruction on Metal1 to Metal5
and TopMetal1 covers 6,462,420 um2, the L. OpenSTA read the netlist, SPEF and
SDC of each mode and corner, against sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Sign-off
     - Hold (ns)
     - Sign-off
   * - func, slow
     - 0.0288
     - 0.0288
     - 0.2585
     - 0.2585
   * - func, typ
     - 2.0795
     - 2.0780
     - 0.1400
     - 0.1400
   * - func, fast
     - 2.9987
     - 2.9993
     - 0.0568
     - 0.0568
   * - shift, slow
     - 2.8182
     - 2.8170
     - 0.2585
     - 0.2585
   * - shift, typ
     - 5.3433
     - 5.3419
     - 0.1401
     - 0.1401
   * - shift, fast
     - 6.7753
     - 6.7758
     - 0.0568
     - 0.0568

Every figure agrees within 1.5 ps. The timing models were not checked against
the flat netlist in a top-level run.
