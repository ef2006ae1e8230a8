.. ===========================================================================
.. integration.rst : hand-off notes for chip integration
.. ===========================================================================

==================================
Band compressor: integration notes
==================================

1. Block
========

The band compressor is a flat hard block in IHP SG13G2. It codes the
halftone bands of a laser printer's image controller, and the print
engine's 136-bit video bus passes through it on its own clock. Its outline
is a 3:2 rectangle with its long side east-west, frozen at RTL freeze. The
die is 2,634.24 um by 1,756.16 um, and the core inside it 2,614.08 um by
1,742.58 um, with 10.08 um margins east and west, 7.56 um south and 6.02 um
north. The block uses Metal1 to Metal5 for signals
and Metal5 and TopMetal1 for its grid, so the chip may route over it on
TopMetal2 only.

Its function, ports and registers are specified in *Band compressor:
interface and coding*, and its floorplan and budgets in *Band compressor:
block plan*.

2. Pins
=======

Each interface has its pins on the edge given in the following table. The
floorplan sets the edge and, for the video bus, the corridor. Along the edge
the pin placer puts each pin next to the logic it serves, so the order
within a group is not fixed. The positions are those of the final layout
(``make layout`` at commit b428681, DEF MD5 ``0b4ed106``), measured from the
south-west corner of the die.

=================== ====== =============== ===================================== ===============================================
Interface           Edge   Layer           Place in the final layout             Pins
=================== ====== =============== ===================================== ===============================================
Pixel stream        West   Metal3          414 um to 463 um from the south edge  ``pix_valid``, ``pix_ready``, ``pix_config``,
                                                                                 ``pix_band_start``, ``pix_row_end``,
                                                                                 ``pix_plane_end``, ``pix_data``
Core clock, reset   West   Metal3          818 um from the south edge            ``clk``, ``rst_n``
Video in            North  Metal2, Metal4  Within the corridor, 11 um to 129 um  ``vid_clk``, ``vid_rst_n``, ``vid_in_side``,
                                           from the west edge                    ``vid_in_data``
Video out           South  Metal2, Metal4  Within the corridor, 24 um to 129 um  ``vid_out_side``, ``vid_out_data``
                                           from the west edge
Compressed stream   East   Metal3          98 um to 267 um from the south edge   ``cmp_tvalid``, ``cmp_tready``, ``cmp_tlast``,
                                                                                 ``cmp_tdata``
Scan                East   Metal3          734 um to 823 um from the south edge  ``scan_en``, ``scan_in[i]``, ``scan_out[i]``
TAP                 East   Metal3          754 um to 1,051 um from the south     ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,
                                           edge                                  ``test_mode``
Supplies            North, TopMetal1       Ten taps a rail, in section 3         ``VDD``, ``VSS``
                    south
=================== ====== =============== ===================================== ===============================================

On the north and south edges the placer puts pins on both vertical layers. The abstract LEF view gives the exact pin shapes of the
final layout, and it wins over this table.

3. Supply
=========

3.1 Taps
--------

Each rail (``VDD`` and ``VSS``) has ten pins on TopMetal1, five at the north
edge and five at the south edge. Each pin is the end of a TopMetal1 strap
that crosses the block from north to south, and it covers the strap's full
width of 10 um and its last 10 um at the die edge. The straps of a rail are
180 um apart. The centre of the first ``VSS`` strap lies 60 um east of the
core's west edge, and each regular ``VDD`` strap lies 90 um east of a
``VSS`` strap. Two more ``VDD`` straps stand inside the video corridor, 15 um
and 95 um east of the core's west edge. The grid stage of the final layout
reports 15 ``VSS`` straps and 16 ``VDD`` straps, and it puts the pins on the
outermost two straps of each rail and on three between them.

The centres of the taps are given in the following table, measured from the
west edge of the die. They follow from the grid settings and the core width
alone, and each north tap lies on the same strap as the south tap below it.

====== ==========================================================
Rail   Tap centres (um from the west edge)
====== ==========================================================
VDD    25.08, 520.08, 1,240.08, 1,780.08, 2,500.08
VSS    70.08, 790.08, 1,330.08, 2,050.08, 2,590.08
====== ==========================================================

The SRAM array supply (``VDDARRAY!``) is joined to ``VDD`` inside the block.
The block has no other supply pin.

3.2 TopMetal2 feed
------------------

TopMetal2 belongs to the chip, and the chip feeds each rail from it. The
chip must run its ``VDD`` and ``VSS`` on TopMetal2 over all twenty taps and
join each tap with TopVia2 inside the tap's 10 um by 10 um pin. The IR-drop
budget of *Band compressor: block plan*, section 9.8, feeds each tap strap
from both its ends, so every tap must be fed. Elsewhere the chip may route signals on
TopMetal2 over the block.

The block holds its static IR drop to 1.6% of 1.2 V at full load, measured
from its taps. This is 2% at 1.25 times full-load power. The chip's own drop
up to the taps adds to the block's and must be budgeted by the chip. The
current that the feed carries follows from the power figures of section 11.

4. Clocks and port budgets
==========================

The block has three primary clocks and no divided or forwarded clock. They
are given in the following table.

=========== ========= ============ =========================================================
Clock       Period    Edge         Use
=========== ========= ============ =========================================================
``clk``     8.33 ns   West         Core, 120 MHz, or 7.69 ns (130 MHz) in that speed grade.
                                   Asynchronous to the other two.
``vid_clk`` 10.0 ns   North        Video pipe, 100 MHz. Asynchronous to the other two.
``tck``     40.0 ns   East         TAP at 25 MHz, and scan shift in test mode
=========== ========= ============ =========================================================

Each clock pin is timed with 0.25 ns of setup and 0.05 ns of hold
uncertainty. The port budgets count from the mean clock arrival at the
block's own port registers. The chip must therefore balance its clock to
the neighbors against that arrival. The timing models' arcs include the
block's clock tree, and their insertion delays are given in section 12.3.

The port budgets are given in the following table, as external delays
outside the block. Every port is driven by an ``sg13g2_buf_4`` and loaded
with 20 fF.

