Release 1.0
===========

Release 1.0 of ``mer_analyzer`` is commit 1b1b93f. It was built and judged in
a fresh clone of that commit with an empty ``build/``, by three commands run
one after the other, each once, at the flow's fixed 8 threads:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/mer_analyzer.toml --release
   make views

The clone was not updated while it ran. Lock was judged this time, because
the clone was made where ``signoff`` finds the locked limits, so no check was
left out for the clone's location.

Verdicts
--------

``make signoff`` rebuilt the block from the RTL through synthesis, the flow
and the post-route ECO, ran the whole sign-off on the ECO database, wrote
``runs/signoff.csv`` and then ran the project's own checks. It started at
03:05 UTC and exited 0 after 4 hours 7 minutes. The sign-off run ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 344 s
   PASS  lvs          11 of 11 items passed, 1344 s
   PASS  drc          3 of 3 items passed, 1921 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mer_analyzer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run --release`` then judged the same database against the release
bars and compared its 18 figures with the ``runs/signoff.csv`` just
written:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 422 s
   PASS  lvs          11 of 11 items passed, 1400 s
   PASS  drc          3 of 3 items passed, 1958 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mer_analyzer: 30 passed; not applicable: frozen, rebuilt, levels, faults

It exited 0 after 33 minutes. Frozen, rebuilt, levels and faults have nothing
to judge in this block: the configuration freezes no view, lists no rebuilt
view and no fault case, and has no hardened block.

``make views`` extracted the ECO database again, wrote the views into
``build/views`` and read each one back (lines from its log):

.. code-block:: text

   views: wrote build/views/mer_analyzer.lef
   views: wrote build/views/mer_analyzer.v
   views: func: wrote build/views/mer_analyzer_func.sdc
   views: shift: wrote build/views/mer_analyzer_shift.sdc
   views: slow: wrote build/views/mer_analyzer_slow.lib
   views-check: GDS extent 0.000 0.000 3550.000 2220.000 um, LEF size 3550.0 by 2220.0 um
   views-check: LEF has 244 signal pins and supplies VDD VSS
   views-check: obstruction on TopMetal1: 6462420 um2
   views-check: func slow setup WNS 0.0288 ns, sign-off 0.0288 ns, difference +0.0000 ns, agrees
   views-check: func fast hold WNS 0.0568 ns, sign-off 0.0568 ns, difference -0.0000 ns, agrees
   views-check: shift typ setup WNS 5.3433 ns, sign-off 5.3419 ns, difference +0.0014 ns, agrees
   views-check: every view read back

It exited 0 after 8 minutes. The netlist, SPEF and SDC as handed off time
within 1.5 ps of sign-off's figures in both modes at every corner, the same
twelve figures as on run G (record ``2026-12-20-views``, section Rerun on run
G). The LEF, netlist, SDC and Liberty files are identical to those written
from run G, and the SPEF files differ only in their date line.

Same database as run G
----------------------

Run G of ``2026-12-20-third-full-pass`` built commit b0a2e96 the same way.
The commits from b0a2e96 to 1b1b93f change documents, records and
``signoff/pending`` only, and the flow repeats exactly at a fixed thread
count, so the release run rebuilt run G's databases bit for bit (first 16
hex digits of each file's sha256):

.. list-table::
   :header-rows: 1

   * - Stage result
     - Release 1.0 and run G
   * - ``1_2_yosys.v`` (synthesis)
     - ``340a8a95e20fdf6d``
   * - ``3_3_place_gp.odb`` (global placement)
     - ``e88780c0eb21ed9d``
   * - ``4_cts.odb`` (clock tree)
     - ``f9078b8f54df0dbd``
   * - ``5_1_grt.odb`` (global route and repair)
     - ``8aae14329140f313``
   * - ``5_2_route.odb`` (detailed route)
     - ``0b5f726ee3abaa5f``
   * - ``6_final.odb``, ECO variant (the database that sign-off judges)
     - ``c600ab7ae3b1ff7c``
   * - ``6_final.gds``, ECO variant, with the GDS header dates zeroed
     - ``1a4d52c4277597e4``

