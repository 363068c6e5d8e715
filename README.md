# Agrimony-LSC

Agrimony-LSC is the any-hit leaf attribute cache of one GPU ray-tracing core. For every candidate hit
from traversal it returns the triangle's interpolated FP32 texture coordinates, alpha mode and flags,
and it returns each ray's results in the order in which the ray's candidates arrived. It is built in
ASAP7 for 850 MHz (1.176 ns) at the SS corner, as a top level `attribute_cache` (shared logic and four
1R1W regfiles in a band along the north edge) and one hardened slice `attribute_slice` placed four
times beneath it (tag lookup, attribute records, miss buffer, interpolator).

![Top level after placement: band with the keep-out and regfiles, four slices beneath](runs/attribute_cache_place.png)

The design is **not signed off**. It is at the trial-netlist stage: both levels are synthesized and
placed at full size on the designed floorplan, the slice meets timing after placement, and the top
does not (see below).

## Targets and results

Figures are from the runs named in the table. The slice runs and the bench are from the RTL of this
commit. The top placement (run 5) is from the top netlist synthesized before the ring node and
constraint changes of the last commits, run stage by stage with the committed scripts
(runs/top_place.rst).
Timing after placement is at SS with ideal clocks, 5% OCV on cells and nets, 10% on the memories and
35 ps setup uncertainty (`flow/report.tcl`).

| target | specification | measured | run |
|---|---|---|---|
| hit latency, every slice | at most 16 cycles | 15 | bench `test=latency` |
| throughput, hits spread over slices | 3.98 per cycle or more | 4.000 | bench `test=workload` |
| one commit per ray per cycle | every cycle | parked results of one ray every second cycle | bench `test=same_ray` fails (listed) |
| slice placed WNS at SS | -60 ps or better | +6.6 ps, TNS 0 | runs/runs.csv run 3 |
| top placed WNS at SS | -60 ps or better | -307 ps in the commit loop (-602 ps reported on a scan port, since corrected in the constraints) | runs/runs.csv run 5, runs/top_place.rst |
| slice utilization | 53% | 50.3% at placement | run 3 |
| band utilization | 55% | 62.9% at placement | run 5 |
| top cells (specification's plan 34,000, 1.5x allowed) | at most 51,000 logic cells | 181,506 cells | `make synth`, runs/top_area.rst |
| slice cells (planned 24,000; locked plan 48,000) | nearest 24,000 within 8 to 24 entries | 41,905 at 8 entries (44,032 at 16) | `make synth`, runs/slice_outline.rst |
| SLVT share | at most 32% | 0.1% slice, 1.2% top | runs 3 and 5 |
| channels between slices | at most 12 um | 6.048 um | doc/floorplan.rst |
| tile aspect | 5:4 | 377.568 x 302.400 um | run 5 |
| I/O budgets, uncertainty, derates | as locked | early sign-off PARTIAL with no failure at both levels | `make test-early` |
| scan chains | at most 1,000 flops | slice 10 x 566, top 48 chains of at most 860 | `make scan-sim` |
| static IR drop, clock skew, routing, DRC, LVS | as locked | not run yet | |

## What is closed and what is open

Closed at this stage:

- Ports, clocks, memories and the register map are fixed in `doc/interface.rst`, the specification
  and its review table in `doc/plan.rst` and `doc/design_review.rst`.
- Both Murphi models pass and every earlier, weaker rule fails in them (`make model`, outside CI).
- The testbench runs eleven of its twelve runs clean on the RTL, with the figures above.
- Both levels are synthesized, scan-swapped, stitched, power-gridded and placed by `make place`; the
  scan shift simulation passes on every chain at both levels.

Open:

- `test=same_ray` fails: parked results of one ray commit every second cycle, against one commit per
  ray per cycle. It is listed in `signoff/pending`.
- The top is about five times its planned size (181,506 cells against 34,000), because the ordering
  table's slot tables have many 256-way read ports. The band was grown to 113.4 um to hold it. A
  second architecture with per-ray sequence numbers (runs/top_area.rst) halves the top and passes
  `test=same_ray`, but is still above the limit and is slower, so it is not taken yet.
- The top's placed timing misses by about 300 ps in the one-cycle commit loop.
- Clock trees, routing, GDS, hand-off views, the whole sign-off run, flat timing, coverage and
  mutants have not been run. Mutants wait for a passing bench.

## Using it

Tools: the machine's ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, rumur (for `make model`), and the sign-off tool `signoff`, which the
project needs and which is the only judge of sign-off.

| command | what it does |
|---|---|
| `make -j3 test` | the CI test: `signoff run --only lock,design,bench` at both levels, the slice through global placement with its checks, `signoff run --early` at both levels, and the floorplan check with its bad cases |
| `make place` | both levels from RTL to placement, one checkpoint database per stage in `build/LEVEL/` |
| `make sim TEST=hits` | one bench run outside sign-off |
| `make model` | the two Murphi models and the reference model's self-test |
| `make scan-sim` | the scan shift simulation through every chain |
| `make ci-faults` | shows each CI placement check failing on its bad input |

`build/` may be a link to a folder outside the checkout. Stages are redone when the content of their
inputs changes.
