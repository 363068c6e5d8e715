Agrimony-LSC testbench
======================

The top-level testbench drives every port of ``attribute_cache`` and checks what it sees against the
interface document alone. It was written from that document and the plan, not from the RTL. One
bench serves both levels: the slice is tested where it stands, through the top.

The bench is built from these parts:

- Four west lanes, each with its own queue of candidates or idle turns. In lockstep mode a new group
  of four is presented only when all four lanes are free, so that a group enters in one cycle.
- An east agent with a ready policy per lane (a percentage, or one lane held low for a time). It
  checks that ``res_valid`` and ``res_data`` hold until their handshake.
- An L1 model that returns credits as pulses after ``l1_credit_ready`` rises and answers every request
  once, in random order after a random delay, with hold-backs per primitive or for all fills. It
  checks each request against the credits returned, the tag format, the slice of the primitive and
  the rule that no primitive or tag is requested twice while it waits.
- A ring master that sends one access at a time and checks the response's timing, header and data.
- A scoreboard with one queue per ray. Each accepted candidate's result is computed by the bench's
  own implementation of the interface's Numerics section (``tb/attribute_cache_tb_pkg.sv``), so every
  result is checked bit for bit, in its ray's arrival order, with at most one result of a ray per
  cycle.
- A core reset agent that checks ``cand_ready``, ``res_valid``, ``l1_req_valid`` and
  ``l1_credit_ready`` low while the reset lasts and empties the scoreboard and the L1 model.
- A watchdog in simulated time.

At the end of every run the bench waits until all results are back and then reads STATUS,
SLOTS_USED, CREDITS and the counters over the ring and checks them against its own counts.

Tests
-----

A run prints ``BENCH PASS`` or ``BENCH FAIL`` and its figures as ``FIGURE name value`` lines.
``+seed=N`` sets the random seed, and ``+length=P`` scales the loop counts of the tests from
reset_sweep on, in percent (default 100).

===================== ==================================================== =====================================
test                  stimulus                                             rules checked beyond the scoreboard
===================== ==================================================== =====================================
hits                  2,400 random hits over 128 rays, 10% idle turns      HIT_COUNT equals the lookups,
                                                                           MISS_COUNT is zero
misses                random traffic with 25% and 20% hits, fills after    each primitive requested once, the
                      0 to 150 cycles, east ready 90%, then numeric        rounding, flush and cancellation
                      corner cases in every slice                          cases of the Numerics section
same_ray              bursts of 32 candidates of one ray, four per cycle   results of a burst leave in
                      to four slices; two rays in alternate cycles; one    consecutive cycles
                      ray on all lanes into one slice while it replays
east_stall            random ready per lane, one lane held low for 300     order and hold of the east lanes
                      cycles at a time
full                  every slot parked on held fills; east stalled;       SLOTS_USED and the idle bit, lane 0
                      one ray's miss at its head while its half fills;     held while its half is full, 8 to
                      30 distinct misses to one slice                      24 lines requested per slice
install               replacement rounds in slice 0, hits around an        every eviction and L1 request that
                      install, installs under lookups of the same sets     pseudo-LRU predicts, an install
                                                                           delays a hit by two cycles at most
bad_fill              fills with impossible tags, for entries never        STATUS ``fill_dropped`` set and
                      requested or already filled, duplicates 1 and 20     cleared, dropped data never lands
                      cycles after the real fill
reset_core            short core reset in mid-traffic with fills           outputs low in reset, first credit
                      outstanding, a candidate in the first cycle after,   as ``l1_credit_ready`` rises, stale
                      stale fills, a long reset begun during a ring        fills dropped with the status bit,
                      access                                               error responses, registers reset
reset_ring            ring resets cutting a read and a write, a request    dropped accesses, first access after
                      sent during the reset                                the reset, forwarding
registers             every register, unlisted addresses, forwarded        the register map, admit_stop,
                      packets                                              counters against the bench's counts
latency               32 lone hits over the four slices                    hit latency at most 16 cycles per
                                                                           slice (``FIGURE hit_latency``)
