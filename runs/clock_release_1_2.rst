.. ===========================================================================
.. clock_release_1_2.rst : clock trees of release 1.2
.. ===========================================================================

===========================================
Band compressor: clock trees of release 1.2
===========================================

1. Scope
========

Release 1.2 holds the function of release 1.1 in the source (the four
patches of release 1.1 applied to ``rtl/`` and ``model/``, and the locked
testbench and cases) and rebuilds the layout with clock trees built to the
plan of *Band compressor: block plan*, section 5.4. Die, core, pins and
macro places are those of release 1.0. This record gives each run that
decided something, failed ones too, with its cause and what followed, the
SRAM arrival study, and the figures of the routed layout against release
1.0.

Unless a row says otherwise, tree-stage figures come from the tree builder's
own report (CTS-0102, CTS-0901) and from the timer on placement parasitics
at the slow corner, with the registers' arrival taken midway between early
and late. Final figures come from the clock report, the clock map and the
power table on the routed layout, and from the sign-off command.

2. Runs of the tree alone
=========================

Each run below builds the trees on one placed design and times them; no
repair follows. The first three used the placed design of release 1.0, the
rest the placement of release 1.2 with ties merged over 50 um (A), or with
registers placed for their clock as well (B, ``set_opt_config
-area_per_power 1`` before global placement).

==== ===== ================================== ======= ======== =============== ======= ==========================================
Run  Place Tree options (besides 8 a leaf)    Buffers Depth    Registers (ns)  Wire    What it decided
                                                      (cells)                  (mm)
==== ===== ================================== ======= ======== =============== ======= ==========================================
T1   1.0   span 60 um, distance 160 um (1.0)  2,445   17 to 27 3.411 to 3.623  229.6   Baseline: SRAM pins 0.6 ns early
T2   1.0   span 150 um                        1,687   11 to 18 2.263 to 2.374  222.0   A wider span fills the leaves
T3   1.0   span 150, ``-max_skew 0.15``       1,657   16 to 19 2.483 to 2.565  232.1   The bound holds the SRAM pins at the
                                                                                       registers and deepens the tree: left out
T4   1.0   T3, SRAM latency -0.4 as skew      1,836   14 to 20 2.620 to 2.673  252.7   The builder builds a set SRAM offset
                                                                                       (pins 0.40 ns before the registers)
T5   A     span 150, ``-max_skew 0.15``       1,654   18 to 21 3.059 to 3.173  236.0   As T3
T6   B     span 150, ``-max_skew 0.15``       1,638   16 to 19 2.406 to 2.546  219.9
T7   B     T6, gates moved to their sinks     1,662   21 to 24 2.720 to 2.840  214.9   Moving gates: later, deeper; left out
T8   B     T7, mux at pin, buffers only       1,483   15 to 18 3.181 to 3.293  227.9   Buffer-only trees are slower: left out
T9   A     span 150                           1,762   14 to 21 2.432 to 2.577  221.9
T10  A     T9, ungated loads behind a buffer  1,704   14 to 22 2.750 to 2.869  228.3   The builder took the buffer out
T11  A     span 200, slew aim 150 ps, moves   1,441   11 to 18 2.632 to 2.795  227.3   A slew aim of 150 ps: fewer levels
T12  A     span 200, slew aim 190 ps, moves   1,421   8 to 16  2.525 to 2.661  214.3
T13  A     span 200, slew aim 150 ps          1,373   9 to 16  2.230 to 2.402  215.9   Chosen: no moves, 150 ps
T14  A     span 300, slew aim 150 ps, moves   1,357   9 to 15  2.538 to 2.698  216.8
T15  A     span 200, slew aim 190 ps          1,331   8 to 13  2.758 to 2.903  222.9   190 ps: later here, within the spread
==== ===== ================================== ======= ======== =============== ======= ==========================================

Runs with one setting changed differ by up to 0.3 ns of latest arrival,
so a single pair does not rank two settings that close. Three settings
held in every pair that compared them: moving the unit gates and the root
gate to the centres of their sinks made the tree later (T6 against T7, and
the pairs behind T11 and T13), since the builder moves the unit gates to
their sinks itself and a moved root gate lengthens the trunk from the pin;
a bound on all skew made it deeper (T2 against T3); and the slew aim of
150 ps with a span of 200 um cut the buffers by a fifth against the
builder's own aim of 84 ps (T9 against T13).

3. SRAM arrival study
=====================

``make clock-sram-study`` builds the tree stage, with its repairs, from the
placed design of commit d72c33c with three arrivals of the SRAM clock
pins. Its table is in the plan's section 5.4.3: the balanced arrival has
setup +0.920 ns into the SRAMs and +0.697 ns out of them, and 99 hold cells
at the SRAM inputs (357 in all), against +0.391 ns, +0.217 ns, 209 and 744
at the registers' arrival, and figures between them at 0.3 ns early. The
balanced arrival is kept. An earlier study on placement A without the reset
tree ranked the three the same way (setup out of the SRAMs +0.735, +0.496
and +0.218 ns; hold cells in all 274, 832 and 770).

