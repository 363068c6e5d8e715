Design review
=============

The plan was broken against concrete cases before design work started. Rows R1 to R10 are the faults
found in the first pass and S1 to S5 those of a second pass over the fixed plan. Every row held against
the plan as it stood, and every fix is now a rule of the plan. The test names are runs of the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Two hits of one ray come back in one cycle. The first is committed and the head moves to the
       second, which is parked in that same cycle because it was not the head when the loop looked.
       Nothing looks at it again, so the ray hangs and its slots are never freed.
     - high
     - A head whose slot holds a parked result is committed from the regfile, and a result parked in
       the cycle in which the head reaches its slot counts as parked.
     - test=same_ray, make model
   * - R2
     - Two candidates of one ray arrive on lanes 0 and 2 in one cycle. The lane 0 candidate loses its
       slice's round-robin and would get its slot a cycle after the other, so the later candidate
       would be committed first.
     - high
     - Slots are given and appended in lane order in the cycle after the handshake, whatever the
       slice grants.
     - test=same_ray
   * - R3
     - A slice with 16 entries gets 17 distinct missing primitives. The 17th lookup waits for an entry
       in the only request register, the replays that would free entries cannot enter behind it, and
       the slice deadlocks.
     - high
     - Replays have their own ``rpl_`` port and register. A replay is never held for an entry, and
       only ``req_ready`` falls when lookups cannot be given one.
     - test=misses, make model
   * - R4
     - An install reads the set's tag word and writes the merged word back a cycle later, on the edge
       on which the next op reads the tag memory for another set. One port and no write mask lose
       either the write or the read.
     - high
     - An install takes two issue slots. Nothing issues in the second, and the merged word is written
       on its edge.
     - test=install, make model
   * - R5
     - A result of a ray is picked into an east lane that then stays not ready. The ray's next result
       is picked into another lane in the following cycle and leaves first.
     - high
     - A ray with a result between pick and east handshake is held. This was refined by S2 and S4.
     - test=east_stall, make model
   * - R6
     - The L1 credit count was loaded from a register that the core reset clears. After a core reset
       with requests outstanding the counter restarts full, and stale fills are installed into new
       entries.
     - medium
     - The counter resets to zero and the L1 returns its credits after reset. The L1 end is reset by
       the same reset. A fill during reset or for an entry that is not pending is dropped and sets
       ``fill_dropped``.
     - test=reset_core, test=bad_fill
   * - R7
     - A 40 um band leaves about 600 usable horizontal tracks in the two corridors beside the keep-out,
       against 750 to 1,000 nets that must pass it, and the outline fixed by the slices leaves no room
       to grow the band.
     - high
     - The slice aspect is the free variable of the outline and the band height comes from the counted
       traffic, about 45 to 55 um. The corridors carry a placement blockage over the keep-out's width.
       The band's utilization is reported as measured.
     - floorplan check in CI and the first top placement's congestion map
   * - R8
     - Slices of 61 x 182 um reach 53% only without macro halos, and about 57% with them. The tile
       width left no west margin for the ring wires.
     - medium
     - The slice area counts the macros with their halos, and the tile keeps a west margin of at least
       4 um.
     - floorplan check in CI and the first top placement's congestion map
   * - R9
     - Four MISS responses in one cycle need four slot writes, and the regfiles have two write ports.
       Commits of parked results compete with replays for the two read ports.
     - medium
     - Lanes alternate between the two halves, both ports are arbitrated, a response that loses the
       write port is held with ``rsp_ready`` low, and regfile commits read before replays. With misses
       outstanding the top parks two responses and commits two parked results per cycle. Hits do not
       use the regfiles.
     - test=workload
   * - R10
     - The top's tables alone are about 7,400 flops, which puts the top at about 25,000 cells and
       4,500 um2, not the 17,000 cells of the estimate.
     - medium
     - The estimate is corrected to about 25,000 cells and settled by the first synthesis. Nothing is
       padded or cut to meet it.
     - runs/ (first synthesis cell counts)
   * - S1
     - ``cand_ready`` counted all free slots, but lanes 0 and 2 allocate only from slots 0-127 and lanes
       1 and 3 only from 128-255. A ray whose first candidate misses on lane 0 and whose next 127 hit on
       lanes 0 and 2 fills slots 0-127 while 128-255 are free, and a further candidate on lane 0 finds
       no slot. A registered ready can also admit more candidates than a count of four covers.
     - high
     - Each lane has its own ready, high only when its half has a slot for every candidate that its two
       lanes may have accepted without a slot yet, plus those that the registered ready can still admit.
     - test=full, make model
   * - S2
     - The head advances from a parked result a to b in cycle 0, and a's data leaves the regfile in
       cycle 1. b is picked directly in cycle 1 and reaches the east output with or before a.
     - high
     - Direct and regfile results have the same delay from pick to output, through a pick stage that
       makes the latency 15 cycles. The lane rule of S4 keeps both in one lane queue.
     - test=same_ray, test=east_stall, make model
   * - S3
     - The L1 returns its credits as soon as its own reset ends. The two ends' synchronizers can release
       a cycle apart, so credits that arrive while the cache is still in reset are lost, and with all
       of them lost no line is ever requested.
     - high
     - A registered output ``l1_credit_ready`` is low during the core reset and until the counter can
       count. The L1 sends no credit while it is low.
     - test=reset_core
   * - S4
     - The east hold of R5 lets a ray commit only every second cycle, because its result is still in the
       output register in the cycle in which the next one would be picked. The requirement asks for one
       commit per ray per cycle.
     - medium
     - While a ray has a result between pick and east handshake on lane L, its next result may be picked
       only for lane L, queued behind the first.
     - test=same_ray (rate), test=east_stall (order), make model (order)
   * - S5
     - The register crossing had no defined outcome when only one domain is reset. A toggle handshake
       then repeats an access or invents one.
     - medium
     - A four-phase handshake. A reset of either side aborts the access, and both signals must be low
       again before the next. An access while the core is in reset gets an error response, as the
       interface document specifies.
     - test=reset_core, test=reset_ring

