# Agrimony-LSC

Agrimony-LSC is the any-hit leaf attribute cache of one GPU ray-tracing core. For every candidate hit
from traversal it returns the triangle's interpolated FP32 texture coordinates, alpha mode and flags,
and it returns each ray's results in the order in which the ray's candidates arrived. It is built in
ASAP7 for 850 MHz (1.176 ns) at the SS corner, as a top level `attribute_cache` (shared logic and four
1R1W regfiles in a band along the north edge) and one hardened slice `attribute_slice` placed four
times beneath it (tag lookup, attribute records, miss buffer, interpolator).

![The assembled top from its GDS: the band with the keep-out and the two regfile pairs, four slices beneath](runs/attribute_cache_route.png)

The design is **not signed off**. The slice is: `signoff run signoff/attribute_slice.toml` on its
final views ends **SIGNOFF PASS** (run 49, `runs/signoff_attribute_slice.txt`). The top is not. It
has a GDS, assembled with the slice's, and a whole sign-off run in both modes (run 51), which fails:
its detailed route is bounded to three iterations and leaves 31,504 router markers (1,052 shorts in
lvs), setup misses by 620 ps at SS with no setup repair at the top, hold by 120 ps at FF, 1,742
pins are over the slew limit, and the gate-level simulation fails from random starts. The top has
75,429 logic cells against the specification's 51,000 and needs about twice the slice's routing
tracks per area. Every miss stands in `signoff/pending` and in the list below. The flat timing
across both levels, the clock report across the slice ports, the project's target checks and the
scan shift simulation have run on the final databases (`runs/third_pass.rst`).

## RTL freeze

The RTL is frozen at the commit that declares it in `doc/plan.rst` (section RTL freeze), which
also derives the die area that the utilization targets give at the frozen size: about 99,900 um2
(a tile of about 354.0 x 283.2 um) against the 116,043 um2 of the present layout. That section
also lists the one RTL change made after freeze, with its reason: the reset synchronizers assert
asynchronously, after the slice's gate-level simulation failed from random starts. From here on an
RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Targets and results

Figures come from the runs named in the table (`runs/runs.csv`, records beside it; sign-off
figures also in `runs/signoff.csv`). Timing after placement is at SS with ideal clocks, 5% OCV on
cells and nets, 10% on the memories and 35 ps setup uncertainty; after the clock tree it is with
propagated clocks, SS for setup and FF for hold; sign-off's figures are its own.

