.. ===========================================================================
.. eco_1_4_1.rst : metal-only change of release 1.4.1 on spare cells
.. ===========================================================================

===================================================
Release 1.4.1: metal-only change on the 1.4 spares
===================================================

Release 1.4.1 adds STATUS bit 20 (``INPUT_HELD``) and sets the IDCODE
version to 2 (*Band compressor: interface and coding*, section 7.1). The
base layers of release 1.4 are taken as committed, so the change is made
in the metal layers alone, on the spare cells that 1.4 placed, by the
method of *Band compressor: block plan*, section 10.3. It is that method's
first use, and the plan was corrected where the use showed it wrong
(section 10.4 of the plan and section 7 below).

1. Change
=========

The RTL, model and testbench of 1.4 stay as they are. The change stands in
``eco/`` as four patches, which ``make eco-copy`` applies to a copy in
``build/eco_metal/src``, named by the ECO's own configuration
``signoff/band_compressor_eco.toml``.

============================ ==================================================================
Patch                        Change
============================ ==================================================================
``rtl.patch``                The flag ``status_input_held`` on the framing gate, set by
                             ``pix_valid & ~pix_config & ~pix_ready`` and cleared with bits 15
                             to 19; the framing gate's enable widened by the set term while the
                             flag is clear; a sixth status synchronizer; IDCODE ``0x2B4C1001``.
``model.patch``              A cycle-stepped reference of bit 20 with seven unit tests.
``bench.patch``              The testbench predicts bit 20 from the ports in the existing
                             checks, expects the new IDCODE, and runs the new cases after
                             ``stalls``, ``reset_core`` and ``tap``.
``four_state.patch``         The four-state run expects the new IDCODE.
============================ ==================================================================

2. Points of difference
=======================

The patched copy was synthesized with the release script (33,244 cells
against 32,551). Its logic is arranged differently far from the change, so
the points were taken from a register-by-register comparison of the two
synthesized netlists with ``scan_en`` and ``test_mode`` held low (``make
eco-points``). It ends without a verdict, as it must with new registers:

.. code-block:: text

   points that differ (2): u_jtag_tap.data_shift[28]$_DFFE_PP0P_:data,
                           u_jtag_tap.data_shift[29]$_DFFE_PP0P_:data
   registers without partner: u_jtag_tap.g_flag_sync[5].u_sync.second_stage,
                              u_jtag_tap.g_flag_sync[5].u_sync.first_stage,
                              u_input_stage.status_input_held
   2 points rest on registers without partner

The two resting points are the next state of ``data_shift[20]`` and the
framing gate's enable. ``scripts/eco_points.py`` then simulates both the
final layout's netlist of 1.4 and the patched netlist from shared register
and port values (4,096 vectors) and walks back from each point until a net
equals a base net. It found 11 new gates and 20 cut nets, among them
``pix_valid``, ``pix_config``, ``pix_ready``, the band-start take
(``u_input_stage._0381_``), the old gate enable, the status and hold
selects of the TAP (``u_jtag_tap._040_``, ``u_jtag_tap._037_``) and the
IDCODE capture term (``u_jtag_tap._126_``).

3. Gates, spares and nets
=========================

The patch reuses each point's old logic and adds the missing term, as the
plan gives it (section 10.4). ``flow/metal_eco.tcl`` maps it on the nearest
free spares by query, in the order of the following table, which the plan
report ``08_eco.plan.rpt`` of the final run lists with each spare's place.
Route lengths are the routed wire of each new net in the final DEF.

