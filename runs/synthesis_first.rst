.. ===========================================================================
.. synthesis_first.rst : first synthesis and the code table size
.. ===========================================================================

=========================
First synthesis, by unit
=========================

1. Result
=========

The first complete RTL was synthesized at the slow corner with the
functional constraints. It gave 44,029 cells, 8,661 of them registers, and
an area of 2.376 mm2 with the macros. Its own timing estimate, without
wires, met 8.33 ns with 0.05 ns to spare. The run took 14 s on four threads. The area includes the 13 macros. The
cells per unit at ``CODE_SYMBOLS`` = 64 are given in the following table.

====================== ======= =============
Unit                   Cells   Plan estimate
====================== ======= =============
Configuration, tables  9,033   5,400
Token queue            5,863   in coder
Prefix coder           5,332   2,200
History                4,918   3,000
Memory BIST            4,411   2,000
Candidate generator    3,052   1,500
Top level glue         2,989
Matchers (4)           2,613   3,600
Hash index             1,293   2,000
Selector               1,066   800
Input stage            1,050   1,500
Output FIFO              985   400
Bit packer               842   with coder
Video pipe               273   300
TAP                      264   500
Power, resets, muxes      45
Total                  44,029  about 30,000
====================== ======= =============

2. Code table size
==================

The table size was swept on the same RTL. Each symbol costs about 190
cells, against 84 in the plan, as the following table shows.

============== ======== ===========
CODE_SYMBOLS   Cells    Registers
============== ======== ===========
32             37,728   7,317
48             40,898   7,989
64             43,834   8,662
============== ======== ===========

No accepted size reaches 30,000 cells. The nearest is 32, which is the
value recommended for the top. The rest of the excess lies in the token
queue, the coder and the BIST, which the plan did not size in flops.

3. Open points
==============

Synthesis inferred no clock gate: it reported 3,449 enable bits as late or
untimed. A small case showed that any clock mux between the clock port and
the registers stops the inference, so the unit clock gates that the white
band's power ratio needs must be instantiated in the RTL. ``CODE_SYMBOLS``
was set to 32 after this run.
The count does not yet hold scan flops, the clock tree or hold buffers.