workload              four hits per cycle over four slices and four new    at least 3.98 per cycle over 1,200
                      rays, then misses with joins                         cycles (``FIGURE throughput``)
reset_sweep           48 rounds: a stream of four candidates per cycle     no result or L1 request before the
                      with misses and joins, and a core reset 1, 2 ...     first candidate after the reset, a
                      48 cycles after its first handshake; candidates      fill during the reset sets no status
                      presented in the first cycle after the reset, or     bit, the cache refills correctly,
                      the core watched for 40 cycles first                 registers every eighth round
spread                all hits, one per slice per cycle in a new order     at least 3.98 candidates and 3.98
                      each cycle, in seven ray patterns (below)            results per cycle, every hit within
                                                                           16 cycles
long_stream           ray 3 misses, then sends 300 hits one per cycle      a paced result leaves in the cycle
                      while its fill is held for 200 cycles; a parked      after its ray's previous one once it
                      hit of ray 7, six misses in ray 3's half, hits of    is 16 cycles old
                      other rays on lanes 1 and 3
miss_race             52 rounds: a line missed by two rays, with misses    every result, each line requested
                      of other lines parked in the same and another        once
                      slice; joins of the line from 8 cycles before to
                      17 cycles after its fill; the other fills out of
                      order
wake_bound            one line's fill held while all four lanes name it    SLOTS_USED equals the candidates
                      until admission stops (254 slots on one entry), in   waiting and is at least 250, one L1
                      each slice; a second line sharing the slots; east    request per line, every waiter's
                      ready 40% during the wakes; joins racing the fill    result after one fill
