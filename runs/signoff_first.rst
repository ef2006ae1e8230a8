.. ===========================================================================
.. signoff_first.rst : first whole sign-off run on a routed layout
.. ===========================================================================

====================================
First whole sign-off run
====================================

1. Run
======

The sign-off command ran whole on the first routed layout of the stitched
design (``runs/backend_first.rst``, run 2) in 75 minutes on six cores, most
of them in the kit's DRC deck. It ended FAIL with 21 checks passed. The
RTL, the synthesized netlist and the constraints changed while it ran, so
its ``equiv``, ``rtl``, ``sdc`` and ``exceptions`` items read newer files
than the layout. The summary lines were::

   PASS  design, size, structure, bench, coverage, mutants, gatesim
   PASS  placement, antenna, grid, parasitics, power, corners, clocks
   PASS  constrained, routing, macros, lvs, drc, goals
   FAIL  crossings    8 of 9 items passed
   FAIL  electrical   18 of 28 items passed
   FAIL  slack        53 of 60 items passed
   FAIL  exceptions   1 of 3 items passed
   FAIL  sdc          30 of 31 items passed
   FAIL  ir           1 of 2 items passed
   FAIL  equiv        4 of 6 items passed
   FAIL  rtl          4 of 6 items passed
   FAIL  record       runs/signoff.csv has no row yet

2. Misses and their fixes
=========================

The misses, with the fix that followed each, are given in the following
table.

============== =========================================== ==========================================
Check          Miss                                        Fix
============== =========================================== ==========================================
slack          hold -0.055 ns, ``pix_valid`` to the root   port buffers on every switching input
               gate's enable register; shift mode fast     (``runs/backend_closure.rst``); shift
               -0.008 ns into two TAP synchronizers        scenes in the repair, then an exception
electrical     743 slew misses (reset pins of history      ``repair_design`` after the tree and at
               capture registers at 5.44 ns); 28 input     global route; port buffers
               ports without a buffer
ir             1.838% on VDD at the video corridor's       taps on the outermost straps
               first stage, north-west corner
sdc            scan input delays in the BIST mode          scan inputs held by case analysis
exceptions     exceptions without their own comment,       a comment beside every exception, the
               some matching no path                       unmatched ones removed
crossings      a shift-mode static entry matched nothing   entry removed
equiv, rtl     registers differ: the layout predates the   a layout of the current RTL
               run-word gating of the match path
record         no row in runs/signoff.csv                  recorded by the final whole run
============== =========================================== ==========================================

Port skew, clock slew and latency (``clocks``, 27 items), DRC with the
kit's deck and no waiver, LVS, antennas, the grid and the gate-level runs of
all twelve bench runs on both netlists passed. Setup slack was +0.182 ns.
The DRC note says density was not checked.
