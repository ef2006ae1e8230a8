.. ===========================================================================
.. backend_final.rst : last layouts before hand-in, slew behind tie cells
.. ===========================================================================

=========================================
Last layouts: slew behind tie cells
=========================================

1. Runs
=======

Two layouts were built from scratch to GDS and views, each in about ten
minutes, and judged by the sign-off command's slack and electrical checks
and by the project's own checks on the final netlist. The first added a
repair of the ``scan_en`` and ``test_mode`` trees with their case analysis
lifted, and buffers on the output ports. The second gave each load of a tie
cell a tie cell of its own after global placement.

The results are given in the following table.

======================= ============ ============ ============ ============
Figure                  8dcce56      ab8fd0e      Limit        Run
======================= ============ ============ ============ ============
Setup slack, signed off +0.905 ns    +0.959 ns    >= 0         slack
Hold slack, signed off  +0.072 ns    +0.091 ns    >= 0         slack
Slew misses, slow       224 pins     212 pins     none         electrical
White-band power ratio  38.3%        38.1%        <= 40%       ``make power``
Idle power ratio        4.1%         3.9%         <= 15%       ``make power``
======================= ============ ============ ============ ============

2. Slew misses
==============

The ``scan_en`` slew misses of the earlier runs are gone. Every remaining
miss lies on one buffer tree. A tie-high cell holds the unused resets of
the history capture registers and the BIST collar registers, and the fanout
repair built a tree of 30 levels of small inverters and buffers behind it.
Its last stage drives 0.30 pF from an ``sg13g2_inv_1``::

   u_history_memory.capture_registers[6].a_capture_q[17]$_DFF_P_/RESET_B
       limit 1.000  slew 2.128  (VIOLATED)

The layout's own timing treats the tied net as constant, reports a slew of
0.14 ns there and repairs nothing, while sign-off times the tree. Tie cells
for each load after global placement changed nothing, because the
timing-driven global placement had already buffered the net. The next step
is the same repair ahead of global placement. It was not run before the
hand-in, so the miss stands in ``signoff/pending``.

3. Not run
==========

The whole sign-off run was not repeated on these layouts. IR drop, DRC,
LVS, crossings and the record therefore keep the figures of
``runs/signoff_first.rst``, taken on an older layout.
