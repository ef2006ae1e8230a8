.. ===========================================================================
.. closure.rst : 3:2 die, tie nets, IR drop, ECO and the whole run
.. ===========================================================================

=====================================================
Closure: 3:2 die, tie nets, IR drop and the whole run
=====================================================

1. Runs
=======

Every layout below was built from scratch to GDS and views by ``make
layout`` in two to three minutes, and judged by the sign-off command's
``slack``, ``electrical`` and ``ir`` checks alone. The last was then judged
by a whole sign-off run on a clean checkout. The starting point was the
layout of commit ab8fd0e (``runs/backend_final.rst``).

The results are given in the following table. Setup and hold are the
sign-off command's worst slack over the three modes and both corners.

=========================== ======== ======== ============= ============ ================================
Layout                      Setup    Hold     Slew misses   VDD drop     Decided
=========================== ======== ======== ============= ============ ================================
ab8fd0e                     +0.959   +0.091   212           1.838% (old) starting point
Tie per pin, 3:2 die        --       --       --            --           52.54% placed, over the band
Ties merged by square       +0.458   +0.011   11, and 8     1.930%       SRAM pins behind synthesis
                                              port buffers                 buffers, corridor VDD, scan_in
Corridor straps, scan_in    +0.502   +0.091   14            passes       drop fixed, slew remains
ECO slew repair             +0.502   +0.089   14            --           flow sees those nets as constant
Buffers behind ties removed +0.305   +0.085   0             passes       electrical clean
ECO hold 0.12 ns (fdb8c90)  +0.304   +0.141   0             --           hold margin kept
RTL fix DR-21 (305e014)     +0.053   +0.139   0             passes       setup margin small
ECO setup 0.25 ns (e7d5dda) +0.258   +0.139   0             0.315%       final layout
=========================== ======== ======== ============= ============ ================================

2. Outline
==========

The locked limits hold the outline as goals: the die's ratio within 1.4995
to 1.5005. The frozen die of 2,634.24 um by 1,765.26 um was 1.492 to 1, so
only the core was 3:2. The die is now 2,634.24 um by 1,756.16 um around the
unchanged core. The first try centred the core with 6.79 um above and below
it, and the floorplan tool moved the core's lower edge to the row grid::

   [WARNING IFP-0028] Core area lower left (10.080, 6.790) snapped to (10.080, 7.560).

That cost the core a row and moved the macros 3.01 um off their places. The
margins are therefore 7.56 um (two rows) south and 6.02 um north. The
floorplan rules and the outline check judge the die's ratio, and the
outline check's bad copy widens the die by 0.1%.

3. Slew on constant nets
========================

Synthesis leaves two tie cells, a tie-high with 4,767 loads and a tie-low,
and 308 buffers behind tie cells. The timing-driven placement buffered
these nets into trees of up to 30 levels, which the layout's timing treats
as constant and never repairs, while sign-off holds every pin to its slew
limit. The fanout of the tie nets at each step of the final layout is given
in the following table (``04_global.log``).

=================================== ========== ===============
Step                                Tie cells  Largest fanout
=================================== ========== ===============
Synthesized netlist                 2          4,767
Buffers behind ties removed (308)   2          6,577 in all
Tie cell for every pin              6,577      1
After timing-driven placement       6,577      1
Merged in 20 um squares, up to 8    4,466      8
=================================== ========== ===============

A tie cell for every pin raised the placed utilization to 52.54%, outside the
frozen 52% plus or minus 0.5 points, so ties in one 20 um square are merged
after placement up to a fanout of eight. SRAM pins keep their own ties,
because their slew limit is 0.595 ns. The tie nets are ``dont_touch`` from
before placement on.

The first merged layout still missed on 11 SRAM pins::

   u_history_memory.history_bank[6].bank.macro/B_BM[1]  limit 0.5952  slew 0.7265  (VIOLATED)

Their nets hung on 20 rebuffer stages behind a synthesis buffer behind a
tie cell, which the per-pin repair did not see as a tie net. The flow read
a slew of 0.02 ns on these pins, so an ECO repair on extracted wires
changed nothing. Removing the buffers behind tie cells before the repair
cleared every miss: electrical 28 of 28 items.

``scan_in`` ports are held by case analysis in the functional constraints,
so the port buffering passed them by and ``port_buffers`` failed on eight
ports, with 0.011 ns of hold into the chain heads. They are now buffered
with ``test_mode`` and ``scan_en``.

4. IR drop
==========

The drop was measured again with the taps on the outermost straps::

   fail drop/VDD: 1.9304 % (at most 1.6), 23.2 mV at u_video_pipe.first_stage[133]$_DFF_PP0_ (117.652, 1720.39)

``VSS`` dropped 0.74%. Its strap runs through the video corridor, while the
first ``VDD`` strap stood 30 um east of it, so the first stage's current
ran through up to 75 um of Metal1 rail. Two ``VDD`` straps inside the
corridor brought ``VDD`` to 0.315% (3.78 mV) and left ``VSS`` at 0.67%
(8.03 mV), with five taps a rail kept on each edge. The derivation is in
*Band compressor: block plan*, section 9.8.

5. ECO stage
============

``flow/eco.tcl`` runs on the routed database. It extracts the wires, reads
them with the capacitance scaled to each corner as sign-off does (1.12 slow,
0.88 fast), repairs slew with a 25% margin, setup to 0.25 ns and hold to
0.12 ns, legalizes only the new and resized cells, and routes the touched
nets again. On the final layout it changed 1,346 cells and rerouted 2,438
nets with no router violation and no antenna.

The hold repair kept the fast corner's margin of the earlier layouts
(0.091 ns) in every mode. The setup repair was added after the input stage
change (DR-21) moved the SRAM enable paths to +0.053 ns. The flow had read
them 0.37 ns better with nominal capacitance, so the ECO and finish stages
now read the scaled parasitics, and the flow's last slow setup figure
(+0.289 ns) lies 0.03 ns from sign-off's.

6. Whole run
============

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of commit b428681 in 42 minutes. The layout it built was identical to the
working layout (final DEF MD5 ``0b4ed106``). Its verdict lines::

   PASS  drc          3 of 3 items passed, 2047 s
   PASS  lvs          13 of 13 items passed, 741 s
   PASS  slack        60 of 60 items passed, 138 s
   PASS  electrical   28 of 28 items passed, 131 s
   PASS  ir           2 of 2 items passed, 478 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row band_compressor:record: remove the row
   SIGNOFF FAIL band_compressor (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The record check failed only on its pending row, since the run wrote its
figures and compared none, and the row was then removed. ``lock`` was not
applicable because the checkout lay outside the project's folder, where the
command finds no lock to compare. The project's own checks all passed on the
final netlist: four-state (RTL and netlist), gated flops 98.8%, scan shift
through eight chains, BIST on 13 macros with the planted fault caught,
idle 3.5% and white 37.1% of full load, no SRAM enabled in idle, outline
3:2.

7. Not checked
==============

The release run, with the lock compared, is recorded in *Band compressor:
release notes*, release 1.0. The run table's rows were completed by
rebuilding their layouts, which reproduced each row's timing and overflow.
The row ``closure_run5`` could not be rebuilt, because its commit already
holds the exception of run 7 and the adjustments of run 8, and a rebuild
with run 5's adjustments overflowed by one track. Its cell count stays empty.
