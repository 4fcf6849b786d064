Top placement along the spine
=============================

The placed top of the first runs held its cells in the middle of the spine,
between about 140 and 285 um of its 429 um height, and left the north and
south ends empty. Two causes showed in the layout picture and the database:

- The placement density was 0.55, while the spine's rows offer about
  52,000 um2 for about 8,600 um2 of cells. Every top net ends at the
  partitions' pin groups or at the ports in the mid channel, so the placer
  packed the cells to that density around the centre.
- The only guide, for test control at the south end, had lost its scanned
  registers. The scan swap after the floorplan replaces each flop by a new
  instance, which belongs to no group, so only the 50 unscanned TAP flops were
  left in it. The placer keeps all other cells out of a guide's box, so the
  south band stayed nearly empty.

We first guided every unit (ingress, window, egress, boundary, test) before the
swap at a density of 0.35. The guides were lost in the same way, and their
empty boxes then pushed all cells to the two ends of the spine. With the
guides made after the swap, a guide on a unit with logic of its own still
keeps that logic outside its box, because only registers carry unit names
after flat synthesis.

The fix:

- placement density 0.20, about the spine's use, so that cells spread over
  its length
- guides made after the scan swap, and only for units without logic of their
  own: test control in the south 30 um, each partition's boundary registers in
  a strip of 20 by 80 um against its pin group, and the configuration
  registers in a 20 um band north of the upper pin groups
- ingress, the window, completion, combine and egress follow their pins and
  the root gate, which puts them west, centre and east as planned

A 60 um configuration band left its lower 20 um empty, since the registers
gathered at the top of their box and nothing else could enter it, so the band
was cut to what its registers fill at this density.

.. list-table::
   :header-rows: 1

   * - run
     - density
     - guides
     - setup WNS at SS (ps)
     - empty bands (10 um)
   * - first placement
     - 0.55
     - test (lost in the swap)
     - +165
     - north and south ends, about 140 um each
   * - all units, before the swap
     - 0.35
     - all lost
     - +102
     - centre empty, cells at both ends
   * - after the swap, configuration 60 um
     - 0.20
     - test, boundary, configuration
     - +132
     - 9 of 43, at 0-20, 300-320 and 410-430 um
   * - as above, no configuration guide
     - 0.20
     - test, boundary
     - +48
     - 10 of 43, at 0 and 20-60 um and 380-430 um; the sigmoid
       table spread and the combine paths grew
   * - final, configuration 20 um, final partition views
     - 0.20
     - test, boundary, configuration
     - +92
     - 9 of 43, at 0-30, 40-60 and 390-430 um

Slack is at the slow corner with ideal clocks, from the placement estimate. An
empty band is a 10 um slice of the spine, the memory column left out, with
under 5% of its area in cells. The last run also carries a 0.96 um gap between
stacked linear memories (see the routing record), and the slack moved with the
partition's final timing view. The picture in ``doc/ctr_top_placed.png`` is
made by ``make pictures``. Global routing of the final placement is in the
routing record.
