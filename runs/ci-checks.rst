CI checks: the constraint and floorplan checks must fail on bad input
======================================================================

``make ci-place`` runs the lane through global placement and then
``flow/lib/ci_checks.tcl`` on ``3_3_place_gp.odb``. On the base revision (r2) every
check passed::

  CHECK constrained PASS check_setup warnings 0
  CHECK exception_reset_core PASS 1 paths
  CHECK exception_reset_ring PASS 1 paths
  CHECK exception_ring_to_core PASS 1 paths
  CHECK exception_core_to_ring PASS 1 paths
  CHECK macros PASS 6 macros, 0 illegal
  CHECK supply_pins PASS 0 supply pins off their nets
  CHECK grid_VDD PASS 1
  CHECK grid_VSS PASS 1

To see them fail, the same database was checked against a copy of the lane SDC with
the output delays taken out and a reset exception naming a port that does not exist::

  [WARNING STA-0366] port 'no_such_port' not found.
  Warning: There are 613 unconstrained endpoints.
  CHECK constrained FAIL check_setup warnings 1

The make target fails on both: on the check and on the warning of a name that
matches nothing.

An earlier check that counted unconstrained endpoints with ``find_timing_paths
-unconstrained`` passed on this input, so it was removed; ``check_setup`` is the one
that is trusted.

The first run failed ``supply_pins`` with 2,752 pins: the port buffers that global
placement inserts had no supply. A ``global_connect`` hook after global placement and
after setup repair fixed it. ``check_power_grid`` fails on any unlegalized cell, so at
this stage it runs with ``-floorplanning``, which judges the grid and the macros.

The floorplan check is shown failing by ``make check-floorplan-bad`` on
``tests/cases/floorplan/bad_lane.def``::

  FAIL outline: die 200.016 x 99.900 um, configured 220.590 x 103.680 um
  FAIL utilization: 0.0% of 18376 um2 (target 48 to 56%)
  FAIL macro_pin_edges: 2 macros, g_bank[0].u_sram.u_macro faces the core boundary
  FAIL keep_outs: 2 rows, halo 2.0 um, rows inside the halo of [...]
  FAIL pin_sides: 2 pins, chunk_valid on east, not west
  FAIL routing_layers: MAX_ROUTING_LAYER M6, limit M6, pins above it: ['drain_data[0]'], ...
  FAIL scan_chains: not run: the database declares no scan chains

CI time
-------

``scripts/ci.sh`` runs its checks in three groups side by side, four threads each: the
lane's function checks (bench and coverage in both revisions, mutants on the base), the top's,
and the flow (the lane through placement with its floorplan check and scan shift simulation,
the early run, the lane's views, the top's synthesis and early run), after the lock, the model
tests and the reset simulations. In a fresh clone with an empty ``build/`` and an empty HOME
(``.ci/run`` at commit 51884ed) all 21 steps passed in 2,017 s, while a detailed route at
eight threads and a top placement at four ran on the same machine::

  pass function jtb_top base (1432 s)
  pass place jtb_lane base to global placement (899 s)
  pass synthesis jtb_top base (406 s)
  pass scan flush jtb_lane base (29 s)
  pass scan flush bad input (32 s)
  21 passed, 0 failed

Coverage takes about 300 s at each level. The top's mutant draw sets the time, 24 minutes of
the 34. The aim of 20 minutes is not met; on an idle machine the same checks took 1,747 s
without coverage and the scan shift simulation (commit b20f2d1).
