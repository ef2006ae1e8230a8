.. ===========================================================================
.. handoff_views.rst : hand-off views and read-back of the timing models
.. ===========================================================================

=============================================
Hand-off views and read-back of the models
=============================================

1. Release build
================

The targets were first written and run on an intermediate layout, whose
record follows from section 2 on. In the release build they ran on a clean
checkout of commit bff9c43 after ``make signoff``::

   make handoff handoff-readback handoff-readback-test

All three ended with status 0 in 15 s. The manifest names commit
``bff9c4320e29768a59aff21a21973b40b74c2521`` without changes, and the
release views now include a SPEF for each corner. The sizes and MD5 sums of
the release views are given in the following table.

========================== ============ ==================================
File                       Bytes        MD5
========================== ============ ==================================
band_compressor.gds        64,570,970   af5643424c10a9afe70314833755a8a2
band_compressor.v          8,248,512    b31adbf32c9e5e58083f02174d1e2625
band_compressor.lef        192,923      e4e4c33176110e28174401afba50e5c1
band_compressor_slow.lib   923,435      318e2fca01bca8eeb0e49212339296e8
band_compressor_fast.lib   956,107      a0f660b9271add9f2fbd49700dd83143
band_compressor_slow.spef  71,962,737   6886efe46460e1b3046b9017de7c2e8e
band_compressor_fast.spef  71,962,737   fbac3ffd638ddb05e027b00a10f54196
band_compressor_func.sdc   5,986        e049e8922e3741fdb6601e0a41014e87
band_compressor_shift.sdc  4,704        ed04ed4759571d89a5e96a2d6e864f7f
band_compressor_bist.sdc   6,691        634444f72ae0a9812f7e3db8778508f6
========================== ============ ==================================

Every port group fitted its budget at both corners. The smallest margins
were the video inputs' hold at the fast corner (+0.123 ns) and the
compressed stream's input setup at the slow corner (+0.460 ns). The altered
model failed as required::

   FAIL cmp_*:output slow clock_to_output_max margin -2.205 ns at cmp_tvalid

The full table is in *Band compressor: integration notes*, section 12.3.

2. Intermediate run
===================

The hand-off views were collected by ``make handoff`` from a copy of the
final layout, with ``LAYOUT_DIR`` and ``HANDOFF_DIR`` set to a build folder
of their own, and no layout stage was rerun. The database is
``09_final.odb`` with md5 ``a1b4cfcc1142d940b537bd3d4b92d935``, the layout
after the ECO stage, built from commit ``b96e7da`` with uncommitted changes
to the flow. Its views are identical by md5 to those of the layout in
``build/layout`` at the time of the copy. ``make handoff-readback`` and ``make
handoff-readback-test`` then ran on the collected files.

An earlier call of the read-back in the same folder started from a copy of
an older layout. Because the flow's files had changed, make reran every
stage from the power grid on, and the rebuilt netlist, DEF, SPEF, abstract
and timing models were identical by md5 to those of the main build of the
same files. The flow therefore reproduces its views.

3. Views
========

The manifest (``manifest.csv`` beside the views) lists the files in the
following table, each with its size, md5, commit and source. The commit is
written as ``b96e7da9935be6cda5e64d606212bc78567cc83c-dirty``.

========================= ============ ================================== ===========================================
File                      Bytes        md5                                Content
========================= ============ ================================== ===========================================
band_compressor.gds       64,499,068   c0860cbe9e57f6c6c52da0320ee60036   Layout with the kit's cells and 13 SRAMs
band_compressor.v         8,170,603    84e56b82d00214e3d66b17156bc2a373   Routed netlist without fill cells
band_compressor.lef       192,957      38b73fb822a60b6f02930c35406f29f7   Abstract
band_compressor_slow.lib  944,398      76dde34a325e10902114119798a35c6a   Timing model, slow_1p08V_125C
band_compressor_fast.lib  963,496      cf3b9b6fd3bfa26afbc8a08527e6529a   Timing model, fast_1p32V_m40C
band_compressor.spef      72,268,636   6266ac18cf3a39214d01b6b3fa9b72d1   Parasitics, nominal RC, both corners
band_compressor_func.sdc  5,986        e049e8922e3741fdb6601e0a41014e87   Functional mode
band_compressor_shift.sdc 4,548        c936a6a0a6b063f13f6488c115ff8323   Scan shift mode
band_compressor_bist.sdc  6,691        634444f72ae0a9812f7e3db8778508f6   BIST mode, functional and BIST files merged
========================= ============ ================================== ===========================================

4. Parasitics
=============

