.. ===========================================================================
.. speed_grade_1_5.rst : run record of the 130 MHz speed grade
.. ===========================================================================

===================================================
Band compressor: speed grade of release 1.5
===================================================

Release 1.5 is a new base that folds in release 1.4.1 and is signed off at
120 MHz and at 130 MHz on one layout, closed at 7.69 ns. The RTL is that of
1.4.1 (STATUS bit 20, IDCODE ``0x2B4C1001``), unchanged by this job: every
path class closed by synthesis, placement, the clock tree and sizing at
7.69 ns. The die, core, macro places, pins and chains are those of 1.4.
The figures name the run that made them. The flow's own timing (``make
path-classes``, ``make clock-report``) reads the flow's extraction, and
sign-off's figures are quoted as such.

1. The 1.4 layout at 7.69 ns
============================

The final layout of release 1.4 (its release build, DEF MD5 ``97e49883``)
was timed with the core period at 7.69 ns in every mode at both corners
before any change (``make path-classes PATHS_LAYOUT_DIR=`` that layout).
Each endpoint is put in the class of its worst path, and a class is below
goal where its slack is under +0.10 ns for setup or under 0 for hold. The
following tables give each class beside the final 1.5 layout.

======================== ===== ============== ========= =========== ============== ============== ==============
Class                    Ends  1.4 below goal 1.4 worst 1.4 deficit 1.5 below goal 1.5 worst 7.69 1.5 worst 8.33
======================== ===== ============== ========= =========== ============== ============== ==============
SRAM read                1408  14             -0.007    0.107       0              +0.338         +0.978
into SRAM                1638  2              +0.005    0.095       0              +0.264         +0.904
unit-gate enable         97    1              -0.073    0.173       0              +0.367         +1.007
root-gate enable         1     0              +4.726    0.000       0              +3.345         +3.985
match loop               438   0              +5.171    0.000       0              +1.235         +1.875
crossbar                 228   0              +0.838    0.000       0              +3.948         +4.588
ports: pixel stream      77    0              +0.518    0.000       0              +1.220         +1.861
ports: compressed stream 96    0              +0.149    0.000       0              +0.372         +1.012
ports: video bus         272   0              +3.823    0.000       0              +3.856         +3.856
ports: TAP               8     0              +3.261    0.000       0              +3.238         +3.238
ports: scan              16    0              +22.281   0.000       0              +21.852        +21.852
reset inputs             2318  0              +2.917    0.000       0              +2.709         +3.349
clock crossings          21    0              +5.814    0.000       0              +5.774         +6.414
BIST                     2111  0              +0.525    0.000       0              +1.390         +2.030
video pipe               404   0              +7.209    0.000       0              +7.031         +7.031
other                    11387 0              +0.237    0.000       0              +0.584         +1.224
======================== ===== ============== ========= =========== ============== ============== ==============

======================== ===== ============== ========= =========== ============== ============== ==============
Class                    Ends  1.4 below goal 1.4 worst 1.4 deficit 1.5 below goal 1.5 worst 7.69 1.5 worst 8.33
======================== ===== ============== ========= =========== ============== ============== ==============
SRAM read                608   0              +1.970    0.000       0              +2.009         +2.009
into SRAM                1638  0              +0.152    0.000       0              +0.152         +0.152
unit-gate enable         97    0              +0.308    0.000       0              +0.335         +0.335
root-gate enable         1     0              +0.877    0.000       0              +1.309         +1.309
match loop               530   0              +0.159    0.000       0              +0.165         +0.165
crossbar                 161   0              +0.171    0.000       0              +0.173         +0.173
ports: pixel stream      73    0              +0.205    0.000       0              +0.232         +0.232
ports: compressed stream 39    0              +0.210    0.000       0              +0.190         +0.190
ports: video bus         272   0              +0.134    0.000       0              +0.135         +0.135
ports: TAP               3     0              +0.173    0.000       0              +0.169         +0.169
ports: scan              16    0              +0.208    0.000       0              +0.256         +0.256
BIST                     2691  0              +0.159    0.000       0              +0.151         +0.151
video pipe               404   0              +0.187    0.000       0              +0.185         +0.185
other                    11496 0              +0.147    0.000       0              +0.140         +0.140
======================== ===== ============== ========= =========== ============== ============== ==============

