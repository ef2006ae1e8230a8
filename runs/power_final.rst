.. ===========================================================================
.. power_final.rst : power by load and clock trees of the final layout
.. ===========================================================================

===========================================
Final layout: power by load and clock trees
===========================================

1. Final layout
===============

The two targets were first written and run on an intermediate layout,
whose figures follow from section 2 on. They were run again on the final
layout of commit b428681 (final DEF MD5 ``0b4ed106``), with the slow
corner's SPEF (``final_slow.spef``, capacitance times 1.12) and each corner's
SPEF for the clock trees::

   make power-table POWER_DIR=build/power_table POWER_NETLIST=build/layout/final.v \
        POWER_LAYOUT=build/layout/final.def POWER_SPEF=build/layout/final_slow.spef
   make clock-report

The final figures are given in the following tables, power in mW and insertion delay in ns.

======== ========== ====== ========== =========== ======= =======
Load     Core cells SRAMs  Video pipe Clock trees Leakage Block
======== ========== ====== ========== =========== ======= =======
Full     22.516     16.452 1.892      7.450       0.065   41.222
White    8.240      1.502  1.892      4.499       0.065   11.996
Idle     0.803      0.021  1.892      1.598       0.063   3.078
======== ========== ====== ========== =========== ======= =======

The ratios are 3.6% at idle and 36.6% on the white band, against 15% and
40%.

=========== ====== ===== ========= ======== ====== ===== ================
Clock       Corner Sinks SRAM pins Earliest Latest Skew  Skew, registers
=========== ====== ===== ========= ======== ====== ===== ================
``clk``     slow   6664  24        2.903    4.055  1.152 0.472
``clk``     fast   6664  24        1.115    1.495  0.381 0.118
``vid_clk`` slow   278   0         1.454    1.509  0.055 0.055
``vid_clk`` fast   278   0         0.598    0.616  0.018 0.018
``tck``     slow   120   0         3.601    3.827  0.226 0.226
``tck``     fast   120   0         1.512    1.558  0.046 0.046
=========== ====== ===== ========= ======== ====== ===== ================

2. Intermediate layout
======================

Both tables were taken from one copy of the final routed layout, its
database ``09_final.odb``, netlist, DEF, SPEF and SDC, placed in
``build/handoff_power/layout`` after the finish stage had written them. The
layout was built on top of ``b96e7da`` from a working tree with changes
that were not committed, so it is named by its checksums. The activity
came from the testbench of the same working tree. The layout's own final timing
gave +0.808 ns of setup and +0.263 ns of hold at the slow corner and
+0.109 ns of hold at the fast corner.

=================== ==================================
File                MD5
=================== ==================================
``09_final.odb``    ``6084a2cb70f2be28b891845a2c132029``
``final.v``         ``0748abfe3f6e21bab81822f59f3a17f9``
``final.spef``      ``6ee0afe37138b09c994d0d95ffc0183d``
=================== ==================================

The commands were the following::

   L=build/handoff_power/layout
   make power-table POWER_DIR=build/power_table POWER_NETLIST=$L/final.v \
        POWER_LAYOUT=$L/final.def POWER_SPEF=$L/final.spef
   make power-table-test POWER_DIR=build/power_table POWER_NETLIST=$L/final.v \
        POWER_LAYOUT=$L/final.def POWER_SPEF=$L/final.spef
   make clock-report CLOCK_LAYOUT_DIR=$L CLOCK_REPORT_DIR=build/handoff_power/clock_report
   make power POWER_DIR=build/power_table/typical POWER_NETLIST=$L/final.v \
        POWER_LAYOUT=$L/final.def POWER_SPEF=$L/final.spef

Every call was given a ``POWER_DIR`` outside ``build/power``, because the
Makefile rewrites the activity stamp of that folder whenever the netlist
that it is given differs from the last one. The first ``make power-table``
took 1 min 53 s with the simulation of the three runs on the routed
netlist. A second call with the same netlist reused the activity files and
took 54 s.

3. Power at the slow corner
===========================

Power was computed by the timer from the routed netlist, its extracted
parasitics and the activity of each run's window, with the kit's
``slow_1p08V_125C`` views of the cells and of the four SRAM types. The
windows were 85.3 us of the halftone workload (``workload``), 68.2 us of a
mostly white band (``white``) and 25.0 us between bands with the clock
running (``idle``). Every one of the 161,136 annotated pins had activity.
The constraints were read behind the built tree, so the clocks were
propagated.

The power of each part is given in the following table, in mW. The core
cells are every standard cell on ``clk``, which is the specification's
figure. The clock trees are the buffers, inverters, clock gates and clock
muxes on the three clock nets, and they overlap the core cells and the
video pipe. Leakage is that of the whole block.

======== ========== ====== ========== =========== ======= =======
Load     Core cells SRAMs  Video pipe Clock trees Leakage Block
======== ========== ====== ========== =========== ======= =======
workload 22.051     16.452 1.873      7.587       0.065   40.771
white    8.490      1.502  1.873      4.928       0.064   12.260
idle     0.941      0.021  1.873      1.747       0.063   3.230
======== ========== ====== ========== =========== ======= =======

