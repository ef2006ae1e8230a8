.. ===========================================================================
.. compact_1_6.rst : run record of the compact derivative
.. ===========================================================================

==================================================
Band compressor: compact derivative of release 1.6
==================================================

Release 1.6 adds a second product, the compact derivative
(``band_compressor_compact``), beside release 1.5. It is the function of
1.5 from the same RTL and netlist at 120 MHz, in a 3:2 die of 2,393.28 um
by 1,595.52 um at 65% utilization (*Band compressor: block plan*, section
12). The RTL did not change. Release 1.5's layout is built by the same flow
from its own figures, and its final DEF stayed ``fbd0e7ca`` after every
change of the flow. The figures below name the build that made them. The
flow's own timing reads the flow's extraction, and sign-off's figures are
quoted as such.

.. image:: ../doc/layout_compact.png
   :width: 300

The picture shows the derivative's routed layout (``make
compact-picture-final``).

1. Floorplans tried
===================

Every build ran the whole flow from the floorplan on the one netlist and
was judged at global route, then by sign-off's slack, power and IR checks
(``--only slack,electrical,power,ir,goals``). The first floorplan kept for
all later builds the outline, the macro rows with gaps of 48 um and 56 um,
the pins and the placement density of 62%, so the builds differ in the
settings named in the following table.

===== ================================== ======= ======= ========= ======== ====================================
Build Change from the build named        Setup   Hold    power_mw  IR drop  Decided
                                         (ns)    (ns)    (mW)
===== ================================== ======= ======= ========= ======== ====================================
A     First floorplan (SRAM offset       +0.276  +0.134  42.520    1.33%    Setup under +0.30 ns at a unit-gate
      -0.25 ns, routed repair to +0.35)                                     enable; drop on one rail; power
B     A without the placer's timing      --      --      --        --       Global route overflowed 3 edges,
      repairs                                                               setup -0.167 ns there: left out
C     A with the routed repair to +0.45  +0.387  +0.134  42.522    --       Setup met
D     C with slack spent on area         +0.424  +0.110  42.848    1.22%    Power rose: left out
F     C with rows cut within 0.5 um of   +0.398  +0.143  43.124    0.46%    Drop fixed; the new placement drew
      a halo                                                                 more clock power
E     F with power weighed in placement  +0.482  +0.136  42.161    0.46%    Clock wires 10% shorter: kept
G     F, weight 2                        +0.477  +0.112  42.466    0.46%    Left out
H     F, weight 3                        +0.425  +0.123  42.350    0.46%    Left out
J     E with the routed window for       --      --      --        --       Idle 0.878 mW, register skew
      early registers at 0.29 ns                                            0.299 ns: left out
K     E with the SRAM offset at -0.10    +0.458  +0.136  42.114    0.46%    Clock trees 0.08 mW lower
M     E with hold margins of 0.10 and    +0.531  +0.088  42.025    0.46%    Hold cells 0.15 mW lower
      0.06 ns on routed wires
N     K and M together                   +0.451  +0.085  41.970    0.46%    Kept: the final layout
O     N with the tree's hold margin at   +0.461  +0.081  42.019    0.46%    Left out
      0.06 ns
===== ================================== ======= ======= ========= ======== ====================================

Build C's drop was not kept, since its report was written over by F's.

The first floorplan routed with no violation. Its global route had the
tightest gcell at 117% of what detailed routing can fill, at the mouth of
the west-to-east gap in the lower channel, and 2.1% of the die above 100%,
against 118% and 1.7% for 1.5. Its unit-gate enable of the history capture
registers, from the candidate generator's request registers, read +0.276
ns at sign-off against +0.315 ns in the flow, so the routed repair's margin
rose from 0.35 ns to 0.45 ns.

Two faults of the smaller core were found on the layouts rather than in
the plan. The upper channel's lowest row lies with its rail 0.43 um above
the halo of the banks below, and the straps put no vias on it (PDN-0257 in
the grid stage), so that rail fed its row from the channel's ends and the
``VDD`` drop reached 1.33%. The row is now cut. Without the placer's
timing repairs (build B), placement saw ``scan_en`` and other nets with
thousands of pins unbuffered and put the paths 0.17 ns under the target.

Power was the last target to close. The layout's power is 71% macros and
flops, which the layout does not change, and the clock network drew 6.3
to 7.3 mW across the builds. A single row cut (F against C) moved it by
0.4 mW. Weighing power in placement lined registers up behind their clock
gates and kept the clock network near 6.4 mW in E, G and H. The SRAM lead
came down to what the read paths need (K), and the hold repairs on routed
wires to the derivative's goal of 0 with a margin (M). Together they gave
41.970 mW (N).

