# Agrimony-LSC

Agrimony-LSC is the any-hit leaf attribute cache of one GPU ray-tracing core. For every candidate hit
from traversal it returns the triangle's interpolated FP32 texture coordinates, alpha mode and flags,
and it returns each ray's results in the order in which the ray's candidates arrived. It is built in
ASAP7 for 850 MHz (1.176 ns) at the SS corner, as a top level `attribute_cache` (shared logic and four
1R1W regfiles in a band along the north edge) and one hardened slice `attribute_slice` placed four
times beneath it (tag lookup, attribute records, miss buffer, interpolator).

![The top of run 63 placed at the 130.68 um band: the band along the north edge with the keep-out and its corridors (hatched) west of centre and the two regfile pairs east of it, the four slices beneath; cells coloured by unit](runs/attribute_cache_place.png)

The design is **not signed off**. The slice is: built with version 2 of its port budgets,
`signoff run signoff/attribute_slice.v2.toml` on its final views at the outline derived from routed
cell areas (80.352 x 216.000 um) ends **SIGNOFF PASS** with 27 checks passed (run 75, rebuilt from
RTL, with shift constraints that hold SE on the scan flops alone and `scan_en`'s shift budget derived
from run 75's flat timing; `runs/signoff_attribute_slice.txt`; run 77, the slice rebuilt from these
files on a new machine, signs off with the same figures). The top is not. It was
restructured for wire and area (71,860 cells against 85,240 before and the specification's 51,000;
74,047 with the bounded waits),
and a second attempt at its size found that the ordering state's accesses alone keep it above
51,000 (`runs/top_structure.rst`). It does not route at the derived 61.56 um band, so it is built
at the 130.68 um that its routing needs (a tile of 348.192 x 347.760 um, not 5:4), where its global
route ends without overflow at 33.5 um of wire per um2 of free rows (run 63). Its last build (run
75, from RTL on the slice of run 75) makes its route patch over the crowded part of
`u_candidate_input` at the global-route stage as well, so that the ECO's repairs see the patch's
wires: its fresh route ends with no router marker after eight iterations. `signoff run
signoff/attribute_cache.toml` on run 75 ends **SIGNOFF OPEN** with 21 checks passed, routing, drc
and lvs among them, and is open in size, slack (setup -12.7 ps at SS on 12 endpoints, hold -5.6 ps
at FF on one input), electrical (57 pins over the slew limit), bench, coverage, mutants, gatesim and
the die-area goal (`runs/signoff_attribute_cache.txt`, `runs/eleventh_pass.rst`; run 74: setup
-80.0 ps, hold -24.1 ps, 277 slew pins). Every miss stands in `signoff/pending` and in the list
below.

Since run 75 the slice's timing views are written without the constraints' output load, and the
top's constraints derate them (0.88 early, 1.08 late) and give the slices' clock pins 23 ps more
hold and 35 ps more setup uncertainty: the views as run 75 used them read the slice's outputs 86 ps
late for hold and 96 ps late for setup (`miss_prim[31]` at SS), which is why flat timing found hold
misses on band registers that the top's own sessions and sign-off passed, and their input checks
read up to 22 ps better for hold and 35 ps for setup than the slice is (`make view-probe`,
`runs/twelfth_pass.rst`). Run 75's figures come from the flow at d6f6d20; the top on the new
views (run 78) reached global route at -81.2 ps setup without overflow (run 75: -102.3 ps) and was
stopped in its ECO stage, so it has no final views or sign-off yet.

## RTL freeze

The RTL was frozen after the first full pass and again at the merge of the restructured ordering
and allocation, whose reason came from the first assembly's reports (`doc/plan.rst`, section RTL
freeze). From here on an RTL change needs a reason from a report, a review or a failing test,
written in its commit. Two such changes followed: the per-slice reset flop is now cleared by
`rst_core_n`, because the top's gate-level runs from random and all-ones starts failed on it, and
replay reads and response offers wait for a bounded time behind other rays' parked chains, because
the bench runs `ordering_flagged_wait` and `replay_port_wait` failed (Top-level units, sections
Searching for a parked successor and Regfiles).

