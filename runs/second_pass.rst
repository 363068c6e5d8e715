Second pass: both levels rebuilt after the reset fix
====================================================

Every stage of both levels was run again by make from an empty build folder, at the commit that
made the reset synchronizers assert asynchronously (an RTL change after freeze, reason in
``doc/plan.rst``, RTL freeze), with the flow changes below, each taken from a failure of the
slice's first sign-off run (run 24, ``runs/slice_signoff.rst``). Runs 25 to 29 and later rows of
``runs/runs.csv``. The slice's netlist is unchanged by the RTL change; the top's has four
DFFASRHQN flops, the two stages of each synchronizer, outside the scan chains.

What changed in the flow, and why
---------------------------------

================================ ================================================================
change                           from
================================ ================================================================
a buffer on every input port,    sign-off's electrical check: ``miss_ready``, ``rsp_ready``,
placed in the placement stage    ``scan_in[0]`` and ``scan_in[1]`` met logic directly (run 24).
(``flow/port_buffers.tcl``)      360 buffers in the slice, 626 at the top.
shift paths in the hold repair   74 scan paths missed hold by up to 22.8 ps at FF (run 24). The
after the tree                   constraints hold ``scan_en`` low; the case is lifted for the hold
                                 repair so that shift timing is repaired with the functional one.
                                 Run 30 shows that this was not the cause (below).
setup margin of 40 ps after the  the slice's worst path fell from +2.6 ps after the tree (run 9) to
slice's tree                     -46.2 ps on the routed wires (run 24).
clock drivers upsized before the 38 clock pins at 70.5 ps at TT against 60 (run 24). The three
global route                     leaves over 60 ps at SS on placement wires are the three that
(``flow/clock_slew.tcl``)        carry a memory's clock pin (``clknet_leaf_27``, ``66`` and ``67``);
                                 they became BUFx10, BUFx12 and BUFx16f.
the slice's port buffers moved   below
to their loads before the global
route
================================ ================================================================

The slice's port buffers
------------------------

The first try put each port's buffer beside its pin. The hold repair after the tree then stopped
(RSZ-3009): the buffers were marked dont_touch, and the repair could not put its own buffer behind
one. The mark was taken off; the setup repair after the tree skips buffer removal instead, so that
the buffers stay.

The slice's global route with the buffers beside the pins ran 100 extra iterations without
clearing its overflow, then took the double spacing off one clock net (GRT-0273) and started
again, and was stopped. A probe of the stage with 10 iterations and congestion allowed left 698
overflows, 696 of them in the strip above the tag memories, x 10 to 50 um and y 180 to 192 um
(summed by 10 um bin from the congestion report), on M3 and M5: the 360 buffers stood in the
8.6 um strip through which the port wires enter. The slice's back-end settings now move each
port buffer to the centre of its loads before the global route, where the port's wire went
before, and legalise it with the other new and resized cells alone (358 moved). The route then
cleared its overflow in 15 extra iterations (run 28).

Clock tree and global route
---------------------------

========================= ============== ============== ============================================
figure                    slice          top            note
========================= ============== ============== ============================================
setup after the tree, SS  +27.7 ps       -119.9 ps      top: no setup repair after the tree
hold after the tree, FF   +6.9 ps        +5.6 ps        2,832 and 5,475 hold buffers
global-route overflow     0              288            top: 10 iterations, congestion allowed
wire after global route   361,067 um     1,521,795 um
setup on the router's     -35.5 ps       -390.3 ps      the top's worst paths end in the ordering
wires, SS                                               table, the distributor's payload and the
                                                        replay queue's regfile addresses
hold on the router's      -21.4 ps       -61.0 ps
wires, FF
========================= ============== ============== ============================================

The top's tree balanced the band at 525.4 ps against the slices' 533.9 ps. On placement wires the
top's worst setup is -159.6 ps, at ``u_ordering_table/next_q[0]``; the router's wires make it
-390.3 ps. Thirty of the top's clock drivers stayed over 60 ps at SS on placement wires after
three upsizing rounds, most of them already the strongest buffer.

The slice's route and its sign-off
----------------------------------

