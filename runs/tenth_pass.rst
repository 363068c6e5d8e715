Tenth pass: the top's route patched where it left its markers, threshold swaps that keep wires
==============================================================================================

Run 72 in ``runs.csv``. The machine and its build folder were kept from the ninth pass; the build
was copied to a new folder, so that run 71's databases stayed as they were. Run 72 is the top's
ECO stage restarted from the database that run 71 kept after its repairs and before its route
(``7_2_eco_repaired.odb``, ``ECO_RESUME=route``), and everything after it: the same placement,
tree, global route, first router iteration and ECO repairs as runs 70 and 71, and the slice of
run 68 in all four positions.

The cause, read from run 71's route
-----------------------------------

Run 71's fresh route wrote its markers after every iteration. Counted by where they lie (x 40 to
64 um, y 280 to 320 um is the patch of ``u_candidate_input``)::

    iteration        1       5      10      15      20      23
    markers     18,237   1,238     421     191      81      64
    in the patch 5,291   1,234     420     190      80      63

From the fifth iteration on, the route had finished everywhere else and spent its remaining
two hours on this patch; at the ninth iteration its markers lay within x 39 to 58 and y 289 to
315 um, most in the 10 um column at x 50 to 60 um. Of the last 64, 46 were on M2 and 14 on M3
(end-of-line keep-outs, spacings, shorts).

The patch's cells, counted on run 71's ECO database (20 x 40 um boxes):

==================== ======= =========== ===================
box (um)              cells   cell area   signal pins per um2
==================== ======= =========== ===================
x 40-60, y 280-320    2,533    34.5%       12.6
x 60-80, y 280-320    2,675    35.1%       12.5
x 20-40, y 280-320    2,232    41.6%       10.9
replay queue          2,157    34.2%        9.5
ordering table        1,849    66.5%        7.6
==================== ======= =========== ===================

The patch is no fuller than the band by area, but it has the most pins per um2 of the top (wide
and-or gates and buffers: BUFx2, OA22x2, OAI22x1, OA33x2, AND4x1), its cells abut (global
placement pads each cell by a site on either side, detailed placement does not keep it), and the
top's global router reserves 0.15 of M2 and M3 for pin access everywhere, against 0.65 and 0.5 in
the slice, whose route converges. The global router therefore sent as much wire through the patch
on M2 and M3 as anywhere, and the detailed router could not reach the pins between it.

The fix: route patches in the ECO stage
---------------------------------------

``flow/route_patch.tcl``, sourced by the ECO stage between its repairs and its fresh route where
a level lists boxes (``route_patches`` in ``flow/settings/attribute_cache_back_end.tcl``: one box,
x 40 to 64 um, y 280 to 320 um):

- the cells whose centres lie in a box get two sites of padding on each side, and are legalised
  with every other cell locked (a cell outside the boxes that moves stops the stage);
- the global router gets the slice's reserves on M2 and M3 (0.65 and 0.5) inside the boxes, on
  top of the level's 0.15 everywhere;
- every signal wire is destroyed at that point, so the global route is run afresh over the whole
  level, and it stops the stage if overflow is left.

This is the cause's own fix at the stage where it acts. The density bound at placement that the
ninth pass named would need the top placed, clocked and repaired again (about three hours more),
and would spread the cells without changing the router's reserve.

::

    route patch: 3062 cells in box 40 280 64 320
    route patch: 1137 of 3062 cells moved, 282.8 um in all
    [INFO GRT-0018] Total wirelength: 1365607 um
    [INFO GRT-0014] Routed nets: 91739
    Total  8338958  2018612  24.21%  0 / 0 / 0

