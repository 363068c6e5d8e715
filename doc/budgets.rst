Slice port budgets
==================

The slice is hardened once and placed four times beneath the band, so one set of port budgets has to
hold at all four positions. Every slice port is registered on both sides of the boundary. A port path
is therefore either a band register to a slice pin, or a slice pin to a band register, and the wire
between band and slice has a whole ``clk_core`` cycle to itself. This note derives version 1 of the
budgets from floorplan estimates, before any assembly exists. Version 1 is in
``constraints/attribute_slice.func.sdc`` and ``constraints/attribute_slice.shift.sdc``, and as port
limits in the ``[[timing.port]]`` entries of ``signoff/attribute_slice.toml``. The slice is built and
signed off with version 2 (section Version 2).

Floorplan basis
---------------

We take the outline from the tile settings of the flow: a 5:4 tile of about 287 x 230 um, a 50 um
band along the north edge, and four slices of about 65 x 179 um in a row beneath it with 6 um channels.
The keep-out is centred 40% of the tile width from the west edge (about 115 um), so the band's logic
does not sit over the middle of the slice row:

- ``candidate_input``, ``distributor`` and the request registers of slices 0 and 1 are west of the
  keep-out. The request registers of slices 2 and 3 sit just east of it.
- ``replay_queue`` with its regfiles, ``ordering_table``, ``miss_arbiter``, ``fill_router`` and
  ``csr_block`` are east of the keep-out, with the ordering table towards the east edge.
- Slice pins are on the north edge of each slice, on M5 and M3.

For each port group we take the band register that the port meets, find the slice position farthest
from it, and measure the Manhattan distance from the register to the far end of that slice's north
edge. We add 15 to 20% for detours around the keep-out, the regfiles and the corridor blockages.
Slice 0 is the farthest for everything that the east side of the band serves, and slice 3 is the
farthest for the lookup registers east of the keep-out.

Delay estimates
---------------

Wire and repeater delays come from a small timing run of a scan flop, a route on M5 with the
platform's resistance and capacitance per micron, BUFx4 repeaters of the LVT flavour and a capturing
scan flop, at the SS corner:

============ ========== ============= ================ ==========
route (um)   repeaters  clock to Q    wire, repeaters  setup
============ ========== ============= ================ ==========
60           1          75 ps         46 ps            33 ps
190          2          90 ps         127 ps           37 ps
290          2          102 ps        174 ps           37 ps
============ ========== ============= ================ ==========

The band side of a path is then built as follows, with the 5% late derate on every delay:

- an input of the slice gets the band register's clock to Q and the route to the slice pin
- an output of the slice gets the route from the pin, the band logic behind it where there is some,
  and the band register's setup
- both get 30 ps for the skew between band and slice registers that the clock tree is balanced to

The slice side is taken from the first placement of the slice, timed at SS with parasitics
estimated from placement and ideal clocks. It is the worst path from each input to a register, setup
included, or from a register to each output. Several inputs are not captured directly. The ready inputs
go into the pop logic of the response queue and of the line request queue, and ``rst_core_n`` drives
the synchronous reset of every flop in the slice through a tree of eight buffer levels, so those
three need 390 to 570 ps inside the slice. Synthesis alone, without wires, showed about half of that.

Budgets
-------

The cycle leaves 1141 ps after the 35 ps of setup uncertainty. We split what is left after both
estimates evenly between the two sides, so each side keeps the same margin, and round the budget
down to 10 ps. A budget is the delay outside the slice, counted from the mean clock arrival at the
slice's registers. For an input it is the latest arrival at the slice pin, and for an output it is
the time that the band needs from the slice pin to its register.

========= =============================== === ========================= ======= ===== ========= ========== ======
group     ports                           dir band register             slice   route band side slice side budget
========= =============================== === ========================= ======= ===== ========= ========== ======
lookups   ``req_valid``, ``req_slot``,    in  lookup request register,  3       190   258       217        590
          ``req_ray``, ``req_seq``,           east of the keep-out
          ``req_tag``, ``req_prim``,
          ``req_b1``, ``req_b2``
