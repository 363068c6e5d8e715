# Agrimony-LSC

Agrimony-LSC is the any-hit leaf attribute cache of one GPU ray-tracing core. For every candidate hit
from traversal it returns the triangle's interpolated FP32 texture coordinates, alpha mode and flags,
and it returns each ray's results in the order in which the ray's candidates arrived. It is built in
ASAP7 for 850 MHz (1.176 ns) at the SS corner, as a top level `attribute_cache` (shared logic and four
1R1W regfiles in a band along the north edge) and one hardened slice `attribute_slice` placed four
times beneath it (tag lookup, attribute records, miss buffer, interpolator).

![The restructured top placed at the derived outline (run 57): the band along the north edge with the keep-out (hatched) west of centre and the two regfile pairs east of it, the four slices beneath; cells coloured by unit](runs/attribute_cache_place.png)

The design is **not signed off**. The slice is: `signoff run signoff/attribute_slice.toml` on its
final views at the outline derived from routed cell areas (80.352 x 216.000 um) ends **SIGNOFF
PASS** with 27 checks passed (run 59, `runs/signoff_attribute_slice.txt`). The top is not. Its
ordering and allocation were restructured for wire and area: every slice output is registered
in the band before use, and the top synthesizes to 71,892 cells, against 85,240 before and the
specification's 51,000. At the derived outline (a 61.56 um band, a tile of 348.192 x 278.640 um)
its cells fill 66.4% of the band's free rows at placement (run 57), 93.3% east of the keep-out,
and its tree stage fails to legalise the hold buffers there (run 60). Its global route carries
about 99 um of wire per um2 of free rows where the slice carries 29 (`runs/top_trial.rst`). No
top has been routed or signed off on this RTL. The last top sign-off (run 51, on the RTL before
the restructure and the first outline) failed, and its figures below are marked as such. Every
miss stands in `signoff/pending` and in the list below (`runs/fourth_pass.rst`).

## RTL freeze

The RTL was frozen after the first full pass and again at the merge of the restructured ordering
and allocation, whose reason came from the first assembly's reports (`doc/plan.rst`, section RTL
freeze). From here on an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

## Targets and results

Figures come from the runs named in the table (`runs/runs.csv`, records beside it; sign-off
figures also in `runs/signoff.csv`). Timing after placement is at SS with ideal clocks, 5% OCV on
cells and nets, 10% on the memories and 35 ps setup uncertainty; after the clock tree it is with
propagated clocks, SS for setup and FF for hold; sign-off's figures are its own.

