Top clock tree
==============

First attempt
-------------

The top's clock tree stage was tried on the placed top of run 13 with the slice's early views
(written after the slice's clock tree, estimated wires), by hand into a scratch folder, because the
routed slice views did not exist yet. ``flow/cts.tcl`` holds the memories' and the slices' clock
pins off the net, builds the tree, hangs the memories on the nearest leaf, feeds each slice pin
from the root net through a buffer beside the pin, and then delays the band's tree until the
band's mean arrival reaches the slices' pin arrival plus the slice's own mean arrival.

::

   cts: 8 memory clock pins held back
   cts: 4 block clock pins held back
   cts: band 511.4 ps, blocks 1048.7 ps

The band's registers see the clock 511 ps after the port at SS (444 clock gates on the macro tree,
3,047 registers on the register tree, five or six buffers deep). The stage read the slices' pins
at about 750 ps and stopped.

That reading was wrong. The stage took the worst arrival at each pin over both edges, which is the
falling edge, 588 ps (half a period) after the rising one. The second attempt below reads the
rising edge only, and found the pins at 229 to 249 ps.

The stage now stops with an error when the gap is over 150 ps (``band_delay_limit`` in
``flow/settings/back_end.tcl``), so that a bad tree is never saved.

Second attempt: trunk
---------------------

The slice pins are now fed by a trunk (``flow/cts_blocks.tcl``): a buffer at the centre of the four
pins and one beside each pin, from the root net. The balance loop then delays whichever side is
early, in steps of one buffer. Run by hand on the placed top of run 15 with the slice's early views
(stage command as make gives it, output in a scratch folder):

::

   cts: band 492.7 ps, blocks 505.2 ps
   cts: band 519.7 ps, blocks 500.5 ps
   cts: band 519.7 ps, blocks 528.1 ps

The blocks' figure is the mean pin arrival plus the slice's own mean register arrival (266 ps in
the early view). One delay buffer went ahead of the band's tree and one ahead of the trunk.

The band's own spread is the larger problem. Over its 13,543 clock pins at SS, before repair:

============ ======== ======== ======== ======== ======== ========
percentile   1        10       50       90       99       max
============ ======== ======== ======== ======== ======== ========
arrival, ps  488      510      557      609      643      684
============ ======== ======== ======== ======== ======== ========

The latest registers (``slice_fill_data``) sit behind the fill router's clock gate. Its leaf
buffer also carried six regfile clock pins and took 117 ps, the gate 53 ps, and the gate's own
three-level subtree 130 ps more. Setup was -131 ps before repair, over 1,238 endpoints. Setup
repair with every failing endpoint in scope did not finish its first pass in 45 minutes, and the
run was stopped.

Third attempt: balanced levels
------------------------------

The top's clock settings (``flow/settings/attribute_cache_back_end.tcl``) now build the tree with
``-balance_levels``, so that levels are counted through the clock gates, and give each regfile a
clock buffer of its own, fed from its leaf's input. The tree stage repairs setup over the level's
share of failing endpoints (5% at the top), as placement does. Before repair this tree gave:

::

   cts: band 518.3 ps, blocks 528.1 ps
   worst slack max -201.16   (u_replay_queue/g_regfile[1].u_high.u_regfile/raddr_in[1])
   worst slack min -112.85

The regfiles now see the clock earlier than behind the loaded leaf, which costs their address
inputs setup. Setup repair over 5% of the failing endpoints again did not finish its first pass
in 25 minutes, and the run was stopped. The top's back-end settings now leave setup unrepaired
after the tree and in the ECO, since the misses come from the tree and not from the logic, and
the stage went through with hold repair alone (run 19):

============ ======== ======== ======== ======== ======== ========
percentile   1        10       50       90       99       max
============ ======== ======== ======== ======== ======== ========
arrival, ps  484      506      552      602      615      630
============ ======== ======== ======== ======== ======== ========

::

   [INFO RSZ-0032] Inserted 5161 hold buffers.
   worst slack max -193.15
   worst slack min 5.78

Balancing levels cut the tail (684 to 630 ps) but not the spread of 130 ps between the 1st and the
99th percentile, which costs the band about 190 ps of setup and 5,161 hold buffers. The next step
is the tree itself: the gated subtrees and the sink clusters of the band, judged by the project's
clock report (``scripts/clock_report.tcl``) on the tree stage's database before repair.

