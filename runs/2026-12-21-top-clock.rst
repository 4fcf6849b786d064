Top clock structure
===================

The clock enters at the south edge on the centre line, and two BUFx12f
buffers beside the memory column carry it to the root clock gate at the die
centre. The gate's enable flop (``u_idle.gate_enable``) and its inverter are
fixed beside the gate. Behind the gate, an H-tree root buffer drives a branch
buffer at each side of the spine, 63 um away, and each branch buffer drives
the two partition clock pins beside it, 10 um above and below the mid channel.
A second root buffer beside the gate carries the spine's tree, which the tree
builder makes over 8,645 register and memory clock pins behind 654 clock
gates. The 34 registers on the free-running clock (reset and run
synchronizers, idle control, one clock gate) get a root buffer of their own.

The partitions' registers arrive at their pin's arrival plus the insertion
delay inside the partition, which comes from the clock tree paths of the
partition's timing view at the pin's slew (187 to 225 ps at SS, 114 to 140 ps
at FF). The spine's tree leaves its directly clocked registers about 80 ps
ahead of those behind clock gates, so after the tree every leaf whose mean
arrival lies more than 10 ps ahead of a target gets BUFx4 delay buffers, and
so do the free-running branch and the H-tree root. The target is the arrival
that 97% of the spine's registers reach at SS.

Global skew below is the spread of all register and memory clock arrivals of
both levels at one corner, the partitions' spread inside counted.

.. list-table::
   :header-rows: 1

   * - run
     - SS (ps)
     - FF (ps)
     - what changed
   * - gated branches unbalanced
     - 378
     - 242
     - built with -no_insertion_delay, nothing matched; partitions counted at
       their pin only
   * - builder balances gated branches
     - 193
     - 133
     - direct registers at 406 ps, gated ones at 440 to 600 ps
   * - leaves matched to 508 ps
     - 134
     - 91
     - memories hung straight on leaves up to 52 um away (222 ps slew on one
       memory clock pin)
   * - leaves matched to 543 ps
     - 104
     - 70
     - leaves that carried a memory stayed late (596 ps), and repair moved
       the partitions' pins 9 ps earlier
   * - memories on buffers of their own, final partition views
     - 57
     - 50
     - the delay for the H-tree goes ahead of its root buffer, in 20 ps steps
   * - memory gap and pin placement from the routing record
     - 76
     - 48
     - after timing repair
   * - final, no skew bound on the tree builder
     - 82
     - 53
     - after timing repair; the bound is a setting of the tool, not of the
       flow's commands

The cost is 1,962 delay buffers on leaves, 9 on the free-running branch and 2
ahead of the H-tree, against 1,250 buffers of the tree itself. Delay at a
gate's output, shared by its leaves, would need fewer.

Timing repair after the tree inserted 6,244 hold buffers, and repair at global
routing 4,194 more, nearly all on scan inputs. A chain's neighbours are
stitched by place before the tree, so they sit on different leaves, and the
direct QN to SI path is shorter than the 50 to 70 ps that the spine's leaves
still spread by. Restitching the chains along the tree's leaves would spare
most of them.

After the tree and timing repair, with the constraints read again so that the
port budgets count from the mean register arrival:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - SS
     - +59.5
     - +20.0
   * - FF
     - +313.8
     - +9.8

Not checked here: flat timing across both levels, which reads each level's
netlist and parasitics, and the power of the clock network. The partition's
insertion delay is taken from its Liberty view, not from a flat run.
