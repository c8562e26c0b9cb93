Wire RC against sign-off extraction
===================================

Run D of the second full pass was sized on global-route parasitics from the
platform's layer RC and then missed setup by 1.332 ns on 79 endpoints at
sign-off. A flop output repaired to 70% of its 300 fF limit on the estimate
read 308 fF in sign-off's extraction. This record compares the platform's wire
RC with what sign-off's extraction of run D implies, net by net, and proposes
a replacement layer RC file (``flow/set_rc.tcl``) for the flow's
``LAYER_PARASITICS_FILE``.

Method
------

Every step is a mode of ``scripts/rc_correlation.py``, which you run under
``openroad -python`` from the repository root. Outputs are in the build folder
of this branch (``build/``).

.. list-table::
   :header-rows: 1

   * - Step
     - Reads
     - Gives
   * - ``routed``
     - run D, ``base/6_final.odb``
     - routed length per layer and via count per cut layer of each signal and
       clock net, from the wire decoder
   * - ``estimate``
     - run D, ``base/5_1_grt.odb``, slow and fast Liberty, ``func.sdc``, a
       layer RC file
     - ``estimate_parasitics -global_routing`` written as SPEF, setup
       figures, guide length of each net
   * - ``extracted``
     - ``base/6_final.odb`` with sign-off's slow SPEF of run D
     - setup figures on sign-off's parasitics
   * - ``fit``
     - the above and sign-off's slow SPEF
     - unit R and C per layer, estimate-to-extraction ratios

Sign-off extracts once with OpenRCX and the kit's pattern rules and writes the
same extraction for every corner, with ``*C_UNIT`` set to 1.12 pF at the slow
corner, 1 pF at typical and 0.88 pF at fast. The platform's file has no such spread. The fit
therefore uses the nominal capacitance (the slow SPEF with its scale taken
out), and the proposed file applies the scale per corner.

Each net's capacitance is the ``*D_NET`` total, which equals ground plus
coupling capacitance on all 77,850 nets. The SPEF carries no pin capacitance.
``report_net`` on ``_0100_`` and ``_0001_`` gives wire capacitances of 1.02 fF
and 2.79 fF, which are the SPEF totals times 1.12. Resistance is the sum of
``*RES``. The fit takes nets with at least 5 um of wire (62,697 of 77,850) and
weights every net by its own extracted value, so it minimizes the relative
error. Cut resistances are taken from the kit's technology LEF (20 ohm for
Via1 to Via4) and subtracted before the resistance fit.

Guide length is the centre-to-centre length of each net's guide boxes in
``5_1_grt.odb`` (the longer side less the shorter one, per box).

Unit values
-----------

Run D routes its signals on Metal2 to Metal5 and uses no Metal1 or top metal.
Resistance is in kohm/um and capacitance in pF/um, the units of the platform
file.

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length (um)
     - Platform C
     - Extracted C, nominal
     - Extracted C, slow
     - Platform R
     - Extracted R
   * - Metal2
     - 1,084,397
     - 1.691e-4
     - 1.295e-4
     - 1.451e-4
     - 2.535e-3
     - 4.406e-4
   * - Metal3
     - 1,713,218
     - 1.828e-4
     - 1.693e-4
     - 1.896e-4
     - 1.543e-3
     - 4.474e-4
   * - Metal4
     - 887,721
     - 1.665e-4
     - 1.357e-4
     - 1.520e-4
     - 6.314e-4
     - 4.341e-4
   * - Metal5
     - 903,555
     - 8.574e-5
     - 1.485e-4
     - 1.663e-4
     - 6.841e-4
     - 4.415e-4

The platform gives Metal5 about half the capacitance that sign-off extracts,
and it gives Metal2 and Metal3 3.4 to 5.8 times the resistance. It also sets
Via1 to Via4 at 2 ohm a cut, where the LEF and sign-off use 20 ohm. Fitted
freely, the via terms come out at 20.0 to 20.1 ohm, which confirms the LEF
figure. Note that the platform file writes its via figure into the database,
so ``6_final.odb`` carries 2 ohm for these cuts.

