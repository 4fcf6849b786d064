Crosstalk closure, quiet nets and margins for release 1.3
=========================================================

Release 1.2 read -144.1 ps of setup and -54.2 ps of hold in the partition
with crosstalk, and -172.4 / -64.2 ps at the top (8533 grade,
runs/2026-12-23-crosstalk-start.rst). These runs decided how the layout
flow answers that. Each was a whole layout of the partition, and of the top
where named, on the flow's own final extraction at the 8533 grade; the
slacks are the flow's last report with coupling, over every end, unless the
table says otherwise.

Setup with coupling
-------------------

The worst partition path of release 1.2 shows the cause: a scan flop's QN
drives 15.3 fF of wire to nine loads, and with coupling its stage takes
292.0 ps instead of 128.7 ps; an INVx1 then drives 12.2 fF in 182.5 ps
instead of 102.6 ps. Weak drivers on long wires lose most. With the router's
aim at coupling 2 in every layout stage, setup repair sizes those drivers
and adds repeaters where they are needed, and the partition met setup with
coupling in the first trial (+0.3 ps), at no cost in setup without it
(+50.1 ps).

Hold with coupling
------------------

With coupling at 2 the router hastens every early edge by the net's share
of wire, the driver's input slew and the gate. Along a chain of repeaters
the loss adds up: on the write data broadcast from ``macro_wdata[122]`` to
bank 0's memory, an INVx4 driving 8.6 fF gives 11.5 ps without coupling and
1.8 ps with it, and the path's early arrival falls by 100.7 ps. Over the
partition's 1,104 memory data and control pins the hold delta was 20 to
100 ps (median about 50 ps), against a 50 ps hold requirement of the
memories' model. Every flow that closed hold with coupling therefore paid
in hold buffers:

.. list-table:: Partition, one layout each
   :header-rows: 1

   * - run
     - hold repair
     - setup c2
     - hold c2 FF
     - hold buffers
   * - 1
     - with coupling, margins 10 / 6 ps
     - +0.3 ps
     - +3.8 ps
     - 4,441
   * - 2
     - on the tables, then one round with coupling at the fast corner alone
     - -58.8 ps
     - +1.9 ps
     - 2,233
   * - 3
     - with coupling, margins 2 ps, a flow slew limit of 100 ps
     - +45.0 ps
     - +2.1 ps
     - 3,043
   * - 4
     - as 3, with double spacing on the write data chains
     - stopped
     - stopped
     - 2,366 at global route alone
   * - 5
     - on the tables, slew limit 100 ps
     - +34.6 ps
     - -28.4 ps
     - 1,075, with 12,511 repeaters
   * - 6
     - on the tables, no delay cells
     - +5.6 ps
     - -50.3 ps
     - 2,015
   * - 7
     - on the tables (chosen)
     - +8.5 ps on functional ends
     - -60.9 ps
     - 1,331

The budget is 1,213 hold buffers a partition and 6,413 in the whole block,
which release 1.2 already used to 6,165, so no flow that closes hold with
coupling fits it: runs 1 to 3 are the three attempts, and crosstalk hold
stands in the pending list. Run 2's last round, on the fast corner alone,
could not see setup at the slow corner and broke it. At the top, hold repair
with coupling added 3,211 hold buffers at the clock stage and 3,959 more at
global route before the run was stopped. Double spacing did not lower the
router's estimate before detailed routing (run 4). The slew limit of run 5
sharpened every edge but multiplied the repeaters, which four partitions
and the top cannot hold within 145,000 placed cells, and a limit of 160 ps
(4,603 repeaters) no longer met setup with coupling. Run 6 showed the cost
of the delay cells: without them the hold cells slow less with coupling,
but twice as many are needed.

The chosen flow repairs setup with coupling and hold on the tables alone.
The hold cells that the tables ask for slow with coupling, and most of them
pad scan paths, whose data pins read nothing in functional mode (below).
Run 7 predates the port budget fix (Margins), which took the partition's
hold buffers to 886.

Scan data ends
--------------

In functional mode scan_en holds every scan flop on D, so its scan data pin
(SI) reads nothing, and no one reads the scan outputs. The crosstalk
analysis lists those ends apart in functional mode and judges them in shift
mode, where the chains run. In run 7 they were the whole of the partition's
functional setup miss (-34.7 ps on three SI pins, against at least +50 ps on
every other end).

Integration
-----------

The flow of run 7, with the quiet nets, the synchronizer placement, the
spare groups and the two margin fixes, was built at the top too (``d7b9601``;
the analysis on the flow's extraction):

.. list-table::
   :header-rows: 1

   * - level
     - check
     - c1
     - c2
     - failing c2
   * - ``ctr_part``
     - setup SS, functional ends
     - +76.8 ps
     - +21.0 ps
     - 0
   * - ``ctr_part``
     - hold FF
     - +10.1 ps
     - -52.2 ps
     - 858
   * - ``ctr_top``
     - setup SS, functional ends
     - +63.4 ps
     - -60.2 ps
     - 54
   * - ``ctr_top``
     - hold FF
     - +12.6 ps
     - -59.1 ps
     - 1,296

The top's failing setup ends are input port paths, ``s_axis_tuser`` to
``u_ingress.entry_user``, which carry the hold buffers that the port's
minimum delay asks for. The analysis also reads port paths up to 28 ps worse
than sign-off, since the router takes an output budget's reference register
at its early arrival. The whole block holds 6,902 hold buffers (886 a
partition, 3,358 at the top), against 6,413, and 142,064 placed cells.

One other draw of the partition's placement (seed 2) gave 888 hold buffers
in the partition but 5,241 at the top (8,793 in the whole block), with
-58.6 ps of top setup with coupling; the default draw was kept.

Margins
-------

- Memory clock pins. The clock stage judged each memory once, at the slow
  corner, when it hung it, and kept the last tap that it tried. In release
  1.2, bank 1 alternated between two taps and kept the worse; banks 2 and 3,
  hung later through delay cells on long wires, then loaded the trunk that
  bank 1 hung on and moved it to +25.4 ps, and nothing measured it again
  (sign-off 20.0 ps). The stage now scores each tap at SS and FF on the
  worst offset among the memories already hung, keeps the best, measures the
  delay cells instead of taking a table, and hangs a memory again when a
  later gate moved it. The worst memory on the flow's extraction went from
  +19.8 / +19.0 ps (SS / FF) to -14.1 / +12.6 ps, and flat timing's limit is
  16 ps.
- Egress hold buffers. The partition's route and ECO stages read the
  constraints before any wire, so the port budgets counted from the register
  nearest the mean arrival of zero-wire timing, ``g_bank[2].u_bank.square_slot``,
  which the routed tree puts 21.0 ps after the mean at FF. Its hold repair
  then padded 139 of the 167 outputs (``cfg_rdata`` 194 buffers,
  ``bist_fail`` 9, ``shr_valid`` 2, ``bist_done`` and ``cfg_rvalid`` 1 each).
  Both stages now read the constraints again on the wires, and the reference
  lies within 0.2 ps of the mean; the partition's egress ports take no hold
  buffer. The top now pads the partition boundary itself (814 buffers),
  which the partition's padding had hidden.

Not checked
-----------

- The trials were judged on the flow's own extraction, not sign-off's.
- Only two placement draws of the final flow were built.
