Spare cell groups in both levels
================================

Both levels now hold groups of spare cells for metal-only changes. We built
them on ``ceaaa9e`` with the flow changes of this record (``flow/lib/spares.tcl``,
the placement scripts, the chain and removal procs, ``scripts/check_floorplan.tcl``,
``scripts/scan_chains.tcl`` and ``scripts/cell_counts.py``), in a work tree of
its own, with the layout grade's constraints (8533)::

    make synth
    make gds-part views-part
    make gds-top build/ctr_top/views/ctr_top.lef

Both levels routed with no marker and passed their stages' own checks. The
same build without the change reproduces the release 1.2 layouts exactly
(847 and 2,777 hold buffers), so every difference below comes from the
spares.

Groups
------

Each group holds 21 LVT cells and two tie cells. Every input is tied: the
flops' and the clock gate's clock pins low, ``SETN`` and ``RESETN`` of the
set-reset flop high, all other inputs low. Every output is open.

.. list-table::
   :header-rows: 1

   * - cell
     - count
   * - ``INVx2``
     - 3
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``BUFx4``
     - 2 each
   * - ``SDFHx1``
     - 2
   * - ``DFFASRHQNx1``, ``ICGx1``
     - 1 each
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each

The cells are named ``spare_g<NN>_<cell>_<n>`` (``spare_g03_nand2_1``), the
ties ``spare_g<NN>_tielo`` and ``spare_g<NN>_tiehi``, and their nets
``spare_g<NN>_low`` and ``spare_g<NN>_high``.

Grid
----

The groups are inserted after the chains are stitched, before the
``scan_stitch`` stage is saved, so the continuous integration flow holds them
too. They stand on a grid over the extent of the rows, evenly spread at no
more than the level's pitch. No register lies further from the centre of its
grid cell than half the cell's diagonal. A grid point over a macro moves to
the nearest free row sites, and every cell of the group takes the free sites
nearest its point, clear of fixed cells, the units' guides and the other
groups. The cells are then ``dont_touch``, and so are the tie nets.

.. list-table::
   :header-rows: 1

   * - level
     - rows' extent (um)
     - pitch at most (um)
     - grid
     - pitch (um)
     - half diagonal (um)
     - groups
     - spare cells
     - share of placed cells
     - worst register, ``placed.def``
   * - ``ctr_part``
     - 128.1 x 206.3
     - 44 x 70
     - 3 x 3
     - 42.7 x 68.8
     - 40.5
     - 9
     - 207
     - 0.85%
     - 38.09 um
   * - ``ctr_top`` (spine)
     - 129.4 x 428.8
     - 44 x 54
     - 3 x 8
     - 43.1 x 53.6
     - 34.4
     - 24
     - 552
     - 1.38%
     - 34.09 um

The whole block holds 1,380 spare cells, 1.0% of its placed cells. In the
partition the middle line stands in the band between the memory rows
(``g03`` to ``g05``, at y = 104 um), the east column in the reduction, share
and boundary region, and the other four groups in the memory pin channels.
No partition point falls on a macro. At the top the middle column lies on the
memory column and moves 4.4 um to its side, and the lowest line moves out of
the test unit's guide.

A 3 x 4 grid in the partition (12 groups, 276 cells, worst 33.1 um) was built
first. It put no group in the band and eight in the pin channels, so the
pitch up the partition was raised to 70 um.

The clock stages
----------------

The kit's notes warn that a ``dont_touch`` spare flop stops the tree builder
(ODB-0370). With the clock pins tied it did not: the partition's tree was built
with the spare flops ``dont_touch`` and found 3,548 sinks on ``clk``, the same
as without spares, and the top's trees found the same sinks on every net as
before (654 on ``clk_spine``, 863 on ``clk_direct``, 31 on ``clk_free``). So
``dont_touch`` stays on throughout.

The stitch and the stitch after the tree skip ``spare_*`` flops. The removal
of idle ties, of unread scan buffers and of unloaded buffers skips spares,
since each of them would have taken the spare buffers and inverters. Every
saved stage holds all of them (207 and 552 in ``scan_stitch``, ``placed``,
``clocked``, ``global_route``, ``routed`` and ``final``), and the final
databases keep ``dont_touch`` on all cells and tie nets. The resizer notes
each tie net as holding too many pins (RSZ-9918) and leaves it, as intended.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan``
     - PASS at both levels (9 groups, worst 38.09 um at
       ``u_mbist.queue_count[0]``, and 24 groups, worst 34.09 um at
       ``u_combine.logit[10]``)
   * - ``make ci-place``
     - PASS, 9 groups, worst 38.12 um on ``scan_stitch.def``
   * - ``signoff run signoff/ctr_part.toml --early build/ctr_part/scan_stitch.def``
     - 4 passed (placement, exceptions, constrained, sdc)
   * - ``make scan-shift`` on both final databases
     - SCAN PASS, 16 and 103 chains, 18 and 48 spare flops off the chains
   * - ``make equiv-placed`` on ``final.odb`` and on ``scan_stitch.odb``
     - EQUIVALENT
   * - ``make targets-gating TARGET_STAGE=final``
     - PASS, 98.83% (the spare flops count as ungated)
   * - ``make cell-counts``
     - FAIL, whole-block hold buffers 7,730 against 6,413 (below)

