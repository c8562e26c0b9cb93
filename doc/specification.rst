MER analyzer specification
==========================

The MER analyzer measures the modulation error ratio of a DOCSIS 4.0 OFDM
downstream or OFDMA upstream channel. It takes the channelizer's FFT output,
two subcarriers a cycle, equalizes and derotates every subcarrier, slices it
to the nearest point of its constellation and accumulates the error power of
every subcarrier in a table. Every symbol gives a summary record, and a range
of subcarriers can be captured as constellation points. Both leave on the
result stream. The host configures the block, loads its tables and reads the
sums over APB.

The block is one level, ``mer_analyzer``, placed flat on IHP SG13G2 at
102.4 MHz. The same RTL is synthesized for sky130 as a reference and must give
bit-identical results. Only the SRAM and clock-gate wrappers differ between the
two kits. Ports, registers and record formats are in ``interface.rst``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``core_clk``
     - 9.765625 ns (102.4 MHz)
     - half the 204.8 MHz sample rate
   * - ``apb_clk``
     - 20 ns (50 MHz)
     - asynchronous to ``core_clk``

Each domain has its own active-low reset (``core_rst_n``, ``apb_rst_n``). It is
asserted asynchronously and released through a two-flop reset synchronizer in
its own domain. With ``test_mode`` high the synchronizers are bypassed, so the
tester drives the resets directly.

The sign-off modes are ``func`` and ``shift``. In ``shift`` both ``scan_en``
and ``test_mode`` are 1 and both clocks run at 25 MHz. Eight scan chains are
on ``core_clk`` and one on ``apb_clk``, so no chain mixes clocks.

Data flow
---------

``sc_input`` registers every accepted beat. The PLC detector sees every beat.
The lanes see only the beats inside the measurement window. ``LANES`` (1 or 2)
sets the number of lanes. With two lanes, lane 0 takes the even subcarrier of a
beat and lane 1 the odd one. With one lane, the lane takes the subcarrier of
the parity that holds the symbol's scattered pilots and covers the window in
two symbols. Without scattered pilots (not locked, or upstream) the parity
alternates at every symbol start, counted from the core reset (even in the
first symbol after it).

Each lane reads the subcarrier's class and profile from the subcarrier map and
its coefficient from the coefficient table, equalizes, derotates by the
previous symbol's common phase error (with one lane, in the phase reference of
the symbol's own parity), slices, computes the error power and
updates the subcarrier's error sum. The channel estimator updates the
coefficients from the pilots. The CPE tracker measures the phase of every
symbol from its continuous pilots. The symbol summary adds up the lanes' totals
and the result stream sends the records.

Subcarrier indices
------------------

A symbol arrives as ascending beats from index 0 with no gaps in the index,
although idle cycles may stand between beats. A beat carries subcarriers ``k``
and ``k+1``, where ``k`` (even) is ``sc_tuser[12:0]``. A 4K symbol has 2,048
beats and an 8K symbol 4,096. The beat with ``sc_tuser[13]`` set starts a
symbol and must carry ``k = 0``. The symbol's last beat is the one with
``k = N - 2`` (``N`` = 4,096 or 8,192).

The measurement window is 4,096 subcarriers wide and starts at subcarrier
``4096 * WINDOW`` (register ``CONTROL.WINDOW``, 0 for 4K). A subcarrier inside
the window has the window index ``r = k mod 4096``. The coefficient and sum
tables are addressed by ``r``. The map is addressed by the absolute index
``k`` and always covers all 8,192 subcarriers.

Subcarrier classes
------------------

Each map entry is one byte: bits 3:0 hold the profile ``b`` (bits per
subcarrier, 1 to 14) and bits 5:4 the class. Bits 7:6 are stored and ignored.

.. list-table::
   :header-rows: 1

   * - Class
     - Meaning
   * - 0
     - data
   * - 1
     - continuous pilot
   * - 2
     - host-loaded pilot (upstream probe pilot)
   * - 3
     - excluded (exclusion band, PLC, unused)

In the downstream mode (``CONTROL.UPSTREAM = 0``) and once the PLC detector has
locked, the subcarriers with ``(k - SP_OFFSET - c) mod 128 = 0`` are scattered
pilots, where ``c`` is the symbol count since lock, unless the map gives them
class 3. A scattered pilot overrides the map's class 0, 1 or 2 at that
subcarrier. A class 3 subcarrier carries no scattered pilot, because exclusion
bands, unused subcarriers and the PLC band have none in the signal. In the
upstream mode there are no scattered pilots.

A subcarrier is a pilot if it is a scattered pilot or of class 1 or 2. Every
subcarrier outside the exclusion bands is measured: a pilot, and a data
subcarrier whose profile is 1 to 14. A subcarrier of class 3 is never
measured. Only measured subcarriers add to the error sums and the symbol
totals.

Pilot reference signs
~~~~~~~~~~~~~~~~~~~~~

The reference of every pilot is ``2 * s(k)``, real, where ``s(k) = +1`` or
``-1``. The sign comes from a 13-bit shift register ``v[12:0]`` that is set to
all ones for ``k = 0`` and steps once per subcarrier:
``v' = {v[0] ^ v[1] ^ v[3] ^ v[4], v[12:1]}``. ``s(k)`` is ``-1`` where
``v[0]`` is 1 at subcarrier ``k``. Pilots carry twice the average data
amplitude (a 6 dB boost).

PLC preamble and lock
~~~~~~~~~~~~~~~~~~~~~

The PLC detector watches eight subcarriers from ``PLC_START`` (even). Its
preamble is eight symbols long. Symbol ``j`` (0 to 7) carries on PLC
subcarrier ``i`` (0 to 7) the BPSK value ``-1`` where bit ``8j + i`` of the
constant ``0xB5E319A64C7DF028`` is 1, else ``+1``, at the pilot amplitude.

