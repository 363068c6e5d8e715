Project checks: flat timing and targets
=======================================

Sign-off times each level on its own, with the slice by its timing view, and judges neither the
boundary in context nor the targets below. These scripts do that. We ran them on the placed top of
run 5 and the placed slice of run 3. Both are older than the sequence-number ordering, and neither
has a clock tree or routing, so every timing figure here is an estimate.

========================== ==================================================================
script                     checks
========================== ==================================================================
``flat_timing.tcl``        sta on both netlists, the slice once per instance: worst setup and
                           hold per clock, every slice pin at every instance against its
                           budget, and the commit-loop report
``check_floorplan.tcl``    new items: keep-out position, supply vias and signal wiring on M1
                           to M7 over the keep-out, channel widths printed, the band measured
                           inside the core with the nets that pass the keep-out, SLVT share
``check_targets.py``       IR drop of slice and top added per rail, commit-loop slack
``check_cases.sh``         every bad case in ``tests/cases/checks/``
========================== ==================================================================

Flat timing
-----------

One session reads one corner (SS or FF) and one mode. The top's SDC is read as it stands, with 5%
early and late derates on cells and nets, 10% on the memories (their views are typical only) and
propagated clocks. Its slice tie-offs are taken off again, because in a flat netlist a hierarchical
pin has no arc and they would hold every ``miss_entry`` and ``rsp_entry`` bit low. The slice's own
tie cells hold the tied bits.

The budgets are read from the slice's SDC of the same mode, by evaluating it with stand-in commands
that keep each port pattern's ``-max`` delay, the period and the setup uncertainty. A budget counts
from the mean clock arrival at the slice's registers, so each instance gets its own mean ``L``, over
the clock pins of its flops (zero with ideal clocks). With the period ``T`` (1,176 ps) and the
uncertainty ``U`` (35 ps) of the slice SDC, the latest arrival allowed at a slice pin is:

- for an input with budget ``B``: ``L + B``
- for an output with budget ``B``: ``T + L - U - B``, since ``B`` is what the band needs from the pin

The arrival is read at the slice's side of the pin: the latest of its loads for an input and its
driver for an output, so the wire between pin and cell counts to the band. The per-bit table goes
to ``REPORTS/ports_MODE_CORNER.txt``, and the log shows the worst bit of each bus at each instance.

Each bit also gets its flat slack (column ``flat``), the worst setup slack of any path through it
over both levels. It is read at the loads of the crossing net on the far side of the pin: inside
the slice for an input, and in the band or at a top ``scan_out`` port for an output. An output's
figure therefore runs on through the band's logic to its capturing register, which the budget
column does not see. The figure is the pin's own slack. The first assembly's tables read the slack
of the worst arrival path at the slice's side, which is not an endpoint and has no required time,
so the column showed minus the arrival. ``runs/flat_ports.txt`` leaves that column out, and its
``rsp_ray`` row shows +447.9 ps at ``u_slice1`` against the budget, on the path that the top's
sign-off found at -620.4 ps (run 51). The log's bus table gives both figures for every bus and instance,
and ``flat_INSTANCE`` fails when any bit of that instance lies on a failing path.

Both SPEFs are read once, after the SDC. The script used to read the top's SPEF a second time
after the SDC, so that the ports' ``set_load`` would be timed. That second read replaced every
crossing net's network, joined with its slice's part, by the top's part alone: With the star
parasitics described below, ``report_net`` on ``u_slice0/rsp_valid`` gave 3.50 fF of wire before
it and 0.00 fF after it, and 55 more drivers became partly annotated. The annotation check, made
before the second read, did not see it. The first assembly's flat runs read the SPEFs in the same
order, so their port figures have probably lost the same wire, but this has not been repeated on
extracted SPEFs.

