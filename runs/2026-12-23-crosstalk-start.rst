Crosstalk on the release 1.2 layouts
====================================

Release 1.2 (``d8344dc``) was timed with crosstalk before anything was
changed: both levels' final layouts, on the extraction of each grade's
sign-off run, setup at SS and hold at FF, in ``func`` and ``shift``. The
sign-off command reads no crosstalk, so this is the project's own analysis,
``make crosstalk GRADE=8533`` and ``GRADE=7500`` (the router script is in
``tools/``).

Method
------

Each session reads one level's final database, the sign-off SPEF of one
corner with its coupling capacitances kept, the grade's constraints of one
mode, and for the top the partition's timing view of the same corner. It
then times the layout twice with the router's sign-off aim, once with the
coupling factor at 1 (no crosstalk) and once at 2 (an edge moves by the
net's share of coupled wire and by the neighbours whose timing windows meet
it). Every other factor is set, and the same, in both runs:

.. code-block:: text

   share 1, early 1, stacks 0, ports 0, pins 0, cover 1
   router parts reset, CRPR mode same_transition

The factors other than coupling are neutral, so the run without coupling
equals sign-off's tables. At the factor of 2 the router also hastens early
edges by the driver's input slew and the gate, and this is counted into the
crosstalk delta. A net's delta is the change, coupling 2 against 1, of the
latest (setup) or earliest (hold) arrival at its loads, less the change at
its driver's inputs.

These first runs judged every endpoint in both modes. Since then the
functional-mode runs list the scan data pins (SI) apart, because scan_en
holds every scan flop on D there; shift mode times the same pins.

Results
-------

Slacks in ps, without (c1) and with (c2) coupling. Sign-off is the grade's
sign-off figure of release 1.2.

.. list-table:: Grade 8533
   :header-rows: 1

   * - level
     - mode
     - check
     - WNS c1
     - WNS c2
     - TNS c2
     - failing c2
     - sign-off
   * - ctr_part
     - func
     - setup SS
     - 49.8
     - -144.1
     - -12,367.1
     - 291
     - 49.9
   * - ctr_part
     - func, shift
     - hold FF
     - 5.5
     - -54.2
     - -28,427.1
     - 1,088
     - 4.9
   * - ctr_part
     - shift
     - setup SS
     - 2,909.7
     - 2,779.4
     - 0
     - 0
     - 2,926.0
   * - ctr_top
     - func
     - setup SS
     - 75.3
     - -172.4
     - -6,658.5
     - 179
     - 76.0
   * - ctr_top
     - func, shift
     - hold FF
     - 10.1
     - -64.2
     - -18,409.6
     - 1,301
     - 10.4
   * - ctr_top
     - shift
     - setup SS
     - 776.7
     - 724.0
     - 0
     - 0
     - 777.0

.. list-table:: Grade 7500 (hold as at 8533)
   :header-rows: 1

   * - level
     - mode
     - check
     - WNS c1
     - WNS c2
     - TNS c2
     - failing c2
   * - ctr_part
     - func
     - setup SS
     - 136.4
     - -42.0
     - -121.6
     - 6
   * - ctr_top
     - func
     - setup SS
     - 204.5
     - -37.7
     - -100.0
     - 5

Without coupling the register paths equal sign-off's figures (49.8 against
49.9 ps, 10.1 against 10.4 ps). Port paths do not: the router takes an
output budget's reference register at its early arrival (192.6 ps) where
sign-off takes 229.4 ps, so the analysis reads port setup up to 28 ps worse
than sign-off. At the 7500 grade every failing setup end is such a port
path (``shr_data``, ``s_axis_tready``). The 7500 top's sign-off folder held
no extraction, so its runs read the 8533 top's, which is the same layout
and extraction script.

Nets with the largest delta
---------------------------

Every one of them uses the default spacing rule.

.. list-table::
   :header-rows: 1

   * - level, check
     - net
     - delta
     - length, layers
     - coupled of total
     - neighbours
   * - ctr_part setup
     - ``_01370_``
     - +197.4 ps
     - 71.0 um, M6 32.2, M4 27.3, M2 6.6
     - 9.25 of 14.33 fF
     - ``_03076_`` 2.08, ``net1907`` 1.30, ``_17713_`` 0.71 fF
   * - ctr_part hold
     - ``net2294``
     - -151.1 ps
     - 186.7 um, M3 84.3, M6 52.1, M5 38.1
     - 16.4 of 28.6 fF
     -
   * - ctr_top setup
     - ``net7797``
     - +283.3 ps
     - 101.5 um, M7 88.1
     - 1.90 of 14.2 fF
     - ``net8101`` 1.27 fF
   * - ctr_top setup
     - ``s_axis_tready``
     - +226.4 ps
     - 132.6 um on M6
     - 22.2 fF
     - ``s_axis_tdata[143]`` 15.47 fF
   * - ctr_top hold
     - ``net3208``
     - -103.0 ps
     - 163 um on M5
     - 27.5 of 36.4 fF
     -

