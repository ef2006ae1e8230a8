.. ===========================================================================
.. integration.rst : hand-off notes for chip integration
.. ===========================================================================

==================================
Band compressor: integration notes
==================================

1. Block
========

The band compressor is a flat hard block in IHP SG13G2. Its outline is a
3:2 rectangle with its long side east-west, frozen at RTL freeze. In the
frozen layout the die is 2,634.24 um by 1,765.26 um, and the core inside it
2,614.08 um by 1,742.58 um. The block uses Metal1 to Metal5 for signals and
Metal5 and TopMetal1 for its grid, so the chip may route over it on
TopMetal2 only.
Its function and ports are specified in *Band compressor: interface and
coding*, and its floorplan and budgets in *Band compressor: block plan*.

2. Pins
=======

Each interface has its pins on the edge given in the following table. The
edge and, for the video bus, the corridor are set by the floorplan. Along
the edge the pin placer puts each pin next to the logic it serves, so the
order within a group is not fixed. The positions in the table are those of
the frozen layout, measured from the south-west corner of the die. Signal
pins on the west and east edges are on Metal3, and on the north and south
edges on Metal2 and Metal4.

=================== ====== ===================================== ===================================================
Interface           Edge   Place in the frozen layout            Pins
=================== ====== ===================================== ===================================================
Pixel stream        West   418 um to 739 um from the south edge  ``pix_valid``, ``pix_ready``, ``pix_config``,
                                                                 ``pix_band_start``, ``pix_row_end``,
                                                                 ``pix_plane_end``, ``pix_data``
Core clock, reset   West   1,412 um from the south edge          ``clk``, ``rst_n``
Video in            North  Within the corridor, 11 um to 129 um  ``vid_clk``, ``vid_rst_n``, ``vid_in_side``,
                           from the west edge                    ``vid_in_data``
Video out           South  Within the corridor, 24 um to 129 um  ``vid_out_side``, ``vid_out_data``
                           from the west edge
Compressed stream   East   138 um to 336 um from the south edge  ``cmp_tvalid``, ``cmp_tready``, ``cmp_tlast``,
                                                                 ``cmp_tdata``
Scan                East   851 um to 940 um from the south edge  ``scan_en``, ``scan_in[i]``, ``scan_out[i]``
TAP                 East   1,256 um to 1,432 um from the south   ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,
                           edge                                  ``test_mode``
Supplies            North, Five taps a rail on each edge, on     ``VDD`` and ``VSS``, on the outermost straps of
                    south  TopMetal1                             the rail and three between
=================== ====== ===================================== ===================================================

The abstract LEF view gives the exact pin shapes of the frozen layout, and it
wins over this table.

3. Video corridor
=================

The video bus passes through a corridor 120 um wide along the west edge, over
the full height of the block. The corridor holds no macro and no cell but
the two register stages of the video pipe. The first stage is placed at the
north end beside the input pins and the second at the south end beside the
output pins. The latency from ``vid_in_*`` to ``vid_out_*`` is exactly two
``vid_clk`` cycles, as both neighbors budget, and the pipe shares no logic
with the compressor.

The chip's video bus should therefore meet the block at the west end of the
north edge and leave it at the west end of the south edge.

4. Supply
=========

Each rail (``VDD`` and ``VSS``) has ten TopMetal1 pins, five along the north
edge and five along the south edge. Each pin is the end of a TopMetal1 strap
10 um wide that crosses the block from north to south. The straps of a rail
are 180 um apart, and its pins sit on the outermost two and on three
between them, about 600 um apart. The chip must feed every tap from its
TopMetal2, which belongs to the chip. The SRAM array supply (``VDDARRAY!``)
is joined to ``VDD`` inside the block.

The block holds its static IR drop to 1.6% of 1.2 V at full load, measured
from its taps. This is 2% at 1.25 times full-load power. The chip's own drop
up to the taps adds to the block's and must be budgeted by the chip.

5. Clocks, resets and port budgets
==================================

The block has three primary clocks and no divided or forwarded clock. They
are given in the following table.

=========== ========= ============ =========================================================
Clock       Period    Edge         Use
=========== ========= ============ =========================================================
``clk``     8.33 ns   West         Core, 120 MHz. Asynchronous to the other two.
``vid_clk`` 10.0 ns   North        Video pipe, 100 MHz. Asynchronous to the other two.
``tck``     40.0 ns   East         TAP at 25 MHz, and scan shift in test mode
=========== ========= ============ =========================================================