In shift mode the top's SDC holds ``scan_en`` high by case analysis. Held at the port, the case
also reaches the SE pin of every clock gate, where it makes a conditional ``CLK`` to ``GCLK`` arc of
the kit's ICG true. Sta then drops the gate's unconditional arc, which is the only one that carries
the rising edge, so every register behind a gate is left without a check and no report says so.
The script therefore takes the case off the port and puts it on the SE pins of the scan flops that
the SDC holds high. These are the edge-triggered registers whose Liberty cell has SI and SE pins
(``SDFH*`` and ``SDFL*``), so the shift paths are timed while the clock gates keep their clock arc.
The slice's SDC is only read for its budgets here, and its own case on ``scan_en`` is never applied.

The script fails on a missing file, on a SPEF that leaves a loaded net unannotated or partly
annotated, on an empty report section, on negative setup or hold slack, on any bit over budget and
on any bit on a failing path.
In either mode it also fails on a register clock pin without an early and a late arrival of its
clock's active edge (``active_edge``), and in shift mode when no scan flop's SE pin is held high
(``scan_enable``). ``PARASITICS=none`` runs without SPEF and ``CLOCKS=ideal`` without a tree. Either
marks every summary line ``ESTIMATE``.

Results on the placed databases
-------------------------------

The slice netlist is run 3's and the top netlist run 5's, written from the databases by ``write_verilog`` after the renaming described below. We ran
the flat timing with parasitics estimated from each placement (``estimate_parasitics -placement
-spef_file``, from the same renamed nets) and ideal clocks, and once without any SPEF. Run 5 has
the list-based ordering table, so its commit state was named by ``COMMIT_STATE`` as the head bits,
the per-ray non-empty bits, the pick stage and the lane space flags (404 registers). The default
names the registers of the sequence-number loop.

========================================= ================ ================ ================
figure (func mode)                        SS, placement    FF, placement    SS, no SPEF
                                          SPEF             SPEF
========================================= ================ ================ ================
``clk_core`` worst setup slack            -306.7 ps        +235.9 ps        +72.5 ps
``clk_core`` worst hold slack             -6.6 ps          -9.5 ps          -10.5 ps
``clk_ring`` worst setup slack            +851.2 ps        +943.4 ps        +1004.3 ps
``clk_ring`` worst hold slack             +5.7 ps          +0.1 ps          +5.0 ps
slice port bits over budget               40 of 1,848      40 of 1,848      40 of 1,848
worst port bit, all ``scan_in``           -318.3 ps        -255.6 ps        -198.5 ps
least margin of a functional port         +48.9 ps         +184.5 ps        +244.8 ps
port bits without a timed path            72               72               72
commit loop worst setup slack             -13.9 ps         +483.9 ps        +302.5 ps
session                                   about 260 s,     243 s, 2.4 GB    84 s, 1.5 GB
                                          2.4 GB
========================================= ================ ================ ================

The worst setup path at SS runs from ``commit_index[0]`` to ``offer_ray[0]`` inside the ordering
table, at -306.7 ps. Run 5's own report of the same placement, with the slice as its timing view,
gave -306.8 ps for it (``top_place.rst``), so the flat run agrees with the flow where both see the
same path. The SS ports, in ps of margin on the worst bit of each bus:

::

    ESTIMATE port             dir    budget   u_slice0  u_slice1  u_slice2  u_slice3
    ESTIMATE fill_data        input     670  454.7 438.3 372.7 372.7
    ESTIMATE req_slot         input     590  441.3 445.6 395.6 293.5
    ESTIMATE rsp_ready        input     490  362.6 357.1 353.2 311.4
    ESTIMATE rst_core_n       input     410  233.1 203.8 117.0 48.9
    ESTIMATE scan_in          input     480  -301.5 -318.3 -273.0 -244.6
    FAIL  budget_u_slice1        ESTIMATE 10 of 462 port bits over budget, worst scan_in[1] at -318.3 ps

Every functional port is within its budget at every instance in these estimates. The one with the
least margin is ``rst_core_n`` at ``u_slice3``, the slice farthest from its reset register. The
``scan_in`` bits are over budget in every run. The top's lockup latches drive them and open on the
falling edge, so they arrive half a period and a latch delay after the edge, about 635 ps in func
mode against a budget of 480 ps. In shift mode they arrive at about 5,090 ps against 4,000 ps (a
shift run at SS without SPEF gave -1,090 ps at ``u_slice1/scan_in[1]``). Such a path cannot meet a
budget that counts from the mean clock arrival, so the slice's scan input budgets need at least 60%
of the period. The 72 untimed bits are ``fill_data[127:112]``, which the slice does not store, and
the tied ``miss_entry[4:3]`` at each instance.