The fit predicts resistance to within 0.5% on 80% of the nets, because
extracted resistance is a sheet value times length. Capacitance scatters more,
since coupling depends on the neighbours:

::

   [rc_correlation] nets in the fit: 62697 of 77850 routed
   [rc_correlation] fit quality, predicted over extracted: C median 0.938 p10 0.746 p90 1.213, R median 0.998 p10 0.995 p90 1.000
   [rc_correlation] free fit of Via1..Via4 ohms per via: 20.12 20.00 20.11 20.07

Estimate against extraction
---------------------------

The table gives the estimate at global route over sign-off's slow-corner
extraction of the same net, as the median with the 10th and 90th percentiles.
Nets are classed by routed length. All 77,850 nets exist in both databases.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - C, platform RC
     - R, platform RC
     - C, proposed RC
     - R, proposed RC
     - Routed over guide length
   * - under 20 um
     - 47,364
     - 2.15 (1.19-4.63)
     - 0.58 (0.37-1.02)
     - 1.93 (1.07-4.13)
     - 1.54 (1.02-2.04)
     - 0.86 (0.44-1.45)
   * - 20 to 100 um
     - 18,281
     - 1.27 (0.97-1.72)
     - 0.77 (0.53-1.44)
     - 1.18 (0.91-1.60)
     - 1.31 (1.05-1.53)
     - 1.04 (0.90-1.26)
   * - 100 to 500 um
     - 9,452
     - 1.07 (0.72-1.35)
     - 0.89 (0.65-2.02)
     - 1.05 (0.85-1.31)
     - 1.18 (1.05-1.33)
     - 1.02 (0.99-1.10)
   * - 500 um and over
     - 1,369
     - 0.78 (0.45-1.22)
     - 1.04 (0.80-1.71)
     - 0.96 (0.73-1.27)
     - 1.10 (1.01-1.17)
     - 1.01 (1.00-1.02)
   * - clock
     - 1,384
     - 1.19 (0.90-1.58)
     - 0.84 (0.65-1.38)
     - 1.14 (0.91-1.51)
     - 1.25 (1.12-1.44)
     - 1.01 (0.94-1.13)

The estimate is short only on long nets, and by capacitance. Routed wires are
not materially longer than their guides. Over all signal nets the routed
length is 1.011 times the guide length, and above 500 um the 90th percentile
is 1.02. A length scale or detour margin is therefore not proposed. The
shortfall comes from the unit capacitance, mainly Metal5, which carries most of
the long nets, and from the 12% slow-corner spread. Short nets are
overestimated by about a factor of two, because the estimate wires each pin to
its gcell centre. That error is pessimistic and costs area, not timing.

The nets that broke their capacitance limit at sign-off are long Metal5 runs.
For example, the net of ``coef_write_window_index[3]`` (net
``coef_write_window_index[15]``) has 1,232 um of its 1,569 um on Metal5 against
a guide length of 1,555 um. Its extracted capacitance is 2.37e-4 pF/um at the
slow corner, 42% above the fitted Metal5 figure, because the bus runs beside
its neighbours.

.. list-table::
   :header-rows: 1

   * - Driver pin
     - Wire C, platform RC (pF)
     - Wire C, proposed RC (pF)
     - Wire C, sign-off SPEF (pF)
   * - ``coef_write_window_index[3]$_DFFE_PN0P_/Q``
     - 0.1638
     - 0.2582
     - 0.3717
   * - ``coef_write_window_index[11]$_DFFE_PN0P_/Q``
     - 0.1401
     - 0.2447
     - 0.3637
   * - ``coef_write_window_index[9]$_DFFE_PN0P_/Q``
     - 0.1638
     - 0.2587
     - 0.2917
   * - ``_2852_/Y``
     - 0.1074
     - 0.1932
     - 0.3327
   * - ``u_table_group0/_2110_/Y``
     - 0.1203
     - 0.2308
     - 0.3223
   * - ``fanout10782/X``
     - 0.1589
     - 0.2535
     - 0.3041

