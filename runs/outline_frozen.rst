.. ===========================================================================
.. outline_frozen.rst : the outline frozen at 52% and the channels widened
.. ===========================================================================

=========================================
Frozen outline and wider history channels
=========================================

1. Cause
========

The outline had been sized from the synthesized cell area, so the detailed
placement sat at about 55.6%, and the global route of the closure round
(``runs/backend_closure.rst``) flipped between 0 and 11 overflowing tracks.
The hot spots were channel B where a TopMetal1 strap crosses it (x 1240,
1330 and 1420 um in different runs), because each strap's vias to the rails
take about a sixth of a channel's tracks, and the gaps between the two
history columns.

2. Runs
=======

The outline was frozen at RTL freeze: 732,147 um2 of cells after detailed
placement and 1,637,871 um2 of macros fill 52% of a 3:2 core of 5,446 sites
by 461 rows, 2614.08 by 1742.58 um. Each change was then judged at global
route. The results are given in the following table (adjustments for
Metal2, Metal3, Metal4 and Metal5).

=============================================== =============== =================
Change                                          Adjustments     Overflow
=============================================== =============== =================
80 um column gaps, rows left in them            0.10/0.15/0/0   514 edges
blockages beside the banks in the gaps          0.10/0.15/0/0   125 edges
no rows inside the blockages                    0.10/0.15/0/0   0
channels of 150 um                              0.20/0.20/0.10  1 edge
channels of 160 um                              0.20/0.20/0.10  23 edges
channels of 170 um, two placements              0.20/0.20/0.10  0
channels of 170 um                              0.30/0.30/0.15  2 to 3 edges
=============================================== =============== =================

A 100 um gap, a density of 0.40 and routability-driven placement made no
real difference. The final settings are 170 um channels, 80 um gaps and
adjustments of 0.10/0.15/0/0, which leave one step of margin.

3. Result
=========

From scratch the chain reached GDS in 6 min 3 s and gave the figures in the
following table, from the flow's own extraction.

=============================== ====================
Figure                          Value
=============================== ====================
Utilization, detailed placement 52.03%
Utilization, final (no fill)    53.1%
Global route overflow           0
Router violations, antennas     0, 0
Slew, capacitance, fanout       0 misses
Setup WNS / TNS, slow           +0.655 / 0 ns
Hold, slow / fast               +0.207 / +0.083 ns
Hold in shift mode, slow / fast +0.207 / +0.083 ns
=============================== ====================

The east region is now 506 um wide and the band below the history block
483 um high, against 572 and 551 um in the plan, and the band still has
room. The floorplan rules pass on the detailed placement (21 of 21).