The flow writes one SPEF, and it serves both corners. The kit's extraction
rules for this flow hold one nominal model. The kit also ships maximum,
nominal and minimum rules derived from Magic, which its own flow
configuration leaves unused. Each set was extracted once from the same
database, with the results in the following table.

=========================== ============ ============ ============ ============
Rules                       Total (pF)   Ground (pF)  Coupling     Resistance
                                                      (pF)         (Mohm)
=========================== ============ ============ ============ ============
Nominal, the flow's         632.4        259.9        372.5        2.48
Magic, nominal              1,697.8      345.7        1,352.0      2.50
Magic, maximum              1,888.7      391.0        1,497.7      2.80
Magic, minimum              1,511.9      299.8        1,212.1      2.20
=========================== ============ ============ ============ ============

The Magic sets spread by about 11% around their own nominal, but that
nominal has 3.6 times the coupling capacitance of the flow's rules. They
therefore describe another model, not the corners of the one the block was
closed with, and were not used. A parasitics-only run of the sign-off
command (``--only parasitics``, on an earlier layout of the same flow)
extracts with the flow's nominal rules and scales the capacitance by 1.12
for the slow corner and 0.88 for the fast one. The hand-off SPEF and both
timing models are at nominal RC, so the chip must apply its own RC corner
to the SPEF, and the slow model is slightly optimistic against sign-off.

5. Read-back
============

Each corner is read back in a session of its own: the technology LEF, the
kit's cell and SRAM LEFs, the block's abstract, the kit's Liberty and the
block's model. The abstract and the model give the same 372 signal pins
with the same directions. A generated wrapper instantiates the block once
with every port brought out, and links. It is timed with the block's own
clocks, drivers (``sg13g2_buf_4``) and loads (20 fF), propagated clocks and
zero external delays, so that each port's slack gives the model's arc at
the pin::

   ports: 372 in both views
   pix_valid          clk      rise  setup                    8.3300    -0.9510     9.2810

The port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin. The comparison therefore moves each arc
to the registers by the model's latest clock insertion, which is the late
arrival there. Checks that launch outside (input setup, output hold) take
it as it is. Checks that capture outside (input hold, output setup) take
the early arrival, the late one times 0.95/1.05, from the derates of the
constraints. Each group then fits when its margin is not negative: the
window less the setup uncertainty, the budget and the arc for setup, and
the budget less the hold uncertainty and the arc for hold.

The read-back gave the results in the following table, each for the worst
port of its group (``make handoff-readback``, database as in section 1).