============================== =================== ========================================= =========
Function                       Spare               Output net                                Route um
============================== =================== ========================================= =========
``pix_config`` repeater        ``g31_buf_0``       ``eco_pix_config_0``                      309
``pix_config`` repeater        ``g18_buf_0``       ``eco_pix_config_1``                      605
``~pix_config & ~pix_ready``   ``g35_nor2_1``      ``eco_input_free``                        9
``~input_held``                ``g35_nand2_1``     ``u_input_stage.input_held_n``            11
``~flag``                      ``g35_inv_1``       ``eco_input_held_flag_n``                 21
Flag next state                ``g35_o21ai_0``     ``eco_input_held_next``                   16
Flag                           ``g35_flop_1``      ``u_input_stage.status_input_held``       65
``input_held & ~flag``         ``g35_nor2_0``      ``eco_framing_term``                      9
Framing gate enable            ``g35_or2_0``       ``u_input_stage.framing_enable``          73
Flag's scan output             ``g35_buf_0``       ``eco_scan_from_flag_0``                  782
Synchronizer, first stage      ``g35_flop_0``      ``...g_flag_sync[5].u_sync.first_stage``  248
Synchronizer, second stage     ``g28_flop_0``      ``u_jtag_tap.flags_sync_5``               26
Synchronized bit to the TAP    ``g28``, ``g16``,   ``eco_flags_sync_5_0`` to ``_4``          2,833
                               ``g08``, ``g29``,
                               ``g11`` ``buf_0``
``~(status select & bit)``     ``g11_nand2_1``     ``eco_status_bit20_n``                    8
Capture term of bit 20         ``g11_nor2_1``      ``eco_capture_bit20``                     6
``data_shift[20]`` next state  ``g11_or2_0``       ``eco_shift20_next``                      175
``data_shift[29]`` next state  ``g11_mux2_0``      ``eco_shift29_next``                      224
============================== =================== ========================================= =========

Input ``C1`` of ``u_jtag_tap._314_``, the capture term of ``data_shift[28]``,
moved to the low tie ``spare_g11_low_4``, and the multiplexer's ``A1`` is on
``spare_g11_high_0``. The flag's clock is ``clknet_leaf_3`` of the framing
gate (66.8 um from the spare), its reset the net of ``status[2]``; the
synchronizer's clock is ``clknet_leaf_2_tck``, its reset the TAP reset net
of ``g_flag_sync[1]``. Scan chain 2 (855 flops) is cut between the BIST
collar flops ``g_collar[4].address[3]`` and ``g_collar[6].address[3]``,
whose link net ``net22917`` now ends at the flag's scan input (984 um), and
the flag's scan output reaches the collar through ``g35_buf_0``.

The used spares and the new wires of the final layout are drawn in green in
the following picture (``make eco-picture``), over the macros in dark grey.

.. image:: ../doc/eco_1_4_1.png
   :width: 600

The script changes 56 nets: 21 new, the base nets that gain or lose a pin,
the two clock leaves, two reset nets and the spares' tie nets. The router
routed them in the incremental session with the other wires kept: no
violation, no antenna net, and the flow's slack unchanged in every scene.

.. code-block:: text

   used_spares              21
   new_nets                 21
   rerouted_nets            56
   router_violations         0
   antenna_nets              0

   scene         setup_wns  setup_tns   hold_wns   hold_tns
   slow              0.567      0.000      0.389      0.000
   fast              2.680      0.000      0.138      0.000
   shift_slow        3.252      0.000      0.389      0.000
   shift_fast        3.521      0.000      0.147      0.000

4. Slack of the new paths
=========================

The plan run (``make eco-plan``) timed each point with the new gates on
estimated wires before the change was routed, and ``make eco-paths`` times
it on the final layout, one session for each mode and corner. The
following table gives setup and hold slack in ns (the first stage's hold
is a crossing and unconstrained).

================================================ ============= ============= ============= =============
Point                                            Base, slow    Plan, slow    Final, slow   Final, fast
                                                 setup / hold  setup / hold  setup / hold  setup / hold
================================================ ============= ============= ============= =============
Framing gate enable                              4.11 / 1.44   2.44 / 1.03   2.36 / 1.06   3.88 / 0.37
Flag data input                                  new           2.96 / 0.46   2.90 / 0.47   4.09 / 0.14
Synchronizer, first stage (``clk`` to ``tck``)   new           7.51          7.50          8.00
Synchronizer, second stage                       new           38.87 / 0.66  38.88 / 0.66  39.42 / 0.22
``data_shift[20]``                               37.03 / 0.52  36.42 / 0.93  36.09 / 0.95  38.45 / 0.33
``data_shift[28]``                               37.09 / 0.49  37.23 / 0.49  37.09 / 0.50  38.69 / 0.17
``data_shift[29]``                               37.04 / 0.52  36.65 / 0.99  36.47 / 1.03  38.48 / 0.36
Collar scan input after the flag (shift mode)    new           shift         38.46 / 0.77  39.26 / 0.26
Flag scan input (shift mode)                     new           shift         37.87 / 1.29  39.11 / 0.39
================================================ ============= ============= ============= =============