2. Regions at placement
=======================

The regions of the final layout at detailed placement are given in the
following table (``make compact-region-density``, bins of 40 um). The
placement of N is that of E, since the later changes start at the tree.

============== ========= ========= ======= ===== =================================
Region         Cells     Cells um2 Density Peak  Largest units
============== ========= ========= ======= ===== =================================
Corridor       437       18,491    9.8%    65%   video pipe
Upper channel  7,003     120,315   50.2%   92%   BIST collars, history ports
Lower channel  8,841     145,460   60.7%   82%   BIST collars, history ports
East region    10,955    201,348   48.9%   79%   token queue, matchers
Band west      3,317     68,624    47.3%   80%   code tables, input stage
Band middle    5,706     111,905   50.6%   81%   code tables, candidate generator
Band east      3,375     51,901    63.1%   84%   coder, packer, FIFO logic
Other rows     1,565     34,031    31.6%   71%   FIFO logic, token queue
============== ========= ========= ======= ===== =================================

The column gaps carried at most 138 and 201 routed wires on Metal2 and
Metal4 (69% and 87% of their tracks) on the final layout (``make
compact-gap-wires``), against 136 and 190 in 1.5's 80 um gaps (``make
gap-wires``).

3. Path classes
===============

The path classes of the derivative at placement (ideal clocks, wires
estimated from placement) and on the final layout, beside 1.5's final
layout at 8.33 ns, are given in the following table for setup (``make
compact-path-classes`` with ``PATHS_STAGE=05_detail`` and without, and
``make path-classes`` on 1.5). Placement has no tree, so its unit-gate
enables read the gates' full insertion as a loss, and its SRAM reads have
no lead.

======================== ===== ================= ================ =========
Class                    Ends  Derivative placed Derivative final 1.5 final
======================== ===== ================= ================ =========
SRAM read                1408  +0.183            +0.452           +0.978
into SRAM                1638  +0.754            +0.598           +0.904
unit-gate enable         97    -0.803            +0.564           +1.007
root-gate enable         1     +7.214            +5.138           +3.985
match loop               505   +1.010            +1.143           +1.875
crossbar                 190   +6.305            +1.872           +4.588
code-table look-up       84    +0.629            +0.663           +1.847
ports: pixel stream      78    +1.758            +1.663           +1.861
ports: compressed stream 97    +0.767            +0.778           +1.012
ports: video bus         272   +3.836            +3.788           +3.856
ports: TAP               8     +3.346            +3.213           +3.238
ports: scan              16    +23.290           +22.341          +21.852
reset inputs             2321  +3.571            +4.602           +3.349
clock crossings          22    +6.797            +7.028           +6.414
BIST                     2191  +1.470            +1.162           +2.030
video pipe               405   +7.200            +7.313           +7.031
other                    11124 +0.810            +0.755           +1.224
======================== ===== ================= ================ =========

The hold classes are given in the following table. At placement the hold
repair of the SRAM inputs and of the scan heads has not run.

======================== ===== ================= ================ =========
Class                    Ends  Derivative placed Derivative final 1.5 final
======================== ===== ================= ================ =========
SRAM read                608   +2.236            +2.154           +2.009
into SRAM                1638  -0.624            +0.099           +0.152
unit-gate enable         97    +0.127            +0.271           +0.335
root-gate enable         1     +0.228            +0.980           +1.309
match loop               510   +0.176            +0.139           +0.165
crossbar                 176   +0.182            +0.143           +0.173
code-table look-up       84    +0.174            +0.138           +0.196
ports: pixel stream      77    +0.187            +0.165           +0.232
ports: compressed stream 37    +0.216            +0.125           +0.190
ports: video bus         272   +0.104            +0.098           +0.135
ports: TAP               1     +20.107           +19.927          +0.169
ports: scan              16    -0.023            +0.160           +0.256
BIST                     2696  +0.170            +0.119           +0.151
video pipe               405   +0.181            +0.171           +0.185
other                    11413 +0.069            +0.092           +0.140
======================== ===== ================= ================ =========

The derivative, closed at 8.33 ns, keeps less slack than 1.5, which was
closed at 7.69 ns, in every class that the logic bounds. Its unit-gate
enable and SRAM paths keep between +0.45 ns and +0.60 ns, the code-table
look-up +0.66 ns (block plan, section 12.4) and the crossbar +1.87 ns.