================ ======= ==================== ====== ======= ========= ============ ====== ====== ======= ======
Ports            Clock   Check                Corner Pin arc Insertion Register arc Budget Window Margin  Result
================ ======= ==================== ====== ======= ========= ============ ====== ====== ======= ======
pix_*:input      clk     setup                slow   -0.951  3.449     2.498        3.30   8.33   +2.282  fits
pix_*:input      clk     hold                 slow   2.663   3.120     -0.458       0.00   0.00   +0.408  fits
pix_*:output     clk     clock to output, max slow   4.481   3.120     1.361        3.30   8.33   +3.419  fits
pix_*:output     clk     clock to output, min slow   4.398   3.449     0.949        0.00   0.00   +0.899  fits
cmp_*:input      clk     setup                slow   -0.278  3.449     3.171        4.20   8.33   +0.709  fits
cmp_*:input      clk     hold                 slow   2.444   3.120     -0.676       0.00   0.00   +0.626  fits
cmp_*:output     clk     clock to output, max slow   4.104   3.120     0.983        4.20   8.33   +2.897  fits
cmp_*:output     clk     clock to output, min slow   3.888   3.449     0.439        0.00   0.00   +0.389  fits
vid_in_*:input   vid_clk setup                slow   0.091   1.140     1.230        4.50   10.00  +4.019  fits
vid_in_*:input   vid_clk hold                 slow   0.555   1.031     -0.476       0.00   0.00   +0.426  fits
vid_out_*:output vid_clk clock to output, max slow   1.962   1.031     0.930        5.00   10.00  +3.820  fits
vid_out_*:output vid_clk clock to output, min slow   1.634   1.140     0.494        0.00   0.00   +0.444  fits
tms, tdi:input   tck     setup                slow   -1.850  4.037     2.187        16.00  40.00  +21.563 fits
tms, tdi:input   tck     hold                 slow   3.181   3.653     -0.472       0.00   0.00   +0.422  fits
tdo:output       tck     clock to output, max slow   4.298   3.653     0.646        16.00  20.00  +3.104  fits
tdo:output       tck     clock to output, min slow   4.294   4.037     0.256        0.00   20.00  +20.206 fits
pix_*:input      clk     setup                fast   -0.414  1.463     1.050        3.30   8.33   +3.730  fits
pix_*:input      clk     hold                 fast   1.127   1.324     -0.197       0.00   0.00   +0.147  fits
pix_*:output     clk     clock to output, max fast   1.875   1.324     0.551        3.30   8.33   +4.229  fits
pix_*:output     clk     clock to output, min fast   1.841   1.463     0.377        0.00   0.00   +0.327  fits
cmp_*:input      clk     setup                fast   -0.175  1.463     1.288        4.20   8.33   +2.592  fits
cmp_*:input      clk     hold                 fast   1.066   1.324     -0.258       0.00   0.00   +0.208  fits
cmp_*:output     clk     clock to output, max fast   1.744   1.324     0.420        4.20   8.33   +3.460  fits
cmp_*:output     clk     clock to output, min fast   1.660   1.463     0.197        0.00   0.00   +0.147  fits
vid_in_*:input   vid_clk setup                fast   -0.010  0.500     0.490        4.50   10.00  +4.760  fits
vid_in_*:input   vid_clk hold                 fast   0.274   0.453     -0.178       0.00   0.00   +0.128  fits
vid_out_*:output vid_clk clock to output, max fast   0.854   0.453     0.401        5.00   10.00  +4.349  fits
vid_out_*:output vid_clk clock to output, min fast   0.720   0.500     0.219        0.00   0.00   +0.169  fits
tms, tdi:input   tck     setup                fast   -0.829  1.736     0.906        16.00  40.00  +22.844 fits
tms, tdi:input   tck     hold                 fast   1.385   1.570     -0.185       0.00   0.00   +0.135  fits
tdo:output       tck     clock to output, max fast   1.859   1.570     0.289        16.00  20.00  +3.461  fits
tdo:output       tck     clock to output, min fast   1.856   1.736     0.121        0.00   20.00  +20.071 fits
================ ======= ==================== ====== ======= ========= ============ ====== ====== ======= ======

Every group fits its budget at both corners. The closest are the video and
TAP inputs' hold at the fast corner, with 0.128 ns and 0.135 ns, and the
compressed stream's inputs keep 0.709 ns of setup at the slow corner. ``tdo`` is launched on the
falling edge, so its window is half the ``tck`` period. ``rst_n``,
``vid_rst_n``, ``trst_n`` and ``scan_out`` have arcs but no port budget in
the functional constraints, and are listed without a verdict.

6. Reference latency
====================

The first version of the comparison took the latest insertion for every
check. On this database that gives the first column of the following
table, which on the capturing checks is up to 0.34 ns more optimistic than
the block's own port slack. That slack was read in a session of the layout
tool on the same database, with the functional constraints and the final
SPEF, one corner a session. Taking the early arrival for those checks
brings the read-back within 0.05 ns of it. Over every check the read-back
now lies at most 0.18 ns above the block's own slack on setup and 0.12 ns
on hold, and no group's verdict depends on the difference.

=================== ====== ================ ================ ================
Check               Corner Margin, latest   Margin, early    Block's own
                           insertion (ns)   insertion (ns)   slack (ns)
=================== ====== ================ ================ ================
pix_* input hold    slow   0.737            0.408            0.398
pix_* input hold    fast   0.286            0.147            0.166
cmp_* input hold    slow   0.955            0.626            0.620
cmp_* input hold    fast   0.347            0.208            0.228
cmp_* output setup  slow   3.226            2.897            2.865
cmp_* output setup  fast   3.599            3.460            3.470
tms, tdi hold       fast   0.300            0.135            0.183
=================== ====== ================ ================ ================

7. Test of the comparison
=========================

``make handoff-readback-test`` adds 5 ns to every clock-to-output table of
``cmp_tvalid`` in a copy of the slow model and reads it back. The comparison
then fails on that group alone, as the test requires::

   FAIL cmp_*:output slow clock_to_output_max margin -2.021 ns at cmp_tvalid
   readback: FAILED
   read-back test: the altered model fails as expected

8. Not checked
==============

The timing models are written from the functional constraints only, so the
scan ports' shift budgets are not in them, and ``scan_in`` has no arc. The
GDS and the netlist were collected but not read back, and the sign-off
command did not run on the collected views. The mode SDCs source the
sign-off command's port-budget procedures (``/opt/signoff/sdc.tcl``), which
the chip's timer must also have. The view sessions of the flow run on six
threads, above the four that this machine allows a job.
