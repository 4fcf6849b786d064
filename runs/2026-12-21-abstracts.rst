Block abstracts used as written
===============================

The partition's abstract, as the layout tool's writer made it with its
``-bloat_occupied_layers`` option, obstructed M1 to M6 over the whole outline
and 42 nm past it (``RECT 0 0 130.29 208.44`` on a 130.248 um wide block),
with the M4 pins under the obstruction. Routed on it unedited, the top's first
detailed route ended with 4,343 markers, 3,535 of them shorts at the
partitions' pin edges (runs/2026-12-21-top-route.rst). The top had since read
a copy that the top's flow clipped, and its sign-off configuration named that
copy.

Causes
------

- The clock pin is placed by hand with ``place_pin -location`` at the die
  edge. The location is the pin's centre, so the 84 nm pin reached 42 nm past
  the outline, and the writer's die box grew with it. The other 438 pins,
  placed by ``place_pins``, lay inside.
- None of the writer's modes leaves a pin open. With ``-bloat_occupied_layers``
  every layer in use is closed over the die. With ``-bloat_factor`` (0, 1, 2
  and the default 10 were tried, and ``-edge_detail`` 5 and 10) the writer
  keeps each wire as an obstruction, the wires of the pin's own net included,
  so 437 of the 437 signal pins lay under an obstruction in every variant.

Fix
---

- The clock pin is placed with ``-force_to_die_boundary``, which puts it
  inside the edge on the same M4 track (commit ``9dbce86``).
- ``flow/lib/abstract.tcl`` writes the abstract of both levels from the
  final database: every pin as placed, with its antenna gate and diffusion
  area, and obstructions over every routing layer up to the level's top layer
  (M6 for the partition, M9 for the top), less a lane from each signal pin to
  the nearest die edge and the supply pins' own shapes. The writer stops on a
  pin that reaches past the die, and on a pin whose centre line is off its
  layer's track grid; for the partition, which the top places mirrored, the
  mirror image must be on the grid as well.
- The top's flow, GDS merge and sign-off read the partition's view folder
  unchanged. The copy step is gone.

The kit's cell LEFs carry no antenna data, so gate and diffusion areas come
from the kit's transistor netlists: the gate area of an input is W x L of
each device gated by it, and a drain or source on a pin counts as W times
34 nm (the 54 nm gate pitch less the 20 nm gate), since the netlists give no
drain area. The kit has no antenna rules, so no check here reads them; they
are for the chip's router.

Results
-------

Both levels were laid out again from the new floorplan, and each was signed
off whole (``signoff run signoff/ctr_part.toml -j 7 --record``, then
``signoff/ctr_top.toml -j 8 --record``), with the die-area goals of the
limits in force.

.. list-table::
   :header-rows: 1

   * - figure
     - before (clipped copy, ``5c43479``)
     - after (``9dbce86``)
   * - signal pins under an obstruction, partition abstract
     - 437 of 437 (writer), 0 (copy)
     - 0 of 437
   * - signal pins under an obstruction, top abstract
     - 583 of 583
     - 0 of 583
   * - top router markers, routing and ECO
     - 0 and 0 on the copy (4,343 unedited)
     - 0 and 0
   * - ``ctr_part`` sign-off
     - PASS, 27 checks
     - PASS, 28 checks (goals added)
   * - ``ctr_part`` setup at SS, hold at FF
     - +56.3 ps, +8.4 ps
     - +67.4 ps, +6.2 ps
   * - ``ctr_part`` placed cells (no taps or fill)
     - 23,935
     - 23,567
   * - ``ctr_top`` sign-off
     - PASS, 30 checks
     - PASS, 30 checks
   * - ``ctr_top`` setup at SS, hold at FF
     - +64.9 ps, +14.1 ps
     - +52.8 ps, +14.0 ps
   * - ``ctr_top`` clock skew
     - 66.0 ps
     - 75.9 ps
   * - ``ctr_top`` static drop
     - 1.34%
     - 1.34%

The partition's run reported ``SIGNOFF PASS ctr_part: 28 passed`` and the
top's ``SIGNOFF PASS ctr_top: 30 passed; not applicable: frozen, antenna,
rebuilt, record``, with ``goals 2 of 2 items passed`` (die area 27,148.9 and
168,937.9 um^2 against 27,150 and 168,940).

The layouts moved with the floorplan change: the partition's hold repair and
the top's clock tree came out differently, and the figures above are those of
the new layouts, not of a change in the abstracts alone. The abstracts' own
effect on the top's routing is the marker count, which stayed at 0 without
the copy.

Not checked
-----------

- The abstracts have no check of their own beyond the writer's stops; the
  hand-off check (``make handoff-check``) reads the top's abstract against the
  GDS.
- No other-net metal inside a pin's lane is looked for by the writer. The
  lanes are the pins' own shapes on these layouts, and the top's sign-off DRC
  and LVS on the merged GDS, which hold the partitions' real wiring, passed.