Every run named in these rows passes on the current RTL, ``test=same_ray`` included since the
sequence-number ordering (one commit per ray per cycle for parked results).

The faults that the Murphi models found while the plan's rules were written down are listed in the
Model checking section of the plan, with the rules that fixed them.

Closure findings
----------------

The first assembly of both levels (runs 50 to 53) was checked against the plan's second pass. Rows
R11 to R15 are the faults found in the plan for the closure work. Each is closed by the run or test
named in its last column.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix
     - shown by
   * - R11
     - A version 2 port budget read from the first assembly. Its output columns hold only the slice-side
       arrival (``rsp_ray`` at +448 ps where the flat path through it is -620 ps), its inputs carry up
       to 126 ps of port clock skew that the rebuilt tree removes, and its outline is being replaced.
     - high
     - The slice is closed at its new outline with version 1. The one rebudget comes from the flat
       run of the restructured top on that slice, with the band side of every output measured and
       the per-bit slack column corrected. The slice is then closed with version 2.
     - the rebudget table in Slice port budgets, the final flat run
   * - R12
     - The wire target mixed the slice's wire over its whole outline with its utilization over free
       rows, so it asked for a third of today's wire per cell area, not half.
     - high
     - One figure over free rows counting the top's own global-route wire: at most about 29 um per
       um2 at 55%, as the slice's 29.4 at 53.7%.
     - ``scripts/band_wire.tcl`` on the restructured top's global route, against run 47
       (``runs/band_wire.rst``)
   * - R13
     - At 1,228 nets past the keep-out the band must be 61.5 um high, and a top at the cell bar fills
       only about 49% of its free rows.
     - high
     - The count on the placed design is a target of the restructure and the unit arrangement (about
       1,080 or fewer), checked before the outline is set. Otherwise the band's utilization is
       reported as measured with the count.
     - ``make top-traffic-placed`` and its bad case, the band's utilization from ``make
       check-targets``
   * - R14
     - The frozen die was derived from placed, pre-tree slice cells. With routed cells it comes to
       about 102,300 um2, above the goal.
     - medium
     - The outline is derived from routed cell areas: slice 80.352 x 216.000 um, band 61.56 um, die
       97,020 um2 against the goal of 100,300 um2.
     - the outline derivation in the plan, the die-area goal in the top's sign-off limits
   * - R15
     - Every slice's ``scan_in`` is fed by a lockup latch that opens on the falling edge, so it arrives
       after half a period, against budgets of 40% of the period.
     - medium
     - The ``scan_in`` budgets of both modes come from the latch's phase, its delay and a wire
       allowance from the new floorplan, and the slice side is checked against what remains.
     - the scan_in derivation in Slice port budgets, flat timing of ``scan_in`` at every instance

