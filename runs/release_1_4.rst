.. ===========================================================================
.. release_1_4.rst : base layout of release 1.4 for metal-only changes
.. ===========================================================================

==============================================
Release 1.4: base layout for metal-only ECOs
==============================================

Release 1.4 keeps the function of 1.3 and lays a base that a metal-only ECO
can patch: 36 spare groups designed into the layout, every register proved
against the RTL, and the core reset tree as the plan describes it. The die,
core, macro places and pins are those of 1.0. The testbench and cases are
the locked ones of 1.1.

1. Registers held twice
=======================

The sign-off rtl check of 1.3 found 73 registers and 168 SRAM inputs whose
next states differ from the RTL in states that reset never reaches, and the
1.3 configuration listed them as moved by synthesis. A synthesis run under
the free register policy writes the fate of every register, and on the 1.3
RTL it joined 56 bits with a twin that holds the same value from reset on
(``make register-twins-test``). The failing registers all lie downstream of
such twins: the history write address, whose low bits equal the previous
column register and whose high bits equal the previous row, the write match
word, which equals ``p6_data``, the screen streams' shared slot and flag
bits, two matcher flags and two prefix coder bits. Synthesis keeps both
registers of a pair under the keep policy, but builds the logic between
them as under the free policy and may read either copy.

Each value now has one register, read everywhere (*Band compressor: block
plan*, section 10.1). The two screen matchers' ``working`` flags stay as
copies on purpose, and synthesis is told not to join them. The result on
the synthesized netlist, then on the final layout:

================================================ ============================== ===========================
Run                                              1.3 RTL                        1.4 RTL
================================================ ============================== ===========================
Sign-off rtl, no registers listed as moved,      fail: 73 registers, 168 SRAM   pass, 6 of 6 items, 73 s
synthesized netlist (``--only rtl``)             inputs differ (215 s)
Sign-off rtl, final layout                       pass only with 12 groups as    pass, 6 of 6 items, none
                                                 moved, 6 of 24,639 points on   on random cycles
                                                 random cycles
``make register-twins``                          56 bits joined, fails          1 joined (the kept flag),
                                                                                passes
``make equiv-previous`` against 8b4947f          (not applicable)               3 units proved
================================================ ============================== ===========================

The unit proof against 1.3 starts the candidate generator, the matcher and
the prefix coder from two clocks of reset, because a proof from any
power-up state cannot hold once a duplicate is gone. From any power-up
state the candidate generator gave no answer in 245 s, while the matcher
and the prefix coder were proved. ``make equiv-previous-test`` still fails
on a stream-state enable without its previous-match-word term. The
testbench passes 12 of 12 on the new RTL. Which twin pair caused the 1.3
failure was not isolated, since all were removed together.

2. Core reset tree
==================

``runs/reset_tree_1_4.rst`` gives the cause and the fix. In 1.3 limit repair
ran before the reset tree was held and added 179 repeaters on the long nets
of groups that spanned macro rows. The tree is now built with its own
repeaters, cut at the gaps of the macro rows and held before repair. On the
final layout of 1.4 the depth from the mux is as follows.

============================ ======================================== ========================================
Figure                       1.3                                      1.4
============================ ======================================== ========================================
Reset pins by buffers        5 to 24 (331 pins at 10 or more)         4:603, 5:1,060, 6:207, 7:63 (none at 10)
Tree cells                   507                                      367 (4 levels and 20 repeaters)
============================ ======================================== ========================================

3. Spare cells
==============

The spare stage (``flow/spare_cells.tcl``) places 36 groups of 17 cells,
each with five low and one high tie, after scan stitching and fixes them
before detailed placement. ``make spare-report`` on the final layout gives
the following, and fails on a layout with the group removed whose loss
leaves a register farthest (``make spare-report-test``, 7 tests).

=========================================== ===================================
Figure                                      Final layout of 1.4
=========================================== ===================================
Groups, all with the whole mix              36
Spare cells and ties                        612 and 216
Share of synthesized cells (32,551)         1.88%
Farthest core register from a whole group   198.4 um (6,571 core registers)
Utilization at placement, cells and macros  52.25% without spares, 52.52% with
Spare cells moved since the spare stage     0
=========================================== ===================================

The sign-off structure, equiv and power checks passed with the spares in
the final netlist and needed no entry. The spare flops' clock pins are
tied, so the clock report leaves them out by name.