The global route ended without overflow in 3 min 51 s, with 1,365,607 um of wire (1,316,807 um in
run 70's global-route stage).

The fresh route
---------------

Same bound (24 iterations), same 12 threads::

    iteration        0       1       2     3     4    5    6    7    8
    run 71      54,830  18,237  16,845 3,037 1,727 1,238  945  770  724 ... 64 after 23
    run 72      51,269  14,840  13,004   974   156   20    5    5    0
    in the patch (run 72):  375     377     3     0    0    0    0    0

    eco: detailed route attempt 1 ended with 0 markers on 0 nets
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The route converged with no marker after nine iterations, in 1 h 12 min (run 71: 64 markers left
after 24 iterations and 2 h 35 min).

Run 72's timing, and why it fell
--------------------------------

The threshold-swap stage's first extraction of run 72's route read::

    worst slack max -210.73
    worst slack min -3.06
    tns max -113484.89

against -40.3 ps and TNS -865.2 ps on run 71's route, from the same repairs. 1,115 endpoints
missed, the worst in ``u_candidate_input`` (``alloc_seq_q[146]``, from ``fresh_second_q[1]``).
The same path read +58.1 ps on run 71's wires; stage by stage, its nets through the patch had
grown (routed length by layer, from the databases)::

    net                           run 71                         run 72
    u_candidate_input/net15395    88.6 um (M2-M7), 27.7 fF       162.7 um (M2-M6), 39.5 fF
    u_candidate_input/net13742    96.6 um, 30.2 fF               167.4 um, 45.5 fF
    u_candidate_input/_13373_     36.4 um                        56.4 um

The NAND2 after ``net15395`` went from 73.4 to 185.7 ps. The raised reserve on M2 and M3 inside the
patch left its own nets, whose pins are all there, too little of the layers that reach the pins,
and the global router took them up and round: 48,800 um more wire in all (1,365,607 against
1,316,807 um), most of it on the patch's nets. The threshold swaps took the route to -168.6 ps
with 1,634 swaps, and that database went to final views and sign-off (below) as a record of the
route, not as a candidate.

Run 73: the padding alone
-------------------------

Run 73 repeats run 72 with the padding and without the raised reserve (``route_patch_adjustments``
empty): the cells of the patch are spread as in run 72 (the same 1,137 cells moved, 282.8 um in
all), and the global router has the level's reserve of 0.15 everywhere. Its global route ended
without overflow with 1,319,938 um of wire, as run 70's (1,316,807 um).

Its route's second iteration counted 18,034 markers, 4,659 of them in the box (run 71: 18,237
and 5,291; run 72: 14,840 and 375). The padding alone gives the router little: the box's
markers come from the wire through it on M2 and M3, which the reserve moved. With run 71's
course ahead of it (about 2 h 35 min to 64 markers), run 73 was stopped after that iteration.

Judged at global route
----------------------

The routes' guides, from the databases kept before the detailed route (total guide length of
the 18,860 nets of ``u_candidate_input``, and of two nets on run 72's worst path)::

    run          reserve box             global route  u_candidate_input  net15395  net13742
    71           none                    1,316,807 um*     343,485 um      115.7 um  123.1 um
    73           none (padding only)     1,319,938 um      (not counted)
    72           x 40-64, y 280-320      1,365,607 um      391,070 um      203.5 um  225.2 um
    74           x 49-61, y 284-316      1,347,208 um      370,511 um      141.4 um  127.1 um

    * run 70's global-route stage; run 71's ECO kept those guides for all but the changed nets

A probe of the global route alone with ``-critical_nets_percentage 10`` (the nets with least slack
on wires estimated from placement routed first), for both boxes, gave the same wire length to the
micron as without it (1,365,607 and 1,347,208 um): it did not keep the critical nets out of the
detours, and it is not in the flow.

Run 74: the reserve over the last markers' strip
------------------------------------------------

Run 74 keeps the padding over the whole box and raises the reserve only over x 49 to 61 um, y
284 to 316 um, where run 71's last markers lay (``route_patch_reserve_boxes``). It ran in the
build folder of run 73.

Its global route ended without overflow (1,347,208 um). The fresh route, same bound and threads::

    iteration        0       1       2     3     4    5    6    7    8
    run 74      52,172  14,971  13,122   836   215   23    1    1    0
    in the box           1,588   1,524   116   107   19    0    0

    eco: detailed route attempt 1 ended with 0 markers on 0 nets

It converged with no marker after nine iterations, in 1 h 16 min; the last marker two iterations
before was an M3 spacing to a VDD via stack at (66.42, 289.15) um, outside the reserve. The
threshold-swap stage's first extraction read -141.9 ps of setup (TNS -59.1 ns) and hold -4.2 ps;
812 swaps took setup to -80.0 ps (TNS -6.0 ns), with every routed net and patch kept (4,907
patches on the first 3,000 nets in both ``7_2_eco.odb`` and ``7_3_vt_swap.odb``).

So the reserve trades the route against setup: none, 64 markers and -40.3 ps (run 71); over the
whole box, no marker and -210.7 ps (run 72); over the strip, no marker and -141.9 ps (run 74), both
before swaps. The ECO's repairs judge the first router iteration's wires, which were routed with
none of the patch's reserve, so they cannot see the patch's nets going round it. The fix that
follows is to give the global-route stage the patch, so that the first iteration, the ECO's
extraction and its repairs all see the wires that the fresh route will draw; that needs the top's
global route, first iteration, ECO and route again, about three hours here.

Threshold swaps that keep the wires
-----------------------------------

