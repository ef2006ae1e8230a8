.. ===========================================================================
.. release_notes.rst : releases of the band compressor, newest first
.. ===========================================================================

==============================
Band compressor: release notes
==============================

The band compressor is a flat hard block in IHP SG13G2, and each release
of it keeps the die, core, macro places and pins of release 1.0. The RTL
was changed after freeze for a failing test against the reference model
(design review DR-21), to take in the function of release 1.1, for the
power of release 1.3 and to hold each register value once in release 1.4,
and equivalence proves each change to keep the function unit by unit. The
README lists every release with its commit, its verdict and the commands
that rebuild it.

1. Work toward release 1.7
==========================

Release 1.7 mends two faults of the BIST request path in the RTL that every
product shares, adds the long-screen derivative (``band_compressor_rows32``)
and lays out all three products again. The 16-row products keep their
IDCODE ``0x2B4C1001``, outline, macro places, pins and port budgets, and
their scan chains are stitched again (*Band compressor: integration notes*,
section 9.2). Release 1.7's release build has not run, so no figure below
comes from one.

* A pixel word taken on the edge before the core takes a BIST run lost its
  hash-index search and insert, so tokens depended on input timing (design
  review BR-1). Such a word now keeps the core busy, and no run is taken on
  the next edge.
* A request written 0 and 1 during a run's march was never taken (BR-2).
  The low is now used up when a run is taken and given back when the run is
  abandoned, as *Band compressor: interface and coding*, section 7.2,
  states.
* A testbench of the project's own runs a word on each edge around a take
  against the reference model, and request lows through a run, at both
  history sizes (``make bench-bist-request-test``). It fails on each fault,
  which also stands as a fault of every sign-off configuration.
* The long-screen derivative holds 32 rows in eight 1024x32 macros, ``PY``
  takes 1 to 31 and its IDCODE is ``0x0B4C2001`` (interface section 10).
  The RTL takes the rows from one source macro, ``BAND_HISTORY_ROWS``, and
  ``make rows32-TARGET`` builds it with its own testbench, design file and
  sign-off configuration (block plan, section 13). Its lower channel is
  185.6 um so that its pin edges lie 0.8 um into a gcell row of the global
  router. The ``rtl`` check does not follow synthesis on its history request
  path, whose registers stand under ``[[retimed]]`` while the equivalence
  checker proves the netlists equal to the RTL.
* The compact derivative gives its SRAM clock pins no lead but on history
  banks 4 and 6, and sizes its early-register buffers to 2 for the clock
  slew limit (run record *Band compressor: release 1.7 on the mended BIST
  request path*).
* The hand-off views of every product were written and read back on the
  new layouts in the working folder (smallest margins +0.130, +0.084 and
  +0.073 ns, each on the video inputs' hold at the fast corner), not yet in
  a release build.
* Every target is met on every layout but the clock ways of joined
  registers (26 cells against 16, ``signoff/pending``). The idle ratios of
  the 16-row grades (3.4%) and the compact derivative's idle core-clock
  power (0.856 mW) now meet their targets.

The figures of the final layouts are given in the following table, from
the whole sign-off run of each configuration with ``--record`` and the
project's own checks in the same make calls (README, section 1).

=========================================== ================ ================ ================ ================
Figure                                      Block, 120 MHz   Block, 130 MHz   Compact          Long-screen
=========================================== ================ ================ ================ ================
Sign-off verdict                            29 of 30; faults 29 of 30; faults SIGNOFF PASS     SIGNOFF PASS
                                            passed alone     passed alone
Setup, every mode and corner                +0.963 ns        +0.323 ns        +0.412 ns        +0.418 ns
Hold, every mode and corner                 +0.116 ns        +0.116 ns        +0.075 ns        +0.077 ns
``power_mw`` (full load)                    42.446 mW        45.759 mW        41.951 mW        45.062 mW
Static IR drop at full load                 0.528%           0.569%           0.448%           0.464%
White band; idle core-clock power (typical) 32.7%; 0.827 mW  32.7%; 0.894 mW  33.5%; 0.856 mW  33.4%; 0.882 mW
``clk`` register skew (slow)                0.214 ns         same tree        0.284 ns         0.271 ns
Standard-cell area                          800,863 um2      same layout      793,631 um2      818,514 um2
Final DEF (MD5)                             ``a58b2190``     same layout      ``3cb40e79``     ``2f99cf74``
=========================================== ================ ================ ================ ================

2. Release 1.6
==============

Release 1.6 adds the compact derivative (``band_compressor_compact``)
beside release 1.5, whose layout it leaves unchanged. The derivative is the
function of 1.5 from the same RTL and netlist at 120 MHz, in a 3:2 die of
2,393.28 um by 1,595.52 um (3.819 mm2, against 4.626 mm2) at 65%
utilization, with 1.5's pins in the same order on the same edges. The run
record *Band compressor: compact derivative of release 1.6* gives the
floorplans tried, the path classes and every run that decided something.

* One flow builds both products. The outline, macro rows, pins, grid and
  placement figures of each stand in a settings file of its own, and ``make
  compact-TARGET`` builds the derivative under ``build/compact``. Release
  1.5's final DEF stayed ``fbd0e7ca`` through every change of the flow.
* The history block and corridor keep their sizes. The column gaps narrow
  to 48 um and 56 um, the east region to 321 um, and the code tables move
  into the band. Each pin group keeps its distance from the core edge its
  structure hangs from, so ``clk`` enters at the lower channel and the
  pixel pins face the band.
* Two faults of the smaller core were found on the layouts: a channel row
  whose rail got no strap vias (drop 1.33%, now cut), and a placement
  without the placer's timing repairs that overflowed. Power closed by
  weighing it in placement, a smaller SRAM clock lead and hold margins on
  routed wires suited to the derivative's goal of 0.
* ``make signoff`` signs off three configurations, and CI takes the
  derivative through placement with its own floorplan rules, pin order and
  region densities.
* A fresh review of the derivative's plan gave design review CD-6 to
  CD-17 beside CD-1 to CD-5.

The derivative's targets are given in *Band compressor: block plan*,
section 12.8, in the run record, section 5, and in the README, all from
the release build of commit 430bbab below.

=========================================== ================ ================ ================ ================
Figure                                      1.5, 120 MHz     1.5, 130 MHz     Derivative       Target of the
                                                                                               derivative
=========================================== ================ ================ ================ ================
Sign-off verdict                            SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS     PASS
Setup, every mode and corner                +0.881 ns        +0.241 ns        +0.451 ns        +0.30 ns
Hold, every mode and corner                 +0.129 ns        +0.129 ns        +0.085 ns        0
``power_mw`` (full load)                    42.463 mW        45.773 mW        41.970 mW        42.0 mW
Static IR drop at full load                 0.567%           0.613%           0.46%            1.6%
Utilization, cells and macros               53.6%            same layout      64.76%           64% to 66%
White band; idle core-clock power (typical) 32.9%; 0.870 mW  32.9%; 0.940 mW  32.6%; 0.880 mW  35%; 0.870 mW
                                                                              (missed)
Core-clock flops behind gates               98.8%            same layout      98.8%            98.5%
``clk`` register skew (slow)                0.223 ns         same tree        0.226 ns         0.30 ns
Standard-cell area                          802,750 um2      same layout      790,414 um2      826,000 um2
Spares, farthest core register              36 groups;       same layout      32 groups;       250 um
from a whole group                          193.1 um                          197.2 um
Pins                                        372, equal to    same views       372, same order  same as 1.5
                                            1.0 and 1.4                       as 1.5
=========================================== ================ ================ ================ ================

The release build ran on a clean checkout of commit 430bbab beside the
project's folder, with the lock beside it, an empty ``HOME`` and an empty
build folder (excerpt in ``tools/logs/release_1_6.txt``):

* ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (54 min 53 s) laid
  out release 1.5 again to its final DEF (MD5 ``fbd0e7ca``) and the
  derivative to build N's (MD5 ``a2a6de23``), and ended SIGNOFF PASS under
  the release bars on all three configurations: 31 checks each, goals, the
  two faults and record included; not applicable: frozen, rebuilt, levels.
  Every own check passed on each product's final netlist and layout
  ("sign-off: 0 failed").
* ``make handoff handoff-readback handoff-readback-test handoff-pins
  handoff-lef-1-4 compact-handoff compact-handoff-readback
  compact-handoff-readback-test compact-handoff-pin-order`` (5 min 44 s):
  1.5's views as in release 1.5 (smallest margin +0.127 ns at both grades,
  372 of 372 pins equal to 1.0's, the LEF equal to 1.4's and a moved pin
  failing); the derivative's port groups within their budgets at both
  corners (smallest margin +0.114 ns, ``vid_in_*`` hold at the fast
  corner), its altered model caught, and its 372 pins in 1.5's order on
  1.5's edges.

