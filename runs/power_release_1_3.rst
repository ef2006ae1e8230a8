.. ===========================================================================
.. power_release_1_3.rst : power work of release 1.3
.. ===========================================================================

=============================================
Band compressor: power work of release 1.3
=============================================

1. Scope
========

Release 1.3 keeps the function of releases 1.1 and 1.2 and the die, core,
macro places and pins of 1.0, and takes back power at the causes that the
layout of 1.2 could not reach: registers clocked in every cycle behind the
root gate alone, history write data that reached every bank, and a root
gate that the tree builder had moved away from its enable register. The
testbench and cases are the locked ones of 1.1. This record gives the power
of 1.2 by cause, each change with its predicted and measured saving, each
run that decided something, failed ones too, and the targets of the job.

Power figures at the slow corner come from the power table
(``make power-table``) and its breakdown by cause (``make
power-breakdown``) on the routed final layout, with the testbench's
workload and white runs as activity. The typical-corner ratios come from
``make power``, and ``power_mw`` from the sign-off command's power check.

2. Power by cause
=================

The breakdown of the 1.2 layout (commit 411f10d) is given in *Band
compressor: block plan*, section 6.2. The following table gives its classes
beside those of the final layout of 1.3, in mW at the slow corner. In 1.3
the load gates count as unit gates, so the registers that moved behind them
count in the first row.

========================================== ======= ======= ======= =======
Class                                      1.2     1.3     1.2     1.3
                                           full    full    white   white
========================================== ======= ======= ======= =======
Registers behind unit and load gates       9.312   9.693   1.984   2.162
Registers behind the root gate alone       1.302   0.071   1.207   0.074
History SRAMs                              8.555   8.169   1.352   1.280
Link SRAMs                                 4.093   4.093   0.036   0.036
Head SRAMs                                 3.675   3.675   0.046   0.046
``clk`` tree below the unit gates          2.681   2.867   0.575   0.620
``clk`` tree below the root gate alone     1.787   1.058   1.788   1.058
Timing-repair buffers (``rebuffer``)       2.803   2.687   0.625   0.652
Logic of synthesis                         1.431   1.414   0.463   0.462
Other (video and TAP registers and trees,  3.547   3.406   2.892   2.819
ungated branch, other added cells)
Block                                      39.186  37.133  10.968  9.209
========================================== ======= ======= ======= =======

3. Changes and their savings
============================

Each change of *Band compressor: block plan*, section 6.3, is given in the
following table with its predicted and measured saving in mW at the slow
corner. The measured saving is the difference of the rows of section 2
that the change acts on.

=========================================== ========= ========= ========= =========
Change                                      Predicted Measured  Predicted Measured
                                            full      full      white     white
=========================================== ========= ========= ========= =========
Root-alone registers behind load gates      -1.45     -1.39     -1.50     -1.64
(registers and the two ``clk`` tree rows)
History write data to the written bank      -0.40     -0.39     -0.06     -0.07
only (history SRAMs)
Root gate and its enable register beside    0         0         0         0
the clock mux                               (idle     (idle
                                            -0.2)     -0.06)
=========================================== ========= ========= ========= =========

The load gates saved at full load what was predicted, although their open
shares were higher than the registers' own change rates (a gate opens when
any of its registers changes): five of the 18 gates are open in more than
0.85 of the workload's cycles. The saving came instead from the registers'
own clock pins and the root gate's tree, which lost the leaves of 284
registers. On the white band the gates are open in 0.001 to 0.26 of
cycles.

The history data pins of port A draw 0.24 mW at full load against 0.63 mW
in 1.2. A bank's pins now return to 0 after each write, which costs two
changes per set bit and write where holding the last word would cost the
changes between words (design review DR-44); holding would need a register
per bank.

The root gate beside the mux stops the trunk from the mux on when the core
is idle, but the ungated branch (82 registers, the skid buffer among them)
now needs a trunk of its own from the mux, with eight buffers that delay it
to the gated registers' arrival. The idle ``clk`` tree draws 0.244 mW, of
which 0.234 mW is that branch.

4. Runs
=======

Each run below is named by what it changed. Synthesis takes about 10 s,
and a layout from synthesis to the final database about 15 minutes on six
threads.