4. Runs
=======

The runs that decided something are given in the following table. Each
layout ran from synthesis or from the stage that changed at 8 threads, in
about 5 minutes, and was judged with ``signoff run --only`` on rtl,
structure, equiv, slack, electrical, power and clocks.

==== =========================================== ==========================================================
Run  Change                                      Result
==== =========================================== ==========================================================
R1   rtl check on the 1.3 synthesized netlist    fail, the 73 registers of the 1.3 record (reproduced)
     without the moved list
R2   RTL without the twins                       rtl pass on the synthesized netlist
R3   R2 with the kept working flags held         rtl pass on the synthesized netlist
I1   R3 with spare groups, 1.3 reset tree        setup +0.535 ns, hold +0.126 ns, power 41.568 mW; rtl,
                                                 structure, equiv pass
I2   I1 with the new reset tree and a delay      setup +0.637 ns, hold +0.125 ns, power 41.525 mW; the
     cell in each group                          seven checks pass; clk register skew 0.332 ns (missed)
I3   I2 with the tree builder's skew bounded to  clk register skew 0.366 ns, latest 2.425 ns, setup
     0.25 ns                                     +0.476 ns in the flow's report: taken back
==== =========================================== ==========================================================

I2 is the release layout (final DEF MD5 ``97e49883``). Its clock trees draw
5.089 mW at full load in the slow-corner power table against 5.231 mW in
1.3, which is 0.14 mW lower, a little more than the 0.12 mW by which
layouts vary; the ``vid_clk`` tree alone gives 0.078 mW of it.

5. Release build
================

The release build ran in a clean checkout beside the project's folder, with
the lock copied beside it and an empty ``HOME``. Its build folder started
empty at commit 955ba4a, where the layout (final DEF MD5 ``97e49883``, the
same as the project build's), the hand-off views, their read-back and the
slow-corner power table were made. The checkout was then moved to commit
e092386, which adds only documents, report scripts and the renewed
``runs/signoff.csv``, so no stage was rebuilt, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` ran there. The targets of the job are given in
the following table beside 1.3's figures.

=========================================== =============== =============== ============================
Figure                                      1.3             1.4 target      1.4
=========================================== =============== =============== ============================
Sign-off rtl check                          pass, 12 moved  pass, none      pass, none moved, no points
                                            groups                          on random cycles
Most buffers from the core reset mux        24              <= 12           7
Spare cells, share of synthesized cells     none            1% to 2%        1.88%, 36 full groups
Farthest core register from a full group    none            <= 250 um       198.4 um
Sign-off power at full load                 41.868 mW       <= 42.0 mW      41.525 mW
Setup, every mode and corner                +0.506 ns       >= +0.30 ns     +0.637 ns
Hold, every mode and corner                 +0.129 ns       >= 0            +0.125 ns
White band / idle core power (typical)      31.0% / 3.2%    <= 35% / 3.5%   31.4% / 3.4%
Core-clock flops behind clock gates         98.8%           >= 98.8%        98.8%
``clk`` latest insertion; register skew     2.475; 0.268 ns <= 2.8; 0.30 ns 2.263; 0.332 ns (skew missed)
Cells added by the layout, spares apart     15,725          <= 15,983       15,768
Clock-tree power, full load, slow           5.231 mW        <= 5.2 mW       5.089 mW
Clock ways of joined registers              25 cells        <= 16           25 cells (open)
=========================================== =============== =============== ============================

The verdict and the own checks of the release build:

=============================== =====================================================
Run                             Verdict
=============================== =====================================================
Sign-off, release bars          SIGNOFF PASS, 31 checks (record, goals, faults, drc
                                in 1,453 s, lvs, rtl with none moved). Not
                                applicable: frozen, rebuilt, levels
Own checks on the final netlist pass: four-state RTL and netlist, enable activity,
                                scan shift and its disturbance test, BIST and both
                                plants, power ratios, SRAMs idle, outline, spare
                                report
Hand-off                        pass: views, read-back within every budget (smallest
                                +0.125 ns), altered model fails, 372 of 372 pins
=============================== =====================================================

The ``clk`` register skew of 0.332 ns stands in ``signoff/pending`` after
two attempts, not three: a third was not run in this job. The clock trees'
power is met on this layout, so its row is removed.