4. Worst paths
==============

The worst setup and hold path of each mode and corner of the derivative's
record run are given in the following table (``scripts/worst_paths.py`` on
its timing reports).

===== ===== =============== ===== ======== ============================================================= ===================================================================
Grade Mode  Corner          Check Slack ns Start                                                         End
===== ===== =============== ===== ======== ============================================================= ===================================================================
120   bist  fast_1p32V_m40C setup +2.645   cmp_tready                                                    u_output_fifo.last_count[2]$_DFF_PP0_
120   bist  fast_1p32V_m40C hold  +0.085   u_jtag_tap.g_macro_fail_sync[6].u_sync.second_stage$_DFF_PP0_ u_jtag_tap.data_shift[8]$_DFFE_PP0P_
120   bist  slow_1p08V_125C setup +0.451   u_history_memory.history_bank[6].bank.macro                   u_memory_bist.g_collar[6].u_collar.g_port_b.b_capture[12]$_DFFE_PP_
120   bist  slow_1p08V_125C hold  +0.261   u_output_fifo.write_data_q[20]$_DFF_P_                        u_output_fifo.buffer.macro
120   bist  typ_1p20V_25C   setup +1.986   cmp_tready                                                    u_output_fifo.last_count[2]$_DFF_PP0_
120   bist  typ_1p20V_25C   hold  +0.168   u_jtag_tap.g_macro_fail_sync[3].u_sync.first_stage$_DFF_PP0_  u_jtag_tap.g_macro_fail_sync[3].u_sync.second_stage$_DFF_PP0_
120   func  fast_1p32V_m40C setup +2.645   cmp_tready                                                    u_output_fifo.last_count[2]$_DFF_PP0_
120   func  fast_1p32V_m40C hold  +0.085   u_jtag_tap.g_macro_fail_sync[6].u_sync.second_stage$_DFF_PP0_ u_jtag_tap.data_shift[8]$_DFFE_PP0P_
120   func  slow_1p08V_125C setup +0.451   u_history_memory.history_bank[6].bank.macro                   u_memory_bist.g_collar[6].u_collar.g_port_b.b_capture[12]$_DFFE_PP_
120   func  slow_1p08V_125C hold  +0.261   u_output_fifo.write_data_q[20]$_DFF_P_                        u_output_fifo.buffer.macro
120   func  typ_1p20V_25C   setup +1.986   cmp_tready                                                    u_output_fifo.last_count[2]$_DFF_PP0_
120   func  typ_1p20V_25C   hold  +0.168   u_jtag_tap.g_macro_fail_sync[3].u_sync.first_stage$_DFF_PP0_  u_jtag_tap.g_macro_fail_sync[3].u_sync.second_stage$_DFF_PP0_
120   shift fast_1p32V_m40C setup +3.704   u_jtag_tap.tdo$_DFF_NP0_                                      tdo
120   shift fast_1p32V_m40C hold  +0.085   u_jtag_tap.g_macro_fail_sync[6].u_sync.second_stage$_DFF_PP0_ u_jtag_tap.data_shift[8]$_DFFE_PP0P_
120   shift slow_1p08V_125C setup +3.453   u_jtag_tap.tdo$_DFF_NP0_                                      tdo
120   shift slow_1p08V_125C hold  +0.261   u_output_fifo.write_data_q[20]$_DFF_P_                        u_output_fifo.buffer.macro
120   shift typ_1p20V_25C   setup +3.619   u_jtag_tap.tdo$_DFF_NP0_                                      tdo
120   shift typ_1p20V_25C   hold  +0.168   u_jtag_tap.g_macro_fail_sync[3].u_sync.first_stage$_DFF_PP0_  u_jtag_tap.g_macro_fail_sync[3].u_sync.second_stage$_DFF_PP0_
===== ===== =============== ===== ======== ============================================================= ===================================================================

The worst setup path is a history bank's read into its BIST collar's
capture register (+0.451 ns), as in 1.5 at 7.69 ns. The worst hold path,
+0.085 ns at the fast corner, is the TAP's own, from the synchronizer of a
macro's fail bit into the data register on ``tck``.

5. Targets
==========

The targets of the derivative on its final layout, beside 1.5's figures at
120 MHz, are given in the following table with the run that made each.

