Slice sign-off, first whole run
===============================

``signoff run signoff/attribute_slice.toml --record`` on the slice's final database of run 24
(routed database of run 23, filled, no ECO stage), its GDS and its netlist. 13.5 minutes. Verdict
SIGNOFF FAIL: 22 checks passed, 5 failed, 7 were not applicable. The figures went to
``runs/signoff.csv``.

Passed, with figures from the report:

- routing: no open, short or router violation over 47,198 signal nets; 274,860 um of wire (M2
  48,192, M3 101,954, M4 64,652, M5 53,790, M6 6,271 um), 472,843 vias.
- drc: no violation of the kit's deck in the 36 windows drawn (of 180); 13,827 markers in the 15
  rules that stock blocks break too, which the check does not judge. The GDS holds every wire and
  cell of the database.
- lvs: every port and pin on its net, no n-well without a tap. The kit has no LVS deck, so the
  check traces metal and vias to the cells' pins.
- ir: 0.387% on VSS and 0.379% on VDD (at most 1%), 2.7 mV at the low tag memory, with ideal
  supplies on the 36 M6 pin shapes of each rail.
- power: 30.49 mW at TT on the workload test, of which 18.1 mW are the memories' Liberty figures.
- placement: legal, 61.5% of the core, taps within 12.4 um.
- equiv and rtl: the final netlist equals the synthesized one (scan_en = 0) and matches the RTL;
  18 of 19,949 compare points rest on 20,000 random cycles.
- clocks: port skew 47.0 ps at SS against 58.8 allowed; latency 254 ps at SS.
- bench, coverage, mutants, design, crossings, constrained, exceptions, sdc, corners, parasitics,
  macros, grid, size, lock.

Failed:

============ =================================================================================
check        what failed, and the cause
============ =================================================================================
slack        setup -46.2 ps at SS in func mode, 20 endpoints (u_interpolator's first sum);
             hold -22.8 ps at FF, 74 endpoints (scan shift within the lookup skid), and -18.0 ps
             at SS from ``scan_in[1]``. No repair ran on the extracted wires: the ECO stage's
             resizer stopped on the routed database (RSZ-0074).
clocks       clock-pin slew 70.5 ps at TT against 60, on 38 of 6,188 pins behind three leaf
             buffers (BUFx8).
electrical   four input ports meet logic without a buffer: ``miss_ready``, ``rsp_ready``,
             ``scan_in[0]``, ``scan_in[1]``.
structure    ``miss_entry[4:3]`` are constant and ``fill_data[127:112]`` unread. Both follow the
             interface (a 5-bit entry field for up to 32 entries, where the slice has 8; the
             record's reserved bits) and are now listed under ``[[allow]]`` with that reason.
gatesim      all 24 runs, on the synthesized and the final netlist, from the second random start
             and from all ones: the top's RTL assertion in ``miss_arbiter`` (credits within
             their limit) fires at the first clock edge. The reset synchronizer's two flops
             start at 1 there, so the synchronized reset is released for two cycles while the
             port's reset is low, and the assertions, which are guarded by it, see the
             uninitialised state. The synchronizer asserts reset only through its flops because
             ASAP7's scan flops have no reset pin; one with asynchronous assertion on non-scan
             flops would hold the design in reset from the port. That is an RTL change after
             freeze, and is open.
============ =================================================================================
