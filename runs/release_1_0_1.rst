.. ===========================================================================
.. release_1_0_1.rst : release 1.0.1 build, constraints and tests
.. ===========================================================================

=====================
Release 1.0.1 build
=====================

1. Release build
================

Release 1.0.1 was built on a clean checkout of commit 74cd623 beside the
project's folder, with an empty ``HOME``::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make handoff handoff-readback handoff-readback-test

Both ended with status 0, the first in 19 minutes with the own checks and
the second in 12 seconds. The sign-off command ended ``SIGNOFF PASS
band_compressor: 31 passed; not applicable: frozen, rebuilt, levels``. The final DEF has MD5
``0b4ed1060599f14f2b26fbed076df734``, as in release 1.0, and setup, hold
and power are those of the record (+0.25754 ns, +0.13876 ns, 46.004 mW).
Every own check passed on the final netlist. A first build of commit
5089301, before the testbench change of section 4, gave the same verdict
and figures.

2. One layout in a sign-off run
===============================

In the release 1.0 build, ``make signoff`` laid the design out a second
time after the verdict, at the first own check on the final netlist. The
floorplan stage's stamp hashed the synthesized netlist with the stage's
scripts. Make takes a stamp when it reads the makefiles, which in a clean
checkout is before synthesis has written the netlist, so the first call
hashed a missing file. Every later make call, which the own checks are,
found the netlist and so a changed stamp, and started again at the
floorplan. The variables on the sub-make's command line did not enter any
stamp. The same fault lay in the stamp of the power runs' activity.

Stamps now hold committed files only, and a built input such as the netlist
is a plain prerequisite by date. The excerpt of the make log in
``tools/logs/release_1_0_1.txt`` lists every layout stage of the build. The
thirteen stage commands stand at log lines 13 to 97, from the floorplan to
the fast timing model, the verdict at line 172, and no layout stage follows
it. In the 1.0 build the floorplan stage stood at lines 12 and 186.

3. Hand-off constraints
=======================

The hand-off SDC files of 1.0 were copies of the project's constraints,
which source the sign-off installation's procedure for the mean clock
arrival. Each file is now written by the timer from the final layout, for
one mode at one corner, after that corner's SPEF and the mode's constraints
are read. The build wrote the following lines.

.. code-block:: text

   handoff sdc: build/handoff/band_compressor_func_slow.sdc, 1148 lines, slow corner
   handoff sdc: build/handoff/band_compressor_func_fast.sdc, 1148 lines, fast corner
   handoff sdc: build/handoff/band_compressor_shift_slow.sdc, 1157 lines, slow corner
   handoff sdc: build/handoff/band_compressor_shift_fast.sdc, 1157 lines, fast corner
   handoff sdc: build/handoff/band_compressor_bist_slow.sdc, 1172 lines, slow corner
   handoff sdc: build/handoff/band_compressor_bist_fast.sdc, 1172 lines, fast corner
   readback: every port group fits its budget
   read-back test: the altered model fails as expected

No line of the six files sources or reads another file, which the stage
that writes them and the read-back both check. A port's budget stands as a
number with a reference pin, for example::

   set_input_delay 4.2000 -clock [get_clocks {clk}] -max -add_delay
     -reference_pin [get_pins {u_history_memory.p7_bank[5]$_DFFE_PP_/CLK}]
     [get_ports {cmp_tready}]

The reference register differs between corners, because each corner's tree
puts another register nearest the mean arrival. The functional files name
``u_history_memory.p7_bank[5]`` at the slow corner and a BIST collar
register at the fast one for ``clk``. The read-back margins are those of
release 1.0 to the picosecond, the smallest being the video inputs' hold at
the fast corner (+0.123 ns).

4. Tests
========

The testbench changes of the release are given in the following table,
each with the bad input on which it was seen to fail.

=================================== ================================================ ======================================================
Change                              Check                                            Seen to fail on
=================================== ================================================ ======================================================
``CONFIG_ERROR`` for ``S0``, ``S1`` Writes at 511, 512 and 2**21-1 after a reset,    A prediction bound of 1023 (``S0`` at 512 read
                                    STATUS read through the TAP                      ``01000``, expected ``00000``), and an RTL copy that
                                                                                     takes values up to 1023
Decoder and tables case             Round trip of the tables case, and a model test  The decoder of release 1.0, which applied the cut
                                    of packets between planes                        packet late
Reset edge and defaults case        The defaults case after power-up and after a     The testbench without the reset edge: word 0 read
                                    core reset                                       ``0c05b0944`` where ``0d302d84a`` was expected
Head bank 0 port A read fault       ``make bist-head-plant`` and the sign-off fault  The change of mutant 97 (STATUS ``0x00000001``), and
                                    entry                                            the plant on head bank 1
=================================== ================================================ ======================================================

The reset edge was found while a case was written with the code tables of
reset. Verilator starts every flop at 0, so the core reset from the
synchronizer was already low when ``rst_n`` fell, and it never had a
falling edge. Flops on a running clock were still cleared at their clock
edges, but the code tables and the ``WIDTH`` and ``PY`` registers have
their clocks gated off in reset and kept 0, which made every code of the
tables empty. The four-state simulator and silicon see the edge, and the
RTL was right. The testbench now holds ``rst_n`` high for three clock
edges at the start, and the defaults case, which writes no configuration,
passes in both simulators.

The sign-off command's figures on the 1.0.1 testbench are lines 99.445%,
branches 96.341%, mutants 28 of 30 and 18 of 20 on control, as in 1.0.
The same four mutants survive. Mutant 97 fails ``make bist-head-plant``,
but the command's mutant check runs only the testbench, which can't hold
the plant.

5. Not run or open
==================

The netlist simulations of the sign-off command were not run with a
planted macro fault. The testbench's expected output for cases played one
after another is that of each case alone, while the hash heads keep their
entries across a band start. The defaults case coded the halftone case
that followed it differently at word 638, so the testbench resets the core
after it.
