.. ===========================================================================
.. placement_first.rst : first placements and the history bank pins
.. ===========================================================================

===================================
First placements, history bank pins
===================================

1. Runs
=======

Three placements were made at 8.33 ns on the designed floorplan, at the slow
corner with 5% derates, 0.25 ns of setup uncertainty and ideal clocks. Their
figures are given in the following table.

================= ========= ========= ========= ========= ================================
Run               Cells     WNS (ns)  TNS (ns)  Util. (%) Netlist
================= ========= ========= ========= ========= ================================
place_first       51,700    -0.603    -4.598    55.9      64 symbols, no unit gates
place_history     38,123    -1.039    -6.695    55.3      32 symbols, unit gates, new banks
place_repair      39,956    +0.020     0.000    55.6      as place_history, with repair
================= ========= ========= ========= ========= ================================

2. Cause and fix
================

In ``place_first`` 13 of the failing endpoints were the address registers in
front of the history banks (``u_history_memory.a_address``), with about
1.8 ns spent on one weak gate driving the arbitration result across the
bank array. Those registers held each access for a cycle in which the macro
did nothing, because a macro samples its pins at the next edge, and the
crossbar then had to share P9 with the compare. The arbitration now drives
the macro pins, the read data is captured at the end of P7, and the crossbar
is registered in P8, as the microarchitecture's pipeline table gives it.
The macros' setup time is about -0.7 ns at the slow corner, so logic ahead
of their pins is cheap.

``place_history`` still missed by 1.04 ns on
``u_candidate_generator.request_address`` to ``u_history_memory.p7_bank``:
the last three gates drove 0.13 to 0.17 pF with slews up to 1.4 ns, because
the detailed placement stage did no repair. ``place_repair`` adds
``repair_design`` and ``repair_timing -setup`` with a 0.1 ns margin ahead of
legalization (1,321 buffers inserted, 430 cells resized, 2,326 buffers
removed), and meets the clock with 0.02 ns to spare. The worst path is now a
hash link macro's read into its BIST collar's capture register.

3. Not checked
==============

These are placement figures with ideal clocks and estimated wires. Hold,
the clock tree, routing and the fast corner were not run here.