4. Core reset tree
==================

The 1.0 layout reached the 1,930 pins of the core reset through 399 buffers,
up to 24 deep. In the placed design of 1.2 before the change, 392 buffers
stood behind the reset mux, in chains of up to 32 of the smallest buffer
(``rebuffer`` and ``fanout`` cells of placement's timing repair).

============================== ======= ================= =====================================================
Run                            Buffers Pins by buffers   Cause and what followed
                                       on the way
============================== ======= ================= =====================================================
R1 bottom-up clusters of 8      518     6 to 25           Repair shrank the tree's buffers to the smallest size
                                                          and strung repeaters and fanout buffers behind them
R2 top-down split into 8        508     5 to 21           Same cause: 224 of the tree's buffers at the
   compact groups                                         smallest size
R3 R2 with the tree's cells     328     3 (all pins)      Slews up to 2.37 ns at the tree's upper buffers
   held before limit repair                               (limit 1.0 ns), since no repeater could be added
R4 R2, cells held, repeaters    485     5 to 9 (1,629),   Kept: electrical check passes. 300 pins stand
   on long nets, then all held          11 to 19 (300)    behind repeaters on nets that run round the macros
============================== ======= ================= =====================================================

The tree is ``flow/reset_tree.tcl``, called in the detailed placement
stage. Recovery and removal are judged by the sign-off command in every
mode at both corners; the worst recovery path at the slow corner of the
flow's final timing had +3.81 ns.

5. Layouts
==========

Each layout below went through routing, the final extraction and the
sign-off command's slack, electrical and power checks (``signoff run
--only``). L1 to L4 placed the pins anew by their connections, which moved
364 of 372 signal pins against release 1.0 (design review DR-24); their
figures compare the changes with each other, and none of them is a
release. From L5 on, the pins are those of 1.0.

==== ===================================================== ======== ======== ======= ==================
Run  Change                                                Setup    Hold     Power   Result
                                                           (ns)     (ns)     (mW)
==== ===================================================== ======== ======== ======= ==================
L1   Commit d72c33c: the plan of section 5.4               +0.355   +0.119   43.900  Pins moved
L2   L1, registers placed for their clock                  +0.458   +0.128   44.079  Worse power
     (``-area_per_power 1`` at global placement)
L3   L1, spare setup slack given back for power on the     +0.332   +0.117   43.766  848 hold buffers
     extracted wires before the ECO's setup repair                                   added
L4   L1, slack beyond the target spent on area and power   +0.271   +0.123   44.014  Worse power
     in placement and repair (``-spend_slack 1``)
L5   Commit fc4124f: L1 with the pins of release 1.0       +0.618   +0.120   43.774  Pins frozen
L6   L5, spare slack given back for power at the tree      +0.666   +0.128   43.658  Kept
     stage, then setup repaired to 0.5 ns there
==== ===================================================== ======== ======== ======= ==================

Against the power target of 43.0 mW, L2, L3, L4 and L6 are the four
attempts after the plan's tree (L1, L5), each aimed at a different part of
the power: the clock tree's leaf wire (L2), the sizes of cells on paths with
slack, once on routed wires (L3) and once before routing (L6), and the
buffers of placement's timing repair (L4). The two that gave power back
took 0.12 to 0.13 mW each. In L6 the recovery removed 1,052 buffers, added
419 and resized 671 cells (area 0.3% less, setup read at the tree stage
from +0.786 to +0.383 ns), and the setup repair behind it to a margin of
0.5 ns removed 64, added 143 and resized 1,702: 554 buffers fewer in all.
L6 is kept (final DEF MD5 ``d786cbb0``, commit 411f10d).

The power of L5 splits as follows in the slow-corner power table at full
load: clock trees 5.914 mW (``clk`` 5.176, ``vid_clk`` 0.612, ``tck``
0.126). Of ``clk``'s 5.176 mW, the root gate's tree to the 79 unit gates,
the 299 flops and the 48 SRAM clock pins draws 1.984 mW, the unit gates'
subtrees 2.600 mW, the gates 0.225 mW and the mux's trunk and ungated
branch 0.361 mW. On the white band the root gate's tree still draws the
same 1.984 mW, which is 65% of ``clk``'s 3.053 mW there: it runs whenever
the root gate is open, and the white band keeps it open. Of the cells that
the layout adds, timing repair's 7,840 ``rebuffer`` cells draw 2.78 mW and
the 1,995 hold cells 0.19 mW.

6. Against release 1.0
======================

The figures of the kept layout (L6, commit 411f10d, final DEF MD5
``d786cbb0``) are given in the following table beside those of release
1.0 and the targets of release 1.2.