lookups   ``req_ready``                   out request queue pop, with   3       190   297       250        590
                                              its fan-out over 128 bits
replays   ``rpl_valid``, ``rpl_slot``,    in  replay request register,  0       190   258       164        610
          ``rpl_ray``, ``rpl_seq``,           fed by the regfiles
          ``rpl_tag``, ``rpl_entry``,
          ``rpl_b1``, ``rpl_b2``
replays   ``rpl_ready``                   out replay queue pop          0       190   297       188        620
responses ``rsp_ready``                   in  ordering table            0       290   320       470        490
responses ``rsp_valid``, ``rsp_kind``,    out top response register     0       290   252       326        530
          ``rsp_slot``, ``rsp_ray``,          in the ordering table
          ``rsp_seq``, ``rsp_tag``,
          ``rsp_entry``, ``rsp_data``
fills     ``fill_valid``, ``fill_entry``, in  fill router's fan-out     0       290   351       149        670
          ``fill_data``                       register, shared by
                                              four slices
lines     ``miss_ready``                  in  miss arbiter              0       290   320       390        530
lines     ``miss_valid``, ``miss_entry``, out miss arbiter capture      0       290   252       233        580
          ``miss_prim``                       register
events    ``ctl_hit``, ``ctl_miss``,      out event registers beside    0       290   252       256        560
          ``ctl_fill_taken``,                 ``csr_block``
          ``ctl_fill_dropped``
reset     ``rst_core_n``                  in  per-slice reset register  0 and 3 190   258       573        410
========= =============================== === ========================= ======= ===== ========= ========== ======

All times are in ps and all routes in um. The fill bus gets 30 ps more on the band side, because one
register drives all four slices and its route branches. The reset is a synchronous input. Its band
register is one flop per slice behind the core reset synchronizer, and its slice side includes the
slice's own reset tree.

The reset and the two ready inputs leave the slice the least room. A flop on ``rst_core_n`` at the
slice's edge would give the reset tree a cycle of its own, and the reset budget could then grow to
the lookups' figure.

Other port settings
-------------------

- Every minimum delay is 0. Hold across the boundary is judged at the top against the slice's own
  timing views, and again in the flat run.
- Every input is driven by a BUFx4_ASAP7_75t_R, the band's repeater class.
- Every output carries 17 fF, which is about 100 um of M5 up to the band's first repeater and that
  repeater's input.
- The scan ports get 40% of the period in both modes, as the top's scan ports do in shift mode. In
  shift mode every other port gets the same tester timing, ``scan_en`` among them. Shift mode holds
  SE high on the scan flops alone, so the enable still reaches the clock gates' SE pins and is timed
  there.

What was run
------------

- The delay table above, in OpenSTA on a hand-made chain netlist with a distributed RC for each
  route. It has no coupling, no vias and no placement, so its figures are estimates.
- The slice side, in OpenSTA on the flow's first placement of the slice (``5_place.odb``) with
  parasitics estimated from placement, while an earlier draft of these budgets constrained it. That
  figure is an estimate too, and the RTL was still changing.
- The sign-off command's early run of both slice modes on the flow's synthesized netlist and on its
  placed database, which passed the constraint checks (sdc, constrained, exceptions) and the tap rule.

No budget has been checked against routed parasitics, with a built clock tree, or in a flat run
across both levels. After the first assembly, the flat run with extracted parasitics gives each port its worst context of
the four. The budgets are then set once more from those figures, as version 2, and each port's old
and new budget is recorded here with the flat slack behind the change.

Version 2
---------

