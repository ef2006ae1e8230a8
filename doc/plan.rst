.. ===========================================================================
.. plan.rst : block specification, floorplan and clocking
.. ===========================================================================

===========================
Band compressor: block plan
===========================

1. Design
=========

The band compressor is the halftone compressor of a laser printer image
controller. It codes each colorant plane of each print band in turn and
restarts its history at every band. Binary rows of up to 8,192 pixels enter
as 32-pixel words on a valid/ready stream, and runs, copies and literals
leave as a bit stream on a 32-bit AXI4-Stream. The print engine's 136-bit
video bus passes through the block on its own clock, two cycles late.

The block is flat, in IHP SG13G2, and runs at 120 MHz, or at 130 MHz in
the speed grade of section 11 on the same layout. It holds 13 SRAM
macros and 31,979 standard cells after synthesis, counted before scan
insertion and the buffers that the layout adds. Its ports, configuration,
coding rules and bit stream are those of *Band compressor: interface and
coding*, and its pipeline (P0 to P14) and unit interfaces are those of *Band
compressor: microarchitecture*. The views and pins that the chip sees are
given in *Band compressor: integration notes*.

The figures of built layouts in sections 5 to 11 are those of the release
that each section names, most of them release 1.5's. Release 1.7 lays out
every product again on the mended BIST request path with the same flow and
settings, and its figures are given in *Band compressor: release notes*,
section 1, and in sections 12.8 and 13.11.

2. Targets
==========

The block is signed off against the targets in the following table. Setup and
hold are closed in every mode at the slow corner with OCV, and hold also at
the fast corner. The port budgets are listed in *Band compressor: integration
notes*, section 5.

========================================== ===================================
Target                                     Limit
========================================== ===================================
Core clock at 1.08 V and 125 C             8.33 ns (120 MHz); 7.69 ns (130 MHz)
                                           in the speed grade of section 11
Input rate on the halftone workload        at least 0.75 words a cycle
Idle power, clock running                  at most 15% of full load
Power on a mostly white band               at most 40% of full load
Core-clock flops behind clock gates        at least 90%
SRAMs enabled while idle                   none
Static IR drop per rail at full load       at most 1.6% of 1.2 V
Utilization of the frozen outline          52%
Code table size                            32 to 96 symbols
========================================== ===================================

The power figures are core-clock standard-cell power with the video bus
excluded, taken on the routed netlist with activity from the testbench. Full
load is the halftone workload. The code tables are built with 32 symbols
each, for the reason given in section 3.

3. Units
========

The units and their cell counts are given in the following table. The counts
are estimates made from the register counts before synthesis, except for the
code tables, whose figure is taken from the two syntheses at 64 and 32
symbols below.

======================== ============ ======================================= =======
Unit                     Stages       Work                                      Cells
======================== ============ ======================================= =======
``input_stage``          P0, P1       Skid buffer, framing, word classes,       1,500
                                      credit check
``config_registers``     P1           Control registers, both code tables       6,300
``hash_index``           P1 to P5     Hash, head and link access, hits          2,000
``candidate_generator``  P5           Reloads, stream offsets, read requests    1,500
``history_memory``       P6 to P8     Bank arbitration, macro registers,        3,000
                                      crossbar
``matcher`` (four)       P9           Window alignment and compare              3,600
``match_selector``       P9           Copy continuation, token forming            800
``token_queue``          P10          32 tokens of 35 bits, free count          2,300
``prefix_coder``         P11, P12     Table look-up, code assembly              1,400
``bit_packer``           P13          Packing into 32-bit words                   800
``output_fifo``          P14          FIFO pointers, output register              400
``memory_bist``          BIST         March C- on 13 macros, collars            2,000
``jtag_tap``             ``tck``      TAP, status, scan heads and tails           500
``power_control``        ungated      Root-gate enable, synchronizers             100
``video_pipe``           ``vid_clk``  Two stages of 136 bits                      300
Hold cells                            Delay cells into SRAM inputs              1,000
Clock tree, repair                    Clock buffers, repair buffers             3,000
Total (estimate)                                                               30,500
======================== ============ ======================================= =======

The cell counts of synthesis are given in the following table. They cover
the design's standard cells before scan insertion, so the hold cells, the
clock tree and the repair buffers are not in them.

========================================== ============ ==========
Synthesis                                  Symbols      Cells
========================================== ============ ==========
First synthesis                                  64         44,029
First synthesis                                  32         37,728
Current synthesis, with unit clock gates         32         31,979
========================================== ============ ==========

The code tables move the total most. Going from 64 to 32 symbols removed
6,301 cells, about 98 cells a symbol in each of the two tables, against the
42 that were estimated from the register bits and their write select. The
design is therefore built with 32 symbols, the low end of the accepted range
of 32 to 96, because that size comes nearest 30,000 cells.

4. Memories
===========

The 13 macros are listed in the following table. Sizes are those of the
kit's LEF views.

======================== =================================== ================= ======== =====================================
Instances                Macro                               Size (um)         Area     Use
                                                                               (mm2)
======================== =================================== ================= ======== =====================================
``history_bank[0..7]``   ``RM_IHPSG13_2P_512x32_c2_bm_bist`` 685.49 x 219.77   1.2052   Band history, 16 rows of 256 words
``hash_head[0..1]``      ``RM_IHPSG13_2P_512x16_c2_bm_bist`` 402.61 x 219.77   0.1770   Hash heads, one macro a bank
``hash_link[0..1]``      ``RM_IHPSG13_1P_512x32_c2_bm_bist`` 416.64 x 191.34   0.1594   Chain links, one macro a bank
``output_buffer``        ``RM_IHPSG13_2P_256x32_c2_bm_bist`` 702.83 x 136.97   0.0963   Output FIFO
Total                                                                          1.6379
======================== =================================== ================= ======== =====================================

The contents of each macro are laid out as in the following table. The rules
that fill and read them are in *Band compressor: interface and coding*,
sections 4.2 and 4.3.

============== =============================== =======================================================
Macro          Address                         Data
============== =============================== =======================================================
History bank   row slot (8:5), column / 8      Pixel word of column ``c`` of row ``r``, held in bank
               (4:0)                           ``(c + r) mod 8``
Hash head      hash of the word (8:0)          Valid (15), row tag (14:8), column (7:0)
Hash link      bit 1 of the row (8),           Previous head entry of the bucket (31:16), key of the
               column (7:0)                    word (15:0)
Output FIFO    write or read pointer (7:0)     Compressed word
============== =============================== =======================================================

The history holds 16 rows of 256 words (131,072 bits) in 4,096 words of the
eight banks, so every word has exactly one place. The skew of the bank by row
puts one column of successive rows into successive banks, which spreads the
screen-period reads and the write of a word over different banks. Port A of a
bank writes the arriving word and reads when no write is due. Port B only
reads.

The index is double-buffered by row parity. Row ``r`` is inserted into bank
``r mod 2`` while the other bank is searched, and each link macro keeps the
links of the two latest rows of its parity.

Every SRAM input leaves a register at the macro's pins and every output
enters a capture register at its pins, as set out in *Band compressor:
microarchitecture*, section 1. These registers, the BIST drive registers and
the BIST collars are placed in the channel that the macro's pins face.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The block has three clocks, asynchronous to each other, which are given in
the following table. Every clock is timed with 0.25 ns of setup and 0.05 ns of
hold uncertainty.

========== =========== ========== ==========================================================
Clock      Port        Period     Registers
========== =========== ========== ==========================================================
Core       ``clk``     8.33 ns    Compressor, memory BIST, skid buffer, root-gate enable
Video      ``vid_clk`` 10.0 ns    Video pipe only
TAP        ``tck``     40.0 ns    TAP, scan heads and tails, and every scan flop in test mode
========== =========== ========== ==========================================================

The core clock enters on the west edge beside the pixel pins. A
``clock_mux`` selects ``tck`` in test mode, and the root ``clock_gate``
follows it. The ungated branch between the two feeds the skid buffer, the
root-gate enable register and the reset and BIST request synchronizers. The
video clock enters at the north end of the corridor through its own
``clock_mux`` and reaches only the two video stages. The TAP clock enters on
the east edge and clocks the TAP and the scan heads and tails on a short
branch of its own.

The signals that cross between clocks are given in the following table. No
signal crosses between the video pipe and the rest of the block.

============================== ============ ============ ===================================================
Signal                         From         To           Scheme
============================== ============ ============ ===================================================
BIST request                   ``tck``      ``clk``      Synchronizer on the ungated core clock.
                                                         A request is taken only after it was seen low.
BIST done, fail and macro      ``clk``      ``tck``      Synchronizers. Fail settles at least five core
fail bits                                                cycles before done rises, so both are stable
                                                         when done is seen.
Status bits 15 to 19           ``clk``      ``tck``      Sticky bits, captured through synchronizers.
Each reset                     pin          own clock    Asynchronous assertion, synchronized release.
============================== ============ ============ ===================================================

5.2 Resets
----------

Each clock domain has its own reset, given in the following table. What a
reset of one domain alone does is specified in *Band compressor: interface
and coding*, section 6.

============== ========== ================================================ ======================
Reset          Domain     Release                                          In test mode
============== ========== ================================================ ======================
``rst_n``      Core       Synchronizer on the ungated core clock, then     Synchronizer bypassed
                          512 cycles of head clearing
``vid_rst_n``  Video      Synchronizer on ``vid_clk``                      Synchronizer bypassed
``trst_n``     TAP        Synchronizer on ``tck``                          Synchronizer bypassed
============== ========== ================================================ ======================

5.3 Modes
---------

The block is timed in the three modes of the following table.

========== ======================================================= ===================================
Mode       Case analysis                                           Clocks timed
========== ======================================================= ===================================
``func``   ``test_mode`` = 0, ``scan_en`` = 0                      ``clk``, ``vid_clk``, ``tck``
``shift``  ``test_mode`` = 1, ``scan_en`` = 1                      ``tck`` through both clock muxes
``bist``   ``test_mode`` = 0, ``scan_en`` = 0, BIST enable at the  ``clk``, ``vid_clk``, ``tck``
           macros = 1
========== ======================================================= ===================================

5.4 Clock trees
---------------

This section is the plan of the clock trees from release 1.2 on. The sink
map comes from the placed design (``make clock-map CLOCK_STAGE=05_detail``),
and the trees are built by ``flow/clock.tcl`` with the settings of the
"Clock tree" group in ``flow/settings.tcl``. Figures of runs name the run
record *Band compressor: clock trees of release 1.2*.

5.4.1 Sink map
~~~~~~~~~~~~~~

The clock networks of the placed design are given in the following table.
A level counts the cells between the clock pin and the sink.

=========== ====== ======= ========== =============================================
Clock       Flops  Latches SRAM pins  Structure before the tree
=========== ====== ======= ========== =============================================
``clk``     6,636  3       48         Test clock mux, root gate, 79 unit gates
``vid_clk`` 274    3       0          Test clock mux
``tck``     104    16      0          Inverter to the falling-edge ``tdo`` flop;
                                      the test inputs of both clock muxes
=========== ====== ======= ========== =============================================

The sinks of ``clk`` lie at three levels behind the clock pin:

1. Behind the test clock mux alone (the ungated branch), 82 flops: the 72
   skid-buffer flops, two count flops and ``pix_ready`` of the input stage
   beside the pixel pins, the root-gate enable register, the core reset
   synchronizer, the BIST request synchronizer and its ``armed`` flop, and
   ``bist_idle``.
2. Behind the root gate alone, 299 flops (slot valid bits and framing fields,
   pointers and capture enables, spread over the whole core) and the 48 SRAM
   clock pins (``A_CLK``, ``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``; the two
   hash-link macros have port A only). The root gate is the 80th gate of
   section 6, beside the 79 unit gates below.
3. Behind the root gate and one of the 79 unit gates, 6,258 flops. The gates
   hold 9 to 1,120 flops: the token queue storage 1,120, the two code tables
   673 and 672, the candidate generator's request stage 184, the history
   read stage 128, and 74 gates of 9 to 99 flops. By unit: configuration
   registers 1,375 flops, token queue 1,120, memory BIST collars 1,037,
   history memory 704, candidate generator 649, hash index 269, output FIFO
   204, prefix coder 196, each matcher 103, and the rest in the selector,
   packer, token queue control and input stage. The three ``clk`` latches
   and the three ``vid_clk`` latches are lockup latches where a scan chain
   changes from one branch to another; which branches they join follows
   the stitch by place.