The floorplan check gave these lines on the two databases:

::

    PASS  tile_ratio             377.6 x 302.4 um, 1.249 (5:4)
    PASS  slice_row              channels 6.048, 6.048, 6.048 um (at most 12), west margin 4.32 um;
    PASS  keepout_position       20.000 x 20.000 um, centre 150.832, 245.710 um, -0.195 and +0.010 um
                                 from 40% of the width and the band's middle
    PASS  keepout_cells          0 instances in the keep-out or its halo
    PASS  keepout_power          supply wires and vias on M1 to M7 over the keep-out: 0;
    SKIP  keepout_signal         no signal net is routed yet
    FAIL  band_utilization       62.6% of 37271 um2 (at most 55%), 3116 nets pass the keep-out
    PASS  slvt_share             2308 of 188202 cells SLVT, 1.2% (at most 32%)
    PASS  utilization            50.2% of 11633 um2 (at most 53%)           (slice)
    PASS  slvt_share             38 of 41640 cells SLVT, 0.1% (at most 32%)  (slice)

``check_targets.py`` fails on the IR drop, since neither level has had a sign-off run with its
``ir`` check, and passes the commit loop on the SS report above:

::

    FAIL  ir_drop                attribute_slice: build/signoff/attribute_slice/report.json is missing; ...
    PASS  commit_loop            worst setup slack 302.5 ps (at least 0) from
                                 u_ordering_table/is_head_q[183]$_SDFF_PN0_ to u_ordering_table/is_head_q[205]$_SDFF_PN0_

Three faults turned up on the way:

- ``write_verilog`` keeps the net before a port buffer under the port's own name and then assigns
  the port to the buffer's output. A Verilog reader joins the two nets, so the buffer drives its own
  input, and sta gave an infinite slew and a setup slack of -5.8e37 ps inside ``u_slice0``.
  Such nets were renamed in a scratch session for these runs (2 in the slice, 3 at the top).
  ``flow/final.tcl`` now renames them before the final database, netlist and SPEF are written, so
  the three agree.
- The top branch of ``check_floorplan.tcl`` had not run before. Its west margin line stopped on a
  missing bracket, and it placed the keep-out from the die without the floorplan's snapping, 0.195 um
  off, so the blockage and obstruction items failed on a correct floorplan. The keep-out is now the
  M1 obstruction itself, and ``keepout_position`` holds its size and centre to the plan within 0.25 um.
- Parasitics estimated before the rename left the nets of the first fault partly annotated. The
  flat run failed on them as it should (``6 partially annotated``), and with the renamed nets it
  found none.

The band is now measured inside the core, since its rows end at the core margin, which gave 62.6%
where the same database read 62.9% over its rows in run 5.

Bad cases
---------

``check_cases.sh`` ran each case below and the check on the clean inputs, and counts a case only
when the check exits non-zero with a matching FAIL line that the clean run does not have.

================================== ============================================== ====================
case                               fault                                          FAIL line
================================== ============================================== ====================
``slice_utilization_high.tcl``     1,500 um2 of hard blockage in the slice        ``utilization``
``slice_slvt_share.tcl``           two cells in five swapped to SLVT              ``slvt_share``
``top_channel_wide.tcl``           slices 1 and 2 moved apart, a 13.05 um channel ``slice_row``
``top_outline_ratio.tcl``          die 20 um taller                               ``tile_ratio``
``top_keepout_moved.tcl``          keep-out obstructions 5 um east                ``keepout_position``
``top_keepout_open_m3.tcl``        no M3 obstruction over the keep-out            ``keepout_routing``
``top_cell_in_halo.tcl``           a flop 1 um west of the keep-out               ``keepout_cells``
``top_power_via_in_keepout.tcl``   a VDD via from M4 to M5 in the keep-out        ``keepout_power``
``top_signal_wire_in_keepout.tcl`` an M4 wire of a signal net across the keep-out ``keepout_signal``
``ir_over_limit.json``             VDD at 1.0% in the slice and 2.2% at the top   ``ir_drop_VDD``
``ir_missing_figure.json``         the top's report without ``ir_drop_pct``       ``ir_drop``
``commit_violated.awk``            1,200 ps taken from every commit-loop slack    ``commit_loop``
``commit_no_path.awk``             a report with no path                          ``commit_loop``
``flat_missing_netlist.env``       a slice netlist that does not exist            ``inputs``
``flat_unannotated.awk``           the slice SPEF without its ``req_`` nets       ``parasitics``
``flat_band_side_slow.awk``        1 MOhm on every resistor of the band's part    ``flat_u_slice0``
                                   of each slice's ``rsp_valid`` net