The base figures are those of the points before the change. The new term
from the pixel inputs (3.3 ns input delay) is a new path, so the framing
gate's enable lost 1.75 ns against the base; the plan's 0.5 ns estimate of
a spare's cost did not apply to it (design review DR-63).

5. Sign-off
===========

The whole run ``make eco-signoff`` with ``--record`` on the ECO's final
layout (E6 below, DEF MD5 ``5fc3f2f9``) ended SIGNOFF PASS with 31 checks
(not applicable: rebuilt, levels, record). The release build of commit
c0efb6a (R1 below) rebuilt the same layout from an empty build folder and
ended SIGNOFF PASS under the release bars with 32 checks, the record check
among them, with the same figures. The main lines of the release build are
these.

.. code-block:: text

   PASS  frozen       8 of 8 items passed       ports, pins, pin_order, outline,
                                                 placement, base_layers, clock_tree: 0 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   28 of 28 items passed     worst slew 0.8225 ns (at most 1) at
                                                 u_input_stage.status_input_held$_DFF_PP0_/SCE
   PASS  drc          3 of 3 items passed, 768 s
   PASS  lvs          13 of 13 items passed
   PASS  goals        15 of 15 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       27 of 27 items passed
   figures: power_mw=41.533 setup_slack_ns=0.63708 hold_slack_ns=0.12466 synth_cells=33231
   SIGNOFF PASS band_compressor_eco: 32 passed; not applicable: rebuilt, levels

The frozen check counted 3 cells added and 3 removed (the three spare flops
under their new names), 0 moved and 0 resized, and 57 nets rerouted,
within the goals set from the plan (3, 3, 0, 0 and 112). The worst slew of
the design is now at the flag's scan enable, whose net comes from the BIST
collar that the chain cut reached. Coverage is 99.45% of lines and 96.6%
of branches, and the mutant check caught 29 of 30 and 19 of 20, with the
survivors of 1.4 (19 and 98).

Every own check passed on the ECO's final netlist in the record build and
again in the release build, with the same figures, as given in the
following table with the figures of 1.4.

=================================== ================================= =================================
Check                               1.4                               1.4.1
=================================== ================================= =================================
Scan shift, lengths from netlist    855 or 856 flops, pass            855 or 856 flops, pass; 21 first
                                                                      stages disturbed, pass
BIST, both planted faults           pass                              pass
Four-state, RTL and netlist         pass                              pass
Gated flops                         98.8% of 6,571                    98.8% of 6,572
Idle / white band (typical)         3.4% / 31.4%                      3.4% / 31.4% (0.801, 7.435 of
                                                                      23.687 mW)
SRAM enables active in idle         0 of 48                           0 of 48
Gating report, worst setup / hold   0.567 / 0.308 ns                  0.567 / 0.308 ns
Reset depth (buffers: pins)         4:603 5:1060 6:207 7:63           4:603 5:1061 6:207 7:63
``clk`` / ``tck`` register skew     0.332 / 0.074 ns                  0.332 / 0.124 ns
Spare report                        36 whole groups                   28 whole, 8 partial, 21 used and
                                                                      connected, 0 of 7 rules failed
Bit 20 runs on the netlist          n/a                               ``stalls``, ``reset_core``,
                                                                      ``tap`` pass
=================================== ================================= =================================

The new cases fail on the 1.4 RTL, where every check that expects bit 20
set reads 0 and the IDCODE reads ``0x1B4C1001``, and pass on the patched
RTL (all twelve runs) and on the final netlist.

``make eco-variants`` builds seven changed versions of the patched RTL and
runs the bench on each, as given in the following table. A version listed
as surviving must pass all twelve runs, and any other must fail one of the
three runs that hold the bit 20 cases. With the no-clear version listed as
surviving, the target failed, as it must.

