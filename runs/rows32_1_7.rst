.. ===========================================================================
.. rows32_1_7.rst : run record of the long-screen derivative
.. ===========================================================================

========================================================
Band compressor: long-screen derivative of release 1.7
========================================================

Release 1.7 adds a third product, the long-screen derivative
(``band_compressor_rows32``), beside releases 1.5 and 1.6. Its history holds
32 rows in eight 1024x32 macros, selected by the source macro
``BAND_HISTORY_ROWS`` (*Band compressor: block plan*, section 13). At 16
rows the RTL synthesizes to release 1.5's netlist (MD5 ``721de2ec``), and
the flow changes left the final DEFs of 1.5 (``fbd0e7ca``) and of the
compact derivative (``a2a6de23``), rebuilt from scratch after the last flow
change of this record, unchanged. The figures below name the build that
made them. The flow's own timing reads the flow's extraction, and sign-off's
figures are quoted as such.

.. image:: ../doc/layout_rows32.png
   :width: 300

The picture shows the derivative's routed layout (``make
rows32-picture-final``).

1. Floorplans and tree builds tried
===================================

The outline (544 rows by 6,432 sites), the pins of release 1.0 with their
anchors and the placement density of 45% held for every build. Placement
took about 30 s and the whole layout about 90 s on this machine, so each
build below ran the flow from the floorplan, was judged at placement and
global route, and was routed only without overflow. Two placements came
first, without routing: with the request registers alone held between the
hash pairs, the paths into the history banks had -0.47 ns at placement with
ideal clocks, because the bank select stood at the lower channel's west end
and the path to bank 1 crossed between the region and that channel six
times; with the history memory's load gates and the bank select joined to
them, +0.97 ns. Every build below holds both.

===== ===================================== ======= ======= ========= ========================================
Build Change from the build before          Setup   Hold    power_mw  Decided
                                            (ns)    (ns)    (mW)
===== ===================================== ======= ======= ========= ========================================
A     First floorplan: gaps 80 and 80 um,   +0.173  (tree)  -         Global route 3 gcells over by one track
      channels 170 um, history offset       at the                    on Metal2 in the hash-to-west gap beside
      -0.65 ns                              tree                      ``hash_link[0]``: the bank select's
                                                                      wires to both channels pass there
B     Hash-to-west gap 100 um, history      +0.662  (tree)  -         1 gcell over by one track, the same gap
      offset -1.05 ns (clock study)         at the                    beside ``hash_head[1]``
                                            tree
