Douc-CTR integration notes
==========================

These notes are for the chip team that places Douc-CTR. The chip carries
eight copies of it, one per auction queue, each a hardened ``ctr_top`` with
four ``ctr_part`` partitions inside. The ports and their behaviour are in the
Douc-CTR interface specification. The plan gives the floorplan and the clocks.

Views
-----

``make handoff`` collects the views of the last build under
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout
     - ``ctr_top.gds``
     - the GDS merge of the routed top with the partition's GDS
   * - netlist
     - ``ctr_top.v``, ``ctr_part.v``
     - the sign-off command's final netlists of both levels
   * - parasitics
     - ``ctr_top_SS.spef`` and so on, ``ctr_part_SS.spef`` and so on
     - the sign-off command's extraction, one file a corner and level
   * - constraints
     - ``ctr_top_func.sdc``, ``ctr_top_shift.sdc``, ``ctr_top.sdc``
     - ``constraints/``
   * - partition abstract and timing
     - ``ctr_part.lef``, ``ctr_part_ss.lib``, ``ctr_part_tt.lib``, ``ctr_part_ff.lib``
     - the partition's view stage, one corner a session
   * - block abstract and timing
     - ``ctr_top.lef``, ``ctr_top_ss.lib``, ``ctr_top_tt.lib``, ``ctr_top_ff.lib``
     - the top's view stage (``make views-top``), one corner a session, each
       with the partitions' view of the same corner

The timing views leave out the driving cell that the block's constraints put
on its inputs, so the chip's own drivers count once. They leave out the path
exceptions that name a pin or cell inside the block (the timer warns that the
model may then be too tight), and they hold the functional clock only. The
clock's insertion delay, as the mean arrival at the registers, is 418.2 ps at
SS, 313.2 ps at TT and 253.2 ps at FF (view stage logs of the layout at the
commit that the README names). The netlists and parasitics above serve flat
timing at the chip level.

Placement
---------

- Die 392.04 x 430.92 um. Signals use M1 to M7, and M8 and M9 carry power
  only.
- Ingress pins are on the west edge and egress pins on the east edge, both at
  the mid channel. ``clk``, ``rst_n`` and the TAP pins are on the south edge,
  on and beside the centre line. Scan pins are on the north edge.
- The block expects bumps on a 50 um pitch over the whole die, VDD and VSS in
  a checkerboard. The bump table of the last build is
  ``build/ctr_top/reports/bumps.txt``.

Clocks and resets
-----------------

- ``clk`` carries ``core_clk`` (1066.7 ps) in functional mode and
  ``scan_clk`` (8 ns) in shift mode. The root clock gate sits at the die
  centre, so the insertion delay is that of the whole tree behind it.
- ``tck`` (at most 125 MHz) is asynchronous to ``clk``.
- ``rst_n`` and ``trst_n`` may change at any time. Each is synchronized
  inside.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
   * - ``s_axis_*`` inputs and ``s_axis_tready``
     - 420 ps
   * - ``m_axis_*`` outputs and ``m_axis_tready``
     - 375 ps
   * - ``tms``, ``tdi``, ``tdo``
     - 2 ns (25% of ``tck``)
   * - ``scan_*``
     - 25% of the mode's clock

The budgets count from the mean clock arrival at the block's registers.
Every input pin drives one buffer and then a flop.

Power
-----

- Full load is back-to-back candidates with every bank reading in every
  cycle. The macros then draw an estimated 104 mW (3.0 mW for each of the 32
  embedding macros and 1.0 mW for each of the 8 linear macros), on top of the
  standard cells.
- The block stops its own clock when it has been empty for ``IDLE_HOLD``
  cycles, and wakes within 3 cycles of ``s_axis_tvalid``.
- Static drop is held to 1.9% inside the top and 0.5% inside each
  partition at full load, 2.4% in all, which is 3% at 1.25 times full load.

Test
----

- 103 scan chains: 39 of the top on ``scan_in[38:0]`` and ``scan_out[38:0]``,
  then 16 for each partition. Every chain holds 221 to 223 flops, and every
  stage inverts.
- Shift mode holds ``scan_en`` and ``test_mode`` at 1. ``test_mode`` also
  opens every clock gate.
- The TAP's instructions and the memory test are in the interface
  specification.