Each clock pin is timed with 0.25 ns of setup and 0.05 ns of hold
uncertainty. The port budgets count from the mean clock arrival at the
block's own port registers. The chip must therefore balance its clock to
the neighbors against that arrival, which the Liberty model gives as the
clock pin's latency.

The resets are given in the following table. Each is asserted
asynchronously and released through a synchronizer of its own clock, and
each may be asserted alone while the other domains run.

============== ========== =====================================================================
Reset          Domain     At the boundary
============== ========== =====================================================================
``rst_n``      Core       ``pix_ready`` and ``cmp_tvalid`` stay low from reset until the hash
                          heads are clear, 512 core cycles after release.
``vid_rst_n``  Video      Both video stages clear to 0.
``trst_n``     TAP        The TAP returns to Test-Logic-Reset. A running BIST goes on.
============== ========== =====================================================================

No port accepts a transfer while the logic behind it is in reset. The
effects of each reset are specified in *Band compressor: interface and
coding*, section 6. In test mode the reset synchronizers are bypassed, so
the reset pins then reach the registers directly and must be held high
during shift.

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

``tdo`` is driven on the falling edge of ``tck``. The path from that edge to
the pin then has 40 - 16 - 0.25 - 20 = 3.75 ns, of which about 2.9 ns is left
after the register and the output buffer (estimate).

6. Configuration
================

The controller's firmware writes one configuration packet between planes
(*Band compressor: interface and coding*, section 3.3). Two choices affect
compression but never correctness. The screen shifts ``S0`` and ``S1``
should not both place their history reads in the bank of the word being
written. A stream reads column ``c + k`` of row ``r - PY``, with
``k = floor(S/32) + 1``, or ``k = S/32`` where ``S`` is a multiple of 32, and
that read lies in the written bank when ``k - PY`` is a multiple of 8. If it
does for both shifts and their ``k`` differ, stream 1 loses its read on every
word. The code tables should be fitted to the plane's symbol
counts, as ``model/cases.py`` does for the test cases.

7. Test access
==============

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions (IDCODE, BIST_CTRL, STATUS and BYPASS), the IDCODE value
``0x0B4C1001`` and the status bits are specified in *Band compressor:
interface and coding*, section 7.1. A BIST run is started by writing 1 to
BIST_CTRL after it has been seen at 0, and its end is seen in STATUS bit 0
(``BIST_DONE``), with the result in bits 1 and 14 to 2. The core takes the
request only between planes with the output drained.

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. In
the frozen layout they hold 6,911 scan flops, stitched by location after
global placement into chains of 863 or 864 flops. Each chain begins and ends
in a register on the TAP's ``tck`` branch, with a lockup latch between each
end register and the chain. The chains shift on ``tck`` at 25 MHz with
``test_mode`` and ``scan_en`` high, and capture with ``scan_en`` low. The
TAP is not scanned.

``test_mode`` and ``scan_en`` are static. In mission mode the chip must tie
both low, and it must change ``test_mode`` only while the block's clocks are
stopped or its resets asserted, because it switches the root of the core
and video trees.

8. Hand-off views
=================

The Makefile builds the views in the following table from a clean checkout.

=================== ========================================================= ===============
View                Content                                                   Built by
=================== ========================================================= ===============
GDS                 Full layout with the kit's cells and the 13 SRAM macros   ``make gds``
Final netlist       Routed Verilog netlist with scan and clock tree           ``make finish``
Abstract LEF        Outline, pins and obstructions on Metal1 to TopMetal1     ``make views``
Liberty             One timing model a corner, ``slow_1p08V_125C`` and        ``make views``
                    ``fast_1p32V_m40C``, each written in a session of its
                    own
SPEF                Extracted parasitics of the final layout, one file for    ``make finish``
                    both corners
SDC                 Constraints of the final layout                           ``make finish``
Power figures       Core-clock standard-cell power at idle, on a mostly       not measured
                    white band and on the halftone workload, and the SRAM     yet
                    and video power beside it
=================== ========================================================= ===============

The Liberty models are written with no driving cell on the clock port, so
the chip's own clock driver is not counted twice. Until the block is signed
off, every figure in these notes that rests on power is an estimate.