With the proposed RC five of these six nets exceed 210 fF (70% of the 300 fF
limit) with their pins, so the flow's 30% capacitance margin would have
repaired them. The sixth (``_2852_/Y``) reaches 200 fF. With the platform's RC
none of them exceeds 183 fF. The margin should
stay, because 10% of the nets extract at least 1.34 times the fitted value.

Proposed RC
-----------

``flow/set_rc.tcl`` sets the fitted unit values per layer, the nominal
capacitance times 1.12 for the ``slow`` corner and times 0.88 for ``fast``,
and the LEF's cut resistances (Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2
2.2 ohm). ``set_wire_rc`` takes the length-weighted mean over the routed
layers, 1.49263e-4 pF/um nominal for signal nets and 1.49881e-4 pF/um for clock
nets, with 4.42e-4 kohm/um for both. Metal1 keeps the platform's values, since
no signal wire of run D is on Metal1. The file names the corners ``slow`` and
``fast``, so it must be used with ``CORNERS = slow fast``.

Setup at the slow corner
------------------------

All four sessions read the slow and fast Liberty files (with the SRAM views),
``func.sdc`` with propagated clocks and on-chip variation, and report the
worst setup slack. The failing endpoint count is the number of violated lines
of ``report_checks -format end`` over all path groups, which is not how
sign-off counts them, so compare it only between these sessions.
``5_1_grt.odb`` already carries the repairs done on the platform's RC, so the
global-route rows show how well each RC predicts the routed result, not what a
flow run with the proposed RC would reach.

.. list-table::
   :header-rows: 1

   * - Session
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - ``5_1_grt.odb``, global-route estimate, platform RC
     - -0.837
     - -23.123
     - 155
   * - ``5_1_grt.odb``, global-route estimate, proposed RC
     - -0.854
     - -63.902
     - 299
   * - ``6_final.odb`` with sign-off's slow SPEF
     - -1.405
     - -56.183
     - 158
   * - sign-off of run D
     - -1.332
     - not read
     - 79

The proposed RC brings TNS from 41% to 114% of the figure on sign-off's
parasitics, but it moves the worst slack by only 0.017 ns. The worst path is
therefore set by nets whose own coupling is above the fitted mean, which no
per-layer value removes.

The worst capacitance check on the estimate is an SRAM read data pin in both
cases (``u_table_group1/u_coef_bank1/u_macro/A_DOUT[5]`` at 53.5 of 64 fF with the platform
RC, ``u_table_group1/u_coef_bank0/u_macro/A_DOUT[10]`` at 64.6 of 64 fF with the proposed
one). On sign-off's SPEF it is the net of
``coef_write_window_index[3]$_DFFE_PN0P_/Q`` at 390.3 fF against 300 fF.

::

   [rc_correlation] timing, routed with sign-off extraction
   worst slack max -1.405
   tns max -56.183
   gen_lane[0].u_channel_estimator/coef_write_window_index[3]$_DFFE_PN0P_/Q    0.3000    0.3903   -0.0903 (VIOLATED)

What was not checked
--------------------

- The fit was made on run D alone and was not checked against run F2 or its
  extraction.
- No flow run was made with ``flow/set_rc.tcl``, so its effect on repair,
  area and the routed result is not known.
- The fast corner was not timed, and the hold effect of the 0.88 scale was
  not examined.
- The worst-slack path under each RC was not traced to its nets.
- This session's figure on sign-off's SPEF (-1.405 ns) differs from
  sign-off's -1.332 ns. The session reads the SDC in its own way and was not
  reconciled with sign-off's setup.
- Only the six listed nets were compared for capacitance. The worst
  standard-cell capacitance net of each estimate was not ranked.

Outcome
-------

``flow/set_rc.tcl`` became the flow's wire RC (``LAYER_PARASITICS_FILE``) for
the third full pass. On its run G the global-route estimate after repair read
-0.686 ns and the routed database -1.393 ns, so the fitted RC did not bring
setup before routing within 0.2 ns of routed setup; the record
``2026-12-20-third-full-pass`` gives the path and its cause.
