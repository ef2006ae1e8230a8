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
``clk``             in    1               Core clock, 120 MHz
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
``cmp_tready`` high. ``pix_ready`` does not depend on ``pix_valid`` in the
same cycle. Once ``cmp_tvalid`` is high it stays high, with ``cmp_tdata`` and
``cmp_tlast`` unchanged, until the word is taken.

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

A packet that arrives while no plane is open is held in the input stage, with
``pix_ready`` low, until every token of the previous plane has left the bit
packer. It is then applied word by word. A packet that arrives while a plane
is open is consumed and dropped whole, and sets ``CONFIG_IN_PLANE``. This
includes a packet that arrives while the words of a long row are being
dropped, which does not end the drop. A pixel word that arrives before a
packet's last word ends the packet.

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
token. Literals take 33 bits, so a row of literals is accepted at about 31
words in 32 cycles. The halftone workload is accepted at least at 0.75 words a
cycle.

6. Resets
=========

Each clock domain has its own reset, and a reset of one domain leaves the
others running. The resets are given in the following table.

=========== ====================================================================
Reset       Effect
=========== ====================================================================
``rst_n``   Core: pipeline, configuration, tables, status and BIST control. The
            heads are then cleared in 512 cycles. ``pix_ready`` and
            ``cmp_tvalid`` are low from reset until the heads are clear.
``vid_rst_n`` Video pipe: both stages clear to 0.
``trst_n``  TAP: controller to Test-Logic-Reset, instruction to IDCODE, the BIST
            request to 0. A running BIST is not stopped.
=========== ====================================================================

Each reset is asserted asynchronously and released through a synchronizer of
its own clock. The first transfer after ``rst_n`` is accepted in the first
cycle that ``pix_ready`` is high.

7. Test access
==============

7.1 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions are given in the following table.

============ ======= ======= =====================================================
Instruction  Code    Length  Data register
============ ======= ======= =====================================================
IDCODE       0001    32      ``0x0B4C1001``: part 0xB4C1, version 0, maker field 0
BIST_CTRL    0010    1       BIST request level
STATUS       0011    32      Status, as in the next table
BYPASS       1111    1       Bypass; every other code also selects it
============ ======= ======= =====================================================

The status register is given in the following table. It is captured in
Capture-DR through synchronizers.

====== =================== ==========================================================
Bits   Name                Meaning
====== =================== ==========================================================
0      ``BIST_DONE``       The last BIST run has ended
1      ``BIST_FAIL``       Some macro failed in the last BIST run
14:2   ``MACRO_FAIL``      One bit a macro: history 0 to 7, heads 0 and 1, links 0 and 1,
                           output FIFO
15     ``CONFIG_IN_PLANE`` A configuration packet arrived inside a plane and was dropped
16     ``ROW_SHORT``       A row was padded
17     ``ROW_LONG``        A row was cut
18     ``CONFIG_ERROR``    A configuration word was out of range
19     ``BAND_IN_PLANE``   ``pix_band_start`` came on a word that did not open a plane
31:20  reserved            0
====== =================== ==========================================================

Status bits 15 to 19 are sticky until ``rst_n``.

7.2 Memory BIST
---------------

The BIST runs March C- on every port of all 13 macros at the core clock. The
core takes a request only when no plane is open, the pipeline, the FIFO and the
output register are empty, and the request has been seen low since the core's
reset and since the previous run. For one cycle before and after each change of
the macros' BIST enable, ``pix_ready`` and every memory enable are low. At the
end the row-valid flags and FIFO pointers are cleared, the heads are cleared
again, and ``BIST_FAIL`` settles two cycles before ``BIST_DONE`` rises.
``BIST_DONE`` and ``BIST_FAIL`` hold until the next run starts or ``rst_n``.

7.3 Scan
--------

With ``test_mode`` high every core and video register is clocked from ``tck``
and the reset synchronizers are bypassed. With ``scan_en`` also high the eight
chains shift from ``scan_in`` to ``scan_out``. The TAP is not scanned.

8. Video pipe
=============

``vid_out_data`` and ``vid_out_side`` are ``vid_in_data`` and ``vid_in_side``
two ``vid_clk`` cycles later. The pipe shares no logic with the compressor.

9. Where requests meet
======================

The following table gives the outcome wherever two requests can meet on one
resource.

============================== ==========================================================
Meeting                        Outcome
============================== ==========================================================
History write and reads, one   The write takes port A. Reads take the ports left, in the
bank                           order of section 4.5. A third access is lost.
Two reads of one address       Merged into one access. Both windows get the word.
Head read and pending write,   The read is not issued. The pending write's data is used,
one bucket                     as if the write had come first.
Search and insert, one word    They use different banks and never meet.
Link read and link write       They use different banks in any cycle.
FIFO full                      The packer waits, then the coder, then ``pix_ready`` falls.
FIFO empty                     ``cmp_tvalid`` stays low until a word has been written.
Configuration and coder drain  The packet waits until the previous plane has left the
                               packer. A packet inside a plane is dropped.
BIST request and traffic       Taken only between planes with the output drained.
                               ``pix_ready`` is low during the run.
``rst_n`` alone                Core state is lost, including words in the FIFO. The TAP
                               and video pipe run on. A BIST request still high is not
                               taken until it has been seen low.
``trst_n`` alone               The TAP resets. The core and a running BIST go on.
``vid_rst_n`` alone            The video pipe clears. The core goes on.
============================== ==========================================================