``flat_no_commit_state.env``       a commit state that matches no register        ``commit_loop``
``flat_over_budget.sed``           the lookup input budget set to -1,000 ps       ``budget_u_slice0``
``flat_scan_enable_at_port.env``   the shift SDC in a func-mode session, so the   ``active_edge``
                                   case stays on the ``scan_en`` port
``flat_shift_func_sdc.env``        the func SDC in a shift-mode session           ``scan_enable``
================================== ============================================== ====================

The band utilization has no case, because it already fails on run 5's database. The IR cases carry
both levels' reports in one file, with only the keys that the check reads. The two scan-enable
cases were run one at a time (``CASES``) on the trial tree of the clock report in shift mode at SS,
with the log of the clean shift run on the same inputs given to the driver as its clean log. Both
were caught, and the other cases were not run again after the shift-mode change. The driver's
lines, then the FAIL line in each case's log:

::

    case flat_scan_enable_at_port: failed on 'active_edge' as it must
    case flat_shift_func_sdc: failed on 'scan_enable' as it must

    FAIL  active_edge            25207 of 38357 register clock pins see no arrival of their clock's active edge, ...
    FAIL  scan_enable            no scan flop has its SE pin held high by constraints/attribute_cache.func.sdc

Flat slack per port bit
~~~~~~~~~~~~~~~~~~~~~~~

The corrected column and its case have not run on final databases, because none exist on this
tree's machine while both levels are rebuilt at the new outline. They ran on the synthesized
netlists of both levels (``make slice-synth top-synth``), each flattened by Yosys below the slice,
with a star SPEF made for them by a throw-away script (20 Ohm and 0.5 fF at every pin, not kept
in the repository), ideal clocks, func mode at SS. The SPEF was written once with a name map and
once without, since the form of the extracted one has not been checked here. The figures are
estimates that say nothing of the design's timing. What they show:

- The ``flat`` figure of a bit equals the worst slack that ``find_timing_paths -through`` gives
  for the same slice pin, on seven bits of ``rsp_ray``, ``rsp_valid``, ``miss_valid``,
  ``req_valid``, ``req_tag`` and ``rst_core_n``.
- ``rsp_ray`` has the least flat slack at every instance (+100.9 ps at ``u_slice0``), while its
  budget column shows +498.6 ps.
- The scan ports of a synthesized netlist have no chains yet, so no bit reached a top
  ``scan_out`` port. That branch was only run on a hand-made netlist of two flops.
- The bad case failed in both SPEF forms, and the clean run had no such line:

::

    case flat_band_side_slow: failed on 'flat_u_slice[0-3] .*worst rsp_valid' as it must

    ESTIMATE rsp_valid  output  530  501.2  501.2  501.2  501.2  -4397.5  -3295.7  -2570.8  -1103.3
    PASS  budget_u_slice0        ESTIMATE 0 of 514 port bits over budget, worst rst_core_n at 69.6 ps
    FAIL  flat_u_slice0          ESTIMATE 1 of 514 port bits on a failing path, worst rsp_valid at -4397.5 ps

The clean run itself fails on ``parasitics`` (1,104 loaded drivers unannotated, 4,247 partly),
because the star SPEF does not match every escaped name of the flattened netlists. That does not
touch the nets of the case. ``flat_unannotated.awk`` now also finds its nets through a name map
(it took 130 ``req_`` nets out of either form, the old one none out of the mapped form), and was
not run through the flat timing, since its clean run would fail on the same line.