Version 2 comes from the flat timing of the restructured top on the signed-off slice (runs 59 and
63), with extracted parasitics on both levels and the same slice database at all four positions
(``make flat-timing``). For every slice pin bit at every instance the flat timing gives the arrival
at the slice's side of the pin, the slack against the version 1 budget, and the worst slack of any
path through the bit over both levels. From these ``make budget-v2`` (``scripts/budget_v2.py``)
takes, for each port group of the version 1 constraints and each mode at SS:

- the band side of the worst bit at the worst instance: for an input its arrival after the
  instance's mean clock arrival, for an output what the flat path leaves of the period once the
  slice side is taken off
- the slice side of the worst bit: for an output its arrival after the mean clock arrival, for an
  input what the flat path leaves of the period once the band side is taken off
- the margin that both leave of the period less the setup uncertainty, and the budget that puts
  half of it on each side, rounded down to 10 ps, as in version 1

The band side of an output is thus measured on to the band's capturing register, and the first
assembly's figures (slice side only for outputs, up to 126 ps of port clock skew) are not used.

The flat run of runs 59 and 63 (``make flat-timing``, ``runs/flat_timing.txt``) has every
functional port bit within its version 1 budget at every instance in both modes, and setup met on
every path through a slice pin except one ``scan_in`` bit. The derivation (``runs/budget_v2.txt``)
gives, in ps, with the flat slack of the group's worst path at u_slice0 to u_slice3:

============================ === ===== ===== ===== ====== ===== ===========================
group                        dir v1    band  slice margin v2    flat slack, slices 0 to 3
============================ === ===== ===== ===== ====== ===== ===========================
``req_*`` (lookups)          in  590   396.8 299.7 444.5  610   676.8 641.0 599.5 444.5
``req_ready``                out 590   418.5 183.5 539.0  680   648.6 694.6 605.2 539.0
``rpl_*`` (replays)          in  610   285.3 281.9 573.8  570   722.9 691.1 634.1 573.8
``rpl_ready``                out 620   303.2 226.0 611.8  600   741.1 768.3 642.7 611.8
``rsp_ready``                in  490   320.1 500.7 320.2  480   320.2 416.9 427.0 423.4
``rsp_*`` (responses)        out 530   234.2 353.1 553.7  510   636.1 713.7 725.7 697.4
``fill_*``                   in  670   503.4 285.9 351.7  670   378.1 385.4 510.1 677.9
``miss_ready``               in  530   320.8 414.3 405.9  520   432.4 455.3 561.9 479.7
``miss_*`` (line requests)   out 580   195.9 287.3 657.8  520   685.7 822.5 836.5 718.1
``ctl_*`` (events)           out 560   256.3 208.6 676.1  590   724.0 787.6 881.0 823.1
``rst_core_n``               in  410   319.3 671.5 150.2  390   171.8 170.7 169.2 185.1
``scan_in``                  in  480   1,007 217.7 -83.8  960   50.5  -5.2  37.6  27.0
``scan_out``                 out 480   717.7 328.2 95.1   760   351.3 356.8 303.9 180.0
============================ === ===== ===== ===== ====== ===== ===========================

In shift mode (period 10,000 ps) the same rule gives 4,890 for the functional inputs and 5,010 for
the functional outputs, which had the tester's 4,000, and 7,580 for ``scan_in`` and 6,980 for
``scan_out``. The functional band sides there equal those of func mode, and the
``scan_in`` band side of 5,419.1 ps is above the 5,280 ps derived from the latch's phase below.

``scan_en`` was not timed in shift mode by those runs, whose shift constraints held it at its port.
Once they held SE on the scan flops alone (section Exception review), it became a timed shift
input that reaches the slice's clock gates, and at first took the functional inputs' 4,890 ps.
Flat timing of run 75 (``make flat-timing``) has the top's scan-enable tree reach the slices
5,029.3 to 6,151.4 ps after their mean clock arrival, over that figure at every instance. The same
rule on run 75's tables (``make budget-v2 BUDGET_SDC="constraints/attribute_slice.v2.func.sdc
constraints/attribute_slice.v2.shift.sdc"``, with ``scan_en`` in a group of its own and the
tables timed against version 2) gives the figures below. The record ``runs/budget_v2_run75.txt``
comes from the flat run made after the change, timed against 7,160 ps, and gives the same sides:

