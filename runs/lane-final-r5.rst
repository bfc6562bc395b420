Lane final r5: ECO rounds that route only the nets they change
==============================================================

Cause
-----

Each ECO round used to take every signal wire off and route the whole lane again from its
guides. At lane-r12 both rounds' routes sent a net round the tape SRAMs' pin channels (717 and
712 ps of slew, -232.8 ps at sign-off), so a round that repaired a few hundred cells could
undo a clean route anywhere. Routing only the changed nets had been given up earlier because
the router then read millions of markers. The cause was found in this run: the repair session
extracted its parasitics in the same session that wrote its database, and extraction reorders
every wire into one path per branch and loses the router's segment ends. With the kept wires
so rewritten, the first attempt of round 1 read 1.7 million violations at 70% of its first
pass and was stopped.

Fix
---

- `flow/lib/eco_extract.tcl` extracts the round's input in a session of its own that writes no
  database, and the repair session (`flow/lib/eco_routed.tcl`) reads that SPEF for both corners.
- `flow/lib/eco_route.tcl` keeps every wire and routes the nets without one (those on new,
  resized or moved cells, which the repair session unrouted and gave new guides), retrying with
  the nets of an instance whose pin lost its access point (DRT-1231), and skips the router when
  a round changed nothing.

The lane was rebuilt from an empty build with the flow of commit 8b5db0c (lane RTL and flow as at lane-final-r4
up to the route). Its detailed route repeated lane-final-r4 exactly: 29,993, 5,677, 4,917, 382,
56, 4, 2, 2 and 0 violations, and -36.9 ps at SS on the flow's extraction.

Results
-------

================================ ==================== ====================
figure (flow's own extraction)   round 1              round 2
================================ ==================== ====================
setup at SS before the repair    -36.9 ps             0.0 ps
hold at FF before the repair     +4.0 ps              -3.4 ps
instances changed                546                  41
nets routed again                1,297                119
router passes to zero markers    7 (7,298 to 0)       6 (1,254 to 0)
setup at SS after the route      0.0 ps               0.0 ps
hold at FF after the route       -3.4 ps              +2.3 ps
slew pins over 250 ps            1 (_55848_/B, 289.5) 0
================================ ==================== ====================

Round 2 put a repeater on the net of ``_55848_/B``, whose driver no size could bring under the
limit, and 14 delay cells on the hold paths into tape SRAM 2. The lane ended at 60,715 cells
(60.75% of the core, 8.6% SLVT).

The sign-off (``signoff run signoff/jtb_lane.toml -D variant=final --record``, at commit
b746a10) read::

  FAIL  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row jtb_lane-final:electrical: remove the row
  FAIL  slack        42 of 43 items passed
        fail pending/*: nothing fails under the pending row jtb_lane-final:slack: remove the row
  SIGNOFF FAIL jtb_lane-final (not signed off): 25 passed; failed: slack, electrical

Setup was met with 0 ns to spare and hold by 2.3 ps, with no slew, capacitance or fanout pin
over; bench, gatesim, equiv, rtl, LVS, DRC, routing, power and drop passed. The two rows,
written for lane-final-r4's misses, were removed and the sign-off was run again at commit
dcae3c7 (``--record``)::

  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  SIGNOFF PASS jtb_lane-final: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
  goals, faults, record

Not checked: the route time of an ECO round stays about 40 minutes at eight threads, because
the router's passes still visit the whole lane, and its peak memory stays about 22 GB, so an
ECO route cannot run beside a lane's full route on this machine. The first attempt of round 1
that used the new extraction finished its route with no marker and then stopped on a script
that had been edited while its session ran, so round 1 was run again from its start.