For every symbol ``n`` and PLC subcarrier ``i`` the detector forms
``v = x_I(n) * x_I(n-1) + x_Q(n) * x_Q(n-1)`` from the raw input and keeps
``f(n, i) = 1`` where ``v < 0``. The expected pattern is
``g(j, i) = p(j, i) xor p(j-1, i)`` for ``j`` = 1 to 7, with ``p`` the preamble
bits. After the PLC band of symbol ``n`` the score is the number of the 56 bits
``f(n-7+j, i) = g(j, i)``. The detector locks when the score is at least
``PLC_THRESHOLD`` and ``CONTROL.PLC_ENABLE`` is 1. The symbol after the one
that locked has ``c = 0``. ``c`` counts every symbol start from then on
(modulo 128 for the pilot pattern). ``COMMAND.PLC_RELOCK`` clears the lock. The
detector needs seven earlier symbols, so it cannot lock before the eighth
symbol after reset or relock.

The lock decision takes 21 cycles. A symbol whose first beat is accepted fewer
than 21 cycles after the last beat of the locking band is not locked: it has no
scattered pilots and its summary shows it unlocked with ``c = 0``. It still
counts as the symbol with ``c = 0``, so the symbol after it has ``c = 1`` and
``c`` stays with the frame. With the band on the last beat of the symbol
(``PLC_START = N - 8``) the next symbol is locked in time after 20 or more idle
cycles, and with the band ``m`` beats earlier after ``20 - m`` (none from
``m = 20`` on).

Lane pipeline
-------------

