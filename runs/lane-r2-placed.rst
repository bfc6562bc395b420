Lane r2: both revisions placed in the final outline
====================================================

Outline 220.59 x 103.68 um, core 216.27 x 99.36 um, from r1. The run restarted from
the floorplan stage only: synthesis inputs had not changed, so its checksum stamp held.

Placement repair
----------------

After detailed placement the flow runs setup repair (``flow/lib/place_repair.tcl``)::

  final  worst slack max -19.57   tns max -70.64   31 endpoints
         worst slack max   0.15   tns max   0.00
  base   worst slack max   0.74   tns max   0.00

Figures
-------

======== ======= ============ ======== ======== ====== ======== ======== ======
variant  cells   cell area    util     SLVT     WNS    TNS      hold     GPL
                                                                          ovfl
======== ======= ============ ======== ======== ====== ======== ======== ======
base     48,074  6,873.5 um2  49.6 %   7.4 %    3.8 ps 0        11.3 ps  0.099
final    52,912  7,471.8 um2  53.9 %   6.5 %    0.1 ps 0        11.3 ps  0.099
======== ======= ============ ======== ======== ====== ======== ======== ======

The final revision meets the 54% target (52 to 56) and the base falls in 48 to 56.
Timing is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, placement
parasitics, 5% OCV and 10% on the SRAMs, whose view is typical only, so the SRAM
figures are estimates.

The worst path of the final revision runs from ``u_tape_bank.write_slot[2]`` to
``u_tape_bank.g_deferred_side[1].g_deferred_queue[2].u_entry.data_out[18]`` through
23 cells (0.1 ps of slack). In the base the worst path is ``u_tape_bank.write_slot[0]``
into the address of ``u_tape_bank.g_sram[2]`` (3.8 ps).

``scripts/check_floorplan.py`` on both placed databases::

  PASS outline: die 220.590 x 103.680 um, configured 220.590 x 103.680 um
  PASS utilization: 53.9% of 13860 um2 (target 52 to 56%)
  PASS macro_pin_edges: 6 macros, every pin edge faces a channel
  PASS keep_outs: 900 rows, halo 2.0 um
  PASS pin_sides: 906 pins
  PASS routing_layers: MAX_ROUTING_LAYER M6, limit M6, supply pins on M6: 2 of 2
  FAIL scan_chains: not run: the database declares no scan chains

Open
----

- Global placement reported a routability-weighted congestion of 1.40 (final) and
  1.46 (base), so global routing may overflow around the tape banks' pin channels.
- The margin is nil once the clock tree adds skew; the tape bank paths above are the
  ones to shorten.
- Scan chains are not stitched, so the chain check fails.

Picture: ``img/lane-final-r2-place.png``.