==== ================================================ ===============================================
Run  What changed                                     What it decided
==== ================================================ ===============================================
S1   RTL with the load gates and the history data     Testbench 12 of 12 and four-state RTL pass;
     gating                                           the four-state run of the synthesized netlist
                                                      fails: ``pix_ready`` unknown from the first
                                                      word on
S2   Slot flags of the input stage reset              The unreset slot flags kept the P2 to P9 flag
                                                      gates' enables unknown. Four-state netlist
                                                      passes; the gate-level testbench runs pass
E1   Equivalence of the block against 1.2's RTL,      No answer after 129 s, 265 s and 680 s: the
     three jobs (plain, reset named, gates as         search found no relation between the
     enables)                                         registers at full size
E2   Equivalence unit by unit (``make                 Each of the 11 changed units equal to 1.2's
     equiv-previous``)                                RTL from any power-up state, 0.2 to 29 s each;
                                                      a stream-state enable without one term fails
L1   First layout of the RTL of S2 (before the run    Power table: clock trees 5.231 mW, block
     and colour gates dropped a redundant term)       37.133 mW; sign-off ``power_mw`` 41.868 mW,
                                                      setup +0.506 ns, hold +0.129 ns
L2   L1 with a tree slew aim of 200 ps in place of    Clock trees 5.250 mW, ``clk`` register skew
     150 ps, for smaller leaf drivers                 0.360 ns and latest insertion 2.643 ns: left
                                                      out
L3   L1 with the root gate and its enable register    Clock trees 5.118 mW, but the gain is in the
     at the centre of the gate's loads                ``vid_clk`` and ``tck`` trees (0.12 mW) and the
                                                      ``clk`` tree is 4.448 mW against 4.439 mW;
                                                      register skew 0.407 ns and latest insertion
                                                      2.821 ns: left out
L4   The committed RTL (commit c900f15 and later)     Kept: the same power table as L1; whole
                                                      sign-off runs below
W1   Whole sign-off run on L4 with ``--record``       Failed rtl and goals (below); the record
                                                      renewed
==== ================================================ ===============================================

The whole sign-off run with ``--record`` on the L4 layout (W1) failed two
checks. Its rtl check found 73 registers and 168 SRAM inputs whose next
states differ from the RTL's, in states that reset never reaches: an
equivalence job with registers paired by name points at the enable of the
candidate generator's stream-state gate, which synthesis builds from
registers that it finds equal, while ``make equiv`` proves the netlist
equal with registers free. The sign-off configuration now lists those
registers as moved by synthesis, and the rtl check alone then passed, 7 of
7, with 6 of 24,639 points on random cycles. Its goals check refused the
pending row of ``power_mw``, because the goal was met (41.868 mW), so the
row was removed before the release build. Its DRC took 61 minutes, against
21 in the release build.

The release build of commit 8b4947f on a clean checkout, with the lock
beside it and an empty ``HOME``, rebuilt the L4 layout unchanged (final DEF
MD5 ``b18e132a``) and ended SIGNOFF PASS under the release bars, with 31
checks passing, record (27 figures within 2%) and goals among them. Every
own check passed on its final netlist, the hand-off views read back within
every budget at both corners, and ``make handoff-pins`` passed. The figures
below and in section 2 come from that build.

5. Targets of the job
=====================

The targets of *Band compressor: block plan*, section 6.6, are given in the
following table beside 1.2's figures, from the final layout of the release
build.

========================================== =========== =========== =============== ===================================
Figure                                     1.2         1.3 target  1.3             Run
========================================== =========== =========== =============== ===================================
Sign-off power at full load                43.658 mW   <= 43.0 mW  41.868 mW       sign-off power
Clock-tree power, full load, slow          5.804 mW    <= 5.2 mW   5.231 mW        ``make power-table``: missed
White band / full core power (typical)     36.9%       <= 35%      31.0%           ``make power``
Idle / full core power (typical)           3.2%        <= 3.5%     3.2%            ``make power``
SRAMs, full load / white band, slow        16.451 /    reported    16.065 /        ``make power-table``
                                           1.502 mW                1.430 mW