================== ============= ==================== ================== ===================
Ports              Clock         Modes                Input (min, max)   Output (min, max)
================== ============= ==================== ================== ===================
``pix_*``          ``clk``       ``func``, ``bist``   0.0, 3.3 ns        0.0, 3.3 ns
``cmp_*``          ``clk``       ``func``, ``bist``   0.0, 4.2 ns        0.0, 4.2 ns
``vid_in_*``       ``vid_clk``   ``func``, ``bist``   0.0, 4.5 ns
``vid_out_*``      ``vid_clk``   ``func``, ``bist``                      0.0, 5.0 ns
``tms``, ``tdi``   ``tck``       all three            0.0, 16.0 ns
``tdo``            ``tck``       all three                               0.0, 16.0 ns
``scan_in``        ``tck``       ``shift``            0.0, 16.0 ns
``scan_out``       ``tck``       ``shift``                               0.0, 16.0 ns
================== ============= ==================== ================== ===================

From release 1.5 one layout serves two speed grades of ``clk``, 120 MHz
and 130 MHz. The chip picks the grade by the clock it gives the block. The
following table gives what differs between the grades and what does not.

========================== ================================== ==================================
View or figure             120 MHz                            130 MHz
========================== ================================== ==================================
``clk`` period in the SDC  8.33 ns                            7.69 ns
SDC files                  ``band_compressor_120_*.sdc``      ``band_compressor_130_*.sdc``
Power figures              ``band_compressor_120_power.rst``  ``band_compressor_130_power.rst``
Memory BIST run            about 85.5 us                      about 79 us
Liberty models             one set for both grades            the same
GDS, netlist, LEF, SPEF    one set for both grades            the same
Port budgets, ``vid_clk``, the same in ns                     the same
``tck``, scan shift
========================== ================================== ==================================

No arc of the Liberty models depends on the period, so the chip times the
models at its own clock. The other constraints of each SDC file are those
of the other grade.

``tdo`` is driven on the falling edge of ``tck``. The path from that edge to
the pin then has 40 - 16 - 0.25 - 20 = 3.75 ns. The read-back of the slow
timing model in section 12 gives ``tdo`` 3.1 ns of margin at the slow corner. The reset inputs are
bounded to one core period of wire with no hold check, and ``test_mode`` and
``scan_en`` are static.

5. Video bus
============

The video pipe has two register stages of 136 bits on ``vid_clk``, so
``vid_out_data`` and ``vid_out_side`` carry ``vid_in_data`` and
``vid_in_side`` exactly two ``vid_clk`` cycles later. The latency is fixed,
because both neighbors budget for it, and the pipe shares no logic with the
compressor. The core clock, the core reset and the core's traffic never
change it.

The bus passes through a corridor 120 um wide along the west edge, over the
full height of the block. The corridor holds no macro and no cell but the two
register stages. The first stage is placed at the north end beside the input
pins and the second at the south end beside the output pins, so the long
wire between them has a whole cycle. The chip's video bus should therefore
meet the block at the west end of the north edge and leave it at the west end
of the south edge.

6. Resets
=========

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock, so its clock must run for the release to
take effect. Each may be asserted alone while the other domains run, and the
releases are independent, so the order in which they rise, or their rising
together, is free. What each reset does alone is given in the following
table.

============== ================================================ ================================================
Reset          While asserted                                   After release
============== ================================================ ================================================
``rst_n``      Every core register clears. ``pix_ready``,       The core leaves reset on the second rising
               ``cmp_tvalid``, ``cmp_tdata`` and ``cmp_tlast``  edge of ``clk`` and clears the hash heads in
               are low. The configuration and code tables       the next 512 cycles, with ``pix_ready`` low.
               return to their reset values, the words in the   The first word is taken in the first cycle
               output FIFO and the status bits are lost, and a  that ``pix_ready`` is high. A BIST request
               running BIST stops with its result cleared. The  still high is not taken until it has been
               TAP and the video pipe run on.                   seen low.
``vid_rst_n``  Both video stages and ``vid_out_*`` are 0. The   The pipe leaves reset on the second rising
               core and the TAP run on.                         edge of ``vid_clk``. The first word sampled
                                                                after that leaves two cycles later, and
                                                                ``vid_out_*`` is 0 until then.
``trst_n``     The TAP is in Test-Logic-Reset with IDCODE       The TAP leaves reset on the second rising edge
               selected, the BIST request is 0, ``tdo`` is      of ``tck``. ``tms`` should be held high until
               low, and the status synchronizers and the scan   then, as IEEE 1149.1 asks, so the controller
               end registers (``scan_out``) are cleared. The    stays in Test-Logic-Reset. STATUS shows the
               core and the video pipe run on, and a running    core's bits again two ``tck`` edges later.
               BIST goes on to its end.
============== ================================================ ================================================

No port accepts a transfer while the logic behind it is in reset. In test
mode the reset synchronizers are bypassed, so the reset pins then reach the
registers directly and must be held high during shift and capture.

7. Configuration
================

The controller's firmware writes one configuration packet between planes
(*Band compressor: interface and coding*, section 3.3). Two choices affect
compression but never correctness. The screen shifts ``S0`` and ``S1``
should not both place their history reads in the bank of the word being
written. A stream reads column ``c + k`` of row ``r - PY``, with
``k = floor(S/32) + 1``, or ``k = S/32`` where ``S`` is a multiple of 32, and
that read lies in the written bank when ``k - PY`` is a multiple of 8. If it
does for both shifts and their ``k`` differ, stream 1 loses its read on every
word. The code tables should be fitted to the plane's symbol counts, as the
reference model does for the test cases.

A packet should end with ``pix_row_end`` on its last word. A packet that
arrives inside a plane is dropped up to that word or up to the next pixel
word, and sets ``CONFIG_IN_PLANE`` (*Band compressor: interface and coding*,
section 3.3).

8. TAP
======

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0001 in Capture-IR and selects IDCODE after ``trst_n`` and in
Test-Logic-Reset. Its instructions are given in the following table.

============ ======= ========= ===========================================================
Instruction  Code    Length    Data register
============ ======= ========= ===========================================================
IDCODE       0001    32        ``0x0B4C1001`` in releases 1.0 and 1.0.1, ``0x1B4C1001``
                               in 1.1 to 1.4, ``0x2B4C1001`` in 1.4.1 to 1.7 and
                               ``0x0B4C2001`` in the long-screen derivative
BIST_CTRL    0010    1         BIST request level, read back in Capture-DR
STATUS       0011    32        BIST result and error bits, read only
BYPASS       1111    1         Captures 0. Every code not listed above also selects it.
============ ======= ========= ===========================================================

The IDCODE holds part 0xB4C1 (0xB4C2 on the long-screen derivative) and
manufacturer 0, and its version field tells the releases apart. The error bits 15 to 19 of STATUS are sticky until
``rst_n`` in release 1.0. In release 1.1 the first pixel word of each band
also clears them, so that firmware reads each band's errors alone (interface
specification, section 7.1).

