CI checks on the slice placement
================================

``make ci-place`` runs the slice through synthesis, floorplan, scan swap, power grid and a quick
global placement (no timing or routability passes, overflow target 0.2) into
``build/ci/clean/attribute_slice``, and then ``flow/checks.tcl``. ``make ci-faults`` copies that
run into one folder for each case in ``tests/cases/ci_place/``, puts the case into the copy and expects the
checks to fail.

=========================== ================================================= ==================
case                        fault                                             check that fails
=========================== ================================================= ==================
``unmatched_name.sdc``      a budget on ``req_primitive*``, which is no port  ``sdc_matches``
``unconstrained_output.sdc`` the line request outputs lose their ``-max``     ``constrained``
                            budget
``overlapping_macro.tcl``   the second record memory moved onto the first     ``macros``
``unconnected_supply.tcl``  ten cells lose their VDD connection               ``supplies``
=========================== ================================================= ==================

The lines that each case gave:

::

    check sdc_matches: FAIL 1 in build/ci/unmatched_name/attribute_slice/ci.sdc
      - [WARNING STA-0366] port 'req_primitive*' not found.

    check constrained: FAIL 37
      - miss_entry[0]
      - miss_entry[1]

    check macros: FAIL 1 (4 macros)
      - u_attribute_array.u_high_memory.u_ram overlaps u_attribute_array.u_low_memory.u_ram

    check supplies: FAIL 10
      - _4957_/VDD is not on VDD
      - _4958_/VDD is not on VDD

The clean run passes all four.

Two findings shaped the checks:

- ``check_setup -unconstrained_endpoints`` reported nothing for outputs that kept a ``-min`` budget
  and lost the ``-max`` one. The check now reads the setup slack of every flop's D and every output
  and fails where a path reaches the endpoint and the slack is infinite. Endpoints that only
  constants reach (``miss_entry[4]`` with 16 miss buffer entries, and five clear flags in the
  interpolator) have no path and are not counted.
- ``check_power_grid`` on the globally placed cells reported about a thousand M1 pin shapes as
  unconnected, because global placement leaves cells between the rails. The check now legalizes the
  cells in its own session first. Every supply pin is also checked to be on its net.

From an empty build folder ``make ci-place`` took 6 minutes 17 seconds on the slice with four
threads, synthesis included, of which the check session is about 1.5 minutes.
