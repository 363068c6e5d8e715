Top throughput in the synthesized netlist
=========================================

The first sign-off mutant run of the top stopped before drawing any mutant, because the bench did
not pass on the RTL as Yosys reads it:

::

   ERROR mutants      0 of 1 items passed, 259 s
        error run: with no mutant on, run test=workload,seed=1 of attribute_cache_tb does not pass on
        the RTL as Yosys reads it: BENCH FAIL (1 errors), after: ERROR cycle 1708: throughput 1.336 below 3.98

The gate simulation of the synthesized netlist (``signoff run ... --only gatesim``) gave the same
1.336 from every start. Every other run passed, and the same RTL gives 4.000 under Verilator. So the
netlist that synthesis makes is correct in its results but accepts a third of the candidates.

Cause. We replaced one top unit at a time by its Yosys reading (``read_slang``, ``proc``,
``write_verilog``) in an otherwise unchanged bench. ``candidate_input``, ``distributor`` and
``replay_queue`` gave 4.000, ``ordering_table`` gave 1.981. A lockstep run of both readings of
``ordering_table`` side by side in the workload reported the first difference at 127 ns: the same
slot freed and its result sent on lane 0 in the Yosys reading and on lane 3 in the RTL. The lane
comes from ``preferred_lane_q``, which was written in a clocked block by a default non-blocking
assignment and then, in a loop, by conditional non-blocking assignments to the same element with an
index computed from the loop variables (``lane_space_d[2'(slice + step)]``). The Yosys reading did
not keep the last assignment. ``wake_key_q`` had the same form.

Fix. Both are now computed in a combinational block with blocking assignments into a ``_d``
variable, with the lane index in a variable of its own, and registered in a plain clocked block.
The lockstep run then showed no difference in the workload, and the bench passes with throughput
4.000 on the Verilator RTL and on the Yosys reading of the unit.

A scan of every clocked block in ``rtl/`` for a target written more than once inside a loop found
no other case of this form. The others are reset and load branches. The mutant run of the whole
top after the fix is the check that covers the remaining units.

The gate simulation also failed at cycle 1 from random starts, with a result on ``res_valid``
before the reset had acted. The bench now ignores results while it holds the core in reset; the
core reset checks in the bench still require every valid output low from the fourth cycle of a
reset on.
