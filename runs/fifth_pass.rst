Fifth pass: the restructured top at the band its routing needs
==============================================================

The restructured top does not route at the derived 61.56 um band (runs 57 to 60) nor at a 72.36 um
trial band (run 61, 27,096 global-route overflows). It is therefore built here at the height that
its routing needs, with the routed slice of run 59 unchanged. Runs 62 onwards in ``runs.csv``.

Band height
-----------

The top before the restructure routed globally with 66 overflows over a band of about 42,400 um2
(run 47, 381.024 um wide and 111.2 um high). The restructured top is 348.192 um wide, so the same
band area needs about 122 um. We took 130.68 um, one macro step above a square tile, which gives
45,500 um2 of band. The tile is then 348.192 x 347.760 um (121,088 um2) and not 5:4. The setting
is ``tile_aspect`` in ``flow/settings/attribute_cache.tcl``, which only the top reads, so the
slice keeps the derived outline and its signed-off databases.

Placement, clock tree and global route (run 62)
-----------------------------------------------

==================================== ================== ================== ==================
figure                               run 57 (61.56 um)  run 61 (72.36 um)  run 62 (130.68 um)
==================================== ================== ================== ==================
cells over free rows at placement    66.4%              57.0%              31.0%
setup at placement (estimate)        -79.6 ps           NA                 +15.1 ps
nets past the keep-out, placed       NA                 1,779              1,168
setup / hold after the tree's repair -73.2 / +8.0 ps    -148.6 / +5.8 ps   -27.2 / +8.0 ps
hold buffers in the tree stage       4,776              4,410              3,908
cells over free rows after the tree  NA                 64.9%              34.5%
global-route overflow                NA                 27,096             0
global-route wire                    NA                 1,709,215 um       1,300,501 um
band wire per um2 of free rows       NA                 84.2 um            33.3 um
band wire per um2 of cell area       NA                 129.7 um           96.3 um
setup / hold on global routes        NA                 -421.5 / -182.4 ps -90.4 / -15.8 ps
==================================== ================== ================== ==================

The passing nets come from ``make top-traffic-placed`` (1,168 against a corridor capacity of
3,276 at this band), and the wire from ``scripts/band_wire.tcl`` on the global route::

    band_wire: band rows 39110.3 um2, free 39110.3 um2, cells 13509.3 um2 (34.5%)
    band_wire: route per um2 of free rows 33.3, per um2 of cell area 96.3

The global router ended without overflow after three extra iterations::

    M2             1561448        520119           33.31%             0 /  0 /  0
    M3             1947324        616574           31.66%             0 /  0 /  0
    M4             1514828        445128           29.38%             0 /  0 /  0
    Total          8454405       1925770           22.78%             0 /  0 /  0

At 33.3 um per um2 of free rows the band is close to the slice's 29 um, so the detailed route was
started. Its worst setup path on the global routes runs from a response queue register in
``u_ordering_table`` (clock at 587 ps) to a regfile write register in ``u_replay_queue`` (clock at
454.6 ps). Less the common path's pessimism (33.1 ps), the capture clock comes 99.3 ps early,
more than the 90.4 ps miss. On placement wires
the band's gated registers see the clock at 580 ps on average and the ungated ones at 560 ps, but
the gated branches of ``u_ordering_table`` and ``u_replay_queue`` reach up to 682 ps, so the
spread lies within the gated branches, not between gated and ungated ones. The ECO stage repairs setup by
sizing on the extracted wires, and aims 30 ps above setup and 14 ps above hold at the top as at
the slice (``flow/eco.tcl``).

Run 62's detailed route was stopped in the router's second iteration. The first had left 53,841
markers in 24.7 minutes on 8 threads (peak 21.0 GB), and the second stood at 30,047 at 70% after
18.5 minutes::

    [INFO DRT-0199]   Number of violations = 53841.
        Completing 70% with 30047 violations.

Two findings came in meanwhile. The gate simulation's failure from random and all-ones starts
(run 51) has a real cause in the top's RTL: the per-slice reset flop had no reset, so a slice
whose bit powered up at 1 left reset at the first edge and ran on its power-up state (Agrimony-LSC
plan, section RTL freeze). The flop is now cleared by ``rst_core_n``, and the four-state reset
check judges the slices' reset pins from the first edge, with a bad case for the old flop. Run 62's
netlist has the fault, so it was stopped and the top built again from the fixed RTL (run 63), with
the same settings and the routed slice of run 59.

The second attempt at the top's size measured the ordering state by structure and tried rewrites
of the counters' updates. None made the top smaller, and the ordering accesses alone keep it above
51,000 (``runs/top_structure.rst``). The top is therefore closed with the restructured ordering
at the band that its routing needs.