The block has no boundary-scan register, so code 0000 selects BYPASS and
not EXTEST. The manufacturer field of the IDCODE is 0 and carries no JEDEC
code. ``tdo`` changes on the falling edge of ``tck`` and is driven low
outside Shift-IR and Shift-DR. It has no high-impedance state, so a chip
that joins several TAPs on one TDO pin must select between them. The status
bits are specified in *Band compressor: interface and coding*, section 7.1.

9. Test
=======

9.1 Memory BIST
---------------

The BIST runs March C- with solid data (up w0, up r0 w1, up r1 w0, down r0
w1, down r1 w0, down r0) on all 13 macros at once, at the core clock. It
tests port A of every macro over 512 addresses and then port B of the
two-port macros. The FIFO's 256 words are tested in the same steps. A run
takes 10,255 core cycles: 4 to settle, 10,240 for the two passes and 11 to
drain and close, or about 85.5 us at 120 MHz.

A run is started and read through the TAP in the steps below.

1. Keep ``clk`` running and ``rst_n`` high. Stop the pixel stream after a
   plane end and let the receiver take every word of the compressed stream.
   The core takes a request only with no plane open and the pipeline, the
   FIFO and the output register empty.
2. Select BIST_CTRL and write 0, unless the request is known to be low, as
   it is after ``trst_n``. The core takes a request only after it has seen
   it low since its own reset and since the start of its previous run.
3. Write 1 to BIST_CTRL. The core starts the run in its first idle cycle.
   ``pix_ready`` is then low for the run and for the 512 cycles of head
   clearing that follow it.
4. Select STATUS and read it until bit 0 (``BIST_DONE``) is 1. Until then
   bits 14 to 0 read 0.
5. Read the result from the same word. Bit 1 (``BIST_FAIL``) is 0 when
   every macro passed, and bits 14 to 2 mark the macros that failed.
6. Write 0 to BIST_CTRL, so that the next run can be requested.

The fail bits of STATUS are given in the following table.

========= ===========================
Bits      Macro
========= ===========================
2 to 9    ``history_bank[0..7]``
10, 11    ``hash_head[0..1]``
12, 13    ``hash_link[0..1]``
14        ``output_buffer``
========= ===========================

The result holds until the next run starts or ``rst_n``. A ``trst_n`` does
not clear it, and STATUS shows it again after the TAP's release. A run keeps
the configuration, the code tables, the row number and status bits 15 to 19.
It clears the history's row-valid flags, so the next plane refers to no row
written before the run.

9.2 Scan
--------

The block has eight scan chains, chain ``i`` from ``scan_in[i]`` to
``scan_out[i]``, stitched by location after global placement. The chains of
each product as built are given in the following table.

=========================== =============== ====== ======== ====== ==========
Product                     Chains          Length Chains   Length Scan flops
=========================== =============== ====== ======== ====== ==========
16-row block, both grades   0, 1, 4, 5, 6   856    2, 3, 7  855    6,845
Compact derivative          0, 1, 4, 5, 6   856    2, 3, 7  855    6,845
Long-screen derivative      0 to 2, 4, 5, 7 862    3, 6     861    6,894
=========================== =============== ====== ======== ====== ==========

The stitch stage of the layout lists each chain with its length and its
first and last flop, and the test program takes the lengths from that list
for the final layout. The TAP, its reset synchronizer and the chain end
registers are not scanned.

Each chain begins and ends in a register clocked by ``tck`` directly, next to
the test pins. A lockup latch, transparent while ``tck`` is low, sits between
the head register and the first flop and between the last flop and the tail
register. The layout adds one more at each point where a chain passes
between the core and video clock trees. The chain flops see ``tck`` through the clock muxes and
the trees, later than the end registers, and the latches absorb that skew.
The scan data entering the chain, and leaving each added latch, passes an
AND gate with ``scan_en``, and the tail register loads 0 while ``scan_en``
is low.

A chain of ``N`` flops gives the latencies in the following table, counted
in rising edges of ``tck`` with ``scan_en`` high.

=================================================== ===========
Transfer                                            Edges
=================================================== ===========
``scan_in`` to flop ``k`` of the chain              ``k + 1``
Full load of the chain                              ``N + 1``
Captured value of the last flop to ``scan_out``     1
Captured value of the first flop to ``scan_out``    ``N``
``scan_in`` to ``scan_out``                         ``N + 2``
=================================================== ===========

The chains are run in the steps below.

1. Assert ``rst_n`` and ``vid_rst_n``, set ``test_mode`` high, and release
   both resets. ``test_mode`` switches the roots of the core and video trees
   to ``tck``, and it must change only while the resets are asserted or the
   clocks are stopped, because the clock muxes are plain multiplexers.
2. Hold ``rst_n``, ``vid_rst_n`` and ``trst_n`` high and ``tms`` high. The
   TAP shares ``tck``, and ``tms`` high keeps it in Test-Logic-Reset.
   ``clk`` and ``vid_clk`` reach no register in test mode.
3. Shift with ``scan_en`` high at up to 25 MHz. ``scan_in`` is taken on the
   rising edge of ``tck`` and ``scan_out`` changes after it, both within the
   16 ns budgets of section 4. Every clock gate is open while ``scan_en`` is
   high.
4. Capture with ``scan_en`` low for one or more ``tck`` pulses. Each clock
   gate then follows its own enable, which the pattern sets.
5. Unload with ``scan_en`` high again, overlapped with the next load.
6. Leave test mode as it was entered, with both resets asserted.

In mission mode the chip must tie ``test_mode`` and ``scan_en`` low.

10. Clock insertion delays
==========================

The insertion delay of each clock tree, from the clock pin to the clock pins
of its flops, latches and SRAMs, is given in the following table in ns for
release 1.7. It is the same at both grades, since the period enters no
delay. Each figure is the rising-edge arrival midway between early and
late arrival, with the final layout's parasitics of the corner (``make
clock-report`` on the final layout of release 1.7 at each grade, each corner
in a session of its own).

=========== ====== ===== ========= ======== ====== ===== ================
Clock       Corner Sinks SRAM pins Earliest Latest Skew  Skew, registers
=========== ====== ===== ========= ======== ====== ===== ================
``clk``     slow   6599  24        1.849    2.526  0.677 0.214
``clk``     fast   6599  24        0.747    1.010  0.263 0.083
``vid_clk`` slow   278   0         1.235    1.280  0.045 0.045
``vid_clk`` fast   278   0         0.501    0.517  0.015 0.015
``tck``     slow   122   0         2.400    2.482  0.083 0.083
``tck``     fast   122   0         1.049    1.111  0.062 0.062
=========== ====== ===== ========= ======== ====== ===== ================