The partition's next setup nets are ``_00260_`` (+191.9 ps), ``_03150_``,
``_03092_``, ``_02901_`` and ``_03076_`` (+184.5 ps); its hold list is long
M3, M5 and M6 nets of 180 to 200 um (-124 to -151 ps). The top's hold list
goes on with the ``m_axis_tdata`` bus bits on M4 (-82 to -97 ps), whose
neighbouring bits couple 14.8 fF to each other. The full lists are in the
report of each run.

Worst paths with crosstalk
--------------------------

- ctr_part setup, -144.1 to -120.5 ps: ``g_bank[1].u_bank.entry[52]`` and
  ``g_bank[5].u_bank.entry[4]`` to ``u_reduce.step_dims[68]`` and its
  neighbours. The register's QN drives 15.3 fF in 292.0 ps (128.7 ps
  without coupling), an INVx1 drives the next 12.2 fF in 182.5 ps, and a
  carry chain of full adders follows:

  .. code-block:: text

       15.3  197.3  292.0  541.0 ^ g_bank[1].u_bank.entry[52]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       12.2  139.1  182.5  723.5 v _36685_/Y (INVx1_ASAP7_75t_SL)
                         1207.8   data arrival time
                         1063.7   data required time
                         -144.1   slack (VIOLATED)

- ctr_part hold, -54.2 to -51.6 ps: ``macro_wdata[34]`` and its
  neighbours into bank 1's memory. A BUFx5 drives the write data 55.8 fF
  to the pins, whose slew is 278 ps; with coupling the wire's delay turns
  to -9.2 ps, against a 50 ps hold requirement of the memory's model.
- ctr_top setup, -172.4 ps: ``u_idle.awake`` to ``s_axis_tready``, whose
  output buffer takes 289.6 ps to drive 36.3 fF; then -170.7 to -148.8 ps
  from ``u_mbist.mem_en`` to the linear memories' addresses, and -143.1 ps
  from ``u_egress.m_axis_tdata[11]`` to its port.
- ctr_top hold, -64.2 to -60.9 ps: ``u_linear.macro_cfg_wdata`` bits into
  the memories of banks 5 and 6.

Clock domain crossings
----------------------

The partition has none. The top has the 46 that sign-off lists, all found
in the layout, all on the default spacing rule:

.. list-table::
   :header-rows: 1

   * - from, to
     - flops apart
     - wire
     - coupled of total
   * - ``rst_n``, ``u_reset.pin_meta``
     - 10.2 um
     - 67.8 um (M5 46.6, M4 11.0, M3 10.1)
     - 0.59 of 6.68 fF
   * - ``trst_n``, ``u_tap.reset_meta`` and ``tap_rst_n``
     - 5.2 um
     - 59.7 um (M7 31.4, M5 23.0)
     - 0.12 of 7.10 fF
   * - ``status_aborted``, ``u_tap.data_shift[1]``
     - 1.2 um
     - 26.5 um (M5 22.7)
     - 0.33 of 2.71 fF
   * - ``status_done``, ``u_tap.done_meta``
     - 2.2 um
     - 1.4 um (M3, M2)
     - 0.00 of 0.17 fF
   * - ``status_fail`` bits, ``data_shift[2..41]`` (worst bit)
     - 4.3 um
     - 38.6 um (M5 21.3, M3 13.5)
     - 2.27 of 4.77 fF
   * - ``u_tap.run``, ``u_run_sync.stage1``
     - 4.2 um
     - 17.4 um (M3 8.6, M5 4.2)
     - 0.24 of 1.92 fF

What the abstracts hide
-----------------------

- The top routes no signal wire on M7 over the partitions (0.0 um over each
  copy), so the coupling of top M7 wires to the partitions' M6 wires is
  nil. Over a full M6 plane an M7 wire would couple 0.064 fF/um (0.128 fF/um
  against a switching plane), by the kit's extraction rules. The top's M7
  supply straps cover 10 % of each copy; they are quiet, and add up to
  0.061 fF/um of ground capacitance to the partition's M6 wires below,
  which neither level's extraction counts.
- At the pin edge, 1,748 top nets meet 437 M4 pins a copy. Wires of the two
  levels run along the east edge as close as 0.090 um (M3) and 0.144 um
  (M5), over 0 to 30 um a copy. On the top's side 22 nets couple, at most
  0.716 fF, which first-order adds about 8.8 ps to ``net1722`` against its
  66.7 ps of slack with coupling. On the partition's side the largest is
  1.84 fF on ``scan_en``, which is constant; the worst timed net gains about
  0.5 ps. Capacitance that neither level sees can only slow an edge, so it
  cannot worsen hold. These figures are first-order estimates, not bounds
  from a combined extraction.

Checks of the analysis
----------------------

Each session takes 3 to 8 s. The report fails on a missing input, a crashed
session or a line it can't read; it was seen failing on a summary cut short
(``cut short, no end line``) and on a corrupted figure (``wns_ps: '-54.2x'
is not a number``), both with exit status 2.