============================ === ===== ======= ======= ======= ===== ========================
group                        dir given band    slice   margin  v2    flat slack, slices 0 to 3
============================ === ===== ======= ======= ======= ===== ========================
``scan_en`` (shift)          in  4,890 6,151.4 1,779.3 2,034.3 7,160 3,164.4 3,075.0 2,830.7
                                                                     2,040.9
============================ === ===== ======= ======= ======= ===== ========================

``scan_en``'s shift budget is 7,160 ps in ``constraints/attribute_slice.v2.shift.sdc`` and in
``signoff/attribute_slice.v2.toml``; the slice keeps 2,805 ps for its own scan-enable tree, which
takes 1,779.3 ps. The other groups keep the figures derived from runs 59 and 63; on run 75's
tables the rule gives each of them a margin of at least 34.5 ps (``scan_in`` in func mode) and
budgets within 110 ps of those in use, which were not changed.

The budgets are in ``constraints/attribute_slice.v2.func.sdc`` and
``constraints/attribute_slice.v2.shift.sdc``, beside version 1. The slice is built and signed off
with version 2, and CI judges it with ``signoff/attribute_slice.v2.toml`` (the bench, mutant and
coverage checks, and the early run on its placement). Both versions are handed over. What the
figures rest on, and what is open:

- The margins are the worst band side against the worst slice side, which may come from
  different instances and bits, so each is a lower bound on what a single path has.
- ``scan_in`` in func mode has no margin. Its band side holds half a period behind the lockup
  latch, and version 2 leaves the slice 181 ps where its worst bit takes 217.7 ps today, so the
  slice misses the new budget by about 37 ps until its first flops of each chain move closer to
  their pins. The path carries no function, since func mode holds ``scan_en`` low, but sign-off
  times it. ``scan_in[8]`` of ``u_slice1`` misses by 5.2 ps in the flat run.
- ``rst_core_n`` keeps the least margin of the functional ports, 150.2 ps, because the slice's
  reset tree takes 671.5 ps.
- The slice is closed with version 2 (run 68), whose figures are the port limits in
  ``signoff/attribute_slice.v2.toml``. ``signoff/attribute_slice.toml`` keeps those of version 1
  for a slice built with ``SLICE_SDC_VERSION=1``. The top's setup misses (-74.3 ps) lie inside the
  band, not on a slice port, so version 2 does not depend on them.
- Hold was not budgeted. The flat run misses hold by 7.2 ps in func mode at FF and by 53.2 and
  29.1 ps on scan paths in shift mode, each inside the band (``runs/flat_timing.txt``).

Exception review
----------------

Every timing exception in the constraints was reviewed against the final netlists: run 49 for the
slice and run 51 for the top, in both modes. ``make exception-review`` runs
``scripts/exception_review.tcl`` in OpenSTA on each level's ``final.v`` and each mode's SDC, the
top linked with the slice's slow timing view. The script replaces every exception command
(``set_false_path``, ``set_multicycle_path``, ``set_max_delay``, ``set_min_delay``,
``set_clock_groups``, ``set_disable_timing``, ``set_case_analysis``) by one that records the
objects it is given, already resolved in the netlist, and its SDC line. A path exception's
endpoints are found before it is applied, since sta drops the paths that a false path covers. Its
written reason is the comment above it. The review fails when a line does not parse, when an
exception matches no object or no path, or when it has no reason.

Each review also lists the register data pins (D, SI and the like) that its mode times. The shift
review of a level and version states its endpoint counts beside those of the func review and fails
on any register data pin that func mode times and shift mode does not, since a clock gate that
loses its clock arc in one mode leaves its registers without a check and no report says so. The
cases in ``tests/cases/exception_review/`` (a register of an earlier netlist, an open bracket, an
exception without a comment, and ``scan_en`` held high at its port in shift mode) each fail it
under ``make exception-review-cases``.