On the final databases, the case and the column are shown by ``make flat-timing check-cases``.

What is not done
----------------

- No routed database or extracted SPEF exists yet, so the flat run has not been made with
  extracted parasitics and a tree built by the flow, and ``keepout_signal`` has only seen the wire
  of its case.
- The IR check has not read a real sign-off report. Its figure names come from the command's
  layout help, and its cases are written by hand.
- Propagated clocks have not been timed flat on the placed databases. There the top's clock net
  and the four slices' join into one unbuffered net of about 41,000 sinks, and a session with
  propagated clocks was stopped after 20 minutes at 13 GB, still reading the SDC. The slice alone
  took 31 s more with propagated clocks, with latencies up to 4.3 ns that mean nothing without a
  tree. The flat timing has since run with propagated clocks on the trial tree of the clock report,
  in shift and func mode at SS (see the clock report below), and not at FF.
- The hit latency is not checked here. The top's limits file binds ``bench_hit_latency`` to at
  most 16 as a goal, so sign-off's ``goals`` check judges it.
- The flat run was not made on the current RTL, because no placed top of it existed yet. The
  default commit state was only matched against the names of its synthesized netlist.

Clock report
------------

``clock_report.tcl`` reads the same two netlists as the flat timing, the slice once per instance,
and times the clock trees of both levels together with propagated clocks. It reports the insertion
delay and skew of ``clk_core`` at the band's registers, at each slice instance and over all, and of
``clk_ring`` at the ring node. It then compares the clock arrival at the registers on either side
of every slice pin at every instance. One session reads one mode and one corner. The settings are
those of the flat timing (``CORNER``, ``MODE``, ``PARASITICS``, ``CLOCKS``, ``TOP_NETLIST``,
``SLICE_NETLIST``, ``TOP_SPEF``, ``SLICE_SPEF``, ``TOP_SDC``, ``REPORTS``), and the netlists and
SPEF default to the final views of both levels.

- A register's arrival is taken midway between the early and the late latency of its active clock
  edge, with the derates of the flat run. Flop and memory clock pins are sinks, clock gates are not.
- For a slice input the band registers are the fan-in of the pin's driver outside the instance and
  the slice registers the fan-out of its loads inside. An output is the other way round. Fan-in
  stops at register clock pins, so a pin fed through logic (``rsp_ready``) counts every register
  behind it.
- Each pin gets the difference between the mean arrival of its band registers and that of its slice
  registers. The figure of a port group (``req_``, ``rpl_``, ``rsp_``, ``miss_``, ``fill_``,
  ``ctl_``) at an instance is its largest difference, and it fails above the specification's 30 ps.
  The table also gives each pin's widest pair, the largest gap between any of its band registers
  and any of its slice registers, which is not judged.
- ``rst_core_n`` and the scan pins are in the table but not judged. Pins with registers on one side
  only are listed apart: ``fill_data[127:112]``, which the slice does not store, the tied
  ``miss_entry[4:3]``, and the scan pins, whose band side is a lockup latch.
- In shift mode the case on ``scan_en`` is moved from the port to the SE pins of the scan flops, as
  in the flat timing, so that the registers behind the clock gates have a clock.

The log gets one line per figure and the tables go to ``REPORTS/clock_MODE_CORNER.txt``. The report
ends with ``CLOCK PASS`` or ``CLOCK FAIL``. It fails on a missing file, a netlist, SPEF or SDC that
cannot be read, a loaded net without parasitics, a section or port group without registers, a
register that never sees its clock's active edge, a shift-mode SDC that holds no scan flop's SE pin
high, and ideal clocks, under which there is nothing to measure. ``PARASITICS=none`` marks every
line ``ESTIMATE``.

Trial tree
~~~~~~~~~~

