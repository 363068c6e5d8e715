# Agrimony-LSC

Agrimony-LSC is the any-hit leaf attribute cache of one GPU ray-tracing core. For every candidate hit
from traversal it returns the triangle's interpolated FP32 texture coordinates, alpha mode and flags,
and it returns each ray's results in the order in which the ray's candidates arrived. It is built in
ASAP7 for 850 MHz (1.176 ns) at the SS corner, as a top level `attribute_cache` (shared logic and four
1R1W regfiles in a band along the north edge) and one hardened slice `attribute_slice` placed four
times beneath it (tag lookup, attribute records, miss buffer, interpolator).

![Top level after placement: band with the keep-out and regfiles, four slices beneath](runs/attribute_cache_place.png)

The design is **not signed off**. The RTL is frozen (see below). Both levels are synthesized and
placed at full size on the designed floorplan, and both have their clock trees. The slice has its
global route and its detailed route is under way; the top's global route had not removed its
overflow when this landed. The top's clock tree spreads the band's registers over 130 ps, which
costs it about 190 ps of setup. No GDS or whole sign-off run exists yet.

## RTL freeze

The RTL is frozen at the commit that declares it in `doc/plan.rst` (section RTL freeze), which
also derives the die area that the utilization targets give at the frozen size: about 101,800 um2
(a 356.7 x 285.4 um tile) against the 116,043 um2 of the present layout. From here on an RTL change
needs a reason from a report, a review or a failing test, written in its commit.

## Targets and results

Figures come from the runs named in the table (`runs/runs.csv`, records beside it). Timing after
placement is at SS with ideal clocks, 5% OCV on cells and nets, 10% on the memories and 35 ps setup
uncertainty; after the clock tree it is with propagated clocks, SS for setup and FF for hold.

| target | specification | measured | run |
|---|---|---|---|
| hit latency, every slice | at most 16 cycles | 15 | bench `test=latency` on this commit |
| throughput, hits spread over slices | 3.98 per cycle or more | 4.000 | bench `test=workload` on this commit |
| one commit per ray per cycle | every cycle | parked results of one ray commit back to back | bench `test=same_ray` passes |
| slice placed WNS at SS | -60 ps or better | +9.4 ps, TNS 0 | run 8 |
| slice after clock tree | setup and hold met | +2.6 ps setup, +5.4 ps hold (3,423 hold buffers) | run 9 |
| slice after global route | no overflow, timing nearly met | overflow 0; -39.8 ps setup, -24.1 ps hold on the router's wires, repaired later on the routed database | run 16, runs/slice_route.rst |
| slice detailed route | no router marker | 12,110 markers after the first iteration with the layer adjustments (16,296 before); the full route not yet finished | run 18, runs/slice_route.rst |
| top placed WNS at SS | -60 ps or better | +12.4 ps, TNS 0, overflow 82 | run 15 |
| top after clock tree | setup and hold met | -193.2 ps setup (not repaired), +5.8 ps hold with 5,161 hold buffers; band registers spread 484 to 615 ps (1st to 99th percentile) | run 19, runs/top_clock_tree.rst |
| top cells | at most 51,000 logic cells (1.5 x 34,000) | 85,247 cells, 75,437 logic cells | `make top-synth`, runs/top_lean.rst (listed) |
| slice cells | at most 72,000 (1.5 x 48,000) | 43,314 | `make slice-synth` |
| slice utilization | 53% | 49.6% at placement | run 8 |
| band utilization | 55% | 34.9% at placement | run 15 (listed) |
| SLVT share | at most 32% | 0.2% slice, 0.5% top | runs 8 and 15 |
| channels between slices | at most 12 um | 6.048 um | doc/floorplan.rst |
| tile aspect | 5:4 | 381.024 x 304.560 um | run 15 |
| I/O budgets, uncertainty, derates | as locked | early sign-off PARTIAL with no failure at both levels | `make test-early` |
| scan chains | at most 1,000 flops | slice 10 x 619, top 48 chains | `make scan-sim` |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.86% and 99.40% | `make test` (CI), runs/coverage.rst |
| mutants | sign-off's bars | slice 30/30 and 19/20, top passes with four survivors listed | runs/coverage.rst |
| no control output unknown after either reset | every control output | passes, bad cases caught | `make test-xcheck` |
| registers on either side of a slice port | within 30 ps | 18 of 24 port groups over 30 ps at SS, worst +128 ps at the fill data (estimate on a trial tree) | `scripts/clock_report.tcl`, runs/checks.rst |
| routing, GDS, DRC, LVS, IR drop, power, flat timing | as locked | not run to the end yet | |