3. Release 1.5
==============

Release 1.5 has the function of release 1.4.1 on a new base and two speed
grades of the core clock, 120 MHz and 130 MHz, from one RTL and one layout
closed at 7.69 ns. The die, core, macro places, pins and scan chains are
those of 1.4, and the LEF's outline and pins equal 1.4's. The run record
*Band compressor: speed grade of release 1.5* gives the path classes of the
1.4 layout at 7.69 ns and of the final layout, the clock study and every
run that decided something.

* The 1.4.1 change is in ``rtl/``, ``model/`` and ``tb/``, and its patches,
  ECO configuration and variants left the source. The flag is an ordinary
  scan flop of the input stage on the framing gate's tree, and its
  synchronizer stages are placed like the other status bits'. The
  metal-only method stays for a later change (*Band compressor: block
  plan*, section 10.3).
* A testbench of its own (``make bench-held``) holds a word in the cycle
  after the band-start take and catches the late clear of design review
  DR-76, which passes every run of the locked testbench. It also drives a
  hold of DR-62 by a short row's padding. CI and ``make signoff`` run it,
  and both sign-off configurations plant the late clear as a fault.
* The constraints take the core period from ``CORE_PERIOD_NS``.
  ``signoff/band_compressor.toml`` signs off at 8.33 ns and
  ``signoff/band_compressor_130.toml`` at 7.69 ns, the latter with a design
  file whose ``clk`` runs at 7.69 ns, so that its bench, gate simulation
  and power run at 130 MHz.
* No RTL change was needed: every path class closed by synthesis,
  placement, the tree and sizing at 7.69 ns. The SRAM clock pins are built
  0.40 ns ahead of the registers for the history banks' read paths, and
  registers left early by the tree get a buffer ahead of their clock pins,
  which brings the ``clk`` register skew from 0.332 ns (1.4) to 0.223 ns.
* A fresh review of the speed grade's plan gave design review SG-1 to SG-4
  and DR-77 to DR-85.

The targets of release 1.5 are given in the following table beside
1.4.1's figures, from the release build of commit 4031e04 (DEF MD5
``fbd0e7ca``) and the own checks on its final netlist.

=========================================== ================ ================ ================ ================
Figure                                      1.4.1            1.5, 120 MHz     1.5, 130 MHz     Target 120 / 130
=========================================== ================ ================ ================ ================
Sign-off verdict                            SIGNOFF PASS     SIGNOFF PASS         SIGNOFF PASS         PASS / PASS
Setup, every mode and corner                +0.637 ns        +0.881 ns         +0.241 ns         +0.30 / +0.10 ns
Hold, every mode and corner                 +0.125 ns        +0.129 ns         +0.129 ns         0 / 0
``power_mw`` (full load)                    41.533 mW        42.463 mW         45.773 mW         43.0 / 46.5 mW
White band / idle (typical)                 31.4% / 3.4%     32.9% / 3.56%    32.9% / 3.55%    35% / 3.5%
Core-clock flops behind gates               98.8%            98.8%            same layout      98.5%
``clk`` register skew (slow)                0.332 ns         0.223 ns         same tree        0.30 ns
Standard-cell area                          786,850 um2      802,750 um2      same layout      826,000 um2
Spares, farthest core register              21 used;         36 whole groups; same layout      whole groups;
from a whole group                          421.7 um         193.1 um                          250 um
rtl and equiv                               pass             pass             pass             pass, no retimed
Pins against 1.0; LEF against 1.4           372 of 372;      372 of 372;      same views       equal
                                            equal            equal