Edges are counted from the rising edge of ``core_clk`` that accepts a beat
(edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - input register
   * - 1
     - map and coefficient addresses sampled by the macros, pilot flags
   * - 2
     - read data registered at the macro pins
   * - 3, 4
     - equalizer
   * - 5, 6
     - derotator
   * - 7
     - slicer and error vector, sum address sampled by the macro
   * - 8
     - error power, sum read data registered
   * - 9
     - lane total, new sum registered beside its macro
   * - 10
     - both lane totals added into the output register (summary beat 0), new
       sum written
   * - 11
     - beat 0 transferred, beat 1 in the output register
   * - 12
     - beat 1 transferred

The summary latency is counted from the edge that accepts the window's last
beat to the edge that transfers the summary's last beat, with ``res_tready``
high: 12 cycles against the limit of 13. The stages that read macros cannot be
moved or split, and no register may stand between the error power and the
output register, so a register added anywhere else in this table must be paid
for elsewhere in it.

Arithmetic
----------

All values are two's complement. ``>>>`` is an arithmetic shift (floor),
``sat(n)`` clamps to the range of an ``n``-bit signed number and
``usat(n)`` to an ``n``-bit unsigned one.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Value
   * - input ``x``
     - 12-bit signed I and Q
     - ``x / 2^11``
   * - coefficient ``W``
     - 16-bit signed I and Q
     - ``W / 2^12``
   * - equalized ``y``, derotated ``z``
     - 16-bit signed I and Q
     - ``y / 2^13``
   * - cosine ``C``, sine ``S``
     - 16-bit signed
     - ``C / 2^14``
   * - phase ``phi``
     - 16-bit binary angle
     - ``phi * pi / 2^15``
   * - error power ``P``
     - 24-bit unsigned
     - ``P / 2^20``, 1.0 is the average constellation power
   * - error sum
     - 32-bit unsigned, saturating
     - as ``P``

Equalizer
~~~~~~~~~

::

   y_I = sat16((x_I*W_I - x_Q*W_Q + 2^9) >>> 10)
   y_Q = sat16((x_I*W_Q + x_Q*W_I + 2^9) >>> 10)

Derotator
~~~~~~~~~

``C`` and ``S`` are the cosine and sine of the phase applied to the symbol
(see the CPE tracker)::

   z_I = sat16((y_I*C + y_Q*S + 2^13) >>> 14)
   z_Q = sat16((y_Q*C - y_I*S + 2^13) >>> 14)

Slicer
~~~~~~

Every profile is normalized to unit average power. Its points lie at odd
multiples ``(2i + 1) * d_b`` on each axis. ``D_b = round(d_b * 2^21)`` and
``G_b = round(2^31 / D_b)``. ``L_I`` and ``L_Q`` are the levels per axis.

.. list-table::
   :header-rows: 1

   * - b
     - Shape
     - L_I x L_Q
     - Corner c
     - D_b
     - G_b
   * - 1
     - BPSK
     - 2 x 1
     - 0
     - 2097152
     - 1024
   * - 2
     - square
     - 2 x 2
     - 0
     - 1482910
     - 1448
   * - 3
     - rectangle
     - 4 x 2
     - 0
     - 856159
     - 2508
   * - 4
     - square
     - 4 x 4
     - 0
     - 663178
     - 3238
   * - 5
     - cross
     - 6 x 6
     - 1
     - 468937
     - 4579
   * - 6
     - square
     - 8 x 8
     - 0
     - 323598
     - 6636
   * - 7
     - cross
     - 12 x 12
     - 2
     - 231592
     - 9273
   * - 8
     - square
     - 16 x 16
     - 0
     - 160844
     - 13351
   * - 9
     - cross
     - 24 x 24
     - 4
     - 115444
     - 18602
   * - 10
     - square
     - 32 x 32
     - 0
     - 80304
     - 26742
   * - 11
     - cross
     - 48 x 48
     - 8
     - 57679
     - 37232
   * - 12
     - square
     - 64 x 64
     - 0
     - 40137
     - 53504
   * - 13
     - cross
     - 96 x 96
     - 16
     - 28834
     - 74477
   * - 14
     - square
     - 128 x 128
     - 0
     - 20067
     - 107016

A cross constellation is the ``L x L`` square less a ``c x c`` square at each
corner. The slicer works on each axis, then corrects points that fall in a
removed corner::

   i_I = clamp((z_I * G_b) >>> 24, -L_I/2, L_I/2 - 1)
   i_Q = clamp((z_Q * G_b) >>> 24, -L_Q/2, L_Q/2 - 1)      (not for BPSK)
   m_I = i_I >= 0 ? i_I : -i_I - 1                         (same for Q)
   B   = L/2 - c
   if c > 0 and m_I >= B and m_Q >= B:
       if |z_I| > |z_Q|: i_Q = i_Q >= 0 ? B - 1 : -B
       else:             i_I = i_I >= 0 ? B - 1 : -B
   p_I = ((2*i_I + 1) * D_b + 2^7) >>> 8
   p_Q = ((2*i_Q + 1) * D_b + 2^7) >>> 8                   (0 for BPSK)
   e_I = z_I - p_I,  e_Q = z_Q - p_Q                       (17-bit)

The slicer runs for every subcarrier. Profiles 0 and 15 slice as profile 14
and are never measured on a data subcarrier.

A pilot is compared with its reference point ``2 * s(k)`` instead of a sliced
point, and its error is scaled back by the pilot boost, so that its power is
on the same scale as a data subcarrier's::

   e_I = (z_I - s(k) * 2^14) >>> 1
   e_Q = z_Q >>> 1

Error power and sums
~~~~~~~~~~~~~~~~~~~~

::

   P = usat24((e_I^2 + e_Q^2 + 2^5) >> 6)
   new_sum = usat32((first_visit ? 0 : old_sum) + (measured ? P : 0))

Every in-window sum entry is written in every measured symbol, measured or not,
so no entry keeps an older measurement's value and no clear sweep is needed.
``first_visit`` is 1 where no earlier symbol of the measurement has reached the
entry (with one lane, no earlier symbol of the same parity). Every symbol runs
through the window from ``r = 0`` up, so the entries reached so far form a
prefix. The input stage keeps its length in beats, one count for each parity
with one lane, and clears it when a measurement starts. A beat at the end of
the prefix is a first visit and extends the prefix by one beat. A whole symbol
leaves the prefix at all 2,048 beats of the window. A symbol cut short by the
next symbol's start leaves the entries beyond the cut to the next symbol that
reaches them, which starts them from 0. The lane total of a symbol is the sum
of ``P`` over its measured subcarriers (36 bits), and its count is the number
of measured subcarriers.

After a symbol cut short, the next symbol that reaches an entry (with one
lane, the next one of the same parity) can read it 1 to 3 cycles after the cut
symbol's beat, before that beat's new sum has been written (see the lane
pipeline). The lane compares each beat's window
index with the three beats ahead of it, and the sum bank then adds the power
to the new sum of the latest of them instead of the read data, whose read is
skipped. Every delivered beat's power therefore counts, whatever the gap
between the symbols.

Channel estimator
~~~~~~~~~~~~~~~~~

The coefficient table holds the zero-forcing coefficient ``W = 1/H`` of every
subcarrier in the window. Every pilot updates its own coefficient by one Newton
step of the reciprocal, smoothed with the step ``2^-m``
(``CONTROL.SMOOTH_SHIFT``). While the first sweep runs, a scattered pilot takes
the whole step (``m = 0``), so an entry takes the full estimate at its first
pilot and is smoothed only from its next one on. With ``W`` the coefficient
read for the pilot and ``z`` its derotated value::

   e_I = 2^14 - s(k)*z_I
   e_Q = continuous ? 0 : -s(k)*z_Q
   u_I = W_I*e_I - W_Q*e_Q, u_Q = W_I*e_Q + W_Q*e_I
   W'_I = sat16(W_I + ((u_I + 2^(13+m)) >>> (14+m)))        (same for Q)

``W'`` is written back at the pilot's subcarrier. Scattered pilots update only
in the downstream mode once locked. Pilots of classes 1 and 2 update in both
modes. A scattered pilot that falls on a class 1 subcarrier counts as a
scattered pilot in that symbol.

A continuous pilot updates only the gain of its coefficient (``e_Q`` is 0),
because the common phase belongs to the CPE tracker. A full update at every
symbol would let the continuous pilots' coefficients absorb the phase drift,
so the tracker would see one symbol's drift instead of the whole phase, and
the coefficients that scattered pilots set up to 127 symbols earlier would be
left with the wrong phase. With a 0.5 us echo at -25 dBc and a drift of
0.004 rad a symbol, ``model/echo_study.py`` read 18.9 dB after the first sweep
with the full update and 43.0 dB with the gain-only update (64-QAM, step
``2^0``, run record ``2026-12-20-echo-study``, under the first-sweep rules of
that record).

Under a constant carrier offset the derotation lags the symbol's phase by one
symbol's drift. Because the continuous pilots keep their phase, the tracker
still measures the whole phase, and the lag stays a fixed error of about one
symbol's drift instead of growing. At 0.002 rad a symbol and step ``2^-3``,
``model/acquisition_study.py`` read a mean residual of 0.0023 rad on the data
subcarriers in every sweep after the first, with the worst subcarrier falling
from 0.011 to 0.008 rad over six sweeps.

Interpolation fills the subcarriers between two anchors of the same symbol.
The anchors are the scattered pilots while the first sweep runs, and the
host-loaded pilots (class 2) in the upstream mode, where they do not sweep and
interpolation always runs. For consecutive anchors ``p0 < p1`` in one symbol
with ``d = p1 - p0`` from 2 to 128, every subcarrier ``q`` with ``p0 < q < p1``
gets::

   R(d) = round(2^16 / d)
   A    = (W'(p1) - W'(p0)) * R(d)                          (per component)
   W(q) = sat16(W'(p0) + ((A * (q - p0) + 2^15) >>> 16))

The first sweep lasts 144 symbols, a lead-in of 16 symbols followed by the
128 symbols of the pilot pattern. With ``j`` the symbol count since the sweep
began, ``sweep_phase = (SP_OFFSET + c) mod 128`` in its first symbol and
``o = (q - sweep_phase) mod 128``, subcarrier ``q`` gets the pilot that counts
as its own in symbol ``v = o + 128`` if ``o < 16`` and ``v = o`` otherwise. In
the downstream mode ``q`` is written by interpolation while ``v > j``. During
the lead-in every subcarrier between two anchors is therefore interpolated, and
the anchors, each a whole Newton step from the previous interpolation, converge
to ``1/H`` before the first entry keeps its own value. Without noise the
lead-in brings the anchors inside the window to below ``2^-10`` from any start
up to ``|1 - W * H| = 0.5`` with one lane, which steps each parity every other
symbol, and up to 0.99 with two lanes.

Interpolation never writes the coefficient of a continuous pilot (class 1), in
either mode. The pilot keeps its own gain updates and takes the whole step
when a scattered pilot falls on it, because rewriting its coefficient would
move the phase reference of the CPE tracker. In the downstream sweep an
anchor's new coefficient also fills the subcarriers up to 127 on each side
where the next position of the pattern is vacant (see below) or lies outside
the window, under the same rule ``v > j``. A fill below an anchor is written
once that anchor has passed. A symbol cut short writes nothing above the last position of the pattern that
arrived, and a pilot there keeps its coefficient or takes its own update
(either outcome is allowed).

The first sweep begins with the first symbol after the lock, with the first
symbol that starts after a ``COEF_INIT`` has finished, and with the first
symbol whose window (``CONTROL.WINDOW`` with ``CONTROL.FFT_8K``) differs from
the symbol before, because the table then holds the other window's
coefficients. After the first sweep ``W`` changes only at pilots, so
interpolation never overwrites a smoothed value. In the upstream mode the
subcarriers below the first anchor or above the last anchor of a symbol keep
their coefficient. Anchors more than 128 apart are not interpolated between,
and in the upstream mode the subcarriers between them keep their coefficients.

Each lane writes its coefficients on two paths, one for pilot updates and one
for interpolation. A pilot's own update is written in the cycle it is formed.
An interpolated coefficient is written in any cycle in which the pilot update's
path writes no entry of the same bank (``{r[0], r[1]}``), and otherwise waits.
Within one symbol that path takes one bank in at most two cycles in a row (a
gap's write on that path, described below, followed by the next beat's
update), and otherwise its writes in consecutive cycles go to opposite banks. A gap between
two anchors waits in the lane's gap store from its closing anchor on and is
then written from the bottom up, one subcarrier of the lane's parity a cycle,
in the order in which a later symbol reads it. The subcarriers that the sweep
rule leaves alone take their cycle without a write. A pilot costs the gap store
at most the cycle of a hold, and a continuous pilot takes no cycle of the gap,
because its own update has written it. Every subcarrier therefore costs the gap
store at most one cycle, and the interpolation keeps pace with the stream. The
exception is a host-loaded pilot inside a gap of the downstream sweep, which
can take a second cycle for its step.

In the upstream mode a gap with a single write at the midpoint of its anchors
(anchors 2 apart, or 4 apart with the middle subcarrier on the lane's parity)
does not need the store. Its entry takes
``W'(p0) + ((W'(p1) - W'(p0) + 1) >>> 1)``, which is the formula above at that
offset, and it is written on the pilot update's path in the cycle after the gap
closes, at edge 13 after the closing anchor's beat, provided that path has no
update of its own in that cycle. Otherwise the gap joins the store. Host-loaded
pilots on every subcarrier of one parity therefore put no gap of the other
parity into the store.

With two lanes, anchors 4 apart with the middle subcarrier on the other parity
give the lane two writes, at ``p0 + 1`` and ``p0 + 3``. Under the same proviso,
and when the store has a free place, the lower one takes
``W'(p0) + ((W'(p1) - W'(p0) + 2) >>> 2)`` on the pilot update's path at edge
13, and the gap joins the store with the upper write alone. Host-loaded pilots
on every fourth subcarrier of one parity therefore put one write of the other
parity into the store every other beat instead of two.

The gaps are served in this order:

#. gaps of an earlier window, while fewer than four gaps wait
#. the gap with the fewest writes left
#. the gap that closed first

The gap being written stays active until it is done or a gap ahead of it in
this order arrives.

With two lanes each lane has a second stepper and interpolator, the second
fill path. It takes a gap that the fill path neither writes nor takes next,
one of an earlier window first and otherwise the oldest, keeps it until it is
done, or a gap of the current window until one of an earlier window waits,
and writes it like the fill path: from the bottom up, one subcarrier of
the lane's parity a cycle, with the formula above, and 4 cycles from leaving
the store to the table. Its write goes out on the pilot update's path in a cycle in which
that path has no write, and otherwise on the fill path's port, to the other
bank. It takes its bank ahead of the fill path and waits only while the pilot
update's path writes that bank or a host claim holds it (see Budgets), so the
fill path waits for a write of either path in its bank. A gap that the fill
path leaves, because a gap ahead of it in the order above arrived, can pass to
the second fill path. With one lane that path is not built.

The store holds eight gaps. A gap that finds all eight
places taken is not interpolated and its subcarriers keep their coefficients,
so host-loaded pilots must not open more than eight gaps at once. Pilots on a
regular grid with anchors 2 to 128 apart never come near that, whatever
continuous pilots lie between them.

A class 3 subcarrier in the scattered pattern is no anchor and never updates
its coefficient. In the downstream sweep the lane still passes it to the
estimator as a vacant anchor, which has no coefficient of its own. A gap
between an anchor and a vacant anchor is filled with the anchor's coefficient,
written like an interpolation with that coefficient at both ends, and a gap
between two vacant anchors is not written. Because the positions of the
pattern are 128 apart, every subcarrier within 127 of an anchor lies in an
interpolated or filled gap of that symbol, whatever the width of the class 3
bands around it, and the subcarriers beside a wide band converge like every
other. The first position of the pattern lies below 128 and the last from
3,968 up, so the subcarriers below an anchor that is the first position are
filled down to 0, and those above an anchor that is the last position up to
4,095.

While the downstream sweep runs, a host-loaded pilot (class 2) that lies less
than 128 above an anchor below 3,968, and that interpolation would write
(``v > j``), takes no update of its own, because the interpolation or the fill
that follows the anchor writes it.

Coefficients written during symbol ``n`` apply from symbol ``n + 1``, apart
from the pilot updates and the interpolation of a symbol cut short described
below. At the window's last beat a lane has at most 128 steps left in its gap
store, those of its last gap and of the trailing edge gap, and a gap that
closes with the last beat joins the store at edge 12 after it, leaves it from
edge 13 and reaches the table from edge 17. Until the next window starts, at
edge 10 after the next symbol's first beat, the fill path serves them as gaps
of their own window. From then on they are gaps of an earlier window.

With two lanes each of these writes waits only for a write of the pilot
update's path in its bank, for a write of the second fill path in its bank,
which is then one of these writes, or for a host claim of its bank. Within a
symbol the pilot updates and the gap writes on the pilot update's path take
one bank in at most two cycles in a row, and in at most three across a symbol
start. While steps are left, one of the two interpolation paths holds one of
them, apart from the cycle in which a gap passes from the fill path to the
second fill path, at most once for each of the two gaps. Without host claims, one of these writes therefore reaches the
table in at least every third cycle from edge 17, and the last of the 128 at
most 17 + 3 x 127 + 3 = 401 cycles after the last beat, 3 for the one symbol
start and the two passings. The last write of a whole symbol therefore lands
at most 401 cycles after its last beat, at any symbol spacing, whatever the
map and the next symbol's gaps and pilot updates. A simulation assertion in
the estimator checks this with two lanes in every testbench run on the RTL: no
gap of a whole window is left in the store at edge 398 after its last beat,
leaving out the cycles of host claims. Each host coefficient write that
claims a bank in that time adds at most four cycles, and one more for each
symbol start or read of its entry while it waits (see Budgets).

A whole symbol reads entry ``r`` at least ``r / 2`` cycles after its first
beat, which comes at least one cycle after the last beat of the symbol before,
and the table port serves a read with a write that lands on the same edge or
the next one. With two lanes the writes left at the last beat therefore reach
every entry from 800 up before the next symbol reads it, at any symbol
spacing. Where the top gap closes at the last beat, they are that gap's
writes, above 3,840, and each gap is written from the bottom up, in the order
in which the next symbol reads it. So with host-loaded pilots on a regular
grid whose top gap ends at 4,094 and closes with the last beat, the next
symbol reads that gap as written at 0 idle cycles, whatever the grid's
spacing.

With one lane the second fill path is not built and no such bound is
given. The fill path serves the earlier window's writes ahead of the next
symbol's gaps while fewer than four gaps wait, and otherwise in the cycles that
those gaps leave it. A next symbol of the other parity reads none of their
entries.

A symbol cut short interpolates between the anchors it delivered, and below its
first anchor in the downstream sweep, as a whole symbol does. The first write
of a gap lands at edge 17 after the beat of its closing anchor, and at edge 18
for the gap below the first anchor, which joins the store one cycle later. Each
further subcarrier of the lane's parity lands one edge later, and a continuous
pilot takes no edge. The next symbol that reaches an entry reads it at edge 1
of its beat, and the table port serves that read with a write that lands on the
same edge or the next one. That symbol therefore equalizes and steps with the
interpolated coefficient where its beat of the gap's ``n``-th entry, counted
from the bottom over the subcarriers that the gap writes, comes at least
``14 + n`` cycles after the beat of the closing anchor (``15 + n`` below the
first anchor). The writes and that symbol's reads both climb by one subcarrier
of the lane's parity a cycle, so the condition holds for the whole gap when it
holds for its lowest entry. A gap that closes with the cut symbol's last beat
and whose lower anchor lies at 28 or above meets it at 0 idle cycles. These
figures hold for a gap that waits behind no other gap and meets no pilot
update or host claim in its bank, which hold a write for one cycle and up to
four cycles.

Where the next symbol reads an entry sooner, the beat equalizes and steps with
the coefficient before the interpolation, which lands afterwards. The writes
that go out on the pilot update's path in the upstream mode, the single
midpoint write of a gap and the lower write of a two-step gap, land at edge 13
instead and are read from 11 cycles after the closing anchor's beat. The upper
write of such a two-step gap is then the store's first write, at edge 17. A
pilot update that such a beat forms stands all the same. Each lane keeps the
index of its latest pilot update other than a continuous pilot's, taken at
edge 10 after the beat, and drops every write of that index by a gap that was in its store or on
its way to the table at that edge, if the write would land after the update. A
gap of the symbol that forms the update never holds that entry at that edge, so
its own interpolation and fills are not affected. A dropped write keeps its
cycle, so the timing above does not change. The next pilot update of the lane,
continuous pilots aside, takes the place of the kept one, so a write that lands
13 or more cycles after the beat of that next update is not dropped.

A pilot's update ``W'`` is written at edge 12 after its beat, and at edge 13
on lane 1 of two lanes (the odd subcarriers), which holds it one cycle longer.
Call that edge ``L``. The equalizer takes the coefficient at edge 3 and the
stream never stalls, so a beat of the same entry
``d`` cycles later (after a symbol cut short, in the next symbol that reaches
the entry) cannot always equalize with ``W'``. It takes ``W'`` as far as its
timing allows, so that no pilot update is lost. ``W`` is the coefficient
before the update:

.. list-table::
   :header-rows: 1

   * - ``d``
     - Equalized with
     - ``u`` formed with
     - Step added to
   * - ``L`` and more
     - ``W'``, read from the table
     - ``W'``
     - ``W'``
   * - ``L - 2`` and ``L - 1``
     - ``W'``, served with the read
     - ``W'``
     - ``W'``
   * - 4 to ``L - 3``
     - ``W``
     - ``W'``
     - ``W'``
   * - 1 to 3
     - ``W``
     - ``W``
     - ``W'``

The pilot's own update is then ``sat16(B_I + ((u_I + 2^(13+m)) >>> (14+m)))``
(same for Q), with ``B`` the coefficient of the last column. ``z`` and the
error power come from the coefficient of the second column. Where several
updates of the entry are still on their way, the beat equalizes with the
latest one at least ``L - 2`` cycles ahead, forms ``u`` with the latest one at
least 4 cycles ahead and adds its step to the latest one. A write that lands
on the edge of the later beat's read is forwarded, so the read never meets it
in the macro. The same service covers an interpolation write that lands on the
read's edge or the edge after.

``COEF_INIT`` writes ``COEF_INIT_VALUE`` to all 4,096 entries in 1,024 cycles.
Pilot updates and interpolation writes that fall in that time are dropped.

CPE tracker
~~~~~~~~~~~

The CPE of a symbol is the angle of ``T = sum(s(k) * y(k))`` over its
continuous pilots (class 1) in the window, taken after equalization and before
derotation (26-bit I and Q sums, wrapping). A class 1 subcarrier that is a
scattered pilot in that symbol is left out. A 16-step CORDIC gives the angle and a
second 16-step CORDIC its cosine and sine. With ``A_i = round(atan(2^-i) *
2^15 / pi)`` for ``i`` = 0 to 15 (wrap angles modulo ``2^16``)::

   # angle: x, y 28-bit signed
   x, y, a = T_I, T_Q, 0
   if x < 0: x, y, a = -x, -y, 2^15
   for i in 0..15:
       if y >= 0: x, y, a = x + (y >>> i), y - (x >>> i), a + A_i
       else:      x, y, a = x - (y >>> i), y + (x >>> i), a - A_i
   phi = 0 if T_I = T_Q = 0 else a

   # cosine and sine: x, y 18-bit signed
   x, y, a = 9949, 0, phi
   if phi >= 2^14 or phi < -2^14: x, a = -9949, phi - 2^15
   for i in 0..15:
       if a >= 0: x, y, a = x - (y >>> i), y + (x >>> i), a - A_i
       else:      x, y, a = x + (y >>> i), y - (x >>> i), a + A_i
   C, S = sat16(x), sat16(y)

With one lane a symbol sums only the continuous pilots of the parity it
serves, equalized by that parity's coefficients. The two parities'
coefficients hold phase references of their own, because a continuous pilot
keeps its phase (under an echo, ``COEF_INIT`` already starts the two parities'
continuous pilots at different mean phases). A phase measured on one parity
therefore does not derotate the other parity directly. The tracker moves it by
an estimate ``D`` of the difference between the two parities' references
(parity 1 less parity 0). From each measured phase ``phi`` it forms one phase
for the next symbol of each parity (16-bit binary angles, wrapping)::

   same parity as phi:   phi
   other parity:         phi + floor(D)    if phi was measured on parity 0
                         phi - floor(D)    if phi was measured on parity 1

So a change of the common phase at one symbol is in the whole phase applied to
the next, as with two lanes. Each measured phase for which the other parity
already has a phase gives a sample of the difference, ``P1 - P0``, the last
phases measured on parity 1 and parity 0 (the new phase among them). A sample
also holds one symbol's change of the common phase. ``D`` follows the samples
with a gain of 1/16 on an error clamped to +/-64, so a step of the common phase
moves it by 4 at most and the noise of single measurements averages out. ``D``
has four fraction bits (20 bits, wrapping)::

   e = clamp(16 * (P1 - P0) - D, -1024, 1023)
   D = D + (e >>> 4)                     before the phase is formed
   floor(D) = D >>> 4

Reset, ``COEF_INIT`` and a phase measured in the other mode
(``CONTROL.UPSTREAM`` as taken at the measured symbol's first beat) set ``D``
to 0 and clear the phases kept, because ``COEF_INIT``
starts both parities in one reference. With two lanes both phases are ``phi``.
A second 16-step CORDIC pass gives the cosine and sine of the other parity's
phase.

Both phases are ready within 60 cycles of the window's last beat. A symbol is
derotated by the phase of its own parity (with two lanes, parity 0). It takes
the phases just formed if the previous symbol measured a phase and the
symbol's first beat is accepted at least 65 cycles after the previous symbol's
last beat (at least 64 idle cycles), and they become the phases in force.
Otherwise a symbol in the same mode as the one before it takes its parity's
phase from the phases in force, and its summary sets the stale flag. The
first symbol after reset is derotated by phase 0 with ``C = 16384`` and
``S = 0`` (the CORDIC gives 16383 and 4 for phase 0) and is marked stale.

A phase is applied only in the mode that measured it. A symbol whose mode
(``CONTROL.UPSTREAM`` as taken at its first beat) differs from the mode of the
symbol before it is derotated by phase 0 with ``C = 16384`` and ``S = 0``, as
after reset, and is marked stale, whatever its gap. Phase 0 becomes the phase
in force for both parities. The next symbol takes the phase that this symbol
measured, as usual. This keeps a downstream phase away
from the first symbol of an OFDMA probe, whose host-loaded pilots would
otherwise write that turn into the coefficients with their Newton steps.
``PHASE[31:16]`` reads 0 from the first beat of that symbol, and
``PHASE[15:0]`` keeps the last measured phase until the symbol's own phase is
ready. ``COEF_INIT`` does not change the phase in force.

A sum ``T`` of 0 is handled by the mode of the symbol whose sum it is
(``CONTROL.UPSTREAM`` as taken at that symbol's first beat):

* In the upstream mode the symbol measures phase 0, which counts as any
  measured phase does, so a probe without continuous pilots is derotated by
  phase 0 throughout. This is the normal case there, because an OFDMA probe
  carries no continuous pilot. The host-loaded pilots then correct the common
  phase through their own Newton steps, which include ``e_Q``.
* In the downstream mode the symbol measures no phase, and ``PHASE[15:0]``
  keeps the phase measured before. The next symbol therefore takes its
  parity's phase from the phases in force, or phase 0 if its mode differs, and
  is marked stale.

With one lane the downstream case arises in a symbol whose parity has no
continuous pilot in the window apart from that symbol's scattered pilots. Phase
0 would turn the next symbol by the whole carrier phase, and in the first sweep
the anchors would write that turn into the coefficients with their whole Newton
step. A symbol cut short before its window ends measures no phase in either
mode.

Symbol summary and result stream
--------------------------------

While a measurement runs, every symbol whose window ends gives a two-beat
summary record. Beat 0 holds the sum of both lane totals and counts and is
loaded straight into the output register at edge 10. Beat 1 follows. Point
records carry the derotated values of the subcarriers from ``POINT_FIRST`` to
``POINT_FIRST + POINT_COUNT - 1`` (at most 8) in every measured symbol (with
one lane, those of the parity served in that symbol). They wait in an
eight-entry FIFO, and a summary goes ahead of waiting points. A point that
finds the FIFO full is dropped and counted. A summary is dropped and counted
when a whole earlier summary is still waiting, and one whose beat 0 has
entered the output register no longer counts as waiting.

The drop counters are also cleared where a measurement starts or restarts. The input stage registers ``symbol_begins & restart``, the
condition on which ``SYMBOL_COUNT`` restarts, and the registered flag is ORed
into the counters' clear beside the clear by a ``DROP_COUNT`` write, so the
counters clear one cycle after ``SYMBOL_COUNT`` restarts. The flag is
registered because the clear reaches the counters' next state through their
saturating adders, 4.7 ns at the slow corner, and ``symbol_begins`` arrives
7.7 ns after the edge (release 1.1's routed database).

Tables and port schedule
------------------------

.. list-table::
   :header-rows: 1

   * - Table
     - Macros (IHP)
     - Entry
   * - subcarrier map
     - 1 x RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 8 entries of 8 bits a word, byte mask
   * - coefficients
     - 4 x RM_IHPSG13_2P_1024x32_c2_bm_bist
     - ``W``: I in bits 15:0, Q in bits 31:16
   * - error sums
     - 4 x RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 32-bit saturating sum

The bank of window index ``r`` is ``{r[0], r[1]}`` and its address ``r[11:2]``
for both lane counts. Group ``g = r[0]`` holds banks ``{g, 0}`` and
``{g, 1}`` of both tables. With two lanes, lane ``g`` owns group ``g``, and
each of its macros is read every other cycle on port A and written every other
cycle on port B, which leaves a free slot on each port for the host. While the
estimator writes an interpolated coefficient beside a pilot update, it also
takes the host's slot on port B of the other bank. With one lane, the lane uses
the group of the parity it serves in that symbol.

The map word of subcarrier ``k`` is at address ``k[12:3]`` and byte ``k[2:0]``.
It is read once every four beats, with the beat whose ``k[2:1]`` is 0, and the
map reader keeps a copy of the word for the next three beats. Host writes use
the free cycles. A map write takes effect for a subcarrier if it completes
before that subcarrier's word is read.

The two ports of a macro never address one entry in one cycle, because the
datasheet gives no outcome for it. The table port compares the addresses, and a
host access that would meet the pipeline's access waits one slot. Host
accesses never stall the stream. A pipeline read that would meet the
pipeline's own write of the entry is skipped, and the write data is forwarded
(see "Error power and sums" and "Channel estimator").

The IHP macros sample their pins up to about 1 ns after the clock edge. The
slow-corner Liberty of RM_IHPSG13_2P_1024x32_c2_bm_bist (slow_1p08V_125C) gives
hold times of up to 1.38 ns on ``B_ADDR``, 1.20 ns on ``B_DIN`` and ``B_BM``
and 0.91 ns on ``B_MEN`` and ``B_WEN``. A core reset can clear a register
within that time, and the datasheet gives no outcome for a pin that moves in
it. So every enable, address, data and mask pin of the nine macros comes from
registers without asynchronous reset and from constants, and no pin has a
combinational path from ``core_rst_n`` or the synchronized reset. The flags
that request an access are cleared at the ``core_clk`` edges in reset, and the
tags they qualify have no reset.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cleared at the edges in reset
     - No reset
   * - ``sc_input``
     - ``beat_valid``, ``beat_in_window``, ``symbol_parity``
     - ``beat_index``
   * - ``mer_lane``
     - ``valid_stage``, ``sum_forward_stage``
     - ``index_stage``, ``window_index_stage``, ``measured_stage``,
       ``first_visit_stage``
   * - ``channel_estimator``
     - ``coef_write_valid``, ``coef_fill_valid``
     - ``coef_write_window_index``, ``coef_write_data``,
       ``coef_fill_window_index``, ``coef_fill_data``
   * - ``register_file``
     - ``write_sampled``, ``map_request_q``, ``table_request_q``,
       ``coef_init_active_q``
     - ``address_sampled``, ``write_data_sampled``, ``strobe_sampled``,
       ``coef_init_address_q``
   * - ``table_ports``, ``map_reader``
     - ``sum_next_valid``, ``host_read_pending_q``, ``host_done_q``
     - ``sum_next_address``, ``sum_next_data``, ``coef_init_value``

The reset therefore moves no macro pin between edges. A write set up before
the reset arrives is performed whole at the next edge, and the first edge in
reset sets up none. The reset synchronizer holds the internal reset for two
edges after ``core_rst_n`` rises, so the flags are clear before any access can
start, even when ``core_clk`` stopped during the reset. When the reset arrives
within the setup or hold time of an edge, the flags and tags captured at that
edge may each take their value from before or after it, and the write they set
up has an undefined entry and word. ``make macro-pins`` checks the pins on the
RTL at both lane counts and proves that every write enable is 0 after one edge
in reset, whatever the registers held. Each SRAM wrapper holds a simulation
assertion that fails when one of its pins changes other than in the time step
of a rising ``core_clk`` edge. It runs in every testbench run on the RTL, and
synthesis does not read it.

The wrappers ``sram_1p_1024x64`` and ``sram_2p_1024x32`` give both kits the same
behaviour at their boundary: the address is sampled at edge ``N`` and the read
data is in the wrapper's register after edge ``N + 1``. That register loads
only on the edge after a read and holds otherwise, as the IHP macro does. On
IHP the macro's read data is registered next to its pins, the BIST inputs are
held inactive and ``A_DLY`` and ``B_DLY`` are tied to 1. On sky130 each
1024x32 table is two sky130_sram_2kbyte_1rw1r_32x512_8 (write on the RW port,
read on the R port) and the map is four of them. Their read data comes after
the falling edge and is registered at the next rising edge.

The clock-gate wrapper ``clock_gate`` is sg13g2_slgcp_1 on IHP and
sky130_fd_sc_hd__sdlclkp_1 on sky130, with its test enable on ``scan_en``.

Clock-domain crossing
---------------------

The APB slave runs on ``apb_clk`` and holds the address, write data and strobes
of a transfer in registers. A four-phase request and acknowledge handshake,
each through a two-flop synchronizer in the receiving domain, carries one
transfer to ``core_clk``. The register file captures the held transfer while
its synchronized request is high and works from that copy, so the register
writes and the table and map ports never see an ``apb_clk`` register. Read data
and the error flag return in holding registers that the acknowledge qualifies.
The held transfer and the returned answer have no reset, so a reset of the
sending domain never changes them while the other side may sample them. Every
crossing path is bounded by ``set_max_delay`` of one core period (9.7 ns) with
hold cut.

Every flop is reset only by its own domain's synchronized reset. Each side
tells the other whether it can take part in a transfer through a ready flag, a
flop of its own domain that passes a two-flop synchronizer in the other domain.
The receiving side uses the flag as a synchronous cancel.

.. list-table::
   :header-rows: 1

   * - Flag
     - Low while
     - What the other side does while it sees the flag low
   * - ``core_ready`` (``core_clk``)
     - the core is in reset, and after it until the core side has seen both
       the request and ``apb_ready`` low
     - The APB slave ends a pending transfer with ``apb_pslverr`` and drops
       the request at a clock edge. A transfer that starts ends in its first
       access cycle with ``apb_pslverr`` and no effect.
   * - ``apb_ready`` (``apb_clk``)
     - the APB side is in reset or settling after it, and while it sees
       ``core_ready`` low
     - The register file ignores the request and clears the acknowledge at a
       clock edge. A transfer it has captured but not yet issued to a table
       or map port is dropped. An issued port access completes whole and
       gives no acknowledge.

After its own reset each side waits two edges for its synchronizers to fill
before it acts on the other side's levels. The APB slave raises no request
until it sees the acknowledge low, and the core side sets ``core_ready`` only
after it has seen the request low, so a request pending from before a core
reset is never performed after it.

A core reset of any length, even one that no ``apb_clk`` edge samples, keeps
``core_ready`` low until the APB side has dropped ``apb_ready`` in answer, and
with it any request taken on its earlier view, so both sides meet in a common
idle state. An APB reset of any length keeps ``apb_ready`` low for more than
four ``apb_clk`` periods, which the core side always sees. The core side stops
capturing the held transfer and raising the acknowledge within three
``core_clk`` edges (29.3 ns, 39 ns with the path bound), while the APB side
first samples the acknowledge 40 ns and first loads a new transfer 80 ns after
the reset is asserted.

With ``test_mode`` high the reset synchronizers are bypassed and each flop
still takes only its own domain's reset pin, which the tester holds inactive
while it shifts. The arguments above hold in functional operation only.
Sign-off's crossing check does not judge reset-domain crossings, so
``apb_slave`` and ``register_file`` each hold a simulation assertion on their
handshake and answer registers, the synchronizer stages included. A register
may change only in the time step of a rising edge of its own clock or while its
own reset is asserted. The assertion runs in every testbench run on the RTL
and covers every reset of the other domain at any point of the clock period.
Synthesis does not read it.

Budgets
-------

**Throughput.** Two subcarriers a cycle take a 4K symbol in 2,048 cycles and an
8K symbol in 4,096. The shortest 4K symbol period is about 2,140 cycles, so at
least 92 idle cycles stand between symbols, and 184 between 8K symbols. One
lane takes one subcarrier a beat and covers the window in two symbols.

**Summary latency.** The window's last beat is accepted at edge 0, its error
power is registered at edge 8 and the lane totals at edge 9. Beat 0 enters the
output register at edge 10 and beat 1 is transferred at edge 12: 12 cycles
against the limit of 13.

**Phase loop.** The CORDIC needs 1 cycle to load and 32 steps, and with one
lane 1 more cycle and 16 steps for the other parity's phase. The last result
is registered at edge 57 after the window's last beat (edge 40 with two lanes),
within 60 cycles. The next symbol's first
beat reaches the derotator 5 cycles after it is accepted. A gap of 64 idle
cycles, which the shortest symbol period leaves with 28 to spare, therefore
covers the loop.

**Table slots.** With two lanes each macro is read on port A at every other
edge and written on port B at every other edge, so each port has a free slot
at every other edge for the host. In one cycle a lane writes at most a pilot
update (or a gap's write on that path, or one of the second fill path) and an
interpolated coefficient, one to each bank of a group, so while both paths run
a coefficient write of the host can find neither bank free. The pilot updates
and the gap writes on that path take one bank in at most two cycles in a row,
a gap's write followed by the next beat's update. A
coefficient write that has waited 16 cycles raises a claim, which is registered, and from
the next cycle the fill path, and with two lanes the second fill path, holds
any write to that bank until the host is granted. The write is therefore
granted after at most 19 cycles of waiting: 17 until the claim has emptied the
interpolation writes of that bank from the write registers, and at most two
more for pilot updates. Each symbol start adds at most one, because the
next symbol's first update can take the same bank again, and so does each read
of the same entry on port A, at most one a symbol. A stream of symbols cut
after one beat, each with a pilot in that bank, can therefore hold the write
for as long as it lasts. The claim holds the interpolation in at most four
cycles, from the claim's first cycle to the grant, and one more for each such
start or read. ``table_ports`` holds a simulation assertion of this bound,
which runs in every testbench run on the RTL. With one lane the lane touches only one group
a symbol, so the other group's macros are free for the host for the whole
symbol, apart from the earlier symbol's last interpolation writes.

**SRAM read path.** At the slow corner the SRAMs give read data 7.41 to 7.71 ns
after the clock, about 8.10 ns with the 5% derate. With 0.3 ns of uncertainty
and the 0.30 ns setup time of the scan flop sg13g2_sdfrbpq_1, about 1.07 ns of
the 9.766 ns period is left for wire and clock skew. The capture flops must
therefore sit at the pins, and a read-data wire must stay under the pin's
64 fF, about 330 um of Metal3.

Floorplan
---------

The floorplan is described in ``floorplan.rst``.