The figures come from the release build of commit 430bbab (whole
sign-off run of each configuration under the release bars, the own checks
on each product's final netlist and layout, and the hand-off targets),
whose derivative layout is build N's (final DEF MD5 ``a2a6de23``).

================================== ================== ================== ================== ===========================
Figure                             1.5, 120 MHz       Derivative         Target             Run
================================== ================== ================== ================== ===========================
Sign-off verdict                   SIGNOFF PASS       SIGNOFF PASS, 31   SIGNOFF PASS       ``make signoff``
                                                      checks
Core / die area (mm2)              4.555 / 4.626      3.750 / 3.819      3.748 to 3.762 /   sign-off goals
                                                                         3.78 to 3.86
Die ratio                          1.5000             1.5000             1.5000 +- 0.0005   sign-off goals
Utilization, cells and macros      53.6%              64.76%             64% to 66%         ``make outline-check``
Setup, every mode and corner       +0.881 ns          +0.451 ns          >= +0.30 ns        sign-off slack
Hold, every mode and corner        +0.129 ns          +0.085 ns          >= 0               sign-off slack
``power_mw`` (full load)           42.463 mW          41.970 mW          <= 42.0 mW         sign-off power
Static IR drop at 1.25 x full load 0.567% (VSS)       0.46% (VSS)        <= 1.6%, plan      sign-off ir
                                                                         near 0.6%
White band, of full load (typical) 32.9%              32.6%              <= 35%             ``make power``
Idle core-clock power (typical)    0.870 mW (3.56%)   0.880 mW (3.7%)    <= 0.870 mW,       ``make power``
                                                      **missed**         <= 15%
Core-clock flops behind gates      98.8%              98.8%              >= 98.5%           ``make power``
``clk`` register skew (slow)       0.223 ns           0.226 ns           <= 0.30 ns         ``make clock-report``
Standard-cell area                 802,750 um2        790,414 um2        <= 826,000 um2     sign-off ``cell_area_um2``
Spares; farthest core register     36 groups;         32 groups;         <= 250 um          ``make spare-report``
from a whole group                 193.1 um           197.2 um
rtl and equiv                      pass               pass               pass, no retimed   sign-off rtl, equiv
Pins                               372                372, same names,   same as 1.5        ``make compact-handoff-
                                                      edges and order                       pin-order``
================================== ================== ================== ================== ===========================

Every other target of the specification holds on the derivative in the
same build: DRC and LVS clean, scan shift through eight chains of 855 and
856 flops, BIST on every macro, four-state with no unknown, no SRAM enabled
while idle, coverage and mutants, and the port budgets
read back from the hand-off views (section 7).

6. Hand-off views
=================

The release build's ``make compact-handoff compact-handoff-readback
compact-handoff-readback-test compact-handoff-pin-order`` wrote the
derivative's views under ``build/compact/handoff`` (GDS, netlist, LEF of
2,393.28 by 1,595.52 um, Liberty and SPEF at the slow and fast corners, SDC
by mode and corner, power figures and manifest) and read them back:

- Every port group fits its budget at both corners. The smallest margin is
  +0.114 ns, the ``vid_in_*`` hold at the fast corner, against +0.127 ns
  on 1.5 (``tdi`` hold at the fast corner). ``clk`` insertion is 2.005 to
  2.312 ns at the slow corner and 0.823 to 0.979 ns at the fast corner.
- The read-back with an altered timing model fails, as it must.
- 372 of 372 signal pins are in 1.5's order on 1.5's edges (pin order
  check, 0 problems).
- Power at the slow corner from the views: full load 37.685 mW, white band
  9.702 mW, idle 2.671 mW, of which the clock trees take 5.584, 3.254 and
  1.188 mW.

7. What failed or went unchecked
================================

- The idle core-clock power of 0.880 mW misses the derivative's target of
  0.870 mW (builds E, J and N), and stands in ``signoff/pending``.
- Power closes by 0.030 mW. A single row moved it by 0.4 mW between builds,
  so a later change of the derivative's layout must be judged again
  against the goal.
- Six path classes keep less than +0.80 ns, the screen for a metal-only
  change at 250 um from a spare group (block plan, section 12.7). No
  metal-only change was run on the derivative.
- The summary of 1.4's LEF that the pin comparison reads lost the closing
  bracket of each bus bit's name when it was written; the comparison adds
  it back.
- The TAP's logic sits at the lower channel's west end, about 1.6 mm from
  its pins, with ``tdo`` beside its pin.