The SRAM clock pins are the earliest sinks of ``clk``, because the tree
builds them 0.40 ns ahead of the registers (*Band compressor: block plan*,
sections 5.4.3 and 11.2). At the slow corner they arrive from 1.849 to
2.016 ns and the registers from 2.312 to 2.526 ns, so the SRAM pins lead
the registers by 0.30 to 0.68 ns. The SRAM read paths take this lead as
useful skew, and the sign-off timing includes it. The ``SRAM pins`` column
counts the macros' functional clock pins. On the final layout each macro's
BIST clock pins hang on the same nets. In release 1.5 the latest register
arrived at 2.654 ns with a register skew of 0.223 ns at the slow corner, in
release 1.4 at 2.263 ns with 0.332 ns, and in release 1.0 at 4.055 ns with
0.472 ns.

11. Power
=========

The power of the final layout of release 1.7 at the slow corner (1.08 V,
125 C) is given in the following tables in mW, with ``clk`` at 8.33 ns and
at 7.69 ns, for the three loads of the testbench (``make power-table`` at
each grade on the final netlist, DEF and slow-corner SPEF, as the hand-off
files ``band_compressor_120_power.rst`` and ``band_compressor_130_power.rst``
are made). The core cells are every standard cell on ``clk``, which is the
specification's figure. The clock trees overlap the core cells and the
video pipe, and leakage is that of the whole block.
The testbench holds the video bus still in these runs, so the video figure
is that of its clock and registers alone. No figure rests on a
typical-only or abstract model, because the kit's slow SRAM views carry
internal power and leakage of their own.

The figures at 120 MHz are given in the following table.

======== ========== ====== ========== =========== ======= =======
Load     Core cells SRAMs  Video pipe Clock trees Leakage Block
======== ========== ====== ========== =========== ======= =======
Full     20.268     16.065 1.626      6.030       0.065   38.240
White    6.555      1.430  1.626      3.493       0.065   9.892
Idle     0.688      0.021  1.626      1.133       0.063   2.616
======== ========== ====== ========== =========== ======= =======

The figures at 130 MHz are given in the following table.

======== ========== ====== ========== =========== ======= =======
Load     Core cells SRAMs  Video pipe Clock trees Leakage Block
======== ========== ====== ========== =========== ======= =======
Full     21.951     17.401 1.626      6.463       0.065   41.259
White    7.096      1.547  1.626      3.714       0.065   10.550
Idle     0.741      0.021  1.626      1.158       0.063   2.669
======== ========== ====== ========== =========== ======= =======

Of the clock trees at full load, ``clk`` draws 5.198 mW at 120 MHz and
5.631 mW at 130 MHz, ``vid_clk`` 0.679 and ``tck`` 0.153 at both. The
core-cell power at idle and on a mostly white band is 3.4% and 32.3% of
full load in these tables at both grades, against limits of 15% and 40%
(the typical-corner ratios of ``make power`` are in the README).

At full load the sign-off power analysis, at its typical corner (1.20 V,
25 C), gives 42.446 mW for the block at 120 MHz and 45.759 mW at
130 MHz. The static drop that the sign-off command measures from the taps
at that full-load power is given in the README.

12. Hand-off views
==================

12.1 Views
----------

``make handoff`` builds the views in the following table from a clean
checkout, through the layout targets ``gds`` and ``views``, into one folder
(``build/handoff``). None of them is committed. Beside them it writes
``manifest.csv``, which gives each file's size in bytes, its MD5, the commit
it was built from (marked ``-dirty`` when the tree had changes) and its
source, and in a last row the MD5 of the layout database. The release build
of commit 4031e04 (release 1.5) wrote the sizes below. GRADE stands for 120
or 130, and each grade's SDC files differ only in the ``clk`` period.

==================================== ========== =========================================================== ===============
File                                 Bytes      Content                                                     Corner or mode
==================================== ========== =========================================================== ===============
band_compressor.gds                  65,252,438 Layout with the kit's cells and the 13 SRAM macros
band_compressor.v                    8,053,892  Routed netlist with scan and clock tree, without fill cells
band_compressor.lef                  184,295    Abstract: outline, pins and obstructions
band_compressor_slow.lib             931,337    Timing model, both grades                                   slow_1p08V_125C
band_compressor_fast.lib             953,607    Timing model, both grades                                   fast_1p32V_m40C
band_compressor_slow.spef            75,005,945 Parasitics, nominal extraction with capacitance x 1.12      slow_1p08V_125C
band_compressor_fast.spef            75,005,945 Parasitics, nominal extraction with capacitance x 0.88      fast_1p32V_m40C
band_compressor_GRADE_func_slow.sdc  157,881    Constraints as timed (section 12.2)                         ``func``, slow
band_compressor_GRADE_func_fast.sdc  159,121    Constraints as timed                                        ``func``, fast
band_compressor_GRADE_shift_slow.sdc 75,873     Constraints as timed                                        ``shift``, slow
band_compressor_GRADE_shift_fast.sdc 75,075     Constraints as timed                                        ``shift``, fast
band_compressor_GRADE_bist_slow.sdc  159,893    Constraints as timed                                        ``bist``, slow
band_compressor_GRADE_bist_fast.sdc  161,133    Constraints as timed                                        ``bist``, fast
band_compressor_GRADE_power.rst      1,460      Power by part and load at the grade's clock (section 11)    slow
==================================== ========== =========================================================== ===============

The kit's extraction rules for this flow hold one nominal model, so each
corner's SPEF is that extraction with its capacitance scaled in the header,
as the block's sign-off scales it. Each timing model is written at one
corner in a session of its own, with that corner's SPEF and from the
functional constraints without their driving cells, so that the chip's
clock driver is not counted twice.

12.2 Constraints
----------------

Each SDC file is written by the timer from the final layout, for one mode at
one corner, after the block's own constraints of that mode have been read
with that corner's SPEF. It reads no other file. It holds the clocks with
their uncertainty, the case analysis, the exceptions, the derates, the
drivers and loads, and one input or output delay statement for each port and
bound, with the budget of section 4 as a number.

