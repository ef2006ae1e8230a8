.. ===========================================================================
.. microarchitecture.rst : pipeline, units and their interfaces
.. ===========================================================================

=====================================
Band compressor: microarchitecture
=====================================

1. Pipeline
===========

The core accepts one slot a cycle and never stalls between P1 and P9. A slot is
a pixel word or the end-of-plane marker that the input stage inserts after the
last word of a plane. The stages are given in the following table. Each SRAM
access has a stage of its own. The macro's input latch is that stage's
register: the stage logic drives the macro pins, and the read data enters a
capture register at the pins at the end of the stage. The macros' setup time
is negative (about -0.7 ns at the slow corner), so logic ahead of the pins
costs nothing, while a separate register at the pins would add a cycle to
every access and break the five-word rule below. Their hold time (about
1 ns) is met by delay cells where a path is short.

====== ======================= ==================================================
Stage  Unit                    Work
====== ======================= ==================================================
P0     ``input_stage``         Skid buffer on the pixel port (ungated clock)
P1     ``input_stage``         Classify, framing, padding and cutting, row and
                               column, row-valid snapshot, credit check.
                               ``hash_index`` loads the head address registers.
P2     ``hash_index``          Head reads: search bank and insert bank
P3     ``hash_index``          Tag check, link address; head write of the insert
P4     ``hash_index``          Link read of the search bank, link write of the
                               insert bank
P5     ``candidate_generator`` Key check gives hits 1 and 2. Reload decisions,
                               stream offsets, read columns, banks and addresses.
P6     ``history_memory``      Bank arbitration and merging onto the pins of each
                               macro. History write.
P7     ``history_memory``      SRAM read into the capture registers
P8     ``history_memory``      Crossbar into the read registers of the matchers
P9     ``matcher``,            Align, compare, continue or end the copy, form up
       ``match_selector``      to two tokens. Match results registered.
P10    ``token_queue``         Queue of 32 tokens
P11    ``prefix_coder``        Table look-up
P12    ``prefix_coder``        Code assembly
P13    ``bit_packer``          Packing into 32-bit words
P14    ``output_fifo``         FIFO write; the read side drives the output register
====== ======================= ==================================================

The reload and priority decisions for a word are made in P5 from the match
results of the pixel word five slots earlier. At one slot a cycle that word
left P9 in the previous cycle, so its result is a register. With gaps it left
earlier, and a shift register of the last five results, indexed by the number
of words between P6 and P9, gives the same word.

2. Unit interfaces
==================

2.1 Slot bus
------------

``input_stage`` drives the slot bus from its P1 register. ``hash_index`` and
``candidate_generator`` take it, and each carries the fields it needs down its
own pipeline. The slot bus is given in the following table.

======================== ====== =====================================================
Signal                   Width  Meaning
======================== ====== =====================================================
``slot_valid``           1      A slot is in P1
``slot_marker``          1      The slot is the end-of-plane marker
``slot_data``            32     Pixel word; held unchanged on run words
``slot_run``             1      Run word (all white or all black)
``slot_color``           1      Color of a run word (1 black)
``slot_row``             7      Row number modulo 128; its low ``SLOT_BITS`` bits are
                                the history slot
``slot_column``          8      Column
``slot_row_end``         1      Last word of its row
``slot_plane_start``     1      First pixel word of a plane
``slot_row_valid``       16, 32 Row-valid flags as seen by this word, one per slot;
                                held unchanged on run words
======================== ====== =====================================================

``config_registers`` drives ``cfg_width`` (9), ``cfg_period`` (``SLOT_BITS``),
``cfg_shift0`` (9) and ``cfg_shift1`` (9), which change only between planes.

2.2 Hits
--------

``hash_index`` gives the hits of the word in P5: ``hit1_valid``,
``hit1_far`` (distance 3 when high, else 1), ``hit1_column`` (8), and the same
three for hit 2.

2.3 Read requests
-----------------