========================================== =========== =========== =========== ======================================
Figure                                     1.0         1.2 target  1.2         Run
========================================== =========== =========== =========== ======================================
``clk`` latest register insertion, slow    4.055 ns    <= 2.8 ns   2.409 ns    ``make clock-report``
``clk`` register skew, slow                0.472 ns    <= 0.30 ns  0.242 ns    ``make clock-report``
Cells from ``clk`` to any sink             27          <= 16       15          ``make clock-map`` (final)
Most cells by which two registers' ways    24          <= 16       16 or fewer tree builder: no CTS-0935 (it warns
differ                                                                         above 16); every pair of sinks: 20
Tree cells on ``clk``                      3,012       <= 1,800    1,392       ``make clock-map``, power table trace
Clock-tree power, full load, slow          7.450 mW    <= 5.2 mW   5.804 mW    ``make power-table``: missed
Sign-off power at full load                46.00 mW    <= 43.0 mW  43.658 mW   sign-off ``power``: missed
White band / full core power (typical)     37.1%       <= 35%      36.9%       ``make power``: missed
Idle / full core power (typical)           3.5%        <= 3.5%     3.2%        ``make power``
Setup, every mode and corner               +0.258 ns   >= +0.30 ns +0.666 ns   sign-off ``slack``
Hold, every mode and corner                +0.139 ns   >= 0        +0.128 ns   sign-off ``slack``
Cells added by the layout (all classes)    19,182      <= 19,182   15,983      ``make added-cells``
========================================== =========== =========== =========== ======================================

The cells that the layout added are given by class in the following table
(``make added-cells`` on the final netlists of 1.0 and 1.2).

=========== ======= =======
Class       1.0     1.2
=========== ======= =======
clock       2,630   1,411
rebuffer    8,243   7,885
remap       0       285
hold        2,299   1,798
fanout      771     819
load_slew   389     386
max_cap     19      0
input       177     176
output      180     180
reset_tree  0       328
tie         4,474   2,715
All         19,182  15,983
=========== ======= =======

The ``clk`` tree cells of 1.2 are 221 buffers, 1,090 inverters, the 80
gates and the mux; 974 leaf drivers hold 6.87 sinks each, 628 of them 8.


7. Whole sign-off run
=====================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the project's build on
the layout of commit 411f10d ended SIGNOFF OPEN: 29 checks passed, and the
goals check is open on ``power_mw`` alone (43.658 mW against 43.0), which
``signoff/pending`` lists. Frozen, rebuilt and levels are not applicable,
and record was written (commit b4d4599). Among the figures: setup +0.666 ns,
hold +0.128 ns, IR drop 0.28% on ``VDD`` and 0.70% on ``VSS``, clock slew
92 ps at the typical corner, coverage 99.445% of lines and 96.341% of
branches, mutants 28 of 30 and 18 of 20, DRC and LVS clean. Every own check
passed on the final netlist: four-state on the RTL and the netlist, 98.8%
of core-clock flops behind gates, scan shift through the eight chains with
the synchronizer disturbance, BIST on the netlist and with the head plant,
idle 3.2% and white 36.9% at the typical corner, no SRAM enabled while idle,
and the outline.

The hand-off views of this layout read back with every port group within
its budget at both corners; the smallest margins are the video inputs' hold
(+0.126 ns) and the TAP inputs' hold (+0.131 ns) at the fast corner. The LEF
abstract's outline and all 372 signal pins equal those of release 1.0
(``make handoff-pins``); the same check fails on the LEF of L1, with 364
pins moved.

The release build of commit b4d4599 ran on a clean checkout beside the
project's folder, with an empty ``HOME``: ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, then ``make handoff handoff-readback
handoff-readback-test handoff-pins``. It rebuilt the layout with final DEF
MD5 ``d786cbb0``, the same as the project build. The sign-off command ended
SIGNOFF FAIL: 30 checks passed, record among them (27 figures within 2% of
``runs/signoff.csv``), and goals failed on ``power_mw`` alone, which the
release bars do not let stand open although ``signoff/pending`` lists it.
Every own check passed on the final netlist, and the hand-off views read
back as in the project build, with the same LEF (MD5 ``2b6d4ae9``) and
margins. ``tools/logs/release_1_2.txt`` holds the log lines.

8. Open
=======

* Power at full load (43.658 mW against 43.0), the clock trees' power
  (5.804 mW against 5.2) and the white-band ratio (36.9% against 35%) are
  missed and stand in ``signoff/pending``; section 5 gives the attempts.
* The reset tree has 300 of its 1,929 pins behind repeaters on nets that
  run round the macros, 10 to 17 buffers from the mux; the rest are 5 to 9.
* The SRAM arrival study has one run for each arrival and no bist-mode
  scenes (design review DR-27).
* The tree builder moves the root gate 900 um from its enable register; the
  clock-gating check on the enable is timed and passes with margin
  (block plan, section 5.4.2), but the plan's earlier rule of a few microns
  no longer holds.
