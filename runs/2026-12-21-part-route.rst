Partition clock tree and routing
================================

The partition was taken from its placement through the clock tree, timing
repair, global and detailed routing, fill and the ECO check at 1066.7 ps. Every
stage from the clock tree on times the slow and fast corners in one session.
Slack below is from the router's extraction, before sign-off.

Clock tree
----------

We first took the memory clock pins off the clock before the tree was built
and drove each afterwards from a copy of the nearest leaf buffer. The memories
then arrived late, and four copies hung on one leaf net, so their inputs broke
the clock slew limit:

.. code-block:: text

   network latency u_reduce.squares_sum[5]$_DFFE_PP_/CLK           188.5 (min)
   network latency g_bank[0].u_bank.u_sram.g_wide.u_macro/clk      296.1 (max)
   clock_macro_buffer_4/A                 60.0   94.2  -34.2 (VIOLATED)

With the memories left on the clock net, the tree builder gives each of them a
leaf of its own (eight leaves of fanout 1) at the register arrival, so the
memories stay on the clock net in ``flow/ctr_part/clock.tcl``.

.. list-table::
   :header-rows: 1

   * - memory clocks at SS
     - memory pin arrival (ps)
     - register arrival (ps)
     - worst clock slew (ps)
   * - driven by leaf copies
     - 290 to 296
     - 188 to 236
     - 94
   * - left on the clock net
     - 209 to 248
     - 197 to 265
     - 46

The mean register arrival, which the top matches its own registers to, is
210 ps at SS, 158 ps at TT and 129 ps at FF (final layout, from the view
sessions).

Routing
-------

Global routing was judged at three layer adjustments. None overflowed the real
capacity, and the detailed router closed at 0.25 in five passes, so 0.25 was
kept.

.. list-table::
   :header-rows: 1

   * - adjustment, M2 to M6
     - gcell edges over the adjusted capacity
     - overflow
     - setup WNS at SS (ps)
   * - 0.15
     - 2
     - 0
     - 59
   * - 0.20
     - 9
     - 0
     - 55
   * - 0.25
     - 24
     - 0
     - 61

The first full run left one router marker, which stopped the flow:

.. code-block:: text

   violation type: RightWayOnGridOnly
           srcs: net:clk
           bbox = (130.2010, 4.0680) - (130.2900, 4.0920) on Layer M4

The clock pin is placed by hand at 3 um above the core, which put it at
y = 4.080 um, between the M4 tracks at 4.044 and 4.092 um. The port net also
carried the tree's doubled spacing rule up to the die edge. Taking the rule off
the port net alone left the marker, and a second pass of the router in the ECO
stage did not clear it either. The floorplan now puts the clock pin on the
nearest M4 track (4.092 um), which cleared it. The other pins were already on
track, and the port net keeps the default rule.

.. list-table::
   :header-rows: 1

   * - clock pin
     - markers after detailed routing
     - markers after a second router pass
   * - off track, doubled spacing
     - 1
     - not run
   * - off track, default rule
     - 1
     - 1
   * - on track, default rule
     - 0
     - not needed

The partition holds 3,548 scan flops, 310 clock buffers and 1,455
hold buffers, in 14,927 um2 of cells (56% of the core). The ECO stage found no
setup, hold, slew, capacitance or routing miss and left the layout unchanged.