Slice
~~~~~

The slice's constraints of version 1 hold no exception beyond the mode's case analysis, in either
mode. The review shows this from the netlist as well as from the text:

============================== ====================== ======================
query on the run 49 netlist    func                   shift
============================== ====================== ======================
path exceptions                none                   none
``scan_en`` held at            0                      1
pins held by the case          6,354: SE of 6,188     the same
                               scan flops, SE of 46
                               clock gates, 120
                               buffer inputs
endpoints                      12,979                 5,594
of them under an exception     0                      0
of them unconstrained          0                      0
============================== ====================== ======================

Every endpoint of the slice is timed by its clock in both modes, so no exception can cover a path
that it was not written for. Version 2 changes only the port delays. Its files, and those of
version 1, were reviewed again on the netlist of run 68, the slice signed off under version 2
(``scripts/exception_review.tcl`` on ``final.v`` with each file, as ``make exception-review``
runs it):

============================== ====================== ======================
query on the run 68 netlist    func                   shift
============================== ====================== ======================
path exceptions                none                   none
``scan_en`` held at            0                      1
pins held by the case          6,352: SE of 6,188     the same
                               scan flops, SE of 46
                               clock gates, 118
                               buffer inputs
endpoints                      12,979                 5,590
of them under an exception     0                      0
of them unconstrained          0                      0
============================== ====================== ======================

Each of the four files ends ``REVIEW PASS``.

The shift columns of both tables come from an earlier form of the mode's case, which held
``scan_en`` high at its port and so held the SE pins of the 46 clock gates too. The kit's ICG is
then left with its conditional CLK to GCLK arc, which carries no rising edge in sta, so every
register behind a gate had no check in shift mode. The shift SDCs now hold SE high on the scan
flops alone (the ``SDFH`` cells, found by cell name, since the synthesized netlist has none), and
``scan_en`` is timed with the functional inputs. We reviewed both forms on the netlist of the
slice that ``make ci-place`` places (version 2 SDCs; version 1 gives the same counts):

============================== ====================== ====================== ======================
query on the CI placement      func                   shift, case on the     shift, case on the
                                                      port                   scan flops' SE
============================== ====================== ====================== ======================
pins held by the case          SE of 6,188 scan       the same               SE of 6,188 scan flops
                               flops and of 46 clock
                               gates
endpoints                      12,979                 5,590                  13,025
register data pins timed       12,761                 5,378                  12,761
review                         PASS                   FAIL: 7,383 pins of    PASS
                                                      25 registers untimed
============================== ====================== ====================== ======================

The 46 endpoints that shift mode adds are the clock gates' SE pins, which ``scan_en`` reaches. On
that placement the unbuffered ``scan_en`` net (6,234 loads) misses them by 7.8 ns; the flow buffers
it at global route (``flow/global_route.tcl``). Sign-off times the gated registers under either
form: its early run on the same placement times 25,958 endpoints over both modes with the case on
the port and 26,004 with the new one. The fault thus hid registers from the project's own sta runs
(this review, ``make slice-v2-timing``, the flat run and the clock report) and from any user of the
handed-over SDCs. On the final netlist of run 75 the review with the new form passes for both
versions: 12,979 endpoints in func and 13,025 in shift, with the same 12,761 register data pins
timed in both.

Top
~~~

The top's constraints hold the same exceptions in both modes. They bound the reset inputs and the
crossings between ``clk_ring`` and ``clk_core`` to one core period and remove their hold checks.

=========================================== ========================================== =========
exception                                   matches in the run 51 netlist              endpoints
=========================================== ========================================== =========
``set_max_delay 1176``, hold false path,    ``u_core_reset`` and ``u_ring_reset``      5
from ``rst_core_n`` and ``rst_ring_n``      (RESETN of both flops of each), and the D
                                            of ``u_csr_block.u_ring_ready_sync``
                                            from ``rst_ring_n``