In run 71 the threshold-swap stage lost the wires of the 351 nets of the 77 cells it swapped. The
stage's new wire check was run on run 71's ECO database as it stood (``flow/vt_swap.tcl`` at
commit b1b7443, scratch folder) and stopped it::

    [INFO RSZ-0051] Resized 77 instances: 0 up, 0 up match, 0 down, 77 VT
    Error: vt_swap.tcl, 78 vt_swap: 351 of 91739 routed nets lost their wires

The stage now works in two sessions: the first finds the swaps with the resizer (with the global
router's incremental session open, as before) and only writes them (``reports/vt_swaps.txt``);
the second loads the routed database again and swaps the masters by odb, with no router
attached, checks that every swap keeps its footprint and base cell, that every routed net keeps
its wires, and that hold is no worse (``flow/vt_swap_apply.tcl``). On run 71's database::

    vt_swap_apply: 77 cells swapped, 91739 of 91739 routed nets keep their wires
    worst slack max -11.30
    worst slack min 8.38
    tns max -25.40

A first version of the second session extracted the wires with both corners loaded and read
+212.3 ps of setup and -53.3 ps of hold, figures of no corner; it now writes the extraction and
reads it back for each corner, as the first session does. The top takes its final views from this
stage again (``TOP_VT_SWAP ?= 1``); the slice, signed off without it, does not.

On run 72's route the first session found 1,634 swaps (-210.7 to -168.6 ps, 927 endpoints still
missing), and the second made them with all 91,739 routed nets keeping their wires.

The patches that extraction took away
-------------------------------------

Sign-off's routing check on run 72 counted tens of thousands of misses all over the band that its
router had not reported (``signoff run -j 4 --record signoff/attribute_cache.toml`` in a worktree
of commit 2408f28)::

    FAIL  routing      5 of 24 items passed, 5508 s
          27,529 Min Area/M2, 10,168 Corner Spacing/M3, 3,702 Corner Spacing/M4, 3,287 Min Area/M4,
          2,796 Min Area/M3, 2,073 Corner Spacing/M2, 824 Min Area/M5, 447 Corner Spacing/M5, ...

Run 72's ``final.def`` holds no ``RECT`` patch in its nets; run 71's holds 173,999. Counted on the
first 3,000 nets of each database: ``7_2_eco.odb`` 4,882 patches, ``7_3_vt_swap.odb`` none. A
session that read run 72's ``7_2_eco.odb`` and wrote it again kept all 4,882; with the constraints
loaded as well, 4,882; with ``extract_parasitics`` run before the write, none. The extractor
rewrites the wires in memory without the router's patch shapes, and the second session of the
threshold-swap stage saved after extracting. The final stage saves before it extracts, which is
why the ECO's own databases kept their patches. The second session now swaps, saves, and only then
extracts for its report and its hold check; on run 72's database it kept the 4,882 patches, with
the same figures (-168.6 ps, hold -3.1 ps). Run 71's one-session stage saved after extraction too,
so its database had lost the patches as well as the 351 nets' wires.

The run ended (2 h 10 min at ``-j 4``)::

    SIGNOFF FAIL attribute_cache (not signed off): 17 passed; failed: routing; open: bench, coverage, mutants, gatesim, size, drc, lvs, slack, electrical, goals