The slice's detailed route (run 30) left 11,683, 1,249, 778, 5 and 0 router markers after
iterations 0 to 4, in 33 minutes on 8 threads: 276,670 um of wire and 471,961 vias. Its final
views without the ECO stage gave setup -8.5 ps and hold -1.7 ps in the final stage (both corners
in one session). ``signoff run signoff/attribute_slice.toml --record`` on them (run 31) passed 23
checks, among them routing, drc, lvs, ir, power, equiv, rtl, crossings, structure (with the
interface's reserved bits listed), mutants and coverage, and failed four:

============ =================================================================================
check        what failed, and the cause
============ =================================================================================
slack        setup -8.5 ps at SS on 5 endpoints in ``u_interpolator.u_one_minus_b1``; hold
             -23.3 ps at FF on 111 endpoints, all scan inputs in ``u_lookup_skid`` and the
             output storage. The worst capture clock passes
             ``clkbuf_4_2_0_u_slice_input.u_lookup_skid.entry1_clk``, which takes 58.7 ps at FF
             with 9.7 fF of load against 20 to 23 ps for its siblings: the routed wire ahead of
             it, not the shift mode, makes the skew. The router's estimate showed it already
             (-21.4 ps in run 28); the tree's did not.
clocks       clock-pin slew 61.3 ps at TT against 60 on 5 of 6,188 pins (``rsp_data[42]``'s
             leaf). The three memory leaves are now within the limit.
electrical   seven pins over the 0.32 ns slew limit at SS, the worst 0.374 ns at
             ``u_miss_buffer/_5104_/Y`` (INVx1).
gatesim      the arbiter's assertion from random starts again: the synchronizers now clear
             asynchronously, but the bench held the reset low from time zero, which gave the
             simulators no edge to clear them on. The bench now lets both resets fall 0.1 ns
             after time zero, as a power-on reset does, and gatesim then passed 24 of 24
             (``signoff run ... --only bench,gatesim``).
============ =================================================================================

The ECO stage (``flow/eco.tcl``) is what the first three call for, on the extracted wires. Its
first two tries stopped with EST-0104 (inconsistent parasitics state): with the SPEF read, the
resizer's repairs stop once ``replace_cell`` has swapped a cell by hand. The repairs now run
first (hold, then setup by sizing), then the clock and slew upsizing. On run 30's database
the hold repair put in 282 buffers (-23.3 to +8.1 ps on its own figures) and the setup repair one
threshold swap (-8.5 to +1.6 ps). The clock-slew bound of the ECO stage was 75 ps at SS, under
which every pin lay although five read 61.3 ps at TT: where the wire sets the slew, SS and TT
differ less than on run 24's leaves. It is now 65 ps.

A third try stopped in the router: with only the changed nets' wires destroyed, the first
iteration of the ECO stage's detailed route counted 477,869 violations by half way, as an earlier
probe had. The stage now destroys every signal wire and routes afresh on the global routes
(run 34): 11,730, 1,497, 889, 44, 3, 1, 1 and 0 markers in 40 minutes. The ECO put in 282 hold
buffers, swapped one cell's threshold, upsized seven slew drivers and two clock leaves (leaf 67
to BUFx24, the strongest buffer; leaf 27 to BUFx16f). Sign-off on its final views (``--record``)
passed 24 checks, gatesim among them (24 of 24, with the bench's power-on reset edge), and failed
three:

============ =================================================================================
check        what failed, and the cause
============ =================================================================================
slack        setup -11.0 ps at SS on 4 endpoints in ``u_interpolator.u_one_minus_b1``: the
             ECO's setup repair was judged on the wires that the fresh route then replaced.
             Hold passed (+7.8 ps).
clocks       clock-pin slew 64.0 ps at TT on 10 of 6,188 pins, all on
             ``clknet_leaf_67_clk_core_regs``, which carries the low attribute memory's clock
             pin: its driver is already the strongest buffer, and the wire sets the slew. The
             top gives each memory a clock buffer of its own (``memory_clock_buffers``); the
             slice's tree does not yet.
electrical   21 scan-enable pins in the two skids at 0.337 ns at FF against 0.32, behind one
             BUFx24 with 66 loads (``wire11776``), and one inverter in ``u_miss_buffer`` at
             0.321 ns at SS.
============ =================================================================================

A threshold-swap stage after the ECO (run 35) was tried, to repair setup by swapping cells to
SLVT on the final wires without moving a cell or a wire, and to swap the slew violators' drivers
too. Its first try crashed in the resizer (signal 11 in the global router's dirty-net callback),
which opening the global router's incremental mode first avoided. Six swaps took setup from -11.0
to +5.1 ps on its own figures (hold +7.8 ps); the inverter's swap cleared its slew, the BUFx24's
did not (0.337 to 0.335 ns at FF: the wire sets it). But sign-off on its final views failed lvs
and parasitics: 21 nets were open at the swapped cells' pins, and 7 of the database's shapes on
M2 were missing from the GDS. The swapped cells' pins are not where the LVT cells' were for the
existing wires. The stage was taken out, and the slice's final views come from the ECO stage
(run 34) again. Its setup miss of -11.0 ps stands open after three attempts: a 40 ps margin after
the tree, the ECO's sizing (undone by the fresh route) and the swaps after it (which broke the
wires).

The top's detailed route
------------------------

The top's detailed route from run 29 (run 32, 8 threads, unbounded) left 94,180 router markers
after its first iteration (42 minutes with pin access, 22 GB) and 48,700 after its second, and
still held 48,630 at 70% of its third, two hours in; the slice's route, by comparison, went from
11,683 to 1,249 in one iteration. It was stopped. With 288 overflows left by the global route
(M2 113, M4 104, M6 41) and no sign of convergence, the top is routed in this pass with two
iterations (``TOP_ROUTE_ITERATIONS``, run 33), which gives a dirty routed database for the GDS and
the whole sign-off run, in which the routing and DRC checks fail. The congestion that the global
route left at the replay queue's regfile row (``runs/top_route.rst``) is the first cause to
look at; the markers' places are in the stage's report.