History SRAMs, full load / white band      8.555 /     reported    8.169 /         ``make power-breakdown``
                                           1.352 mW                1.280 mW
Link, head and FIFO SRAMs, full load       4.093,      reported    4.093, 3.675,   ``make power-breakdown``
                                           3.675,                  0.129 mW
                                           0.128 mW
Core-clock flops behind clock gates        98.8%       >= 98.8%    98.8%           ``make enable-activity``
Setup, every mode and corner               +0.666 ns   >= +0.30 ns +0.506 ns       sign-off slack
Hold, every mode and corner                +0.128 ns   >= 0        +0.129 ns       sign-off slack
``clk`` latest register insertion, slow    2.409 ns    <= 2.8 ns   2.475 ns        ``make clock-report``
``clk`` register skew, slow                0.242 ns    <= 0.30 ns  0.268 ns        ``make clock-report``
Cells from ``clk`` to any sink             15          <= 16       14              ``make clock-map``
Most cells by which the ways of two        20          <= 16       25              ``make clock-pairs``: missed
registers joined by a path differ
Tree cells on ``clk``                      1,392       <= 1,800    1,498           ``make clock-map``
Cells added by the layout (all classes)    15,983      <= 15,983   15,725          ``make added-cells``
========================================== =========== =========== =============== ===================================

6. Findings of the 1.2 records
==============================

"Most cells by which two registers' ways differ" was given in 1.2 as 16 or
fewer, from the absence of the tree builder's warning CTS-0935, which it
gives above 16, while the clock map's bound over every pair of sinks was 20.
From 1.3 the target is judged over the register pairs that a data path
joins (``make clock-pairs``). By that measure a rebuilt 1.2 layout (final
DEF MD5 ``d786cbb0``, the release's) gives 20 cells, and 1.3 gives 25,
between the skid buffer on the ungated branch and the input stage's gated
registers, whose ways share only the clock mux. The tree builder warns of
19 on 1.3. The target of 16 is missed in both releases and stands in
``signoff/pending``. Every pair is timed with the derate on its whole clock
way, and setup and hold are met in every mode and corner.

The 1.3 layout changes the core reset tree, which has 1,934 pins (the five
slot flags added). By ``make reset-depth`` 331 pins are 10 to 24 buffers
from the core reset mux and the rest 5 to 9; on the rebuilt 1.2 layout the
same count gives 317 pins at 10 to 17. The 1.2 records gave 300, from a
count that is not in the repository. The statement of 1.2 therefore no
longer holds as written. Recovery and removal of every reset pin are timed
in every mode and corner by sign-off's slack check.

7. Not done and open
====================

The following stay open or were not done.

* The clock trees draw 5.231 mW at full load against the target of
  5.2 mW. Three layouts aimed at it (L1, L2, L3), and the one layout under
  5.2 mW missed the tree's skew and insertion targets. It stands in
  ``signoff/pending`` with its figure and cause.
* The clock ways of two registers that a data path joins differ by up to
  25 cells against the target of 16 (20 in 1.2). It stands in
  ``signoff/pending``.
* The equivalence of the whole block with 1.2's RTL gave no answer (E1).
  The 11 changed units are proved one by one; the units whose RTL did not
  change since 1.2 and the top module are not proved again against 1.2.
  The proof of the input stage and the history memory holds against a
  reference that carries the slot-flag reset and the history data gating
  (``tools/equiv_previous.patch``), each with its reason in the patch.
* The sign-off command's rtl check compares the registers of the candidate
  generator's stream-state gate, and those that read them, on random
  cycles (6 of 24,639 points), because synthesis builds that gate's enable
  from registers that it finds equal; ``make equiv`` proves the netlist
  equal to the RTL with registers free.
* A change enable held at 1 changes no function, so the sign-off mutant
  check proves such a mutant equivalent (mutant 105) and no test can catch
  it (design review DR-45).
* The path of ``scan_en`` into the clock gates' test enables is held by
  case analysis in every mode and so is timed in none, as in 1.2.
* Gating the SRAM clocks without an access and a read pin that follows the
  memory enable on history port B were left out (block plan, section 6.3),
  because the timer's product of pin duties would count most of their
  saving from reads that still take place.
* The video bus is held still in the power runs, as in earlier releases.