The port budgets count from the mean clock arrival at the block's port
registers, whose insertion delays are given in section 10. Each delay
statement therefore names a reference pin: the clock pin of the register
whose arrival lies nearest that mean. The register is chosen on the
extracted tree of each corner, so the slow and fast files of a mode name
different registers. The chip's timer must read the file of the corner that
it times. The project's own constraints compute the reference pin with a
procedure of the sign-off installation, which the handed-off files do not
need.

12.3 Read-back
--------------

``make handoff-readback`` reads the abstract and each model back, one
corner a session, with the functional SDC file of that corner, with the kit's technology, cell and SRAM views, in a
generated wrapper that holds the block once with every port brought out.
Both views give the same 372 signal pins. Each port group's arcs are then
compared with its budget in section 4, counted from the registers' clock
arrival, with the uncertainty and derates of the constraints, and each
model is read back against the functional SDC file of each grade. The
margins left at each group's worst port for the layout of release 1.5 are
given in the following table, in ns (release build of commit 4031e04). Every
group fits its budget at both corners and both grades, and ``make
handoff-readback-test`` shows the comparison failing on a model whose
``cmp_tvalid`` arc is 5 ns longer.

================ =========== ==================== ======== ======== ======== ========
Ports            Clock       Check                Slow 120 Slow 130 Fast 120 Fast 130
================ =========== ==================== ======== ======== ======== ========
``pix_*`` in     ``clk``     Setup                +1.848   +1.208   +3.618   +2.978
``pix_*`` in     ``clk``     Hold                 +0.643   +0.643   +0.218   +0.218
``pix_*`` out    ``clk``     Clock to output, max +2.918   +2.278   +4.108   +3.468
``pix_*`` out    ``clk``     Clock to output, min +1.489   +1.489   +0.496   +0.496
``cmp_*`` in     ``clk``     Setup                +1.000   +0.361   +2.765   +2.125
``cmp_*`` in     ``clk``     Hold                 +0.604   +0.604   +0.180   +0.180
``cmp_*`` out    ``clk``     Clock to output, max +2.736   +2.096   +3.438   +2.798
``cmp_*`` out    ``clk``     Clock to output, min +0.659   +0.659   +0.230   +0.230
``vid_in_*``     ``vid_clk`` Setup                +4.068   +4.068   +4.784   +4.784
``vid_in_*``     ``vid_clk`` Hold                 +0.424   +0.424   +0.133   +0.133
``vid_out_*``    ``vid_clk`` Clock to output, max +3.850   +3.850   +4.406   +4.406
``vid_out_*``    ``vid_clk`` Clock to output, min +0.560   +0.560   +0.184   +0.184
``tms``, ``tdi`` ``tck``     Setup                +22.248  +22.248  +23.171  +23.171
``tms``, ``tdi`` ``tck``     Hold                 +0.445   +0.445   +0.127   +0.127
``tdo``          ``tck``     Clock to output, max +3.110   +3.110   +3.467   +3.467
``tdo``          ``tck``     Clock to output, min +20.319  +20.319  +20.126  +20.126
================ =========== ==================== ======== ======== ======== ========

The models' clock insertion, which the arcs above include, is given in the
following table in ns. The chip should balance its neighbours' clocks to
the maximum, which lies close to the late arrival at the registers that the
port budgets count from.

=========== ====== ======== ========
Clock       Corner Minimum  Maximum
=========== ====== ======== ========
``clk``     slow   1.947    2.599
``clk``     fast   0.805    1.054
``vid_clk`` slow   0.859    0.906
``vid_clk`` fast   0.369    0.395
``tck``     slow   2.610    2.659
``tck``     fast   1.071    1.071
=========== ====== ======== ========

The hold margins at the fast corner are the smallest, down to 0.127 ns at
the TAP inputs. ``rst_n``, ``vid_rst_n``, ``trst_n`` and ``scan_out`` have
arcs in the models but no port budget in the functional constraints, and
the models hold the functional mode alone, so the scan ports must be timed
with the shift constraints and the SPEF.

13. Releases
============

Releases 1.0 and 1.0.1 are the same layout. Release 1.1 is a functional ECO
on that layout: the error bits 15 to 19 of STATUS clear when a band starts,
and the IDCODE reads ``0x1B4C1001`` (section 8). Its ports, pins, outline,
placement of every kept cell and clock tree are those of 1.0, so the LEF
abstract and the port budgets do not change. In the release build of
commit a580b78 the LEF of 1.1 had the MD5 of 1.0's, every port group
fitted its budget at both corners, and no margin of section 12.3 moved by
more than 0.015 ns.

Release 1.2 has the behaviour of release 1.1, now in the source, and a new
layout inside the same die and pins. Its clock trees, insertion delays,
power and views are its own. The port budgets are unchanged, and the
margins are read back as in section 12.3. The LEF abstract's outline and
every signal pin equal 1.0's (``make handoff-pins``), and the pins' antenna
figures follow the new routing.
Integration changes nothing but timing: the insertion delays of section 10
and the Liberty views of 1.2.

Release 1.3 has the behaviour of releases 1.1 and 1.2 and a new layout
inside the same die, core, macro places and pins. It moves 284 registers
behind new clock gates and sends the history write data only to the bank
being written, which takes the block's power at full load from 39.19 to
37.13 mW and on the white band from 10.97 to 9.21 mW in the slow-corner
table. Nothing changes for the integrator but timing and power: the
insertion delays of section 10, the power of section 11 and the Liberty
views of 1.3. The LEF abstract's outline and every signal pin equal
1.0's (``make handoff-pins``).

Release 1.4 has the behaviour of 1.3 and a new layout inside the same die,
core, macro places and pins, laid as a base for metal-only changes. Nothing
changes at the pins or in the port budgets, and the views of section 12 are
its own. It holds 36 groups of spare cells (section 14), its core reset
tree reaches every pin through 4 to 7 buffers, and registers that held the
value of another are gone.