The ``clk`` pin stands at the west edge, 818.58 um above the die's south
edge (section 8.5, frozen with the pins of release 1.0), and the core test
clock mux beside it at 158 um and 815 um. The placer puts the root gate
beside its enable register at 916 um and 452 um, south-west of the
register mass, whose centre lies near 1,500 um and 630 um (places from the
die's south-west corner). The unit gates stand among
their registers after the tree is built, up to 60 um from the centre of
their sinks.

5.4.2 Core tree (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built in one call of the tree builder on the placed design,
with these rules:

- **Mux and root gate.** The test clock mux stays at the ``clk`` pin, so that
  the pin drives a few microns. The tree builder moves each gate to the
  centre of its sinks before it builds the gate's subtree, but not the root
  gate: from release 1.3 the placement script puts the root gate and its
  enable register beside the mux and holds both (section 6.1). In the final
  layout of 1.3 the gate stands at 170.6 um and 818.4 um, 19 um from the
  mux, and its enable's clock-gating check has +5.21 ns of setup and
  +2.50 ns of hold at the slow corner and +6.96 ns and +0.94 ns at the fast
  corner in functional mode (``make gating-report``). In 1.2 the builder
  had moved the gate 900 um from its register, behind about 1,300 um of
  ungated trunk.
- **Levels and drivers.** Below the root gate the builder spreads the net
  over the core as a tree of buffers of sizes 8 and 16 (levels 6 to 12 from
  the pin), with 30 buffers of size 1 among them as delay where a branch
  is short, and the unit gates' subtrees as inverters of sizes 2 to 16
  (levels 12 to 15), chosen by load.
- **Unit gates.** Each gate is a sink of the root gate's tree. In the final
  layout of 1.2 they stand 10 to 13 cells from the pin (49 at 11), and their
  subtrees add 2 to 4 levels, so that every flop and latch, the ungated
  branch's too, is 13 to 15 cells from the pin, and the SRAM clock pins 9
  to 12 (the clock map of the final layout). In 1.3, with the 18 load
  gates, the flops and latches are 12 to 14 cells from the pin and the
  SRAM clock pins 7 to 9.
- **Leaves.** A leaf drives at most 8 sinks, the kit's fanout limit, over a
  span of at most 200 um (``clock_cluster_diameter``). The tree aims at a
  slew of 150 ps at the register pins at the slow corner
  (``clock_max_slew``), about 100 ps at the typical corner against
  sign-off's limit of 150 ps. The earlier layouts used a span of 60 um and
  the builder's own aim of 84 ps, and their leaves held 3.7 sinks on
  average; in the final layout of 1.2 they hold 6.9, and 628 of 974 leaves
  hold 8.
- **Gated against ungated.** The builder balances each branch behind a gate
  against the rest of the tree. The ungated branch and the root gate's
  direct sinks are shallow, so they are balanced by the levels of their own
  subtrees and not by chains: a leaf driver with one load is counted in
  each run; the 1.0 tree had 105 of them, the final 1.2 tree 31.
- **Early registers.** No ``-max_skew``, ``-may_skew`` or ``-useful_skew``
  is given. From release 1.5, every register of ``clk`` that arrives more
  than 0.18 ns (``clock_register_window``) ahead of the latest one at the
  slow corner after the tree gets a ``sg13g2_buf_1`` ahead of its clock
  pin, one for each leaf net, where that buffer keeps it within the latest
  arrival. The routed repair does the same on extracted wires with a
  window of 0.27 ns (``eco_register_window``), because routing moves
  arrivals by up to 0.1 ns. On the final layout the tree stage added 6 such
  buffers and the routed repair none, and the registers arrive at 2.43 to
  2.65 ns at the slow corner (0.223 ns of register skew) and the SRAM pins
  at 2.00 to 2.16 ns. With the balance on the insertion delay the first 1.5
  layout had 0.443 ns, because the builder delayed the history capture
  registers for the read paths, which the SRAM lead now serves. A bound of
  0.25 ns on all skew met the register skew (0.193 ns) but built the tree
  of size 8 and 16 buffers and added about 1 mW of power at 120 MHz, and
  bounds of 0.15 ns in the earlier releases made the tree three to five
  levels deeper.

After the tree, the stage repairs limits and setup, gives setup slack
beyond a margin of 0.5 ns back for power (``clock_recover_power``,
``clock_setup_margin``), and repairs hold. The tree itself is not changed
by these repairs.

The following were tried at the tree stage and left out: moving each unit
gate and the root gate to the centre of its sinks before the tree (0.1 to
0.3 ns later latest arrival in three pairs of runs, since the builder moves
the gates itself and the root gate's trunk grew longer); a tree of buffers
alone (0.3 ns later); a span of 80 um (300 more buffers).

5.4.3 SRAM clock pins
~~~~~~~~~~~~~~~~~~~~~

From release 1.5 the SRAM clock pins are built 0.40 ns ahead of the
registers, for the read paths of the 130 MHz grade (section 11.2). Up to
release 1.4 they were balanced on the macros' insertion delay, as
described below. The arrival at the 48 SRAM clock pins is set by
``clock_sram_offset``:
either ``library``, where the builder balances each macro's Liberty
insertion delay against the registers (the macros' clock pins then arrive
early by about that delay), or an offset in ns against the registers'
arrival, which the builder builds as skew at those pins. An early SRAM
clock gives the read paths (SRAM clock to capture register) its lead and
takes it from the paths into the SRAMs, and it eases hold at the SRAM
inputs, whose hold at the slow corner is up to 1.02 ns (section 9.7).

The following table gives the tree-stage runs of the three arrivals on the
same placed design: the worst setup slack of the
paths into the SRAM inputs and out of the SRAM outputs, the hold slack at
the SRAM inputs, and the hold cells that repair added, at the SRAM inputs
and in all (``make clock-sram-study`` on the placed design of commit
d72c33c, with the hold margin of 0.10 ns that the stage repairs to).

============================== ========= ========= =========
Figure                         Balanced  -0.3 ns   Registers
                               (library)           (0.0 ns)
============================== ========= ========= =========
Setup into the SRAMs (ns)      +0.920    +0.598    +0.391
Setup out of the SRAMs (ns)    +0.697    +0.443    +0.217
Hold at the SRAM inputs (ns)   +0.100    +0.100    +0.100
Hold cells at SRAM inputs      99        164       209
Hold cells in all              357       628       744
Tree cells added               1,530     1,578     1,479
============================== ========= ========= =========

The study loads the functional and shift-mode scenes at the slow and fast
corners, not bist mode, and has one run for each arrival, so differences
smaller than the spread between tree-builder runs (up to 0.3 ns of latest
arrival at the tree stage) do not rank the arrivals. Sign-off judges bist
mode and both corners on the built tree.

The balanced arrival was kept from release 1.2 to 1.4 (``clock_sram_offset
library``): it had the best setup both into and out of the SRAMs and the
fewest hold cells at 8.33 ns. Release 1.5 replaced it with an offset of
-0.40 ns for the 130 MHz grade (section 11.2). At the
registers' arrival the read paths lose their lead and the SRAM inputs ask
for their full hold, which takes about twice as many hold cells. That the
paths into the SRAMs also lose setup at a later arrival, where the capture
edge comes later, is consistent with the hold cells that repair puts on
those same inputs; the runs do not separate the two causes.

5.4.4 Video tree (``vid_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The video clock enters at the north end of the corridor through its own test
clock mux, beside the pin. Its 274 flops (the two stages of 136 flops, at
the corridor's north and south ends 1,500 um apart, and the two flops of
its reset synchronizer) and 3 lockup latches stand in the corridor. The builder's tree runs down the corridor, with 7 cells
from the pin to every sink; in the final layout its skew is 0.033 ns at the
slow corner (integration notes, section 10).

5.4.5 TAP tree (``tck``)
~~~~~~~~~~~~~~~~~~~~~~~~

``tck`` enters on the east edge. In functional mode it clocks the TAP, the
scan heads and tails and the lockup latches at the chain ends (104 flops,
16 latches), all in the north part of the east region. In shift mode both
test clock muxes pass ``tck``, so the whole core tree and the video tree
shift on ``tck`` behind their muxes. The port registers of shift mode are
all on the TAP's own branch, and sign-off holds them within 2% of the
40 ns period (0.8 ns) of the mean arrival over all shift-mode registers,
which is the core tree's. The builder therefore delays the TAP branch to
about the core tree's arrival through the mux; the lockup latches at each
chain's two ends take the rest of the skew between the branch and the core
tree. The branch is 47 cells in the final layout and its depth (19 to 20
cells) follows from that delay: the ``tck`` pin is 2,600 um from the core
mux.

5.4.6 Core reset tree
~~~~~~~~~~~~~~~~~~~~~

The core reset leaves the synchronizer through the test-mode mux of
``reset_sync`` and reaches 1,934 pins: reset pins and the logic that reads
the reset. ``flow/reset_tree.tcl`` takes out the buffers that synthesis and
placement put behind the mux, in the detailed placement stage, and builds a
tree from the top down. One ``sg13g2_buf_16`` beside the mux drives the
tree. The pins are split into at most 8 compact groups, each with a buffer
at its centre (``sg13g2_buf_16`` above the leaves, ``sg13g2_buf_4`` at the
leaves), and each group again until a buffer drives at most 8 pins. A split
first cuts at any gap of more than 100 um without pins, which only the
macro rows leave, so that no group spans a macro row. A buffer place that
falls on a macro or its halo moves to the halo's edge, and a load more than
500 um from its driver gets a repeater of the tree's cell on the way.

For 1,934 pins that gives 4 levels of 1, 8, 64 and 274 buffers and 20
repeaters, 367 cells in all. Every pin is 4 buffers from the mux, or up to
3 repeaters more on the nets that cross the macro columns, so at most 7.
The whole tree is held before limit repair, and no later stage adds a cell
to it. In release 1.3 limit repair ran before the tree was held and added
179 repeaters on the long nets of groups that spanned macro rows, which put
331 pins 10 to 24 buffers from the mux. Recovery and removal of every
register that the reset reaches are timed in every mode at both corners by
sign-off's slack check.

5.4.7 Targets
~~~~~~~~~~~~~

The targets of the clock work are given in the following table beside the
figures of the 1.0 layout. The sign-off command reports power and slack,
and signoff/band_compressor.toml holds these as goals; the clock report
(``make clock-report``), the clock map (``make clock-map``) and the power
table (``make power-table``) give the rest.

=================================================== ============== ===========
Figure                                              1.0            1.2 target
=================================================== ============== ===========
``clk`` latest register insertion, slow             4.055 ns       <= 2.8 ns
``clk`` register skew, slow                         0.472 ns       <= 0.30 ns
Cells from ``clk`` to any sink                      27             <= 16
Most cells by which two registers' ways differ      24             <= 16
Tree cells on ``clk`` (power table's trace)         3,012          <= 1,800
Clock-tree power, full load, slow                   7.450 mW       <= 5.2 mW
Sign-off power at full load                         46.00 mW       <= 43.0 mW
White band / full core power (typical)              37.1%          <= 35%
Idle / full core power (typical)                    3.5%           <= 3.5%
Setup slack, every mode and corner                  +0.258 ns      >= +0.30 ns
Hold slack, every mode and corner                   +0.139 ns      >= 0
=================================================== ============== ===========

"Most cells by which two registers' ways differ" was judged in 1.2 by the
tree builder's CTS-0935 count, which it reports only above 16. From 1.3
the target is judged over the register pairs that a data path joins
(``make clock-pairs``), because only those pairs see the difference in a
timing check. The clock map gives a bound over every pair of sinks, which
is larger because it also pairs registers that no path joins.

From release 1.5 the same layout is signed off at both grades.
``signoff/band_compressor.toml`` holds the goals of 120 MHz (power at most
43.0 mW, setup at least +0.30 ns, hold at least 0) and
``signoff/band_compressor_130.toml`` those of 130 MHz (power at most
46.5 mW, setup at least +0.10 ns, hold at least 0). The register skew of
at most 0.30 ns at the slow corner is one figure of the one tree.

6. Power structure
==================

6.1 Clock gates
---------------

Idle power is held by the root clock gate. Its enable is a register on the
ungated clock, loaded with the OR of registered activity flags: pixel input
valid, a slot anywhere from P1 to P14, the output register full, the FIFO
not empty, a BIST request, and BIST active. The enable is settled one cycle
ahead, which answers the hazard of a root gate that sees an early clock
against a late enable. The enable register resets to 1, the enable also
holds the gate open while the hash heads are cleared after ``rst_n``, and
the gate's test enable is ``scan_en``, so that the gate is open in shift
mode. The ungated registers must stay under 10% of the core flops.

From release 1.3 the placement script puts the root gate and its enable
register side by side next to the clock mux, 6 um apart, and fixes both
before the tree is built. The enable path is then a few microns long at
both corners, and an idle core stops the whole trunk from the mux on,
where in 1.2 the tree builder had moved the gate 900 um from its register
and about 1,300 um of trunk ran ahead of it. Only the ungated registers'
branch (the skid buffer, the enable registers and the synchronizers) keeps
running while idle.

Behind the root gate every register is loaded under an enable, and these
enables drive the unit clock gates instantiated in the RTL. The groups are
given in the following table, and every gate takes ``scan_en`` as its test
enable.

==================================== =================================================
Registers                            Clocked while
==================================== =================================================
Hash index, generator, matchers      a match word is in their stages (stopped in runs)
Code tables                          a configuration word writes them
Macro address, data and capture      the macro's memory enable is high
Selector, token queue, coder, packer a token is present
Memory BIST and collars              a BIST run is active
Slot valid bits, framing fields      their value changes (load gates, from 1.3)
==================================== =================================================

Up to release 1.2 the slot valid bits and framing fields, 299 flops, sat
behind the root gate alone and were clocked in every cycle that the root
gate was open, on a white band too. From 1.3 they sit behind load gates
(section 6.5), whose enables are exact: a load gate's enable is low only
when the next value of every register behind it equals its present value,
for any state and input, so no reachable-state argument is needed and the
registers keep their function exactly. Each load gate is placed by the
flow at the centre of the registers that it clocks (instances named
``*_load_gate``).

Each SRAM's memory enable is high only in a cycle with an access, so no SRAM
is enabled while idle. From 1.3 the history write data reaches only the
bank being written, and the other banks' data pins are held at 0
(section 6.4).

6.2 Power by cause in release 1.2
---------------------------------

The power of the final layout of release 1.2 was broken down by cause
from the timer's power of every instance and the activity of every pin
(``make power-breakdown`` on the layout of commit 411f10d, slow-corner
power table with the workload and white runs of the testbench, and the
sign-off power check at its own corner). The following table gives the
classes, in mW at the slow corner.

========================================== ========= =========
Class                                      Full load White band
========================================== ========= =========
Registers behind unit gates                9.312     1.984
History SRAMs                              8.555     1.352
Link SRAMs                                 4.093     0.036
Head SRAMs                                 3.675     0.046
Timing-repair buffers (``rebuffer``)       2.803     0.625
``clk`` tree below the unit gates          2.681     0.575
``clk`` tree below the root gate alone     1.787     1.788
Logic of synthesis                         1.431     0.463
Registers behind the root gate alone       1.302     1.207
``vid_clk`` and ``tck`` registers          1.104     1.089
Other clock tree (``vid_clk``, ``tck``,    1.336     1.253
mux and ungated trunk, gate cells)
Other                                      1.107     0.550
Block                                      39.186    10.968
========================================== ========= =========

The root gate's tree draws the same 1.79 mW on a white band as at full
load, because a white band keeps the root gate open. Its cells' power was
shared over the sinks below each cell by their input capacitance, which
gives the following table (mW, slow corner, either load).

=============================================== ===== =========== =====
Sinks of the root gate's tree                   Pins  Capacitance mW
=============================================== ===== =========== =====
Registers on the root gate alone                299   822 fF      1.129
Unit gates                                      79    364 fF      0.454
SRAM clock pins                                 24    91 fF       0.103
SRAM BIST clock pins                            24    91 fF       0.102
=============================================== ===== =========== =====

Of the 1.129 mW, 0.654 mW is drawn by tree cells that drive nothing but
those registers. With their own 1.302 mW the 299 registers cost about
2.4 mW at full load and on the white band alike. Their outputs change in
0 to 0.22 of cycles at full load, and in 0 to 0.12 on the white band: the
valid and framing bits hold 1 through a band, and the pointers, counters
and BIST state change rarely.

The SRAMs' internal power was computed pin by pin as the timer computes
it, and equals the timer's figure for every macro. The following table
gives the largest parts at full load (mW, slow corner).

================================================ =========
SRAM part                                        Full load
================================================ =========
History port B reads                             3.813
History port A reads and writes                  3.646
Link reads and writes                            3.910
Head reads and writes                            3.609
History port A data pins                         0.625
History port B clock edges without an access     0.314
History port A clock edges without an access     0.101
All SRAM clock pins, the tree's share            0.205
================================================ =========

Two points qualify these figures. First, the timer takes the conditions
of the macro's power tables as products of independent pin duties, so
a port whose read and memory enables are the same signal is counted at
the square of its duty (a head read port at 0.79 is counted as 0.62),
while history port B, whose read pin is tied high, is counted in full.
Second, a clock edge costs a macro nothing in its tables unless a read or
write pin is high, and the BIST clock pins see no BIST enables in
functional mode, so their own internal power is 0.

The timing-repair buffers (7,885 cells, 2.80 mW) carry the hash key from
P3 (59 cells, 0.18 mW), the window words to the matchers (0.15 mW), the
history bank selects and the history capture registers' outputs to the
matcher crossbar (about 0.6 mW in all). These are the paths across the
floorplan that the specification names as its known risk.

6.3 Changes of release 1.3
--------------------------

Each change follows from a line of section 6.2, and the following table
gives its predicted saving in mW at the slow corner. The predictions take
the load gates open in 0.15 of cycles at full load and 0.08 on the white
band, from the registers' change rates.

=========================================== ===================== =========== ==========
Change                                      Cause in section 6.2  Full load   White band
=========================================== ===================== =========== ==========
Root-alone registers behind load gates      registers 1.302 mW    -1.45       -1.50
                                            and tree 0.654 mW
History write data to the written bank      port A data pins      -0.40       -0.06
only                                        0.625 mW
Root gate and its enable register beside    ungated trunk         0 (idle     0
the clock mux                               0.297 mW              -0.2)
=========================================== ===================== =========== ==========

The following were examined and left out:

- **Gating SRAM clocks without an access, or a read pin that follows the
  memory enable on history port B.** The clock edges that cost the macro
  power are those of history port B with its read pin high (0.31 mW) and
  the wire to the clock pins (about 0.03 mW of marginal load). Either
  change would also lower the timer's count of port B reads from 3.81 mW
  to about 0.5 mW, because the timer multiplies the clock, memory enable
  and read duties, while the reads themselves stay. A change whose
  measured saving would be mostly that is left out, so that the sign-off
  figure keeps counting the history reads as in 1.2.
- **A gate for the BIST clock pins.** They sit beside the functional clock
  pins on each macro, so a gate saves only their 3.8 fF each (13 uW for
  all 24) and costs a gate's 5 fF on each macro.
- **A gate between the root gate and the pipeline's unit gates.** It would
  save about 0.3 mW on the white band and little at full load, where those
  gates are open in 0.79 of cycles, and it adds a level to paths that are
  already 15 cells from the pin against the bound of 16.
- **Fewer timing-repair buffers.** They serve the crossbar between the
  history macros and the matchers and the hash key's fanout, which the
  floorplan sets; no RTL change removes them without a new floorplan.

6.4 History write data
----------------------

The history write data of P6 went to the port A data pins of all eight
banks, so each bank's 32 data pins changed on every write to any bank,
about 10 pin changes a cycle at full load. The macro's tables charge a
data pin's change with or without an access. From 1.3 each bank sees the
data only in a cycle in which it is written, and 0 otherwise, so its pins
change about 3.5 times a cycle. The macro ignores its data pins without a
write, so the block's function is unchanged.

6.5 Load gates
--------------

The 299 registers that sat behind the root gate alone in 1.2 now sit
behind 18 new load gates (259 flops) or behind unit gates that already
existed (25 flops). Each enable is of one of two kinds:

- **change**: the enable is the OR, over the registers behind the gate, of
  next value XOR present value, so it is high exactly when one of them is
  about to change;
- **load**: the enable is the OR of the conditions under which any register
  behind the gate loads a new value, as the register's own code states them;
  a late term may be replaced by an earlier one that is high whenever it is
  (marked *stand-in*), which keeps the gate open more often but never less.

Either way the enable is low only when no register behind the gate would
change, for any state and input, so the function is unchanged.

The following table gives the new gates with their open share in the
testbench's white and workload runs on the final netlist of release 1.3
(``make enable-activity``).

=========================================== ===== ====== ============================================== ===== ========
Load gate                                   Flops Kind   Enable                                         White Workload
=========================================== ===== ====== ============================================== ===== ========
``u_input_stage.framing_load_gate``         34    load   configuration word, width change, flush,       0.008 0.008
                                                         error, row or plane edge, band start, cut
                                                         (stand-in for the credit)
``u_input_stage.flight_load_gate``          14    change the in-flight valid chain and slot valid       0.001 0.001
``u_candidate_generator.flag_load_gate``    28    change valid, marker, row-end and plane-start flags,  0.035 0.035
                                                         P2 to P9
``u_candidate_generator.run_load_gate``     8     change run flags, P2 to P9                            0.259 0.081
``u_candidate_generator.color_load_gate``   8     change colour flags, P2 to P9                         0.123 0.866
``u_candidate_generator.result_load_gate``  16    change older match results, on a pixel in P9          0.012 0.692
``u_candidate_generator.state_load_gate``   11    change request and write valids, hash-loaded flags,   0.123 0.063
                                                         plane count, previous match word
``u_hash_index.flag_load_gate``             8     change stage valid and read-issued flags, P2 to P5    0.211 0.126
``u_hash_index.clear_load_gate``            10    load   flush, or head clearing without BIST hold      0.000 0.000
``u_history_memory.capture_load_gate``      16    change capture enables of ports A and B               0.140 0.858
``u_history_memory.grant_load_gate``        12    change grants of P7, P8 and P9                        0.197 0.260
``u_history_memory.bank_load_gate``         16    load   any request granted                            0.078 0.853
``u_match_selector.state_load_gate``        8     change run and copy state, token valids, match        0.150 0.862
                                                         result; open on every match word
``u_token_queue.pointer_load_gate``         16    load   a token written, or the queue holds one        0.195 0.233
                                                         (stand-in for the coder's read)
``u_output_fifo.write_pointer_load_gate``   17    load   flush, word from the packer (stand-in for the  0.151 0.181
                                                         accept), write pending, last word pending
``u_output_fifo.read_pointer_load_gate``    21    load   flush, FIFO not empty (stand-in for the        0.196 0.225
                                                         issue), read or sample in flight
``u_output_fifo.landing_pointer_load_gate`` 7     load   flush, sample, landed word, output valid       0.196 0.225
``u_memory_bist.sequence_load_gate``        9     load   BIST request pending or BIST active            0.000 0.000
=========================================== ===== ====== ============================================== ===== ========

The other 25 registers joined gates that already existed, whose enables
were widened so that the enable still covers every load: the matchers'
stored-word gate takes the stored valid flag (4 flops), the bit packer's
buffer gate takes the fill level and end flag (8 flops), and each BIST
collar's gate takes its sticky fail flag, with the clear and the last
capture and compare added to its enable (13 flops).

Fifteen registers stay behind the root gate alone: the input stage's
column counter (8 flops), which changes with every word, the four
matchers' working flags and three hand-shake flags of the prefix coder.

The slot flags of the input stage (marker, run, color, row end and plane
start) are reset from 1.3, because the candidate generator's load gates
compare them with the P2 flags from the first cycle after reset; without a
reset an unknown flag would keep a gate's enable unknown in a four-state
run of the netlist.

6.6 Targets of release 1.3
--------------------------

Release 1.3 keeps the targets of section 5.4.7 and the specification's,
and is judged on its routed final layout by the following table. The
sign-off command reports the power and the slacks, which
signoff/band_compressor.toml holds as goals; the clock report, the clock
map, the power table, the power ratios (``make power``) and the added-cell
count give the rest.

=================================================== ================ ============
Figure                                              1.2              1.3 target
=================================================== ================ ============
Sign-off power at full load                         43.658 mW        <= 43.0 mW
Clock-tree power, full load, slow power table       5.804 mW         <= 5.2 mW
White band / full core-cell power (typical)         36.9%            <= 35%
Idle / full core-cell power (typical)               3.2%             <= 3.5%
SRAM power, full load and white band, by group      16.451/1.502 mW  reported
Core-clock flops behind clock gates                 98.8%            >= 98.8%
Setup slack, every mode and corner                  +0.666 ns        >= +0.30 ns
Hold slack, every mode and corner                   +0.128 ns        >= 0
``clk`` latest register insertion, slow             2.409 ns         <= 2.8 ns
``clk`` register skew, slow                         0.242 ns         <= 0.30 ns
Cells from ``clk`` to any sink                      15               <= 16
Most cells by which two joined registers' ways      20               <= 16
differ (``make clock-pairs``)
Tree cells on ``clk``                               1,392            <= 1,800
Cells that the layout adds, all classes             15,983           <= 15,983
=================================================== ================ ============

7. Test
=======

7.1 Scan
--------

Every flop is a scan flop except those of the TAP, its reset synchronizer
and the chain ends. From release 1.4 the 6,845 scan flops are stitched by
location after global placement into eight chains of 855 or 856 flops
(in release 1.4.1 chain 2 takes the new flag and has 856, section 10.4).
The two synchronizer
stages that 1.4.1 adds are spare scan flops with their scan enable tied
low, off the chains like the TAP's other flops.
No chain ends on the first stage of a synchronizer.

In test mode both clock muxes select ``tck``, so the core and video trees
shift on ``tck`` after about 3.5 ns of insertion (estimate), while the pins
see ``tck`` early. Each chain therefore starts and ends in a register on the
TAP's own ``tck`` branch next to the test pins, with a lockup latch between
each end register and the chain. The port registers in shift mode are then
all on one short branch, and the port skew check holds.

7.2 Memory BIST
---------------

``memory_bist`` runs March C- on every port of all 13 macros at 120 MHz,
through the macros' BIST pins. Each macro has a collar with a comparator next
to its pins and a sticky fail bit. The TAP starts a run and reads its result.
A run is taken only between planes with the output drained, as specified in
*Band compressor: interface and coding*, section 7.2.

8. Floorplan
============

8.1 RTL freeze
--------------

The RTL is frozen together with the outline below. A later change to the RTL
needs a reason from a report, a review finding or a failing test.

8.2 Outline
-----------

The outline is a 3:2 rectangle with its long side east-west. It was fixed at
RTL freeze from the placed area at 52% utilization, counting cells and
macros over the core, as derived in section 9.2. Its figures in the frozen
layout are given in the following table.

=============================== ===================================
Figure                          Value
=============================== ===================================
Core                            2,614.08 um by 1,742.58 um
Die                             2,634.24 um by 1,756.16 um (3:2)
Utilization at placement        52.03%
=============================== ===================================

Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1, and
TopMetal2 belongs to the chip.

8.3 Regions
-----------

The regions follow the data flow from the pixel pins on the west edge to the
compressed-stream pins on the east edge. They are given in the following
table from west to east. Places east-west are measured from the west edge of
the die, which lies 10.08 um west of the core.

====================== ======================== ==================================================
Region                 Place                    Contents
====================== ======================== ==================================================
Video corridor         West edge of the core,   Video pipe only. First stage at the north end,
                       120 um wide, full height second at the south end.
Hash column            From 150 um, 417 um      ``hash_head`` and ``hash_link`` pairs in the
                       wide                     history channels
History block          From 647 um, two         Eight banks in four rows, two channels of
                       columns of 685 um        registers
East region            From 2,118 um, 506 um    Matchers and selector at the channel mouths,
                       wide                     token queue, code tables, coder, packer, TAP
Band below             South edge of the core,  Input stage (west), candidate generator and BIST
                       483 um high              controller (middle), FIFO (under the east column)
====================== ======================== ==================================================

The corridor is kept free of macros and of every cell but the video pipe's.
Its long wire from the north stage to the south stage has a whole video cycle.

The two history channels are 170 um high. They hold the address, data,
enable and capture registers of the banks whose pins face them, and they run
on through the hash column, whose pairs face the same channels. They are
taller than their registers need because the vias of each TopMetal1 strap to
the rails take about a sixth of a channel's tracks where the strap crosses
it. Read data leaves the channels eastward on Metal3 and, over the east
column, on Metal5. The matchers sit at the two channel mouths in the east
region.

The columns stand 80 um apart. Beside the banks these gaps are kept free of
cells, because every north-south wire of the history block passes through
them.

8.4 Macro placement
-------------------

Macros are placed by script with the orientations R0 and MX only and halos
of 20 um. Every macro has its pins on one long edge, and that edge faces a
channel. The places in the frozen layout are given in the following table.
Each macro's west edge is measured from the west edge of the die, and its
top edge from the north edge of the core, except for the FIFO, whose bottom
edge is measured from the south edge of the core.

==================== ============ ========== =============== =========================
Instance             Orientation  Pins face  From west (um)  From north or south (um)
==================== ============ ========== =============== =========================
``history_bank[0]``  R0           down               646.72  north, 20.00
``history_bank[1]``  R0           down             1,412.21  north, 20.00
``history_bank[2]``  MX           up                 646.72  north, 409.77
``history_bank[3]``  MX           up               1,412.21  north, 409.77
``history_bank[4]``  R0           down               646.72  north, 649.54
``history_bank[5]``  R0           down             1,412.21  north, 649.54
``history_bank[6]``  MX           up                 646.72  north, 1,039.31
``history_bank[7]``  MX           up               1,412.21  north, 1,039.31
``hash_head[0]``     R0           down               150.08  north, 20.00
``hash_link[0]``     MX           up                 150.08  north, 409.77
``hash_head[1]``     R0           down               150.08  north, 649.54
``hash_link[1]``     MX           up                 150.08  north, 1,039.31
``output_buffer``    MX           up               1,412.21  south, 20.00
==================== ============ ========== =============== =========================

The FIFO is wider than the east region, so it lies under the east history
column with its west edge in line with the column's, near the
compressed-stream pins.

8.5 Pins
--------

The pins are placed by script on the edges given in the following table.
Their order is given in *Band compressor: integration notes*, section 2.

========= =========================================================================
Edge      Pins
========= =========================================================================
West      ``pix_*``, ``clk`` and ``rst_n``, in the south part beside the input stage
North     ``vid_in_*``, ``vid_clk`` and ``vid_rst_n``, within the corridor, and the
          supply taps
South     ``vid_out_*`` within the corridor, and the supply taps
East      ``cmp_*`` in the south part, TAP and scan pins in the north part
========= =========================================================================

8.6 Power grid
--------------

The grid has two layers. TopMetal1 straps 10 um wide run north to south over
the whole height and join the Metal1 rails below. The straps of each rail
are 180 um apart, and the first lies 60 um from the west edge of the core.
Two more ``VDD`` straps stand inside the video corridor, 15 um and 95 um
from the west edge of the core, because the regular pitch leaves the
corridor's ``VDD`` to the first strap east of it (section 9.8).
Over every macro, Metal5 straps 4 um wide at a pitch of 40 um run east-west
and join the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
and the TopMetal1 straps above them.

Five TopMetal1 straps of each rail end in pins at the north and at the south
edge. They are the outermost straps of the rail and three between them, so
the pins of a rail lie 495 um to 720 um apart. These ten pins a rail are the taps, and the chip feeds them from
TopMetal2.

9. Sizes and margins
====================

9.1 Macro area
--------------

The macro area is the sum of the LEF sizes in section 4, 1.638 mm2. Every
figure that follows from it is exact except where the cell area enters.

9.2 Cell area and outline
-------------------------

The outline was fixed at RTL freeze from the detailed placement, in the
steps below.

1. The placed cells take 0.732 mm2 and the macros 1.638 mm2, which is
   2.370 mm2.
2. At 52% the core needs 4.558 mm2, and a 3:2 rectangle of that area is
   2,614.7 um by 1,743.1 um.
3. The nearest height on the kit's rows (3.78 um) is 461 rows, 1,742.58 um,
   and 3:2 of it on the kit's sites (0.48 um) is 5,446 sites, 2,614.08 um.
   The placed design fills 52.03% of this core.
4. The outline is the die, so the die is the 3:2 rectangle. A margin of
   10.08 um (21 sites) east and west gives a die 2,634.24 um wide, and 3:2
   of that is 1,756.16 um. The core's lower edge must lie on the row grid,
   so the 13.58 um left over is split into 7.56 um (two rows) south and
   6.02 um north of the core. The die is 4.626 mm2 at a ratio of 1.5000.

9.3 Floorplan fit
-----------------

The regions of section 8.3 fit the frozen core as follows.

1. The history block takes 20 + 4 x 219.77 + 2 x 170 + 20 = 1,259.08 um from
   the north edge of the core, which leaves a band of 483.50 um below it,
   including the 20 um halo of the lowest banks.
2. The hash pairs face the same channels, and the lower link ends
   1,039.31 + 191.34 = 1,230.65 um below the north edge, above the bottom
   of the lowest history row.
3. Across the core, 120 + 20 + 416.64 + 80 + 2 x 685.49 + 80 + 20 =
   2,107.62 um is taken, which leaves 506.46 um for the east region.
4. The FIFO is 702.83 um wide, more than the east region, so it is placed
   under the east history column, where 483 um of band height is free.

9.4 Cycle budget
----------------

The cycle budget at the slow corner is given in the following table. The
register figures are those of the kit's scan flop with reset at a clock
slew of 0.1 ns and about 20 fF of load.

=================================================== ========
Step                                                ns
=================================================== ========
Period                                                 8.33
Less setup uncertainty                                 8.08
Less scan flop setup (0.40)                            7.68
Nominal path delay at 5% late derate (/ 1.05)          7.31
Less scan flop clock to output (0.44)                  6.87
=================================================== ========

About 6.9 ns of nominal delay is therefore left for logic and wire between
two registers. The P9 loop (align, compare, continue, select) is the tightest
logic path, and it stays within one cycle because the alignment runs on the
stream's offset, which is stable while the stream runs.

9.5 SRAM read path
------------------

An SRAM read goes from the macro's clock pin to a capture register at its
pins, with no logic between. The read access is taken from the kit's slow
Liberty at a clock slew of 0.11 ns and 10 fF of load, and the margin is what
remains of 8.08 ns after the derated access and 0.40 ns of setup. The figures
are given in the following table.

============================== ========== ========== ===========
Macro                          Access     Derated    Margin
                               (ns)       (ns)       (ns)
============================== ========== ========== ===========
``2P_512x32`` (history)           6.62       6.95       0.73
``2P_512x16`` (heads)             6.42       6.74       0.94
``1P_512x32`` (links)             6.45       6.77       0.91
``2P_256x32`` (FIFO)              5.32       5.59       2.09
============================== ========== ========== ===========

The 0.73 ns of a history bank must cover the skew between the macro's clock
pin and its capture registers and a wire of a few tens of microns, and no
read output drives any other load. The macros' clock pins hang on the root
gate's tree and their capture registers behind unit gates; from release 1.2
the clock pins arrive early by the balance on the macro's insertion delay
(section 5.4.3), which gives the read path its lead, and the margin is
judged by timing of the built tree.

9.6 Crossbar wire
-----------------

The crossbar (P8) is a whole cycle from the capture registers in the
channels to the matchers in the east region. Its figures rest on the
platform's layer resistance and capacitance and are estimates.

1. In the frozen floorplan the longest route runs from the west end of the
   west column to the east region (1.47 mm), between the two channel mouths
   (0.63 mm) and into the matchers (0.10 mm), about 2.2 mm.
2. On Metal3 (1.54 ohm/um, 0.18 fF/um), a segment of 0.5 mm driven by an
   ``sg13g2_buf_4`` takes about 0.31 ns at the slow corner, so the route
   takes about 1.4 ns with the derate.
3. With 0.44 ns of clock to output, about 1.0 ns for the 16-way bank select
   and 0.40 ns of setup, the stage needs about 3.3 ns of 8.08 ns.
4. Each channel carries the read data of two banks (128 bits) on Metal3
   beside each column, against about 400 tracks in 170 um. The west column's
   data moves to Metal5 over the east column, where a macro row offers 520
   tracks.

9.7 Hold into SRAM inputs
-------------------------

The macro inputs need more hold than a register gives, so delay cells are
budgeted on every used input. The figures below come from the kit's Liberty
at clock and data slews of about 0.1 ns. The macros' hold is largest at the
slow corner, so hold is repaired at both corners.

1. A history bank asks for up to 1.02 ns of hold on its data inputs and
   0.85 ns on its address at the slow corner, and 0.39 ns and 0.34 ns at the
   fast corner.
2. A scan flop gives about 0.30 ns of clock to output at the slow corner
   after the 5% early derate, so with 0.05 ns of hold uncertainty a data
   input is short by 0.77 ns and an address input by 0.60 ns.
3. One ``sg13g2_dlygate4sd3_1`` gives 0.67 ns derated at the slow corner and
   0.31 ns at the fast one, so about one delay cell is needed on each input,
   and a little more on data inputs.
4. The macros have about 660 used functional inputs and about 330 BIST
   inputs with their own drivers, so about 1,000 delay cells are budgeted
   (estimate). Up to about 1,300 are needed if every data input takes a
   second, smaller cell.

Note that the kit's fast SRAM view is characterized at -55 C while the cells'
fast view is at -40 C. The fast corner pairs the two as they are.

9.8 IR drop
-----------

The IR-drop limit and the expected drop follow in the steps below, with the
figures measured by the sign-off command's static analysis on the final
layout (whole run of commit b428681).

1. The limit is 2% of 1.2 V (24 mV) at 1.25 times full-load power. Drop
   scales with current, so the limit at full load is 24 / 1.25 = 19.2 mV,
   which is 1.6%.
2. Full load is 46.0 mW in the sign-off power analysis of the workload run,
   so each rail carries about 38 mA.
3. Each rail has five tap straps fed at both ends, so each of its ten taps
   carries about 3.8 mA and each tap strap about 7.7 mA. A strap 10 um wide
   and 1,756 um long on TopMetal1 (0.021 ohm a square) is 3.7 ohm, and fed
   from both ends with an even load it drops 7.7 mA x 3.7 ohm / 8 = 3.5 mV.
4. A cell between two straps of its rail draws its current along the Metal1
   rail, 0.44 um wide at 0.135 ohm a square (0.31 ohm/um). Where the rail
   runs 90 um to the nearest strap, as it does half way between two straps
   of one rail, a row drawing 50 uA at its far end adds about 1.4 mV.
5. The expected drop is therefore about 5 mV (0.4%), against 19.2 mV.

The first layouts put no ``VDD`` strap inside the video corridor, because the
regular pitch placed the first ``VDD`` strap 30 um east of it. The video pipe's
first stage, 136 registers switching on every ``vid_clk`` edge in the
corridor's north end, then drew its current through 30 um to 75 um of rail,
and the drop there was 23.2 mV (1.93%) on ``VDD`` against 0.74% on ``VSS``,
whose strap runs through the middle of the corridor. Two ``VDD`` straps inside
the corridor (section 8.6) brought the worst ``VDD`` drop to 3.78 mV (0.31%)
at a matcher clock buffer, as step 3 expects. The worst ``VSS`` drop is
8.03 mV (0.67%) at a clock buffer in the history block, where the rail's taps
lie 720 um apart. The drop maps of the final layout are in
``doc/ir_drop_vdd.png`` and ``doc/ir_drop_vss.png`` (``scripts/drop_map.py``
on the sign-off voltage files).

The drop is measured from the block's own taps. The chip's drop in TopMetal2
up to the taps adds to it and is the chip's share.

9.9 Throughput
--------------

The match path takes one word a cycle and never stalls, so the input rate is
bounded by the bit packer and the token queue, as follows.

1. The packer writes one 32-bit word a cycle. A literal takes 33 bits, so a
   row of literals is accepted at 32 / 33 = 0.97 words a cycle.
2. At one word a cycle nine slots are in flight between P1 and P10, so the
   credit check of *Band compressor: microarchitecture*, section 2.5, holds
   back up to 18 of the 32 queue entries for them, and the rest absorbs the
   packer's lag.
3. Copies and runs take fewer bits than the words they cover, so on the
   halftone workload the packer is not the bound. The measured rate on that
   workload must reach 0.75 words a cycle.
4. After ``rst_n`` the heads are cleared in 512 cycles before the first word
   is accepted.

10. Engineering changes
=======================

10.1 Registers held once
------------------------

Synthesis joins registers that hold the same value from reset on, and it
may read either copy. The sign-off rtl check pairs registers by name, so a
copy that logic reads in place of its twin leaves the two differing in
states that reset never reaches. Release 1.3 held 56 register bits twice.
They were found by a synthesis run under the free register policy, whose
stage record names each joined bit and its twin (``make register-twins``).
From release 1.4 each value has one register, and its readers take it from
there, as given in the following table.

=============================================== ====== ===============================================
Register of 1.3, removed                        Bits   Twin, read from 1.4 on
=============================================== ====== ===============================================
``write_address[4:0]``                          5      ``previous_column[7:3]`` (same clock, same data)
``write_address[8:5]``                          4      ``previous_row[3:0]``
``write_match_data``                            32     ``p6_data`` (same clock, same data)
``p5_screen_address[17:14]`` (stream 1 slot)    4      ``p5_screen_slot``, shared with stream 0
Row and trail flags of screen stream 1, P6 to   6      Stream 0's flags (both streams take the same
P8                                                     row and the same trailing word)
Matcher ``whole_word`` (two screen matchers)    2      ``read_mask[31]``
Prefix coder ``sign_bit``                       1      ``lookup_word[13]``
Prefix coder ``lookup_step_size[0]``            1      ``lookup_word[5]``
Matcher ``working`` of screen matcher 1         1      Kept on purpose, see below
=============================================== ====== ===============================================

The matchers' fixed mask bit ``read_mask[0]``, which is 1 at every shift,
is no longer a register either.

One copy is kept on purpose. The two screen matchers take the same window
valid bit, so their ``working`` flags are equal. Each matcher keeps its
own, placed with its compare logic in the one-cycle P9 loop, and synthesis
is told not to join the two or read one for the other. The hold applies in
synthesis only, so the layout still sizes and buffers them. The row and
trail registers inside the two screen matchers are equal too, but they
sit behind clock gates of their own and synthesis does not join them.
``make register-twins`` fails on any joined register other than the kept
flag.

Because the two screen streams now share their slot and flag registers, a
change that applies to one screen stream alone needs new registers in P6
to P8 and is not a metal-only change.

10.2 Spare cells
----------------

A late change to a block like this one adds or alters a few gates at one
point. The spare cells are sized from the kinds of change that the block
can expect, given in the following table with the cells each takes.

========================================================= =====================================
Change                                                    Cells
========================================================= =====================================
A term added to a register's or clock gate's enable       AND2 or OR2, or NAND2 and an inverter,
                                                          or AOI21 / OAI21 where it merges with
                                                          an inversion
A status bit or flag with its own flop with reset         1 flop, OR2 for the set, AOI21 or
                                                          AND2 for the clear, MUX2 into the
                                                          read path, and an OR2 into its clock
                                                          gate's enable where that gate may be
                                                          closed when the bit sets or clears
A constant changed (IDCODE, a reset default)              A gate of the new function in place of
                                                          the folded one at each changed bit; a
                                                          reset default of 1 as a spare flop
                                                          with inverters on D and Q
A control signal inverted or qualified                    Inverter, or NAND2 / NOR2 / AND2
A mux added on a data bit                                 MUX2, and a gate for its select
A compare or parity bit changed                           XOR2 or XNOR2
A new net of a few hundred um                             Buffer
A new short path that misses hold                         Delay cell
========================================================= =====================================

A change of this kind takes at most one flop and six gates. Each group
therefore holds the mix below, which covers one such change on its own,
and a larger change draws on the next group as well. The gates are of
drive 2 where the kit has it, since a spare may drive a net of a few
hundred um. The flop is the scan flop with reset that the design uses, so
that a new flop times like its neighbours and can join a scan chain by
metal.

========================== ======= =================================================
Cell                       Count   Use
========================== ======= =================================================
``sg13g2_inv_2``           2       Inversions, reset defaults
``sg13g2_buf_2``           1       Long new nets
``sg13g2_nand2_2``         2       Qualifiers, enable terms
``sg13g2_nor2_2``          2       Qualifiers, enable terms
``sg13g2_and2_2``          1       Enable terms
``sg13g2_or2_2``           1       Set terms, enable terms
``sg13g2_xor2_1``          1       Compares, parity (drive 1 only in the kit)
``sg13g2_xnor2_1``         1       Compares, parity (drive 1 only in the kit)
``sg13g2_a21oi_2``         1       Set and clear of a flag
``sg13g2_o21ai_1``         1       Set and clear of a flag (drive 1 only in the kit)
``sg13g2_mux2_2``          1       Data bit mux, read path
``sg13g2_sdfrbpq_1``       2       New flag or status bit with reset
``sg13g2_dlygate4sd3_1``   1       Hold on a new short path
Ties                       6       Five ``sg13g2_tielo`` and one ``sg13g2_tiehi``
========================== ======= =================================================

No clock gate is kept spare. A new flop is clocked from a leaf net of its
unit's clock, and a new clock gate would need a tree branch of its own,
which a metal-only change cannot balance.

Every input is tied through the group's own ties, at most 8 pins a tie
(the library's fanout limit): logic inputs and the flops' D, SCD, SCE and
CLK low, RESET_B high. Outputs stay open. The flops are therefore off the
clock trees and the scan chains and are never reset, and every output is
static. Cells are named ``spare_gNN_KIND_I`` (the ties ``spare_gNN_tielo_I``
and ``spare_gNN_tiehi_0``) and the tie nets ``spare_gNN_low_I`` and
``spare_gNN_high_0``, so that a query by name finds a group and a kind.

The groups are placed by ``flow/spare_cells.tcl`` after global placement
and scan stitching, and fixed before detailed placement, which legalizes
the design around them. Their centres come from a k-means of the core
registers' places, weighted by their count in 20 um bins, so they lie
denser where the control logic is. Each centre is moved onto free rows
clear of macros, halos and the video regions, and a group is added at any
register that is still more than 200 um from a centre. That margin below
the 250 um target covers the moves of detailed placement. The count is
kept to 1% to 2% of the synthesized cells, and coverage is reached within
it. The TAP's registers are not core registers but lie within about
210 um of a group. The video pipe's registers, in their fenced regions,
lie up to about 480 um from one, so a change there takes its spares from
the nearest group or is not made by metal alone.

The 250 um is set by time. A spare at that distance adds about 500 um of
Metal2 and Metal3 and one gate of drive 2 to the path, about 0.5 ns at the
slow corner (estimate from the wire figures of section 9.6). A change by
metal alone is therefore made only on a path or enable with more setup
slack than that in the base layout, which the sign-off slack report and
``make gating-report`` give at both corners. A path with less, such as
a qualifier inside the P9 loop, needs new base layers. A new term is a new
path, judged from its own start points, which a late input port can make
far slower than the old path it joins. The plan run of the change
(``make eco-plan``) times every changed point with the new gates on
estimated wires, at both corners for setup and hold, before the change is
routed, and the change is made by metal only if those slacks meet the
margins. A spare flop has drive 1, so a long net from it starts at a spare
buffer beside it.

From release 1.5 one layout serves both speed grades, so a change must
also pass 130 MHz, and readiness is judged at 7.69 ns (section 11.7). The
following table gives the path classes of the final 1.5 layout with
endpoints under 0.60 ns of setup slack at 7.69 ns, the spare cost and the
grade's goal (``make path-classes``, classed by the worst path to each
endpoint). A change on those endpoints needs new base layers. Every other
endpoint has at least 0.60 ns.

=========================== ========== ==================================================
Class                       Endpoints  Where
                            under 0.60
=========================== ========== ==================================================
SRAM read                   781        Capture registers of the BIST collars (608), the
                                       history banks (165) and the hash banks (8),
                                       behind the macro outputs with no logic between
Into SRAM                   18         Addresses and enables of history banks 0 to 4
                                       and 6 from the candidate generator's request
Ports, compressed stream    6          ``cmp_tready`` into the output FIFO's read
                                       pointer and last count
Unit-gate enable            2          The history memory's capture and grant load
                                       gates, from the same request
Other                       1          A capture enable of history bank 3, from the
                                       same request
=========================== ========== ==================================================

Most of these meet at the candidate generator's request and the history
banks, so a change in the history read or its bank select is not a
metal-only change at 130 MHz, and neither is a change on ``cmp_tready``.
The P9 loop of the example above keeps +1.24 ns at 7.69 ns on this layout, so its qualifiers can take a change by
metal again. Two rules of the flow bear on this. The tree stage gives back
setup slack above 0.5 ns for power (``clock_setup_margin``), which is under
the 0.60 ns of the screen, so a path that the tree stage leaves near the
margin may end under it. A new flop also delays every flop on the leaf it
joins (section 10.3), so it avoids leaves that clock the launch registers
of the classes above.

10.3 Metal-only ECO
-------------------

A change on this base keeps the base layers, with every cell in its place,
and patches the metal. It is made in these steps.

1. The RTL and testbench change is written as a patch in ``eco/``, with
   the model change and a test for it, and the testbench passes on the
   patched copy. New logic drives a named net, so that the netlists can be
   compared at it.
2. The patched RTL is synthesized with the release's script. The points
   that differ are found by an equivalence job of the new netlist against
   the base netlist with registers paired by name, scan_en and test_mode
   held low and the spare cells left out, and only the gates between those
   points and unchanged signals are taken, not their cones.
3. Each new gate is mapped on the nearest free spare of its function, by
   route length from the pins that it joins. A gate that the mix does not
   hold is built from spares (an AND3 as a NAND2 and a NOR2 with an
   inverter).
4. A layout script of OpenROAD commands, readable line by line, finds its
   objects by name and query, cuts the nets, joins the spare pins, takes
   the used spares off their ties and gives a used flop the RTL register's
   name. It removes no cell and moves none.
5. Only the changed nets are routed, incrementally, with the other wires
   kept.
6. The ECO's own sign-off configuration holds a ``[frozen]`` table with the
   base layers, placement, clock tree and pins kept, and lists the used
   spares and a clock leaf that gains a flop under ``except`` with the
   reason. The full sign-off then runs as for a release, with the gating
   report, the power ratios and the scan shift run on the ECO netlist.

Where a point's new function is its old one with a term added or taken
out, the patch keeps the old gates and joins the term at the point, which
takes fewer spares than the synthesized gates between the point and the
unchanged nets. Both forms are proved by the sign-off equivalence and rtl
checks of the final netlist.

A new flop takes its clock from the leaf net of its own domain's tree
nearest a free spare flop, among the leaves with room for it under the
fanout limit of 8, and its reset from the nearest net of its own domain's
reset tree with room. The first use (release 1.4.1) found no leaf within
the 50 um first planned: the nearest framing-clock leaf was 66.8 um from a
spare flop, and every ``tck`` leaf beside the TAP already drove 8 flops.
The added clock wire is not small: in 1.4.1 the ``tck`` leaf grew from 40
to 286 um and the framing-clock leaf from 119 to 182 um. Its effect on
insertion and skew is read from ``make clock-report`` on the changed
layout, and the timing from the sign-off slack check. If a clock gate on
the flop's clock path may be closed when the flop must load, that gate's
enable is widened by the flop's set and clear terms. Every gate on the
path counts, the root gate as well as the leaf's unit gate.

The flop joins a scan chain by metal, and the chains must stay balanced
within one flop, so it joins a shortest chain. The chain is cut at the link
nearest the flop, between two flops of the same clock's tree where one
feeds the other's scan input through wires and buffers alone. Such a link
may lie some hundred um away, so both new scan nets start at a spare
buffer beside their driver. The scan shift run then counts each chain's
length from the ECO netlist, and shift-mode hold is met at the fast corner. A status bit that the TAP reads crosses into
``tck`` through a new two-flop synchronizer of spare flops, named as the
RTL's, on the ``tck`` leaf of the other status synchronizers' first
stages, which the sign-off crossings check then judges like the others.

10.4 Change of release 1.4.1
----------------------------

Release 1.5 folds this change into the source, so the paragraphs below
describe release 1.4.1 only. On the 1.5 base the flag is an ordinary scan
flop of the input stage on the framing gate's tree, and the two stages of
its synchronizer are placed like those of the other status bits: the first
stage on the ``tck`` leaf of the other five first stages (within 40 um of
them) and the second stage beside the TAP on a leaf of the other second
stages. The patches, the ECO configuration and the bit 20 variants of
1.4.1 left the source with the fold, and release 1.4.1 is rebuilt from its
own commit. A later change supplies its patches, points and runs in a
folder under ``eco/`` (``ECO_PATCH_DIR``), and the steps of section 10.3
run on them.

Release 1.4.1 adds STATUS bit 20 (``INPUT_HELD``) and sets the IDCODE
version to 2 (*Band compressor: interface and coding*, section 7.1) by the
method of section 10.3 on the release 1.4 database.

The comparison of the patched RTL's netlist with the base netlist, with
registers paired by name and ``scan_en`` and ``test_mode`` low, gave two
points that differ (the next states of ``data_shift[28]`` and
``data_shift[29]``), three registers without a partner (the flag and the
two synchronizer stages) and two points that rest on them (the next state
of ``data_shift[20]`` and the framing gate's enable). A simulation of both
netlists from shared register and port values (4,096 vectors) names the
base nets that carry each point's inputs. The patch at each point is given
in the following table.

======================== ============================================ =========================================
Point                    New function in base nets                    Spares (group)
======================== ============================================ =========================================
Flag set term            ``held_n = ~(pix_valid & ~(pix_config |      NOR2, NAND2 (g35); buffers on
                         pix_ready))``                                ``pix_config`` (g31, g18)
Flag next state          ``held_n ? flag & ~band_opened : 1``         Inverter, OAI21 (g35)
Flag                     Scan flop with reset on a framing-clock      Flop (g35), 66.8 um from
                         leaf, in scan chain 2                        ``clknet_leaf_3`` of the framing gate
Framing gate enable      ``enable | (input_held & ~flag)``            NOR2, OR2 (g35)
Synchronizer             Two stages on the ``tck`` leaf of the other  Flops (g35, g28), at most 131.5 um
                         first stages, reset from the TAP's tree      from ``clknet_leaf_2_tck``
``data_shift[20]``       ``D | (status select & flags_sync[5] &       NAND2, NOR2, OR2 (g11); buffers
                         ~hold select)``                              (g16, g08, g29, g11) on the way
``data_shift[28]``       The IDCODE capture term tied off             Input ``C1`` moved to a low tie (g11)
``data_shift[29]``       ``D | IDCODE capture``                       MUX2 with ``A1`` on a high tie (g11)
======================== ============================================ =========================================

The synthesized netlist's own gates between these points and the base
nets were 11, three of a kind that the mix lacks (AOI22 and AOI221), which
would have taken about 17 spares built from the mix. The patch takes 21
spares in eight groups, of which eight are buffers: seven on the two nets
that cross the die and one on the new scan link. The ``pix_config`` input reaches the input stage through a
buffer beside its input buffer (g31) and one on the way (g18). The
synchronized bit leaves the second stage through a buffer beside it (g28)
and reaches the TAP through four more (g16, g08, g29, g11), 2,859 um of
routed wire in spans of up to 897 um, with no slew, capacitance or fanout
limit reached (sign-off electrical check).

Both synchronizer stages are placed beside the input stage, on the ``tck``
leaf of the other status bits' first stages, because every ``tck`` leaf
beside the TAP already drives 8 flops. The other status bits place their
second stage beside the TAP, so their long net runs between the stages,
while that of bit 20 runs after them. The path between the stages is then
short (38.85 ns of setup slack), and the capture timing of the interface
specification, section 7.1, is the same.

The flag joins scan chain 2, which had 855 flops, between two address
flops of a BIST collar about 350 um from it (the nearest link on a chain of 855,
since no link of its own leaf was on one). The chains are then of 855 and
856 flops. The first try joined the flag to chain 1 on its own leaf, which
left chains of 855 and 857 flops, and the sign-off gate-level bench failed
on the unbalanced chains.

The flag sits behind the root gate as well as the framing gate. The root
gate opens whenever a word is offered, and ``pix_ready`` is low only while
the core is busy, clearing its heads or running BIST, with the root gate
open. Only the framing gate's enable is therefore widened. This rests on
reasoning, and the testbench cases for holds during BIST, the head clear
and mid-band run on the RTL and the final netlist.

The base had at least 4.11 ns of setup and 0.17 ns of hold slack at each
changed point. The new term from ``pix_config`` and ``pix_valid`` (3.3 ns
input delay) left the framing gate's enable 2.36 ns of setup slack at the
slow corner and the flag's data input 0.14 ns of hold slack at the fast
corner, both met. Every point's slack before and after routing is in the
run record of release 1.4.1.

11. Speed grade of 130 MHz
==========================

From release 1.5 the block has a second speed grade of 130 MHz (7.69 ns on
``clk``) beside 120 MHz, with the same function, pins, outline, macros, scan
chains and port budgets in ns. One RTL and one layout serve both grades. The
layout is closed at 7.69 ns and signed off twice:
``signoff/band_compressor.toml`` times it at 8.33 ns against the
specification's limits, and ``signoff/band_compressor_130.toml`` at 7.69 ns
against the grade's limits, which differ only in the ``clk`` period of the
functional and BIST modes. The constraints stay one set by mode and
interface, and the core period is their one variable (``CORE_PERIOD_NS``),
set by each configuration's mode variables and by the Makefile for
synthesis, the layout flow and the project's own timing runs. The video
clock, ``tck``, scan shift and the port budgets do not change, and memory
BIST runs at the grade's core clock.

11.1 Cycle budget
-----------------

The cycle budget at 7.69 ns is given in the following table, with the
register figures of section 9.4.

=================================================== ======== ========
Step                                                8.33 ns  7.69 ns
=================================================== ======== ========
Period less setup uncertainty (0.25)                   8.08     7.44
Less scan flop setup (0.40)                            7.68     7.04
Nominal path delay at 5% late derate (/ 1.05)          7.31     6.70
Less scan flop clock to output (0.44)                  6.87     6.26
=================================================== ======== ========

Every path between two ``clk`` registers has 0.64 ns less at 7.69 ns, and
so has every ``clk`` port path, because the port delays are fixed in ns.
The goal of the grade is +0.10 ns of setup slack in every mode and corner at
7.69 ns, which leaves every such path at least +0.74 ns at 8.33 ns, above
that grade's goal of +0.30 ns. The ``vid_clk`` and ``tck`` paths do not
change. The P9 loop (compare, match count, longest select) stays one cycle.

11.2 SRAM read path and clock lead
----------------------------------

The read margins at 7.69 ns, taken as in section 9.5, are given in the
following table.

============================== ========== ========== ===========
Macro                          Access     Derated    Margin
                               (ns)       (ns)       (ns)
============================== ========== ========== ===========
``2P_512x32`` (history)           6.62       6.95       0.09
``2P_512x16`` (heads)             6.42       6.74       0.30
``1P_512x32`` (links)             6.45       6.77       0.27
``2P_256x32`` (FIFO)              5.32       5.59       1.45
============================== ========== ========== ===========

The 0.09 ns of a history bank cannot cover skew, clock OCV and wire, so its
clock pins must arrive ahead of its capture registers. The clock study of
release 1.2 gave +0.217 ns on the read paths at 8.33 ns with the macro pins
at the registers' arrival, which is -0.42 ns at 7.69 ns, so the lead must
be at least 0.42 ns, and about 0.52 ns for the grade's goal. On the 1.4
layout the balance on the macros' insertion delay gave a lead of about
0.27 ns (bank 5, port B clock pin at 1.75 ns, its capture registers at
2.02 ns), and its worst read path at 7.69 ns is -0.007 ns.

From release 1.5 the lead is built as skew on the 48 SRAM clock pins
(``clock_sram_offset`` of -0.40 ns, section 5.4.3). The lead of each macro
on the final layout, and the slack of its read and input paths at 7.69 ns,
are given in the following table. A lead is the earliest capture register's
clock arrival less the macro's latest clock pin, both taken midway between
their early and late arrival at the slow corner (``make clock-report``).
The slacks carry the derates and come from ``make path-classes`` on the
final layout, at the slow corner for setup. Read paths end at the unit's
own capture registers and at the BIST collar's, and the read and input
slacks are equal in the functional and BIST modes.

=========================== ======= ======= ========== ========== ======== ======== ========
Macro                       Lead    Lead    Read,      Read,      Input    Input    Input
                            unit    collar  unit       collar     setup    hold     hold
                            (ns)    (ns)    (ns)       (ns)       (ns)     slow     fast
=========================== ======= ======= ========== ========== ======== ======== ========
History bank 0              0.420   0.409   +0.487     +0.338     +0.493   +0.488   +0.174
History bank 1              0.543   0.528   +0.626     +0.476     +0.370   +0.537   +0.154
History bank 2              0.411   0.417   +0.481     +0.340     +0.587   +0.494   +0.184
History bank 3              0.536   0.527   +0.619     +0.469     +0.264   +0.493   +0.166
History bank 4              0.378   0.381   +0.410     +0.361     +0.572   +0.507   +0.163
History bank 5              0.499   0.493   +0.597     +0.441     +1.066   +0.602   +0.168
History bank 6              0.617   0.452   +0.573     +0.394     +0.396   +0.531   +0.155
History bank 7              0.530   0.495   +0.527     +0.440     +0.975   +0.609   +0.185
Head bank 0                 0.418   0.436   +0.707     +0.612     +1.208   +0.486   +0.152
Head bank 1                 0.385   0.411   +0.514     +0.403     +1.772   +0.556   +0.190
Link bank 0                 0.455   0.461   +0.726     +0.556     +2.344   +0.509   +0.180
Link bank 1                 0.410   0.393   +0.562     +0.395     +2.895   +0.485   +0.153
Output FIFO                 0.470   0.520   +1.131     +1.137     +4.150   +0.430   +0.167
=========================== ======= ======= ========== ========== ======== ======== ========

Every read path meets the goal of +0.10 ns with at least 0.23 ns to
spare. The tightest are the collar's capture registers of history banks 0
and 2, and the history banks with the least lead (bank 4, 0.38 ns) still
keep +0.36 ns, so no single bank is the farthest in timing. The 1.4
figures fit no single rule of one ns of slack for one ns of lead (bank 5
had -0.007 ns at 0.27 ns, and 1.5 has +0.44 ns at 0.49 ns), because the
capture registers, their wires and the repair differ between the layouts.
The lead is therefore judged on built trees. At the fast corner the leads
are 0.15 to 0.23 ns and the read paths keep about 2.0 ns of hold slack, so
capture hold does not bound the lead. It was judged on eleven builds of
the tree on the same placed design, because the latest arrival moves
between builds (run record *Band compressor: speed grade of release 1.5*,
section 3).

Each read output drives two loads, the unit's capture register and the
BIST collar's, which the Liberty's 10 fF figure of section 9.5 does not
include; the timing above is on the routed loads.

11.3 Paths into the SRAM inputs
-------------------------------

A path into a macro input is captured by the macro's early clock pin, so
the lead comes off its setup. The worst such path of the 1.4 layout at
7.69 ns had +0.005 ns, from a request register of the candidate generator
through the bank select into a history bank's memory enable, with about
3.5 ns of logic and 2 ns of buffered wire. A path into a macro loses in
principle what the lead gains, because its capture edge is the macro's
clock pin. Synthesized, placed and repaired at 7.69 ns, the worst path of
the class had +0.73 ns with the balance on the insertion delay, +0.26 to
+0.72 ns in six builds with an offset of -0.40 ns, and +0.27 to +0.72 ns in
five with -0.50 ns. The spread between builds is larger than any trend
with the lead, so the offset is not tuned on this class. Each macro meets
both its read and its input goal only while its lead lies between the
two, and on the final layout every macro does (table above). The worst
input path of the final layout is +0.26 ns, from a request address
register of the candidate generator to history bank 3's memory enable.
No logic moved ahead of a register at the macro pins. If a later change
brings this class under its goal, the bank select is registered beside the
macros one cycle earlier. That moves a register boundary, so it is proved
against the RTL it replaces by a sequential equivalence job from reset,
with the replaced and new registers unpaired, since pairing by name
cannot prove it.

Hold at the macro inputs, up to 1.02 ns at the slow corner (section 9.7),
is repaired and judged at both corners. It took 81 hold cells at SRAM
inputs with the balance on the insertion delay, 107 to 133 with -0.40 ns
and 16 to 101 with -0.50 ns, a spread between builds larger than any trend
with the lead. On the final layout the class keeps +0.43 ns of hold at the
slow corner and +0.15 ns at the fast corner in the functional and BIST
modes.

11.4 Unit-gate enables
----------------------

A unit gate stands two to four tree levels above its flops, so its enable
is checked against an earlier clock than the flops'. At the slow corner the
gate (``sg13g2_slgcp_1``, instantiated in the RTL) takes 0.21 to 0.31 ns
from CLK to GCLK and each level 0.06 to 0.18 ns, so the gate sees the clock
0.33 to 0.7 ns before its flops. Its setup of 0.13 to 0.22 ns against 0.40 ns
for a flop gives part of that back, so an enable path has about 0.1 to
0.5 ns less than a register path of the same logic, the same in ns at both
grades. On the 1.4 layout the worst enable (the history memory's
capture load gate, from a request register of the candidate generator) is
-0.073 ns at 7.69 ns. The root gate's enable keeps about 4.7 ns. The
remedies, in order, are a shallower subtree below the gate and an enable
registered a cycle earlier, as for the root gate. Neither was needed: with
synthesis, placement and repair at 7.69 ns the worst unit-gate enable of
the final layout is +0.37 ns at 7.69 ns (``make gating-report GRADE=130``).

11.5 Ports
----------

The port budgets are fixed in ns (*Band compressor: integration notes*,
section 5) and count from the mean clock arrival at the registers, so a
``clk`` port path loses the same 0.64 ns as a core path and the tree's
insertion does not enter it. The tightest on the 1.4 layout at 7.69 ns
were ``cmp_tready`` into the output FIFO's read pointer (+0.149 ns) and
``pix_valid`` into the skid buffer (+0.518 ns). On the final layout they are
+0.372 ns (into the FIFO's last count) and +1.220 ns, ``cmp_tdata`` from
its register to the port +2.019 ns, and ``pix_config`` into the framing
gate's enable, a term of release 1.4.1 straight from the ports, +1.591 ns
at 7.69 ns and +2.231 ns at 8.33 ns (slow corner, ``make path-classes``). The other terms of that
enable come from registers. The ``vid_`` and TAP ports are on other clocks
and do not change.

11.6 Memory BIST and hold
-------------------------

BIST drives the macros at the core clock, so the BIST mode's paths are
timed at each grade's period, and the netlist BIST run of the 130 MHz grade
runs the testbench with ``clk`` at 7.69 ns (``make bist-netlist
GRADE=130``). That run has no delays, so it proves the sequence at the
grade's clock and not its timing, which the sign-off slack check of the
BIST mode gives. The BIST enables are held at 1 by case analysis in that
mode.

The macros' Liberty times the read outputs from the functional clock pins
only, so a BIST read is timed from ``A_CLK`` or ``B_CLK``. That is right
while each BIST clock pin arrives with its functional pin. On the final
layout every port's two pins stand on the same leaf net. No flow rule ties
them, and one earlier build had link bank 1's ``A_BIST_CLK`` on another
leaf, 0.06 ns after ``A_CLK`` at the slow corner, so the pairing is read
from each layout (run record of release 1.5). The Liberty gives no cycle
time for the macros.

Hold is repaired and judged at both corners in every mode. The lead takes
hold slack only from the read paths, which keep about 2 ns of it at the fast
corner.

11.7 Metal-only changes at 7.69 ns
----------------------------------

A change on spares costs about 0.5 ns of setup at 250 um from a group
(section 10.2), and a change must pass both grades on the one layout, so
readiness is judged at 7.69 ns, against the cost plus the grade's goal of
+0.10 ns (0.60 ns). The path classes whose endpoints have less at 7.69 ns on
the final layout need new base layers for a change there, and are listed in
section 10.2. The estimate is a floor: the 1.4.1 change took 1.75 ns on one
enable, because its new term started at a port with 3.3 ns of input delay
rather than at a register, and a change from a port is judged from the
port's own arrival by the plan run of the change (``make eco-plan``).

12. Compact derivative
======================

From release 1.6 a second product is built from the same RTL, for a chip
that gives the block a slot about 18% smaller. The derivative is the
function of release 1.5 (IDCODE ``0x2B4C1001``, since the function and the
test access are unchanged) at 120 MHz only, with the same pins, clocks,
modes, port budgets, macros and scan chains. Only the outline and the
layout differ. Its sign-off level is ``band_compressor_compact``,
configured by ``signoff/band_compressor_compact.toml`` with the limits
``band_compressor_compact.limits.toml``, which equal the block's except for
the outline goals. The constraints stay one set, and the netlist is the one
synthesis writes for both products (at 7.69 ns, section 11).

One flow builds both products. The floorplan, macro, pin, grid, spare and
scan scripts find their objects by query and read the outline, macro rows,
pins, grid pitch and placement figures of the product that they build from
``flow/products/PRODUCT.tcl`` (``band_compressor.tcl`` for release 1.5,
``band_compressor_compact.tcl`` for the derivative). The derivative builds
under ``build/compact`` (``make compact-TARGET``). The 16-row block keeps
its own figures, and ``make signoff`` rebuilds its layout bit for bit
(release 1.7's final DEF MD5 ``a58b2190``) beside the derivative's.

12.1 Outline
------------

The outline follows from release 1.5's final layout at 65% utilization, in
the steps below.

1. The final layout of 1.5 holds 802,750 um2 of standard cells and
   1,637,871 um2 of macros, 2.441 mm2. At 65% the core needs 3.755 mm2, and a
   3:2 rectangle of that area is 2,373.3 um by 1,582.2 um.
2. The outline goals hold the core to 3.748 to 3.762 mm2. On the kit's rows
   (3.78 um) and sites (0.48 um) one row moves a 3:2 core by about
   0.0175 mm2, more than the window: 419 rows by 4,949 sites is 3.7624 mm2
   and 418 rows by 4,938 sites 3.7451 mm2, both outside. The core is
   therefore taken on the grid from the window and is not 3:2 itself: 418
   rows by 4,944 sites, 2,373.12 um by 1,580.04 um, 3.7496 mm2, 17.7% less
   than 1.5's 4.555 mm2.
3. The die carries the 3:2 ratio, as in 1.5. A margin of 10.08 um (21
   sites) east and west gives a die 2,393.28 um wide, and 3:2 of that is
   1,595.52 um. The core's lower edge lies on the row grid, so the 15.48 um
   left over is split into 7.56 um (two rows) south and 7.92 um north. The
   die is 3.8185 mm2 at a ratio of 1.5000.

The figures of the outline are given in the following table beside 1.5's.

=============================== =============================== ===============================
Figure                          Release 1.5                     Derivative
=============================== =============================== ===============================
Core                            2,614.08 um by 1,742.58 um      2,373.12 um by 1,580.04 um
Core area                       4.555 mm2                       3.750 mm2 (goal 3.748 to 3.762)
Die                             2,634.24 um by 1,756.16 um      2,393.28 um by 1,595.52 um
Die area; ratio                 4.626 mm2; 1.5000               3.819 mm2 (goal 3.78 to 3.86); 1.5000
Utilization, final              53.6% (52.0% at RTL freeze)     64.8% (window 64% to 66%)
=============================== =============================== ===============================

12.2 Regions and local density
------------------------------

The history block and the corridor keep their sizes, so the regions of
section 8.3 do not fit the smaller core, as the steps below show.

1. The history block stays 20 + 4 x 219.77 + 2 x 170 + 20 = 1,259.08 um
   high, so the band below it shrinks from 483.50 um to 320.96 um, of which
   the lowest banks' halo takes 20 um.
2. Across the core the corridor, the hash column, the two history columns,
   their gaps and the east halo took 2,107.62 um in 1.5, which would leave
   265.50 um for the east region against 506.46 um.
3. The east region of 1.5 holds about 0.32 mm2 of cells (matchers,
   selector, token queue, code tables, coder, packer, output register,
   TAP), which in 265.50 um by 1,580 um would be 77% dense before the tree,
   hold and spare cells.

The regions are therefore replanned from the data flow, which stays west
to east, against a ceiling on local density.

**Ceiling.** A region's cells may fill at most 65% of its rows at detailed
placement (``place_region_ceiling``). The figure rests on the derivative's
own routes. On its first layout (build A of the run record) the densest
regions ended at 65% of their rows and the global route had its tightest
gcell at 117% of what detailed routing can fill, with 2.1% of the die above
100%, as 1.5's had (118%, 1.7%), and the detailed route had no violation.
The layout adds about 6% of cell area after placement (752,074 um2 placed
and 790,414 um2 final), so a region at 61% at placement ends near that
evidence, and one at the ceiling about 4 points above it. The placer aims
each bin at 62% (``place_density``) in its own bins at global placement.
Its repairs and the detailed placement then raise the 40 um bins to the
peaks of the table below (up to 92% in the upper channel), which the ceiling
does not bound: routability is judged by the global route, whose stage
fails on any overflow. The rows offer 1.636 mm2 for 0.752 mm2 of placed
cells (46.0% on average), so the ceiling binds only where units crowd.
``make compact-region-density`` fails on a region over the ceiling.

**Column gaps.** A narrower channel gives no area, since the band gains what
the channel loses, so the area comes from the column gaps. Each gap carries
every north-south wire of its part of the history block on Metal2 and
Metal4. On 1.5's final layout the routes crossed the hash-to-west gap with
at most 136 wires and the west-to-east gap with at most 190, both beside
the lowest banks (``make gap-wires`` on its final DEF). At the track
pitch of 0.48 um on two layers, 48 um gives 200 tracks (68% of them used at
that count) and 56 um gives 232 (82%), so the gaps are narrowed from 80 um
to 48 um and 56 um. On the derivative's final layout the routes cross them
with at most 138 wires (69% of the tracks) and 201 wires (87%), beside the
lowest and the second rows of banks, and the detailed route has no
violation. The east region grows to about 321 um: 120 + 20 + 416.64 + 48
+ 685.49 + 56 + 685.49 + 20 = 2,051.62 um is taken across the core of 2,373.12 um,
and on the placed macros, which snap to the site grid, the east region
starts 2,051.97 um from the core's west edge (321.15 um wide).

**Code tables.** The code tables (the length and offset tables of 32
entries each, 64 symbols in all, about 4,000 cells and 0.11 mm2, written
only by configuration) leave the east region for the band west of the FIFO,
beside the candidate generator. They spread over the band's middle and
west parts (about two thirds and one third of their area). The strip
between the FIFO's halo and the banks' halos under the east column is only
about 0.09 mm2. Their look-up
path to the coder then crosses the band (section 12.4).

The regions and their density at the detailed placement of the final
layout are given in the following table (``make compact-region-density``).
Places are measured from the core's south-west corner, and each region's
box is derived from the macro places. The peak is the densest 40 um bin
whose rows cover at least half of it.

============= =========================== ========== ====== =========== ======= ==== ================================
Region        Box (um)                    Rows (mm2) Cells  Cells (um2) Density Peak Largest units
============= =========================== ========== ====== =========== ======= ==== ================================
Corridor      0,0 to 120,1580             0.189      437    18,491      9.8%    65%  video pipe
Upper channel 120,1190 to 2052,1320       0.240      7,003  120,315     50.2%   92%  BIST collars, history ports
Lower channel 120,561 to 2052,691         0.240      8,841  145,460     60.7%   82%  BIST collars, history ports
East region   2052,301 to 2373,1580       0.412      10,955 201,348     48.9%   79%  token queue, matchers, selector
Band west     120,0 to 605,301            0.145      3,317  68,624      47.3%   80%  code tables, input stage
Band middle   605,0 to 1346,301           0.221      5,706  111,905     50.6%   81%  code tables, candidate generator
Band east     1346,0 to 2052,301          0.082      3,375  51,901      63.1%   84%  coder, packer, FIFO logic
Other rows    beside hash macros, in gaps 0.108      1,565  34,031      31.6%   71%  FIFO logic, token queue
All rows                                  1.636      41,199 752,074     46.0%
============= =========================== ========== ====== =========== ======= ==== ================================

The densest region is the band's east part, at 63.1% against the ceiling of
65%, where the coder, the packer and the FIFO's logic gather beside the
FIFO. The lower channel, which also carries the clock entry and the TAP,
follows at 60.7%. The placer aims its own bins at 62%, and the placement
stage's repairs bring the band's east part over that. The other rows are
those beside the hash macros, in the column gaps and in the core's
south-east corner beside the FIFO, where the compressed stream's output
register stands.

The matchers stand at both channel mouths in the east region, with the
selector and the token queue beside them, and the coder, packer and the
FIFO's logic lie in the band's east part next to the FIFO. The TAP is
placed by its connections: its status synchronizers and the BIST
controller pull it to the lower channel's west end (section 12.5).

12.3 Macro placement
--------------------

Macros are placed by the same script as in 1.5, with the orientations R0
and MX only, halos of 20 um, and every pin edge facing a channel. Their
places on the derivative's layout are given in the following table. Each
macro's west edge is measured from the west edge of the die, and its top
edge from the north edge of the core, except for the FIFO, whose bottom edge
is measured from the south edge of the core.

==================== ============ ========== =============== =========================
Instance             Orientation  Pins face  From west (um)  From north or south (um)
==================== ============ ========== =============== =========================
``history_bank[0]``  R0           down               614.96  north, 20.00
``history_bank[1]``  R0           down             1,356.56  north, 20.00
``history_bank[2]``  MX           up                 614.96  north, 409.77
``history_bank[3]``  MX           up               1,356.56  north, 409.77
``history_bank[4]``  R0           down               614.96  north, 649.54
``history_bank[5]``  R0           down             1,356.56  north, 649.54
``history_bank[6]``  MX           up                 614.96  north, 1,039.31
``history_bank[7]``  MX           up               1,356.56  north, 1,039.31
``hash_head[0]``     R0           down               150.32  north, 20.00
``hash_link[0]``     MX           up                 150.18  north, 409.77
``hash_head[1]``     R0           down               150.32  north, 649.54
``hash_link[1]``     MX           up                 150.18  north, 1,039.31
``output_buffer``    MX           up               1,356.56  south, 20.00
==================== ============ ========== =============== =========================

The FIFO (702.83 um by 136.97 um) lies under the east column, 20 um above
the core's south edge, and overhangs the column's east edge by 17.34 um. It
faces the band with 164 um of room up to the lowest banks, the rest
of the band's height after its own place, and the floorplan rules hold it to
at least 160 um (``macro_pin_room``). The crossbar from the banks to the
matchers is no longer than in 1.5: the west column starts 31.76 um further
west (614.96 um against 646.72 um) and the east region 56.24 um further
west (2,062.05 um against 2,118.29 um from the die's west edge), so the
longest route, from the west end of the west column to the east region,
shrinks by 24.48 um, from 1.47 mm to 1.45 mm, and with the 0.63 mm between the channel
mouths and 0.10 mm into the matchers the whole route from about 2.2 mm to
2.18 mm. The crossbar class of paths keeps +1.404 ns of setup and +0.172 ns of
hold on the final layout (``make compact-path-classes``).

12.4 Code-table look-up
-----------------------

The coder reads each token's code from the tables in one cycle (P11 of
*Band compressor: microarchitecture*). The token register in the coder
selects an entry in each table, and the entry returns to the coder's
look-up registers, so the path crosses the band twice. With the coder at
about 1,500 um from the core's west edge and the tables spread from 120 um
to 1,346 um, the farthest entry lies about 1.4 mm away, 2.8 mm there and
back. Its budget at 8.33 ns and the slow corner is given in the following
table, by step, beside the worst path of the final layout (token bit 0 into
the offset code's bit 4, read in a session of its own from the final
database and the slow extraction). The budget's wire follows section 9.6,
step 2 (0.31 ns for each 0.5 mm driven by a ``sg13g2_buf_4``).

============================================== ============ ================
Step                                           Budget (ns)  Final path (ns)
============================================== ============ ================
Token register, clock to output                0.51         0.51
Symbol of the token (length or offset field)   2.0          2.48
Select lines to the entries, there             1.0          2.31
Entry read through the tables' selection       1.0          1.29
Return wire to the look-up register            0.9          0.48
Total with the 5% derate                       5.7          6.92
Period less uncertainty, setup and launch lag  7.49         7.58
Slack                                          +1.8         +0.66
============================================== ============ ================

The select lines take more than budgeted because repair buffers them with
drive-1 buffers in chains of eight loads, and the path keeps +0.66 ns
against the derivative's goal of +0.30 ns. The path class
``code-table look-up`` (``make compact-path-classes``: every path into the
coder's look-up registers) had +0.63 ns at placement and +0.66 ns on the
final layout, at the slow corner, and +0.14 ns of hold at the fast corner.

12.5 Pins
---------

The pins keep the sides, groups and order of 1.5 and are placed by the same
script from the frozen table, at ranges taken from the derivative's rows
and macro places. The 1.5 heights do not carry over: at 818 um above the
die's south edge, where ``clk`` and ``rst_n`` stand in 1.5, they would face
``hash_head[1]`` (718 um to 938 um), so the test clock mux and the root gate
would stand on the macro, and the pixel pins would face ``hash_link[1]``
rather than the band. Each pin therefore keeps its distance from its own die
edge, and along that edge its distance from the core edge from which its
structure is measured: the history block hangs from the north edge and the
FIFO sits on the south edge. The groups and their ranges are given in the
following table, measured along the edge from the die's south-west corner.

========= ====================================== =========== ===================== =====================
Edge      Pins                                   Anchored to Release 1.5 (um)      Derivative (um)
========= ====================================== =========== ===================== =====================
West      ``pix_*`` (38), beside the band        north edge  413.70 to 463.26      251.16 to 300.72
West      ``rst_n``, ``clk``, at the lower       north edge  817.74, 818.58        655.20, 656.04
          channel
East      ``cmp_*`` (35), beside the FIFO        south edge  97.86 to 266.70       97.86 to 266.70
East      TAP and scan pins, ``test_mode``       north edge  733.74 to 826.98,     571.20 to 664.44,
                                                             1,051.26              888.72
North     ``vid_in_*``, ``vid_clk``,             west edge   11.04 to 129.12       11.04 to 129.12
          ``vid_rst_n``, within the corridor
South     ``vid_out_*``, within the corridor     west edge   24.48 to 129.12       24.48 to 129.12
========= ====================================== =========== ===================== =====================

Every pin keeps its layer and size. The clock enters at the lower channel,
where its rows run free east of the corridor, and the pixel pins face the
band beside the input stage. The floorplan stage checks that rows run free
east of the corridor for at least 200 um at the height of ``clk`` and 300 um
at that of ``pix_valid``, and the floorplan rules check on the placed design
that the test clock mux and the root gate lie within 200 um of ``clk`` and
the skid buffer's centre within 300 um of ``pix_valid``
(``pin_entry_cells``; 144 um, 157 um and 224 um on the final layout's
placement). The compressed stream's output register stands beside its pins
in the core's south-east corner, about 150 um from the east edge, and its
port paths keep +0.78 ns of setup and +0.13 ns of hold against the budget of
4.2 ns. The TAP's logic is placed by its connections, so the status
synchronizers and the BIST controller pull it to the lower channel's west
end, but its ``tdo`` register stands at the east edge beside its pin, and
the TAP's port paths keep +3.21 ns (all from ``make compact-path-classes``
on the final layout). The derivative's LEF abstract is a view of its own
with the same pin names and sides as 1.5's; ``make compact-pin-order``
compares its pins with 1.5's by name, side and order.

12.6 Power grid
---------------

The grid keeps its layers and structure (section 8.6): TopMetal1 straps 10
um wide, north to south, at a pitch of 180 um for each rail, the first
60 um from the core's west edge, two ``VDD`` straps inside the corridor,
Metal5 stripes over the macros, and five TopMetal1 straps of each rail
ending in pins at the north and at the south edge. The pitch is derived
again, because the same power is drawn from 17.7% less area, as follows.

1. The drop along a strap fed from both ends grows as J x p x L x L, with J
   the current drawn per area, p the pitch and L the strap's length between
   the north and the south taps. The derivative draws the same current from
   3.750 mm2 against 4.555 mm2, so J rises by a factor of 1.215, and L falls
   from 1,742.58 um to 1,580.04 um, a factor of 0.823 on L x L. At the same
   pitch the product changes by a factor of 1.000.
2. The drop along the Metal1 rails to the nearest strap grows as J x p x p,
   so it rises by the factor of 1.215 at the same pitch. It is the smaller
   term (about 1.4 mV in 1.5, section 9.8). The taps of a rail stand on
   whole straps, 495 um to 720 um apart for ``VDD`` (straps at 25.08,
   520.08, 1,060.08, 1,780.08 and 2,320.08 um from the die's west edge) and
   540 um for ``VSS`` (70.08, 610.08, 1,150.08, 1,690.08 and 2,230.08 um),
   against 495 um to 720 um in 1.5, so the lateral drop between tap straps
   stays near 1.5's.
3. The pitch of 180 um therefore keeps the block's drop near 1.5's (0.567% at
   full load), and it is not opened up to the limit of 1.6%,
   because the chip's drop from TopMetal2 to the taps adds to the block's.

The derivative has 15 ``VDD`` and 13 ``VSS`` straps. One trap of the smaller
core was met on the first layout: the upper channel's lowest row lies with
its rail 0.43 um above the halo of the banks below it, where the straps put
no vias (PDN-0257), so that rail drew the row's current along 2,000 um from
the channel's ends and the drop was 1.33% at full load. In 1.5
the same row's rail is ``VSS`` (the rows' flips differ by one) and the gap
straps of its 80 um gaps fed it. Rows within 0.5 um of a halo
(``grid_row_clearance``) are removed. The rails nearest a halo on the final
layout then lie 0.53 um (above ``hash_link[1]``) and 0.70 um (above the
FIFO) clear, and the grid stage reports no rail without vias (PDN-0257),
which it does in 1.5 for its ``VSS`` rail. The drop came to 0.46% on the final layout (sign-off ``ir``,
worst on ``VSS``; ``VDD`` 0.25%), against 0.567% for 1.5.

12.7 Scan, spares and clock trees
---------------------------------

The scan flops are stitched again by location into eight chains of 855 and
856 flops, with lockup latches where a chain changes trees. The spare groups
are placed by the same script and rule as in 1.5 (section 10.2), with every
core register within 250 um of a whole group: 33 groups of 17 cells
(1.72% of the synthesized cells), the farthest core register 196.4 um from
one on the final layout.

The 250 um reach was sized in 1.5 against slack far above the goal. A
change on spares costs about 0.5 ns of setup at 250 um (section 10.2), or
0.39 ns at the farthest register's 197.2 um, so on the derivative a change
needs its path at +0.80 ns or more before the change to keep the goal of
+0.30 ns at 250 um. On release 1.6's layout the path classes below that
screen at 8.33 ns needed new base layers for a change on their paths, unless the spare
stands close enough that its cost fits the class's margin over the goal:
the SRAM reads (+0.452 ns, no change beyond the macro), the unit-gate
enables (+0.564 ns), the paths into the SRAM inputs (+0.598 ns), the
code-table look-up (+0.663 ns), the rest of the core logic (+0.755 ns) and
the compressed stream's ports (+0.778 ns). Every other class keeps more
than 1.1 ns.

The clock trees follow sections 5 and 6 at 8.33 ns. The SRAM clock lead is
set from the derivative's own read paths. At placement, with ideal clocks,
the worst history read path had +0.259 ns at 8.33 ns (build A), so a lead of
at least 0.04 ns gives the goal of +0.30 ns. At an offset of -0.25 ns the
final read paths kept +0.535 ns (build E), so the offset was brought to
-0.10 ns (``clock_sram_offset``), against -0.40 ns in 1.5, which keeps the
register tree shallower and its power 0.08 mW lower (build K). On the
layout of release 1.7 that offset drew 42.066 mW against the power goal, and
no lead at all left history banks 4 and 6 reading at +0.318 and +0.296 ns,
so only those two keep the lead of -0.10 ns (``clock_history_offset``), and
every other macro has none. The read paths then keep +0.415 ns, and the
paths into the macros +0.929 ns, on the final layout (``make
compact-bank-slack``).
The root gate stands beside the clock mux, both across the corridor from
``clk`` at the lower channel.

Placement prices power against area with the tool's own weight
(``place_area_per_power``): registers' clock pins are priced by their clocks,
so placement lines registers up behind their clock gates. On the derivative
this shortened the clock wires by about 10% and cut the clock network's
power by about 0.5 mW (builds E to H of the run record).

12.8 Targets
------------

The derivative's targets, on its final layout, are given in the following
table beside the 16-row block's figures at 120 MHz. The figures that the sign-off command
reports stand as goals in the derivative's configuration, and the project's
own scripts measure the others on its final netlist and layout.

======================================== =================== ============================= =======================
Figure                                   Block at 120 MHz    Target                        Derivative
======================================== =================== ============================= =======================
Sign-off verdict                         see README          SIGNOFF PASS                  SIGNOFF PASS
Core / die area (mm2)                    4.555 / 4.626       3.748 to 3.762 / 3.78 to 3.86 3.750 / 3.819
Die ratio                                1.5000              1.4995 to 1.5005              1.5000
Utilization (cells and macros over core) 53.5%               64% to 66%                    64.8%
Setup, every mode and corner             +0.963 ns           >= +0.30 ns                   +0.412 ns
Hold, every mode and corner              +0.116 ns           >= 0                          +0.075 ns
``power_mw`` (sign-off, full load)       42.446 mW           <= 42.0 mW                    41.951 mW
Static IR drop at full load              0.528%              <= 1.6%, near 0.6%            0.448%
White band, of full load (typical)       32.7%               <= 35%                        33.5%
Idle core-clock power (typical)          0.827 mW (3.4%)     <= 0.870 mW, <= 15%           0.856 mW (3.6%)
Core-clock flops behind gates            98.8%               >= 98.5%                      98.8%
``clk`` register skew (slow)             0.214 ns            <= 0.30 ns                    0.284 ns
Standard-cell area                       800,863 um2         <= 826,000 um2                793,631 um2
Spares; farthest core register           37 groups; 189.6 um <= 250 um                     33 groups; 196.4 um
rtl and equiv                            pass                pass, no retimed              pass, no retimed
Pins                                     372                 372, names, sides, order      372, equal to 1.5's
======================================== =================== ============================= =======================

The figures come from the whole sign-off runs with ``--record`` of release
1.7 and the own checks in the same make calls, on the 16-row block's final
layout at 120 MHz (DEF MD5 ``a58b2190``) and the derivative's (DEF MD5
``3cb40e79``); the release build of release 1.7 has not run. Every target of
the specification holds: DRC, LVS, scan shift through eight chains of 855
and 856 flops, BIST on every macro, four-state, no SRAM enabled while idle,
coverage, mutants, the port budgets and the skew at port registers.

13. Long-screen derivative
==========================

From release 1.7 a third product is built from the same RTL for print
engines whose halftone screens repeat over up to 31 rows. Its band history
holds the last 32 rows (262,144 bits) in eight
``RM_IHPSG13_2P_1024x32_c2_bm_bist`` macros, and ``PY`` takes 1 to 31
(*Band compressor: interface and coding*, section 10). The pins, clocks,
modes, port budgets, hash index, code tables, bit stream, FIFO, chains and
test access are those of release 1.5. The part number is new, so the IDCODE
is ``0x0B4C2001``. The derivative runs at 120 MHz only. Its sign-off level
is ``band_compressor_rows32``, configured by
``signoff/band_compressor_rows32.toml`` with the limits
``band_compressor_rows32.limits.toml``, which equal the block's except for
the outline goals. Its configuration also carries its own goals (section
13.11).

The RTL differs by one setting, the source macro ``BAND_HISTORY_ROWS`` (16 by
default, 32 for the derivative), which the package turns into the constant
``HISTORY_ROWS``. It sets the history wrapper, the history address, the
row-valid flags, the width and range of ``PY``, every row distance that
carries it, the BIST's address width and last address with the collars and
drive type of the history banks, and the IDCODE (*Band compressor:
microarchitecture*, section 5). The bit stream does not change, because a
screen copy is coded by offset symbol 0 or 1 without its distance and a hash
copy keeps its distance of 1 or 3. The derivative has its own netlist, design file
(``designs/band_compressor_rows32.json``, which passes the macro to every
tool), testbench and build folder (``make rows32-TARGET`` under
``build/rows32``). Its settings stand in
``flow/products/band_compressor_rows32.tcl``.

13.1 Outline
------------

The outline follows from the specification's 52% utilization in the steps
below.

1. The macros take 2.546 mm2: eight history banks of 685.49 um by 385.37 um
   (2.113 mm2), the hash macros (0.336 mm2) and the FIFO (0.096 mm2),
   against 1.638 mm2 in release 1.5.
2. Release 1.5's netlist places at about 0.752 mm2 of cells (the compact
   derivative's placement). The placed design is therefore about 3.30 mm2,
   and at 52% the core needs about 6.34 mm2, a 3:2 rectangle of about
   3,084 um by 2,056 um.
3. On the kit's rows (3.78 um) and sites (0.48 um) the core is 544 rows by
   6,432 sites, 3,087.36 um by 2,056.32 um (6.3486 mm2), inside the goal of
   6.25 to 6.37 mm2. At 3.298 mm2 it is filled to 51.95%.
4. A margin of 10.08 um (21 sites) east and west gives a die 3,107.52 um
   wide, and 3:2 of that is 2,071.68 um. The core's lower edge lies on the
   row grid, so the 15.36 um left over is split into 7.56 um (two rows)
   south and 7.80 um north. The die is 6.4378 mm2 at a ratio of 1.5000.

The floorplan stage keeps at least half the margin of 10 um above and below
the core. A core of 545 rows (2,060.10 um) would leave 4.02 um north, so the
core is one row lower. The outline is given in the following table beside
1.5's.

=============================== =============================== ===============================
Figure                          Release 1.5                     Derivative
=============================== =============================== ===============================
Core                            2,614.08 um by 1,742.58 um      3,087.36 um by 2,056.32 um
Core area                       4.555 mm2                       6.349 mm2 (goal 6.25 to 6.37)
Die                             2,634.24 um by 1,756.16 um      3,107.52 um by 2,071.68 um
Die area; ratio                 4.626 mm2; 1.5000               6.438 mm2 (goal 6.32 to 6.47); 1.5000
Margins (west, east, south,     10.08, 10.08, 7.56, 6.02 um     10.08, 10.08, 7.56, 7.80 um
north)
Utilization at placement        52.0%                           52.2% (51.5% to 52.5%)
=============================== =============================== ===============================

The utilization at placement is that of the floorplan rules (cells and
macros over the core, spare cells apart) on the placed design of the final
layout.

13.2 Macro placement
--------------------

Macros are placed by the same script as in 1.5, with the orientations R0 and
MX only, halos of 20 um, and every pin edge facing a channel. The history
block keeps its two columns of four banks, but its rows are 385.37 um high
against 219.77 um. The upper channel is 180 um, 10 um taller than in 1.5,
because at 170 um the global route overflowed by one to four tracks where
TopMetal1 straps cross the channels (builds D to F of the run record). The
lower channel is 185.6 um, and the middle rows stand 24.57 um apart, so
that both pin edges of the lower channel lie 0.8 um inside a row of the
global router's 7.2 um gcells (``macro_gcell_pitch``). With the edges 3.8 um
inside their rows, the row crossing each edge lay half inside the macro and
had half the tracks of a row in front of it, and the route overflowed by one
track on bank 5's pin row and at its corner (builds S and T). The history
block then takes 20 + 4 x 385.37 + 180 + 24.57 + 185.6 = 1,951.65 um from
the core's north edge, with its edge margin of 20 um, and leaves 104.67 um
of core below it, of which the lowest banks' halo takes 20 um. The column gaps are 120 um between the hash column and the west
column and 100 um between the two history columns. The first carries the
bank select from the region between the hash pairs to both channels and
overflowed at 80 um and 100 um (builds A and B). The second puts the east
column's edge 18 um east of a ``VDD`` strap, which at 80 um ran along the
edge across both channel mouths (builds D and H). Across the core the
corridor (120 um), the hash column (20 + 416.64 um), the gaps, the two
history columns and the east halo take 2,167.62 um, which leaves 919.74 um
for the east region.

The FIFO (702.83 um by 136.97 um) cannot stand under the east column as in
1.5, so it stands on the south edge against the core's east edge
(``macro_fifo_anchor``), with its pins facing north into the east region,
beside the compressed-stream pins. Each head stands in the row of the banks
above its channel and faces down into it, and each link faces up into the
same channel from below. Between the two hash pairs the hash column keeps
344.27 um of free rows, midway between the channels, and below the lower
link 278.70 um.

The places of the macros are given in the following table. Each macro's west
edge and its lower edge are measured from the die's south-west corner.

==================== ============ ========== =============== ===============
Instance             Orientation  Pins face  From west (um)  From south (um)
==================== ============ ========== =============== ===============
``history_bank[0]``  R0           down               686.96         1,658.51
``history_bank[1]``  R0           down             1,472.24         1,658.51
``history_bank[2]``  MX           up                 686.96         1,093.14
``history_bank[3]``  MX           up               1,472.24         1,093.14
``history_bank[4]``  R0           down               686.96           683.20
``history_bank[5]``  R0           down             1,472.24           683.20
``history_bank[6]``  MX           up                 686.96           112.23
``history_bank[7]``  MX           up               1,472.24           112.23
``hash_head[0]``     R0           down               150.32         1,658.51
``hash_link[0]``     MX           up                 150.18         1,287.17
``hash_head[1]``     R0           down               150.32           683.20
``hash_link[1]``     MX           up                 150.18           306.26
``output_buffer``    MX           up               2,374.64            27.56
==================== ============ ========== =============== ===============

13.3 Regions and local density
------------------------------

The data flow stays west to east. The input stage, the candidate generator
and the BIST controller stand below the hash column and in the band below
the banks, beside the pixel pins. The request registers, the bank select
and the registers of the ungated clock stand between the hash pairs
(section 13.4). The history ports and BIST collars line the two channels.
The east region holds the matchers at the channel mouths, the selector,
token queue, code tables, coder and packer, the FIFO's logic beside the FIFO
and the TAP beside the test pins.

The placer aims each bin at 45% (``place_density``), as in 1.5, and no
region may exceed 52% of its rows at detailed placement
(``place_region_ceiling``), the specification's utilization. The rows offer
3.16 mm2 outside the macros, their halos, the column gaps beside the banks
and the corridor, for 0.779 mm2 of placed cells, 24.6% on average. The
regions and their density on the placed design of the final layout are
given in the following table (``make rows32-region-density``). Boxes are
measured from the core's south-west corner, and the peak is the densest
40 um bin whose rows cover at least half of it.

============= =========================== ========== ====== =========== ======= ==== ===================================
Region        Box (um)                    Rows (mm2) Cells  Cells (um2) Density Peak Largest units
============= =========================== ========== ====== =========== ======= ==== ===================================
Corridor      0,0 to 120,2056             0.246      457    18,768      7.6%    55%  video pipe
Upper channel 120,1491 to 2168,1631       0.278      6,720  108,242     38.9%   72%  BIST collars, history ports
Lower channel 120,510 to 2168,656         0.285      7,247  121,244     42.5%   61%  BIST collars, history ports
East region   2168,85 to 3087,2056        1.743      25,257 455,483     26.1%   67%  code tables, token queue
Band west     120,0 to 677,85             0.047      250    3,279       7.0%    62%  input stage
Band middle   677,0 to 1462,85            0.067      337    11,792      17.7%   55%  candidate generator, input stage
Band east     1462,0 to 2168,85           0.057      84     1,704       3.0%    16%  candidate generator
Other rows    beside hash macros, in gaps 0.439      3,644  58,360      13.3%   61%  input stage, hash index
All rows                                  3.162      43,996 778,871     24.6%
============= =========================== ========== ====== =========== ======= ==== ===================================

The densest region is the lower channel at 42.5%, against the ceiling of
52%. The other rows are those of the hash column (between the pairs and
below the lower link) and the east end of the band.

13.4 Request path
-----------------

Release 1.5's worst setup path runs from a request address register of the
candidate generator through the bank select into history bank 3's memory
enable (section 11.3). In the derivative the channels' centres lie 970 um
apart (590 um and 1,561 um above the core's south edge) against 630 um in
1.5. The request registers (64 flops: address, bank, class and valid of the
four requests) therefore stand in the free rows of the hash column between
the two pairs, about 480 um from each channel (``macro_request_cells``,
held by a placement region 150.1 um to 566.7 um from the die's west edge
and 927.5 um to 1,267.2 um from its south edge). The history memory's load
gates and every gate of the bank select that the registers reach before a
gate that drives a macro pin join them (``macro_request_cone``: 566 gates).
Left to the placer, the bank select stood at the lower channel's west end,
and the path to bank 1 crossed between the registers and that channel six
times, which left the paths into the banks at -0.47 ns at placement with
ideal clocks. With the bank select held they had +0.97 ns there.

The path's budget at 8.33 ns and the slow corner is given in the following
table, by step, beside the worst path into a history bank on the final
layout (``make rows32-path-classes``). The wire is taken as in section 9.6,
step 2 (0.31 ns for each 0.5 mm driven by an ``sg13g2_buf_4``), for the
route from the region across 480 um to the upper channel and 1.5 mm along
it to bank 1's memory enable. The macro's capture edge arrives early by the
history banks' lead (section 13.6), and the memory enable's setup is taken
at a slew of 0.2 ns.

============================================== ============ ===============
Step                                           Budget (ns)  Final (ns)
============================================== ============ ===============
Request register, clock to output              0.45
Bank select and grant logic                    3.5
Wire, 2.0 mm buffered                          1.25
Total with the 5% derate                       5.46
Period less setup uncertainty                  8.08
Lead of the history banks' clock pins          -1.0
Memory enable setup at the slow corner         -0.53
Slack                                          +1.1         +0.689
============================================== ============ ===============

The final path runs from a request address register into history bank 5's
memory enable.
The path into the request registers from the hash links and the candidate
generator below the hash column is not in this budget. It lies in the class
``other`` and kept +0.11 ns at placement with ideal clocks on build A, and
the class keeps +0.77 ns on the final layout.

13.5 Crossbar
-------------

The crossbar (P8) runs from the capture registers in the channels to the
matchers at the channel mouths in the east region. Its longest route runs
from the west end of the west column to the east region (1.50 mm), between
the channel mouths (0.97 mm) and into the matchers (0.10 mm), about 2.6 mm
against 2.2 mm in 1.5. With the wire of section 9.6 the 0.4 mm more costs
about 0.25 ns of the stage's margin of about 4.6 ns. The crossbar class
keeps +1.126 ns of setup and +0.162 ns of hold on the final layout. Its worst path is not the read data but the grant, from
the history memory's grant register to the selector's token register in the
east region. The
matchers' one-cycle loop (compare, count, select) stays inside the east
region at the channel mouths, and the class ``match loop`` keeps +6.46 ns.

13.6 SRAM clock lead
--------------------

The history macros set the timing. Their read access at the slow corner,
taken as in section 9.5, is 7.48 ns against 6.62 ns for the 512x32 macro,
0.90 ns more with the derate. Of the 8.08 ns left after uncertainty, 7.85 ns
is access and 0.40 ns the capture register's setup, which leaves -0.17 ns
before skew, clock OCV and wire. The clock study of release 1.2 gave
+0.217 ns on the history read paths at 8.33 ns with the macro clock pins at
the registers' arrival, which becomes about -0.69 ns with these macros. The
history banks therefore need a lead of at least 0.69 ns, and about 1.0 ns
for the goal of +0.30 ns. The paths into the banks allow at most about
1.6 ns with the budget of section 13.4. Release 1.5's lead of about 0.5 ns
(offset -0.40 ns) is too small. The built lead differs from the offset that
the tree aims at by the tree's own skew and the repairs, so the offsets are
judged on built trees.

The tree builds the history banks' clock pins, functional and BIST, at an
offset of their own (``clock_history_offset``, one value for every bank or
one for each bank), and the head, link and FIFO macros keep 1.5's offset of
-0.40 ns (``clock_sram_offset``). The offsets were judged on several tree
builds (``make rows32-clock-history-study`` and the run record). On the
placed design of build A, offsets of -0.65, -0.85 and -1.05 ns gave the
read paths +0.173, +0.416 and +0.589 ns and the paths into the banks
+0.817, +0.607 and +0.728 ns after the tree stage's repair. The trend of
the read paths is clear, and that of the inputs is lost in the spread
between builds, as in 1.5. The final layout takes one offset for each bank,
from the read and input slacks of build H at -1.05 ns, deepened by 0.15 ns
on banks 0 to 2 when the early-register buffers were sized up (build R) and
by 0.15 and 0.10 ns more on banks 0 and 2 after the lower channel was
widened (build X): -0.85, -0.75, -0.70, -0.95, -1.00, -1.05, -1.05 and
-0.90 ns for banks 0 to 7. The slacks of each macro on the final layout are
given in the following table (``make rows32-bank-slack``, every mode and
corner).

==================== ========== ============ ============ ===========
Macro                Offset     Read setup   Input setup  Input hold
                     (ns)       (ns)         (ns)         (ns)
==================== ========== ============ ============ ===========
``history_bank[0]``  -0.85      +0.717       +1.297       +0.199
``history_bank[1]``  -0.75      +0.466       +0.927       +0.116
``history_bank[2]``  -0.70      +0.415       +1.435       +0.113
``history_bank[3]``  -0.95      +0.772       +1.000       +0.204
``history_bank[4]``  -1.00      +0.712       +0.928       +0.237
``history_bank[5]``  -1.05      +0.739       +0.689       +0.274
``history_bank[6]``  -1.05      +0.871       +1.101       +0.303
``history_bank[7]``  -0.90      +0.560       +0.984       +0.146
``hash_head[0]``     -0.40      +1.105       +1.375       +0.110
``hash_head[1]``     -0.40      +0.995       +1.967       +0.106
``hash_link[0]``     -0.40      +1.166       +1.277       +0.101
``hash_link[1]``     -0.40      +0.771       +2.464       +0.130
``output_buffer``    -0.40      +1.812       +4.341       +0.102
==================== ========== ============ ============ ===========

Every read and input path meets the goal of +0.30 ns. The fast-corner
access is 2.72 ns, so capture hold does not bound the lead. BIST reads use
the macros' BIST ports, whose clock pins take the same offset, and are timed
in the BIST mode through the same capture registers.

13.7 Pins
---------

The pins keep the names, sides, groups and order of release 1.5 and are
placed by the same script from the frozen table, at heights taken from the
derivative's rows and macro places. Each pin keeps its distance from its own
die edge, and along that edge its distance from the core edge to which its
group is anchored, moved by the group's offset (``pin_anchors``). The groups
and their ranges are given in the following table, measured along the edge
from the die's south-west corner.

========= ====================================== ================== ===================== =====================
Edge      Pins                                   Anchored to        Release 1.5 (um)      Derivative (um)
========= ====================================== ================== ===================== =====================
West      ``pix_*`` (38), below the hash column  south edge, -180   413.70 to 463.26      233.70 to 283.26
West      ``rst_n``, ``clk``, between the hash   north edge         817.74, 818.58        1,131.48, 1,132.32
          pairs
East      ``cmp_*`` (35), beside the FIFO        south edge         97.86 to 266.70       97.86 to 266.70
East      TAP and scan pins, ``test_mode``       north edge         733.74 to 826.98,     1,047.48 to 1,140.72,
                                                                    1,051.26              1,365.00
North     ``vid_in_*``, ``vid_clk``,             west edge          11.04 to 129.12       11.04 to 129.12
          ``vid_rst_n``, within the corridor
South     ``vid_out_*``, within the corridor     west edge          24.48 to 129.12       24.48 to 129.12
========= ====================================== ================== ===================== =====================

At 1.5's heights ``clk`` would face ``hash_head[1]``, so it keeps its
distance from the north edge and enters between the hash pairs, where the
clock mux and the root gate land on free rows. Anchored to the north edge
the pixel pins would also face ``hash_head[1]``, and anchored to the south
edge ``hash_link[1]``, so their group is anchored to the south edge and
moved 180 um lower, beside the input stage below the hash column. The order
along the west edge is kept. The floorplan stage checks that rows run free
for the reach of each entry cell at its pin's height. The floorplan rules
check on the placed design that the test clock mux and the root gate lie
within 200 um of ``clk`` (141 um and 148 um on the final layout), the skid
buffer's centre within 300 um of ``pix_valid`` (262 um) and the TAP's
centre within 300 um of ``tck`` (199 um) (``pin_entry_cells``). The TAP is
held to the rows within 200 um of the east edge over the test pins' heights
and 200 um above and below them (``pin_tap_cells``), because its status
synchronizers and the BIST controller would otherwise pull it west, as in
the compact derivative. The compressed stream's ports keep +0.844 ns of
setup against the budget of 4.2 ns, and the TAP's ports +3.059 ns. The
derivative's LEF abstract is a view of its own; ``make rows32-pin-order``
compares its pins with 1.5's by name, side and order (372 of 372).

13.8 Power goal
---------------

The derivative's ``power_mw`` goal is release 1.5's 42.463 mW plus the
history macros' added energy at the halftone workload's access counts, from
the kit's typical Liberty. The steps are given below.

1. In the typical Liberty a port's read costs 48.27 pJ in the 1024x32 macro
   against 36.01 pJ in the 512x32 macro (+12.26 pJ), and a write 58.92 pJ
   against 42.32 pJ (+16.60 pJ). Leakage is given as 0 in both.
2. The derivative's workload (the halftone case at ``PY`` 24 of its
   testbench) has 27,266 history reads and 10,240 writes (the reference
   model's count), so the macros take 27,266 x 12.26 + 10,240 x 16.60 =
   504.3 nJ more.
3. The workload's run lasts 92.0 us, over which the sign-off power is
   averaged, so the macros draw 5.48 mW more.
4. The goal is therefore 42.463 + 5.48 = 47.94 mW, taken as 47.9 mW.

The base is 1.5's figure on its own workload (the locked halftone case at
``PY`` 8, which 1.5 can run), while the added energy is counted on the
derivative's workload at ``PY`` 24. The two workloads code the same tone
with the same number of pixel words. The derivative's other logic is that
of 1.5, so the goal charges it no more than 1.5 drew.

13.9 Power grid
---------------

The grid keeps its layers and structure (section 8.6): TopMetal1 straps 10 um
wide, north to south, at a pitch of 180 um for each rail, two ``VDD`` straps
inside the corridor, Metal5 stripes over the macros, and five TopMetal1
straps of each rail ending in pins at the north and at the south edge. The
pitch is derived again as follows.

1. Only the five tap straps of a rail are fed from the chip. Each carries a
   fifth of the rail's current, and with an even load fed from both ends
   drops I x R / 8 at its centre. At 1.25 times 47.9 mW a rail carries
   49.9 mA, each tap strap 10.0 mA, and a strap of 2,056 um (4.32 ohm) drops
   5.4 mV (0.45%), against 4.05 mV over 1,742 um in 1.5.
2. The current of the straps between the tap straps reaches them along the
   Metal5 and Metal1 connections at the core's centre, so the drop grows
   further by the strap length and the current per area. Release 1.5's
   whole drop of 0.567% scales by about 1.33 to about 0.75% at most.
3. The pitch of 180 um therefore keeps the block's drop well within its
   share of 1.6%, near 1.5's, and it is not opened up, because the chip's
   drop from TopMetal2 to the taps adds to the block's.

Sign-off's static analysis gave 0.46% on ``VDD`` and on ``VSS`` at full
load on the final layout, below the estimate of step 2. Rows within 0.5 um of
a halo are removed (``grid_row_clearance``), as in the compact derivative,
and the grid stage reports no rail without vias (PDN-0257) on the
derivative. Release 1.5's grid stage reports three ``VSS`` rails without
vias over two strap pitches (beside ``hash_link[0]`` and history banks 2 and
3), and its drop of 0.567% holds with them.

13.10 Scan, spares and clock trees
----------------------------------

The scan flops are stitched again by location into eight chains of 861 and
862 flops, with lockup latches where a chain changes trees. The spare groups
are placed by the same script and rule as in 1.5 (section 10.2), with every
core register within 250 um of a whole group and the spares at 1% to 2% of
the synthesized cells. The core's registers spread over 39% more area, and
a reach of 200 um needed 43 to 45 groups against the 39 that 2% allows, so
the groups are placed for a reach of 240 um (``spare_reach``). The final
layout has 32 groups of 17 cells (1.63%), with the farthest core register
239.1 um from one. Registers held to a placement region count at their
region, where groups may also stand.

The clock trees follow sections 5 and 6 at 8.33 ns, with the history banks'
lead of section 13.6. The clock mux and the root gate stand across the
corridor from ``clk`` between the hash pairs, and the other registers of the
ungated clock (the core reset synchronizer, the BIST request synchronizer
and the power control) stand beside them in the request registers' region,
so that the branch that runs at idle stays short. The input stage's skid
buffer, also on the ungated clock, stands with its pins below the hash
column, about 850 um from the root gate. The port buffers are held through
the tree stage's power recovery (``clock_hold_port_buffers``). Registers
that arrive early after routing get early-register buffers in up to two
rounds (``eco_trim_rounds``), since on build G the earliest lay 0.46 ns
ahead of the latest. Sign-off holds clock pins to 150 ps of slew at the
typical corner, which 1.5's early-register buffers of size 1 miss when each
drives a whole leaf net, so the routed repair sizes every one to size 4
(``eco_trim_master``). The ``clk`` register skew is 0.271 ns at the slow
corner (``make rows32-clock-report``). The derivative's hold goal is 0, so
hold is repaired to the compact derivative's margins of 0.10 ns at global
route and 0.06 ns on extracted wires, which keeps the standard cells within
826,000 um2.

13.11 Targets
-------------

The derivative's own targets, beside the specification's, are setup of at
least +0.30 ns and hold of at least 0 in every mode and corner, ``power_mw``
at most 47.9 mW (section 13.8), a white band at most 35% of full load, idle
core-clock power at most 0.90 mW (typical, 120 MHz: 1.5's 0.870 mW with 3%
for a clock entry across a larger core), at least 98.5% of core-clock flops
behind gates, ``clk`` register skew at most 0.30 ns, standard-cell area at
most 826,000 um2, at least 0.75 input words a cycle on the halftone
workload at ``PY`` 24, and the 372 pins of 1.5 by name, side and order. The
figures that the sign-off command reports stand as goals in the
derivative's configuration, and the project's own scripts measure the
others on its final netlist and layout. Their figures on the final layout
are given in the run record *Band compressor: long-screen derivative of
release 1.7*, section 6. Every target is met there, and the whole sign-off
run ends SIGNOFF PASS. Its ``rtl`` check lists the history request path's
registers under ``[[retimed]]``, since it does not follow synthesis there,
while the equivalence checker proves the netlists equal to the RTL.
