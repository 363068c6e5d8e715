Slice clock tree and hold
=========================

The first clock tree of the slice (``flow/cts.tcl`` on the placed slice of run 6) stopped in hold
repair:

::

   [INFO RSZ-0046] Found 4605 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9194 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Cause. The tree builder gives every gated clock net (46 clock gates) a subtree of its own and
balances them only coarsely against the register tree. The clock arrival at the registers spread
from 130 to 342 ps at SS (118 to 356 ps with the latency balancing's delay buffers taken out in a
scratch run, so they were not the cause). The scan chains were stitched by location before the
tree, so about every second link of a chain joined two registers on different branches, and each
such ``QN`` to ``SI`` link is a hold path with up to 200 ps of skew. A scratch count on the tree
without repair, at FF with no margin, gave 1,325 violating ``SI`` pins, 638 ``D`` pins and 180
pins of the attribute memories, whose views ask for about 50 ps of hold.

Options ``-balance_levels`` and ``-no_insertion_delay`` left the spread as it was (130 to 342 ps
and 134 to 430 ps).

Fix. The stitcher now keeps the registers of each clock net together, in the order of the nets'
mean position, and runs the serpentine within each group, so a chain changes branch only where a
group ends. The memories' clock pins are taken off the clock before the tree and put on the
nearest leaf of the register tree after it, and the hold margin of the repair is 8 ps, the figure
by which a flat run reads hold inside a block worse than the block alone.

================================== ============== ==============
figure (slice, after the tree)     before         after
================================== ============== ==============
hold endpoints before repair       4,605          1,047
hold buffers inserted              9,194 (stop)   3,423
worst setup after repair           not reached    +2.6 ps
worst hold after repair            not reached    +5.4 ps
================================== ============== ==============

The spread itself is not fixed. Registers on the slice's ports still see from about 200 to 364 ps
of clock arrival at SS, and the port-skew item of the sign-off clock check is where that will
show.