The distance check was seen failing on each level's ``placed.def`` with one
group taken out by ``scripts/remove_spare_group.tcl``, a short OpenROAD script that reads
the DEF, destroys the cells and nets named ``spare_<GROUP>_*`` and writes the
rest. ``P`` is the kit's platform folder and ``S`` a scratch folder, which
needs the floorplan DEF beside the layout for the partition's check::

    PLATFORM_DIR=$P MACRO_LEFS=$P/lef/fakeram_256x128.lef DEF=build/ctr_part/placed.def \
      GROUP=g05 OUTPUT=$S/ctr_part/placed.def openroad -no_init -exit scripts/remove_spare_group.tcl
    cp build/ctr_part/floorplan.def $S/ctr_part/
    LEVEL=ctr_part DEF=$S/ctr_part/placed.def PLATFORM_DIR=$P openroad -no_init -exit scripts/check_floorplan.tcl

::

    spare groups
      8 groups, 3548 registers, worst 63.67 um at u_share.high_square\[76\]$_DFFE_PP_ (limit 50)
    FAULT register u_share.high_square\[76\]$_DFFE_PP_ lies 63.67 um from the nearest spare group, over 50
    check_floorplan ctr_part: FAIL, 1 faults

The same at the top with ``g20`` removed (``MACRO_LEFS`` adds
``build/ctr_part/views/ctr_part.lef``) gave ``worst 56.92 um at
u_egress.completion_linear[197]`` and ``check_floorplan ctr_top: FAIL, 1
faults``. In the partition, removing ``g00``, ``g01`` or ``g02`` fails as
well (50.04, 52.99 and 63.21 um), and removing any of the other five passes
(38.09 to 47.12 um). A DEF with one spare
flop's clock moved to ``clk``, a spare inverter's output on a net, a spare
buffer's input on ``clk`` and one cell taken from a group failed with four
faults, one for each. A missing DEF fails the check.

Hold buffers against the ceilings
---------------------------------

The cell counts now hold the spares as a class of their own, inside the
placed cells, and fail above 1,213 hold buffers in a partition, 5,000 at the
top, 6,413 in the whole block, or 145,000 placed cells in the whole block.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - with spares
   * - placed cells, ``ctr_part``
     - 23,894
     - 24,236 (24,029 without spares)
   * - placed cells, ``ctr_top`` own
     - 38,991
     - 39,949 (39,397 without spares)
   * - placed cells, whole block
     - 134,567
     - 136,893 (135,513 without spares)
   * - hold buffers, ``ctr_part``
     - 847
     - 1,032
   * - hold buffers, ``ctr_top`` own
     - 2,777
     - 3,602
   * - hold buffers, whole block
     - 6,165
     - **7,730, over 6,413**
   * - partition setup and hold, final (SS / FF)
     - 45.4 / 10.0 ps
     - 34.3 / 12.0 ps
   * - top setup and hold, final (SS / FF)
     - 66.4 / 11.0 ps
     - 4.7 / 9.7 ps

In the partition, the memory pins take 438 hold buffers against 215 and the
ingress ports 390 against 284, while the egress ports take none against 207.
At the top, the partition boundary takes 665 against none. The partition
meets its own output budget unpadded, and the top then pads the paths from
the partition outputs. The top's worst setup path is an egress port path
(``m_axis_tready`` to ``u_egress.m_axis_tdata``), with no spare on it.

These counts depend on the placement draw more than on the spares. We
placed the partition with two other seeds (``global_placement
-random_seed``), with and without spares, in scratch copies:

.. list-table::
   :header-rows: 1

   * - partition placement
     - hold buffers, ``ctr_part``
     - hold buffers, whole block
   * - default seed, no spares (release 1.2)
     - 847
     - 6,165
   * - default seed, spares 3 x 3
     - 1,032
     - 7,730
   * - default seed, spares 3 x 4
     - 966
     - 7,634
   * - seed 2, no spares
     - 611
     - 5,537
   * - seed 2, spares 3 x 3
     - 759
     - 5,517
   * - seed 2, spares 3 x 4
     - 665
     - 5,999
   * - seed 3, no spares
     - 666
     - not built
   * - seed 3, spares 3 x 3
     - 665
     - not built
   * - seed 3, spares 3 x 4
     - 612
     - not built

The whole-block ceiling lies 4% above the release's figure, inside that
spread. We left it failing and the flow's seed unchanged. On the seed-2
layout with the 3 x 3 grid the cell counts pass all four ceilings, and the
top closes at 47.2 ps setup. The ceilings were seen failing with a lower one
on the release layouts (``--hold-block 6000``: ``FAIL hold buffers, whole
block 6,165, at most 6,000``, exit 1) and on this layout (``--hold-part
900``: ``FAIL hold buffers, ctr_part 1,032, at most 900``).

Not run
-------

The sign-off command was not run on the new layouts beyond the partition's
early run. The top's thin setup margin (4.7 ps in the flow) is therefore not
judged. The reset check on the sign-off netlists, the flat timing, the power
targets and the timing views of the top were not run either. The README's
placed-size figures are those of release 1.2.