The SRAM views of the slow corner carry internal power and leakage of
their own at 1.08 V and 125 C, which the table script checks, so no figure
is marked as an estimate. Their internal power is one energy per access
for each state of the enables, which the timer weights by the enables'
share of high time.

The ratios of core-cell power against the workload are given in the
following table.

================ ========== ======= =======
Ratio            Core cells Limit   Verdict
================ ========== ======= =======
idle / workload  4.3%       <= 15%  meets
white / workload 38.5%      <= 40%  meets
================ ========== ======= =======

The clock trees are split by clock in the following table, in mW. The
3,227 tree cells were traced from the clock ports in the netlist (3,012 on
``clk``, 80 on ``vid_clk`` and 135 on ``tck``), and their sum matches the
timer's own clock group to the three figures that it prints.

======== ===== ======= =====
Load     clk   vid_clk tck
======== ===== ======= =====
workload 6.393 0.925   0.270
white    3.733 0.925   0.270
idle     0.552 0.925   0.270
======== ===== ======= =====

The video pipe and the ``vid_clk`` and ``tck`` trees draw the same power
in all three runs. In these runs the testbench keeps ``vid_clk`` and
``tck`` running and holds the video bus at 0, so the video figure is that
of its clock tree and still registers, and it leaves out the bus's own
data.

4. Against the typical corner
=============================

The project's own ratio check (``make power``) runs at the typical corner
with ideal clocks, and it was run on the same layout and activity. The
figures of both are given in the following table, in mW.

====================== ================= =================
Figure                 Typical, 1.20 V   Slow, 1.08 V
====================== ================= =================
Core cells, workload   27.464            22.051
Core cells, white      10.690            8.490
Core cells, idle       1.159             0.941
SRAMs, workload        20.185            16.452
Video pipe             2.384             1.873
Idle ratio             4.2%              4.3%
White ratio            38.9%             38.5%
====================== ================= =================

Dynamic power scales with the square of the supply, so the slow corner
gives about 0.8 of the typical figures. The leakage of the core cells is
0.040 mW at 125 C against 0.009 mW at 25 C. That is about 4% of the idle
figure, and the idle ratio moves from 4.2% to 4.3%. A slow-corner run with
ideal clocks gave 1.5% to 1.7% more core power at each load and the same
ratios to within a tenth of a point.

5. Clock trees
==============

``make clock-report`` times the final database with the final SPEF once
at each corner, each in a session that reads only that corner's views
(cells ``slow_1p08V_125C`` or ``fast_1p32V_m40C``, SRAMs ``slow_1p08V_125C``
or ``fast_1p32V_m55C``). The insertion delay of a sink is the arrival of the
rising edge at the clock port to a flop, latch or SRAM clock pin, taken
midway between its early and late arrival, so the 5% derate cancels out.
Clock gates and clock muxes are tree cells, not sinks. The figures are
given in the following table, in ns, where the sinks include the SRAM
pins.

====== ========= ===== ========== ======== ======== ======== ===================
Corner Clock     Sinks SRAM pins  Earliest Latest   Skew     Skew without SRAMs
====== ========= ===== ========== ======== ======== ======== ===================
slow   clk       6665  24         3.450    4.457    1.007    0.322
slow   vid_clk   278   0          1.371    1.430    0.060    0.060
slow   tck       120   0          3.962    4.047    0.085    0.085
fast   clk       6665  24         1.419    1.839    0.420    0.124
fast   vid_clk   278   0          0.592    0.630    0.037    0.037
fast   tck       120   0          1.753    1.785    0.032    0.032
====== ========= ===== ========== ======== ======== ======== ===================

The SRAM clock pins set the earliest ``clk`` arrival at both corners. At the
slow corner they arrive from 3.450 ns to 3.717 ns, up to 1.0 ns before the
latest register (``u_history_memory.capture_registers[6]``), and the flops
and latches alone lie within 0.322 ns. The falling-edge ``tdo`` register
sits behind an inverter and is timed from the same rising edge.

The script fails where a register clock pin is reached by no clock or a
clock reaches no sink. With a SPEF cut short it stopped at ``read_spef``
with a syntax error, and the target failed.

6. Failure cases of the table
=============================

``make power-table-test`` runs the table script on three bad inputs, and
the target fails if any of them passes. Each was refused as follows::

   missing: no activity file for idle: build/power_table/absent.saif
   cut: build/power_table/test/cut/idle.power:100: cannot read 'FILLER_0_1727 0.0 0.0 0.0'
   report: build/power_table/test/report/openroad.log: the power report of workload has no line for Total

The script also fails where an instance of the netlist has no power, where
the instances and the timer's total differ by more than 2%, and where a
clock net reaches a cell that is neither a tree cell nor a register.

7. Not checked
==============

The final SPEF holds the one nominal extraction of the finish stage, and
both tables use it. Sign-off times the slow corner with maximum and the
fast corner with minimum RC, so its clock latencies may differ a little.
The SRAM figures rest on the kit's scalar access energies, which were not
compared with any other model. The video pipe was not measured with
traffic on its bus, because no testbench run with traffic has a power
window. IR drop was not recomputed from these figures. The sign-off command was not run on this layout, and the layout
in ``build/layout`` was rebuilt after the copy was taken, so the tables
must be taken again on the layout that is handed in.