No top database with a clock tree exists yet, because the top's clock tree stage stopped on its
balance check on the current placement. To have a tree to measure, we built one by hand in a
scratch session on the placed top (``build/attribute_cache/5_place.odb``) with the commands of
``flow/cts.tcl`` up to the slice feed: the band's tree, the memories on the nearest leaf, the trunk
and a buffer beside each slice pin. There was no band delay and no timing repair. Its netlist and a
SPEF estimated from placement were written from that session. The slice is its database after the
clock tree (``build/attribute_slice/6_cts.odb``) with a SPEF estimated the same way. Nothing is
routed, so every figure here is an estimate, including those on lines that are not marked.

=================================== =============== =============== =============== ===============
figure (ps)                         SS func         FF func         SS func,        SS shift
                                                                    no SPEF
=================================== =============== =============== =============== ===============
``clk_core`` band, min/mean/max     483/552/673     289/346/413     219/323/425     483/552/673
``clk_core`` band skew              189.9           123.8           205.5           189.9
``clk_core`` mean, slices 0 to 3    560/542/541/559 387/371/370/386 214 at each     560/542/541/559
``clk_core`` skew in each slice     125.3           90.4            103.8           125.3
``clk_core`` skew over all          214.1           132.9           267.4           214.1
``clk_ring`` ring node, mean/skew   263.9/28.5      181.0/25.6      91.3/1.7        263.9/28.5
port groups over 30 ps, of 24       18              22              24              18
worst port group difference         +128.2 at       -89.0 at        +179.3 at       +128.2 at
                                    ``u_slice2/``   ``u_slice0/``   ``u_slice0/``   ``u_slice2/``
                                    ``fill_data``   ``miss_prim``   ``fill_entry``  ``fill_data``
session                             481 s, 4.1 GB   692 s, 4.5 GB   196 s, 2.2 GB   490 s, 4.2 GB
=================================== =============== =============== =============== ===============

The means already agree at SS: 552 ps in the band against 541 to 560 ps in the slices. The port
skew comes from where the band's registers sit on its tree. The fill router's registers are on the
band's latest leaves at 657 to 673 ps, 110 to 128 ps after the slice registers that take
``fill_data``. At most instances the band's request, replay and response registers are 50 to 86 ps
earlier than the slice registers across from them, while the slices' ready and control outputs are
captured up to 69 ps later. At FF the band's tree speeds up more than the slices' (346 ps against
370 to 387 ps), so a tree balanced on the means at SS leaves the slices 25 to 40 ps late at FF.
Shift mode at SS gives the func figures again, because the gates' clock arcs are the same in both
modes once the case is off their SE pins. Some lines of the SS func run:

::

    FAIL  ports_u_slice0_rpl     -86.1 ps at rpl_seq[0] (band 489.3, slice 575.4) over 103 pins, limit 30
    FAIL  ports_u_slice2_fill    128.2 ps at fill_data[94] (band 672.6, slice 544.4) over 118 pins, limit 30
    PASS  ports_u_slice3_req     -24.9 ps at req_b1[0] (band 549.1, slice 574.0) over 130 pins, limit 30
    port skew worst 128.2 ps at u_slice2/fill_data[94] over 2056 pins, 156 pins with registers on one side only

Three faults turned up on the way:

- A worst-arrival query at a clock pin (``sta::vertex_worst_arrival_path ... max``) returns the
  falling edge. At ``u_slice0/clk_core`` of the trial tree it gave 905.0 ps where the rising edge
  arrives at 312.6 ps, half a period (588 ps) apart. The band balance in ``flow/cts_blocks.tcl``
  and the per-instance mean in ``flat_timing.tcl`` read the clock pins this way. The balance
  therefore put the slices' registers at 1,160 ps on the trial tree, where this report measures
  541 to 560 ps, and most of the 614 ps gap on which the clock tree stage stopped is that half
  period. The clock report reads only paths of the active edge.
- In shift mode the SDC holds ``scan_en`` high at the port, which makes one conditional arc of the
  kit's clock gate true, and sta then drops the gate's unconditional arc, the only one that carries
  the rising edge. Every register behind a clock gate was unclocked in such a run: 25,207 of 38,263
  ``clk_core`` pins on the trial tree (10,451 in the band, 3,689 in each slice), and the report
  failed on ``active_edge``. Both scripts now move the case to the scan flops' SE pins, and the
  shift run above measures all 38,263. Its earlier figures covered only the 13,056 ungated
  registers (band skew 130.4 ps, 11 port groups over 30 ps on 116 pins).