=========================================== ================ ================ ================ ================

Every target of the specification holds at both grades: IR drop at 1.25
times each grade's power, DRC, LVS, scan shift through eight chains of 855
and 856 flops, BIST on every macro at the grade's clock, four-state, SRAMs
idle, coverage and mutants. The idle ratio of 3.56% misses the release's
3.5% and stands in ``signoff/pending`` with the three builds that were
tried.

The release build ran on a clean checkout of commit 4031e04 beside the
project's folder, with the lock beside it, an empty ``HOME`` and an empty
build folder (excerpt in ``tools/logs/release_1_5.txt``):

* ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (38 min 32 s) laid
  the block out again to the same final DEF (MD5 ``fbd0e7ca``) as the record
  run, and ended SIGNOFF PASS under the release bars on both
  configurations: 31 checks each, goals, the two faults and record
  included; not applicable: frozen, rebuilt, levels. Every own check passed
  at each grade where the clock enters and once elsewhere ("sign-off: 0
  failed").
* ``make handoff handoff-readback handoff-readback-test handoff-pins
  handoff-lef-1-4``: every port group within its budget at both corners at
  both grades (smallest margin +0.127 ns, ``tdi`` hold at the fast corner),
  the altered model caught, 372 of 372 pins equal to 1.0's, and the LEF's
  outline and 372 pins equal to 1.4's with a moved pin failing.
* CI (``.ci/run``) on a clean checkout of 4031e04 with an empty ``HOME``
  passed in 570 s.

4. Release 1.4.1
================

Release 1.4.1 is a change in the metal layers of release 1.4 (integration
notes, sections 13 and 14). STATUS bit 20 (``INPUT_HELD``) records whether
a pixel word was offered and not taken during a band, and the IDCODE reads
``0x2B4C1001`` (*Band compressor: interface and coding*, section 7.1). The
RTL, testbench, model and cases of 1.4 stay as they are, and the change
stands in ``eco/`` as patches that ``make`` applies to a copy. The run
record *Release 1.4.1: metal-only change on the 1.4 spares* gives the
points of difference, the spares and nets, the slack of each new path and
every run that decided something.

* The points of difference were found by a register-paired comparison of
  the patched synthesis with the base, and their inputs among the base
  nets by simulation of both netlists. Each point keeps its old logic and
  gains the new term (*Band compressor: block plan*, section 10.4).
* ``flow/metal_eco.tcl`` maps the change on 21 spare cells of eight
  groups, cuts and joins the nets, takes the used spares off their ties,
  gives the three used flops the RTL registers' names and routes the 56
  changed nets alone. No cell is added, moved or resized.
* The flag joins scan chain 2, so the chains stay balanced at 855 and 856
  flops. The new synchronizer sits beside the input stage on the ``tck``
  leaf of the other status bits' first stages.
* The first use of the method corrected the plan: a new term is judged by
  its own path, every clock gate on a new flop's clock path counts, long
  nets from a spare start at a buffer beside their driver, and the chain
  cut keeps the chains balanced. A fresh reading of the change gave design
  review DR-61 to DR-76.

The targets of release 1.4.1 are given in the following table with 1.4's
figures, from the release build of commit c0efb6a described below (the ECO's
final layout, DEF MD5 ``5fc3f2f9``, the same as that of the record run) and
the own checks on its netlist.

=========================================== ============== =============================== ===========================
Figure                                      1.4            1.4.1                           Target
=========================================== ============== =============================== ===========================
Frozen check (base layers, placement,       n/a            pass                            pass
pins, outline, clock tree)
Cells added / removed / moved / resized     n/a            3 / 3 / 0 / 0 (the renamed      0 / 0 / 0 / 0, renamed
                                                           spare flops)                    spares apart
Spare cells used                            0              21 in 8 groups                  as the plan
Nets rerouted                               n/a            57                              <= 112
rtl and equiv (patched RTL)                 pass           pass, no ``[[retimed]]``        pass
Setup, every mode and corner                +0.637 ns      +0.637 ns; the new paths        >= +0.30 ns
                                                           +2.36 ns and more
Hold, every mode and corner                 +0.125 ns      +0.125 ns                       >= 0
``power_mw``                                41.525 mW      41.533 mW                       <= 42.0 mW
White band / idle (typical)                 31.4% / 3.4%   31.4% / 3.4%                    <= 35% / <= 3.5%
Gated flops                                 98.8%          98.8%                           >= 98.8%
Scan                                        8 chains of    8 chains of 855 and 856, the    8 chains, flag in one,
                                            855 or 856     flag in chain 2, shift passes   shift passes
Pins against 1.0                            372 of 372     372 of 372                      372 of 372
=========================================== ============== =============================== ===========================

The release build ran in a clean checkout of commit c0efb6a beside the
project's folder, with the lock copied beside it, an empty ``HOME`` and an
empty build folder. ``make eco-signoff THREADS=8 SIGNOFF_FLAGS=--release``
rebuilt the 1.4 database, made the change and ran the whole sign-off on the
ECO configuration and the own checks on the ECO's final netlist (21 min 19 s
in all); ``make eco-handoff eco-handoff-readback eco-handoff-pins`` then
wrote and read back the hand-off views, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` ran the whole sign-off of the 1.4 configuration on
the rebuilt base (``tools/logs/release_1_4_1.txt``). It gave the following.

=============================== =====================================================
Run                             Verdict
=============================== =====================================================
Base layout                     final DEF MD5 ``97e49883``, bit for bit that of 1.4
ECO layout                      final DEF MD5 ``5fc3f2f9``, netlist MD5 ``6806383b``,
                                the same as the record run's
Sign-off of the ECO             SIGNOFF PASS: 32 checks passed, among them lock,
configuration, release bars     frozen (ports, pins, pin order, outline, placement,
                                base layers and clock tree: 0 changes outside the
                                listed exceptions), goals (3 cells added, 3 removed,
                                0 moved, 0 resized, 57 nets rerouted), record (27
                                figures within 2%), faults, drc, lvs, slack
                                (setup +0.637 ns, hold +0.125 ns), electrical, ir
                                (0.59%, VSS), equiv, rtl, crossings, gatesim (twelve
                                runs on both netlists from four start states),
                                coverage (99.45% / 96.6%) and mutants (29 of 30, 19
                                of 20). Not applicable: rebuilt, levels.
Sign-off of the 1.4             SIGNOFF PASS: 31 checks passed, record and goals
configuration, release bars     among them, on the rebuilt base; every own check
                                passes on its final netlist. Not applicable:
                                frozen, rebuilt, levels
Four-state, RTL and netlist     pass
Clock-enable activity           pass, 98.8% of 6,572 core-clock flops behind gates
Scan shift, eight chains        pass, chains of 855 and 856 flops read from the
                                netlist; 21 synchronizer first stages disturbed,
                                pass; the disturbance test fails as it must
BIST on the final netlist       pass on all 13 macros, the planted fault fails
                                ``link_1`` alone
BIST with the head plant, RTL   pass, the port A read fault fails ``head_0`` alone
Power ratios (typical)          pass, idle 3.4%, white 31.4% (0.801 and 7.435 of
                                23.687 mW)
SRAMs idle                      pass, none of 48 enables
Outline                         pass, die 1.5000
Gating report                   98 gates, worst enable setup +0.567 ns (slow),
                                hold +0.308 ns (fast), none failing or untimed
Reset depth                     4 to 7 buffers (4:603, 5:1061, 6:207, 7:63)
Clock report                    ``clk`` register skew 0.332 ns, ``tck`` 0.124 ns
Spare report, ECO layout        pass, 21 used spares connected, 0 of 7 rules failed;
                                farthest core register 421.7 um from a whole group
Bit 20 runs on the netlist      ``stalls``, ``reset_core`` and ``tap`` pass
Hand-off views and read-back    pass, every port group within its budget at both
                                corners (smallest margin +0.125 ns, video inputs'
                                hold, fast), and the altered model fails
Hand-off pins                   pass, frozen pins 372 of 372 with 0 problems; the
                                LEF's outline and 372 signal pins equal 1.4's (0
                                differences), and a moved pin fails the comparison
=============================== =====================================================

``make eco-variants`` on the patched RTL, run in the project's folder at
commit 3f77e66, which adds the target, builds seven changed versions of bit 20: the gate
enable without the widened term, no clear, a held configuration word setting
the bit, a reset value of 1, a clear by the BIST flush and the bit in
position 21 each fail at least one of the runs ``stalls``, ``reset_core`` and
``tap``, and a clear one cycle late passes all twelve runs, as design review
DR-76 lists. With the no-clear version listed as surviving, the target
fails.

5. Release 1.4
==============

Release 1.4 has the function of 1.3 and a new layout inside the die, core,
macro places and pins of 1.0, laid as a base for metal-only changes
(integration notes, sections 13 and 14). The testbench and cases are the
locked ones of 1.1. The run record *Release 1.4: base layout for
metal-only ECOs* gives the causes, the fixes and every run that decided
something.

* Registers that held the value of another are gone: 56 bits in 1.3, among
  them the history write address and match word (*Band compressor: block
  plan*, section 10.1). The sign-off rtl check now passes with no
  registers listed as moved, and ``make register-twins`` guards it. The
  changed units are proved equal to 1.3's RTL from reset
  (``make equiv-previous``).
* The core reset tree is built with its own repeaters, cut at the gaps of
  the macro rows and held before repair, so every reset pin is 4 to 7
  buffers from the mux (block plan, section 5.4.6).
* 36 groups of 17 spare cells with their own ties are placed by a query in
  the flow after scan stitching and fixed before detailed placement
  (block plan, section 10.2). Section 10.3 of the plan gives the method of
  the next, metal-only change, and a reading of both sections gave design
  review rows DR-46 to DR-60.

.. image:: spares.png
   :width: 600

The spare groups of the final layout of 1.4 are marked in red above
(``make spare-picture`` on the final DEF), beside the macros in grey and the
video corridor in blue.

The targets of the job are given in the following table beside 1.3's
figures, from the final layout of the release build.

========================================== =============== =============== =============== ===================================
Figure                                     1.3             1.4 target      1.4             Run
========================================== =============== =============== =============== ===================================
Sign-off rtl check                         pass with 12    pass with none  pass with none  sign-off rtl
                                           moved groups
Most buffers from the core reset mux       24              <= 12           7               ``make reset-depth``
Spare cells, share of synthesized cells    none            1% to 2%, full  1.88%, 36       ``make spare-report``
                                                           mix per group   groups, full
Farthest core register from a full group   none            <= 250 um       198.4 um        ``make spare-report``
Sign-off power at full load                41.868 mW       <= 42.0 mW      41.525 mW       sign-off power
Setup, every mode and corner               +0.506 ns       >= +0.30 ns     +0.637 ns       sign-off slack
Hold, every mode and corner                +0.129 ns       >= 0            +0.125 ns       sign-off slack
White band / full core power (typical)     31.0%           <= 35%          31.4%           ``make power``
Idle / full core power (typical)           3.2%            <= 3.5%         3.4%            ``make power``
Core-clock flops behind clock gates        98.8%           >= 98.8%        98.8%           ``make enable-activity``
``clk`` latest register insertion, slow    2.475 ns        <= 2.8 ns       2.263 ns        ``make clock-report``
``clk`` register skew, slow                0.268 ns        <= 0.30 ns      0.332 ns        ``make clock-report``: missed
Cells added by the layout, spares apart    15,725          <= 15,983       15,768          ``make added-cells``
Clock-tree power, full load, slow          5.231 mW        <= 5.2 mW       5.089 mW        ``make power-table``
Most cells by which the ways of two        25              <= 16           25              ``make clock-pairs``: missed
registers joined by a path differ
========================================== =============== =============== =============== ===================================

The release build ran in a clean checkout beside the project's folder with
the lock copied beside it and an empty ``HOME``. Its build folder started
empty at commit 955ba4a, where the layout and the hand-off views were made;
the checkout then moved to commit e092386, which adds only documents,
report scripts and the renewed ``runs/signoff.csv``, and no stage was
rebuilt there (``tools/logs/release_1_4.txt``). It gave the following.

=============================== =====================================================
Run                             Verdict
=============================== =====================================================
Sign-off, release bars          SIGNOFF PASS: 31 checks passed, among them lock,
                                record (27 figures within 2%), goals, faults, drc,
                                lvs, slack, clocks, electrical, ir, equiv, rtl (no
                                registers listed as moved), crossings, gatesim and
                                mutants (29 of 30, 19 of 20). Not applicable:
                                frozen, rebuilt, levels.
Layout                          final DEF MD5 ``97e49883``, the same as the project
                                build's
Four-state, RTL and netlist     pass
Clock-enable activity           pass, 98.8% of core-clock flops behind gates
Scan shift, eight chains        pass, and the synchronizer disturbance passes;
                                the disturbance test fails as it must
BIST on the final netlist       pass on all 13 macros, the planted fault fails
                                ``link_1`` alone
BIST with the head plant, RTL   pass, the port A read fault fails ``head_0`` alone
Power ratios (typical)          pass, idle 3.4%, white 31.4%
SRAMs idle                      pass, none of 48 enables
Outline                         pass, die 1.5000
Spare report, final layout      pass, 0 of 7 rules failed
Hand-off views and read-back    pass, every port group within its budget at both
                                corners (smallest margin +0.125 ns, video inputs'
                                hold, fast), and the altered model fails
Hand-off pins                   pass, outline and 372 signal pins equal 1.0's
Power table (slow), final       clock trees 5.089 mW at full load, block 36.822 mW
=============================== =====================================================

The ``clk`` register skew of the 1.4 layout, 0.332 ns, misses the plan's
0.30 ns and stands in ``signoff/pending`` after two attempts. ``make
equiv``, ``make equiv-previous`` (three units from reset), ``make
register-twins`` and the locked testbench pass on the 1.4 RTL. The known
weaknesses of 1.3 stand: the mutant survivors (design review, section 4),
the video bus held still in the power runs, and the video pipe's registers,
which lie up to about 480 um from a spare group.

The targets of the specification against the final layout of release 1.4
are given in the following table, from the release build of commit
e092386 (final DEF MD5 ``97e49883``).

=========================================== =============== ===================== ======================================
Target                                      Limit           Measured              Run
=========================================== =============== ===================== ======================================
Halftone input rate                         >= 0.75 words   1.000 words a cycle   sign-off bench, ``+test=workload``
Setup, every mode and corner                >= 0            +0.637 ns             sign-off slack
Hold, every mode and corner                 >= 0            +0.125 ns             sign-off slack
Slew, capacitance, fanout                   no pin over     none over, 28 items   sign-off electrical
Static IR drop at full load                 <= 1.6%         0.59% (VSS),          sign-off ir
                                                            0.31% (VDD)
DRC, LVS                                    clean           clean                 sign-off drc, lvs
Equivalence, crossings, constraints         pass            pass                  sign-off equiv, crossings, sdc
Cells (synthesis)                           <= 60,000       32,551                sign-off size
Outline                                     3:2 die         1.5000, 4.626 mm2     sign-off goals, ``make outline-check``
Pins                                        those of 1.0    372 of 372            floorplan check, ``make handoff-pins``
Core-clock flops behind clock gates         >= 90%          98.8%                 ``make enable-activity``
Idle power / full load                      <= 15%          3.4%                  ``make power`` (typical corner)
White-band power / full load                <= 40%          31.4%                 ``make power`` (typical corner)
No SRAM enabled while idle                  none            none of 48 enables    ``make sram-idle``
Scan shift through eight chains             passes          passes                ``make scan-shift``
Memory BIST on every macro                  passes          passes, planted fault ``make bist-netlist``,
                                                            caught                ``make bist-head-plant``
No unknown control output after reset       none            none                  ``make four-state``, ``four-state-netlist``
Line and branch coverage                    >= 90%          99.5% / 96.4%         sign-off coverage
Mutants caught, all / control               >= 85%, >= 70%  29/30, 19/20          sign-off mutants
=========================================== =============== ===================== ======================================

6. Release 1.3
==============

Release 1.3 has the function of releases 1.1 and 1.2 and a new layout
inside the die, core, macro places and pins of 1.0, so that integration
changes nothing but timing and power (integration notes, section 13). The
testbench and cases are the locked ones of 1.1.

* The power of the 1.2 layout was broken down by cause (``make
  power-breakdown``; *Band compressor: block plan*, section 6.2), and the
  changes were chosen from it (block plan, section 6.3).
* 284 of the 299 registers that sat behind the root gate alone, and were
  clocked in every cycle that it was open, on a white band too, now sit
  behind 18 new load gates and three widened unit gates. Each enable is
  high whenever a register behind it would change (block plan, section 6.5).
* The history write data reaches only the bank being written, so the other
  banks' data pins stay still.
* The input stage's slot flags are reset, so that the new enables are known
  from reset in four-state runs.
* The root gate and its enable register stand beside the clock mux, placed
  and held by the placement script, so that an idle core stops the trunk.
* Each changed unit is proved equal to its RTL of 1.2 from any power-up
  state (``make equiv-previous``), and every clock gate's enable is timed
  in each mode and corner (``make gating-report``). A reading of the plan
  against the requirements gave design review rows DR-36 to DR-45.

.. image:: clock_tree.png
   :width: 600

The core clock tree of release 1.3 is drawn above (``make clock-picture``).
Each tree cell is coloured by its level from the ``clk`` pin (blue 1 to 5,
green 6 to 8, orange 9 to 12, purple and pink 13 to 14) and joined to its
driver, over the macros, and the grey dots are register clock pins.

The targets of the job are given in the following table beside 1.2's
figures, from the final layout of the release build. The run record
*Band compressor: power work of release 1.3* gives the breakdown before
and after, each change's predicted and measured saving, and every run that
decided something.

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

The release build of commit 8b4947f on a clean checkout, with the lock
beside it and an empty ``HOME``, gave the following. The power table, clock
report, clock map and the other reports of the table above ran in the same
build after it.

=============================== =====================================================
Run                             Verdict
=============================== =====================================================
Sign-off, release bars          SIGNOFF PASS: 31 checks passed, among them lock,
                                record (27 figures within 2%), goals, faults, drc,
                                lvs, slack, clocks, electrical, ir, equiv, rtl,
                                crossings, gatesim and mutants (29 of 30, 19 of
                                20). Not applicable: frozen, rebuilt, levels.
Layout                          final DEF MD5 ``b18e132a``, the same as the project
                                build's
Four-state, RTL and netlist     pass
Clock-enable activity           pass, 98.8% of core-clock flops behind gates
Scan shift, eight chains        pass, and the synchronizer disturbance passes;
                                the disturbance test fails as it must
BIST on the final netlist       pass on all 13 macros, the planted fault fails
                                ``link_1`` alone
BIST with the head plant, RTL   pass, the port A read fault fails ``head_0`` alone
Power ratios (typical)          pass, idle 3.2%, white 31.0%
SRAMs idle                      pass, none of 48 enables
Outline                         pass, die 1.5000
Hand-off views and read-back    pass, every port group within its budget at both
                                corners (smallest margin +0.140 ns, video inputs'
                                hold, fast), and the altered model fails
Hand-off pins                   pass, outline and 372 signal pins equal 1.0's
=============================== =====================================================

The sign-off configuration lists the registers of the candidate generator's
stream-state gate, and those that read them, as moved by synthesis: the
sign-off rtl check compares them on random cycles (6 of 24,639 points),
because synthesis builds that gate's enable from registers that it finds
equal from reset on, and ``make equiv`` proves the netlist equal to the RTL
with registers free (*Band compressor tools*, section 3). The known
weaknesses of 1.2 stand: the mutant survivors (design review, section 4),
the video bus held still in the power runs, and the testbench's expected
output per case while the hash heads keep entries across a band start. The
core reset now has 331 of its 1,934 pins 10 to 24 buffers from its mux
(``make reset-depth``; 317 at 10 to 17 on the 1.2 layout), and recovery and
removal are met in every mode and corner.

7. Release 1.2
==============

Release 1.2 has the function of release 1.1 and a new layout inside the
die, core, macro places and pins of 1.0, so that integration changes
nothing but timing (integration notes, section 13).

* The four patches of release 1.1 are applied to ``rtl/`` and ``model/``,
  and ``tb/`` and ``tests/cases/`` are the locked ones. The ECO's patches,
  configuration and scripts are removed, since they no longer apply.
* The clock trees follow *Band compressor: block plan*, section 5.4: leaves
  filled toward the fanout limit of 8 over a span of 200 um at a slew aim
  of 150 ps, the SRAM clock pins balanced on their Liberty insertion delay
  as the three-arrival study chose (``make clock-sram-study``), and no skew
  bound that deepens the tree. A reading of the plan against the
  requirements gave design review rows DR-24 to DR-35.
* The core reset is a held tree of three levels (328 buffers, with
  repeaters on long nets) in place of chains of up to 32 buffers.
* Ties are merged over squares of 50 um (2,715 ties against 4,474), and
  spare setup slack is given back for power at the tree stage.
* Every signal pin is placed from a table of 1.0's pins. The first 1.2
  layouts placed the pins anew and moved 364 of 372 (DR-24); the floorplan
  check and ``make handoff-pins`` now hold the layout and the LEF abstract
  to the table.

The targets of the clock work are given in the following table beside 1.0's
figures, from the layout of commit 411f10d, which the release build rebuilt
unchanged (final DEF MD5 ``d786cbb0``). The run record *Band compressor:
clock trees of release 1.2* gives every run that decided something, the
SRAM arrival study and the attempts on power.

========================================== =========== =========== =========== ===================================
Figure                                     1.0         1.2 target  1.2         Run
========================================== =========== =========== =========== ===================================
``clk`` latest register insertion, slow    4.055 ns    <= 2.8 ns   2.409 ns    ``make clock-report``
``clk`` register skew, slow                0.472 ns    <= 0.30 ns  0.242 ns    ``make clock-report``
Cells from ``clk`` to any sink             27          <= 16       15          ``make clock-map``
Most cells by which two registers' ways    24          <= 16       16 or fewer tree builder (no CTS-0935)
differ
Tree cells on ``clk``                      3,012       <= 1,800    1,392       ``make clock-map``
Clock-tree power, full load, slow          7.450 mW    <= 5.2 mW   5.804 mW    ``make power-table``: missed
Sign-off power at full load                46.00 mW    <= 43.0 mW  43.658 mW   sign-off power: missed
White band / full core power (typical)     37.1%       <= 35%      36.9%       ``make power``: missed
Idle / full core power (typical)           3.5%        <= 3.5%     3.2%        ``make power``
Setup, every mode and corner               +0.258 ns   >= +0.30 ns +0.666 ns   sign-off slack
Hold, every mode and corner                +0.139 ns   >= 0        +0.128 ns   sign-off slack
Cells added by the layout                  19,182      <= 19,182   15,983      ``make added-cells``
========================================== =========== =========== =========== ===================================

The three misses stand in ``signoff/pending`` with their figures and
causes. Four layouts after the plan's tree aimed at power, each at a
different part of it: registers placed for their clock, slack given back
for power on routed wires, slack spent on area in placement, and slack
given back for power at the tree stage. Two gave back 0.12 to 0.13 mW and
two cost power. At full load the SRAMs draw 16.45 mW of the slow-corner
table's 39.19 mW, and the root gate's tree 1.79 mW whenever the root gate
is open, on the white band too; neither changes without the RTL. With the
power goal open, the sign-off command's release bars cannot pass, so the
release build's verdict is SIGNOFF FAIL, on that goal alone.

The release build of commit b4d4599 on a clean checkout, with the lock
beside it and an empty ``HOME``, gave the following.

=============================== =====================================================
Run                             Verdict
=============================== =====================================================
Sign-off, release bars          SIGNOFF FAIL: 30 checks passed, among them lock,
                                record (27 figures within 2%), faults, drc, lvs,
                                slack, clocks, electrical, ir, equiv, crossings,
                                gatesim and mutants (28 of 30, 18 of 20); goals
                                failed on ``power_mw`` (43.658 mW against 43.0),
                                which ``signoff/pending`` lists. Not applicable:
                                frozen, rebuilt, levels.
Layout                          final DEF MD5 ``d786cbb0``, the same as the project
                                build's
Four-state, RTL and netlist     pass
Clock-enable activity           pass, 98.8% of core-clock flops behind gates
Scan shift, eight chains        pass, and the synchronizer disturbance passes;
                                the disturbance test fails as it must
BIST on the final netlist       pass on all 13 macros, the planted fault fails
                                ``link_1`` alone
BIST with the head plant, RTL   pass, the port A read fault fails ``head_0`` alone
Power ratios (typical)          pass, idle 3.2%, white 36.9%
SRAMs idle                      pass, none of 48 enables
Outline                         pass, die 1.5000
Hand-off views and read-back    pass, every port group within its budget at both
                                corners (smallest margin +0.126 ns, video inputs'
                                hold, fast), and the altered model fails
Hand-off pins                   pass, outline and 372 signal pins equal 1.0's
=============================== =====================================================

The known weaknesses of 1.0.1 and 1.1 stand: four mutant survivors (design
review, section 4), the video bus held still in the power runs, and the
testbench's expected output per case while the hash heads keep entries
across a band start. The core reset has 300 of its 1,929 pins behind
repeaters 10 to 17 buffers from the mux, and the tree builder moves the
root gate 900 um from its enable register, whose clock-gating check is
timed and met (clock run record of 1.2, section 8).

8. Release 1.1
==============

Release 1.1 changes the function in two points. The status bits 15 to 19
clear when a band starts, so that firmware reads each band's errors alone,
and the IDCODE reads ``0x1B4C1001`` (interface specification, section 7.1).
It is a functional ECO on the routed database of 1.0. At its commit the RTL,
scripts and layout of 1.0 stay as they are, and the change stands as
patches in ``eco/`` that make applies to a copy. A scripted stage
(``flow/functional_eco.tcl``) copies the cones of the six changed registers
from the patched netlist into the 1.0 database, removes the logic left
without a load, places only the new cells, routes the touched nets again
and repairs slew and setup on the extracted wires. Its own sign-off
configuration (``signoff/band_compressor_eco.toml``) includes the same
locked limits, holds the 1.0 database as its frozen start and bounds the
size of the change. The run record *Release 1.1: functional ECO on 1.0*
records the ECO.

At commit a580b78 ``make signoff`` builds and signs off release 1.0 (1.0.1's
scripts), and ``make eco-signoff`` builds the 1.0 database if needed,
applies the ECO and signs off release 1.1. From release 1.2 on, the
function of 1.1 is in the source and the ECO's patches, configuration and
scripts are no longer in the repository; release 1.1 is rebuilt from its
commit.

The release build of commit a580b78 rebuilt the 1.0 database unchanged
(final DEF MD5 ``0b4ed106``) and the ECO's database with final DEF MD5
``a63fe45f``, the same as the ECO's earlier run in the project's own build.
Every own check passed on the ECO's final netlist, and the hand-off views of
1.1 read back with every port group within its budget at both corners. The
targets of the ECO's release run are given in the following table. The
figures that the ECO leaves as they are (outline, IR drop within 0.001%,
power ratios, coverage, mutants) equal those of release 1.0.

=========================================== =============== ===================== ======================================
Target                                      Limit           Measured, 1.1         Run
=========================================== =============== ===================== ======================================
Setup, every mode and corner                >= 0            +0.285 ns             sign-off slack
Hold, every mode and corner                 >= 0            +0.139 ns             sign-off slack
Slew, capacitance, fanout                   no pin over     none over, 28 items   sign-off electrical
Static IR drop at full load                 <= 1.6%         0.67% (VSS),          sign-off ir
                                                            0.31% (VDD)
DRC, LVS                                    clean           clean                 sign-off drc, lvs
Equivalence with the patched netlist        pass            7,023 registers       sign-off equiv
Frozen start kept                           pass            ports, pins, outline, sign-off frozen
                                                            placement, clock tree
Size of the change                          goals of the    260 added, 18         sign-off goals
                                            configuration   removed, 1 resized,
                                                            0 moved
Mutants caught, all / control               >= 85%, >= 70%  29/30, 19/20          sign-off mutants
Idle and white-band power / full load       <= 15%, <= 40%  3.5%, 37.1%           ``make power`` on the ECO's netlist
=========================================== =============== ===================== ======================================

The ECO's setup slack is 27 ps better than that of 1.0 in functional and
BIST modes, and hold is unchanged. Shift mode lost 16 ps of setup at the
slow corner (17.075 to 17.059 ns) and 8 ps at the fast, on the TAP's path
to ``tdo``, whose state register now also drives a buffer in front of the
IDCODE capture cone. Only a larger register, which would move, could take
this back, so it stands open with its figures.

9. Release 1.0.1
================

Release 1.0.1 keeps the RTL, the floorplan and the layout of 1.0. It
changes the following.

* ``make signoff`` lays the design out once. A stage stamp had hashed the
  synthesized netlist when make read the makefiles, before synthesis had
  written it, so the own checks' make calls found the stamp changed and laid
  the design out a second time. Stamps now hold committed files only.
* The hand-off SDC files are written by the timer from the final layout, one
  for each mode and corner, and read no other file (integration notes,
  section 12.2). The read-back reads them.
* The testbench predicts ``CONFIG_ERROR`` for ``S0`` and ``S1`` of 512 and
  more, at 511, 512 and 2**21-1. A tables case changes both code tables
  between the planes of one band, and the reference decoder applies each
  configuration word between planes as it arrives.
* The testbench lets the core reset fall after its synchronizer has risen.
  Before, a two-state simulator started that reset at 0 and never cleared the
  flops whose clock is gated in reset (the code tables, ``WIDTH`` and
  ``PY``). Every case wrote those before use, so nothing failed, but their
  reset values went untested. A defaults case now checks them after power-up
  and after a core reset.
* ``make bist-head-plant`` runs memory BIST on the RTL with a port A read
  fault on head bank 0, and the sign-off fault entry shows it failing on the
  change of mutant 97 (design review, section 4.3).

The verdict of each part of the 1.0.1 release build is given in the
following table. No layout stage ran after the sign-off verdict, and
the run record *Release 1.0.1 build* gives the log lines.

=============================== =====================================================
Run                             Verdict
=============================== =====================================================
Sign-off, release bars          SIGNOFF PASS: 31 checks passed, among them lock,
                                record, faults, drc, lvs, slack, electrical, ir,
                                equiv, crossings, gatesim and mutants (28 of 30,
                                18 of 20). Not applicable: frozen, rebuilt and
                                levels, which the configuration does not use.
Four-state, RTL and netlist     pass
Clock-enable activity           pass, 98.8% of core-clock flops behind gates
Scan shift, eight chains        pass, and the synchronizer disturbance passes
Scan disturbance test           the check fails on a scan flop and on ``tdo``, as
                                it must
BIST on the final netlist       pass on all 13 macros, the planted fault fails
                                ``link_1`` alone
BIST with the head plant, RTL   pass, the port A read fault fails ``head_0`` alone
Power ratios (typical)          pass, idle 3.5%, white 37.1%
SRAMs idle                      pass, none of 48 enables
Outline                         pass, die 1.5000
Hand-off views and read-back    pass, every port group within its budget at both
                                corners, and the altered model fails
=============================== =====================================================

Nothing was open in ``signoff/pending`` at release 1.0.1. The following
weaknesses were known and written down. Three mutants survive because no
port shows them in any mode, and a fourth is caught only by the project's
own check (design review, section 4). The video pipe's power is measured
with the video bus held still. One row of the run table could not be rebuilt
for its cell count. The testbench's expected output for cases played one
after another is that of each case alone, but the hash heads keep their
entries across a band start, so a case can code differently after another
band. The testbench resets the core after the defaults case for this reason.

10. Release 1.0
===============

Release 1.0 is the first release, built at commit bff9c43. Its release
build ended SIGNOFF PASS with 30 checks, and frozen, rebuilt, levels and
faults were not applicable. The layouts of 1.0 and 1.0.1 are identical
(final DEF MD5 ``0b4ed106``), with setup +0.258 ns, hold +0.139 ns and
46.0 mW at full load in the sign-off power analysis.

The targets of the specification are given in the following table against
the final layout of 1.0. The sign-off figures come from the whole run
``make signoff`` on a clean checkout of commit b428681, and the project's
own checks ran in that same build on the final netlist. The release build
of commit bff9c43 gave the same figures.

=========================================== =============== ===================== ======================================
Target                                      Limit           Measured, 1.0         Run
=========================================== =============== ===================== ======================================
Halftone input rate                         >= 0.75 words   1.000 words a cycle   sign-off bench, ``+test=workload``
Setup, every mode and corner                >= 0            +0.258 ns             sign-off slack
Hold, every mode and corner                 >= 0            +0.139 ns             sign-off slack
Slew, capacitance, fanout                   no pin over     none over, 28 items   sign-off electrical
Static IR drop at full load                 <= 1.6%         0.67% (VSS),          sign-off ir
                                                            0.31% (VDD)
DRC, LVS                                    clean           clean                 sign-off drc, lvs
Equivalence, crossings, constraints         pass            pass                  sign-off equiv, crossings, sdc
Cells (synthesis)                           <= 60,000       31,972                sign-off size
Outline                                     3:2 die         1.5000, 4.626 mm2     sign-off goals, ``make outline-check``
Core-clock flops behind clock gates         >= 90%          98.8%                 ``make enable-activity``
Idle power / full load                      <= 15%          3.5%                  ``make power`` (typical corner)
White-band power / full load                <= 40%          37.1%                 ``make power`` (typical corner)
No SRAM enabled while idle                  none            none of 48 enables    ``make sram-idle``
Scan shift through eight chains             passes          passes                ``make scan-shift``
Memory BIST on every macro                  passes          passes, planted fault ``make bist-netlist``
                                                            caught
No unknown control output after reset       none            none                  ``make four-state``, ``four-state-netlist``
Line and branch coverage                    >= 90%          99.4% / 96.3%         sign-off coverage
Mutants caught, all / control               >= 85%, >= 70%  28/30, 18/20          sign-off mutants
=========================================== =============== ===================== ======================================

The slow-corner power table gives idle 3.6% and white 36.6% of full load
(``make power-table``). Nothing was open in ``signoff/pending``. Four
mutants survive, because no port shows them in any mode, and the design
review argues each. The testbench's status prediction did not check
``CONFIG_ERROR`` for ``S0`` and ``S1`` values of 512 and more, which
release 1.0.1 added.
