MER analyzer interface
======================

This page gives everything that can be seen at the ports of ``mer_analyzer``:
the ports, the records on the result stream, the registers and tables behind
APB, what the resets do, and the outcome wherever two requests meet on one
address or resource. The arithmetic is in ``specification.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 102.4 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     - 
     - APB clock, 50 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``sc_tvalid``
     - in
     - 1
     - core
     - subcarrier beat valid
   * - ``sc_tready``
     - out
     - 1
     - core
     - 1 whenever the core is out of reset
   * - ``sc_tdata``
     - in
     - 48
     - core
     - lane 0 I, lane 0 Q, lane 1 I, lane 1 Q from bit 0 up, 12-bit each
   * - ``sc_tuser``
     - in
     - 14
     - core
     - bits 12:0 index ``k`` of the lane 0 subcarrier (even), bit 13 symbol start
   * - ``res_tvalid``
     - out
     - 1
     - core
     - result beat valid
   * - ``res_tready``
     - in
     - 1
     - core
     - result beat accepted
   * - ``res_tdata``
     - out
     - 64
     - core
     - result beat
   * - ``res_tlast``
     - out
     - 1
     - core
     - last beat of a record
   * - ``apb_paddr``
     - in
     - 16
     - apb
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - apb
     - write byte strobes
   * - ``apb_pready``
     - out
     - 1
     - apb
     - transfer complete
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - read data
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - transfer error
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - 
     - scan chain inputs, chains 0 to 7 on ``core_clk``, chain 8 on ``apb_clk``
   * - ``scan_out``
     - out
     - 9
     - 
     - scan chain outputs, 0 in the RTL until scan is inserted, and 0 while ``scan_en`` is 0 after

Subcarrier stream
-----------------

A beat is accepted on a rising edge of ``core_clk`` where ``sc_tvalid`` and
``sc_tready`` are both 1. ``sc_tready`` is 1 whenever the core is out of
reset, so the analyzer never stalls the channelizer. Symbols follow the rules
of "Subcarrier indices" in the specification. A beat whose ``sc_tuser[13]`` is
set begins a new symbol, whatever the index of the beat before it.

Result stream
-------------

The result stream follows AXI4-Stream. ``res_tdata`` and ``res_tlast`` are
stable while ``res_tvalid`` is 1 and ``res_tready`` is 0. Records never
interleave.

.. list-table:: Summary record, beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - error power total of the symbol, sum of ``P`` over measured subcarriers
   * - 52:40
     - count of measured subcarriers
   * - 53
     - stale: no phase measured by the symbol before it was applied (it kept an
       older phase, or took phase 0 at a mode change or after reset)
   * - 54
     - window (``CONTROL.WINDOW``)
   * - 55
     - parity served (one lane), 0 with two lanes
   * - 56
     - PLC locked at the symbol's first beat
   * - 59:57
     - 0
   * - 63:60
     - record type 1

