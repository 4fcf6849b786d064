Mutants and coverage, first round
=================================

The sign-off command's coverage and mutant checks ran at both levels on the
first passing testbench (11 runs). Coverage passed at both levels. Mutants
passed the bars, with these survivors:

::

   survivor 10 (all): rtl/ctr_linear.sv:204: u_reset.rst_n_core stuck at 1 in 'cfg_rvalid <= 1'b0;'
   survivor 16 (all): rtl/ctr_parser.sv:275: ... u_parser.words_remaining (bit 5 of 16)
   survivor 23 (all): rtl/ctr_clock_gate.sv:9: u_idle.gate_enable stuck at 1 at pin ENA of u_clock_gate.u_icg
   survivor 92 (control): rtl/ctr_mbist.sv:72: 'address == 8'd0' inverted, in u_part3.u_mbist.last_address
   survivor 9 (all): rtl/ctr_mbist.sv:134: u_mbist.active stuck at 1 in 'active && run'
   survivor 15 (all): rtl/ctr_mbist.sv:175: u_mbist.mem_rvalid[4] stuck at 1 in '!mem_rvalid[bank]'
   survivor 18 (all): rtl/ctr_mbist.sv:175: '!mem_rvalid[bank]' stuck at 0
   survivor 21 (all): rtl/ctr_mbist.sv:157: '!run' inverted, in u_mbist.queue_count
   survivor 94 (control): rtl/ctr_mbist.sv:151: u_mbist.push stuck at 0

The testbench then got better tests, and the design was left as it was:

- configuration writes and reads of 33 to 256 words, which use the high bits
  of the word counter (16);
- a read-back of every table word after a finished memory test, which the
  interface now defines as 0, and an aborted run followed by a full one that
  must pass (92, 21);
- a twelfth run, ``bist_fault``, that plants a stuck bit in one embedding macro
  through the project's macro model and expects exactly that fail bit on two
  runs (94, 21);
- a core reset in the middle of a 256-word linear read (10).

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - bar
   * - top, all
     - 27 of 30
     - 28 of 30
     - 26
   * - top, control
     - 19 of 20
     - 19 of 20
     - 14
   * - partition, all
     - 26 of 30
     - 27 of 30
     - 26
   * - partition, control
     - 19 of 20
     - 20 of 20
     - 14

Still surviving, each a listed weakness of the testbench:

- 23, the root clock gate held open, changes only power. No port shows it.
  The idle power figure of the project's own power check does.
- 10, the linear path's read flag left set by a reset, lasts one cycle into a
  reset in which the egress is already held, so nothing reaches a port.
- 92, the descending March elements cut short in one partition, still leaves
  every word tested by the ascending elements. Only an address fault that the
  descending elements alone find would show it, and the macro model plants
  stuck bits only.
- 9, the engine's macro enable held while its run level is high, adds reads
  that no expected value follows, and the next write pass overwrites what
  they touch.
- 15 and 18, a missing read never flagged, need a macro whose read flag fails
  alone. The read flag comes from the wrapper, which is the same for every
  bank during a run.

The testbench's twelve runs take about 6 s of simulation together.