Review of the restructured ordering
-----------------------------------

The ordering and allocation design of the second pass (Top-level units, as first written for it) was
reviewed before its RTL by working concrete cases cycle by cycle, without the RTL. Cases that held:
two results of one ray at two slices in one cycle with an earlier result parked, results that
alternate hit and miss, a fill for an entry with several waiters, east back-pressure with all 128
rays active, and all 256 slots allocated with misses parked. The findings are below. A test name is
a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix proposed
     - shown by
   * - O1
     - A core reset whose first edge also completes a response transfer and a line request. The
       response register and the line-request holder load only while their ready flops are high, and
       those are low through the reset, so the stale valid bits survive it. A hit then leaves without
       a candidate or is given twice, and an old line request can install a record under a new tag.
       At power-up the same bits start unknown.
     - high
     - A synchronous reset on the valid bit of each slice-output capture register, data bits ungated.
       The RTL instead counts a captured valid bit only together with the load flag and the holding
       flag beside it, which the reset clears. The four-state reset check has a bad case for each
       register in which the bit counts alone, and both are caught.
     - test=core_reset_at_capture, test=reset_sweep, ``make test-xcheck``
   * - O2
     - Four candidates of one ray per cycle, one per slice, with the ray changing every cycle. Two of
       each burst park and the single search port is busy three cycles per burst, so the cache
       settles near 1.33 results per cycle.
     - high
     - Hold a hit whenever its ray has an offer in that cycle, at any distance, and park it only when
       its ray has none.
     - test=sustained_same_ray_bursts
   * - O3
     - The design as written counts about 13,900 flops and 41,000 other cells, which projects to
       72,000 to 80,000 synthesized cells against the bar of 51,000. Per-ray state with eight 128-way
       reads, the payload path and the slot keys with their search take most of it.
     - high
     - A per-unit projection before the RTL, and the size recorded as a miss with its cause if no
       change inside the function closes it. The units have a budget of 46,000 cells in all (Top-level
       units, section Size and timing). The restructured top synthesizes to 71,892 cells, and the
       per-ray counters and the slot keys with their search alone take about 34,500. The size stays
       listed as open.
     - synthesis of the restructured top with its per-unit table, sign-off's size check
   * - O4
     - The message model still describes the first RTL's lists, so the new counters, done flags,
       single search port, waiting lists and 8-bit wrap are not model-checked.
     - high
     - The message model rewritten for the counters, done flags, search port, waiting lists and a
       core reset, at one slice, 2 rays, 3 slots and numbers that wrap at 3, in three sizes, with a
       seeded fault for each rule whose removal must fail. It has both regfile offer registers and
       their turns on the search port. Two slices are not in it, and are left to the testbench runs
       of O2 and O5 to O7.
     - ``make model``
   * - O5
     - With random rays, an offer's fixed default lane collides with an offer held to that lane, and
       the throughput falls to about 3.8 per cycle.
     - medium
     - Grant held offers their lanes first, then the other offers the remaining lanes in rotation.
       The RTL gives a response offer that is not held, and whose default lane a held offer wants,
       the held offer's default lane instead. Without it, one ray sending a candidate per cycle to
       rotating slices took the workload to about three results per cycle.
     - test=sustained_random_rays, test=spread, test=workload
   * - O6
     - The regfile offer keeps the search port while its lane is stalled, so one lane's back-pressure
       stops every flagged commit in all four slices.
     - medium
     - Search the regfile offer only while its lane has space, and otherwise the rotating flagged
       response offer.
     - test=chain_with_stalled_lane
   * - O7
     - With one regfile offer, two rays with parked results share one parked commit per cycle.
     - medium
     - State the rule as one parked commit per cycle for the cache, or keep one regfile offer per half.
     - test=two_ray_parked_chains
   * - O8
     - The hit latency is exactly 16 at every slice with no margin, and the path from lane entry to the
       request queues of slices 2 and 3 crosses the keep-out without a timing figure.
     - medium
     - Reserve the lane entry at the pick edge to win back a cycle, and give that path a figure.
     - test=hit_latency_each_slice, test=latency, flat timing
   * - O9
     - ``req_ready`` and ``rpl_ready`` drive their queues' control through about three gates, an
       exception to the rule that no slice pin feeds band logic before a band register, with no
       budget.
     - medium
     - Write the exception into the rule with its budget and check it at every instance in flat
       timing.
     - flat timing of ``req_ready`` and ``rpl_ready`` at every instance
   * - O10
     - The lowest woken entry always goes first, the clearing of the woken mark is not stated, and two
       slices of a pair wanting one half have no tie-break.
     - low
     - Clear the mark when the list is taken, serve woken entries in wake order, round-robin between
       the pair.
     - test=wake_fairness, test=wake_bound
   * - O11
     - "Any other done slot" in the flag-clear rule is not defined.
     - low
     - Define it as any done slot of the ray but the searched offer's own and the successor found.
     - test=long_stream
   * - O12
     - The size and timing sections of the units note still describe the previous RTL.
     - low
     - Replace them with the projection for this design until its synthesis.
     - Top-level units
   * - O13
     - The commit-loop target does not name the register-to-register path that is measured.
     - low
     - Name the path's endpoints in the plan and measure that path.
     - the commit-loop report of the flat timing