ordering_flagged_wait ray 33's miss of slice 3 with a hit parked behind    ray 33's results within 1,600
                      it; rays 11 and 22 park chains behind held misses    cycles of its fill (``FIGURE
                      and keep sending hits of slices 0 to 2 on lanes 0    flagged_wait_two_lanes``,
                      and 2, then on all four lanes; ray 33's fill 300     ``flagged_wait_four_lanes``)
                      cycles after theirs
replay_port_wait      ray 77's lone replay in each slice; then rays 5 and  ray 77's result within 22 cycles
                      77 miss on lanes 0 and 2, ray 5 sends two hits per   more than its lone replay
                      cycle, and its fill, 200 cycles before ray 77's,     (``FIGURE replay_port_wait``,
                      starts a chain in half 0; ray 77's miss in each      ``replay_alone_latency``)
                      slice in turn
===================== ==================================================== =====================================

The tests from reset_sweep on aim at the ordering and allocation logic of the top, whatever its
structure:

- reset_sweep. A captured slice response, a miss request in the arbiter or a parked replay that
  survives a core reset would leave after it. The interface's Reset of one domain alone section says
  that the reset empties the whole cache and forgets outstanding requests at both ends, so nothing
  may come out before a new candidate arrives, and every later result must be the new candidates'.
- spread. The requirements ask for four candidates per cycle when hits spread over the slices and
  for one commit per ray per cycle, and bound a hit without contention by 16 cycles. Each phase
  sends one candidate to every slice in every cycle, so none of them has contention, and no ray gets
  more than one candidate per cycle. The ray patterns are: four rays that each arrive in every cycle
  on a lane one lower than before (``spread_four_rays``) and one higher (``spread_rising_lanes``),
  four rays that each keep their own lane (``spread_lane_rays``), eight rays each arriving every
  second cycle (``spread_eight_rays``), all 128 rays in turn (``spread_all_rays``), one ray in every
  cycle on a rising lane beside six rays that each arrive every second cycle
  (``spread_mixed_rates``), and ray 0 on lane 0 in every cycle beside the other rays in turn
  (``spread_one_ray``).
- long_stream. Parked results and direct results of one ray interleave over a long stream. The rule
  checked is the requirement's one commit per ray per cycle for parked results. At most four results
  are due in any cycle, no other ray has parked results in ray 3's half of the slots while they
  drain, and a commit from a slot reads before a replay (Where requests meet), so a correct cache has
  no reason to delay one.
- miss_race. The interface's Where requests meet section gives the outcome of a fill and a lookup on
  one entry: either a miss on the entry or a hit on the fill's data, with the same value. The test
  moves a join across the fill's arrival, install and wake while other entries of the same slice
  wait.
- wake_bound. Every slot can wait on one miss buffer entry, so the entry's count of waiting misses
  must reach 256 without loss. With admission stopped the bench holds 254 candidates on one entry,
  the most that the lanes' ready rule lets in.
- ordering_flagged_wait. Ray 33's replay comes back as a flagged HIT at distance zero while rays 11
  and 22 keep a parked chain each, so both regfile offer registers stay busy. Their candidates never
  hash to slice 3, so a throttle through the waiting offer's own slice queue would never act on
  them. Top-level units bounds the wait of a flagged response offer at about 1,500 cycles over the
  four slices. The test counts from ray 33's fill to its last result and adds 100 cycles for the
  install, wake, replay and the exit of both results. Rays 11 and 22 stop sending once the bound has
  passed, so that a failing round still ends and gives its figure.
- replay_port_wait. Ray 5's chain commits from the half-0 regfile in every cycle while ray 77's
  replay needs the same read port. Top-level units bounds that wait at 14 cycles. The test first
  measures ray 77's replay alone in each slice, from the fill to the result, and then allows the
  worst of these plus 14 cycles and 8 more for the slice input and east lanes that ray 5's traffic
  also uses. Ray 77's miss is placed in each slice in turn, so that both slice pairs meet the chain.

Sign-off runs
-------------

Sign-off runs the bench at most twelve times per level. A run may therefore name several tests,
comma-separated. The first starts from power-on. Each later one starts after the earlier test's
end checks and a core reset, with the bench's settings as at time zero. The top's runs are:

========================================= ====================================================
run                                       note
========================================= ====================================================
``+test=hits +seed=1``
``+test=misses,miss_race +seed=1``
``+test=same_ray +seed=1``
``+test=east_stall +seed=1``
``+test=full,wake_bound +seed=1``
``+test=install +seed=1``
``+test=bad_fill +seed=1``
``+test=reset_core,reset_sweep +seed=1``
``+test=latency,reset_ring +seed=1``
``+test=registers +seed=1``
``+test=workload +seed=1``                the run whose activity gives power
``+test=spread,long_stream +seed=1``      fails on the present RTL, listed below
========================================= ====================================================

The slice's list holds the first eleven. The last run aims at the top's ordering and allocation
logic and fails there, and in the slice's list it would stop the slice's bench, coverage and mutant
checks for a fault outside the slice.

Listed misses
-------------

On the restructured top (``make sim SEED=1``, 26 tests), 22 tests pass and four fail. Each was
checked against the requirements and the interface document again, and each stands as written and
is listed in ``signoff/pending``.

===================================== ========================================== ==================
test                                  restructured top                           top before it
===================================== ========================================== ==================
long_stream                           28 gaps of two cycles in one ray's parked  14 to 20 gaps of
                                      results (45 before the bounded waits)      2 to 11 cycles
sustained_same_ray_bursts             1.252 candidates per cycle                 1.516
sustained_random_rays                 3.803 candidates per cycle                 3.444
two_ray_parked_chains                 0.531 commits per cycle per ray            0.515
spread                                passes: 4.000 in all seven phases, worst   2.360 and 1.197
                                      latency 16                                 in two phases
===================================== ========================================== ==================

The cause of long_stream was traced in a debug build, before the bounded waits. The ray's chain of
parked results and the replays of its own misses share the one regfile read port of their half. A
replay held three cycles took the port for a cycle, which gave 43 of the 45 gaps, and turns with a
flagged response offer gave the other two. Since the replays count their waits in their own pair's
turns, 28 gaps are left, whose split was not traced again. A bounded priority for the chain left 22
to 24 gaps, because the chain then reached results whose replays were still waiting for the port,
so that change was not taken.
sustained_same_ray_bursts, sustained_random_rays and two_ray_parked_chains are findings O2, O5 and
O7 of Design review. They run under ``make sim`` and stand in ``signoff/pending`` under their own
keys. The runs of sign-off's second bench are the four review runs that pass.

ordering_flagged_wait and replay_port_wait were run with ``make sim SEED=1`` (the bench compiled at
-O0 to shorten its build) on the RTL before and after the changes to the replay reads and the commit
loop that Top-level units describes under Searching for a parked successor and Regfiles. Both fail
before the changes and pass after them (after: the merged RTL, every test of the list run):

=========================== ====== ===== =========================================
figure                      before after  bound
=========================== ====== ===== =========================================
``flagged_wait_two_lanes``  1,719  261   1,600
``flagged_wait_four_lanes`` 1,368  407   1,600
``replay_alone_latency``    35     35
``replay_port_wait``        221    41    57 (the lone replay's 35, plus 14 and 8)
=========================== ====== ===== =========================================

Before the changes the four-lane round of ordering_flagged_wait passes its bound at seed 1, because
ray 33's results left after 1,368 cycles while rays 11 and 22 were still sending. The test fails on
the two-lane round, where the results left only once rays 11 and 22 had stopped at the bound. The
bound of 1,600 is the 1,500 that Top-level units gives with all four slices overdue plus 100 cycles
for the install, wake, replay and exit of the results, so the four-lane
round is a weak check: a bound of about 480 (the single-offer bound) would have caught it before
the changes, and is not used because that bound was not shown to hold for this pattern.

With seeds 2 to 8 each of the twelve original tests passes on the restructured top except ``install`` at seed 4, where one
fresh primitive of the check phase is not among those looked up in the second phase, so its first
lookup misses. This is a weakness of the test's random draw, not a fault of the RTL. It passes at
seeds 9 to 40 and stays as written.

While a run of the top's list fails, sign-off's coverage and mutant checks at the top cannot pass,
because both need every run to pass with no mutant on. Both stand in ``signoff/pending`` for that
reason. Without the failing run the top's eleven other runs pass both checks (see Sign-off figures).

Sign-off figures
----------------

We ran ``signoff run CONFIG --only lock,design,bench,mutants,coverage`` at both levels with the lists
above, and once more at the top with a copy of its configuration whose design file lists only the
first eleven runs. That run was made before spread got its mixed phase, and spread is not among
those runs. The mutant draw is the default one. With the pending rows the top's result is OPEN.

=========================== ===================== ============================= ======================
level and runs              bench                 mutants (all, control)        coverage (lines,
                                                                                branches)
=========================== ===================== ============================= ======================
top, twelve runs            spread,long_stream    not run: a run fails with no  not run, as for
                            fails (listed)        mutant on                     mutants
top, first eleven runs      passes                26 of 30, 20 of 20            99.864%, 99.404%
slice, eleven runs          passes                30 of 30, 19 of 20            100%, 100%
=========================== ===================== ============================= ======================

The four top survivors are those already named as weaknesses of the bench in the coverage record.
The slice's survivor is bit 5 of the install FIFO's counter stuck at 0
(``u_miss_buffer.u_install_fifo``). No input can reach it, because the FIFO holds each of the eight
miss buffer entries at most once, but sign-off's proof did not decide it.

Four-state reset check
----------------------

``scripts/reset_xcheck.sh`` runs the top in Icarus from unknown power-up state, with both resets low
from time zero, then each reset alone and both together. Every control output must be known at each
falling edge of its clock from four edges after its reset input first falls. Every slice's
``rst_core_n`` pin must be a known 0 at each rising edge of ``clk_core`` while the top's
``rst_core_n`` is low, from the first edge on, because a slice that is out of reset at that edge
runs on its power-up state. That is what the per-slice reset flop did before it was given a reset
(Agrimony-LSC plan, RTL freeze), and the bad case ``slice_reset_flop_unreset`` restores it.

Running the bench
-----------------

============================================== =============================================
command                                        runs
============================================== =============================================
``make sim``                                   every test alone, seed 1, full length
``make sim TEST=spread SEED=2 LENGTH=20``      one test, another seed, a fifth of its length
``make sim TEST=misses,miss_race``             one of sign-off's combined runs
``make test-bench``                            sign-off's lock, design, bench, mutants and
                                               coverage at both levels
``make test-xcheck``                           the four-state reset check and its bad cases
============================================== =============================================
