Mutants, second round
=====================

Five survivors of the first round were still listed: 9, 23 and 92 among
them had effects that the requirements define, so the testbench got checks
for them. The design and the draw were left as they were.

- The macro models count every clock edge, enable and write of each macro
  into a package that the testbench reads, so the counts do not depend on the
  hierarchy above the macros (the mutated design is flat).
- ``idle``: no macro sees a clock edge or an enable over the 1,875-cycle
  window while the block is asleep. The root gate is the only clock gate of
  the RTL and every macro is clocked behind it, so this kills 23 (the root
  gate's enable held at 1).
- ``bist`` and ``bist_fault``: every memory test run makes exactly 1,280 reads
  and 1,280 writes on each of the 40 macros, and no macro is enabled from done
  until the run request is cleared. This kills 9 (1,288 reads) and 92 (770
  reads and writes).
- ``bist_fault`` plants a second fault, of the address decoder: a write to
  word 200 of bank 2 also lands in word 61, in every partition and in the
  linear table. Only the descending March elements read word 61 after the
  stray write, so each of the five engines must report exactly that fail
  bit. Word 61 is also read back after a configuration write to word 200.
- Every run without a core reset or abort checks that every macro enable is a
  counted lookup, configuration access or March access.

Each new check was seen to fail on a mutated copy of the RTL (mutants 9, 23
and 92, and the linear banks enabled on every linear read) and on a fault
pattern that matches no macro.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - bar
   * - top, all
     - 28 of 30
     - 29 of 30
     - 26
   * - top, control
     - 19 of 20
     - 20 of 20
     - 14
   * - partition, all
     - 27 of 30
     - 28 of 30
     - 26
   * - partition, control
     - 20 of 20
     - 20 of 20
     - 14

The "after" figures come from ``signoff run --only bench,mutants`` at each
level on this testbench; the whole runs of both levels are to repeat them.
The twelve runs now take about 7.4 s of simulation together.

Still surviving, each a listed weakness of the testbench:

- 10, the linear read flag left set by a core reset, lasts one cycle into the
  reset, in which the egress holds ``m_axis_tvalid`` low. Only
  ``m_axis_tdata`` changes, which the interface leaves undefined while valid
  is low.
- 15 and 18, a missing read never flagged by the memory test engine. All
  eight banks of a partition take the same March access through identical
  registers, and the top holds lookups and configuration accesses off during
  a run, so no bank's read flag can differ from another's from the ports.