The route stage now stops after the router's first iteration, which routes every net. The ECO
stage extracts those wires, repairs on them, destroys every wire and routes the top afresh to
convergence, and the final views come from that route. A converged route in the route stage would
only be destroyed, and its second iteration alone took 25 minutes.

Run 63 came out as run 62 did:

==================================== ================== ==================
figure                               run 62             run 63
==================================== ================== ==================
synthesized cells                    71,892             71,860
cells over free rows at placement    31.0%              30.8%
setup at placement (estimate)        +15.1 ps           +10.3 ps
nets past the keep-out, placed       1,168              1,133
band and slices' mean clock arrival  474.2 / 471.5 ps   471.9 / 470.7 ps
setup after the tree's repair        -27.2 ps           -35.2 ps
hold buffers in the tree stage       3,908              4,573
global-route overflow                0                  0
global-route wire                    1,300,501 um       1,309,009 um
band wire per um2 of free rows       33.3 um            33.5 um
band wire per um2 of cell area       96.3 um            97.1 um
setup / hold on global routes        -90.4 / -15.8 ps   -89.8 / -9.0 ps
==================================== ================== ==================

ECO stage of run 63
-------------------

On the wires of the route's first iteration, extracted, the top stood at -110.6 ps of setup and
-6.4 ps of hold. The hold repair put in 740 buffers. The setup repair then took all 1,364 failing
endpoints, since the ECO stage repairs the whole TNS at the slice, and after 11 minutes it had not
printed the first report of its progress::

    [INFO RSZ-0099] Repairing 1364 out of 1364 (100.00%) violating endpoints...
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -110.573 |    -5124.5 |   -25375.5 |   1364 | u_ordering_table/rf_offer_slot_q\[14\]$_DFFE_PP_/D

The stage was stopped. After the tree, the same bounded repair over 5% of the endpoints had taken
15 minutes for 52 of them. The top's ECO now repairs the worst 5% and aims at the target itself,
not 30 ps above it (``flow/eco.tcl``): a margin would widen the set that the share is taken of,
and the top misses by far more than the fresh route moves a path. The slice's ECO is unchanged.

Clock skew between gated branches
---------------------------------

The worst setup paths run between registers of different clock gates. On run 63's tree, with
placement wires, the mean clock arrival of each of the band's 481 gated and ungated register
groups ranges from 525.0 ps to 609.8 ps (10th to 90th percentile 538.5 to 562.3 ps). The small
gates come early and the large ones late:

=============================================================== ====== ============
register group (clock gate)                                     sinks  mean arrival
=============================================================== ====== ============
``u_ordering_table/g_done[0].g_key[0].u_key_gate``              15     525.0 ps
``u_distributor/g_request[0].u_request_queue.g_entry[1]``       128    532.6 ps
``u_fill_router.u_capture_gate``                                136    533.9 ps
``u_ordering_table/g_response[3].u_response_queue.g_entry[1]``  119    598.6 ps
``u_ordering_table/g_response[3].u_capture_gate``               120    609.3 ps
=============================================================== ====== ============

The tree builder balances a gate's branch against the free branches only coarsely, as noted for
this kit, and the response queues' 120-sink branches take about 70 ps more than the slot keys'
15-sink ones. A path from a late branch to an early one, as the worst path of run 62 from a
response queue into the replay queue's regfile write registers, loses that difference. The flow
has no step that balances the gated branches against each other yet.

The second ECO stage repaired hold with 740 buffers and setup on the worst 49 of 995 failing
endpoints, from -110.6 to -33.9 ps on the extracted wires (1,124 cells resized, 1,017 of them to a
faster threshold, and 81 pin swaps), and sized 630 drivers for clock-pin slew and slew. It then
destroyed the wires of 82,520 nets and routed the top afresh. The detailed route converged with no
marker after 31 iterations, in 1 hour 33 minutes on 12 threads (peak 29.3 GB)::

    54382 18123 15512 2434 1015 728 564 438 394 263 103 53 45 38 34 34 7 7 7 4 4 1 1 1 1 1 1 1 1 1 0

with 1,136,206 um of wire and 1,210,399 vias, and no antenna violation. On the final views the
top stands at -74.3 ps of setup (TNS -4,558.4 ps) and +16.6 ps of hold: the fresh route took
40.4 ps from the setup that the repair had reached, against 10 to 22 ps at the slice.

Flat timing and port clock skew
-------------------------------

``make flat-timing`` on the final databases of runs 59 and 63, with extracted parasitics on both
levels and the slice database at all four positions (``runs/flat_timing.txt``):

