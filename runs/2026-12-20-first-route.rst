First route: the third placement's clock tree to GDS
=====================================================

The clock tree database of the third placement (netlist of commit a963a42,
flow of d23358a) was routed and streamed to GDS in a copy of the build, with
repair at global routing switched off, to learn what routing and sign-off
would find before the next netlist reached them. The RTL under it is older
than the one that followed, so its sign-off figures only guide the flow.

Routing
-------

Global routing had no overflow, and detailed routing ended clean after three
rounds of antenna repair, each of which reran the router's first passes:

.. code-block:: text

   Metal2  352488  132303  37.53%   0 / 0 / 0
   Metal3  632838  228015  36.03%   0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 4288192 um.
   Total number of vias = 462561.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - pin access
     - 309
   * - global route
     - 43
   * - first detailed route
     - 1,947
   * - whole route stage (two more antenna rounds)
     - 3,867

The finishing stage stopped at first with ODB-1111: ORFS deletes every routing
obstruction before it writes the DEF, and OpenROAD refuses to delete the ones
that it reserved itself. A hook now keeps those (``flow/final_report.tcl``).
The GDS was then written.

Sign-off on this layout
-----------------------

``signoff run --only logic,timing,layout,decks`` on this GDS, with the newer
RTL and bench, found the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Change
   * - structure
     - ``apb_paddr[1:0]`` and ``apb_penable`` unread
     - listed under ``[[allow]]`` with the reason
   * - crossings
     - no ``[[crossing]]`` entries
     - the handshake, both resets and the held data listed
   * - electrical
     - 106 pins over their slew limit at the slow corner, worst the map SRAM's
       ``A_DIN[9]`` at 1.83 ns against 0.60 ns
     - slew, capacitance and hold repaired on a first global route
   * - slack, hold
     - -0.396 ns at the slow corner on scan paths (59 endpoints), after a
       margin of 0.03 ns at the tree
     - hold margin 0.1 ns, and hold repaired on the first global route
   * - slack, setup
     - -2.997 ns from the APB address to the register read data (the
       crossing), -1.878 ns from the coefficient bank select to the equalizer
     - the register decode moved off the crossing in the RTL
   * - power, ir
     - not measured: the workload of the newer bench fails on this older
       netlist, because ``sc_tready`` now rises one edge later
     - none needed

Antennas, placement, the power grid, corners and parasitics passed.