======================================= ========================================= ============
Version                                 Runs that fail                            Result
======================================= ========================================= ============
Gate enable without the widened term    ``reset_core``                            caught
No clear at the band start              ``stalls``, ``reset_core``, ``tap``       caught
A held configuration word sets the bit  ``stalls``                                caught
Reset value 1                           ``stalls``, ``reset_core``, ``tap``       caught
Cleared by the BIST flush               ``reset_core``                            caught
The bit in position 21                  ``stalls``, ``reset_core``, ``tap``       caught
Clear one cycle late                    none of the twelve                        listed (DR-76)
======================================= ========================================= ============

6. Runs
=======

Each run that decided something is given in the following table, in order.

==== ================================================================ ==================================================
Run  Layout                                                           Result
==== ================================================================ ==================================================
E1   16 spares; synchronizer on a ``tck`` leaf beside the TAP; flag   Flow limits report: fanout 10 on
     in chain 1; bit 20 captured by AND2 and OR2                      ``clkbuf_leaf_6_tck`` and 9 on a reset net (limit
                                                                      8); taken back
E2   Leaves and reset nets with room: the synchronizer on             Sign-off ``equiv`` and ``rtl`` fail on
     ``clknet_leaf_2_tck``                                            ``data_shift[20]``: the capture term lacked the
                                                                      hold select; ``frozen`` lists 17 except names that
                                                                      match no change
E3   Capture term with the hold select (NAND2, NOR2, OR2); frozen     ``frozen``, ``equiv``, ``rtl``, ``crossings``,
     exceptions on the renamed flops alone; 18 spares, 52 nets        ``slack``, ``electrical``, ``power``, ``sdc`` pass
                                                                      (``--only``); the own checks pass, four-state
                                                                      after the IDCODE patch
E4   A spare buffer beside each long net's driver (design review      Flow timing unchanged; 20 spares, 55 nets
     DR-66, DR-67)
E5   E4, whole run with ``--record``                                  ``gatesim`` fails: ``scan chains of 857 and 859
                                                                      cycles are not balanced``; run stopped
E6   The flag in chain 2 (855 flops) through a buffer beside each     Whole run with ``--record``: SIGNOFF PASS, 31
     driver; 21 spares, 56 nets                                       checks; own checks pass
R1   Release build of commit c0efb6a from an empty build folder,      Base DEF MD5 ``97e49883``, ECO DEF MD5
     the lock beside it and an empty ``HOME``                         ``5fc3f2f9``; SIGNOFF PASS, 32 checks, under the
                                                                      release bars; own checks, hand-off read-back and
                                                                      pins pass; ``make signoff`` on the base: SIGNOFF
                                                                      PASS, 31 checks, own checks pass
==== ================================================================ ==================================================

7. Failed or unchecked
======================

* The plan's 50 um from a new flop to its clock leaf was not met (66.8 um
  for the flag, up to 131.5 um for the synchronizer). Every ``tck`` leaf
  beside the TAP drove 8 flops, so both synchronizer stages are beside the
  input stage, unlike those of bits 15 to 19. The ``tck`` register skew at
  the slow corner rose from 0.074 to 0.124 ns (``make clock-report``), and
  the ``clk`` register skew stays at 0.332 ns against 0.30, which no
  metal-only change can move (``signoff/pending``).
* The scan link that the flag joins is about 350 um from it, because its
  own leaf had no link on a chain of 855 flops.
* After the change the farthest core register is 421.7 um from a whole
  spare group (``signoff/pending``).
* A version of the RTL that clears bit 20 one cycle late passes every run
  (design review DR-76). A hold of a later word that ends before the
  band-start word leaves the input buffer is not driven by any case
  (DR-62).
* The record run E6 did not rerun the whole sign-off of the 1.4
  configuration; the release build R1 did, on the base that it rebuilt bit
  for bit (DEF MD5 ``97e49883``): SIGNOFF PASS with 31 checks under the
  release bars, and every own check passed on the base's final netlist.
* The flag's scan enable has the worst slew of the design, 0.8225 ns
  against the limit of 1 ns at the slow corner, since its net comes from
  the BIST collar that the chain cut reached about 350 um away.