the same, ``clk_ring`` to                   its first flop, from ``access_request``    1
``u_request_sync``
the same, from ``access_address`` and       24 registers to ``scratch_q``, the five    114
``access_write`` to ``clk_core``            counters, ``access_read_data``,
                                            ``fill_dropped_q`` and ``admit_stop``
the same, ``clk_core`` to ``u_ack_sync``    their first flops, from ``access_ack``     2
and ``u_core_active_sync``                  and ``core_rst_n``
the same, from ``access_read_data`` to      16 registers to ``response_data_q`` of     16
``clk_ring``                                ``u_ring_node``
case analysis 0 on slice pins without an    ``miss_entry[4:3]`` of each slice, each    8 pins
arc                                         holding one band flop's D
case analysis on ``scan_en``                SE of 13,581 scan flops and 444 clock      14,309
                                            gates, 280 buffer inputs and the four      pins
                                            slices' ``scan_en``
=========================================== ========================================== =========

The paths between the two clocks are those that the crossing exceptions name and no others: 18
endpoints from ``clk_core`` to ``clk_ring`` and 115 from ``clk_ring`` to ``clk_core``, each bounded
by ``set_max_delay``, none timed as if the clocks were related. Of the 29,980 endpoints in
functional mode and 7,031 in shift mode, 138 are under a bound and the rest are timed by their
clocks. ``rsp_entry[4:3]`` of the slices have arcs in the run 49 view and stay free.

The 7,031 endpoints of shift mode came from the case on the port, which held the SE pins of the
444 clock gates as well. On the synthesized top (``make top-synth``, linked with a view of the CI
placement of the slice) the review gives 16,492 endpoints in func mode with 15,562 register data
pins timed, 3,257 with 2,711 under the case on the port, and 16,972 with all 15,562 under the case
on the scan flops' SE. The synthesized netlist has no scan flop, so there the case does not run and
the review fails on that alone. On the final netlist of run 75 both modes pass: 30,831 endpoints
in func and 31,703 in shift, with the same 29,461 register data pins timed in both.

One reason did not match the netlist. The reset bound was written for inputs that "enter only
their reset_sync", but ``rst_ring_n`` also drives ``u_ring_ready_sync`` in ``csr_block`` directly,
which tells the core domain that the ring is out of reset. That input is a synchronizer, so one
core period without a hold check is what it needs, and the bound stays. Its reason in both modes
now names it.

