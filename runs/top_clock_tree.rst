Top clock tree, first attempt
=============================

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
3,047 registers on the register tree, five or six buffers deep). The slices' registers would see
it at 1,049 ps, of which about 295 ps is the slice's own tree, so about 750 ps is the feed from
the port to the four slice pins. That feed is one net from the port across the whole band with a
buffer at each pin, and its slow edges cost most of that delay. Closing a gap of 537 ps with
delay buffers ahead of the band's tree would have made the band's insertion delay about 1 ns, so
the run was stopped.

The stage now stops with an error when the gap is over 150 ps (``band_delay_limit`` in
``flow/settings/back_end.tcl``), so that a bad tree is never saved. The next attempt feeds the
slice pins from a buffered trunk placed along the south edge of the band, and balances against
the routed slice's views. Neither the tree's skew nor its hold repair was measured in this run.
