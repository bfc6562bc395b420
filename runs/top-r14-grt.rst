Top r14: SRAM clocks against the registers that write them
==========================================================

Top-r13 left its two shorts where hold cells crowd the pin edges of staging SRAMs 1 and 2
(``runs/top-r13-eco.rst``). Timed on top-r13's routed database and SPEF at FF, the worst hold
path into each staging SRAM starts at a register clocked well before the SRAM::

  SRAM  clock pin   worst hold start                              its clock   slack
  0     455.7 ps    u_distributor.delay_data[242]                 449.2 ps    +82.2 ps
  1     467.9 ps    u_reader.beat_data[425]                       410.9 ps     -3.1 ps
  2     512.8 ps    u_distributor.delay_data[164]                 460.7 ps     +6.0 ps
  3     479.2 ps    u_distributor.delay_data[432]                 429.0 ps    +54.1 ps

Staging SRAM 2's clock runs from ``clock_tap_1_3`` (430.0 ps) through four delay buffers, the
last of which drives a long wire (37.7 ps). The SRAM's inputs need 50 ps of hold, so every
write-data input whose register is clocked early takes hold cells at the SRAM.

Run top-r14 repeated top-r13 from its placement at commit 439ab30 with two changes: the tree
stage's balance aimed each SRAM's clock at the median arrival of the registers that write it
(550 for each staging SRAM, 43 for each stack SRAM, found by their fan-in) where that was
earlier than the common target, and the global-route stage sized up the buffers between an
SRAM and its tap while the SRAM stayed after that median.

Results
-------

The tree stage placed 968 delay buffers against top-r13's 969, and its setup repair session
ended on the same figures (-337.19 to -101.56 ps, 585 endpoints, 2,685 s against 3,234 s). At
global route every SRAM was already clocked before the median of its writers at SS, so no
buffer was sized::

  sram clock: u_distributor.g_sram[0].u_staging.u_macro at 865.8 ps, its 550 writers at 888.7 ps
  sram clock: u_distributor.g_sram[1].u_staging.u_macro at 854.3 ps, its 550 writers at 884.1 ps
  sram clock: u_distributor.g_sram[2].u_staging.u_macro at 853.0 ps, its 550 writers at 888.7 ps
  sram clock: u_distributor.g_sram[3].u_staging.u_macro at 833.3 ps, its 550 writers at 884.1 ps
  sram clock: 0 buffers sized up

The global-route stage's own figures on global-route wires:

==================== ============= =============
figure               top-r13       top-r14
==================== ============= =============
setup WNS, SS        -228.7 ps     -339.1 ps
setup TNS, SS        -247.2 ns     -194.5 ns
hold, both corners   -55.4 ps      -49.9 ps
==================== ============= =============

The register branches below the taps still span 868.6 to 915.7 ps after the balance, and the
gated branches of the SRAMs' writers start before the SRAM's clock. The median is therefore
the wrong measure: the hold cells follow the earliest writers. Both changes were taken out
again. A fix must either clock each SRAM with the earliest of its writers, which costs the
write paths setup, or bring the writers' gated branches together.

What was not run
----------------

Top-r14 was not routed, extracted or signed off, and its hold cells at the SRAMs' pin edges
were not counted. The difference in setup between the two runs, whose tree stages differ by
one delay buffer, was not traced.
