Top ECO for input hold
======================

The top was synthesized again on the current RTL, which resets the egress
beat type and last flag, and laid out through GDS with make. Synthesis gave
29,292 cells, 8,731 of them registers. The routing stage ended with 0 router
markers and a global skew of 79.5 ps at SS and 49.2 ps at FF.

Sign-off had found input hold 7.9 ps short at SS on the ingress registers
behind ``s_axis_tdata`` and ``s_axis_tuser``. The port budgets count from the
register nearest the mean clock arrival, and that register is picked when the
constraints are read. The routing stage picks it on global-route wires, and
sign-off picks it on extracted ones, so the two timed the ports against
different clock arrivals.

We added an ECO stage (``flow/ctr_top/eco.tcl``, ``make eco-top``) between
routing and GDS. It opens the routed database, extracts it, and reads the
constraints again with the clock tree marked as built, so the reference
register is picked on the extracted arrivals. It then repairs the design, setup
and hold (15 ps margin), places the new and resized cells with every other cell
locked, and routes again incrementally before the fill. The reference register
became ``u_egress.queue_data[661]`` and the ingress hold misses showed up in
the flow's own report:

.. code-block:: text

   u_ingress.entry_data[412]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  502.9  488.8  -14.1 (VIOLATED)
   u_ingress.entry_data[173]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  503.9  491.6  -12.3 (VIOLATED)

The repair found 193 hold endpoints below the margin. The design repair inserted 60
buffers and resized 144 cells, and the hold repair inserted 4,933 hold buffers
and resized 2,909 cells, for 0.4% more cell area. After
the ECO the worst hold endpoints at FF are scan inputs at exactly the margin:

.. code-block:: text

   u_regs.sigmoid_points[60]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  269.3  284.3   15.0 (MET)

.. list-table::
   :header-rows: 1

   * - extracted, sign-off reference
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
     - hold TNS (ps)
   * - before the ECO
     - +10.3
     - -14.1
     - +327.8
     - -7.2
     - -134.0
   * - after the ECO
     - +13.0
     - +30.9
     - +317.9
     - +15.0
     - 0.0

The incremental route left 0 markers, and the global skew is 78.1 ps at SS
and 43.8 ps at FF. The stage takes about a minute. The TT corner is not timed
by the flow and was left to sign-off.
