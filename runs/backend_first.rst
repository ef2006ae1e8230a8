.. ===========================================================================
.. backend_first.rst : first clock trees and routes
.. ===========================================================================

==============================
First clock trees and routes
==============================

1. Runs
=======

The back-end chain (stages 06 to 09) was run twice at 8.33 ns on six threads.
Run 1 started from the first placement's database (64-symbol tables, no unit
clock gates) with the tree's skew bounded at 0.25 ns. Run 2 started from the
stitched placement of the current RTL with the tree builder's default skew.
Their figures, at the slow corner with 5% derates unless marked, are given in
the following table.

=============================== ========================== ==========================
Figure                          Run 1                      Run 2
=============================== ========================== ==========================
Cells at placement              51,700                     39,912
Core clock latency, skew        4.82 to 4.87 ns, 57 ps     2.31 to 3.23 ns, 916 ps
Cells added by the tree stage   3,741 tree, 1,398 hold     2,331 tree, 341 hold
Setup WNS / TNS after the tree  +0.024 / 0 ns              +0.579 / 0 ns
Global route overflow           10,532 tracks, adjusted    10,531 tracks, adjusted
Router violations, antennas     0, 0                       0, 0
Setup WNS / TNS, routed         -0.560 / -6.13 ns          +0.241 / 0 ns
Hold WNS slow / fast, routed    +0.171 / +0.071 ns         -0.003 / +0.022 ns
Cell area, utilization          2,638,206 um2, 58%         2,410,729 um2, 57%
Floorplan to GDS                not timed                  6 min 22 s
=============================== ========================== ==========================

2. Cause and fix
================

Run 1's bounded tree padded every leaf to about 4.8 ns of latency and clocked
the history macros 0.4 ns after their capture registers, so the SRAM reads
into the capture and BIST collar registers missed setup after routing
(history bank 6 drove 0.45 pF, about 0.8 ns). Run 2 left the skew unbounded:
the macros are clocked early, which helps the read paths, and the hold
buffers fell from 1,398 to 341.

The overflow counts are against the adjusted capacity (0.65 on Metal2, 0.5
on Metal3, 0.15 above); no edge was over its real tracks, and the detailed
router finished with no violation. The densest spot lay between the two
history columns. The rule of starting detailed routing only with no
overflow was broken in both runs; the next run lowers the adjustments or
clears the channel mouths.

3. Sign-off on run 2
====================

``signoff --only slack,electrical`` on run 2 gave setup +0.182 ns, and
three misses. Hold at the slow corner was -0.055 ns on the one path from
``pix_valid`` to the root gate's enable register. In shift mode at the fast
corner two endpoints missed hold by 0.008 ns (a BIST collar's fail bit into
the TAP's synchronizer), because the flow repairs hold in the functional
mode only. 743 pins were over the 1.0 ns slew limit, the worst the reset
pins of the history capture registers at 5.4 ns, because the back end ran no
``repair_design``, and 28 input ports drove logic without a buffer.