Ordering and throughput runs
----------------------------

These runs hold the ordering, reset and throughput rules to the ports alone. They are written from
the interface document and the requirements, so that they stay valid for any implementation of the
top's ordering. The results below are from ``make sim TEST=NAME SEED=1`` and ``SEED=2`` on the RTL
of commit 7728f83.

``design.json`` takes at most twelve runs, and the first twelve runs fill it. The four ordering runs
that pass are listed in sign-off as a second bench of the same testbench, which sign-off's coverage
and mutant checks run but its bench check does not. Those two checks need every listed run to pass,
so the three runs that fail are run by ``make sim`` alone until the RTL passes them.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - run
     - case and rule
     - result
   * - test=core_reset_at_capture
     - A core reset at 24 consecutive offsets into a stream in which slice 1 returns a hit in every
       cycle and slices 0, 2 and 3 allocate entries and send line requests, then traffic on the same
       rays, slices and entries. Reset of one domain alone: every candidate accepted after the reset gives
       one correct result, no result appears without a candidate, line requests name only
       primitives sent after the reset, SLOTS_USED is 0 at idle and ``fill_dropped`` stays clear.
     - passes; 0 to 9 line requests and 20 results of slice 1 in the 20 cycles before each reset
   * - test=sustained_same_ray_bursts
     - Four hits of one ray in each cycle, lane l to slice l, with the ray changing every cycle. This
       is the requirement's throughput case (hits spread over the slices, one per slice per cycle),
       and one result per ray per cycle does not limit it, so it is held to 3.98.
     - **fails**: 1.516 per cycle, 2,236 of 5,600 hits parked
   * - test=sustained_random_rays
     - Four hits per cycle, one per slice, each ray drawn from all 128. Held to 3.98.
     - **fails**: 3.444 (seed 1), 3.440 (seed 2)
   * - test=chain_with_stalled_lane
     - Ray 8 commits 40 parked results while its lane's ``res_ready`` is low for 100 cycles, and
       rays 21 to 23 have 12 parked results each. The order of every ray is checked. The interface
       promises no progress of other rays while a lane is stalled, so their commits are a figure.
     - passes; 3 of the 36 results of rays 21 to 23 leave during the stall
   * - test=two_ray_parked_chains
     - Rays 3 and 4 each have 16 results parked behind a miss, and both fills are given together.
       One commit per ray per cycle, with parked results, means that each ray's 17 results leave in
       17 consecutive cycles.
     - **fails**: the second ray waits for the first, 0.515 commits per cycle per ray and 0.971 in
       total
   * - test=hit_latency_each_slice
     - Lone hits from every lane to every slice, and a lone hit of a ray whose parked results have
       all left. Hit latency at most 16 cycles for every slice.
     - passes; 15 cycles at every slice
   * - test=wake_fairness
     - Every entry of slice 2 pending, eight waiters on the highest entry, whose fill is given while
       the other entries keep missing and filling. The interface bounds no wait, so the time from the
       fill to the last waiter's result is a figure.
     - passes; 47 cycles alone, 74 (seed 1) and 81 (seed 2) with the other entries busy

The three failing runs stand in ``signoff/pending`` and stay in the bench. In the same-ray run,
hits that are not their ray's next result are parked and committed from the regfiles (2,236 of
5,600 by PARK_COUNT), and the rate settles at about one and a half per cycle. In the parked-chain
run the second ray's chain starts only when the first one's last result has left. Neither cause
has been traced in the RTL.