Release 1.4.1 is a change in the metal layers of 1.4. STATUS bit 20
(``INPUT_HELD``) records whether the input held the pixel stream during a
band, and the IDCODE reads ``0x2B4C1001`` (*Band compressor: interface and
coding*, section 7.1). Every cell of 1.4 keeps its place and master, no
cell is added, and the die, pins, LEF abstract and port budgets are those of
1.4. The change uses 21 spare cells (section 14) and joins the flag flop to
scan chain 2, which grows from 855 to 856 flops, so a tester's pattern set
for 1.4 must be regenerated. The two new synchronizer flops are off the chains.
In the release build of commit c0efb6a the LEF abstract of 1.4.1 had the
outline and the 372 signal pins of 1.4 (0 differences), and every port
group fitted its budget at both corners, the smallest margin being
+0.125 ns (video inputs' hold at the fast corner), as in 1.4.

Release 1.5 has the function of 1.4.1 and a new layout inside the same
die, core, macro places and pins, with two speed grades of ``clk`` (section
4). The LEF abstract's outline and every signal pin equal 1.4's and 1.0's
(``make handoff-lef-1-4``, ``make handoff-pins``). The integrator picks the
grade's SDC and power files, and the Liberty views serve both grades. In
1.5's tree the SRAM clock pins arrived about 0.4 to 0.6 ns ahead of the
registers at the slow corner.

Release 1.6 adds the compact derivative of section 15. The 16-row block
keeps the layout of 1.5 (final DEF MD5 ``fbd0e7ca``), so its views, timing
and power are those of 1.5.

Release 1.7 mends two faults of the BIST request path that were found in
the RTL of 1.6 (*Band compressor: design review*, rows BR-1 and BR-2). A
pixel word taken on the edge before a run's take now keeps the core busy,
so the run is not taken on the next edge and waits until the core is idle
again. Before the mend the run's hold masked that word's hash-index search,
and the tokens depended on when the request arrived. A low of the request
seen during a run now arms the next run, so a request written 0 and then 1
during a march starts a second run after the first. Both cases now behave
as *Band compressor: interface and coding*, section 7.2, specifies, and
sections 4 to 9 hold unchanged.

Every product of release 1.7 is laid out again on the mended RTL, and the
long-screen derivative of section 16 is added. The final DEF of the 16-row
block has the MD5 ``a58b2190``. Its die, core, macro places, pins and port
budgets are those of 1.5. The LEF abstract's outline and its 372 signal
pins equal 1.0's (``make handoff-pins``), and the pins keep the edges and
order of 1.4's abstract (``make pin-order``). The IDCODE still reads
``0x2B4C1001`` on the 16-row products and ``0x0B4C2001`` on the long-screen
derivative. The clock trees, insertion delays (section 10), power (section
11) and spare cells (section 14) are 1.7's own. The views of section 12 are
built from this layout by ``make handoff``, and the file sizes and the
table of read-back margins given there are those of 1.5. Read back on 1.7's
views, every port group fits its budget at both grades and corners, the
smallest margin being +0.130 ns on the video inputs' hold at the fast
corner (``make handoff-readback``).

The scan chains of 1.7 are stitched again on the new placement. Their
lengths are those of section 9.2, but the flops of each chain and their
order follow the new placement, so a tester's pattern set for 1.5 or 1.6
must be regenerated from the stitch list of the 1.7 layout.

The releases are summarized in the following table.

=========== ================================ =====================================
Release     Behaviour                        Layout and timing
=========== ================================ =====================================
1.0, 1.0.1  Status bits 15 to 19 sticky      Layout of 1.0 (DEF MD5 0b4ed106)
            until ``rst_n``
1.1         Status bits cleared per band,    ECO on the layout of 1.0
            IDCODE version 1
1.2         As 1.1                           Layout of 1.2 (DEF MD5 d786cbb0)
1.3         As 1.1                           Layout of 1.3 (DEF MD5 b18e132a)
1.4         As 1.1                           Layout of 1.4 (DEF MD5 97e49883),
                                             with spare cells
1.4.1       As 1.1, STATUS bit 20            Metal-only change of 1.4 on 21
            ``INPUT_HELD``, IDCODE           spare cells, chain 2 of 856 flops
            version 2
1.5         As 1.4.1                         Layout of 1.5 (DEF MD5 fbd0e7ca),
                                             grades of 120 and 130 MHz
1.6         As 1.5, compact derivative       Layout of 1.5 unchanged, compact
                                             derivative on a layout of its own
1.7         BIST request path mended,        Layout of 1.7 (DEF MD5 a58b2190),
            long-screen derivative           chains stitched again, compact
                                             derivative laid out again
=========== ================================ =====================================

14. Spare cells
===============

The layout of release 1.7 holds 37 groups of 17 spare cells for metal-only
changes, 629 cells in all, and every core register lies within 190.5 um of
its group (the spare stage of ``make layout``). The cells of each group are
given in the following table. Each group has its own five
``sg13g2_tielo`` and one ``sg13g2_tiehi``, which tie every input: logic
inputs and the flops' D, SCD, SCE and CLK low, RESET_B high. Outputs are
open. The cells are FIXED and named ``spare_gNN_KIND_I`` (ties
``spare_gNN_tielo_I`` and ``spare_gNN_tiehi_I``), and they are in the
hand-off netlist, the DEF and the GDS. They must be kept through
integration. A tool that removes unloaded or constant cells must be told to
leave ``spare_*``, since the next change of the block is made on them.

============================ ======= =========================================
Cell                         Count   Note
============================ ======= =========================================
``sg13g2_inv_2``             2       per group
``sg13g2_buf_2``             1
``sg13g2_nand2_2``           2
``sg13g2_nor2_2``            2
``sg13g2_and2_2``            1
``sg13g2_or2_2``             1
``sg13g2_xor2_1``            1
``sg13g2_xnor2_1``           1
``sg13g2_a21oi_2``           1
``sg13g2_o21ai_1``           1
``sg13g2_mux2_2``            1
``sg13g2_sdfrbpq_1``         2       clock tied low, off the trees and chains
``sg13g2_dlygate4sd3_1``     1
============================ ======= =========================================

The spare flops have no clock, so a timer that lists unclocked registers
names them (74 pins). They add leakage only, which the power figures of
section 11 include.

On the layout of release 1.7 every spare cell is unused, with its inputs
tied and its outputs open (``make spare-report``). The metal-only change of
release 1.4.1 was made on the 36 groups of the 1.4 layout and used the spare
cells given in the following table. The other 591 spare cells and every tie
stayed as in 1.4, with their inputs tied. Eight groups were left partial
(g08, g11, g16, g18, g28, g29, g31 and g35), so a further change of 1.4.1
near the input stage had to take the free cells of those groups or reach
farther, up to 421.7 um from a core register to a whole group (``make
eco-spare-report``). The three used flops carry the names of the RTL
registers that they hold.

==================== ========================================================= ==========================================
Group                Cells used                                                Function
==================== ========================================================= ==========================================
g35                  ``flop_1``, ``nor2_0``, ``nor2_1``, ``nand2_1``,          ``INPUT_HELD`` flag, its set term, next
                     ``inv_1``, ``o21ai_0``, ``or2_0``, ``buf_0``              state, the framing gate's enable and its
                                                                               scan output
g35, g28             ``flop_0``, ``flop_0``                                    Bit 20 synchronizer, first and second stage
g31, g18             ``buf_0``, ``buf_0``                                      ``pix_config`` to the input stage
g28, g16, g08, g29,  ``buf_0`` each                                            Synchronized bit to the TAP
g11
g11                  ``nand2_1``, ``nor2_1``, ``or2_0``, ``mux2_0``, a low     Capture of bit 20, IDCODE bits 28 and 29
                     tie and the high tie
==================== ========================================================= ==========================================


15. Compact derivative
======================

From release 1.6 the block is also delivered as a compact derivative
(``band_compressor_compact``) for a smaller slot. It has the function,
IDCODE, ports, clocks, modes, port budgets, macros and scan chain lengths of
the 16-row block, at 120 MHz only, in an outline and layout of its own
(*Band compressor: block plan*, section 12). Its views carry the same cell
name, ``band_compressor``, and are built under ``build/compact`` (``make
compact-handoff``).

15.1 Outline and pins
---------------------

The die is 2,393.28 um by 1,595.52 um (3.819 mm2, ratio 1.5000), with the
core 10.08 um inside it east and west, 7.56 um south and 7.92 um north
(2,373.12 um by 1,580.04 um). Every pin keeps its name, layer, size, edge
and place in the order along its edge. Each group keeps its distance from
the die edge it stands on, and along that edge its distance from one core
edge, as given in the following table. Places are measured along the edge
from the die's south-west corner.

========= ========================================== ===================== =====================
Edge      Pins                                       Release 1.5 (um)      Derivative (um)
========= ========================================== ===================== =====================
West      ``pix_*``                                  413.70 to 463.26      251.16 to 300.72
West      ``rst_n``, ``clk``                         817.74, 818.58        655.20, 656.04
East      ``cmp_*``                                  97.86 to 266.70       97.86 to 266.70
East      TAP and scan pins                          733.74 to 826.98      571.20 to 664.44
East      ``test_mode``                              1,051.26              888.72
North     ``vid_in_*``, ``vid_clk``, ``vid_rst_n``   11.04 to 129.12       11.04 to 129.12
South     ``vid_out_*``                              24.48 to 129.12       24.48 to 129.12
========= ========================================== ===================== =====================

The west and the east pins thus lie 162.54 um lower, except ``cmp_*``, and
the east pins 240.96 um further west with the die's east edge. ``make
compact-handoff-pin-order`` compares the derivative's LEF with 1.5's by
name, edge and order.

15.2 Supply taps
----------------

The grid keeps 1.5's layers and structure. Each rail ends in five
TopMetal1 pins on the north edge and five on the south edge, 10 um wide, at
the straps given in the following table (centres from the die's west
edge). The chip feeds them from TopMetal2, and its own drop up to the taps
adds to the block's (section 3).

======= ======================================================
Rail    Tap straps (um)
======= ======================================================
``VDD`` 25.08, 520.08, 1,060.08, 1,780.08, 2,320.08
``VSS`` 70.08, 610.08, 1,150.08, 1,690.08, 2,230.08
======= ======================================================

15.3 Insertion delays
---------------------

The insertion delay of each tree of the derivative's release 1.7 layout is
given in the following table in ns, taken as in section 10 (``make
compact-clock-report`` on its final layout). The tree builds the SRAM clock
pins with the registers, but those of history banks 4 and 6 0.10 ns ahead,
against 0.40 ns ahead for every macro in the 16-row block (block plan,
section 12.7).

=========== ====== ===== ========= ======== ====== ===== ================
Clock       Corner Sinks SRAM pins Earliest Latest Skew  Skew, registers
=========== ====== ===== ========= ======== ====== ===== ================
``clk``     slow   6598  24        2.140    2.458  0.317 0.284
``clk``     fast   6598  24        0.847    0.967  0.120 0.099
``vid_clk`` slow   277   0         1.095    1.157  0.062 0.062
``vid_clk`` fast   277   0         0.443    0.460  0.017 0.017
``tck``     slow   122   0         2.641    2.722  0.082 0.082
``tck``     fast   122   0         1.101    1.132  0.031 0.031
=========== ====== ===== ========= ======== ====== ===== ================

15.4 Power
----------

The power of the derivative's release 1.7 layout at the slow corner and
120 MHz is given in the following table in mW, taken as in section 11
(``make compact-power-table`` on its final netlist, DEF and slow-corner
SPEF, as the hand-off file ``band_compressor_120_power.rst`` of ``make
compact-handoff`` is made).

======== ========== ====== ========== =========== ======= =======
Load     Core cells SRAMs  Video pipe Clock trees Leakage Block
======== ========== ====== ========== =========== ======= =======
Full     19.799     16.065 1.611      5.672       0.065   37.735
White    6.595      1.430  1.611      3.401       0.064   9.896
Idle     0.710      0.021  1.612      1.118       0.063   2.601
======== ========== ====== ========== =========== ======= =======

Of the clock trees at full load, ``clk`` draws 4.876 mW against 5.198 mW in
the 16-row block, ``vid_clk`` 0.663 and ``tck`` 0.134. The block draws
0.51 mW less than the 16-row block at full load in these tables.

At full load the sign-off power analysis, at its typical corner, gives
41.951 mW for the derivative. Its static drop at that power is 0.448% of
the supply (on ``VSS``), against a limit of 1.6% at full load, which is the
specification's 2% at 1.25 times full-load power.

15.5 What differs for the integrator
------------------------------------

The derivative differs from the 16-row block in its outline, pin places,
tap places, insertion delays, power and views, all given above and in its
own hand-off folder. It has no 130 MHz grade. Its function, registers,
IDCODE, reset and test sequences, port budgets and memory BIST are those of
the 16-row block, so sections 4 to 9 hold unchanged. Its scan chains have
the lengths of the 16-row block's, five of 856 flops and three of 855
(section 9.2), in an order of their own.

The derivative's hand-off folder holds the views of section 12 for its one
grade: GDS, netlist, LEF, Liberty and SPEF at both corners, the SDC of each
mode and corner at 8.33 ns, the power table of section 15.4 and the
manifest. Read back against its SDC at both corners, every port group fits
its budget, the smallest margin being +0.084 ns on the video inputs' hold at
the fast corner (``make compact-handoff-readback``), and the altered model
fails as it must.

16. Long-screen derivative
==========================

From release 1.7 the block is also delivered as a long-screen derivative
(``band_compressor_rows32``) for print engines whose halftone screens repeat
over up to 31 rows. Its band history holds 32 rows in eight 1024x32 macros,
and ``PY`` takes 1 to 31 (*Band compressor: interface and coding*, section
10). Its ports, clocks, modes, port budgets, reset and test sequences and
otherwise the function of the 16-row block hold, at 120 MHz only, in an
outline and layout of its own (*Band compressor: block plan*, section 13).
Its eight scan chains hold six of 862 flops and two of 861 (section 9.2).
Its views carry the same cell name, ``band_compressor``, and are built
under ``build/rows32`` (``make rows32-handoff``).

16.1 What differs for the integrator
------------------------------------

The differences from the 16-row block are given in the following table.

============================== ================================= =================================
Item                           16-row block                      Derivative
============================== ================================= =================================
IDCODE                         ``0x2B4C1001``                    ``0x0B4C2001`` (part 0xB4C2)
``PY``                         1 to 15 (bits 3:0)                1 to 31 (bits 4:0)
BIST run                       10,767 core cycles                21,007 core cycles
Die                            2,634.24 um by 1,756.16 um        3,107.52 um by 2,071.68 um
Die area                       4.626 mm2                         6.438 mm2
Macros                         13 (history 512x32)               13 (history 1024x32)
Speed grades                   120 and 130 MHz                   120 MHz
============================== ================================= =================================

A BIST run keeps ``pix_ready`` low for 21,007 core cycles, so the wait of
section 9.1 for ``BIST_DONE`` is about twice as long. A ``PY`` of 16 to 31
is taken without ``CONFIG_ERROR``. The status word and every other register
are those of the 16-row block.

16.2 Outline and pins
---------------------

The core lies 10.08 um inside the die east and west, 7.56 um south and
7.80 um north (3,087.36 um by 2,056.32 um). Every pin keeps its name, layer,
size, edge and place in the order along its edge, and each group keeps its
distance from the die edge it stands on. Along that edge each group keeps
its distance from one core edge, as given in the following table (places
from the die's south-west corner).

========= ========================================== ===================== =====================
Edge      Pins                                       Release 1.5 (um)      Derivative (um)
========= ========================================== ===================== =====================
West      ``pix_*``                                  413.70 to 463.26      233.70 to 283.26
West      ``rst_n``, ``clk``                         817.74, 818.58        1,131.48, 1,132.32
East      ``cmp_*``                                  97.86 to 266.70       97.86 to 266.70
East      TAP and scan pins                          733.74 to 826.98      1,047.48 to 1,140.72
East      ``test_mode``                              1,051.26              1,365.00
North     ``vid_in_*``, ``vid_clk``, ``vid_rst_n``   11.04 to 129.12       11.04 to 129.12
South     ``vid_out_*``                              24.48 to 129.12       24.48 to 129.12
========= ========================================== ===================== =====================

``make rows32-handoff-pin-order`` compares the derivative's LEF with 1.5's
by name, edge and order.

16.3 Supply taps
----------------

The grid keeps 1.5's layers and structure. Each rail ends in five TopMetal1
pins on the north edge and five on the south edge, 10 um wide, at the
straps given in the following table (centres from the die's west edge).

======= ======================================================
Rail    Tap straps (um)
======= ======================================================
``VDD`` 25.08, 700.08, 1,420.08, 2,320.08, 3,040.08
``VSS`` 70.08, 790.08, 1,510.08, 2,230.08, 2,950.08
======= ======================================================

16.4 Insertion delays
---------------------

The insertion delay of each tree of the derivative's release 1.7 layout is
given in the following table in ns, taken as in section 10 (``make
rows32-clock-report`` on its final layout). The history banks' clock pins
are built 0.70 to 1.05 ns ahead of the registers, and the other macros'
0.40 ns (block plan, section 13.6). The offsets of history banks 0 to 7 are
-0.85, -0.75, -0.70, -0.95, -1.00, -1.05, -1.05 and -0.90 ns.

=========== ====== ===== ========= ======== ====== ===== ================
Clock       Corner Sinks SRAM pins Earliest Latest Skew  Skew, registers
=========== ====== ===== ========= ======== ====== ===== ================
``clk``     slow   6647  24        1.750    3.093  1.343 0.271
``clk``     fast   6647  24        0.708    1.238  0.531 0.113
``vid_clk`` slow   277   0         0.916    0.964  0.048 0.048
``vid_clk`` fast   277   0         0.411    0.434  0.023 0.023
``tck``     slow   122   0         3.182    3.266  0.083 0.083
``tck``     fast   122   0         1.397    1.425  0.028 0.028
=========== ====== ===== ========= ======== ====== ===== ================

16.5 Power
----------

The power of the derivative's release 1.7 layout at the slow corner and
120 MHz is given in the following table in mW, taken as in section 11
(``make rows32-power-table`` on its final netlist, DEF and slow-corner
SPEF, as the hand-off file ``band_compressor_120_power.rst`` of ``make
rows32-handoff`` is made).

======== ========== ====== ========== =========== ======= =======
Load     Core cells SRAMs  Video pipe Clock trees Leakage Block
======== ========== ====== ========== =========== ======= =======
Full     23.045     15.283 1.490      7.054       0.082   40.082
White    7.649      1.787  1.490      3.927       0.081   11.189
Idle     0.732      0.036  1.490      1.014       0.080   2.521
======== ========== ====== ========== =========== ======= =======

Of the clock trees at full load, ``clk`` draws 6.382 mW, ``vid_clk`` 0.542
and ``tck`` 0.130. The history macros draw more per access than the 16-row
block's, and the larger core needs a longer tree. At full load the sign-off
power analysis, at its typical corner, gives 45.062 mW for the derivative.
Its static drop at that power is 0.464% of the supply (on ``VSS``), against
the same limit of 1.6% at full load.

16.6 Hand-off views
-------------------

The derivative's hand-off folder holds the views of section 12 for its one
grade: GDS, netlist, LEF, Liberty and SPEF at both corners, the SDC of each
mode and corner at 8.33 ns, the power table of section 16.5 and the
manifest. Read back against its SDC at both corners, every port group fits
its budget, the smallest margin being +0.073 ns on the video inputs' hold
at the fast corner (``make rows32-handoff-readback``), and the altered model
fails as it must.