- ``report_parasitic_annotation`` of the installed sta names the unannotated drivers without their
  loads, so the load count of the flat timing's parasitics check is always zero, and it catches
  only partly annotated nets. The clock report looks up each listed driver's net instead.

Flat timing in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``flat_timing.tcl`` on the same views in shift mode at SS. As it stood, the script stopped
after 368 s with a Tcl error (``domain error: argument not in valid range``) in the per-instance
mean, because the clock pins behind the gates read as infinite arrivals. Such pins are now left out
of the mean, and ``active_edge`` reports them. The first column below is the run of the case
``flat_scan_enable_at_port.env``, which reads the same shift SDC with the case left on the port
(its port budgets are the func ones, so its port figures are not compared).

============================================= ================== ==================
figure (shift mode, SS, trial tree)           case on the port   case on the scan
                                                                 flops' SE pins
============================================= ================== ==================
register clock pins without the active edge   25,207 of 38,357   0 of 38,357
flops in each slice's mean clock arrival      2,499              6,188
mean clock arrival, slices 0 to 3 (ps)        519/501/500/518    505/487/486/504
``clk_core`` worst setup slack                +622.7 ps          +622.7 ps
``clk_core`` worst hold slack                 -157.6 ps          -178.6 ps
``clk_ring`` worst setup slack                +779.8 ps          +779.8 ps
``clk_ring`` worst hold slack                 -88.7 ps           -88.7 ps
session                                       356 s, 3.4 GB      546 s, 4.1 GB
============================================= ================== ==================

With every register clocked, the worst hold paths end at the fill router's registers behind
``u_fill_router.u_bus_gate``, whose clock reaches them at 712 ps in the hold check. The worst is
-178.6 ps from ``scan_in[3]``, whose zero minimum input delay counts from the mean arrival. On the
chain itself, ``u_fill_router.capture_data_q[117]`` behind the capture gate is clocked at 504 ps
and gives -136.5 ps into ``slice_fill_data[41]``. These paths were not timed at all before. The
trial tree had no hold repair, so the hold figures do not describe the flow's tree. The worst setup
paths are a clock crossing and a reset input, both bound to one core period, and do not change. The
``scan_in`` bits stay over their 4,000 ps budget at every instance (-1,298 to -1,359 ps), for the
lockup-latch reason given with the func results above. A func run at SS on the same views (486 s,
4.0 GB) also passed ``active_edge`` on all 38,357 clock pins, so the check does not trip on a clean
func run.

::

    PASS  scan_enable            case moved from scan_en to the SE pins of 38337 of 38337 scan flops
    PASS  active_edge            38357 register clock pins, each sees its clock's active edge
    FAIL  hold_clk_core          clk_core worst hold slack -178.6 ps at slice_fill_data[24]$_DFF_P_/SI
    FAIL  hold_clk_ring          clk_ring worst hold slack -88.7 ps at u_ring_node.response_data_q[3]$_DFFE_PP_/SI

Bad cases
~~~~~~~~~

``clock_report_cases.sh`` runs each case below and the report on the clean inputs, and counts a
case only when the report exits non-zero with a matching FAIL line that the clean run does not
have. A ``.tcl`` case is appended to the top's SDC, a ``.env`` case changes settings, and a
``.awk`` case edits the slice's SPEF or netlist. We ran the first six on the trial tree at SS in
func mode.

============================== ================================================ ===================
case                           fault                                            FAIL line
============================== ================================================ ===================
``slice3_clock_late.tcl``      100 ps more on the wire into ``u_slice3``'s tree ``ports_u_slice3_req``
``ring_clock_stopped.tcl``     ``clk_ring`` stopped at its port                 ``insertion_clk_ring``
``ideal_clocks.env``           ``CLOCKS=ideal``                                 ``clocks``
``missing_slice_spef.env``     a slice SPEF that does not exist                 ``inputs``
``slice_netlist_cut.awk``      the slice netlist cut off after 2,000 lines      ``inputs``
``slice_spef_clock_nets.awk``  the slice SPEF without its 609 clock nets        ``parasitics``
``clock_gate_enable_held.tcl`` every clock gate's SE pin held high              ``active_edge``
============================== ================================================ ===================

