Releases
========

Release 1.0
-----------

Release 1.0 is the commit that adds this section, tagged ``release-1.0``. It hands the partition
to chip integration as it stands: the slice signed off, the top not.

============================ ===========================================================================
item                         release 1.0
============================ ===========================================================================
RTL                          ``rtl/``, frozen at the merge of the restructured ordering, with the one
                             later fix named in the plan (Agrimony-LSC plan, RTL freeze)
slice, final views           run 68, built by make at commit 9f10d38 with version 2 of its port budgets
slice, sign-off              **SIGNOFF PASS**, 27 checks (``signoff run signoff/attribute_slice.v2.toml``,
                             ``runs/signoff_attribute_slice.txt``)
top, final views             run 71: run 70's tree, global route and first router iteration (eighth
                             pass, ``runs/eighth_pass.rst``), the ECO stage of commit 970ac2f and
                             final views from the ECO stage (commit 40b49dc)
top, sign-off                **not signed off**: see below and ``signoff/pending``
hand-off views               ``make handoff SLICE_RUN=68 TOP_RUN=71`` (Chip integration notes); not
                             yet run on run 71 when this release was marked
============================ ===========================================================================

The README's figures name their runs; those of the slice are run 68's and those of the top run
71's, except where a row names another run.

The top is not signed off. Its rows in ``signoff/pending`` are open: size, slack, electrical,
lvs and drc (the 64 markers that its bounded route leaves in one patch of
``u_candidate_input``), gatesim, bench, coverage and mutants (one bench test fails at RTL), band
utilization, the die-area goal, the tile ratio, port clock skew, the commit loop and the
review's throughput rows.

What was not run for this release:

- The top's sign-off of run 71 to its end: routing, clocks, sdc, exceptions, constrained and
  levels had not reported when the release was marked (``runs/ninth_pass.rst``).

- ``make signoff`` once from a clean checkout with an empty build folder. Both levels were built
  from the committed files by make in the eighth pass, on a new machine with an empty build
  folder, but in steps, with commits landing between them; the top's ECO stage and final views of
  run 71 were then made again from run 70's first router iteration with the ECO stage of this
  release. The slice's ECO stage of this release differs from run 68's in code that run 68's
  route did not reach (its route converged at its first attempt), apart from per-iteration marker
  reports; it was not run again.
- The threshold-swap stage is in the flow but off by default (``TOP_VT_SWAP``), since it lost the
  wires of the nets it touched in run 71.

After release 1.0
~~~~~~~~~~~~~~~~~

Done on the release's databases after it was marked:

- ``make handoff SLICE_RUN=68 TOP_RUN=71`` ran to its end and wrote every hand-off view: for each
  level the database, GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF (one corner per session)
  and the constraints, the slice's in both versions, and the flat timing reports. Its flat timing
  gave the figures of ``runs/ninth_pass.rst`` (func SS setup -40.3 ps, func FF hold -14.3 ps at
  ``res_data[36]``; every slice port bit within version 2 at every instance). The hand-off's flat
  timing ran make without the ``-o`` options that kept the slice's ECO stage, so that stage ran again
  (its stamp had gone stale with the ECO code of this release); its final database came out the
  same, byte for byte, since the slice's GDS stayed up to date on it.
- The scan shift simulation of run 71's top (``make scan-sim-final``, with the models of the larger
  clock gates) passes through all 48 chains (3,457 shift cycles), as the slice's 10 chains do.

Changed in the flow since (``runs/tenth_pass.rst``): route patches in the top's ECO stage before its
fresh route, and the threshold swaps in two sessions, which keep every wire and patch, taken as the
top's final views again (``TOP_VT_SWAP ?= 1``). The release's own databases are unchanged.

The build after the release, run 74 (``runs/tenth_pass.rst``), routes the top with no router marker
and passes sign-off's routing, drc and lvs, but misses setup by 80.0 ps and hold by 24.1 ps at SS;
it is not a release, and the hand-off views of release 1.0 stay run 71's.