The worst paths of the three classes below goal on the 1.4 layout were
history bank 5's port B output into the BIST collar's capture register
(-0.007 ns), a request register of the candidate generator into history
bank 4's memory enable (+0.005 ns) and the same register into the history
memory's capture load gate (-0.073 ns), all in functional mode at the slow
corner. Every other class had at least +0.149 ns (``cmp_tready`` into the
output FIFO's read pointer). Because each endpoint takes the class of its
worst path, the counts of the match loop, crossbar and other classes
differ between the layouts where that path changed class.

2. Changes
==========

No class needed an RTL change, so no register boundary moved and no proof
against replaced RTL was needed. The changes are in the constraints, the
flow and the sign-off configurations, each tied to its class.

========================================== ============================== ==========================================
Change                                     Class                          Result on the final layout, 7.69 ns
========================================== ============================== ==========================================
Core period as the constraints' variable;  every ``clk`` class            worst setup +0.264 ns (flow), +0.241 ns
synthesis and repair at 7.69 ns                                           (sign-off, section 5)
SRAM clock pins built 0.40 ns ahead of     SRAM read                      read +0.338 ns, leads 0.38 to 0.62 ns
the registers (``clock_sram_offset``)
Early registers given a buffer ahead of    register skew                  0.223 ns at the slow corner (0.443 ns
their clock pins, at the tree stage and                                   on the first build)
on extracted wires
None beyond the above                      into SRAM, unit-gate enable,   +0.264, +0.367 and +0.372 ns
                                           ``cmp_tready``
========================================== ============================== ==========================================

The first build at 7.69 ns kept the SRAM balance of 1.4. It met every class
(worst +0.185 ns, the read path into a BIST collar) but left the register
skew at 0.443 ns, because the builder delayed the history capture
registers for the read paths. The lead on the SRAM pins takes that job
from the tree.

The spare stage stopped twice on the new placement. A register of BIST
collar 9 was left by global placement in the 48 um gap between two hash
macros, where no free rows lie within 200 um, and the stage added groups
at it until the rows ran out. Such a register now gets no group of its own
and is left to detailed placement. The final spare report passes.

3. Clock study at 7.69 ns
=========================

Each row of the following table is one build of the tree stage and the
rest of the flow on the same placed design of the 1.5 RTL, timed with the
flow's own extraction. The offset is ``clock_sram_offset``, the bound is
``-max_skew``, and the windows are those of the early-register buffers at
the tree stage and in the routed repair.

===== ========= ===== ============ ======== ======== ========= ======= ===== ========
Build Offset    Bound Windows      Read     Into     Unit-gate Reg.    Tree  Hold
      (ns)      (ns)  (ns)         SRAM     SRAM     enable    skew    cells cells at
                                   (ns)     (ns)     (ns)      (ns)          SRAM
===== ========= ===== ============ ======== ======== ========= ======= ===== ========
A     library   none  none         +0.185   +0.728   +0.354    0.443   1,517 81
B     -0.40     none  none         +0.347   +0.724   +0.391    0.347   1,438 107
C     -0.40     none  none (1)     +0.346   +0.607   +0.414    0.338   1,438 107
D     -0.40     0.25  none         +0.319   +0.658   +0.484    0.298   1,558 132
E     -0.40     none  0.22         +0.340   +0.355   +0.341    0.308   1,438 107
F     -0.40     0.25  0.18         +0.323   +0.549   +0.322    0.281   1,558 133
G     -0.50     0.25  0.20         +0.384   +0.397   +0.330    0.193   1,603 97
H     -0.50     none  0.15 (2)     +0.560   +0.723   +0.529    0.371   1,502 16
I     -0.50     none  0.18         +0.367   +0.672   +0.599    0.302   1,502 101
J     -0.50     none  0.18, 0.25   +0.367   +0.268   +0.369    0.285   1,502 101
K     -0.50     none  0.18, 0.27   +0.367   +0.716   +0.627    0.299   1,502 101
L     -0.40     none  0.18, 0.27   +0.338   +0.264   +0.367    0.223   1,438 107
===== ========= ===== ============ ======== ======== ========= ======= ===== ========

(1) Useful skew set to 0. (2) Three rounds of buffers at the tree stage,
which chased the latest arrival upward: 1,118 buffers, kept out.

Build G met every target of timing and skew and was signed off in a whole
run with ``--record`` (section 5), but its 120 MHz power was 43.771 mW
against 43.0. Its tree had 386 buffers of size 8 and 111 of size 16 where
the unbounded trees had about 100 and 80. The core power of the workload
at 120 MHz, typical corner (``make power``), was 25.707 mW for G, 24.730
for J, 24.718 for K and 24.456 for L, so L was kept. Its routed repair
found no register outside its window and added no buffer.

4. Final layout
===============

The final layout is build L of section 3, rebuilt bit for bit by the
release build (final DEF MD5 ``fbd0e7ca`` in the record run). Its path classes at both grades
stand beside the 1.4 layout's in section 1: no endpoint is below the goal
of either grade, and the tightest classes at 7.69 ns are the paths into the
SRAMs (+0.264 ns, from a request address register of the candidate
generator to history bank 3's memory enable), the SRAM reads (+0.338 ns,
history bank 0 into its BIST collar), the unit-gate enables (+0.367 ns,
the history memory's capture load gate) and ``cmp_tready`` (+0.372 ns).
The lead and slack of each macro are in *Band compressor: block plan*,
section 11.2, and the endpoints under a spare change's cost in section
10.2.

Other figures of the final layout, each from the run named:

=============================================== ======================= =========================
Figure                                          Value                   Run
=============================================== ======================= =========================
``clk`` register skew, slow / fast              0.223 / 0.079 ns        ``make clock-report``
``clk`` latest register insertion, slow         2.654 ns                ``make clock-report``
``tck`` register skew, slow                     0.083 ns (1.4.1: 0.124) ``make clock-report``
Tree cells on ``clk`` added by the tree stage   1,438, and 6 buffers    tree stage report
                                                ahead of early
                                                registers
Hold cells at SRAM inputs / in all              107 / 404               tree stage report
Worst unit-gate enable, 120 / 130 MHz, slow     +1.007 / +0.367 ns      ``make gating-report``
Standard-cell area                              802,750 um2             sign-off ``cell_area_um2``
Spare groups; farthest core register            36; 193.1 um            ``make spare-report``
Joined register pairs' clock ways               28 cells (1.4: 25)      ``make clock-pairs``
Reset depth from the core reset mux             4 to 8 buffers          ``make reset-depth``
Scan chains                                     855 and 856 flops       ``make scan-shift``
=============================================== ======================= =========================

The flag of STATUS bit 20 (``u_input_stage.status_input_held``) is a scan
flop on a leaf of the framing gate's tree. The first stage of its
synchronizer stands on ``clknet_leaf_2_tck`` with the other five status
bits' first stages, within 40 um of them beside the input stage, and its
second stage on a ``tck`` leaf of the other second stages beside the TAP,
as for the other bits. Every SRAM port's BIST clock pin stands on the leaf
net of its functional clock pin (query of the final layout), so the BIST
reads, which the Liberty times from the functional pins, are timed right.
Build G had link bank 1's two pins on two leaves, 0.06 ns apart, and no
flow rule ties them.


5. Sign-off runs
================

Build L was signed off by one whole run of each configuration with
``--record`` (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit
04feb27, which wrote ``runs/signoff.csv``):

* ``band_compressor`` (120 MHz): SIGNOFF PASS, 30 checks, goals and the
  two faults included; setup +0.881 ns, hold +0.129 ns, ``power_mw``
  42.463 mW, IR drop 0.567% (VSS) at 1.25 times that power.
* ``band_compressor_130`` (130 MHz): SIGNOFF PASS, 30 checks; setup
  +0.241 ns, hold +0.129 ns, ``power_mw`` 45.773 mW, IR drop 0.613% (VSS),
  with the bench at 7.69 ns.

Not applicable in both: frozen, rebuilt, levels, and record (written). The
own checks of that command were stopped and run on the same layout by
hand, each target alone (all pass at both grades). The worst setup and
hold path of each mode and corner of these runs is given in the following
table (``make worst-paths``). Register names drop their cell suffix where
it does not fit; inputs are ports.

===== ===== =============== ===== ====== =================================================== ======================================================
Grade Mode  Corner          Check Slack  ns                                                  Start
===== ===== =============== ===== ====== =================================================== ======================================================
120   bist  fast_1p32V_m40C setup +2.772 cmp_tready                                          u_output_fifo.last_count[2]$_DFF_PP0_
120   bist  fast_1p32V_m40C hold  +0.129 vid_in_data[122]                                    u_video_pipe.first_stage[122]$_DFF_PP0_
120   bist  slow_1p08V_125C setup +0.881 u_candidate_generator.request_address[10]$_DFFE_PP_ u_history_memory.history_bank[3].bank.macro
120   bist  slow_1p08V_125C hold  +0.418 u_output_fifo.write_data_q[10]$_DFF_P_              u_output_fifo.buffer.macro
120   bist  typ_1p20V_25C   setup +2.146 cmp_tready                                          u_output_fifo.last_count[2]$_DFF_PP0_
120   bist  typ_1p20V_25C   hold  +0.242 vid_in_data[122]                                    u_video_pipe.first_stage[122]$_DFF_PP0_
120   func  fast_1p32V_m40C setup +2.772 cmp_tready                                          u_output_fifo.last_count[2]$_DFF_PP0_
120   func  fast_1p32V_m40C hold  +0.129 vid_in_data[122]                                    u_video_pipe.first_stage[122]$_DFF_PP0_
120   func  slow_1p08V_125C setup +0.881 u_candidate_generator.request_address[10]$_DFFE_PP_ u_history_memory.history_bank[3].bank.macro
120   func  slow_1p08V_125C hold  +0.418 u_output_fifo.write_data_q[10]$_DFF_P_              u_output_fifo.buffer.macro
120   func  typ_1p20V_25C   setup +2.146 cmp_tready                                          u_output_fifo.last_count[2]$_DFF_PP0_
120   func  typ_1p20V_25C   hold  +0.242 vid_in_data[122]                                    u_video_pipe.first_stage[122]$_DFF_PP0_
120   shift fast_1p32V_m40C setup +3.751 u_jtag_tap.tdo$_DFF_NP0_                            tdo
120   shift fast_1p32V_m40C hold  +0.140 u_prefix_coder.lookup_length_minus_one[7]$_DFF_P_   u_candidate_generator.p6_offset[13]$_DFF_P_
120   shift slow_1p08V_125C setup +3.390 trst_n                                              u_jtag_tap.g_flag_sync[3].u_sync.first_stage$_DFF_PP0_
120   shift slow_1p08V_125C hold  +0.418 u_output_fifo.write_data_q[10]$_DFF_P_              u_output_fifo.buffer.macro
120   shift typ_1p20V_25C   setup +3.702 u_jtag_tap.tdo$_DFF_NP0_                            tdo
120   shift typ_1p20V_25C   hold  +0.246 u_jtag_tap.data_shift[0]$_DFFE_PP0P_                u_jtag_tap.bist_request$_DFFE_PP0P_
130   bist  fast_1p32V_m40C setup +2.132 cmp_tready                                          u_output_fifo.last_count[2]$_DFF_PP0_
130   bist  fast_1p32V_m40C hold  +0.129 vid_in_data[122]                                    u_video_pipe.first_stage[122]$_DFF_PP0_
130   bist  slow_1p08V_125C setup +0.241 u_candidate_generator.request_address[10]$_DFFE_PP_ u_history_memory.history_bank[3].bank.macro
130   bist  slow_1p08V_125C hold  +0.418 u_output_fifo.write_data_q[10]$_DFF_P_              u_output_fifo.buffer.macro
130   bist  typ_1p20V_25C   setup +1.506 cmp_tready                                          u_output_fifo.last_count[2]$_DFF_PP0_
130   bist  typ_1p20V_25C   hold  +0.242 vid_in_data[122]                                    u_video_pipe.first_stage[122]$_DFF_PP0_
130   func  fast_1p32V_m40C setup +2.132 cmp_tready                                          u_output_fifo.last_count[2]$_DFF_PP0_
130   func  fast_1p32V_m40C hold  +0.129 vid_in_data[122]                                    u_video_pipe.first_stage[122]$_DFF_PP0_
130   func  slow_1p08V_125C setup +0.241 u_candidate_generator.request_address[10]$_DFFE_PP_ u_history_memory.history_bank[3].bank.macro
130   func  slow_1p08V_125C hold  +0.418 u_output_fifo.write_data_q[10]$_DFF_P_              u_output_fifo.buffer.macro
130   func  typ_1p20V_25C   setup +1.506 cmp_tready                                          u_output_fifo.last_count[2]$_DFF_PP0_
130   func  typ_1p20V_25C   hold  +0.242 vid_in_data[122]                                    u_video_pipe.first_stage[122]$_DFF_PP0_
130   shift fast_1p32V_m40C setup +3.751 u_jtag_tap.tdo$_DFF_NP0_                            tdo
130   shift fast_1p32V_m40C hold  +0.140 u_prefix_coder.lookup_length_minus_one[7]$_DFF_P_   u_candidate_generator.p6_offset[13]$_DFF_P_
130   shift slow_1p08V_125C setup +2.750 trst_n                                              u_jtag_tap.g_flag_sync[3].u_sync.first_stage$_DFF_PP0_
130   shift slow_1p08V_125C hold  +0.418 u_output_fifo.write_data_q[10]$_DFF_P_              u_output_fifo.buffer.macro
130   shift typ_1p20V_25C   setup +3.702 u_jtag_tap.tdo$_DFF_NP0_                            tdo
130   shift typ_1p20V_25C   hold  +0.246 u_jtag_tap.data_shift[0]$_DFFE_PP0P_                u_jtag_tap.bist_request$_DFFE_PP0P_
===== ===== =============== ===== ====== =================================================== ======================================================

The release build of commit 4031e04 on a clean checkout (``make signoff
THREADS=8 SIGNOFF_FLAGS=--release``, 38 min 32 s) rebuilt the same final
DEF and ended SIGNOFF PASS on both configurations under the release bars,
31 checks each with record compared, with the same figures; every own
check passed, and the hand-off read back within every budget at both
grades (*Band compressor: release notes*, release 1.5).

The worst setup path at the slow corner is the same at both grades, from a
request address register of the candidate generator into history bank 3,
0.64 ns apart. Hold is the same at both grades, since the period enters no
hold check.




6. Targets
==========

The targets of release 1.5 are given in the following table beside
1.4.1's figures. The sign-off figures are those of the record run of
section 5, which the release build repeats on the same layout.

=========================================== ============ ============== ============== ================
Figure                                      1.4.1        1.5, 120 MHz   1.5, 130 MHz   Target 120 / 130
=========================================== ============ ============== ============== ================
Sign-off verdict                            SIGNOFF PASS SIGNOFF PASS   SIGNOFF PASS   PASS / PASS
Setup, every mode and corner                +0.637 ns    +0.881 ns      +0.241 ns      +0.30 / +0.10 ns
Hold, every mode and corner                 +0.125 ns    +0.129 ns      +0.129 ns      0 / 0
``power_mw`` (full load)                    41.533 mW    42.463 mW      45.773 mW      43.0 / 46.5 mW
IR drop at 1.25 times full load             0.59%        0.567%         0.613%         1.6%
White band / idle (typical)                 31.4% / 3.4% 32.9% / 3.56%  32.9% / 3.55%  35% / 3.5%
Core-clock flops behind gates               98.8%        98.8%          same layout    98.5%
``clk`` register skew (slow)                0.332 ns     0.223 ns       same tree      0.30 ns
Standard-cell area                          786,850 um2  802,750 um2    same layout    826,000 um2
Farthest core register from a whole         421.7 um     193.1 um       same layout    250 um
spare group
rtl and equiv                               pass         pass           pass           pass, no retimed
Coverage, line / branch                     99.45/96.6%  99.45/96.6%    99.45/96.6%    90%
Mutants, all / control                      29/30, 19/20 29/30, 19/20   same RTL       85%, 70%
Pins against 1.0; LEF against 1.4           372 of 372;  372 of 372;    same views     equal
                                            equal        equal
=========================================== ============ ============== ============== ================

The idle ratio misses the release's 3.5% (``signoff/pending``, section 3).
Every other target is met at both grades, and every target of the
specification holds: DRC, LVS, scan shift through eight chains of 855 and
856 flops, BIST on every macro at the grade's clock (``make bist-netlist
GRADE=130`` runs ``clk`` at 7.69 ns), four-state on the RTL and the netlist,
and no SRAM enabled while idle.


7. What failed or went unchecked
================================

* The spare stage stopped twice on the 1.5 placement (a register of BIST
  collar 9 in the gap between two hash macros), and was fixed before the
  first layout.
* The first whole run of the 130 MHz configuration (build G) took its power
  from a bench at 8.33 ns, because the command runs the bench at the first
  clock's period of the design file; the configuration now names a design
  file with ``clk`` at 7.69 ns. The same run's 120 MHz configuration failed
  its power goal (43.771 mW against 43.0), which led to build L.
* The own checks of that run began to rebuild the layout, because the flow
  had changed since; they were stopped, and the own checks of the final
  layout ran on their own (all pass, both grades).
* Build H's three rounds of early-register buffers chased the latest
  arrival up and added 1,118 buffers; the tree stage keeps one round.
* Missed: the idle ratio of 3.56% (120 MHz) and 3.55% (130 MHz) against the
  release's 3.5% (``signoff/pending``); the clock ways of joined registers,
  28 cells against 16 (``signoff/pending``).
* Not covered by a rule: the pairing of each SRAM port's BIST and
  functional clock pins, read from the layout; the tree stage's power
  recovery down to 0.5 ns, under the metal-only screen of 0.60 ns.
* Not driven: the token-room route of DR-62's hold; a late clear of bit 20
  on an ungated clock. The late clear on the framing gate is caught.
* The path classes and the clock study use the flow's extraction, not the
  sign-off command's; sign-off's own slack is given in section 5.
* The netlist BIST run at 130 MHz has no delays, so it proves the sequence
  at the grade's clock; the timing of the BIST mode is the sign-off slack
  check's. The macros' Liberty gives no cycle time.
* The metal-only method was reworked for a change supplied in a folder, and
  ran only on a small stand-in database; it has not run on the 1.5 layout.
* The mutant survivors 19 and 98 of 1.4 remain.

