Top r1: the first power grid did not build
============================================

The first top grid had rails on M1 and M2, straps on M5 and M6 for the top's own
cells, M8 and M9 for supply, and stacked vias from M6 to M9 for both the top's M6 straps
and the lanes' M6 supply pins. pdngen stopped::

  [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (366.7680, 14.0010) on M6 for nets: VDD, VSS
  [WARNING PDN-0178] Remaining channel (2.1600, 24.1290) - (67.2880, 35.6010) on M6 for nets: VDD, VSS
  ...
  [ERROR PDN-0179] Unable to repair all channels.

Diagnosis
---------

The channels lie in the strips between the lanes, the SRAM columns and the core edge,
where the M6 straps of the core grid were cut into short pieces. Three variants were
tried on the tapcell database in separate sessions: the same grid without the cut
pitch, a 1.08 um halo around the lanes, and a grid without M6 straps in the top. Only
the last one built.

Fix
---

The top's own cells are fed by rails on M1 and M2 and M5 straps, joined to M8 by
stacked vias; M8 and M9 carry supply only. The lanes' M6 pins meet the M9 straps in
stacked vias through the lane macro grid. The cut pitch of 0.114 um is kept on every
stacked connection.

Not checked: the via spacing rules that the cut pitch is meant to satisfy (V6.S, seen
only at sign-off), and static IR drop.