All six of the func run were caught. Some of the driver's lines:

::

    clean run: CLOCK FAIL
    case slice3_clock_late: failed on 'ports_u_slice3_req' as it must
      FAIL  ports_u_slice3_req     -126.7 ps at req_b1[0] (band 549.1, slice 675.8) over 130 pins, limit 30
    case ring_clock_stopped: failed on 'insertion_clk_ring' as it must
      FAIL  insertion_clk_ring     no register of band has a clk_ring arrival
    case slice_spef_clock_nets: failed on 'parasitics' as it must
      FAIL  parasitics             2436 drivers with loads unannotated (4502 in all), 0 partially annotated; ...

The late clock moves the mean of ``u_slice3`` from 558.8 to 660.5 ps, and all six of its groups
fail, by 110.8 to 163.2 ps. This sta has no ``set_annotated_delay`` command, so the case uses the
older ``set_assigned_delay``. The driver ran the clean report and the six cases in one pass of
2,146 s and exited with zero.

``clock_gate_enable_held.tcl`` was added with the shift-mode change and run alone (``CASES``) in
shift mode at SS, with the clean shift run given as ``CLEAN``. It was caught in 355 s:

::

    case clock_gate_enable_held: failed on 'active_edge' as it must
      FAIL  active_edge            25207 register clock pins see no arrival of their clock's active edge, ...

What is not done
~~~~~~~~~~~~~~~~

- No routed database, extracted SPEF or flow-built top tree exists, so the report has not run on
  the data that it is meant for. The trial tree is not the flow's, and its figures only show that
  the report works.
- FF in shift mode was not run, and in shift mode only the clean run and
  ``clock_gate_enable_held.tcl`` were made.
- The port figure judges means per pin. The widest pair is printed and not judged, and clock gate
  enables fed across a slice pin are not counted as registers.
- The cases were run on the trial tree only, and no make target runs the report or its cases yet.

Hold ECO list
-------------

``scripts/hold_eco_list.py`` makes the top's hold ECO list (``flow/settings/attribute_cache_hold_eco_list.tcl``)
from the flat run's hold tables (``hold_ends_MODE_CORNER.txt``, every endpoint under 10 ps) and
sign-off's hold reports. ``make hold-eco-list-cases`` ran its three cases on this tree; each
stopped it:

::

    hold-eco-list-cases: tests/cases/hold_eco_list/missing_table/ failed: hold_eco_list: tests/cases/hold_eco_list/missing_table//hold_ends_shift_FF.txt: missing
    hold-eco-list-cases: tests/cases/hold_eco_list/no_header/ failed: hold_eco_list: tests/cases/hold_eco_list/no_header//hold_ends_func_FF.txt: no header
    hold-eco-list-cases: tests/cases/hold_eco_list/unparsed_line/ failed: hold_eco_list: tests/cases/hold_eco_list/unparsed_line//hold_ends_func_SS.txt: unparsed line: u_ordering_table/arrived_seq[12]$_DFF_P_/D -11.25 ps

A sign-off report without a path, or with a slack line that follows no endpoint pin, also stops it;
no case holds such a report.

View probe comparison
---------------------

``make view-probe`` prints figures and judges nothing; its comparison step
(``scripts/view_probe_compare.py``) stops where the two logs cannot be read as a pair.
``make view-probe-cases`` ran its three cases on this tree; each stopped it:

::

    view-probe-cases: no_input_section failed: view_probe_compare: tests/cases/view_probe/no_input_section.log: no output or no input section
    view-probe-cases: unparsed_line failed: view_probe_compare: tests/cases/view_probe/unparsed_line.log: unparsed line: req_valid  -98.0 ps  1230.0
    view-probe-cases: other_ports failed: view_probe_compare: the two logs list different ports
