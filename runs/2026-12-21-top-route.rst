Top routing
===========

The top routes signals on M2 to M7, and only M7 crosses the partitions. The
first detailed route ended with 4,343 markers after four rounds:

.. list-table::
   :header-rows: 1

   * - marker
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - short
     - 1,549
     - 1,542
     - 394
     - 36
     - 71
     - 127
   * - end-of-line keep-out
     - 154
     - 4
     - 8
     - 24
     - 44
     - 68
   * - metal spacing
     - 2
     - 0
     - 6
     - 1
     - 78
     - 3

The worst place held 132 markers at x = 260.6 um, y = 208 to 210 um, the
corner of the lower east partition at the mid channel.

3,535 of the shorts were between a net and a partition, all along the
partitions' pin edges. The partition's abstract obstructs M1 to M6 over its
whole outline and 42 nm past its pin edge (``RECT 0 0 130.29 208.44`` on a
130.248 um wide block), with the M4 pins inside the obstruction, so no wire can
reach a pin without touching it. The top now reads a copy of the abstract,
written by the flow, whose obstructions stop at the outline and, on M4, at the
inner edge of the pins. The partition's own abstract still needs that fix,
since sign-off reads it.

The second route left 10 markers. Six were M4 spacing at the first read data
pin of the linear memories, which lies 48 nm above a memory's foot: in the
column the memories stood on each other, so that pin sat beside the
obstruction of the memory below. The column now has a 0.96 um gap (20 M4
tracks) between stacked memories. The other four were the clock and reset
pins, placed by hand off the M5 track grid at the die edge. They are now
placed by the pin placer in a 4 um region on the centre line.

.. list-table::
   :header-rows: 1

   * - run
     - router markers
     - shorts at partition pins
   * - abstract as written
     - 4,343
     - 3,535
   * - clipped obstructions
     - 10
     - 0
   * - memory gap, pins on the track grid
     - 0
     - 0

The last run: global routing left 33 gcell edges above their adjusted capacity
and none above their full capacity, no antenna violations. Repair at global
routing inserted 6,457 buffers, nearly all on nets into or over the
partitions, and 4,741 hold buffers, nearly all on scan inputs (see the clock
record).

The constraints are read a second time at global routing, with the clock
tree built, so that the ports' reference register is picked on the routes'
wires, and hold is repaired there with a 15 ps margin. The run before read
them once, before any wire estimate: sign-off then found 13 ingress inputs short
of hold at SS, the worst ``s_axis_tdata[191]`` at -12.1 ps, while the flow's
own report showed +18.6 ps. With the second read, sign-off still found
``s_axis_tdata`` inputs 7.9 ps short at SS. A 30 ps margin then added 11,630
hold buffers, and a fresh session that reads the extracted parasitics before
the constraints, as sign-off does, still read -13.0 ps, so the margin went back
to 15 ps. The register that the ports count from is picked anew in each
session, and the picks differ by tens of ps at SS, where the ingress registers
sit on late leaves. This is open: the inputs need hold repair in a session
that picks the reference as sign-off does, after extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
     - global skew SS / FF (ps)
   * - global route, estimated
     - +91.3
     - +27.7
     - +337.9
     - +15.0
     -
   * - routed, extracted
     - +41.4
     - +23.0
     - +292.9
     - +10.2
     - 82.0 / 53.1
