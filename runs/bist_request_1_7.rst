.. ===========================================================================
.. bist_request_1_7.rst : run record of the mended BIST request path
.. ===========================================================================

=====================================================================
Band compressor: release 1.7 on the mended BIST request path
=====================================================================

Two faults of the BIST request path were found in the RTL of release 1.6
and of the long-screen derivative (*Band compressor: design review*, rows
BR-1 and BR-2). Both inputs are legal by *Band compressor: interface and
coding*, section 7.2. The mend changes the RTL of every product, so release
1.7 lays out and signs off all three products again on the same flow. The
figures below name the run that made them.

1. Faults and mends
===================

The power control registers the BIST idle condition from the cycle before,
so the BIST controller took a run on the same edge on which the input stage
moved a word, taken one edge earlier, from its buffer into P1. The run's
hold then masked that word's hash-index search and head insert for the four
settle cycles. At ``PY`` 9 the word coded as a literal (``0x1ef1a360``) in
place of the copy ``0x8650d300``, and a later word equal to it coded as a
literal too, since its head entry was never written. A word taken on the
edge of the take or later waits in the input buffer and was never affected.
The mend clears the registered idle condition with a word taken in the same
cycle (``power_control``), so no run is taken on the edge after a word is
taken.

The flag that records the request's low was cleared in every cycle of a
run, so a low written during the march and raised again before the close
was forgotten, and no second run started. The mend clears the flag once, in
the run's first settle cycle, and sets it again when the run is abandoned.
The clear waits for that cycle because the take's edge can be gated off on
the sequence clock while the flag's free clock runs. A first version that
cleared the flag on the take condition itself lost the take in that case,
and the locked bench's runs ``reset_core``, ``reset_tap`` and ``bist`` hung
waiting for ``pix_ready`` to fall. The second version passed all twelve runs
of both benches.

2. Testbench
============

``tb/bist_request_tb.sv`` was written from the interface specification by
someone other than the RTL's author and runs at both history sizes (``make
bench-bist-request-test``, ``make rows32-bench-bist-request-test``). It
finds each take from the ports (the edge before ``pix_ready`` falls) and
compares every output word with the model's case ``bist_take``. The
figures of its runs on the mended RTL are given in the following table.

=================================== ==================== ====================
Figure                              16 rows              32 rows
=================================== ==================== ====================
Run time, mended RTL                2.2 s                2.9 s
Core cycles                         225,681              430,473
Words on edges E-4 to E-1           no run in the plane  no run in the plane
Words on edges E and E+1            run abandoned,       run abandoned,
                                    4 settle cycles      4 settle cycles
Request lows that start a second    7 of 7               7 of 7
run
=================================== ==================== ====================

On each fault patch the bench fails on that fault's own checks at both
sizes. The take fault gives, for the words on edges E-2 and E-1, lines such
as ``ERROR word taken at E-1: output word 34 reads 51fcb787, expected
a407f5ee`` (28 words differ). The armed fault gives ``ERROR request low in
mid march: no second run`` for the lows in the settle phase and through the
march, and passes the lows after the close, as it should. Both patches
stand as faults of the sign-off configurations (``[[fault]]``).

The bench measures E once, from a take with no word offered. On the faulty
RTL a word offered two edges ahead made the run start one edge earlier,
since ``pix_valid`` opens the root clock gate a cycle sooner, so both of
those placements put the word on the edge before the actual take. Only one
length of low (about 43 core cycles) was tried.

3. Layouts
==========

Each product ran its flow from scratch on the mended netlist (16 rows:
32,522 cells, MD5 ``211279d2``; 32 rows: 33,311 cells, ``e16cbcb5``). The
figures at each step are given in the following table. Setup and hold are
sign-off's (``--only slack,electrical,clocks``, then the whole run), and
``power_mw`` the whole run's.

================ ======================================= ======= ======= ========= ======================================
Product          Build                                   Setup   Hold    power_mw  Decided
                                                         (ns)    (ns)    (mW)
================ ======================================= ======= ======= ========= ======================================
Block, 120 MHz   1.5's flow                              +0.963  +0.116  42.446    Kept (DEF MD5 ``a58b2190``)
Block, 130 MHz   the same layout at 7.69 ns              +0.323  +0.116  45.759    Kept
Compact          1.6's flow                              +0.478  +0.075  -         Clock slew 158 ps against 150 ps on 56
                                                                                   pins behind one early-register buffer
Compact          early-register buffers sized to 2       +0.481  +0.075  42.066    Power over its goal of 42.0 mW
Compact          hold margins 0.08 and 0.04 ns           +0.495  +0.067  42.068    Left out
Compact          SRAM lead -0.05 ns                      +0.389  +0.060  42.022    Left out
Compact          no SRAM lead                            +0.284  +0.039  41.510    Banks 4 and 6 read at +0.318 and
                                                                                   +0.296 ns: left out
Compact          lead -0.10 ns on banks 4 and 6 alone    +0.412  +0.075  41.951    Kept
Long-screen      builds S to Y of its own run record     +0.418  +0.077  45.062    Kept (build Y)
================ ======================================= ======= ======= ========= ======================================

The 16-row block came out of the unchanged flow with every target met,
its final DEF rebuilt bit for bit by the whole run. Its idle core-clock
power is 3.4% of full load at both grades (0.827 and 0.894 mW, ``make
power``), which now meets the release target of 3.5% that release 1.5
missed at 3.56%. The clock ways of registers joined by a path differ by 26
cells (``make clock-pairs``), against 28 on 1.5's layout and the plan's 16.

On the compact derivative one early-register buffer of size 1 drove eight
clock pins of link bank 1's capture registers at 158 ps at the typical
corner. Sizing every such buffer to 2 in the routed repair cleared the
clock slew, but the layout drew 42.066 mW against the goal of 42.0, with
wires 1.2% longer than on release 1.6's layout. Fewer hold cells saved
nothing. The SRAM lead of 1.6 (-0.10 ns on every macro) was the lever that
release 1.6 had found, and without it the power fell by 0.56 mW, but the
read paths of history banks 4 and 6 then fell to +0.318 and +0.296 ns at
sign-off's goal of +0.30 (``make compact-bank-slack``). Those two banks
alone keep the lead of -0.10 ns (``clock_history_offset``). The same build
brought the idle core-clock power to 0.856 mW against the target of
0.870 mW, with a register skew of 0.284 ns.

The long-screen derivative needed a wider lower channel, two deeper history
leads and smaller hold margins (run record *Band compressor: long-screen
derivative of release 1.7*, section 8). Its whole run ended SIGNOFF PASS,
with 30 checks passed.

The record run's ``faults`` check of the two 16-row configurations failed
on the armed fault's expected message, ``no second run``, which the clean
testbench also prints in a note of its no-low case. The message is now the
fault's ``ERROR`` line (commit b1b8358), and ``signoff run --only faults``
then passed four of four on both configurations. The other checks of those
runs all passed (29 of 30 each).

4. What failed or went unchecked
================================

* Release 1.7's release build has not run. The hand-off targets of every
  product ran on the new layouts in the working folder and passed (smallest
  read-back margins +0.130, +0.084 and +0.073 ns, each on the video inputs'
  hold at the fast corner; 372 pins in 1.5's order on every product), but
  not on a clean checkout.
* The two 16-row configurations passed their 30 checks in two runs (the
  whole run and the faults check alone), not in one.
* The compact derivative's power meets its goal by 0.049 mW on one tree
  build, and the spread between tree builds seen in release 1.6 is larger.
* The bench measures the take's edge once, from a take with no word offered,
  and tries one length of request low.