``candidate_generator`` registers at the end of P5, for each stream ``i``:
``request_valid[i]``, ``request_bank[i]`` (3), ``request_address[i]``
(``HISTORY_ADDRESS_BITS``) and ``request_class[i]`` (2, 0 first). It also
registers the history write of the slot: ``write_valid``, ``write_bank`` (3),
``write_address`` (``HISTORY_ADDRESS_BITS``) and ``write_data`` (32). ``history_memory`` grants in P6 and returns in P9, for each
stream, ``read_data[i]`` (32) and ``read_granted[i]``.

2.4 Windows
-----------

``candidate_generator`` gives each matcher, delayed to P9, a window descriptor:
``loaded``, ``row_ok`` (row ``r - d`` valid), ``shift`` (``f``, 5 bits),
``read_white`` (the read column is out of range), ``trail_white`` and
``trail_carry`` (the trailing word is the previous slot's read word). The
matcher keeps the last read word and its validity, and gives ``match[i]``.

2.5 Tokens
----------

``match_selector`` writes up to two tokens a cycle into ``token_queue``, the
older first. A token has a kind (3 bits: 0 literal, 1 copy, 2 white run,
3 black run, 4 end of plane) and a 32-bit payload: the word for a literal,
``{L - 1, d, s}`` for a copy, with ``s`` in bits 13:0, ``d`` in the
``SLOT_BITS`` bits above it and ``L - 1`` in the 8 bits from
``COPY_LENGTH_LSB``, and ``L - 1`` in bits 7:0 for a run. ``s`` is a two's complement pixel shift. ``token_queue``
reports its free entries to ``input_stage``, which lets a slot into P1 only
while the free entries exceed twice the slots between P1 and P10.

2.6 Memories
------------

Each macro sits in a wrapper (``sram_2p_512x32`` or ``sram_2p_1024x32``,
``sram_2p_512x16``, ``sram_1p_512x32``, ``sram_2p_256x32``) that ties
``*_DLY`` and the bit masks to 1 and joins each port's functional and BIST
clock. The wrapper holds no
logic, so its pins are the macro's. ``memory_bist`` drives the BIST pins of
every port from registers next to the macro and compares the read data in a
collar (``bist_collar``) beside it.

2.7 Control
-----------

The control signals between units are given in the following table. Every
core unit takes ``clock`` (the root-gated core clock) and ``reset_n`` (the
synchronized core reset, asserted asynchronously). ``input_stage`` and
``memory_bist`` also take ``free_clock``, the core clock ahead of the root gate.

===================== ===================== =================================================
Signal                From                  Meaning
===================== ===================== =================================================
``config_write``      ``input_stage``       ``config_word`` (32) is written in this cycle
``width_changed``     ``config_registers``  A write changed ``WIDTH``; clears row-valid flags
``config_error``      ``config_registers``  A configuration word was out of range (pulse)
``heads_clearing``    ``hash_index``        Heads are being cleared; ``pix_ready`` is low
``bist_hold``         ``memory_bist``       BIST runs, or its enable changes within a cycle;
                                            ``pix_ready`` and every functional memory
                                            enable are low
``bist_flush``        ``memory_bist``       End of a run (pulse): row-valid flags, FIFO
                                            pointers and output register clear, heads clear
``plane_open``        ``input_stage``       A plane is open
``*_active``          every core unit       The unit holds a slot, token or word
``status_flags``      ``input_stage``       Sticky status bits 15 to 19 (5)
``bist_request``      ``jtag_tap``          BIST request level on ``tck``
``bist_done``,        ``memory_bist``       Result of the last run; ``bist_macro_fail`` (13)
``bist_fail``                               has one bit a macro
``drain_done``        ``bit_packer``        No token is left in the queue, coder or packer
===================== ===================== =================================================

Each unit with macros instantiates their wrappers and exposes, for every macro,
an input of type ``bist_drive_t`` and an output of type ``macro_read_t`` with the
raw read data of both ports. The macro order is history banks 0 to 7, heads 0
and 1, links 0 and 1, then the output FIFO.

3. Clocks and power
===================

The core clock enters through ``clock_mux`` (``tck`` in test mode) and the root
``clock_gate``. The skid buffer, the root-gate enable register, the reset
synchronizer and the BIST request synchronizer are on the ungated clock. The
root gate's enable is the registered OR of these activity flags: pixel input
valid, any slot from P1 to P14, output register full, FIFO not empty, BIST
request or BIST active.

Below the root gate every large register group sits behind a unit
``clock_gate`` of its own, whose enable is the group's load enable. The gates
are instantiated in the RTL, because synthesis infers none behind the test
clock mux, and every gate has its test enable on ``scan_en``. The groups are
the code tables and control registers (configuration writes), the token
queue (a write), the hash index stages and macro registers (a match word or a
memory enable), the generator stages (a match word), the history bank
capture and read registers (their reads), the matchers' windows, the
selector's copy state (a match word), its run length and token registers (a
pixel word or a token), the coder and packer (a token or a word), the FIFO
registers, the input stage's slot data (a match word) and configuration
word, and the BIST controller and each collar (a run). Run words carry only
their color and framing fields through the match path, because their data
is all zeros or all ones. Slot valid bits and counters stay on the root-gated
clock, so a stopped unit never holds a slot.