.. list-table:: Summary record, beat 1 (``res_tlast`` = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - symbol number, counted from 0 at the first symbol of the measurement
   * - 31:16
     - phase applied to the symbol (binary angle)
   * - 38:32
     - ``c mod 128``, 0 when not locked
   * - 59:39
     - 0
   * - 63:60
     - record type 2

.. list-table:: Point record, one beat (``res_tlast`` = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``z_Q``
   * - 31:16
     - ``z_I``
   * - 44:32
     - subcarrier index ``k``
   * - 48:45
     - profile ``b``
   * - 52:49
     - symbol number, bits 3:0
   * - 59:53
     - 0
   * - 63:60
     - record type 3

A symbol is measured when its first beat arrives while a measurement runs. A
measured symbol gives one summary record when its window's last beat has been
accepted, and one point record for each selected subcarrier inside the window
(with one lane, for those of the parity served in that symbol).
With ``res_tready`` held at 1, beat 1 of the summary is transferred exactly 12
cycles after the window's last beat is accepted. Point records of a symbol come
in ascending subcarrier order and ahead of its summary, except that a summary
always takes the output register before any point that is still waiting.

Registers
---------

Registers are 32 bits wide, on ``core_clk``, and reached through APB. A write
changes only the bytes whose strobes are set. Bits not listed read as 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D455202
     - block identifier; the low byte is the release (0x02 for release 1.2, 0x01 for release 1.1)
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0x00000000
     - 0 ``UPSTREAM``, 1 ``FFT_8K``, 2 ``WINDOW``, 3 ``PLC_ENABLE``, 6:4 ``SMOOTH_SHIFT``
   * - 0x0008
     - ``COMMAND``
     - WO, reads 0
     - 0
     - 0 ``MEASURE_START``, 1 ``MEASURE_STOP``, 2 ``COEF_INIT``, 3 ``PLC_RELOCK``
   * - 0x000C
     - ``STATUS``
     - RO
     - 0
     - 0 ``PLC_LOCKED``, 1 ``COEF_INIT_BUSY``, 2 ``MEASURING``, 3 ``SWEEP_ACTIVE``, 15:8 sweep symbol ``j`` (stops at 144), 22:16 ``c mod 128`` of the current
       symbol, 0 in a symbol that began unlocked
   * - 0x0010
     - ``COEF_INIT_VALUE``
     - RW
     - 0x00001000
     - 15:0 ``W_I``, 31:16 ``W_Q``
   * - 0x0014
     - ``PLC_START``
     - RW
     - 0
     - 12:1 first PLC subcarrier (bit 0 reads 0)
   * - 0x0018
     - ``PLC_THRESHOLD``
     - RW
     - 52
     - 5:0 lock score
   * - 0x001C
     - ``SP_OFFSET``
     - RW
     - 0
     - 6:0 scattered-pilot offset
   * - 0x0020
     - ``POINT_FIRST``
     - RW
     - 0
     - 12:0 first captured subcarrier
   * - 0x0024
     - ``POINT_COUNT``
     - RW
     - 0
     - 3:0 captured subcarriers a symbol (values above 8 act as 8)
   * - 0x0028
     - ``SYMBOL_COUNT``
     - RO
     - 0
     - 15:0 symbols of the measurement whose first beat has been accepted (1
       during the first), restarts at that first beat
   * - 0x002C
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - 15:0 summaries dropped, 31:16 points dropped (both saturate)
   * - 0x0030
     - ``PHASE``
     - RO
     - 0
     - 15:0 last measured phase, 31:16 phase applied to the current symbol (see "CPE tracker" in the specification for a pilot sum ``T`` of 0)

The lanes take ``CONTROL``, ``SP_OFFSET``, ``POINT_FIRST`` and
``POINT_COUNT`` at the first beat of every symbol, so a change never splits a
symbol. ``MEASURE_START`` starts a measurement at the next symbol's first beat
and restarts ``SYMBOL_COUNT``. The first symbol that reaches a sum entry in the
measurement (with one lane, the first of that entry's parity) starts it from 0.
A ``MEASURE_START`` during a measurement restarts it. ``MEASURE_STOP`` ends it
at the next symbol's first beat. Written together, ``MEASURE_STOP`` wins.
``COEF_INIT`` while an initialization runs is ignored.

Drop counts
~~~~~~~~~~~

A measurement's drop counts start from zero. The input
stage registers the start at the edge at which ``SYMBOL_COUNT`` restarts, the
edge that accepts the first beat of the first measured symbol. At the next
``core_clk`` edge both halves of ``DROP_COUNT`` load the drops of that one
cycle in place of their old value plus those drops. A write to ``DROP_COUNT``
clears it in the same way, one cycle after the edge at which the core side
takes the write. A record is dropped at the edge at which it would have entered
the point FIFO or the output register. A point is counted at that edge, and a
summary one edge later.

The table gives each case of the clear. Edge S is the edge at which
``SYMBOL_COUNT`` restarts, and the clearing cycle is the cycle that ends at
edge S + 1.

.. list-table::
   :header-rows: 1

   * - Case
     - ``DROP_COUNT``
   * - A summary dropped before edge S, or a point dropped at or before it
     - Counted in the ended measurement, then cleared at edge S + 1
   * - A summary dropped at edge S, or a point dropped in the clearing cycle
     - Counted after the clear, in the new measurement
   * - A summary dropped after edge S, or a point dropped after edge S + 1,
       also one whose symbol began before edge S (a summary leaves up to 13
       cycles after its symbol's last beat)
     - Counted in the new measurement
   * - ``MEASURE_START`` written with ``MEASURE_STOP``, or while a stop is
       still waiting for the next first beat
     - Not cleared, because no measurement starts
   * - ``MEASURE_START`` during a measurement
     - Cleared, because the measurement restarts at the next first beat
   * - ``MEASURE_START`` while ``res_tready`` is low
     - Cleared at edge S + 1, and the records that wait are dropped or sent as
       before
   * - Both halves saturated at 0xFFFF
     - Cleared like any other value

Tables
------

.. list-table::
   :header-rows: 1

   * - Address
     - Table
     - Entry
   * - 0x2000 to 0x3FFF
     - subcarrier map, 8,192 bytes
     - byte ``k`` at address 0x2000 + ``k``, four entries a word
   * - 0x4000 to 0x7FFF
     - coefficients, 4,096 words
     - window index ``r`` at 0x4000 + 4 ``r``: 15:0 ``W_I``, 31:16 ``W_Q``
   * - 0x8000 to 0xBFFF
     - error sums, 4,096 words
     - window index ``r`` at 0x8000 + 4 ``r``

Table writes honour the byte strobes. Any other address ends the transfer with
``apb_pslverr``, has no effect and reads 0.

APB transfers
-------------

Every transfer has wait states while it crosses to ``core_clk`` and back. A
transfer is complete when ``apb_pready`` is 1 in its access phase. A
register transfer takes at most 12 ``apb_clk`` cycles. A table transfer takes
at most 12 cycles more than a register transfer. A coefficient transfer also
waits for a running ``COEF_INIT`` to end, and map and sum transfers keep this
bound during it. A coefficient write can also wait for the estimator's writes
to its bank, for at most 19 ``core_clk`` cycles and one more for each symbol
start and for each read of the same entry by the pipeline in that time ("Table
slots" in the specification derives the bound).

The core side registers a register's value at the edge where it starts the
transfer and answers one ``core_clk`` cycle later, so a register read returns
the value at that edge. With ``core_clk`` at 102.4 MHz and ``apb_clk`` at
50 MHz, the longest register transfer of the testbench runs takes 9
``apb_clk`` cycles, and the longest table transfer 11.

Resets
------

A reset of one domain alone does the following. It never changes a register of
the other domain asynchronously, and a pulse of any length has the full effect.

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - APB side
   * - ``core_rst_n`` low
     - Every core register that has a reset value returns to it, at the
       latest at the first ``core_clk`` edge in reset. The measurement stops,
       the PLC lock is cleared, ``sc_tready`` and ``res_tvalid`` are 0, and a
       record in progress is abandoned. Table contents stay as they are,
       apart from the writes that follow. A table or map write set up at a
       ``core_clk`` edge before the reset arrives is performed whole at the
       next edge, also when ``core_clk`` stops and restarts with
       ``core_rst_n`` still low. The first edge in reset sets up no write,
       so no entry changes after it. If the reset arrives within the setup
       or hold time of an edge, that edge may still set up a write in any of
       the macros, to an undefined entry with an undefined word.
     - A pending transfer ends with ``apb_pslverr``, unless the core side had
       already answered it, and is never performed after the reset. A table
       write that ends this way may have been performed before it. A transfer
       that starts while the core side is in reset or not yet ready ends with
       ``apb_pslverr`` and no effect. Once the slave has seen the reset, at
       most three ``apb_clk`` edges after ``core_rst_n`` falls, it ends in
       its first access cycle.
   * - ``apb_rst_n`` low
     - A transfer that the core side has not yet started is dropped. A
       register write it has performed stands, and a table or map access it
       has passed to a table port completes whole.
     - ``apb_pready`` is 0 and no transfer completes.

These rows hold in functional operation, with ``test_mode`` at 0. With
``test_mode`` at 1 the reset synchronizers are bypassed. A core reset pulse
then still ends a pending transfer with ``apb_pslverr``, but the cycle counts
below do not apply. A pulse that no ``core_clk`` edge samples leaves a table or
map access that waits at its port to be performed after the pulse.

No port accepts a transfer while the logic behind it is in reset.
``sc_tready`` rises after the third rising edge of ``core_clk`` at which
``core_rst_n`` is sampled high (two edges in the reset synchronizer, one in the
ready's own register), so the first beat can be accepted on the fourth.
The APB slave takes a transfer whose setup phase is sampled at or after the
second rising edge of ``apb_clk`` that samples ``apb_rst_n`` high. That first
transfer gets two more wait states while the slave's synchronizers settle, and
it stays within the transfer times above. After a core reset the slave answers
every transfer with ``apb_pslverr`` until the core side is ready again, at the
latest from the twelfth rising edge of ``apb_clk`` after ``core_rst_n`` is
released.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host and pipeline on one macro port in one cycle
     - The pipeline goes first and the host access waits for the next free
       slot. The stream never stalls. A coefficient write that has waited 16
       cycles holds the estimator's interpolation writes off its bank until
       it is granted.
   * - Host and pipeline on one table entry in one cycle, on the two ports
     - Never happens: the host access waits one slot.
   * - Host write to a coefficient that the pipeline reads or the estimator
       writes in the same symbol
     - The order is free: the pipeline reads the old or the new value, and
       the later write stands.
   * - Host write to an error sum that the pipeline updates in the same symbol
     - The order is free: the entry holds the host value, the host value plus
       that symbol's power, or the pipeline's sum.
   * - Host read of a table entry in the symbol that updates it
     - The value before or after that update, the order is free.
   * - Host write to the map during a symbol
     - Takes effect for a subcarrier if it completes before that subcarrier's
       map word is read (with the beat whose ``k[2:1]`` is 0).
   * - ``CONTROL`` or point registers changed during a measurement
     - Taken at the next symbol's first beat.
   * - ``CONTROL.WINDOW`` changed in the 8K mode
     - The first symbol with the new window starts the first sweep again,
       with interpolation, from the coefficients that the table holds.
   * - ``COEF_INIT`` during traffic
     - Pilot updates and interpolation writes during the 1,024 cycles are
       dropped, the pipeline reads old or initialized values, and host
       coefficient accesses wait for the end.
   * - ``res_tready`` low
     - Records wait. A summary is dropped and counted when a whole earlier
       summary is still waiting, and one whose beat 0 has entered the output
       register no longer counts as waiting. Points wait in the eight-entry
       FIFO, and a point that finds it full is dropped and counted.
   * - A symbol that starts less than 65 cycles after the previous symbol's
       last beat, or after a symbol cut short (one that a symbol start ended
       before its last beat)
     - In the previous symbol's mode, it takes its parity's phase from the
       phases in force (with two lanes, it keeps the older phase), and its
       summary sets the stale flag (in the other mode, see the next row).
   * - A symbol whose ``CONTROL.UPSTREAM`` differs from the previous symbol's
     - It is derotated by phase 0 (``C = 16384``, ``S = 0``), whatever its
       gap, and its summary sets the stale flag (see "CPE tracker" in the
       specification).
   * - A symbol start before the previous symbol's window ended
     - The earlier symbol gives no summary. Its sums written so far stand.
       Every beat it delivered is processed whole (sum, point and pilot
       update, and interpolation and fills up to the last position of the
       scattered pattern it delivered), and it
       measures no phase. The next symbol that reaches one of its entries
       adds to that entry's sum and steps from its pilot update, however
       soon it follows. It is equalized with the updated coefficient only
       where its beat comes at least 10 cycles after the earlier symbol's
       beat of that entry (11 on the odd subcarriers with two lanes), as
       "Channel estimator" in the specification gives in full. It reads the
       interpolation of a gap that the earlier symbol closed where its beat of
       the gap's ``n``-th entry comes at least ``14 + n`` cycles after the
       beat of the closing anchor, as the specification gives. Where it comes
       sooner, it reads the coefficient before the interpolation, apart from
       the upstream writes that go out early on the pilot update's path, and
       a pilot update that it forms there stands, within the limits that the
       specification gives. A pilot
       above that position may keep its coefficient (see "Channel estimator" in the specification). Entries
       beyond the cut that the measurement has not reached before start from 0
       in the next symbol that reaches them.
   * - A symbol start before the lock decision on the previous symbol's PLC
       band (timing in the specification, PLC preamble and lock)
     - The symbol is not locked and counts as ``c = 0``. The next symbol has
       ``c = 1``.
