Top sign-off, timing and layout
===============================

The routed top was checked with ``signoff run signoff/ctr_top.toml -j 4
--only timing,layout``, with the partition's final views and GDS as its
macro. Three runs decided something.

The first run stopped the power and drop checks at once: the netlist that
they simulate held a cell and a net of the same name (``clk_memory_0``),
because the flow named the memories' clock buffers and their nets alike, and
so did the delay buffers. Nets of the clock flow now carry a name of their own.
Its slow functional timing read +121.5 ps of setup and +1.6 ps of hold.

The second run, on the layout without those clashes, passed placement (4
items) and the grid (7 items), and found hold short at the ingress inputs:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst hold (ps)
     - endpoint
   * - func, SS
     - -12.1
     - ``u_ingress.entry_data[191]``, from ``s_axis_tdata[191]``
   * - shift, SS
     - -12.1
     - the same
   * - shift, TT
     - -3.7
     - ``u_ingress.entry_user[39]``

All 13 failing endpoints at SS were ingress registers behind an input port.
The routing record gives the cause and what was tried.

The third run is on the final layout, with the constraints read again at
global routing:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func, SS
     - +105.8
     - -7.9 (``u_ingress.entry_data[478]``)
   * - func, TT
     - +270.1
     - +0.9
   * - func, FF
     - +354.9
     - +0.1

The shift mode at SS read the same -7.9 ps. Placement, the grid (7 items),
power (3 items) and macros (11 items) passed; power counts each partition with
its own run's figure and the linear memories by their Liberty alone. Routing,
the drop check and the rest of the timing items had not reported when this record
was written, and the run went on in the background. Not run here: drc and lvs on the merged GDS, and the
logic and function groups. The crossings check passed on its own (7 of 7
items).
