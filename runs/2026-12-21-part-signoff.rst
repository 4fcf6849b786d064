Partition sign-off on the routed layout
=======================================

The routed partition (``build/ctr_part/final.def`` and its merged GDS) went
through two whole sign-off runs. The first failed on static IR drop, gate-level
simulation and the missing record of figures. The second failed on gate-level
simulation alone.

IR drop
-------

The first run fed each supply at 72 points, on every top M7 strap but on only
six of the 39 M6 supply pins:

.. code-block:: text

   fail drop/VDD: 1.1557 % (at most 0.5), 8.09 mV at _27892_ (63.612, 70.47)
   fail drop/VSS: 1.3489 % (at most 0.5), 9.44 mV at g_bank[4].u_bank.u_sram.g_wide.u_macro (9.44, 43.176)

The top joins its M7 straps to the partition's M6 pins at every crossing, so
the sources now list every crossing (468 for VDD, 429 for VSS). A run of the
IR check alone then passed VSS at 0.48%, and VDD still missed:

.. code-block:: text

   fail drop/VDD: 0.51943 % (at most 0.5), 3.64 mV at clkbuf_leaf_59_clk (18.954, 1.35)

The worst drops lay in the two 11 um pin channels between facing memories
(x from 17.8 to 28.8 um and from 62.2 to 73.2 um). With the M5 straps at an
offset of 0.3 um, two of the three strap pairs over each channel fell in the
row halos beside the memories, so the rows there were fed from one pair over
up to 5 um of 0.018 um M2 rail. An M5 offset of 3.5 um puts two pairs inside
each channel. The same grid analysis, rerun on the new layout before the second
run, gave 0.31% for VDD and 0.33% for VSS.

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - M5 offset (um)
     - VDD drop
     - VSS drop
   * - first sign-off
     - 6 of 39 M6 pins
     - 0.3
     - 1.16%
     - 1.35%
   * - grid check only
     - every crossing
     - 0.3
     - 0.52%
     - 0.48%
   * - second sign-off
     - every crossing
     - 3.5
     - 0.33%
     - 0.35%

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, SS (ps)
     - 73.7
     - 56.3
   * - hold slack, FF (ps)
     - 8.5
     - 8.4
   * - clock latency, SS (ps)
     -
     - 218.5
   * - clock skew (ps)
     -
     - 22.6
   * - port skew (ps)
     -
     - 11.2
   * - router and DRC violations
     - 0
     - 0
   * - power (mW)
     - 49.7
     - 49.8

The mean clock arrival at the registers is 218.5 ps at SS, 163.6 ps at TT and
132.8 ps at FF. The partition's own views (``make views-part``) give 210.2,
158.2 and 129.0 ps, because they are timed on the router's extraction.

Open
----

Gate-level simulation fails in every test from the all-ones start state
(seed 3), on the synthesized netlist as on the routed one:

.. code-block:: text

   %Error: ctr_egress.sv:261: Assertion failed in ctr_tb.dut.u_egress.assert_reservation

The test with a stuck bit in ``u_part0.g_bank_5_`` (word 147, bit 93) also
fails from every start state on both netlists:

.. code-block:: text

   BENCH FAIL packet 44: egress type 1 last 1 data 0000000000000000,
   expected type 1 last 1 data 0000000020000000 (cycle 10783, 11504.928 ns)

Both fail before layout, so neither has its cause in the partition's layout
scripts. The memory views are typical only, so paths to and from the memories
are estimates, as the slack check notes.

Third run
---------

Gate-level simulation failed in the first two runs for two causes outside the
layout. The partition's gate-level runs simulate the top's RTL around the
partition netlist, and from the all-ones start the egress's reservation check
fired before the reset reached the egress:

.. code-block:: text

   [1000] %Error: ctr_egress.sv:261: Assertion failed in ctr_tb.dut.u_egress.assert_reservation

The RTL's own checks now start after the first reset. The planted-fault run
named its macro as ``u_part0.g_bank[5]``, while the flattened netlist calls it
``u_part0.u_g_bank[5]...``, so no fault was planted and the expected fail bit
never came. The pattern is now ``u_part0*g_bank[5]``, whose pieces must appear
in order.

The third run, on the same layout, gave ``SIGNOFF PASS ctr_part: 27 passed``,
with the figures recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (ns)
     - 0.0563
   * - hold slack (ns)
     - 0.0084
   * - power, workload (mW)
     - 49.8
   * - die area (um2)
     - 27,149
   * - synthesized cells
     - 20,944

Not judged by this run: antenna rules (the kit has none), and the memories'
layout, which the kit does not ship, so DRC and LVS see them as their LEF.