========== ============ ============ ==================================================
session    setup        hold         slice ports
========== ============ ============ ==================================================
func SS    -74.3 ps     +12.2 ps     every functional bit within version 1; the ten
                                     ``scan_in`` bits over it at each instance, and
                                     ``u_slice1/scan_in[8]`` on a path 5.2 ps short
func FF    +188.8 ps    -7.2 ps      the same, no failing path through a pin
shift SS   +594.1 ps    -53.2 ps     the ten ``scan_in`` bits over 4,000 ps at each
                                     instance, no failing path through a pin
shift FF   +803.1 ps    -29.1 ps     the same
========== ============ ============ ==================================================

The setup miss is the top's own (``u_ordering_table/rf_offer_seq_next_q[7]``), and so is every hold
miss. The shift-mode hold misses lie on scan paths in the band (``direct_stage_q[113]/SI`` at SS,
``u_candidate_input/entry_data_q[113]`` at FF): the tree stage repairs hold with the scan enable's
case lifted, but the ECO stage repairs hold in func mode only, and its fresh route moved those
paths. Version 2 of the slice budgets follows from the port tables (``make budget-v2``,
``runs/budget_v2.txt``, Slice port budgets, section Version 2).

``make clock-report`` found the registers on either side of the slice ports closer than in the
first assembly, but still over the 30 ps limit in 17 of 24 port groups at SS::

    FAIL  ports_u_slice3_fill    -69.4 ps at fill_data[70] (band 406.4, slice 475.8) over 118 pins, limit 30
    FAIL  ports_u_slice2_req     53.6 ps at req_ready (band 485.1, slice 431.5) over 130 pins, limit 30

against -124.0 to +125.8 ps on runs 49 and 51. The band's registers behind a slice port sit on
gated branches that arrive from 406 to 489 ps, for the reason given above.

Sign-off of run 63
------------------

``signoff run signoff/attribute_cache.toml -j 10 --record`` on run 63's final views, with the slice
of run 59, took 45 minutes (``runs/signoff_attribute_cache.txt``)::

    SIGNOFF FAIL attribute_cache (not signed off): 14 passed; failed: macros, routing, drc, lvs, clocks, levels; open: bench, coverage, mutants, gatesim, size, slack, electrical, goals

=============== =====================================================================================
check           run 63
=============== =====================================================================================
routing, drc,   every item of the design passes; each failed only on its pending row, which the
lvs, macros,    pass left with nothing to hold (``nothing fails under the pending row ...: remove
clocks          the row``). The rows are gone.
levels          the slice's report of run 59 names ``rtl/top/attribute_cache.sv`` among its inputs,
                and the reset fix changed it, so sign-off does not take that report for the same
                RTL. The slice's sign-off was run again on the same GDS (run 64).
slack           setup -74.3 ps at SS on 239 of 29,730 endpoints (4.558 ns in all); hold -0.9 ps at
                SS and -0.2 ps at FF on one endpoint each, a scan input and a ``cand_data`` input
electrical      37 pins over the slew limit (worst 0.577 ns at SS on a repeater of a long net), and
                20 ``scan_out`` ports that meet logic with no buffer
gatesim         22 of 24: only ``test=spread,long_stream`` fails, on both netlists from every start,
                as it does at RTL
size            63,867 cells with buffers and ties aside (71,852 in all) against 51,000
bench,          the ``spread,long_stream`` run fails, as listed
coverage,
mutants
goals           die area 121,087 um2 against 100,300
power, ir       pass; 50.44 mW at TT on the workload test (171.86 mW in run 51)
=============== =====================================================================================

Every other check passed: placement, structure, design, crossings, equiv, rtl, grid, parasitics,
corners, exceptions, constrained and sdc. The run was not repeated whole after the pending rows
were corrected.

The slice's sign-off was run again on run 59's final views, unchanged, with the fixed top RTL
(run 64)::

    SIGNOFF PASS attribute_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

with the figures of run 59 (its record check compared all 19). ``make check-targets`` then added
the IR drop of both levels per rail, 2.185% on VDD (slice 0.434%, top 1.751%) and 2.157% on VSS
(slice 0.564%, top 1.594%) against 3%, and found the SLVT share at 0.9% in the slice and 3.1% in
the top, the commit loop at -5.2 ps, the keep-out clear of cells and wires, every pin on its
planned side and the tile at 1.001 against 5:4 (``runs/check_targets.txt``). ``make
scan-sim-final`` shifted through the 10 chains of the slice's netlist and the 48 of the top's with
no mismatch.