The review was run again on the final netlists of runs 59 and 63 (``make exception-review``) and
passes in both modes at both levels. The slice's constraints of version 1 still hold no path
exception. At the top the reset bound now matches six endpoints: the five above and
``slice_rst_n_q/RESETN``, the per-slice reset flop that ``rst_core_n`` now clears. That match is
intended, because the flop's D is the synchronized reset, which stays low for two edges after the
input rises, so the moment at which the clear is released cannot change its state (and the
four-state reset check asserts the slices' reset pins low from the first edge). The written
reason of the bound in both top SDCs names the flop since runs 65 and 66, whose stages read the
changed files; the review has not been run again on a signed-off netlist of those runs.

Version 2 scan_in budgets
-------------------------

Every slice ``scan_in`` bit is driven by a lockup latch in the band. The scan stitching leads each
slice chain with a run of band flops and a ``DLLx1_ASAP7_75t_L``, clocked with the run's last flop
and open while ``clk_core`` is low. The bit therefore leaves the latch after the falling edge, half
a period after the edge that launched it, and a budget of 40% of the period cannot be met. In the
first assembly's flat timing at SS (run 51, before the SPEF correction in ``runs/checks.rst``) the
worst bit of each instance arrived 780 to 891 ps after the mean clock arrival in func mode and
5,192 to 5,303 ps in shift mode, against 480 and 4,000 ps.

We derive the budget from the latch's phase, its delay and a wire allowance from the new
floorplan, with the rules of version 1: the 5% late derate on every delay and 30 ps for the skew
between the band's and the slice's registers. The latch passes its input on the falling edge only
if the input is already there. Even over 290 um, the longest route of the delay table above, the
run's last flop and its wire to the latch take 102 and 174 ps, well within half a period in both
modes.

=============================== ======== ======== ===================================================
item                            func     shift    source
=============================== ======== ======== ===================================================
half period                     588      5,000    the clock periods of both slice SDCs, 1,176 and
                                                  10,000 ps
latch, CLK falling to Q         109.8    109.8    SS Liberty of the LVT sequential cells,
                                                  ``DLLx1_ASAP7_75t_L`` falling edge to Q, the slower
                                                  (fall) table at 80 ps clock slew and 11.52 fF
wire and repeaters, 190 um      127      127      the 190 um row of the delay table above
late derate on both delays      11.8     11.8     5% of 236.8 ps
skew                            30       30       the plan's limit across a slice port
band side                       866.6    5,278.6
budget, rounded up to 10 ps     870      5,280
=============================== ======== ======== ===================================================

All times are in ps. The wire allowance comes from the new floorplan (slice 80.352 x 216.000 um,
tile 348.192 x 278.640 um, band 61.56 um). The latch is placed in the band between the run's last
flop and the slice pin, and the runs are cut along the band in the order of the slice pins. Its
output wire is therefore at most the band's height down to the slice's north edge and one slice
pitch (80.352 um and a 6.048 um channel) across, 148.0 um, or 170 um with 15% for the detour round
the keep-out, which lies over slice 1. We take the table's 190 um row with two repeaters. The latch
then drives the first of three segments, about 65 um of M5 and a repeater input, so its load is
taken at the table point of 11.52 fF. The 80 ps clock slew is a table point above the 60 ps that
sign-off allows at a clock pin at TT.

The slice side was measured on the slice placed at the new outline (``5_place.odb`` of ``make
slice-place``, 80.352 x 216.000 um) with parasitics estimated from placement and ideal clocks, at
SS, with the func SDC and ``scan_en`` held high on the scan flops' SE pins. From the pin to the SI
pin of each chain's first flop, setup included, the ten bits need 57.3 to 194.1 ps. The worst is
``scan_in[2]``: 18.6 ps for the SDC's input driver, 146.4 ps through two buffers to a flop in the
interpolator, and 29.1 ps of setup. The slice gets what the budget and the setup uncertainty leave
of the period:

===== ======== ========= ============ =========== ==========
mode  period   budget    left to the  slice side  margin
                         slice        (worst)
===== ======== ========= ============ =========== ==========
func  1,176    870       271          194.1       76.9
shift 10,000   5,280     4,685        194.1       4,490.9
===== ======== ========= ============ =========== ==========

The budgets replace 480 and 4,000 ps. In shift mode the slice side is far inside what remains. In
func mode the 76.9 ps must cover what the placement estimate leaves out, chiefly the first flop's
clock arrival against the slice's mean and the routed wire.

What these figures rest on, and what was not measured:

- The half periods and the uncertainty are the SDCs' own values.
- The latch delay is a Liberty table point, not a timing run of a placed latch with its real load
  and clock slew.
- The wire allowance is geometry from the floorplan and the hand-made RC chain of version 1. No
  top is placed at the new outline, so no latch position or route was measured.
- The 30 ps skew is the plan's limit. The first assembly's tree was up to 126 ps over it at the
  slice ports, and the rebuilt tree has not been measured.
- The slice side has placement parasitics and ideal clocks, so it leaves out the tree and the
  routed wire.
- Minimum delays were not derived with the maximum. The latch holds the bit until the next
  falling edge, so the earliest arrival at the pin is half a period after the edge, and the 0 of
  version 1 is pessimistic for hold. The slice of run 59, closed with that 0, carries hold buffers
  on its ``scan_in`` paths (four on ``scan_in[5]``), and they count against the setup budget
  above. Version 2 therefore takes as its minimum the half period less the 30 ps skew, with the
  latch's delay and the wire taken as zero: 558 ps in func mode and 4,970 ps in shift mode (see
  Minimum of scan_in below).
