Slice outline from the first synthesis
======================================

The plan sized the slice from an estimate of 4,000 um2 of cells, which gave about 66 x 176 um. The
first synthesis of the slice RTL gave 44,032 cells, of which 4,237 were ABC's buffers, and 6,741
flops. The floorplan script measures the netlist with every flop as its SDFH twin and adds 12% for
repair and the clock tree:

::

    outline: cells 6949.3 um2, macros with halos 4707.6 um2, slice 17819.5 um2, 79.488 x 224.640 um
    pins: copy 1 has the keep-out over 36.04 to 60.04 um

The outline is derived from the netlist at every floorplan run, so later RTL changes move it only
when the snapped width or height changes. Small changes in this RTL moved the cell figure between
6,892 and 6,949 um2 and left the outline at 79.488 x 224.640 um.

======================= ================ ====================
figure                  plan             first placement
======================= ================ ====================
slice outline           66 x 176 um      79.488 x 224.640 um
standard-cell area      4,000 um2        6,584.8 um2
utilization             53%              50.9%
WNS at SS (ideal clock) n/a              +1.9 ps
global-route overflow   n/a              0
======================= ================ ====================

Global placement ended at -229 ps, and ``repair_timing`` with 376 VT swaps and 113 upsizes took it
to -0.5 ps before legalization and +1.9 ps after it. SLVT cells are 0.7% of the total. The worst
paths end in the interpolator's one-minus and b0 adders and its product registers, and start at
``u_slice_input.u_replay_skid.read_pointer_q`` and the b2 pipeline registers.

Hold at FF with ideal clocks is -10.0 ps on the input ports and ``scan_in`` (minimum input delay
0), which hold repair after the clock tree is expected to fix. Not checked yet: the clock tree,
routing, IR drop and DRC.
