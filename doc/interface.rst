.. ===========================================================================
.. interface.rst : ports, registers and coding rules of the band compressor
.. ===========================================================================

=====================================
Band compressor: interface and coding
=====================================

1. Function
===========

The band compressor codes binary halftone rows of a laser printer band. Pixel
words of 32 pixels enter on a valid/ready stream and leave as a bit stream of
run, copy and literal tokens on a 32-bit AXI4-Stream. A 136-bit video bus of
the print engine passes through on its own clock. Every token that the block
emits follows from the input words and the configuration alone, never from
input timing, so a software model predicts every output word. This document
gives every rule that model needs.

Sections 1 to 9 give the rules of the 16-row products (``band_compressor``,
its 130 MHz grade and the compact derivative), whose band history holds the
last 16 rows. The long-screen derivative (``band_compressor_rows32``) holds
32 rows for screens that repeat over up to 31 rows. It follows the same
rules except those given in section 10.

Pixel ``j`` of a word is bit ``j``. Bit 0 is the leftmost pixel. A pixel of
value 1 is black and 0 is white. Column ``c`` of a row holds pixels
``32c`` to ``32c+31``.

2. Ports
========

The ports are listed in the following table. Every input is sampled and every
output is driven on the rising edge of the clock given.

=================== ===== ===== ========= ===========================================
Port                Dir   Width Clock     Function
=================== ===== ===== ========= ===========================================
``clk``             in    1               Core clock, 120 MHz or 130 MHz (speed grades)
``rst_n``           in    1     async     Core reset, active low
``pix_data``        in    32    clk       Pixel word or configuration word
``pix_valid``       in    1     clk       ``pix_data`` and its flags are valid
``pix_ready``       out   1     clk       The block takes the word in this cycle
``pix_config``      in    1     clk       Word belongs to a configuration packet
``pix_band_start``  in    1     clk       First pixel word of a band
``pix_row_end``     in    1     clk       Last word of a row or of a packet
``pix_plane_end``   in    1     clk       Last word of a colorant plane
``cmp_tdata``       out   32    clk       Compressed word
``cmp_tvalid``      out   1     clk       ``cmp_tdata`` and ``cmp_tlast`` are valid
``cmp_tready``      in    1     clk       The receiver takes the word in this cycle
``cmp_tlast``       out   1     clk       Last word of a plane's stream
``vid_clk``         in    1               Video clock, 100 MHz, asynchronous
``vid_rst_n``       in    1     async     Video reset, active low
``vid_in_data``     in    128   vid_clk   Video data in
``vid_in_side``     in    8     vid_clk   Video sideband in
``vid_out_data``    out   128   vid_clk   Video data out, two cycles later
``vid_out_side``    out   8     vid_clk   Video sideband out, two cycles later
``tck``             in    1               TAP clock, 25 MHz, asynchronous
``trst_n``          in    1     async     TAP reset, active low
``tms``             in    1     tck       TAP mode select
``tdi``             in    1     tck       TAP data in
``tdo``             out   1     tck       TAP data out, driven on the falling edge
``test_mode``       in    1     static    Scan test: clocks from ``tck``, resets bypassed
``scan_en``         in    1     static    Scan shift enable
``scan_in``         in    8     tck       Scan chain inputs
``scan_out``        out   8     tck       Scan chain outputs
=================== ===== ===== ========= ===========================================

A transfer takes place on ``pix_*`` in a cycle with ``pix_valid`` and
``pix_ready`` high, and on ``cmp_*`` in a cycle with ``cmp_tvalid`` and
``cmp_tready`` high. ``pix_ready`` and ``cmp_tvalid`` leave registers, so
neither depends on the other side's signal in the same cycle. A word offered
while ``pix_ready`` is low is not taken, and the source may change or
withdraw it. While ``pix_ready`` is high the block takes every word offered,
because its two-word input buffer then has room for it. Once ``cmp_tvalid``
is high it stays high, with ``cmp_tdata`` and ``cmp_tlast`` unchanged, until
the word is taken or ``rst_n`` is asserted.

While the reset of its domain is asserted, each output holds the value given
in the following table.

============================================== ============== ======
Outputs                                        Reset          Value
============================================== ============== ======
``pix_ready``                                  ``rst_n``      0
``cmp_tvalid``, ``cmp_tdata``, ``cmp_tlast``   ``rst_n``      0
``vid_out_data``, ``vid_out_side``             ``vid_rst_n``  0
``tdo``, ``scan_out``                          ``trst_n``     0
============================================== ============== ======

3. Input stream
===============

3.1 Framing
-----------

A word with ``pix_config`` high belongs to a configuration packet, which ends
with the word that has ``pix_row_end`` high. Any other word is a pixel word.
On a configuration word ``pix_band_start`` and ``pix_plane_end`` are ignored.