| target | specification | measured | run |
|---|---|---|---|
| hit latency, every slice | at most 16 cycles | 16 (the restructured top registers the slice's responses before the counter read) | bench `test=latency`, CI |
| throughput, hits spread over slices | 3.98 per cycle or more | 4.000 | bench `test=workload`, CI |
| one commit per ray per cycle | every cycle | parked results of one ray commit back to back | bench `test=same_ray`, CI |
| slice sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks passed | run 49 |
| slice timing at sign-off | met in both modes | setup +14.3 ps at SS, hold +7.9 ps at FF | run 49 |
| slice routing, DRC, LVS | clean | no open, short or router violation; no deck violation in the 36 windows drawn; lvs passes | run 49 |
| slice IR drop, power | as locked | 0.387% (VSS), 0.379% (VDD); 30.55 mW at TT on the workload test | run 49 |
| slice clocks | as locked | clock-pin slew 47.9 ps at TT (at most 60), port skew 32.0 ps at SS (at most 58.8) | run 49 |
| slice cells | at most 72,000 (1.5 x 48,000) | 43,310 | `make slice-synth` |
| slice utilization | 53% | 49.6% at placement; 53.7% in the final database | run 8; `make check-targets` on run 49 (listed) |
| top sign-off | SIGNOFF PASS | FAIL (run 51): slack, electrical, clocks, lvs, routing and drc (dirty route), gatesim, macros, size; structure, equiv and rtl, which failed there, pass with the configuration now committed (runs 52 and 53) | runs 51 to 53 |
| top timing at sign-off | met in both modes | setup -620.4 ps at SS (1,712 of 29,344 endpoints), hold -119.8 ps at FF (1,437 endpoints) | run 51 |
| top detailed route | no router marker | 31,504 markers after three iterations (79,195 and 32,426 before) | run 50 |
| top cells | at most 51,000 logic cells (1.5 x 34,000) | 85,240 cells, 75,429 logic cells in run 51; 71,892 cells in the restructured RTL | run 51, runs/top_lean.rst; `make top-synth` (listed) |
| band utilization | 55% | 35.4% at placement; 38.4% in the final database | run 45; `make check-targets` on run 51 (listed) |
| SLVT share | at most 32% | 0.7% slice, 0.5% top in the final databases | `make check-targets` on runs 49 and 51 |
| IR drop of both levels added per rail | at most 3% | 2.349% VDD (slice 0.379% + top 1.970%), 2.249% VSS | `make check-targets` on runs 49 and 51 |
| commit loop | met at SS | -148.8 ps in the flat timing | `make check-targets` on runs 49 and 51 (listed) |
| pin sides | as planned | three L1 pins of the top west of the keep-out | `make check-targets` on run 51 (listed) |
| channels between slices | at most 12 um | 6.048 um | doc/floorplan.rst |
| tile aspect | 5:4 | 381.024 x 304.560 um | run 45 |
| registers on either side of a slice port | within 30 ps | 21 of 24 port groups over 30 ps at SS, from -124.0 ps (slice 0's requests) to +125.8 ps (slice 3's requests) | `make clock-report` on runs 49 and 51 (listed) |
| flat timing across both levels | met | func SS: setup -449.6 ps, hold -134.1 ps; func FF: setup +64.0 ps, hold -119.8 ps; every functional slice port bit within its budget at every instance, the worst +49.6 ps (slice 3's `req_b2` at SS); `scan_in` over budget at every instance | `make flat-timing`, runs/flat_timing.txt, runs/flat_ports.txt |
| scan chains | at most 1,000 flops | slice 10 x 619, top 48 chains (at most 813); shift simulation passes through every chain of both final netlists | `make scan-sim-final` on runs 49 and 51 |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.86% and 99.40% | `make test` (CI), runs/coverage.rst |
| mutants | sign-off's bars | pass at both levels | CI, runs 49 and 51 |
| no control output unknown after either reset | every control output | passes, bad cases caught | `make test-xcheck` |

## What is closed and what is open

Closed:

- Ports, clocks, memories and the register map in `doc/interface.rst`, the specification and its
  review table in `doc/plan.rst` and `doc/design_review.rst`.
- Both Murphi models pass under `make model` (outside CI).
- The bench passes all its runs at both levels, with the figures above; the mutant and coverage
  checks pass at both levels in CI; the four-state reset check passes.
- RTL freeze, with the die area that the utilization targets give derived in `doc/plan.rst`.
- The slice, from RTL to GDS and its views (LEF, Liberty at SS, TT and FF written one corner per
  session, netlist, SPEF), by make, signed off: SIGNOFF PASS in both modes (run 49).
- The back end of both levels by stage through GDS and sign-off (`make signoff`): scripted scan
  insertion with lockup latches, clock trees with the slice pins fed by a trunk and the band
  balanced against the slice's tree, each memory on a clock buffer of its own, power grids,
  global and detailed route, the slice's ECO stage on the routed database, final views, GDS.
- The top's GDS, assembled with the slice's, and a whole sign-off run on it in both modes (run 51).
- The project's own checks on the final databases: flat timing across both levels with the slice
  read once per instance, the per-port per-instance slacks (`runs/flat_ports.txt`), the clock
  report across the slice ports, the target checks and the scan shift simulation through every
  chain, each with bad cases that fail (`runs/checks.rst`).

Open (each also stands in `signoff/pending`, the project's own targets as rows of their own):

- The top's size: 75,429 logic cells against 51,000. Three ordering designs were tried. Its band
  carries about 40 um of wire per um2 against the slice's 21, so its detailed route, bounded to
  three iterations, leaves 31,504 markers (run 50): sign-off's routing, drc and lvs (1,052 shorts,
  VDD to VSS among them) fail on it. Spreading the cells (density 0.60 to 0.46) and moving the
  regfiles took the markers from about 49,000 to 31,504; a band with more area, or a smaller top,
  is what is left.
- The top's timing: setup -620.4 ps at SS and hold -119.8 ps at FF in sign-off; 1,742 pins over
  the slew limit. The top has no setup repair after placement (its misses come from the band's
  clock spread, and a repair pass did not finish in 45 minutes) and no ECO stage on its dirty
  route.
- The top's gate-level simulation fails 24 of 24 runs from random and all-ones starts (seed 2 and
  all zeros pass): the slice's credit and miss-buffer assertions fire in `u_slice0` at about
  1,000 ns, on both of the top's netlists. Not analysed yet.
- The top was built with the slice's early views, written after the slice's clock tree, so that
  it could start before the slice's route. Sign-off's macros check finds the routed slice's LEF
  different in ten layers' obstructions, and the slice ports' clock skew is off by up to 126 ps
  at SS (21 of 24 port groups over 30 ps), since the top's tree was balanced against the early
  views' latency. The top must be built again from the routed slice's views.
- The slice's final utilization is 53.7% against 53%, after the hold buffers and repairs that
  came after its outline; three of the top's L1 pins followed their cells to the west of the
  keep-out; the commit loop misses by 148.8 ps in the flat timing (with the top's setup).
- Band utilization is 38.4% in the final top against 55%, because the outline was set when the top was twice its
  present size. The die derived at freeze would be about 14% smaller.
- The flat timing's `scan_in` budget of the slice ports is missed at every instance, in shift mode
  by over a nanosecond: the top's lockup latches and chains reach the slices late. The one
  rebudget of the slice ports comes from the flat run of the restructured top, and the `scan_in`
  budgets of version 2 from the lockup latch's phase (Slice port budgets, section Version 2 scan_in budgets).
- Structure, equiv and rtl failed in run 51 for want of configuration: the scan lockup latches, a
  tag bit that the interface defines as 0, and the slices' scan inputs that the stitching rewires.
  With those entries, now in `signoff/attribute_cache.toml`, all three pass (runs 52 and 53, each
  with `--only` and its own `--out`); the whole top run has not been repeated with them.
- The flat timing script's per-bit 'flat' column read as minus the arrival on the routed
  databases, and its second read of the top's SPEF dropped the wire of crossing nets (seen with
  test parasitics, not yet on extracted ones). Both
  are corrected (the column is now the worst slack through each bit, an output's measured on to
  the band's register), with a bad case, but neither has run on final databases yet
  (`runs/checks.rst`). The figures of run 51's flat timing and `runs/flat_ports.txt` predate
  both corrections.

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
| `make handoff SLICE_RUN=49 TOP_RUN=51` | the hand-off to chip integration in `build/handoff/`: each level's database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDCs, the slice's constraints in every version, the flat timing reports and a README listing every file with its run; `FINAL=folder` takes the final views from a copy of those runs instead of the build (Chip integration notes) |
| `make exception-review exception-review-cases` | every timing exception of each mode's constraints with what it matches in the final netlists, and its bad cases (Slice port budgets, section Exception review) |
| `make handoff-cases` | the hand-off's input check stopping on its bad cases |
| `make pictures` | pictures of the routed levels from their GDS |
| `make sim TEST=hits` | one bench run outside sign-off |
| `make model` | the two Murphi models and the reference model's self-test |
| `make scan-sim` | the scan shift simulation through every chain of the placed netlists |
| `make ci-faults` | shows each CI placement check failing on its bad input |

The slice takes its final views from the ECO stage (`SLICE_ECO=1`), the top from its routed
database (`TOP_ECO=0`), whose detailed route is bounded to two iterations (`TOP_ROUTE_ITERATIONS=2`).

`build/` may be a link to a folder outside the checkout. Stages are redone when the content of their
inputs or the command changes, the thread count included (`THREADS`, 6 by default; 8 for the
detailed routes): the runs of this pass used the defaults, and a different count gives slightly
different layouts. `STAGE_DRY_RUN=1 make ...` lists the stages that would be redone. Sign-off's
own checks are never repeated or wrapped here; the project's checks cover what it does not
measure.