- ``scan_out`` is not derived here either. A slice's ``scan_out`` goes straight to a top
  ``scan_out`` port, whose output delay in the top's SDCs (480 and 4,000 ps) equals the slice's
  budget, so nothing is left for the wire across the band.

Chains led from their pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched after the first global placement, which places the cells with the pins
free; the pins then follow the cells, and the second placement moves each chain's first flop
away from its pin. In the slice of run 59 the worst ``scan_in`` bit reached its first flop over
94 ps of port wire and a 60 ps repeater, and the slice missed the func budget of 960 ps by 41.7 ps
at SS on its final views (``make slice-v2-timing``). Where the level's settings ask for it (the
slice's do), ``flow/scan_heads.tcl`` then takes a flop near each chain's ``scan_in`` pin, by the
second placement's positions, out of its chain and puts it at the head: of the 32 free flops
nearest to the pin, the nearest whose QN has 150 ps of setup slack at placement, since its QN
then also drives a scan wire to the chain's old first flop. A chain gains one flop and its donor
loses one.

Run 67 builds the slice with version 2 (``make SLICE_SDC_VERSION=2``). A first version swapped
the flop near the pin with the chain's first flop; that put three long scan wires on each chain,
one of them 94 um on a flop with -52 ps at placement, and global route then missed setup by
60.0 ps (against -27.4 ps in run 59). With the heads taken as above, every chain is led by an
input skid register 1.8 to 10.0 um from its pin, with 116.7 to 973.6 ps of QN slack at placement.
The ten ``scan_in`` bits then have 92.5 to 126.4 ps of setup slack at placement and 32.8 to 71.9 ps
after the tree (SS, the v2 func SDC; 24.1 to 69.8 ps at placement with the chains as stitched),
and none carries a hold buffer. Its global route ends without overflow at 372,550 um, with setup
-33.3 ps (TNS -1,920.3 ps) and hold +4.2 ps, against -27.4 ps, -1,345.5 ps and +2.6 ps in run 59;
the worst paths lie inside the interpolator, as in run 59, whose ECO stage closed them. Run 67 was
stopped at global route, since its detailed route could not share the machine's memory with the
top's.

Run 68 took the same flow from RTL to final views (the same figures up to global route). Its ECO
stage put in 694 hold buffers and resized 141 cells, and its final views pass
``signoff run signoff/attribute_slice.v2.toml`` (SIGNOFF PASS, 27 checks; setup +8.2 ps at SS and
hold +5.5 ps) and ``make slice-v2-timing`` in both modes at SS and FF (func setup +8.2 ps at SS,
hold +6.9 ps at FF; shift hold +10.9 ps at FF). Version 2 is the slice's default from here on.

Minimum of scan_in
~~~~~~~~~~~~~~~~~~

=============================== ======== ======== ===================================================
item                            func     shift    source
=============================== ======== ======== ===================================================
half period                     588      5,000    the clock periods of both slice SDCs
latch, CLK falling to Q         0        0        not counted (it only delays the bit further)
wire and repeaters              0        0        not counted (as above)
skew                            -30      -30      the plan's limit across a slice port
minimum, in both v2 SDCs        558      4,970
=============================== ======== ======== ===================================================

The figures hold only where the band leads every slice chain with the lockup latch that the scan
stitching puts there (flow/scan_stitch.tcl, section Stitch), which is so at every instance in the
top's scan chains. Flat timing of the top on a slice closed with version 2 (``make flat-timing``)
is what checks them; it has not been run on such a slice.

Flat timing of ``scan_in`` at every instance in both modes (``make flat-timing``) on those final
databases checks these budgets.