## Targets and results

Figures come from the runs named in the table (`runs/runs.csv`, records beside it; sign-off
figures also in `runs/signoff.csv`). Timing after placement is at SS with ideal clocks, 5% OCV on
cells and nets, 10% on the memories and 35 ps setup uncertainty; after the clock tree it is with
propagated clocks, SS for setup and FF for hold; sign-off's figures are its own.

| target | specification | measured | run |
|---|---|---|---|
| hit latency, every slice | at most 16 cycles | 16 at every slice, and in all seven spread phases | bench `test=latency`, `test=hit_latency_each_slice`, `test=spread` (`make sim SEED=1`), CI |
| throughput, hits spread over slices | 3.98 per cycle or more | 4.000 on the workload and in all seven spread phases; 3.803 with rays drawn at random and 1.252 with four hits of one ray per cycle (listed) | bench `test=workload`, `test=spread`, `test=sustained_random_rays`, `test=sustained_same_ray_bursts` |
| one commit per ray per cycle | every cycle | bursts of parked results commit back to back; a long run of one ray's leaves with 28 gaps of two cycles (45 before the bounded waits), and two rays' chains commit one after the other (0.531 per ray per cycle) (listed) | bench `test=same_ray`, `test=long_stream`, `test=two_ray_parked_chains` |
| bounded waits behind other rays' chains | a bound that does not rest on other traffic stopping | a flagged response offer behind two rays' chains leaves 261 cycles after its fill on two lanes and 407 on four (bound 1,600); a replay behind one ray's chain reads within 41 cycles (bound 57); before the change 1,719 and 221 (Top-level units gives about 470 and 6 cycles) | bench `test=ordering_flagged_wait`, `test=replay_port_wait` (`make sim SEED=1`) |
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks passed (run 77, rebuilt from the same files on a new machine: SIGNOFF PASS with the same figures, `runs/signoff_attribute_slice_run77.txt`), with version 2 of its port budgets at the derived outline 80.352 x 216.000 um, shift constraints that hold SE on the scan flops alone and `scan_en`'s shift budget of 7,160 ps derived from run 75's flat timing (run 68 and, with version 1, runs 59 and 64: the same layout, shift held at the `scan_en` port) | run 75 |
| slice timing at sign-off | met in both modes | setup +8.2 ps at SS, hold +5.5 ps; `make slice-v2-timing` passes func (SS +8.2 / +23.2 ps, FF +125.3 / +6.9 ps) and shift (SS +1041.5 / +23.2 ps, FF +1490.9 / +6.9 ps); shift mode times 13,025 endpoints against func's 12,979, every register data pin in both (5,590 with the old port case) | run 75 |
| slice routing, DRC, LVS | clean | routing, drc and lvs pass | run 75 |
| slice IR drop, power | as locked | ir passes; 30.78 mW at TT on the workload test | run 75 |
| slice clocks | as locked | clocks passes (clock-pin slew, port skew) | run 75 |
| slice cells | at most 72,000 (1.5 x 48,000) | 43,310 | `make slice-synth` |
| slice utilization | 53% | 53.5% of 12,465 um2 of free rows in the final database (53.4% in run 59) | `scripts/check_floorplan.tcl` on run 68 (listed) |
| top sign-off | SIGNOFF PASS | **SIGNOFF OPEN**: 21 checks pass, routing, drc and lvs among them; open: size, slack, electrical, bench, coverage, mutants, gatesim, goals (`runs/signoff_attribute_cache.txt`) | run 75 |
| top timing at sign-off | met in both modes | setup -12.7 ps at SS (12 of 30,194 endpoints, 45.2 ps in all), hold -5.6 ps at FF and -0.4 ps at TT (`l1_fill_data[97]`, one endpoint), after 216 threshold swaps (-28.6 ps on the routed wires); run 74: setup -80.0 ps, hold -24.1 ps; -40.3 ps in run 71, whose route did not converge; -74.3 ps in run 63 (listed) | run 75 |
| top slew at sign-off | at most 0.32 ns | 57 pins over at SS (worst 0.626 ns, the first buffer of `clk_ring` beside its southwest pin), 58 at TT, 66 at FF; 277 at SS in run 74 (listed) | run 75 |
| top detailed route | no router marker | none after eight iterations of the ECO's fresh route, with the route patch made at global route too (run 75); none after nine in run 74, whose sign-off's routing, drc and lvs pass; 64 markers after 24 iterations without patches (run 71) | run 75; run 74 |
| top cells | at most 51,000 (1.5 x 34,000) | 74,047 with the bounded waits (71,860 before them, 85,240 before the restructure) | `make top-synth` (listed) |
| band utilization | 55% | 30.8% of the free rows of the 130.68 um band that the top's routing needs, at placement; 66.4% at the derived 61.56 um band, where the tree stage could not legalise | runs 63 and 57 (listed) |
| SLVT share | at most 32% | 0.9% slice, 4.8% top in the final databases | `make check-targets` on runs 68 and 74 |
| IR drop of both levels added per rail | at most 3% | 2.275% VDD (slice 0.526% + top 1.749%), 2.117% VSS | `make check-targets` on runs 68 and 74 |
| commit loop | met at SS | +37.1 ps in the flat timing (-5.2 ps on runs 59 and 63, -148.8 ps on runs 49 and 51) | `make check-targets` on runs 68 and 74 |
| pin sides | as planned | every top pin on its planned edge, none in the keep-out's halo | `make check-targets` on run 63 |
| channels between slices | at most 12 um | 6.048 um | doc/floorplan.rst |
| die area | at most 100,300 um2 | 121,088 um2 (348.192 x 347.760 um); 97,020 derived, where the top does not route | run 63 (listed) |
| nets past the keep-out | about 1,080 or fewer, placed | 1,133 at the 130.68 um band; 1,779 at 72.36 um | `make top-traffic-placed` on runs 63 and 61 |
| band wire | about 29 um per um2 of free rows at 55% | 33.5 at 34.5% after the tree, without overflow; 84.2 at a 72.36 um band with 27,096 overflows | `scripts/band_wire.tcl` on runs 63 and 61 |
| tile aspect | 5:4 | 348.192 x 347.760 um, 1.001 | run 63 (listed) |
| registers on either side of a slice port | within 30 ps | 13 of 24 port groups over 30 ps at SS, from -62.4 to +30.9 ps (15 of 24 on runs 68 and 71) | `make clock-report` on runs 68 and 74 (listed) |
| flat timing across both levels | met | run 75: func SS setup -12.7 ps, func hold -15.6 ps at SS and -11.3 ps at FF, shift setup +513.0 ps at SS; `scan_in[7]` over its version 2 budget at `u_slice1` by 4.5 ps in func; `scan_en`, a timed shift input of the slice since the shift constraints hold SE on the scan flops alone, within the shift budget of 7,160 ps derived from the same run at every instance (listed) | `make flat-timing` on run 75 (run 74: func SS setup -80.0 ps, shift hold -62.7 ps at SS; version 1 budgets derived from runs 59 and 63: `runs/flat_timing.txt`, `runs/budget_v2.txt`; `scan_en`: `runs/budget_v2_run75.txt`) |
| scan chains | at most 1,000 flops | slice 10 x 619, top 48 chains (at most 818 of the top's own flops); the shift simulation passes through all 10 slice chains and all 48 top chains (3,457 shift cycles) | `make scan-sim-final` on runs 68 and 71, and 68 and 74 |
| coverage | 90% of lines and branches | slice 100% and 100%; top not run while its spread,long_stream run fails (99.9% and 99.4% on the other runs and the second bench) | `make test` (CI), doc/verification.rst (listed) |
| mutants | sign-off's bars | slice passes; top not run while its spread,long_stream run fails | CI (listed) |
| no control output unknown after either reset, slices held in reset from the first edge | every control output and slice reset pin | passes, bad cases caught (the unreset per-slice reset flop among them) | `make test-xcheck` |

## What is closed and what is open

Closed:

- Ports, clocks, memories and the register map in `doc/interface.rst`, the specification and its
  review tables (R1 to R15, and O1 to O13 of the review of the restructured ordering) in
  `doc/plan.rst` and `doc/design_review.rst`.
- The protocol model rewritten for the restructured ordering and the slice's pipeline model pass
  under `make model` (62 of 62 checks, each rule's seeded fault failing; outside CI).
- The top's ordering and allocation restructured: slice outputs registered in the band before
  use, one search port and one regfile offer with per-ray done flags, waiting lists per miss buffer
  entry; 71,860 cells against 85,240 (74,047 with the bounded waits). RTL frozen again at that
  merge, with two later fixes, the per-slice reset flop cleared by `rst_core_n` and the bounded
  waits of replay reads and response offers (`doc/plan.rst`, RTL freeze).
- The bench: every slice run passes; at the top 22 of 26 tests pass (`make sim SEED=1`), and
  sign-off's bench, coverage and mutant checks pass at the slice. The four-state reset check passes
  with bad cases for the captured valid bits and for the unreset per-slice reset flop.
- The slice at the outline derived from routed cell areas, from RTL to GDS and its views by make,
  signed off with version 1 of its port budgets (run 59) and with version 2 (runs 68 and 75, the
  latter with the shift constraints on the scan flops' SE): SIGNOFF PASS with 27 checks, and
  `make slice-v2-timing` (run 75) and the shift simulation of its ten chains (run 68) pass on its
  final views.
- The top from RTL to GDS on the routed slice's views at the band that its routing needs: global
  route without overflow, a fresh detailed route with no router marker, and sign-off's structure,
  equiv, rtl, crossings, macros, grid, power, ir, corners, parasitics, placement and lvs checks
  passing (run 63, `runs/fifth_pass.rst`).
- Version 2 of the slice port budgets from the flat timing of runs 59 and 63, beside version 1
  (Slice port budgets, section Version 2).
- The project's own checks, each with bad cases that fail: flat timing across both levels, the
  clock report, the target checks, the placed keep-out traffic count, the band wire report, the
  exception review, the version 2 derivation, the scan shift simulation and the hand-off's input
  check (`runs/checks.rst`).
- `make handoff` and the integration notes (Chip integration notes).

Open (each also stands in `signoff/pending`, the project's own targets as rows of their own):

- The top's size: 74,047 cells against 51,000 (71,860 before the bounded waits). Two attempts missed (the restructure, and rewrites
  of the counters' updates), and the ordering state's accesses alone keep the top at about 52,400
  cells or more (`runs/top_structure.rst`). A smaller top needs an ordering design with fewer
  accesses per cycle, whose rules need the model and an independent review first.
- The outline. The top does not route at the derived 61.56 um band (runs 57, 60, 61), so it is
  built at 130.68 um: the band at 30.8% against 55%, the tile 1.001 against 5:4, the die 121,088
  against 100,300 um2.
- The top's timing: run 75's sign-off misses setup by 12.7 ps at SS and hold by 5.6 ps at FF
  (run 74: -80.0 ps and -24.1 ps); its flat run misses hold by 15.6 ps at SS and 11.3 ps at FF on
  band registers fed straight from slice outputs, which the slice's views read 30 to 50 ps better,
  and `scan_in[7]` by 4.5 ps at `u_slice1` in func. Port clock skew is over 30 ps on 13 of 24
  groups (runs 68 and 74).
- Four top tests fail: `long_stream` and the review's `sustained_same_ray_bursts`,
  `sustained_random_rays` and `two_ray_parked_chains` (Agrimony-LSC testbench, Listed misses).
  While `long_stream` fails in sign-off's list, the top's bench, coverage, mutant and gate-level
  checks fail with it.
- The slice's final utilization is 53.5% against 53% (runs 68 and 75): the outline is sized from run 49's
  routed cells, and the trees and ECO stages put in about 3,400 hold buffers.
- The top's setup: three attempts missed it. Run 63 (-74.3 ps), run 66 (clock gates split and
  leaves balanced after the tree, the ECO's setup repair in rounds; its route did not end,
  `runs/sixth_pass.rst`, `runs/seventh_pass.rst`), and runs 70 and 71 on the slice signed off under
  version 2: +20.0 ps after the ECO's repairs on the first router iteration's wires, -40.3 ps after
  the fresh route (`runs/ninth_pass.rst`). Threshold swaps on the routed database reached -11.3 ps
  but lost the swapped cells' wires, and are left out.
- The top's route patch (two sites of padding over the crowded part of `u_candidate_input` and
  the slice's M2/M3 reserve over its core) let the fresh route converge in runs 74 and 75. Made at
  the global-route stage as well, so that the ECO's repairs judge the patch's wires, it took the
  top from -141.9 ps before swaps (run 74) to -28.6 ps (run 75, `runs/eleventh_pass.rst`).
- 57 pins over the slew limit at the top (run 75). The worst 18 are the first buffers of the ring
  ports and `clk_ring`, some 205 um from their pins in the southwest corner up a west margin that
  has no rows for repeaters; the rest are loads of one long net in `u_candidate_input`, four slice
  pins' nets in the band and five loads at 0.3205 ns.
- The top on the slice's new views, their derates and the clock-pin uncertainty (run 78) is not
  yet built to its final views; the top's own views were not probed for the same fault
  (`runs/twelfth_pass.rst`).
- Release 1.0 (`doc/release.rst`) hands over the slice signed off and the top as it stands.

## Using it

Tools: the machine's ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD and OpenSTA,
KLayout, Verilator, Icarus Verilog, rumur (for `make model`), and the sign-off tool `signoff`, which
the project needs and which is the only judge of sign-off: only its SIGNOFF PASS is signed off.

| command | what it does |
|---|---|
| `make -j3 test` | the CI test: `signoff run --only lock,design,bench,mutants,coverage` at both levels (the slice with `signoff/attribute_slice.v2.toml`, the configuration it is built and handed over with), the slice through global placement with its checks, `signoff run --early` at both levels, the floorplan check with its bad cases, and the four-state reset check with its bad cases |
| `make signoff` | every result from the committed files: both levels through placement, clock tree, routing, the slice's ECO stage, final views, GDS and the slice's views one corner per session, then `signoff run` at the slice and at the top and the project's own checks; fails if any of them fails |
| `make place` | both levels from RTL to placement, one checkpoint database per stage in `build/LEVEL/` |
| `make gds` | both levels through clock tree, routing, final views and GDS |
| `make slice-gds ROUTE_ITERATIONS=1 ECO=0` | a quick first pass: the detailed router bounded and no ECO stage |
| `make SLICE_SDC_VERSION=1 slice-gds` | the slice with the port budgets of version 1 (version 2 is the default, judged by `signoff run signoff/attribute_slice.v2.toml`) |
| `make flat-timing clock-report check-targets check-cases clock-report-cases` | flat timing and the clock report over both levels, the target checks and their bad cases, on the final databases |
| `make scan-sim-final` | the scan shift simulation through every chain of the final netlists |
| `make budget-v2 budget-v2-cases` | version 2 of the slice port budgets from the flat timing's port tables, and its bad cases (Slice port budgets); `BUDGET_SDC="constraints/attribute_slice.v2.func.sdc constraints/attribute_slice.v2.shift.sdc"` for tables timed against version 2 |
| `make hold-eco-list hold-eco-list-cases` | the top's hold ECO list (`flow/settings/attribute_cache_hold_eco_list.tcl`) from the flat timing's hold tables and sign-off's hold reports, and its bad cases |
| `make handoff SLICE_RUN=49 TOP_RUN=51` | the hand-off to chip integration in `build/handoff/`: each level's database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDCs, the slice's constraints in every version, the flat timing reports and a README listing every file with its run; `FINAL=folder` takes the final views from a copy of those runs instead of the build (Chip integration notes) |
| `make view-probe view-probe-cases` | every slice output's clock-to-output arrivals and every input's slacks in the slice's own session and through its view with the top's derates, each corner in sessions of its own, from which the top's derates on the views and the uncertainty at the slices' clock pins are set (a probe that prints figures, not a check), and the bad cases of its comparison |
| `make exception-review exception-review-cases` | every timing exception of each mode's constraints with what it matches in the final netlists, each shift review's timed register data pins beside func's (it fails on a register that shift mode leaves untimed), and its bad cases (Slice port budgets, section Exception review) |
| `make shift-case` | one clock gate driving one scan flop, timed with the shift case on the `scan_en` port (no path to D or SI) and on the flop's SE alone (both timed), the reason why the shift SDCs hold SE on the scan flops only |
| `make handoff-cases` | the hand-off's input check stopping on its bad cases |
| `make pictures` | pictures of the routed levels from their GDS |
| `make sim TEST=hits` | one bench run outside sign-off |
| `make model` | the two Murphi models and the reference model's self-test |
| `make scan-sim` | the scan shift simulation through every chain of the placed netlists |
| `make ci-faults` | shows each CI placement check failing on its bad input |

The slice takes its final views from its ECO stage (`SLICE_ECO=1`), the top from a stage of
threshold swaps on its ECO stage's route (`TOP_VT_SWAP=1`, flow/vt_swap.tcl). The swaps are found
in one session and made on the routed database by odb in a second, and the stage stops if a routed
net loses its wires (run 71's one-session stage lost 351; `runs/tenth_pass.rst`). `TOP_HOLD_ECO=1`
adds a last ECO on that routed database (flow/hold_eco.tcl), which has not yet run to its end, so
the default leaves it out and run 75's results come without it (`runs/twelfth_pass.rst`): it puts
delay buffers ahead of the band registers that flat timing and sign-off found short of hold (the
list is made by `make hold-eco-list` and committed), gives the SLVT flop to both ends of the paths
under 5 ps of setup slack where hold allows, splits the listed long nets over the slew limit, and
routes the top afresh with its route patch, as the ECO stage does. The
slice's detailed route runs to convergence (bounded at 40 iterations, then up to three repairs that
move the cells at each marker a few sites and route their nets again). The top's fresh route is
bounded at 24 iterations and takes no repair, so what it leaves is kept for sign-off to judge
(`reports/eco_markers_left.rpt`); before it, the cells of the listed route patches get two sites of
padding and the global router a larger reserve on M2 and M3 over the strip where run 71's route
left its markers (flow/route_patch.tcl, settings in `flow/settings/attribute_cache_route_patch.tcl`).
The patch is made at the global-route stage as well, so that the first router iteration's wires,
which the ECO stage repairs on, go round the same reserve.
`ECO_RESUME=route` restarts the stage from the database kept after its repairs, before its route,
and `ECO_RESUME=1` from the kept bounded route. The top's route stage stops after the router's first iteration
(`TOP_ROUTE_ITERATIONS=0`), since the ECO stage only extracts its wires and routes the top afresh;
with `TOP_ECO=0`, `TOP_ROUTE_ITERATIONS=` gives a converged route. The top is built from the
routed slice's views; `EARLY_SLICE_VIEWS=1` takes the views written after the slice's clock tree
instead, for trial placements only.

`build/` may be a link to a folder outside the checkout. Stages are redone when the content of their
inputs or the command changes, the thread count included (`THREADS`, 6 by default; 8 for the
slice's detailed route and 6 for its ECO stage, 12 for the top's): the runs of this pass used the
defaults, and a different count gives slightly different layouts. `STAGE_DRY_RUN=1 make ...` lists the stages that would be redone. Sign-off's
own checks are never repeated or wrapped here; the project's checks cover what it does not
measure.