| target | specification | measured | run |
|---|---|---|---|
| hit latency, every slice | at most 16 cycles | 16 at every slice, and in all seven spread phases | bench `test=latency`, `test=hit_latency_each_slice`, `test=spread` (`make sim SEED=1`), CI |
| throughput, hits spread over slices | 3.98 per cycle or more | 4.000 on the workload and in all seven spread phases; 3.803 with rays drawn at random and 1.252 with four hits of one ray per cycle (listed) | bench `test=workload`, `test=spread`, `test=sustained_random_rays`, `test=sustained_same_ray_bursts` |
| one commit per ray per cycle | every cycle | bursts of parked results commit back to back; a long run of one ray's leaves with 45 gaps of two cycles, and two rays' chains commit one after the other (0.531 per ray per cycle) (listed) | bench `test=same_ray`, `test=long_stream`, `test=two_ray_parked_chains` |
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks passed, at the derived outline 80.352 x 216.000 um | run 59 |
| slice timing at sign-off | met in both modes | setup +5.1 ps at SS, hold +4.1 ps at FF | run 59 |
| slice routing, DRC, LVS | clean | routing, drc (40 of 198 windows drawn) and lvs pass | run 59 |
| slice IR drop, power | as locked | ir passes; 30.68 mW at TT on the workload test | run 59 |
| slice clocks | as locked | clocks passes (clock-pin slew, port skew) | run 59 |
| slice cells | at most 72,000 (1.5 x 48,000) | 43,310 | `make slice-synth` |
| slice utilization | 53% | 53.4% of 12,465 um2 of free rows in the final database | `scripts/check_floorplan.tcl` on run 59 (listed) |
| top sign-off | SIGNOFF PASS | not run on the restructured top, which has not been routed; FAIL in run 51 (the RTL before the restructure, first outline): slack, electrical, clocks, lvs, routing and drc, gatesim, macros, size | runs 51 to 53 |
| top timing at sign-off | met in both modes | restructured top: -79.6 ps at placement (run 57), -73.2 ps after the tree's bounded setup repair before legalisation failed (run 60); run 51: setup -620.4 ps at SS, hold -119.8 ps at FF | runs 57, 60, 51 |
| top detailed route | no router marker | not reached on the restructured top; run 50: 31,504 markers after three iterations | run 50 |
| top cells | at most 51,000 (1.5 x 34,000) | 71,892 in the restructured RTL (85,240 in run 51) | `make top-synth` (listed) |
| band utilization | 55% | 66.4% of the derived 61.56 um band's free rows at placement, 93.3% east of the keep-out; 57.0% in a trial at a 72.36 um band | runs 57 and 61 (listed) |
| SLVT share | at most 32% | 0.7% slice, 0.5% top in the final databases | `make check-targets` on runs 49 and 51, before the restructure |
| IR drop of both levels added per rail | at most 3% | 2.349% VDD (slice 0.379% + top 1.970%), 2.249% VSS | `make check-targets` on runs 49 and 51, before the restructure |
| commit loop | met at SS | -148.8 ps in the flat timing | `make check-targets` on runs 49 and 51 (listed), before the restructure |
| pin sides | as planned | every top pin on its planned edge with none in the keep-out's halo on the placed trials; three L1 pins west of the keep-out in run 51's final top | `runs/top_trial.rst`; `make check-targets` on run 51 (listed) |
| channels between slices | at most 12 um | 6.048 um | doc/floorplan.rst |
| die area | at most 100,300 um2 | 97,020 um2 derived; the restructured top's cells need about 101,200 and its trial routing about 150,000 | Agrimony-LSC plan, section Outline from routed cell areas (listed) |
| nets past the keep-out | about 1,080 or fewer, placed | 926 with every cell on its seeded side; 1,822 and 1,871 placed, since the east side cannot hold its cells | `runs/top_trial.rst`, trials B and C |
| band wire | about 29 um per um2 of free rows at 55% | 84.2 at a 72.36 um trial band (run 61) and 98.7 at the derived band (trial B), both over overflowing global routes; 46.0 in run 47 before the restructure | `scripts/band_wire.tcl`, `runs/top_trial.rst`, `runs/band_wire.rst` |
| tile aspect | 5:4 | 348.192 x 278.640 um, derived from routed cell areas | run 57 |
| registers on either side of a slice port | within 30 ps | 21 of 24 port groups over 30 ps at SS, from -124.0 ps (slice 0's requests) to +125.8 ps (slice 3's requests) | `make clock-report` on runs 49 and 51 (listed), before the restructure |
| flat timing across both levels | met | func SS: setup -449.6 ps, hold -134.1 ps; func FF: setup +64.0 ps, hold -119.8 ps; every functional slice port bit within its budget at every instance, the worst +49.6 ps (slice 3's `req_b2` at SS); `scan_in` over budget at every instance | `make flat-timing`, runs/flat_timing.txt, runs/flat_ports.txt, before the restructure |
| scan chains | at most 1,000 flops | slice 10 x 619, top 48 chains (at most 813); shift simulation passes through every chain of both final netlists | `make scan-sim-final` on runs 49 and 51, before the restructure |
| coverage | 90% of lines and branches | slice 100% and 100%; top not run while its spread,long_stream run fails (99.9% and 99.4% on the other runs and the second bench) | `make test` (CI), doc/verification.rst (listed) |
| mutants | sign-off's bars | slice passes; top not run while its spread,long_stream run fails | CI (listed) |
| no control output unknown after either reset | every control output | passes, bad cases caught | `make test-xcheck` |

## What is closed and what is open

Closed:

- Ports, clocks, memories and the register map in `doc/interface.rst`, the specification and its
  review tables (R1 to R15, and O1 to O13 of the review of the restructured ordering) in
  `doc/plan.rst` and `doc/design_review.rst`.
- The protocol model rewritten for the restructured ordering and the slice's pipeline model pass
  under `make model` (62 of 62 checks, each rule's seeded fault failing; outside CI).
- The top's ordering and allocation restructured: slice outputs registered in the band before
  use, one search port and one regfile offer with per-ray done flags, waiting lists per miss buffer
  entry; 71,892 cells against 85,240. RTL frozen again at that merge (`doc/plan.rst`, RTL freeze).
- The bench: every slice run passes; at the top 20 of 24 tests pass (`make sim SEED=1`), and
  sign-off's bench, coverage and mutant checks pass at the slice. The four-state reset check passes
  with bad cases for the captured valid bits.
- The slice at the outline derived from routed cell areas, from RTL to GDS and its views by make,
  signed off: SIGNOFF PASS with 27 checks (run 59). Its pins are spread over the north edge beside
  the keep-out's gap, where packed pins had stopped global route (runs 54 and 55).
- The top's flow for closure: built from the routed slice's views, `cand_*` and `res_*` spread over
  the band's west and east edges, units seeded on their side of the keep-out, the band's clock
  balanced against the slices', leaf buffers mended (clock-pin slew), setup repair after the tree,
  an ECO stage, detailed route to convergence.
- The project's own checks, each with bad cases that fail: flat timing across both levels (its
  per-bit column now measured on to the band's register), the clock report, the target checks,
  the placed keep-out traffic count, the band wire report, the exception review, the scan shift
  simulation and the hand-off's input check (`runs/checks.rst`).
- `make handoff` and the integration notes (Chip integration notes), run on runs 49 and 51.

Open (each also stands in `signoff/pending`, the project's own targets as rows of their own):

- The top's size and wire. The restructured top has 71,892 cells against 51,000. Its per-ray
  counters, read four times a cycle on each side, and the 256 slot keys with their search take
  about 34,500 cells, more than the unit budget leaves for the whole ordering state (Top-level
  units, section Size and timing). Its global route carries about 99 um of wire per um2 of free
  rows where the slice carries 29 (trial B). A second attempt measured the cells by structure and
  rewrote the counters' updates, which made the units no smaller (runs/top_structure.rst).
- The top at the derived outline. It fills 66.4% of the 61.56 um band at placement, 93.3% east of
  the keep-out, so its tree stage cannot legalise the hold buffers there (run 60), and the nets
  past the keep-out are 1,822 to 1,871 placed against about 1,080. At a 72.36 um band (a trial
  with the tile's aspect at 1.20, not 5:4) it fills 57.0% (run 61). The band its cells need at 55% gives a die of about
  101,200 um2 and the band its trial routing needs about 150,000, against the goal of 100,300.
- The top has not been routed, repaired by ECO or signed off on the restructured RTL. Its last
  sign-off (run 51, the RTL before the restructure and the first outline) failed slack,
  electrical, clocks, lvs, routing, drc, gatesim, macros and size, with the figures above; the
  gate-level failure from random starts (the slice's credit assertion in `u_slice0` at about
  1,000 ns) has not been analysed.
- Four top tests fail: `long_stream` (a ray's chain of parked results shares the regfile read
  port with the replays of its own misses), and the review's `sustained_same_ray_bursts`,
  `sustained_random_rays` and `two_ray_parked_chains` (Agrimony-LSC testbench, Listed misses).
  While `long_stream` fails in sign-off's list, the top's coverage and mutant checks are not run.
- The slice's final utilization is 53.4% against 53%.
- The one rebudget of the slice ports (version 2) needs the flat timing of the restructured top on
  the routed slice, which does not exist yet. The `scan_in` budgets of version 2 are derived from
  the lockup latch's phase (Slice port budgets, section Version 2 scan_in budgets). The flat timing,
  clock report, target checks and scan simulation figures in the table are those of runs 49 and 51
  and predate both the restructure and the flat column's correction.
- The final flat run, `make handoff` on final views of both levels and release 1.0 wait for a top
  that is routed.

## Using it

Tools: the machine's ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD and OpenSTA,
KLayout, Verilator, Icarus Verilog, rumur (for `make model`), and the sign-off tool `signoff`, which
the project needs and which is the only judge of sign-off: only its SIGNOFF PASS is signed off.

| command | what it does |
|---|---|
| `make -j3 test` | the CI test: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice through global placement with its checks, `signoff run --early` at both levels, the floorplan check with its bad cases, and the four-state reset check with its bad cases |
| `make signoff` | every result from the committed files: both levels through placement, clock tree, routing, the slice's ECO stage, final views, GDS and the slice's views one corner per session, then `signoff run` at the slice and at the top and the project's own checks; fails if any of them fails |
| `make place` | both levels from RTL to placement, one checkpoint database per stage in `build/LEVEL/` |
| `make gds` | both levels through clock tree, routing, final views and GDS |
| `make slice-gds ROUTE_ITERATIONS=1 ECO=0` | a quick first pass: the detailed router bounded and no ECO stage |
| `make flat-timing clock-report check-targets check-cases clock-report-cases` | flat timing and the clock report over both levels, the target checks and their bad cases, on the final databases |
| `make scan-sim-final` | the scan shift simulation through every chain of the final netlists |
| `make budget-v2 budget-v2-cases` | version 2 of the slice port budgets from the flat timing's port tables, and its bad cases (Slice port budgets) |
| `make handoff SLICE_RUN=49 TOP_RUN=51` | the hand-off to chip integration in `build/handoff/`: each level's database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDCs, the slice's constraints in every version, the flat timing reports and a README listing every file with its run; `FINAL=folder` takes the final views from a copy of those runs instead of the build (Chip integration notes) |
| `make exception-review exception-review-cases` | every timing exception of each mode's constraints with what it matches in the final netlists, and its bad cases (Slice port budgets, section Exception review) |
| `make handoff-cases` | the hand-off's input check stopping on its bad cases |
| `make pictures` | pictures of the routed levels from their GDS |
| `make sim TEST=hits` | one bench run outside sign-off |
| `make model` | the two Murphi models and the reference model's self-test |
| `make scan-sim` | the scan shift simulation through every chain of the placed netlists |
| `make ci-faults` | shows each CI placement check failing on its bad input |

Both levels take their final views from their ECO stage (`SLICE_ECO=1`, `TOP_ECO=1`), whose
detailed route runs to convergence. The top's route stage stops after the router's first
iteration (`TOP_ROUTE_ITERATIONS=0`), since the ECO stage only extracts its wires and routes the
top afresh; with `TOP_ECO=0`, `TOP_ROUTE_ITERATIONS=` gives a converged route. The top is built
from the routed slice's views; `EARLY_SLICE_VIEWS=1` takes the views written after the slice's
clock tree instead, for trial placements only.

`build/` may be a link to a folder outside the checkout. Stages are redone when the content of their
inputs or the command changes, the thread count included (`THREADS`, 6 by default; 8 for the
slice's detailed route and 6 for its ECO stage, 12 for the top's): the runs of this pass used the
defaults, and a different count gives slightly different layouts. `STAGE_DRY_RUN=1 make ...` lists the stages that would be redone. Sign-off's
own checks are never repeated or wrapped here; the project's checks cover what it does not
measure.