A plane is open from its first pixel word to the word with ``pix_plane_end``
high. ``pix_plane_end`` also ends the row. ``pix_band_start`` is acted on only
on the first pixel word of a plane. It starts a band: the row number returns
to 0 and every row-valid flag is cleared, so no copy can refer to an earlier
band. A plane that does not start a band continues the row numbering of the
band.

The row number ``r`` counts rows from the start of the band. It is 0 after
reset and is kept through a BIST run. Row ``r`` is held
in history slot ``r mod 16``. Its tag in the hash index is ``r mod 128``. The
configured width ``W`` (1 to 256 words) applies to every row.

3.2 Rows of the wrong length
----------------------------

A row must have exactly ``W`` words. A row that ends early, with
``pix_row_end`` on column ``c < W-1``, is padded with white words at columns
``c+1`` to ``W-1``. ``pix_ready`` is low while the padding is made. A row that
runs long is cut: column ``W-1`` ends the row, and the following words up to
and including the one with ``pix_row_end`` are dropped. A dropped word with
``pix_plane_end`` high still ends the plane. Each case sets its status bit.
Padding words are pixel words in every rule below. Dropped words are not. A
dropped word with ``pix_band_start`` high sets ``BAND_IN_PLANE``.

3.3 Configuration packets
-------------------------

A configuration word writes one register or one table entry. Its fields are
given in the following table.

======== ============ ==============================================
Bits     Field        Meaning
======== ============ ==============================================
31:28    ``target``   0 control register, 1 length table, 2 offset table
27:21    ``index``    Register number or table symbol
20:0     ``value``    Value
======== ============ ==============================================

The control registers are given in the following table.

===== ========= ====== ======= =============================================
Index Name      Bits   Reset   Range and meaning
===== ========= ====== ======= =============================================
0     ``WIDTH`` 8:0    256     Row width in words, 1 to 256
1     ``PY``    3:0    1       Screen period in rows, 1 to 15
2     ``S0``    8:0    0       First screen shift in pixels, two's complement
3     ``S1``    8:0    0       Second screen shift in pixels, two's complement
===== ========= ====== ======= =============================================

A table entry holds a code word in ``value[15:0]`` and its length in
``value[20:16]`` (0 to 16 bits). Symbol ``index`` must be below the number of
symbols per table, ``N`` (the parameter ``CODE_SYMBOLS``, 32 in this block).
After reset every entry ``i`` of both tables holds the code ``i`` with length
``ceil(log2 N)``.

A word with an unknown target, an index out of range, or a value out of range
changes nothing and sets the status bit ``CONFIG_ERROR``. Ranges are checked on
the whole 21-bit value: ``WIDTH`` 1 to 256, ``PY`` 1 to 15, ``S0`` and ``S1``
below 512, and a table length up to 16. Code bits above the length are
ignored. A write of ``WIDTH``
that changes its value clears every row-valid flag, because the columns past
the old width of the stored rows were never written by them.

A packet ends with its word that has ``pix_row_end`` high, or earlier at the
first pixel word that follows it, whether the packet is applied or dropped.
That pixel word is taken as a pixel word in every rule.

A configuration word that arrives while no plane is open is held in the
input stage, with ``pix_ready`` low, until every token of the previous plane
has left the bit packer. It is then applied, and the next word can enter two
cycles later. Each word is applied on its own, so a packet cut short by a
pixel word keeps the words applied before it, and that pixel word opens a
plane.

A configuration word that arrives while a plane is open is consumed and
discarded, and sets ``CONFIG_IN_PLANE``. The rest of its packet is discarded
in the same way. A packet that arrives while the words of a long row are
being dropped is dropped in the same way, and it does not end the cutting of
the row. A dropped word is not range-checked and sets no ``CONFIG_ERROR``.
Only words that arrive while a plane is open are dropped, so the
configuration words after a plane end are applied, even where a dropped
packet had no ``pix_row_end``.

4. Coding rules
===============

The rules below are stated for one pixel word after another, in input order.
The hardware applies them in a pipeline and gives the same tokens at any input
rate.

4.1 Word classes
----------------

A pixel word that is all white (0x00000000) or all black (0xFFFFFFFF) is a run
word. Every other pixel word is a match word. Run words form run tokens and
take no part in matching, hashing or history reads. Every pixel word is written
to the history.

4.2 History
-----------

Word ``(r, c)`` is stored in bank ``(c + r) mod 8`` at address
``(r mod 16) * 32 + c / 8``. A row is valid once its last word has been
written, until the next band start, the next change of ``WIDTH``, or the end of
a BIST run. Pixels of a valid row at columns below 0 or from ``W`` on read as
white.

4.3 Hash index
--------------

The index has two banks, each with 512 heads and 512 links. The hash and key of
a word ``w`` are