C     Hash-to-west gap 120 um               +0.356  +0.127  44.224    Routed, no violation. Sign-off setup
                                                                      +0.292 ns against +0.30 (history bank
                                                                      5's address); 491.9 um from the request
                                                                      registers to a spare group
D     Spare groups allowed in inclusive     -       -       -         1 track over at the lower channel's east
      regions; routed repair to +0.45 ns                              mouth, where a ``VDD`` strap at
                                                                      2,140 um runs along the east column
E     Strap offset 30 um                    -       -       -         1 track over on the corridor's east edge,
                                                                      where a ``VDD`` strap then ran
F     Strap offset 45 um                    -       -       -         4 tracks over (vertical) where straps
                                                                      cross the lower channel at 1,584, 1,944
                                                                      and 2,124 um
G     Strap offset 60 um again, channels    +0.384  +0.068  44.724    Routed. Sign-off setup +0.340, hold
      180 um                                                          +0.141 ns; ``trst_n`` on logic without
                                                                      its port buffer (electrical); idle
                                                                      0.979 mW; register skew 0.452 ns
H     Pixel pins between the hash pairs;    -0.530  (tree)  -         1 track over at the east mouth again;
      ungated registers beside the root     at the                    paths into banks 0 and 2 at the tree
      gate; port buffers held                tree
I     Column gap between the history        +0.384  +0.147  -         Register skew 0.358 ns (one round of
      columns 100 um; offsets bank by bank;                           early-register buffers after routing);
      spare reach 240 um                                              40 groups at a reach of 230 um
J     A second round of early-register      +0.384  +0.147  46.518    Register skew 0.270 ns, idle 0.819 mW,
      buffers in the routed repair                                    but the skid buffer 818 um from
                                                                      ``pix_valid`` (floorplan rule, 300 um)
K     Pixel pins below the hash column      +0.363  +0.128  45.173    Kept: every rule and goal met but idle
      again                                                           (0.945 mW against 0.90 mW)
L     K with the skid buffer held beside    -       -       -         10 tracks over in the hash-to-west gap
      the root gate, pixel pins with it                               beside ``hash_head[1]`` (the skid
                                                                      buffer's data to the input stage)
M     L with the hash-to-west gap at 140 um +0.300  +0.121  -         Idle 0.904 mW; register skew 0.504 ns,
                                                                      since the second round of early-register
                                                                      buffers chased the latest arrival up
===== ===================================== ======= ======= ========= ========================================

Setup and hold are the flow's own figures on the final layout, or at the
tree stage where marked; ``power_mw`` is sign-off's (``--only
slack,electrical,power,ir``).

The global route's overflows of builds A, B and D to F, one to four tracks
each, all lay where a cause could be named: the bank select's wires in the
hash-to-west gap, and TopMetal1 straps whose vias to the rails take tracks
where they cross a channel or run along its mouth. Each build moved the
cause rather than the router's settings, which stayed those of release 1.5.
The register skew of build G came from routing: the tree stage left the
registers within 0.17 ns, and on extracted wires they spread over 0.57 ns.
A second round of early-register buffers on the routed database (920
buffers in all on build K) brought it to 0.272 ns. On build M the same
rounds chased the latest arrival from 3.075 to 3.156 ns and left 0.504 ns,
so a tree of that kind needs its skew bounded at the tree stage instead.

The tree stage's power recovery removed the port buffer of ``trst_n`` on
build G, which left the TAP's reset synchronizer on the port and failed
sign-off's port-buffer rule. Port buffers are held through the tree stage
from build H on (``clock_hold_port_buffers``).

2. Clock lead of the history banks
==================================

The history study (``make rows32-clock-history-study``) built the tree three
times on the placed design of build A, with the other macros at -0.40 ns.
Its figures after the tree stage's repair are given in the following table.

========================== ======== ======== ========
Figure                     -0.65 ns -0.85 ns -1.05 ns
========================== ======== ======== ========
Read paths, worst (ns)     +0.173   +0.416   +0.589
Into the SRAMs, worst (ns) +0.817   +0.607   +0.728
Hold into the SRAMs (ns)   +0.100   +0.101   +0.101
Hold cells at SRAM inputs  71       63       62
Hold cells in all          317      330      466
========================== ======== ======== ========

The read paths gain about 0.2 ns for each 0.2 ns of offset, and the paths
into the SRAMs show no trend beyond the spread between builds, as in
release 1.5. Builds B to G took -1.05 ns for every bank. On build H, with
-1.05 ns, banks 0 to 2 kept +0.84 to +0.97 ns on their reads and -0.53 to
-0.07 ns on their inputs at the tree stage, so build I onwards set each bank
halfway between the two: -0.55, -0.60, -0.45, -0.95, -1.00, -1.05, -1.05
and -0.90 ns. On the final layout (build K) every bank keeps at least
+0.363 ns on its reads and +0.596 ns on its inputs (*Band compressor: block
plan*, section 13.6, ``make rows32-bank-slack``).

3. Regions at placement
=======================

The regions of build K at placement are given in the block plan, section
13.3 (``make rows32-region-density``). The densest is the lower channel at
42.5% against the ceiling of 52%, and the average over all rows is 24.7%.
The request registers' region held 134 registers and gates by name and 566
gates of the bank select, and the TAP's region 259 cells, within 200 um of
the east edge.

4. Path classes
===============

The path classes of the derivative at placement (ideal clocks, wires from
placement) and on the final layout, beside release 1.5's final layout at
8.33 ns, are given in the following table (``make rows32-path-classes`` with
``PATHS_STAGE=05_detail`` and without it, ``make path-classes`` for 1.5).
The classes are defined alike on every product.

======================== ============ ============ ============
Class, worst setup (ns)  rows32,      rows32,      1.5, final
                         placement    final        at 8.33 ns
======================== ============ ============ ============
SRAM read                -0.223       +0.363       +0.978
into SRAM                -0.175       +0.596       +0.904
unit-gate enable         +0.568       +0.761       +1.007
crossbar                 +1.393       +1.386       +4.588
code-table look-up       +0.863       +1.497       +1.847
ports: pixel stream      +3.578       +0.855       +1.861
ports: compressed stream +0.735       +0.737       +1.012
BIST                     +1.349       +0.824       +2.030
other                    +0.663       +1.321       +1.224
======================== ============ ============ ============

At placement the SRAM reads lack their lead, which the tree builds, and the
inputs of banks 0 and 1 (-0.175 and -0.001 ns) are paid back by the routed
repair. On the final layout every class meets the goal of +0.30 ns.

A class holds the endpoints whose worst path starts or ends at its ports or
cells, so the endpoints of a port class differ between layouts where the
worst path into an endpoint moves. The hold class ``ports: TAP`` holds 4
endpoints on 1.5 (``tms`` into the TAP state, +0.169 ns), 1 on the compact
derivative (``tdo`` in shift mode, +20.1 ns) and 2 on this derivative
(``tdi`` into the data register, +0.311 ns). On the compact derivative the
worst hold paths into the TAP's state and data registers start at TAP
registers and fall into ``other``, which is why the 1.6 record compared
+20.1 ns with +0.169 ns.

5. Worst paths
==============

FILLWORST

6. Targets
==========

FILLTARGETS

7. Hand-off views
=================

FILLHANDOFF

8. What failed or went unchecked
================================

* The idle core-clock power is 0.945 mW against the derivative's target of
  0.90 mW (``signoff/pending``, row ``rows32_idle_core_power``). The ungated
  branch runs from the root gate between the hash pairs to the skid buffer
  below the hash column. Builds J and M met or nearly met the target with
  the skid buffer or its pins beside the root gate, and broke the skid
  buffer's reach or the register skew instead.
* The register skew is met by 920 early-register buffers, about half of them
  added after routing. A tree with its skew bounded at the tree stage was
  not tried on the derivative.
* The history offsets were set bank by bank from one tree build (H) and
  confirmed on the final layout; the spread between builds is larger than
  the trend of the input paths with the offset.
* The metal-only method was not run on the derivative. Its classes under
  +0.80 ns on the final layout (the screen for a change at 250 um from a
  spare group) are the SRAM reads, the paths into the SRAMs, the unit-gate
  enables and the compressed stream's ports.
* The skid buffer's and the input stage's placement below the hash column,
  and the request registers' region between the hash pairs, follow the
  plan; the candidate generator was not moved into the region, although the
  path from the hash links into the request registers crosses 1.2 mm.