## What is closed and what is open

Closed:

- Ports, clocks, memories and the register map in `doc/interface.rst`, the specification and its
  review table in `doc/plan.rst` and `doc/design_review.rst`.
- Both Murphi models pass under `make model` (outside CI). The sequence-number ordering that the top
  now uses is described in the plan, with what the message model no longer matches.
- The bench passes all twelve runs at both levels, with the figures above, and the mutant and
  coverage checks pass at both levels in CI. The four-state reset check passes.
- RTL freeze, with the die area that the utilization targets give derived in `doc/plan.rst`.
- Both levels are synthesized, scan-swapped, stitched, power-gridded and placed by make, and the
  scan shift simulation passes on every chain of the placed netlists.
- The back end is scripted by stage through GDS and sign-off (`make signoff`): clock tree with a
  trunk to the slice pins and a balance against the slice's own tree, global route, detailed
  route, an ECO stage on the routed database, fill, final views, GDS stream, slice views one
  corner per session. The project's own checks on the final databases are flat timing across
  both levels, the clock report across both levels, the target checks and the scan shift
  simulation, each with bad cases that fail (`runs/checks.rst`).

Open (the first three also stand in `signoff/pending`):

- The top is 75,437 logic cells against 51,000. Three ordering designs were tried.
- Band utilization is 34.9% against 55%, because the outline was set when the top was twice its
  present size. The die derived at freeze would be about 12% smaller.
- The top's clock tree spreads the band's registers over 130 ps (484 to 615 ps, 1st to 99th
  percentile, at SS), behind the clock gates' subtrees. That costs about 190 ps of setup and
  5,161 hold buffers. Setup repair over those misses did not finish a pass, so the top's tree
  and ECO stages leave setup unrepaired (runs/top_clock_tree.rst).
- Neither level's detailed route has finished. The slice's first iteration left 12,110 router
  markers with the new layer adjustments, and a bounded first pass (`ROUTE_ITERATIONS=1 ECO=0`)
  left 1,219 router markers after its second iteration (2,313 before) and was writing its routed
  database when this landed (run 20). The top's global route had not removed its overflow
  after 30 extra iterations and a second round, and was still running (run 21).
  So there is no GDS, no hand-off view and no whole sign-off run at either level, and routing, DRC,
  LVS, IR drop, power, clock skew and flat timing on routed data are unmeasured.
- The flat timing script found the slice's `scan_in` budget too tight for the top's lockup latches
  on the placed databases, which the one rebudget of the slice ports must take up.

## Using it

Tools: the machine's ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD and OpenSTA,
KLayout, Verilator, Icarus Verilog, rumur (for `make model`), and the sign-off tool `signoff`, which
the project needs and which is the only judge of sign-off.

| command | what it does |
|---|---|
| `make -j3 test` | the CI test: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice through global placement with its checks, `signoff run --early` at both levels, the floorplan check with its bad cases, and the four-state reset check with its bad cases |
| `make place` | both levels from RTL to placement, one checkpoint database per stage in `build/LEVEL/` |
| `make gds` | both levels through clock tree, routing, final views and GDS |
| `make signoff` | both levels to GDS with the slice's views, `signoff run` at the slice and then at the top, and the project's own checks; fails if any of them fails |
| `make slice-gds ROUTE_ITERATIONS=1 ECO=0` | a quick first pass: the detailed router bounded and no ECO stage |
| `make flat-timing clock-report check-targets check-cases clock-report-cases` | flat timing and the clock report over both levels, the target checks and their bad cases, on the final databases |
| `make scan-sim-final` | the scan shift simulation through every chain of the final netlists |
| `make pictures` | pictures of the routed levels from their GDS |
| `make sim TEST=hits` | one bench run outside sign-off |
| `make model` | the two Murphi models and the reference model's self-test |
| `make scan-sim` | the scan shift simulation through every chain |
| `make ci-faults` | shows each CI placement check failing on its bad input |

`build/` may be a link to a folder outside the checkout. Stages are redone when the content of their
inputs or the thread count changes (`THREADS`, 6 by default). `STAGE_DRY_RUN=1 make ...` lists the
stages that would be redone.