* ``hash = w[8:0] ^ w[17:9] ^ w[26:18] ^ {4'b0, w[31:27]}``
* ``key = w[15:0] ^ w[31:16]``

A head entry is 16 bits: valid (bit 15), row tag (bits 14:8) and column
(bits 7:0). A link entry is 32 bits: the previous head entry of its bucket
(bits 31:16) and the key of its own word (bits 15:0). The link of word
``(r, c)`` is at address ``{r[1], c}`` of bank ``r mod 2``.

For each match word ``(r, c)`` in turn:

1. Search bank ``(r + 1) mod 2``. Read head ``e1`` at ``hash``. ``e1`` is a
   hit if it is valid and its tag is ``(r - 1) mod 128`` (distance 1) or
   ``(r - 3) mod 128`` (distance 3).
2. If ``e1`` is a hit, read the link at ``{tag[1], e1.column}`` of the same
   bank. Hit 1 is ``e1`` if the link's key equals the word's key. Hit 2 is the
   link's previous entry if that is valid and tagged one or three rows back.
   Hit 2 is not checked against a key, and it is taken even when hit 1
   fails its key check.
3. Insert into bank ``r mod 2``: the link at ``{r[1], c}`` takes the old head
   at ``hash`` and the word's key, and the head at ``hash`` takes
   ``{1, r mod 128, c}``.

Each word sees the inserts of all earlier words. Every head is cleared after
reset and after a BIST run. Links are never cleared.

4.4 Streams
-----------

Four streams offer match candidates. A stream has an offset: a row distance
``d`` (1 to 15) and a pixel shift ``s``. For word ``(r, c)`` its window is the
32 pixels that start at pixel ``32c + s`` of row ``r - d``. With
``q = floor(s / 32)`` and ``f = s mod 32``, the window is bits ``f`` to
``f + 31`` of the 64-bit value whose low half is column ``c + q`` (the trailing
word) and whose high half is column ``c + q + 1`` (the leading word). With
``f = 0`` the window is the trailing word alone, which is then the word read.

* Streams 0 and 1 have offsets ``(PY, S0)`` and ``(PY, S1)`` for the whole
  plane.
* Streams 2 and 3 are empty at the start of each plane and are loaded from
  hit 1 and hit 2. A hit at column ``c'`` with distance ``d`` gives the offset
  ``(d, 32 * (c' - c))``.

A loaded stream requests one history read per match word whenever the read
column lies inside 0 to ``W-1``, even if row ``r - d`` is not valid. It reads
the leading word if ``f != 0``, otherwise the trailing word. For a screen stream with ``f != 0``
the trailing word is the leading word read for the previous pixel word, if that
word was the match word at ``(r, c - 1)`` and the stream was not reloaded in
between. Otherwise the trailing word is missing.

A window word is valid if its column lies outside 0 to ``W-1`` (it is then
white and needs no read), or if its read was granted. A window is valid if row
``r - d`` is valid and both its words are valid. A stream matches a word if the
stream is loaded, its window is valid and equals the word. A run word matches
no stream.

4.5 Reloads and priorities
--------------------------

The match results that steer a word are those of the pixel word five words
earlier in the same plane. For the first five pixel words of a plane no stream
counts as matched. Write ``m(i, n)`` for "stream ``i`` matched word ``n``".

For match word ``n``, stream ``i`` of 2 and 3 is reloaded from hit ``i - 1``
if that hit exists, ``m(i, n - 5)`` is false, and the hit's offset differs from
the stream's offset (or the stream is empty). Each load gives the stream a new
load number.

The reads of word ``n`` are granted in this order:

1. streams with ``m(i, n - 5)`` true that were not reloaded for word ``n``;
2. the other screen streams (0 and 1);
3. the other hash streams (2 and 3).

Within a class the lower stream number comes first. The word's own history
write takes one port of its bank. A bank grants at most two accesses, a read
of the same bank and address as a granted read is merged into it at no cost,
and a read that finds its bank full is lost. A merged read counts as granted,
also for the trailing word of the next pixel word. A read of the same address
as a lost read is lost too. A lost read leaves its window word invalid. Reads of one address are never issued twice, and a read never meets a
write to the same address, because the written slot is never read.

4.6 Tokens
----------

Word by word, the selector keeps at most one open run or one open copy. A
copy has a length in words and a set of alive streams.

* A run word extends the open run if it has the same color. Otherwise the open
  run or copy is emitted and a new run of the word's color opens.
* A match word ends an open run, which is emitted. With an open copy, the
  alive set becomes the streams that stay alive: those that match the word with
  the load number they had when the copy opened. If any stay alive the copy
  grows by one word. If none do, the copy is emitted with the offset of the
  lowest-numbered stream of the last alive set, and the word is treated as if
  nothing were open.
* With nothing open, a match word that some stream matches opens a copy of
  length 1 whose alive set is every stream that matched. A match word that
  no stream matches is emitted as a literal.
* At the end of each row, the open run or copy is emitted.
* At the end of each plane, after the row's tokens, an end-of-plane token is
  emitted.

No token crosses a row end, and one pixel word gives at most two tokens.

4.7 Bit stream
--------------

Tokens are written as bits, most significant first, into 32-bit words. The
first bit of a plane's stream is bit 31 of its first word. A code from a table
is the low ``length`` bits of the entry's code word, most significant first.

The token formats are given in the following table. ``L`` is the token's
length in words and ``len(L)`` its length code.

============== ========== ==================================================
Token          Type bits  Fields after the type bits
============== ========== ==================================================
Literal        ``0``      the 32-bit word, bit 31 first
Copy           ``10``     ``len(L)``, then ``offset(d, s)``
White run      ``110``    ``len(L)``
Black run      ``1110``   ``len(L)``
End of plane   ``1111``   none; zeros follow to the end of the word
============== ========== ==================================================

``len(L)`` is the length table's symbol ``L - 1`` for ``L < N``. For
``L >= N`` it is symbol ``N - 1`` followed by the 8 bits of ``L - 1``.

``offset(d, s)`` is the offset table's symbol 0 if ``(d, s)`` equals
``(PY, S0)``, else symbol 1 if it equals ``(PY, S1)``. Otherwise ``d`` is 1 or
3 and ``s = 32k``. The code is then symbol ``2 + |k|`` for ``|k| < N - 3``,
or symbol ``N - 1`` for larger ``|k|``. One bit for the distance (0 for 1,
1 for 3) and one sign bit (1 for ``k < 0``) follow, then, after symbol
``N - 1``, the 8 bits of ``|k|``.

The end-of-plane token is followed by zeros up to a word boundary, and the word
that holds it is sent with ``cmp_tlast`` high. A decoder given the same
configuration packets rebuilds every plane. It never needs a pixel of a row
that was not valid.

5. Flow control and throughput
==============================

The match path has no stall. A pixel word enters the pipeline only when the
token queue ahead of the coder has room for two tokens from it and from every
word already in flight. The coder waits for the bit packer, which writes one
word a cycle into the 256-word output FIFO, and the FIFO waits for
``cmp_tready``. Backpressure therefore reaches ``pix_ready`` and never drops a
token. Literals take 33 bits, so with ``cmp_tready`` high rows of literals are
accepted at the packer's rate of 32 words in 33 cycles, and a short plane
somewhat faster while the token queue fills. The halftone workload is accepted
at least at 0.75 words a cycle. It is one band of 40 rows of 256 words of a
slowly changing tone in a clustered-dot screen 10 pixels across and stepped
5 pixels every 8 rows, with ``PY`` 8, ``S0`` -5 and ``S1`` 5, offered in every
cycle with ``cmp_tready`` high. On the long-screen derivative it has 64 rows
of 160 words in a screen 24 pixels across and stepped 9 pixels every 24 rows,
with ``PY`` 24, ``S0`` -9 and ``S1`` 15.

``pix_ready`` is low in the cases given in the following table. In each of
them a word offered at the port waits there, and no word is lost.

================================= ===================================================
Case                              ``pix_ready`` low
================================= ===================================================
Core reset                        From ``rst_n`` until the heads are clear (section 6)
BIST run                          From the cycle after the run is taken until the
                                  heads are clear after it (section 7.2)
Short row                         While the padding words are made
Configuration word between planes While the word waits for the previous plane to
                                  leave the packer
Input buffer full                 While the buffer holds two words that cannot enter,
                                  because the token queue lacks room, a configuration
                                  word has just been applied, or one of the cases
                                  above holds the core
================================= ===================================================

The FIFO macro holds at most four words that end a plane. A fifth plane end
waits in the packer until the first of them has moved on to the output
registers, so with ``cmp_tready`` low a run of short planes stops the input
before the FIFO is full.

6. Resets
=========

Each clock domain has its own reset, asserted asynchronously and released
through a two-stage synchronizer on its own clock. What each reset does alone
is given in the following table. Edges are rising edges of the domain's
clock, counted from the release of the reset pin. A release close to an edge
can take one edge more.

============== ===================================================== ===================================================
Reset          While asserted                                        After release
============== ===================================================== ===================================================
``rst_n``      Every core register clears: the pipeline and input    The core leaves reset on edge 2 and clears the 512
               buffer, the configuration and both tables (to their   heads of each bank over edges 3 to 514.
               reset values), the row number and row-valid flags,    ``pix_ready`` rises on edge 515, and the first
               the FIFO pointers and output register, status bits    word is taken on the first edge at which it is
               15 to 20, and the BIST control, enables and result.   offered from then on. A BIST request that is high
               A running BIST stops. Words in the FIFO are lost.     is not taken until it has been seen low.
``vid_rst_n``  Both video stages and ``vid_out_*`` are 0.            The pipe leaves reset on edge 2. The word sampled
                                                                     on edge 3 is the first one passed, and
                                                                     ``vid_out_*`` is 0 until it leaves.
``trst_n``     The controller is in Test-Logic-Reset, the            The TAP leaves reset on edge 2. The status
               instruction is IDCODE, and the BIST request,          synchronizers pass the core's bits again from
               ``tdo``, the status synchronizers and the scan head   edge 4.
               and tail registers are 0. A request not yet taken
               is withdrawn, and a running BIST goes on.
============== ===================================================== ===================================================

A reset of one domain leaves the others running, and no port accepts a
transfer while the logic behind it is in reset. The domains share only the
BIST request and the status word (section 7), so the releases are
independent, and resets released together or in any order give the same
state. In test mode the synchronizers are bypassed, and each reset pin reaches
its registers directly.

7. Test access
==============

7.1 TAP
-------

The TAP follows IEEE 1149.1. Its registers are given in the following table.
Every register shifts from ``tdi`` toward ``tdo``, least significant bit
first, and takes its capture value in Capture-IR or Capture-DR.

============ ====== ======= =============== ========================= ===================================
Register     Code   Length  Reset           Capture                   Update
============ ====== ======= =============== ========================= ===================================
Instruction         4       IDCODE (0001)   0001                      Selects the data register
IDCODE       0001   32                      ``0x0B4C1001``,           None
                                            ``0x1B4C1001`` or
                                            ``0x2B4C1001``
BIST_CTRL    0010   1       0               The request level         The request takes the bit shifted in
STATUS       0011   32                      The status word           None
BYPASS       1111   1                       0                         None
============ ====== ======= =============== ========================= ===================================

Every code not in the table selects BYPASS, 0000 included, because the block
has no boundary-scan register. The IDCODE holds the version (bits 31:28), part
0xB4C1 (bits 27:12), manufacturer 0 (bits 11:1) and 1 in bit 0. The version is
0 in release 1.0 (``0x0B4C1001``), 1 in releases 1.1 to 1.4 (``0x1B4C1001``)
and 2 in release 1.4.1 (``0x2B4C1001``), which is a change in the metal layers
of release 1.4. Release 1.5 keeps version 2, because its function is that of
release 1.4.1 and only its speed grades are new. The
instruction returns to IDCODE in Test-Logic-Reset, whether reached through
``tms`` or ``trst_n``. The BIST request changes only on ``trst_n`` and on
Update-DR with BIST_CTRL selected, so Test-Logic-Reset through ``tms`` leaves
it as it was. ``tdo`` changes on the falling edge of ``tck``. It carries
bit 0 of the selected register in Shift-IR and Shift-DR and is driven low in
every other state, with no high-impedance state.

The status word is given in the following table.

====== =================== ==========================================================
Bits   Name                Meaning
====== =================== ==========================================================
0      ``BIST_DONE``       The last BIST run has ended
1      ``BIST_FAIL``       Some macro failed in the last BIST run
14:2   ``MACRO_FAIL``      One bit a macro: history 0 to 7, heads 0 and 1, links 0 and 1,
                           output FIFO
15     ``CONFIG_IN_PLANE`` A configuration word arrived inside a plane and was dropped
16     ``ROW_SHORT``       A row was padded
17     ``ROW_LONG``        A row was cut
18     ``CONFIG_ERROR``    A configuration word was out of range
19     ``BAND_IN_PLANE``   ``pix_band_start`` came on a word that did not open a plane
20     ``INPUT_HELD``      A pixel word was offered and not taken (release 1.4.1 on,
                           0 before)
31:21  reserved            0
====== =================== ==========================================================

The status word is captured from two-stage synchronizers on ``tck``, so it
shows the core's bits as they were two or three ``tck`` edges before
Capture-DR. A bit that changes in that window reads as its old or its new
value, and the next capture shows the new one. Bits 1 to 14 read 0 while
``BIST_DONE`` is 0, which is before the first run, during a run and after
``rst_n``. They settle at least five core cycles before ``BIST_DONE`` rises,
so a capture that shows ``BIST_DONE`` high shows the final result. No TAP
access clears bits 15 to 19. In release 1.0 they are sticky until ``rst_n``.
From release 1.1 each band also clears them, so that the status read after a
band shows what went wrong in that band alone. The rule of release 1.1 is as
follows.

* The bits clear on the pixel word with ``pix_band_start`` high that opens a
  plane, when the input stage takes that word. Words are taken in order, so
  every flag raised by an earlier word is cleared, and every flag raised by a
  later word is kept.
* A flag that the band-start word raises itself reads as set afterwards. The
  only such flag is ``ROW_SHORT``, for a band-start word that carries
  ``pix_row_end`` at a column below ``W-1``.
* A word with ``pix_band_start`` high that does not open a plane clears
  nothing and sets ``BAND_IN_PLANE``. This holds for a dropped word too.
* A configuration word between planes is applied before the first pixel word
  of the band that follows, so a ``CONFIG_ERROR`` that it raises is cleared
  when that band starts. Software that checks a band's configuration reads
  STATUS after the packet and before the band's first pixel word.
* A capture within the synchronizer window of the clear reads each of bits 15
  to 19 as its old or its new value, bit by bit, and the next capture reads
  the new ones.

A BIST run and the TAP's resets leave bits 15 to 19 as they are in both
releases.

From release 1.4.1 bit 20 (``INPUT_HELD``) tells software whether the input
held the pixel stream during a band. A held stream backs up the screening
unit, and a long hold can starve the print engine's video. Up to release 1.4
the bit reads 0. The rule of release 1.4.1 is as follows.

* The bit is set by every ``clk`` cycle in which ``pix_valid`` is high,
  ``pix_config`` is low and ``pix_ready`` is low, and by nothing else. It
  reads 1 from the next rising edge of ``clk`` on. Every cause of a low
  ``pix_ready`` counts alike: token queue room, the padding of a short row, a
  configuration word that waits for the planes before it, a BIST run, and the
  head clear after ``rst_n``. A configuration word that is offered and not
  taken sets nothing. While ``rst_n`` is asserted, and up to and including
  the edge on which the core leaves reset (section 6), the flag is held
  clear and a hold sets nothing.
* The bit clears with bits 15 to 19, in the cycle in which the input stage
  takes the band-start word that opens a plane out of its two-word input
  buffer. That cycle is the one after the word's handshake at the port when
  the input buffer is otherwise empty, the previous plane has entered the
  pipeline, no configuration word is being applied, no BIST run or head
  clear holds the input and the token queue has room. It is later
  otherwise. A hold in that cycle or later is
  kept, and a hold in an earlier cycle is cleared. A hold of the band-start
  word itself is therefore cleared, and so is a hold of a later word that
  ends before the band-start word leaves the input buffer. A hold that lasts
  into that cycle is kept. Because the input buffer holds two words, the
  band-start word has left it before the second word that follows it is
  taken at the port. A hold that ends before the band-start word's handshake
  is cleared, a hold after the second word taken after it is kept, and a
  hold between the two can read either way.
* A word with ``pix_band_start`` high that does not open a plane clears
  nothing, as for bits 15 to 19.
* ``rst_n`` clears the bit. ``vid_rst_n``, ``trst_n``, Test-Logic-Reset and a
  BIST run leave it as it is, although a pixel word offered during a BIST run
  or during the head clear sets it.
* The TAP captures the bit through a two-stage synchronizer on ``tck``, like
  bits 15 to 19. ``trst_n`` clears that synchronizer, which passes the bit
  again from the fourth ``tck`` edge after the release (section 6). Selecting
  STATUS after ``trst_n`` takes longer than that, so the first capture reads
  the bit. A capture within the synchronizer window of a set or a clear reads
  the old or the new value, and the next capture reads the new one.

7.2 Memory BIST
---------------

The BIST runs March C- with all-zero and all-one words on every port of all
13 macros at the core clock. Its elements are up w0, up r0 w1, up r1 w0,
down r0 w1, down r1 w0 and down r0, over addresses 0 to 511. It runs them on
port A of every macro and then on port B of the eleven two-port macros, all
macros at once. The FIFO macro takes the steps for addresses 0 to 255 and
skips the others. A collar at each macro compares every read and sets the
macro's sticky fail bit on a mismatch.

The core takes a request when the request is high and has been seen low since
the core's reset and since its previous run was taken, and when the core is
idle. An abandoned run does not count as a run. The core is idle with no plane open, no word in the input buffer, the
heads not being cleared, and the pipeline, token queue, coder, packer, FIFO
and output register empty. The
request crosses on the ungated core clock, so a request opens the root clock
gate. A run then has the phases in the following table, counted in core
cycles from the cycle after it is taken.

=============== ======== ===================================================================
Phase           Cycles   Action
=============== ======== ===================================================================
Settle          4        ``pix_ready`` and every functional memory enable are low
March           10,240   5,120 steps on port A, then 5,120 on port B
Close           11       The last reads are compared, the row-valid flags, FIFO pointers
                         and output register are cleared, and ``BIST_DONE`` rises at the end
Head clearing   512      The heads are cleared again, and ``pix_ready`` stays low
=============== ======== ===================================================================

The macros' BIST enable rises at the end of the first march cycle and falls
three cycles before ``BIST_DONE`` rises, so ``pix_ready`` and every
functional memory enable are low for at least three cycles on each side of
it. ``BIST_DONE`` falls, and the result clears, at the start of the march of
the next run. ``BIST_DONE``, ``BIST_FAIL`` and the macro bits otherwise hold
until ``rst_n``.

A word can be taken at the pixel port while a run is being taken, because
``pix_ready`` falls only in the cycle after. The core is then busy again, and
the run is abandoned at the end of its settle phase, before any macro access.
``pix_ready`` rises, the word goes on, the result is unchanged, and the
request stays pending until the core is next idle.

A run keeps the configuration, both tables, the row number and status bits 15
to 19. It overwrites the history, heads and links, and it clears the row-valid
flags, so the next plane refers to no row written before the run.

7.3 Scan
--------

With ``test_mode`` high both clock muxes pass ``tck`` to the core and video
trees, and the reset synchronizers are bypassed. With ``scan_en`` also high
every clock gate is open, and the eight chains shift on the rising edge of
``tck``. Chain ``i`` runs from ``scan_in[i]`` through a head register, its
scan flops and a tail register to ``scan_out[i]``, so a bit reaches
``scan_out[i]`` ``N + 2`` rising edges after it was taken from
``scan_in[i]``, where ``N`` is the chain's length. The head and tail
registers are clocked by ``tck`` directly and cleared by ``trst_n``. The tail
register loads 0 while ``scan_en`` is low, so ``scan_out`` is 0 in the
functional modes. The TAP, its reset synchronizer and the head and tail
registers are not scanned. The chain lengths and the test procedure are given
in *Band compressor: integration notes*, section 9.2.

8. Video pipe
=============

``vid_out_data`` and ``vid_out_side`` are ``vid_in_data`` and ``vid_in_side``
two ``vid_clk`` cycles later. A word sampled on a rising edge is driven from
the next rising edge. The pipe shares no logic with the compressor, and with
``test_mode`` high it is clocked from ``tck``.

9. Where requests meet
======================

The following table gives the outcome wherever two requests can meet on one
address or resource. Where the outcome depends on which comes first, the
order is free and both outcomes are given.

================================ ================================================================
Meeting                          Outcome
================================ ================================================================
History write and reads, one     The write takes port A. Reads take the ports left, in the
bank                             order of section 4.5. A third access is lost.
Two reads of one history address Merged into one access. Both windows get the word.
History read and write, one      Never happens, because the written slot is never read.
address
Head read and pending write,     The read is not issued. The pending write's data is used,
one bucket                       as if the write had come first.
Search and insert, one word      They use different banks and never meet.
Link read and link write         They use different banks in any cycle.
Head clearing and traffic        ``pix_ready`` is low while the heads are cleared, so no
                                 search or insert meets the clearing.
FIFO write and read, one address The read is issued one cycle after the write at the earliest.
FIFO full                        The packer waits, then the coder, then ``pix_ready`` falls.
Fifth plane end in the FIFO      The packer waits until the first plane end has left the
                                 FIFO macro (section 5).
FIFO empty                       ``cmp_tvalid`` stays low until a word has been written.
``cmp_tready`` low               ``cmp_tvalid``, ``cmp_tdata`` and ``cmp_tlast`` hold until
                                 the word is taken.
Pixel word and a stall           A word offered while ``pix_ready`` is low waits at the port
                                 and may change. Every word offered while it is high is taken.
Configuration word inside a      The word and the rest of its packet are dropped, and
plane                            ``CONFIG_IN_PLANE`` is set. A pixel word ends the packet, so
                                 a packet between planes after it is applied (section 3.3).
                                 This holds for a packet inside any plane of a band in flight.
Configuration word between       The word waits until the previous plane has left the packer,
planes                           then it is applied and the next plane uses it. A change of
                                 ``WIDTH`` clears the row-valid flags, so that plane refers to
                                 no earlier row of the band.
Configuration word and BIST      Order free. A word in the input buffer keeps the core busy,
request, between planes          so the run waits for the packet. A run taken first holds the
                                 packet at the port until the heads are clear.
BIST request inside a plane      ``pix_ready`` stays high. The run is taken when the plane has
                                 ended and the core is idle (section 7.2).
BIST request and a word taken    Order free. The run is abandoned before any macro access and
in the same cycles               taken when the core is next idle (section 7.2).
BIST request and a stalled       The run waits until the receiver has taken every word.
output
BIST request held high after a   No second run starts until the request has been seen low.
run
``rst_n`` during a BIST run      The run stops, the macros return to functional access, and
                                 the result is cleared. The request is not taken again until
                                 it has been seen low.
``trst_n`` during a BIST run     The run goes on to its end, and STATUS shows its result after
                                 the TAP's release.
TAP capture of a status bit as   The capture reads the old or the new value, and the next
it is set                        capture reads the new one.
STATUS read during a BIST run    Bits 1 to 14 read 0 until ``BIST_DONE`` rises.
Test-Logic-Reset through ``tms`` The instruction returns to IDCODE, and the BIST request keeps
                                 its level.
``rst_n`` alone                  Core state is lost, including words in the FIFO. The TAP and
                                 the video pipe run on.
``trst_n`` alone                 The TAP resets and a request not yet taken is withdrawn. The
                                 core and a running BIST go on.
``vid_rst_n`` alone              The video pipe clears. The core and the TAP go on.
Resets released together         Order free. Each domain leaves reset on its own clock, and the
                                 state is the same in any order (section 6).
================================ ================================================================

10. Long-screen derivative
==========================

The long-screen derivative is built from the same RTL with the source macro
``BAND_HISTORY_ROWS`` set to 32 (16 by default, for the 16-row products). Its
band history holds the last 32 rows (262,144 bits) in eight 1024 x 32
two-port macros, and it runs at 120 MHz only. Its ports, packet and token
formats, hash index, code tables, FIFO, resets and status word are those of
the 16-row products. The values that differ are given in the following
table.

=========================== ========================= =========================
Item                        16-row products           Long-screen derivative
=========================== ========================= =========================
``BAND_HISTORY_ROWS``       16                        32
History slot of row ``r``   ``r mod 16``              ``r mod 32``
History bank address        9 bits, 0 to 511          10 bits, 0 to 1023
Row-valid flags             16                        32
``PY`` field and range      Bits 3:0, 1 to 15         Bits 4:0, 1 to 31
Screen stream distance      1 to 15                   1 to 31
IDCODE                      ``0x2B4C1001``            ``0x0B4C2001``
BIST march                  10,240 cycles             20,480 cycles
BIST run                    10,767 cycles             21,007 cycles
=========================== ========================= =========================

10.1 History
------------

Word ``(r, c)`` is stored in bank ``(c + r) mod 8`` at address
``(r mod 32) * 32 + c / 8``. Because 8 divides both 16 and 32, every word
lies in the same bank as in the 16-row products, and only the address gains a
bit. Reads are therefore granted, merged and lost as in section 4.5, and an
input that writes no ``PY`` of 16 to 31 gives the same output words and the
same status bits 15 to 19 on both kinds of product.

A row is valid once its last word has been written, until the next band
start, the next change of ``WIDTH``, or the end of a BIST run, as in section
4.2. There is one row-valid flag for each of the 32 slots. A screen stream
with a ``PY`` of 16 to 31 reads row ``r - PY`` as in section 4.4, and its
window is valid only if that row was written in the current band and after
the last change of ``WIDTH``. A slot that still holds a row of an earlier
band, or one written before a change of ``WIDTH``, never gives a match, even
where its data equal the word. The slot being written is never read, because
``PY`` is below 32. The hash index is unchanged, with row tags ``r mod 128``
and hits one or three rows back.

10.2 Screen period
------------------

The ``PY`` register of the derivative is given in the following table. The
other control registers are those of section 3.3.

===== ========= ====== ======= =============================================
Index Name      Bits   Reset   Range and meaning
===== ========= ====== ======= =============================================
1     ``PY``    4:0    1       Screen period in rows, 1 to 31
===== ========= ====== ======= =============================================

A write of ``PY`` outside 1 to 31 changes nothing and sets ``CONFIG_ERROR``.
The range is checked on the whole 21-bit value, as in section 3.3, so 0 and
all values from 32 up are refused. A ``PY`` of 16 to 31, which the 16-row
products refuse, is taken without an error.

The bit stream of section 4.7 is unchanged for every ``PY`` of 1 to 31. A
copy at ``(PY, S0)`` is coded as offset symbol 0 and one at ``(PY, S1)`` as
symbol 1, and only hash copies (distance 1 or 3) take the symbols from 2 up.
A screen copy carries no distance in the stream, so a decoder takes ``PY``
from the configuration.

10.3 Identification
-------------------

The IDCODE is ``0x0B4C2001``, which holds version 0 (bits 31:28), part
0xB4C2 (bits 27:12), manufacturer 0 (bits 11:1) and 1 in bit 0. The TAP's
instructions and registers are those of section 7.1. ``MACRO_FAIL`` bits 2
to 9 belong to the eight 1024-word history banks.

10.4 Memory BIST
----------------

The BIST runs the March C- elements of section 7.2 over addresses 0 to 1023.
The history banks take every address. The head and link macros (512 words)
take the steps for addresses 0 to 511 and skip the others, and the FIFO macro
takes those for addresses 0 to 255, in the way that the FIFO skips its upper
addresses in section 7.2. A run has the phases in the following table,
counted in core cycles from the cycle after it is taken.

=============== ======== ===================================================================
Phase           Cycles   Action
=============== ======== ===================================================================
Settle          4        As in section 7.2
March           20,480   10,240 steps on port A, then 10,240 on port B
Close           11       As in section 7.2
Head clearing   512      As in section 7.2
=============== ======== ===================================================================

The phases take 21,007 cycles, and ``pix_ready`` is low through all of them
(10,767 cycles in the 16-row products). The BIST enable, the request and the
result follow section 7.2.