with placement, structure, design, crossings, grid, equiv, power, macros, parasitics, corners, ir,
constrained, clocks, exceptions, sdc, rtl and levels passing (clocks, sdc, exceptions, constrained
and levels had not reported in run 71's stopped run). drc failed 7 of 9 items, among them the
same gds/wires item and 1,604 M2 corner-to-corner spacings (M2.S.6) of the deck.

Run 72's routing, drc and lvs figures therefore describe a database without its patches and stand
for nothing about the route. Its other figures: setup -168.6 ps at SS (898 of 30,124 endpoints,
61.77 ns in all), hold -17.2 ps at SS (``cand_data[340]`` to ``u_candidate_input/entry_data_q[788]``,
7 endpoints), 628 slew pins at SS (worst 0.603 ns); lvs's shorts item passed and its gds/wires
item failed (14 M2 shapes of the database missing from the GDS, all five that were looked at inside
``SDFHx1`` flops; run 71's sign-off had 15 such, besides its 6 shorts; the cause is not found: at
one of them, (9.114, 244.737) um, the GDS holds M2 over the point).

The worst slew pins
-------------------

Of run 71's 62 slew pins at SS, 17 (0.33 to 0.57 ns against 0.32, the 15 worst among them) are the
inputs of the first buffers of the ring's input ports (``ring_in_data[*]``, ``ring_in_valid``,
``rst_ring_n``, and ``clk_ring``'s at 0.41 ns). The ring's pins sit on the west edge within 20 um of the southwest corner, as
the plan places them (y 15.7 um for ``ring_in_data[14]``), and their first buffers stand in the band
(``wire28627``, a BUFx12f, at x 2.16, y 222.75 um): some 207 um of wire up the 4.32 um west margin
beside slice 0, driven by the constraints' port driver (BUFx4, RVT). The margin has no rows (the
top's rows start at the band, y 217.08 um), so no repeater can stand along that wire. Rows in the
west margin, with their rails, are a floorplan change for the next top placement. The other 45
are loads of high-fanout nets in ``u_ordering_table`` at 0.36 ns (a BUFx12 driving 72 AND3x1, for
one), where the fresh route's wires are longer than the first iteration's that the ECO's
repair_design judged.

Final views and sign-off
------------------------

Run 74's final views come from its threshold-swap stage (``7_3_vt_swap.odb``).
``signoff run -j 10 --record signoff/attribute_cache.toml`` on them took 50 minutes::

    SIGNOFF FAIL attribute_cache (not signed off): 19 passed; failed: drc, lvs; open: bench, coverage, mutants, gatesim, size, slack, electrical, goals

    PASS  routing      6 of 6 items passed, 3020 s
    FAIL  lvs          7 of 8 items passed, 980 s
            fail pending/*: nothing fails under the pending row attribute_cache:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 2290 s
            fail pending/*: nothing fails under the pending row attribute_cache:drc: remove the row
    OPEN  slack        35 of 42 items passed, 1294 s
            fail setup/func/SS: -0.079986 ns (at least 0), u_candidate_input/entry_data_q[114]$_DFF_P_/QN to u_candidate_input/alloc_seq_q[749]$_DFF_P_/D; 314 of 30124 endpoints miss, by 6.039 ns in all
            fail hold/func/SS: -0.024117 ns (at least 0), cand_data[340] to u_candidate_input/entry_data_q[788]$_DFF_P_/D; 7 of 30124 endpoints miss, by 0.07554 ns in all
    OPEN  electrical   7 of 13 items passed, 1289 s
            fail slew/func/SS: 277 pins over; worst wire28627/A 0.5754 ns (at most 0.32)

The top's routing, drc and lvs are clean for the first time since run 63: drc and lvs fail only
because their pending rows hold nothing, and the rows were removed after the run (the gds/wires
item of runs 71 and 72 passed too). Every other check that ran to its end passed: placement,
structure, design, equiv, crossings, grid, power, parasitics, corners, macros, rtl, ir,
constrained, clocks, exceptions, sdc, levels and lock. Setup is -80.0 ps (run 71: -40.3 ps) and
hold misses by 24.1 ps at SS (16.8 at TT, 17.9 at FF) on seven endpoints in the patch, fed by
``cand_data`` inputs; 277 slew pins at SS (run 71: 62).

The project's checks on runs 68 and 74:

- ``make flat-timing``: func SS setup -80.0 ps, hold +5.0 ps; func FF hold -6.5 ps at
  ``u_ordering_table/arrived_seq[15]``; shift hold -62.7 ps at SS and -43.5 ps at FF at
  ``u_candidate_input/entry_data_q[788]``; slice port bits: ``rst_core_n`` over its version 2
  budget at ``u_slice0`` by 9.6 ps and at ``u_slice1`` by 1.6 ps in func at SS, every other bit
  at every instance within it in both modes at SS and FF.
- ``make clock-report``: 13 of 24 port groups over 30 ps at SS, from -62.4 to +30.9 ps.
- ``make check-targets``: band 35.4% of its free rows, 1,121 nets past the keep-out, SLVT 4.8%,
  commit loop +37.1 ps (met; -5.2 ps on runs 59 and 63), tile 1.001 and the slice's 53.5% as
  before; IR drop of both levels added per rail 2.275% on VDD (slice 0.526% + top 1.749%) and 2.117% on VSS, within 3% (run again after sign-off).
- ``make scan-sim-final``: all 10 slice chains and all 48 top chains pass.
- ``make exception-review``: REVIEW PASS for every mode of both levels.

What was not run
----------------

- The patch at the global-route stage (the next step for setup), and rows in the west margin for
  the ring ports' repeaters (the next step for the worst slew pins).
- The new checks' bad inputs: the threshold-swap stage's wire check was seen to stop run 71's
  database; its swap-line parser, its hold-file check and the route patch's checks (a box with no
  cell, a cell outside the boxes moved, overflow left) have not been run on a bad input.
- A clean ``make signoff`` from an empty build folder: both levels from RTL take longer than a
  session here (about three hours for the slice and six for the top, before sign-off).
- The slice's ECO stage was not run again under this pass's ECO code, which differs from run 68's
  only in code that a level without route patches does not reach; make was given ``-o
  build/attribute_slice/7_2_eco.odb -o build/attribute_cache/7_route.odb`` throughout.