The GDS files differ only in their creation dates. The written
``runs/signoff.csv`` is identical to the one run G wrote, and of the 93
figures in sign-off's report only the RTL simulation's run time differs. The
layout picture drawn by ``scripts/gds_image.py`` from the released GDS is
identical to run G's, byte for byte. Every figure and path in run G's record
therefore holds for release 1.0 and is not repeated here beyond the table
below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
   * - Setup, worst over modes and corners
     - +0.029 ns (``func``, slow corner; -1.393 ns before the ECO)
   * - Hold at the fast, typical and slow corners
     - +0.057, +0.140 and +0.259 ns
   * - ECO
     - three rounds, 517 and 126 cells changed, the third clean; 6,389 s
   * - Flow stages before the ECO
     - synthesis 270 s, floorplan 69 s, placement 471 s, clock tree 549 s,
       routing 3,901 s, final report and GDS 451 s
   * - Register clock slew
     - 118.5 ps at most (typical corner, limit 150)
   * - IR drop
     - 0.20% on VDD, 0.14% on VSS at 54.4 mW
   * - Cell area, utilization
     - 1.136 mm2; 53.6% at global placement, 56.4% on the ECO database
   * - Coverage, mutants
     - 98.8% of lines, 97.6% of branches; 28 of 30, 19 of 20 in control
   * - Gate-level simulation
     - 24 of 24

The project's own checks, run by ``make signoff`` after the sign-off run:

.. code-block:: text

   SCAN SHIFT PASS
   FOUR-STATE PASS
   48 result beats compared (8 summaries), 0 differ
   8197 APB reads compared, 0 differ
   NETLISTS PASS  both runs pass and agree, in 191 s
   17 of 17 SRAM clock pins lead their capture flops by 0.2 to 0.5 ns
   28 of 28 checks passed

The netlist comparison is exit criterion 2 on the released netlist. The IHP
netlist written from the ECO database and the sky130 reference netlist both
ran the sustained run of eight 4K symbols at 4096-QAM with an exclusion band,
with 0 input stall cycles, 2,048 cycles a symbol and a summary latency of 12
cycles, and gave identical result beats and APB reads. The SRAM clock leads
run from 0.293 to 0.459 ns, and the map SRAM leads by 0.306 ns.

Left out or estimated
---------------------

Sign-off passed with these notes, which say what it left out or estimated.
They are the same as run G's:

- The kit's extra DRC rules were not run, as ``signoff`` does at a release of
  over 10,000 cells. A separate run passed them (below).
- Density was not checked, and the SRAMs are black boxes to DRC.
- Equivalence compared functional mode only (``scan_en`` and ``test_mode``
  at 0), not the ``scan_out`` ports, and 31 of its 22,304 compare points rest
  on 20,000 random cycles rather than a proof.
- The extraction rules are nominal only, and the slow and fast corners scale
  their capacitance by 1.12 and 0.88.
- Power takes its activity from a run without cell delays, so glitch power is
  left out. IR drop is static.
- Two mutants were set aside by the tool's rule without proof.

The kit's extra DRC rules ran beside the release run on run G's GDS, with
the tool's time-out raised sevenfold, and every partition ended with 0 markers. The latch-up partition (LU.c and
LU.c1) took 16,071 s and the well and active partition 8,704 s, on one core
each; the DRC check ran 862 rules against the 590 of the main decks and
passed in 16,516 s:

.. code-block:: text

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   PASS  drc          3 of 3 items passed, 16516 s

That run used a configuration of its own (the project's, with
``decks.extra_rules = true`` and ``patience = 7``) and ``--only drc``, so it
is a separate DRC run and not part of the release verdict. The GDS it read is
the released layout, since the two files differ only in their dates.

Open
----

Two items left open by run G stay open, with the same figures: setup before
routing misses routed setup by 0.7 ns on the register read paths, and the ECO
still feeds one register clock net (0.171 ns against 0.165 ns). The README
lists them with their causes. LU.c, the third, is now known to pass on the
released layout.