4. Test structures
==================

Each of the eight scan chains starts in a head register and ends in a tail
register in ``scan_access``, both clocked by ``tck`` directly, as the TAP is,
and placed beside the east test pins. A lockup latch, transparent while
``tck`` is low, sits between each end register and the chain, and the tail
side is gated by ``scan_en`` so that the tail registers hold 0 in the
functional modes. In the RTL each head latch feeds its tail latch directly;
the layout flow stitches the scan flops between them after global
placement, in chains of equal length within one flop, and adds a lockup
latch where a chain passes between the core and video trees. The TAP, its
reset synchronizer and the chain ends are not scanned.

5. History size
===============

The number of history rows is the source macro ``BAND_HISTORY_ROWS``: 16 for
the released products and 32 for the long-screen derivative, 16 when it is
not given. ``band_compressor_pkg`` holds it as ``HISTORY_ROWS`` and derives
the widths that depend on it, which every unit takes from the package. The
derived constants are given in the following table.

======================== ============== ============== ======================================
Constant                 16 rows        32 rows        Meaning
======================== ============== ============== ======================================
``SLOT_BITS``            4              5              History slot, ``PY`` and every row
                                                       distance
``HISTORY_ADDRESS_BITS`` 9              10             Address of a history bank
``BIST_ADDRESS_BITS``    9              10             Address of the march
``COPY_LENGTH_LSB``      18             19             Lowest bit of ``L - 1`` in a copy
                                                       payload
``IDCODE_VALUE``         ``0x2B4C1001`` ``0x0B4C2001`` IDCODE of the TAP
======================== ============== ============== ======================================

The units that change with the size are given in the following table. The
bank of a word, the hash index, the code tables, the token queue, the coder's
codes and the FIFO are the same at both sizes.

======================= =================================================================
Unit                    Change with the size
======================= =================================================================
``input_stage``         One row-valid flag for each slot, set at the slot's row end
``config_registers``    ``PY`` takes 1 to ``HISTORY_ROWS`` - 1; a write outside that
                        range sets ``CONFIG_ERROR``
``candidate_generator`` Slots of the screen and hash rows, stream distances and the
                        request and write addresses
``history_memory``      Bank wrapper (``sram_2p_512x32`` or ``sram_2p_1024x32``) and
                        address width
``match_selector``      Distance of the open copy and of the payload
``prefix_coder``        Distance field and its comparison with ``PY``
``memory_bist``         March over 512 or 1,024 addresses. Each collar has the address
                        width of its macro and skips the steps above it, so at 32
                        rows the 512-word macros take addresses 0 to 511, and the
                        FIFO takes 0 to 255 at both sizes.
``jtag_tap``            ``IDCODE_VALUE``
======================= =================================================================

The bank wrapper is chosen by the preprocessor, through the flag
``BAND_HISTORY_ROWS_16`` or ``BAND_HISTORY_ROWS_32`` that the package file
defines, and not by a generate block. Each bank therefore keeps the
instance path ``u_history_memory.history_bank[b].bank.macro`` at both sizes.
Because every file after the package must see that flag, the sources are
read as one compilation unit.
