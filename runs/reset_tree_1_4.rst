.. ===========================================================================
.. reset_tree_1_4.rst : core reset tree built with its own repeaters
.. ===========================================================================

===================================================
Band compressor: core reset tree with its repeaters
===================================================

1. Cause
========

On the 1.3 layout 331 of the 1,934 core reset pins were 10 to 24 buffers
from the reset mux (``make reset-depth``), and the rest 5 to 9. The tree of
``flow/reset_tree.tcl`` had 328 buffers in 3 levels, and the depth came
from 179 repeaters that limit repair in the detailed placement stage put on
its nets before they were held (81 ``load_slew`` and 98 ``fanout`` cells,
of sizes 1 to 16). Every later stage left the tree as it was: the depth
histogram of the databases from the tree stage to the final one equals that
of the placement. The repeaters sat on the following nets.

* The mux (``sg13g2_mux2_1``) drove the 8 upper buffers across the die
  (1,993 um of span), through 13 repeaters in chains of up to 6.
* Upper groups spanned macro rows, with spans up to 1,900 um and chains of
  up to 6 repeaters at each of the two upper levels.
* Leaf groups cut at the median across a macro reached round it, the worst
  over 1,316 um with 10 repeaters in a row, and 64 leaves of a few tens of
  microns got a ``fanout`` cell.

2. Fix
======

The tree is built complete and held before any repair. One
``sg13g2_buf_16`` beside the mux drives it. A split cuts first at a gap of
more than 100 um without pins, which only the macro rows leave, so no group
reaches round a macro, and places that fall into a macro or its halo move
to the halo's edge. A load more than 500 um from its driver gets a
``sg13g2_buf_16`` 500 um along the way. The tree then has 347 buffers in 4
levels (the root buffer, then 8, 64 and 274) and 20 repeaters, 367 cells
against 507.

The first routed layout left a history bank's address path at +0.27 ns at
sign-off, under the goal of +0.30. The path carries no reset. The ECO
stage's setup margin was raised from 0.25 to 0.35 ns, and sign-off then
read +0.403 ns.

3. Results
==========

The figures below compare the 1.3 layout with this one. Slews and loads are
those of the tree's nets, estimated at placement and extracted at the end.

=================================== ================== ==================
Figure                              1.3                This layout
=================================== ================== ==================
Pins by buffers from the mux        5 to 24            4 to 7
Pins 10 or more buffers away        331                0
Tree cells                          507                367
Worst tree slew, placement, slow    0.33 ns            0.55 ns
Worst tree slew, final, slow        0.29 ns            0.25 ns
Worst tree load / limit, final      0.15               0.09
Recovery, sign-off, slow            +3.18 ns           +5.51 ns
Removal, sign-off, fast             +0.21 ns           +0.29 ns
Setup, sign-off                     +0.506 ns          +0.403 ns
Hold, sign-off                      +0.129 ns          +0.127 ns
=================================== ================== ==================

Recovery and removal hold the same figures in the bist mode, and the shift
mode times none at these pins. Sign-off ran its slack and electrical checks
alone (``make layout-slack``), both passing. The whole command was not run.
