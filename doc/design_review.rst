.. ===========================================================================
.. design_review.rst : findings of the plan review and their covers
.. ===========================================================================

==============================
Band compressor: design review
==============================

The plan was checked against the requirements alone, before design work
began. Concrete cases were worked through it step by step, once for ordinary
operation, once at limits, errors and mode changes, and once against the
budgets, and only faults shown by a failing case were kept. Findings DR-01 to
DR-16 come from that review. DR-17 to DR-20 come from a second reading of the
plan as refined in *Band compressor: interface and coding* and *Band
compressor: microarchitecture*. Every finding is fixed in the plan. DR-21 was
found after RTL freeze, when the RTL was held to the model on a packet cut
short inside a plane, and is fixed in the RTL. DR-22 was found in the
testbench of release 1.0.1 while a case was written with the code tables of
reset. DR-23 comes from a reading of the release 1.1 change against the
interface specification. DR-24 to DR-35 come from a reading of the clock plan
of release 1.2 (*Band compressor: block plan*, section 5.4) against the
requirements alone, made without the layout or the runs, in which
concrete cases were worked through the plan. DR-36 to DR-45 come from a
reading of the power structure of release 1.3 (*Band compressor: block
plan*, section 6) against the requirements alone, without the RTL or the
runs, through a white band, an idle gap, a band start after idle, BIST
between planes, scan shift with every new gate and each new enable in the
first cycle after a core reset. DR-46 to DR-60 come from a reading of the
spare cell and ECO sections of release 1.4 (*Band compressor: block plan*,
sections 9.4 and 10) against the requirements alone, through five cases: a
status bit in the bit packer, a term on a load gate's enable, the IDCODE
version, a qualifier on the P9 loop and an ECO flop in scan. Most of their
covers belong to the ECO job on the 1.4 database, which is not run here. DR-61 to
DR-76 come from a reading of the metal-only change of release 1.4.1 (the
interface rule of STATUS bit 20, *Band compressor: block plan*, sections 7,
10.2 to 10.4, and the change's plan and path reports) against the
requirements alone, without the RTL, through a hold around a band-start
take, the set term's path from the pixel input budget, the long nets, the
chain cut, the synchronizer and a reset of each domain alone. SG-1 to SG-4
come from a reading of the 130 MHz speed grade's plan. DR-77 to DR-85 come
from a fresh reading of the revised plan sections (speed grade, clock
trees, gating, spares) against the requirements alone, through the read
path of a history bank with the lead at both corners, the worst path into
a macro input, a unit-gate enable, a ``pix_`` input to the framing gate's
enable, ``cmp_tdata`` to its port, BIST at 130 MHz on a history macro and
a metal-only change on a path of each listed class. CD-1 to CD-5 come from
a reading of the compact derivative's plan (*Band compressor: block plan*,
section 12) with the released design's floorplan, margins and run record.
CD-6 to CD-17 come from a fresh reading of that section against the
requirements alone, through the densest region against its ceiling, the
code-table look-up from the band to the coder, the longest crossbar route,
a ``pix_`` input to the skid buffer and the clock entry to the root gate,
``cmp_tdata`` from the FIFO to its pins, the IR drop at the core's centre
between taps and a metal-only change on the farthest register from a spare
group. LS-1 to LS-5 come from a reading of the long-screen derivative's
architecture (*Band compressor: block plan*, section 13) against the
released design's interface, RTL, run records and the kit's 1024x32 and
512x32 views, through the read path, bank addresses, outline, BIST,
distance fields and request route. LS-6 to LS-17 come from a fresh reading
of that section against the requirements and the kit's views alone, through
a history read with the built lead, a request address into bank 1's memory
enable, the longest crossbar route, a BIST read and a planted fault at
address 1023, ``PY`` 31 from its register write to the decoded copy,
``cmp_tdata`` from the FIFO to its pin and the IR drop between taps at the
core's centre. LS-18 was found while the derivative's model was written.
BR-1 and BR-2 were found in the RTL of release 1.6 and of the long-screen
derivative by cases worked against interface section 7.2, and are fixed in
the RTL of every product.

1. Findings
===========

The findings are given in the following table, each with the test or run
that covers it and its result. The mixed case is one directed input, kept
with the test cases, that holds DR-01, DR-02, DR-04, DR-05, DR-10, DR-15 and
DR-18 in successive planes and is checked word by word against the model.
The model's unit tests are in ``model/test_model.py`` and run every case
through a round trip.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-01
     - Hash stream 2 is loaded with column 30 for word 40 and again with
       column 30 for word 41, so both compares pass and a two-word copy is
       issued whose second word the decoder rebuilds from column 31.
     - high
     - Every load gets a load number, and a copy continues only with the
       load numbers its streams had when it opened. Reloads use older
       results only (DR-20).
     - ``+test=config`` (mixed case) matches the model word by word; the
       model's DR-01 test passes
   * - DR-02
     - With ``PY`` = 1 and ``S0`` = 8, stream 0 loses its read at word w to
       the write and a running stream, and at w + 1 its window joins an
       unread word with a fresh one and gives a false copy.
     - high
     - Stream columns come from each word's own column, each window word
       has a valid bit, and a window with an invalid word never matches.
     - ``+test=config`` (mixed case) and ``+test=white`` match the model;
       model round trip passes
   * - DR-03
     - With ``PY`` = 9, ``S0`` = 2 and ``S1`` = 10, both screen streams read
       one address in the write's bank on every word, and the third access
       loses stream 1 for the whole band.
     - medium
     - Reads of one address are merged into one access.
     - ``model/bank_demand.py``: the review's case needs two accesses after
       merging. 2,048 of 262,144 shift pairs per period still lose a
       screen read on every word (section 2). The model prints lost
       reads per stream for the workload
   * - DR-04
     - Checking hit 2 against its key needs a second access to the
       single-port link macro in the cycle that the next word's link read
       takes.
     - medium
     - Hit 2 is loaded unchecked, and its matcher is the check, in the model
       too.
     - ``+test=config`` (mixed case) matches the model; the model's DR-04
       test passes
   * - DR-05
     - In a plane with rows of 100 and 256 words, a 300-word white run
       followed by a copy with ``PY`` = 4 cannot be placed by the decoder.
     - medium
     - Every row of a plane has the configured width, short rows are padded
       and long rows cut, and no token crosses a row end.
     - ``+test=config`` (short and long rows) matches the model; model round
       trip at row ends passes
   * - DR-06
     - The last word of a plane enters the output register with
       ``cmp_tready`` low and the FIFO empty, the root gate closes, and the
       receiver takes the same word on every cycle once ``cmp_tready`` rises.
     - high
     - The output register's occupancy and every stage holding data are
       activity flags of the root gate.
     - ``+test=stalls`` holds ``cmp_tready`` low across a plane end into
       idle; passes
   * - DR-07
     - An insert that is skipped at full rate but not after a gap in
       ``pix_valid`` makes the tokens depend on input timing, so they differ
       from the model's.
     - medium
     - One insert per match word at its own column, and every rule that
       affects tokens, arbitration included, depends on the data alone.
     - ``+test=stalls`` gives the same output with gaps and backpressure;
       passes
   * - DR-08
     - The BIST start was a plain level, so ``rst_n`` alone restarted BIST
       under traffic, March C- overwrote unsent FIFO words, and done could
       cross before fail.
     - medium-high
     - A request is taken only when idle and after it was seen low,
       ``pix_ready`` and memory enables are low a cycle each side of the
       BIST enable, state is cleared at the end, and done rises two cycles
       after fail settles.
     - ``+test=bist``, ``+test=reset_core``, ``+test=reset_tap``; pass
   * - DR-09
     - The kit's SRAM model starts unknown, so the first head reads give
       unknown tags that reach the token type, the packer and ``cmp_tvalid``.
     - medium
     - The heads are cleared after reset and after BIST, with ``pix_ready``
       low meanwhile.
     - ``make four-state`` on the RTL and on the synthesized netlist; passes,
       and fails on the netlist with the head clear removed
   * - DR-10
     - A configuration packet after row 40 of a 100-row plane waits for a
       plane end that lies behind it, and the input deadlocks.
     - medium
     - A packet inside a plane is consumed and dropped, and
       ``CONFIG_IN_PLANE`` is set.
     - ``+test=config`` (packet inside a plane) matches the model;
       ``+test=tap`` reads ``CONFIG_IN_PLANE``; pass
   * - DR-11
     - Gating only the hash index, generator, matchers and coder leaves about
       4,100 of 5,000 flops clocked on a white band, which gives 50 to 65% of
       full load against 40%.
     - high
     - Code tables are clocked only on configuration writes, macro registers
       with their memory enables, selector to packer with a token, and BIST
       only while active.
     - ``make enable-activity`` on the white and workload runs: 98.8% of
       core-clock flops behind gates, clocked-flop fraction 0.159
       against 0.338. Power on the routed netlist to come
   * - DR-12
     - The BIST request synchronizer sat behind the root gate, which is
       closed at idle, so a request from idle never opened the gate.
     - high
     - The request synchronizer is on the ungated clock, and its output is an
       activity flag.
     - ``+test=bist`` starts BIST 100 cycles into idle; passes
   * - DR-13
     - In shift mode the TAP registers near the east pins see ``tck`` after
       about 0.5 ns and the chain ends after about 3.5 ns, against 0.8 ns of
       allowed port skew.
     - medium
     - Each chain starts and ends in a register on the TAP's ``tck`` branch
       near the pins, with a lockup latch toward the chain.
     - Chain ends on the TAP's tck branch in the RTL; sign-off shift-mode
       timing and port skew in the first whole sign-off run
   * - DR-14
     - Four history rows, two 120 um channels and halos take about 1,180 um
       of height, and the 703 um FIFO does not fit the 572 um east region.
     - low
     - The figures are corrected, and the FIFO lies under the east history
       column.
     - ``scripts/check_floorplan.py`` on the placed design, 21 rules; passes,
       and fails on doctored copies
   * - DR-15
     - A global bank swap makes a row's first word search or insert the
       wrong index bank, a copy ending on a literal gives two tokens in one
       cycle, and ``PY`` = 16 reads the slot being written.
     - low
     - The index bank comes from each word's own row, the selector writes up
       to two tokens a cycle, and ``PY`` is limited to 1 to 15.
     - ``+test=config`` (row starts, copy then literal, ``PY`` 1 and 15)
       matches the model; passes
   * - DR-16
     - SRAM inputs need up to 1.0 ns of hold against about 0.3 ns of clock to
       output, which is about one delay cell per used input and was not
       budgeted.
     - low
     - About 1,000 delay cells are budgeted in the cell estimate, and hold is
       repaired at both corners.
     - Hold repair into the SRAM inputs; first routed sign-off met hold at
       the macros, with one miss elsewhere (runs/backend_first.rst)
   * - DR-17
     - A row of literals needs 33 bits a word against the packer's 32 bits a
       cycle, and because the match path cannot stall, the one-entry token
       buffer overruns and tokens are lost.
     - high
     - A 32-token queue sits ahead of the coder, and a word is admitted only
       while the queue has room for two tokens from it and from every word
       in flight.
     - ``+test=literals`` (0.973 words a cycle, nothing lost) and
       ``+test=stalls``; pass
   * - DR-18
     - ``WIDTH`` grows from 100 to 256 between two planes of one band, and
       the next plane copies columns 100 to 255 of a stored row, which the
       SRAM holds from older rows while the decoder takes them as white.
     - high
     - A write that changes ``WIDTH`` clears every row-valid flag.
     - ``+test=config`` (width change between planes of one band) matches the
       model; passes
   * - DR-19
     - A BIST request taken while ``pix_valid`` pauses within a row lets
       March C- overwrite the row's first words, and the row becomes valid
       when it ends, so later copies from it are wrong.
     - high
     - BIST is taken only between planes, with the pipeline, FIFO and output
       register drained.
     - ``+test=bist`` raises the request in a pause inside a row; passes, and
       fails with the open plane left out of the idle condition
   * - DR-20
     - The reload decision for a word needed the match result of the word
       four words earlier, which was still being computed in the compare
       stage in the same cycle.
     - medium
     - Reloads and priorities use the results of the pixel word five words
       earlier, which is a register at full rate and a five-entry shift
       register with gaps.
     - ``+test=workload`` and ``+test=stalls`` match the model word by word;
       pass
   * - DR-21
     - A packet inside a plane loses its last word, so pixel words cut it
       short. The input stage keeps dropping until a configuration word with
       ``pix_row_end``, so the next packet between planes is dropped too and
       the following plane is coded at the old ``WIDTH``.
     - medium
     - Any pixel word ends a packet, as in the model. The input stage drops
       a configuration word only while a plane is open and keeps no drop
       state.
     - ``+test=config`` (small case with a cut packet, then the literal
       case's ``WIDTH`` change) matches the model and STATUS; pass, and
       fails before the fix at output word 62 with ``ROW_LONG`` set
   * - DR-22
     - The testbench asserted ``rst_n`` at 1 ns, before any clock edge.
       A two-state simulator starts every flop at 0, so the core reset from
       the synchronizer never fell, and the code tables, ``WIDTH`` and
       ``PY``, whose clocks are gated in reset, kept 0. Every case wrote
       them first, so their reset values went untested.
     - medium
     - The testbench holds ``rst_n`` high for three clock edges at the
       start. The RTL was right and is unchanged.
     - ``+test=reset_core`` (defaults case after power-up and after a core
       reset) matches the model; pass, and fails without the fix at output
       word 0
   * - DR-23
     - Release 1.1 clears the status bits when a band starts. A
       ``CONFIG_ERROR`` from a packet sent between bands is then cleared by
       the band that the packet configures, before firmware reads that
       band's status.
     - low
     - The interface specification states the rule and the read that
       catches the error: STATUS after the packet and before the band's
       first pixel word. No flop may be added in an ECO that keeps ports and
       flop count.
     - Release 1.1 ``+test=tap`` band status sequence (error before a band,
       then the band start); pass on the patched RTL and the ECO's netlist,
       fails on release 1.0
   * - DR-24
     - The clock plan gave the ``clk`` pin 1,413 um above the die's south
       edge, where the first 1.2 layout had it, while section 8.5 of the
       plan and the pins of release 1.0 have it in the south part beside
       the input stage at 818.58 um. Placing the pins anew by their
       connections had moved 364 of 372 signal pins when the netlist
       changed.
     - high
     - Every signal pin is placed from a table of release 1.0's pins
       (``flow/pins_frozen.tcl``, generated by ``scripts/frozen_pins.py``
       from 1.0's final DEF), and the floorplan check holds each pin to it.
       The clock plan gives the pin where 1.0 has it.
     - Floorplan check ``frozen pins`` (fails on the first 1.2 layout with
       364 pins moved and on a copy with ``clk`` one track off; passes on
       the 1.0 layout); hand-off LEF pins against 1.0's
   * - DR-25
     - Seven cells stand before the root gate's tree, so a flop behind the
       1,120-flop token-queue gate could need 18 cells from the pin,
       against the target of 16.
     - medium
     - None in the plan: the target is measured, and a miss is listed.
     - Clock map of the tree stage and of the final layout (cells from
       ``clk`` to every sink, release 1.2 run record)
   * - DR-26
     - A slew aim of 150 ps at the slow corner lies above the 0.1 ns clock
       slew at which the cycle budget and the SRAM read margin were
       derived.
     - low
     - The budgets of sections 9.4 and 9.5 stay estimates; sign-off times
       every path with the built tree's slews.
     - Sign-off ``clocks`` (clock slew at typical at most 150 ps) and
       ``slack`` in every mode and corner on the final layout
   * - DR-27
     - The SRAM arrival study reports one tree-stage run for each arrival,
       over the functional and shift scenes, without bist mode, so it
       cannot rank arrivals that differ by less than the run-to-run spread
       of the tree builder.
     - medium
     - The plan states what the study covers and that the choice rests on
       one run each; bist mode and the fast corner are judged by sign-off.
     - ``make clock-sram-study``; sign-off ``slack`` in bist mode at both
       corners on the final layout
   * - DR-28
     - Section 9.5 of the plan hangs each macro and its capture registers
       on one branch, while section 5.4 balances the SRAM clock pins against
       all registers behind the root gate with no bound on skew.
     - medium
     - Section 9.5 now says that the read path's margin rests on the
       balanced arrival and is judged by timing, not by a shared branch.
     - Setup out of the SRAMs in the study and sign-off ``slack``
       (func and bist, slow) on the final layout
   * - DR-29
     - A port register late on the tree could leave too little of the
       4.2 ns output budget for the wire to the east pins.
     - low
     - None: port budgets count from the mean arrival at the registers,
       and sign-off holds port registers near it.
     - Sign-off ``clocks`` (port skew) and ``slack`` (port paths) on the
       final layout
   * - DR-30
     - The TAP branch is delayed to the core tree's shift-mode arrival, and
       at a chain's tail the lockup latch is on the TAP branch, which gives
       no hold protection if that branch arrives after the last core flop.
     - medium
     - None in the plan; the builder balances the branch, and the margin is
       timed.
     - Sign-off ``slack`` (shift mode hold at both corners) and the own
       scan shift check on the final netlist
   * - DR-31
     - The falling-edge ``tdo`` flop is on the delayed TAP branch, and the
       output delay of 16 ns counts from the rising edge of ``tck``.
     - low
     - None: the budget is timed.
     - Sign-off ``slack`` (``tdo`` output setup, func and shift, slow)
   * - DR-32
     - Section 6 of the plan did not say that the root gate opens in shift
       mode, nor that head clearing keeps it open after ``rst_n``.
     - low
     - The RTL has both (test enable ``scan_en``; ``heads_clearing`` in the
       enable; enable register reset to 1); section 6 now says so.
     - Own scan shift check through all eight chains on the final netlist;
       ``+test=reset_core``
   * - DR-33
     - The held reset tree cannot be repaired after placement, and in shift
       mode the reset comes from the ``rst_n`` pin.
     - medium
     - Limit repair runs on the tree's nets before they are held; ``rst_n``
       has a bounded delay and a false hold path in every mode's
       constraints.
     - Sign-off ``electrical`` and ``slack`` (recovery and removal, every
       mode and corner) and ``constrained`` on the final layout
   * - DR-34
     - The power targets of release 1.2 have no mechanism beyond the tree;
       the white-band ratio can rise when leaves behind unit gates are cut.
     - medium
     - None yet: the misses are listed with their figures.
     - Power table (slow) and ``make power`` (typical) on the final layout;
       sign-off ``power``
   * - DR-35
     - The sink map's counts did not add up: 79 unit gates against 80 gates
       in section 6, three ``clk`` latches not placed in a level, and the
       unit list short of the gated total.
     - low
     - Section 5.4.1 counts the root gate with the 79 unit gates and names
       the four lockup latches where chains change tree.
     - Clock map of the placed design (``make clock-map
       CLOCK_STAGE=05_detail``)
   * - DR-36
     - The plan said that every load-gate enable is exact, but argued none
       of the stand-in terms, and the flush was not among the enables of
       the token queue's pointers, the history banks or the BIST sequence.
     - high
     - Section 6.5 gives each enable with its kind. The flush reaches
       those registers only through terms that the enables hold.
     - ``make equiv-previous``: each of the 11 changed units synthesized
       alone and proved equal to its RTL of release 1.2 from any power-up
       state and for any input; ``make equiv-previous-test`` fails on a
       stream-state enable without one of its terms
   * - DR-37
     - An unreset register in a change enable keeps the gate's enable
       unknown in a four-state run, the gated registers never load a known
       value again, and the control outputs stay unknown.
     - high
     - The slot flags of the input stage are reset. No other gate enable
       stays unknown in the four-state runs of the netlist.
     - ``make four-state-netlist`` on the synthesized and the final
       netlist, and the gate-level testbench runs of
       ``make enable-activity``; the first synthesized netlist without the
       slot-flag reset failed both
   * - DR-38
     - The change enables of the match results and the selector state
       take the next value of the P9 loop, which the specification fixes
       at one cycle, and add a compare and an OR before the gate.
     - high
     - The selector's gate opens on every match word, so the match path
       does not reach its enable.
     - ``make gating-report`` on the final layout: the enable checks of
       every gate at both corners in each mode; sign-off ``slack``
   * - DR-39
     - The plan did not say how the new enables are timed in each mode
       and corner, and ``scan_en`` is held in every mode, so its path to
       the test enables is timed in none.
     - medium
     - Section 6.5 names the report. ``scan_en`` is a static test signal
       whose tree is repaired for slew and load, as for the 80 gates of
       1.2.
     - ``make gating-report`` (func, shift and bist at both corners);
       sign-off ``electrical``; ``make scan-shift`` on the final netlist
   * - DR-40
     - The root gate's enable names neither a FIFO read in flight nor the
       end of a BIST run, so an idle core could strand the last word, lose
       the last compare or never set done.
     - medium
     - None needed: the root enable is that of 1.2, and the registers
       behind the new gates load as they did.
     - ``make equiv-previous``; ``+test=idle`` and ``+test=bist`` at RTL
       and at gate level (sign-off ``bench`` and ``gatesim``)
   * - DR-41
     - The plan did not say that the tree builder keeps the root gate where
       the flow puts it, and the far ungated registers still need a trunk.
     - medium
     - The gate and its enable register are held before the tree is built.
     - Clock map of the final layout (root gate beside the mux, the
       ungated branch and its power) and ``make clock-pairs``
   * - DR-42
     - The predictions of section 6.3 took the registers' own change rates
       as the gates' open shares, while a gate opens when any of its
       registers changes.
     - medium
     - None: the measured savings are recorded beside the predictions.
     - ``make power-breakdown`` on the final layout of 1.3 against 1.2
   * - DR-43
     - The clock-tree power target has little margin against the tree's
       own gates, and the added-cell bound has none against variation
       between tree runs.
     - low
     - None: the targets are those of the job.
     - Power table and ``make added-cells`` on the final layout
   * - DR-44
     - Driving 0 to the banks that are not written costs two changes per
       set bit and write, where holding the last word would cost the
       Hamming distance.
     - low
     - None: holding would need a register per bank.
     - ``make power-breakdown``: history port A data pins before and after
   * - DR-45
     - A change enable stuck at 1 changes no function, so such a fault or
       mutant cannot be caught.
     - low
     - None: it is listed.
     - Sign-off ``mutants`` (mutant 105 of the hash index's flag enable is
       proved equivalent and not counted)
   * - DR-46
     - A status bit added in the bit packer is clocked from the packer's gated clock, whose enable covers only the fill level and end flag, so a set or clear while that gate is closed is lost.
     - high
     - The change table of section 10.2 adds an OR2 into the gate's enable, and section 10.3 widens the enable by the flop's set and clear terms.
     - Plan text; the ECO job's testbench case that sets and clears the bit with the gate closed (not run here)
   * - DR-47
     - The read of a new status bit by the TAP crosses into ``tck``, and a used spare flop keeps its spare name, which the equivalence check cannot pair with the RTL register.
     - medium
     - Section 10.3: the bit is read through the existing status synchronizers, and a used flop takes the RTL register's name.
     - Sign-off crossings and equiv on the ECO netlist (the ECO job)
   * - DR-48
     - A new flop hung on a leaf clock net with up to 250 um of new wire changes that leaf's slew and insertion for every flop on it.
     - medium
     - Section 10.3: the flop takes a leaf of its own domain within 50 um, and the leaf is listed under ``except`` of the ECO's frozen table.
     - Sign-off slack in every mode at both corners on the ECO layout (the ECO job)
   * - DR-49
     - A term added to a load gate's enable 250 um from its spare: the plan gave nothing to judge the enable's slack against the spare's cost.
     - high
     - Section 10.2 derives the 250 um from time (about 0.5 ns at the slow corner, estimate) and allows a change by metal only where the base layout's slack is larger.
     - ``make gating-report`` on the 1.4 layout gives every gate's enable slack at both corners
   * - DR-50
     - A term on a gate enable from a flop on an earlier branch can miss hold at the fast corner, and a term that holds a gate open breaks the idle and white-band ratios.
     - medium
     - Section 10.3 runs the gating report and the power ratios on the ECO netlist.
     - ``make gating-report`` (hold, fast) and ``make power-ratios`` on the ECO netlist (the ECO job)
   * - DR-51
     - The cycle budget names the P9 loop as the tightest path, but gate enables built from P9 results and clock OCV are not in it, and its register figures assume 20 fF, not a spare's wire.
     - high
     - Section 10.2 refers changes to the measured slack of the base layout, which the slack report and the gating report give.
     - Sign-off slack and ``make gating-report`` on the 1.4 layout
   * - DR-52
     - A qualifier on the P9 match-continue loop through a spare 250 um away: the plan gives no loop slack, and the qualifier would go on both kept working flags.
     - high
     - Section 10.2: a path with less slack than the spare's cost, such as a qualifier inside the P9 loop, needs new base layers.
     - Plan text; the sign-off slack report of 1.4 lists the loop's paths
   * - DR-53
     - An IDCODE bit is folded into the TAP's capture logic, so no constant net is left to invert, and the groups were placed by core registers only.
     - medium
     - Section 10.2: a changed constant takes a gate of the new function at each bit; the TAP's registers lie within about 210 um of a group.
     - ``make spare-report`` distances on the 1.4 layout; the testbench's TAP read on the ECO netlist (the ECO job)
   * - DR-54
     - A new flop that stays off the chains breaks full scan, and a cut at the nearest flop can land beside a lockup latch, a chain end or a flop of another clock.
     - high
     - Section 10.3: the flop always joins a chain between two flops on its own leaf, away from lockup latches and chain ends, the shorter chain first.
     - ``make scan-shift`` with chain lengths read from the ECO netlist, shift hold at the fast corner (the ECO job)
   * - DR-55
     - A new flop on the video clock would take the core reset.
     - low
     - Section 10.3: the reset comes from the flop's own domain.
     - Plan text; ``+test=reset_video`` on the ECO netlist (the ECO job)
   * - DR-56
     - The list of registers held twice could not be counted, named ``previous_row`` on both sides, and left the matchers' row and trail copies unprotected.
     - medium
     - Section 10.1 lists each removed register with its width and twin (56 bits) and says why the matcher copies are not joined.
     - ``make register-twins``: 1 joined register, the kept working flag; ``make register-twins-test`` fails on the 1.3 RTL (56 bits)
   * - DR-57
     - Holding the kept working flags against synthesis might stop their sizing; screen stream 1 alone can no longer change by metal.
     - medium
     - Section 10.1: the hold applies in synthesis only, and a change to one screen stream alone is not a metal-only change.
     - Plan text; the final netlist sizes the flags' drivers
   * - DR-58
     - Spread is judged as a straight line to a group's centre, a second change of one kind has no bound on distance, and the share rule and the coverage rule may conflict.
     - medium
     - Section 10.2: the count stays within 2% and coverage is reached within it; the 250 um is derived from time. Route length and the second group are left to the ECO's mapping step.
     - ``make spare-report`` on the 1.4 layout (share, groups, farthest register)
   * - DR-59
     - A reset default of 1 cannot be made with an inverter on a constant, the mix had no delay cell for hold, and some cells are of drive 1.
     - low
     - Section 10.2: a reset default of 1 is a spare flop with inverters on D and Q, a delay cell joins the mix, and the drive-1 cells are those that the kit has only at drive 1.
     - ``make spare-report``: 17 kinds-and-counts in every group
   * - DR-60
     - Comparing the patched synthesis with the base netlist needs scan and spares held out, and new internal names differ.
     - medium
     - Section 10.3: new logic drives a named net, and the job holds scan_en and test_mode low and leaves the spare cells out.
     - Plan text; the ECO job's equivalence run

   * - DR-61
     - The cycle in which the band-start word is taken out of the input buffer is not seen at the ports, so a hold near it can be predicted only with a cycle model of the buffer and the token queue.
     - medium
     - The interface rule names that cycle for the plain case (the cycle after the handshake, with the buffer otherwise empty, no stall and token room) and says that it is later otherwise. The testbench cases hold words well before and well after it, and the held band-start word.
     - Patched testbench runs ``stalls``, ``reset_core`` and ``tap`` on the patched RTL and the final netlist
   * - DR-62
     - A hold of a later word that ends before the band-start word leaves the buffer may not be reachable, since a hold lasts while ``pix_ready`` is low.
     - low
     - It is reachable in principle, when the end marker of the previous plane waits for token room while the band-start word waits behind it and ``pix_ready`` rises in the take cycle. The rule keeps the sentence. From release 1.5 the input-held testbench drives such a hold by another route: the previous plane ends on a one-word short row, and the word after the band-start word is held by its padding for 3 cycles, which end before the band-start word leaves the buffer.
     - ``make bench-held`` (the hold is cleared, STATUS 0), in CI and in ``make signoff``; the token-room route of the fix is still driven by no case
   * - DR-63
     - The plan judged a metal change by the base slack at the point, but a new term from a late port is a new path (the framing gate's enable lost 1.8 ns at the slow corner).
     - high
     - Section 10.2: a new term is judged from its own start points by the plan run, before routing.
     - ``make eco-plan`` (2.44 ns estimated) and ``make eco-paths`` (2.36 ns routed) at the framing gate's enable, slow corner
   * - DR-64
     - Hold on the new paths was not judged, and ``pix_valid`` has an input delay of 0.
     - medium
     - The plan run and the path report give hold at both corners.
     - ``make eco-paths``: flag data input +0.14 ns hold at the fast corner, every point met
   * - DR-65
     - The plan quoted the long net's length between placements, not its routed length.
     - low
     - Section 10.4 gives the routed length (2,859 um with the second stage's own net, spans up to 897 um, from the final DEF of the release build).
     - Sign-off electrical on the ECO layout: no slew, capacitance or fanout limit reached
   * - DR-66
     - The ``pix_config`` repeater sat at the far end of the input net, so the base paths on that net lost up to 0.28 ns.
     - medium
     - The buffer chain starts with a spare buffer beside the driver (g31), so the base net gains 51 um of wire.
     - Sign-off slack on the ECO layout (setup +0.637 ns, unchanged); the base path's own slack after the fix was not read separately
   * - DR-67
     - A drive-1 spare flop drove 631 um of the synchronized bit's net.
     - low
     - A buffer beside the second stage (g28) now drives the net, and section 10.2 says so.
     - Route of ``u_jtag_tap.flags_sync_5``: 26 um; sign-off electrical
   * - DR-68
     - The chains became 855 to 857 flops, while the specification asks for balanced chains and the plan for a chain of 855 first.
     - high
     - The flag's leaf has no link on a chain of 855 flops, so the flag joins the nearest link on one (chain 2, about 350 um away, through a buffer beside each driver), and the chains are of 855 and 856 flops (section 10.4). The first record run had failed the sign-off gate-level bench on the unbalanced chains.
     - ``make scan-shift`` on the final netlist with the lengths read from it; sign-off gatesim
   * - DR-69
     - The new stages are scan flops with scan enable tied low, unlike the other synchronizers' flops, and no crossings result was quoted.
     - medium
     - The crossings check judges them with the other status synchronizers.
     - Sign-off crossings on the ECO configuration
   * - DR-70
     - Bit 20's synchronizer has both stages beside the input stage, while the other bits have their second stage beside the TAP.
     - low
     - Section 10.4 gives the reason (no ``tck`` leaf with room beside the TAP) and the short path between the stages.
     - ``make eco-paths``: second stage +38.85 ns setup, slow
   * - DR-71
     - The flag's reset net now drives 8 pins, the fanout limit.
     - low
     - Accepted: the limit is met.
     - Sign-off electrical on the ECO layout
   * - DR-72
     - The rule did not say that holds in reset set nothing, and its caveat on a capture in the first three ``tck`` edges after ``trst_n`` cannot be reached through the TAP.
     - medium
     - The interface rule says both.
     - Patched testbench run ``reset_core``: each reset alone in mid-traffic, with an access in the first cycle after it
   * - DR-73
     - The flag is behind the root gate as well as the framing gate, and only the framing gate's enable was widened.
     - medium
     - The root gate opens when a word is offered, and ``pix_ready`` is low only while the core is busy, clears its heads or runs BIST, with the root gate open (reasoning, section 10.4).
     - Patched testbench cases of holds in BIST, in the head clear and mid-band, on the RTL and the final netlist
   * - DR-74
     - The added clock wire was called short, but the ``tck`` leaf grew from 40 to 286 um.
     - low
     - Section 10.3 gives the growth and reads its effect from the clock report.
     - ``make clock-report`` on the ECO layout: ``tck`` register skew 0.125 ns (1.4: 0.074), ``clk`` unchanged at 0.332 ns
   * - DR-75
     - The size goals' comment counted the nets of an earlier plan.
     - low
     - The comment gives the plan's 55 nets and 20 new nets.
     - Sign-off goals: nets rerouted within 110
   * - DR-76
     - A version of the patched RTL that clears bit 20 one cycle after the band-start take passes every run: after an idle band start the late clear changes nothing at the pixel port, and the capture window hides it at the TAP.
     - medium
     - From release 1.5 a testbench of its own (``tb/input_held_tb.sv``), written from the interface specification, holds a word for one cycle in the cycle after the band-start take with the flag already set, and expects the bit to stay set. The locked testbench is unchanged.
     - ``make bench-held-test``: the bench fails on the late clear (STATUS 00010000, expected 00110000); the late clear is a fault of both sign-off configurations. A late clear on an ungated clock, exactly one cycle late, is not caught by this case and stays listed
   * - SG-1
     - Read-path budget counted the uncertainty twice: 7.44 ns less 6.95 ns of derated access leaves 0.49 ns, and 0.09 ns after 0.40 ns of capture setup, so the read path needs a lead of at least 0.42 ns.
     - medium
     - Block plan, sections 11.1 and 11.2: figures corrected, the lead stated and built (``clock_sram_offset`` -0.40 ns).
     - Path classes of the 1.4 layout at 7.69 ns (SRAM read -0.007 ns, run record of release 1.5); read slack of every macro at 7.69 ns on the final layout, +0.338 ns at worst, with leads of 0.38 to 0.62 ns (slow) and 0.15 to 0.23 ns (fast)
   * - SG-2
     - The macro-clock lead does not trade against the paths into the macros as the plan said, and the two classes summed to 0.34 ns at 7.69 ns.
     - high
     - Section 11.2 and 11.3: the lead is set from the read paths, bounded by capture hold at the fast corner and judged on more than one tree build; logic at a macro input moves ahead of a register if the class misses.
     - Clock study of eleven builds at 7.69 ns (run record, section 3): into-SRAM +0.26 to +0.73 ns, read +0.32 to +0.56 ns; final layout into-SRAM +0.264 ns, read +0.338 ns, no RTL change
   * - SG-3
     - Unit-gate enables fail at 7.69 ns (-0.07 ns on the 1.4 layout), and the root gate is not in that class.
     - medium
     - Section 11.4 names the class, its deficit and the remedies.
     - ``make gating-report`` at both grades on the final layout: worst enable setup +0.37 ns at 7.69 ns and +1.01 ns at 8.33 ns, none untimed
   * - SG-4
     - Metal-only readiness was judged at 8.33 ns, while many paths have less than a spare's cost at 7.69 ns.
     - medium
     - Section 10.2 judges readiness at 7.69 ns and lists the classes that need base layers.
     - ``make path-classes`` on the final layout (endpoints under 0.60 ns at 7.69 ns, by class) and ``make spare-report``: farthest core register 192.8 um from a whole group
   * - DR-77
     - Read slack at 7.69 ns was not shown per macro, and the plan's own rule put the smallest lead at +0.06 ns, under the goal.
     - high
     - Section 11.2 gives each macro's lead and read slack on the final layout, and says that the 1.4 figures fit no single rule, so the lead is judged on built trees.
     - ``make path-classes`` and ``make clock-report`` on the final layout; sign-off slack of the 130 MHz configuration
   * - DR-78
     - Paths into the macros lose what the lead gains, no table paired the two by macro, and a registered bank select cannot be proved by pairing registers by name.
     - medium
     - Section 11.3: the trade, the window of lead for each macro, the table by macro, and a sequential equivalence job from reset for a moved register boundary.
     - Per-macro table of section 11.2 (every input path at least +0.264 ns); no register moved, so no such proof was run
   * - DR-79
     - A BIST read is timed from the functional clock pin, which is right only while the BIST clock pin arrives with it, and the collars' capture registers are the tightest read endpoints.
     - high
     - Section 11.6 states the rule and reads the pairing from each layout; section 11.2 gives the collars' read slack; the BIST enables are held by case analysis in BIST mode.
     - Query of the final layout: every port's BIST and functional clock pins on one leaf net; one earlier build had link bank 1's on two leaves 0.06 ns apart. No flow rule ties them, which stays listed
   * - DR-80
     - Hold at the macro inputs was judged at the fast corner only, but their hold is largest at the slow corner.
     - medium
     - Section 11.3 and 11.6: hold is repaired and judged at both corners in every mode.
     - Final layout: input hold +0.43 ns at the slow corner and +0.15 ns at the fast corner; sign-off hold of both configurations
   * - DR-81
     - The metal-only screen used 0.5 ns without the grade's goal, judged ports as registers, and the tree stage gives back setup slack down to 0.5 ns.
     - medium
     - Sections 10.2 and 11.7: the screen is the cost plus the goal (0.60 ns), a change from a port is judged from the port's arrival by the plan run, and the interplay with ``clock_setup_margin`` and new flops on shared leaves is stated.
     - ``make path-classes`` counts endpoints under 0.60 ns by class; the margin of the tree stage is unchanged and stays listed
   * - DR-82
     - The loss of a unit-gate enable against a register path was not derived.
     - low
     - Section 11.4 derives 0.1 to 0.5 ns from the gate's and levels' delays and the gate's setup.
     - ``make gating-report`` at both grades
   * - DR-83
     - No figure was given for a ``pix_`` input into the framing gate's enable, which release 1.4.1 made a direct term.
     - medium
     - Section 11.5 gives it at both grades and says which terms come from registers.
     - ``make path-classes``: ``pix_config`` to the framing gate's enable +1.591 ns at 7.69 ns and +2.231 ns at 8.33 ns, slow corner
   * - DR-84
     - The ``cmp_tdata`` budget was taken to count from the clock pin, so the tree's insertion would eat it.
     - low
     - Section 11.5: the budgets count from the mean clock arrival at the registers, so the insertion does not enter; the figure is given.
     - ``make path-classes``: ``cmp_tdata`` +2.019 ns at 7.69 ns; sign-off port budget checks of both configurations
   * - DR-85
     - The SRAM balance of 1.2 was still called kept, the SRAM pins' place under the skew rules was not stated, and the 130 MHz goals were not listed.
     - low
     - Sections 5.4.2, 5.4.3 and 5.4.7 revised.
     - Plan text; goals of both sign-off configurations
   * - CD-1
     - The outline could not be drawn as a 3:2 core: one row moves a 3:2 core by about 0.0175 mm2 against a window of 0.014 mm2.
     - high
     - Block plan, section 12.1: the core is 418 rows by 4,944 sites (3.7496 mm2), and the die (2,393.28 by 1,595.52 um) carries the ratio.
     - Outline goals of ``band_compressor_compact`` (core 3.750, die 3.819 mm2, ratio 1.5000); ``make compact-outline-check`` with the final utilization window (64.9%)
   * - CD-2
     - Regions sized at 1.5's densities cannot close, and the code tables had no room in the east region.
     - high
     - Section 12.2: a ceiling on each region's density, the column gaps narrowed to 48 and 56 um, the code tables in the band.
     - ``make compact-region-density`` (densest region 63.1% against 65%) and its failing test; path class ``code-table look-up`` (+0.66 ns)
   * - CD-3
     - The clock entry of 1.5 lands on ``hash_head[1]``, and the pixel pins would face ``hash_link[1]``.
     - high
     - Section 12.5: each pin group keeps its distance from the core edge its structure hangs from; the floorplan stage checks free rows at ``clk`` and ``pix_valid``.
     - Floorplan rules on the placed derivative (entry cells 144, 157 and 224 um); ``make compact-pin-order`` and its moved-pin test
   * - CD-4
     - The idle ratio goal opened already missed, since full load falls with the core and the ungated branch does not.
     - low
     - Section 12.8: idle core-clock power at most 1.5's 0.870 mW.
     - ``make compact-power``: 0.880 mW (missed, ``signoff/pending``); 3.7% against the specification's 15%
   * - CD-5
     - The grid pitch taken from the whole IR-drop limit leaves the chip nothing.
     - low
     - Section 12.6: the pitch of 180 um is derived to keep the drop near 1.5's.
     - Sign-off ``ir`` on the derivative: 0.46% at full load (0.567% in 1.5)
   * - CD-6
     - The 250 um spare reach does not fit the derivative's setup goal: at 197 um a change costs about 0.39 ns, more than the paths at +0.30 ns to +0.70 ns keep.
     - high
     - Section 12.7 screens the path classes at +0.80 ns and lists those that need base layers for a change; the reach stays 250 um, as the target sets it.
     - ``make compact-spare-report`` (197.2 um); ``make compact-path-classes`` on the final layout (six classes under +0.80 ns, listed)
   * - CD-7
     - The code-table look-up was budgeted one way over 0.9 mm, while the path runs from the token register through the select lines to the tables and back, and the class timed only the tables' side.
     - medium
     - Section 12.4: the budget there and back, beside the final worst path by step; the class now holds every path into the coder's look-up registers.
     - ``make compact-path-classes``: +0.63 ns at placement, +0.66 ns final (budget +1.8 ns; select lines buffered by repair)
   * - CD-8
     - The tables' size was not stated, and 64 symbols take a level more than a 32-entry read.
     - medium
     - Section 12.2: two tables of 32 entries (64 symbols); the budget reads one table of 32.
     - Synthesis cell count by unit; ``make compact-path-classes``
   * - CD-9
     - The density ceiling's derivation mixed cells over rows with cells and macros over the core, claimed every bin under 62%, and left the 40 um peaks unbounded.
     - medium
     - Section 12.2: the ceiling rests on the routed evidence of the first layout; the peaks are reported and routability is judged by the global route, which fails on overflow.
     - ``make compact-region-density``; global route of every build without overflow but build B (run record of release 1.6)
   * - CD-10
     - ``cmp_tdata`` from the FIFO to its pins could not be judged: no FIFO size, no place for the output register, no port slack.
     - medium
     - Sections 12.3 and 12.5 give the FIFO's size, the output register's place and the port slack.
     - ``make compact-path-classes``: compressed-stream ports +0.78 ns setup, +0.13 ns hold; sign-off port budgets
   * - CD-11
     - The TAP sits at the lower channel's west end, about 2 mm from its pins, and ``tdo`` has 4 ns at the falling edge of ``tck``.
     - medium
     - Section 12.5: the ``tdo`` register stands at the east edge beside its pin; the TAP's port slack is given.
     - ``make compact-path-classes``: TAP ports +3.21 ns at the slow corner
   * - CD-12
     - The tapped straps were not named, and the tap spacing does not shrink with the core, since taps stand on whole straps.
     - medium
     - Section 12.6 names the tapped straps and their spacing.
     - Floorplan rules (five taps of each rail north and south); sign-off ``ir``
   * - CD-13
     - The rail term of the drop was said to depend on the pitch alone; it grows with the current density.
     - low
     - Section 12.6, step 2 corrected (factor 1.215 on the smaller term).
     - Sign-off ``ir``
   * - CD-14
     - The row clearance of 0.5 um was fitted to the one case met; a rail 0.70 um above the FIFO's halo was not shown to have vias.
     - low
     - Section 12.6: the grid stage's report of rails without vias (PDN-0257) is read on each layout.
     - Grid stage of the final layout: no rail without vias (1.5's layout keeps three warnings on its ``VSS`` rail)
   * - CD-15
     - The crossbar's shortening was put down to the west column moving east; it moves west, and the net gain is 24.48 um.
     - low
     - Section 12.3 corrected.
     - ``make compact-path-classes``: crossbar +1.87 ns
   * - CD-16
     - The east region's width of 321.50 um does not match the placed macros (321.15 um).
     - low
     - Section 12.2 gives both.
     - ``make compact-region-density``
   * - CD-17
     - 1.5's utilization of 52.0% is the RTL-freeze figure; its final figure is 53.6%.
     - low
     - Section 12.1 labels both.
     - ``make outline-check`` on both products
   * - LS-1
     - History read paths miss +0.30 ns at release 1.5's lead: the 1024x32 access is 0.90 ns longer with the derate, and from the registers' arrival the read path is about -0.69 ns.
     - high
     - Block plan, section 13.6: the history banks' clock pins get an offset of their own, judged on several tree builds and set bank by bank.
     - ``make rows32-clock-history-study`` on build A (read +0.173, +0.416, +0.589 ns at -0.65, -0.85, -1.05 ns); ``make rows32-bank-slack`` on the final layout: reads +0.326 to +0.690 ns, inputs +0.683 to +1.355 ns
   * - LS-2
     - BIST and the bench stop at 512 words: a 9-bit BIST address would leave slots 16 to 31 untested while the run passes, and one run takes 21,007 cycles against the locked bench's hold limit of 12,000.
     - high
     - The history rows reach the BIST's address width, last address, collars and drive type; the 512-word macros skip the upper half; the derivative's bench has its own hold limit.
     - Derivative's bench run ``bist`` (21,007 cycles exactly); ``make rows32-bist-history-plant`` (word 700 of bank 2 fails bank 2 alone) on the RTL; ``make rows32-bist-netlist`` on the final netlist (word 1023 of bank 5)
   * - LS-3
     - A ``PY`` of 16 to 31 does not fit the 4-bit row distance: 16 becomes 0 and a screen copy is coded as a hash copy from the previous row.
     - medium
     - The setting widens every distance field, the token's distance and the coder's comparison; the derivative's bench writes ``PY`` 32 for the error case.
     - Derivative's bench runs ``screen``, ``stalls`` and ``workload`` against the model at ``PY`` 16, 24 and 31; model round trips at 32 rows
   * - LS-4
     - The outline used release 1.0's cell area and sat at the utilization ceiling (52.4% to 52.5% on 542 rows).
     - medium
     - Section 13.1: 544 rows by 6,432 sites (6.3486 mm2), die 3,107.52 by 2,071.68 um.
     - Outline goals of ``band_compressor_rows32``; floorplan rules: 52.2% at placement (51.5% to 52.5%)
   * - LS-5
     - The taller banks lengthen the request and crossbar routes: from below the hash column to banks 1 and 3 is about 1.1 mm farther, and the crossbar about 2.5 mm.
     - medium
     - Section 13.4: request registers, load gates and bank select between the hash pairs; section 13.5: crossbar budgeted at 2.6 mm.
     - ``make rows32-path-classes``: into SRAM +0.683 ns, unit-gate enable +0.810 ns, crossbar +1.602 ns
   * - LS-6
     - The history lead was stated three ways (0.90, 1.0 and 0.50 to 0.65 ns), and one of them gives a negative read slack.
     - high
     - Section 13.6 states the need (at least 0.69 ns, about 1.0 ns for the goal, at most about 1.6 ns for the inputs) and the offsets of the final layout.
     - As LS-1
   * - LS-7
     - The path from the hash links and the candidate generator into the request registers, moved between the hash pairs, had no budget.
     - medium
     - Section 13.4 names the path and its class.
     - Path class ``other``: +0.107 ns at placement of build A with ideal clocks, +1.178 ns for the whole class on the final layout
   * - LS-8
     - A shared last address for macros of different depth would either miss address 1023 or alias the 512-word macros' upper half.
     - medium
     - Each collar skips the steps above its own size (1023, 511 and 255); interface section 10.4.
     - Derivative's bench run ``bist`` (every macro passes); ``make rows32-bist-history-plant``
   * - LS-9
     - ``PY`` 31 against unchanged token formats: the offset field, a ``PY`` write of 0 and the time from which a new ``PY`` applies were left open.
     - medium
     - Interface section 10.2: the bit stream is unchanged, since screen copies carry no distance; ``PY`` 0 and 32 up set ``CONFIG_ERROR``; a ``PY`` write applies as in section 3.3.
     - Derivative's bench run ``screen`` (``PY`` 32, 33, 0 and 0x1FFFFF refused); model tests of the rows setting
   * - LS-10
     - The ``cmp_tdata`` output path was not recomputed for the larger die, with the clock entry 3.6 mm from the output registers.
     - medium
     - Section 13.7 gives the port slack of the final layout.
     - Path class ``ports: compressed stream``: +1.103 ns setup, +0.117 ns hold; sign-off port budgets
   * - LS-11
     - The one-cycle match loop would span the 970 um between the channel mouths.
     - medium
     - The matchers and selector stand together in the east region; section 13.5.
     - Path class ``match loop``: +5.643 ns setup, +0.159 ns hold
   * - LS-12
     - The IR scaling ignored the fixed count of five tap straps a rail, which raises the expected drop to about 0.75%.
     - low
     - Section 13.9 derives the drop from the tap straps.
     - Sign-off ``ir``: 0.531% on ``VDD``, 0.468% on ``VSS``
   * - LS-13
     - The free row area and the average density were overstated.
     - low
     - Section 13.3 gives the rows measured on the placed design (3.17 mm2, 24.7%).
     - ``make rows32-region-density``
   * - LS-14
     - The memory enable's setup depends on an unstated slew (0.45 ns at 0.11 ns, 0.53 to 0.65 ns above).
     - low
     - Section 13.4 takes 0.53 ns at 0.2 ns.
     - Path class ``into SRAM`` on the final layout
   * - LS-15
     - The margin rule of the floorplan stage and the outline's 7.56 and 7.80 um disagreed.
     - low
     - Section 13.1 states the rule as half the 10 um margin.
     - Floorplan stage of every build
   * - LS-16
     - The power goal mixes 1.5's workload with the derivative's, and the configuration's goals differ from the locked limits.
     - low
     - Section 13.8 states the base and the increment; the goals stand in the derivative's configuration, outside the locked limits.
     - Sign-off ``power``: 44.790 mW against the goal of 47.9 mW
   * - LS-17
     - Whether the BIST clock pins take the history banks' lead was unstated, and the Liberty has no arc from a BIST clock to the read data.
     - low
     - Section 13.6: the BIST clock pins take the same offset, and BIST reads are timed in the BIST mode.
     - Sign-off ``slack`` in mode ``bist``; path classes in mode ``bist``
   * - LS-18
     - Interface section 7.2 named ten two-port macros tested on port B, where the RTL tests eleven (eight history, two heads and the FIFO).
     - low
     - Section 7.2 corrected.
     - Locked bench run ``bist``; derivative's bench run ``bist``
   * - BR-1
     - A pixel word taken on the edge before the core takes a BIST run entered P1 on the take's edge, and the run's hold masked its hash-index search and head insert. At ``PY`` 9 it coded as a literal (``0x1ef1a360`` for the copy ``0x8650d300``), and a word of a later row equal to it did too, so the tokens depended on input timing.
     - high
     - The power control's registered idle condition is cleared by a word taken in the same cycle.
     - ``make bench-bist-request-test`` and ``make rows32-bench-bist-request-test``: a word taken on each edge from four before to one after the take, checked against the model's case ``bist_take``; the restored fault fails it
   * - BR-2
     - A request written 0 and then 1 during a run's march was never taken, because the flag that records the low was cleared in every cycle of the run. ``BIST_DONE`` kept the first run's result.
     - medium
     - The flag is cleared in the run's first settle cycle and set again when the run is abandoned.
     - Same benches: lows in the settle phase, early, mid and late in the march, after the close, during head clearing and after the run each start a second run; the restored fault fails it


2. Residual case
================

Merging does not remove every loss of DR-03. When the two screen shifts
have different read columns that both lie in the bank of the word being
written, that bank has one port left for two reads, and stream 1 loses its
read on every word. ``model/bank_demand.py`` finds 2,048 such pairs of
``S0`` and ``S1`` out of 262,144 for each period (2,110 for ``PY`` = 8).
The loss costs compression only, never correctness. The integration notes
ask the controller's firmware to avoid these pairs.

3. Checked without finding
==========================

The review also recomputed the macro area, the uniqueness of the history map,
the SRAM read path, the P9 loop, the crossbar wire, the root-gate enable
timing, every port budget, the IR drop, idle power, the routing tracks in the
corridor and channels, and the literal rate, and found them sound. The
figures that the floorplan and timing rest on are derived again in *Band
compressor: block plan*, section 9.

4. Mutant survivors
===================

The sign-off command's mutant check changes one bit or drops one reset in
the RTL, and a mutant is caught when some testbench run fails on it. The runs
below are ``signoff run`` with ``--only lock,design,bench,coverage,mutants``,
as ``make signoff-ci`` runs it, on commit b96e7da. The second run adds the
testbench change of this section. The third is ``signoff run`` with
``--only lock,design,bench,mutants`` on the testbench of release 1.0.1, which
also predicts ``CONFIG_ERROR`` for ``S0`` and ``S1`` and plays the tables
case in ``+test=config``. Its RTL is that of release 1.0, which differs from
commit b96e7da only by the input stage fix of DR-21. The figures are given
in the following table.

============================== ======================= =======================
Run                            All mutants             Control mutants
============================== ======================= =======================
b96e7da                        28 of 30 (93.333 %)     17 of 20 (85 %)
b96e7da and new testbench      28 of 30 (93.333 %)     18 of 20 (90 %)
Release 1.0.1 testbench        28 of 30 (93.333 %)     18 of 20 (90 %)
============================== ======================= =======================

The survivors of the first run, and what became of each, are given in the
following table. The run named is the one that fails on the mutant. Each
change was also applied by hand to a copy of the RTL, and all twelve runs
were repeated on it from a zero and an all-ones start. The release 1.0.1
run leaves the same survivors 6, 19, 97 and 107.

====== ================================== =========================== =================== ========
Mutant Change                             Test                        Run                 Caught
====== ================================== =========================== =================== ========
6      ``p5_run`` of the candidate        none, unobservable          none                no
       generator never reset              (section 4.2)
19     ``bist_idle`` of the power control none, unobservable          none                no
       never reset                        (section 4.2)
92     ``code_valid`` of the prefix coder reset pulse between two     reset_core          yes
       never reset                        ``tck`` edges in test mode
                                          with the output stalled
                                          (section 4.1)
97     ``command_write`` held at 1 in the port A read fault planted   ``bist-head-plant`` no
       port A read of the BIST collar of  on head bank 0 in the
       head bank 0                        simulation model, an own
                                          check outside the
                                          testbench (section 4.3)
107    ``p6_color`` of the candidate      none, unobservable          none                no
       generator never reset              (section 4.2)
====== ================================== =========================== =================== ========

On the RTL of release 1.7 the whole sign-off run caught 29 of 30 mutants
and 19 of 20 in control logic. Its two survivors are mutants of the table
above under new numbers: 19, ``bist_idle`` never reset (section 4.2), and
96, ``command_write`` held at 1 in the port A read of head bank 0's collar
(section 4.3).

4.1 Resets without a clock edge
-------------------------------

In functional and BIST mode a lost reset is hidden. The root clock gate's enable
resets to 1, and ``rst_n`` is released through two flops of the free-running
clock, so every core register sees at least one clock edge while the reset
is asserted. A register without a reset then loads the value of the stage
before it, which is in reset. Test mode is different because ``rst_n``
bypasses the synchronizer there, and a pulse inside one low phase of ``tck``
is the whole reset.

The ``reset_core`` run now ends in test mode with such a pulse, 5 ns after a
falling edge of ``tck`` and 10 ns long. It comes during the literal case with
``cmp_tready`` held low, once ``pix_ready`` has been low for 300 cycles, so
the FIFO and the packer are full and the coder holds a literal. The run
checks that ``pix_ready`` and ``cmp_tvalid`` are low during the pulse, that
neither rises before the heads are clear, that no word of the stalled case
follows, and that the small case then gives its expected output. With
``code_valid`` kept through the pulse, the emptied packer takes the held
33-bit literal at the first edge, and ``cmp_tvalid`` rises during the head
clear.

The change is kept as ``tb/mutants/code_valid_without_reset.patch``. Applied
to a copy of the RTL it fails ``reset_core`` and no other run. The previous
testbench passes all twelve runs on the same copy. Without the change the
new ``reset_core`` passes on the synthesized and the final netlist, from
three random starts and from all ones (``signoff run`` with ``--only
gatesim``).

4.2 Registers that no port can read
-----------------------------------

``p5_run`` and ``p6_color`` move down the candidate pipeline beside the
stage's valid bit. Every reader from P5 to the match selector qualifies them
with a reset valid bit (the pixel and match word terms, the write and request
clock gates, and the selector's run word and length update). After a reset
without an edge the stale bit travels beside a cleared valid bit and is
overwritten from the stage before at the next edge, so no output differs.

``bist_idle`` is read only by the BIST controller, and only together with
``bist_pending`` in the idle state or in the last settle cycle. After any
reset the controller is idle and ``armed`` is clear, so ``bist_pending`` is
low at the first edge of the free-running clock, and that edge also
computes ``bist_idle`` afresh.

In shift mode the RTL holds only the chain ends, because the scan flops are
added by the layout flow, so none of these registers reaches ``scan_out``
either. The command's own proof ended undecided on all three, with no
output changed in the five to seven cycles that it searched. The three
mutants stay as survivors, and the release 1.0.1 run leaves all three
uncaught, as the argument above expects.

4.3 Port A reads of head bank 0
-------------------------------

Port A of the head macros is their write port in functional mode, and its
read data goes only to the BIST collar. The mutant drops the port A reads
of March C- on head bank 0, so that collar compares nothing on port A. A
fault-free macro returns exactly the expected data, so ``BIST_FAIL`` and
STATUS bit 10, the ``MACRO_FAIL`` bit of head bank 0, read 0 through the TAP
with and without the mutant. A fault in the array is still found by the port
B reads of the same macro, and only a defect in the port A read path, which
no function uses, would be missed.

For release 1.0.1 such a defect was planted by forcing bit 6 of ``A_DOUT``
of ``u_hash_index.head_bank[0].head.macro`` to 1 from the testbench. It
caught the mutant, but the sign-off design check rejected the force and its
release (item ``bench/inside``), which stops the bench, coverage and mutant
checks, so the force was taken out again.

The plant is now held by the own check ``make bist-head-plant``. It runs the
BIST testbench, which drives only the top-level ports and reads the result
through the TAP, on the RTL twice. The first run is clean. In the second,
a copy of the kit's two-port core model, written for the run, holds bit 6 of
the port A read data at 1, and a parameter enables this for the instance of
head bank 0 alone. The check passes when the clean run passes on all 13 macros
and the planted run fails with STATUS bit 10 as the only macro bit. The RTL
files are a make variable, so the check also runs on a patched copy. Both
runs together take about 2 s.

The fault ``bist_head_port_a_read`` of the sign-off configuration applies
mutant 97 to the RTL with ``tests/faults/bist_head_port_a_read.patch``.
Every macro has its own instance of one collar module, so the patch adds a
parameter that holds ``command_write`` at 1 in the port A read decode and
sets it for generate index 8 (head bank 0) only. The check was run on the
RTL of commit 24f3de7 and on the copies given in the following table.

================================ ============ ============== =====================
Design                           Clean STATUS Planted STATUS Check
================================ ============ ============== =====================
Committed RTL                    0x00000001   0x00000403     passes
Mutant 97, patched by hand       0x00000001   0x00000001     fails
Mutant 97, copy of the sign-off  0x00000001   0x00000001     fails, fault caught
Plant on head bank 1             0x00000001   0x00000803     fails
================================ ============ ============== =====================

The sign-off run was ``signoff run`` with ``--only faults``, and it passed
its one item with the line ``planted run: PASS, failing macros: none
(planted in head_0)``. The plant on head bank 1 shows that the check fails
when the wrong macro reports.

The sign-off mutants figure stays 28 of 30, with mutant 97 a survivor,
because the command's mutant check runs only the testbench, and the
testbench cannot hold the plant for two reasons. The design check rejects a
testbench that reaches inside the design (item ``bench/inside``), and the
mutant runs simulate a flattened netlist, in which the hierarchical path to
the macro's model that the plant names does not exist.

5. Covers on the final netlist
==============================

Every finding was covered once more on the final layout of commit b428681,
by the whole sign-off run of that commit (``make signoff`` on a clean
checkout) and by the project's own checks that it runs on the final
netlist. The sign-off command's gate-level check ran all twelve testbench
runs on the synthesized and on the final netlist, each from three random
states and from all ones. The cover of each finding on the final netlist is
given in the following table.

========== ============================================================== =======
Finding    Cover on the final netlist                                     Result
========== ============================================================== =======
DR-01      ``+test=config`` (mixed case), gate level                      passes
DR-02      ``+test=config`` and ``+test=white``, gate level               pass
DR-03      Bank-demand analysis of the model. No netlist run applies.     --
DR-04      ``+test=config``, gate level                                   passes
DR-05      ``+test=config``, gate level                                   passes
DR-06      ``+test=stalls``, gate level                                   passes
DR-07      ``+test=stalls``, gate level                                   passes
DR-08      ``+test=bist``, ``+test=reset_core``, ``+test=reset_tap``,     pass
           gate level
DR-09      ``make four-state-netlist`` on the final netlist               passes
DR-10      ``+test=config`` and ``+test=tap``, gate level                 pass
DR-11      ``make enable-activity`` on the final netlist, 98.8% of        passes
           core-clock flops behind gates
DR-12      ``+test=bist``, gate level                                     passes
DR-13      Sign-off shift-mode timing and port skew on the final layout,  pass
           ``make scan-shift`` through the eight chains
DR-14      Floorplan rules on the placed design of the same build         pass
DR-15      ``+test=config``, gate level                                   passes
DR-16      Sign-off hold at both corners in every mode, +0.139 ns worst   passes
DR-17      ``+test=literals`` and ``+test=stalls``, gate level            pass
DR-18      ``+test=config``, gate level                                   passes
DR-19      ``+test=bist``, gate level                                     passes
DR-20      ``+test=workload`` and ``+test=stalls``, gate level            pass
DR-21      ``+test=config``, gate level                                   passes
========== ============================================================== =======

The findings of the clock plan, DR-24 to DR-35, were covered on the final
layout of release 1.2 (the layout of commit 411f10d), by the whole sign-off
run recorded in commit b4d4599 and by the project's own checks in the same
build, as given in the following table.

========== ============================================================== =======
Finding    Cover on the final layout of release 1.2                       Result
========== ============================================================== =======
DR-24      Floorplan check ``frozen pins`` (0 of 372 pins off),           pass
           ``make handoff-pins`` on the hand-off LEF
DR-25      Clock map: 9 to 15 cells from ``clk`` to every sink            met
DR-26      Sign-off ``clocks`` (92 ps clock slew at the typical corner)   pass
           and ``slack`` in every mode and corner
DR-27      Sign-off ``slack`` in bist mode at both corners                pass
DR-28      Sign-off ``slack``: setup +0.666 ns worst over every path,     pass
           SRAM read paths among them
DR-29      Sign-off ``clocks`` (port skew 0.207 ns) and port paths        pass
DR-30      Sign-off shift-mode hold at both corners; ``make scan-shift``  pass
           through the eight chains on the final netlist
DR-31      ``tdo`` output setup +3.311 ns (func) and +3.494 ns (shift)    pass
           at the slow corner
DR-32      ``make scan-shift`` on the final netlist; ``+test=reset_core`` pass
           at gate level (sign-off ``gatesim``)
DR-33      Sign-off ``electrical`` and ``constrained``; core reset        pass
           recovery +3.706 ns and removal +1.247 ns at the slow corner,
           +6.396 ns and +0.378 ns at the fast corner (func)
DR-34      Power table and ``make power``: the power targets of 1.2 are   missed,
           missed and listed in ``signoff/pending``                       listed
DR-35      Clock map of the placed design: 6,636 flops, 3 latches, 48     met
           SRAM pins, 80 gates on ``clk``
========== ============================================================== =======

The findings of the power plan of release 1.3, DR-36 to DR-45, were covered
on the final layout of release 1.3 by the release build of commit
8b4947f (whole sign-off run and own checks) and by the runs named, as
given in the following table.

========== ============================================================== =======
Finding    Cover on the final layout of release 1.3                       Result
========== ============================================================== =======
DR-36      ``make equiv-previous``: 11 units equal to 1.2's RTL from any  pass
           power-up state; ``make equiv-previous-test`` fails on a
           stream-state enable without one of its terms
DR-37      ``make four-state-netlist`` on the final netlist; the first    pass
           synthesized netlist of 1.3, without the slot-flag reset,
           failed with ``pix_ready`` unknown
DR-38      ``make gating-report``: 98 gates, worst enable setup           pass
           +0.781 ns (history capture gate) at the slow corner; the
           match-result gate +5.195 ns and the selector's state gate
           +3.150 ns; sign-off setup +0.506 ns over every path
DR-39      ``make gating-report`` in func, shift and bist at both         pass
           corners: worst hold +0.281 ns (fast), none untimed;
           ``make gating-report-test`` fails 79 gates under a 2 ns clock
DR-40      Sign-off ``bench`` and ``gatesim`` (``+test=idle`` and         pass
           ``+test=bist`` at RTL and gate level); ``make equiv-previous``
DR-41      Clock map: root gate at 170.6 um, 818.4 um, 19 um from the     met
           mux; ungated branch of 82 registers, 0.234 mW at every load;
           joined registers' ways differ by up to 25 cells (open)
DR-42      ``make power-breakdown``: -1.39 mW measured at full load       met
           against -1.45 predicted, -1.64 mW on the white band against
           -1.50 (run record of 1.3, section 3)
DR-43      Power table: clock trees 5.231 mW against 5.2 (open, in        missed
           ``signoff/pending``); ``make added-cells``: 15,725 against
           15,983
DR-44      ``make power-breakdown``: history port A data pins 0.239 mW    met
           at full load against 0.625 mW in 1.2
DR-45      Sign-off ``mutants``: 29 of 30 and 19 of 20 caught; mutant     listed
           105 (a change-enable term held at 1) proved equivalent
========== ============================================================== =======

The findings on the spare cell and ECO sections of release 1.4, DR-46 to
DR-60, are covered as given in the following table. Where the cover is a
run on an ECO database, it belongs to the ECO job and is not run here, and
the finding is only fixed in the plan.

========== ============================================================== =======
Finding    Cover in release 1.4                                           Result
========== ============================================================== =======
DR-46      Block plan, sections 10.2 and 10.3 (enable widened with the    plan
           bit); the ECO job's testbench case is not run here
DR-47      Block plan, section 10.3; crossings and equiv on an ECO        plan
           netlist not run here
DR-48      Block plan, section 10.3; not run here                         plan
DR-49      ``make gating-report`` on the final layout of 1.4 gives every  plan
           gate's enable slack at both corners; the 0.5 ns cost of a
           spare is an estimate
DR-50      Block plan, section 10.3; not run here                         plan
DR-51      Sign-off slack of 1.4: setup +0.637 ns at its worst path,      plan
           every mode and corner
DR-52      Block plan, section 10.2 (a P9 loop qualifier needs new base   plan
           layers)
DR-53      ``make spare-report``: TAP registers within about 210 um of a  plan
           group; the TAP read of a new IDCODE is the ECO job's
DR-54      Block plan, section 10.3; ``make scan-shift`` on an ECO        plan
           netlist not run here
DR-55      Block plan, section 10.3                                       plan
DR-56      ``make register-twins``: 1 joined register (the kept flag);    pass
           ``make register-twins-test`` fails on the 1.3 RTL (56 bits)
DR-57      Block plan, section 10.1                                       plan
DR-58      ``make spare-report`` on the final layout: 36 groups, 1.88%,   pass
           farthest core register 198.4 um
DR-59      ``make spare-report``: every group holds the 13 kinds of the   pass
           mix, delay cell included
DR-60      Block plan, section 10.3; not run here                         plan
========== ============================================================== =======

Release 1.4.1 made the first metal-only change by the method that DR-46 to
DR-60 reviewed. The findings are covered on its final layout as given in the
following table. The runs are those of the release build of commit c0efb6a
(``make eco-signoff`` under the release bars and the own checks on the
ECO's final netlist) and ``make eco-variants`` on the patched RTL, which
builds six one-line changes of bit 20 and one of its gate enable. Where the
change did not follow the plan, the result says so.

========== ============================================================== =======
Finding    Cover on the final layout of release 1.4.1                     Result
========== ============================================================== =======
DR-46      The framing gate's enable is widened by the set term while     pass
           the flag is clear. ``make eco-variants``: without the widened
           term the run ``reset_core`` fails; the patched runs pass on
           the RTL and on the final netlist
DR-47      Sign-off ``crossings`` (8 of 8) and ``equiv`` (6,961 of 6,961  pass
           registers' next states) on the ECO configuration; the three
           used flops carry the RTL registers' names
DR-48      The flag is 66.8 um from its leaf and the synchronizer up to   missed
           131.5 um (plan: 50 um); sign-off slack in every mode at both
           corners: setup +0.637 ns, hold +0.125 ns; ``tck`` register
           skew 0.124 ns (1.4: 0.074)
DR-49      ``make eco-plan`` and ``make eco-paths``: framing gate enable  pass
           +2.44 ns estimated and +2.36 ns routed at the slow corner
           (base +4.11); the 0.5 ns estimate did not hold for a term
           from a port (DR-63)
DR-50      ``make gating-report`` on the ECO layout: worst enable hold    pass
           +0.308 ns (fast), none untimed; ``make power``: idle 3.4%,
           white band 31.4%
DR-51      Sign-off slack on the ECO layout: setup +0.637 ns at the       pass
           same path as 1.4
DR-52      Release 1.4.1 touches no P9 path                               n/a
DR-53      The IDCODE version bits are rebuilt from a spare MUX2 and a    pass
           tie at the capture term; ``make eco-bench-netlist`` run
           ``tap`` reads ``0x2B4C1001`` on the final netlist, and the
           four-state run on the netlist expects it
DR-54      The flag joins chain 2 (855 to 856 flops) about 350 um from    pass
           its leaf (DR-68); ``make scan-shift`` with the lengths read
           from the ECO netlist passes, and ``make eco-paths`` gives
           shift hold +0.39 ns at the flag and +0.26 ns at the next
           flop at the fast corner
DR-55      Release 1.4.1 adds no flop on ``vid_clk``; sign-off            pass
           ``gatesim`` passes ``+test=reset_video`` on the final netlist
DR-56      Not rerun: the ECO adds one register, which has no twin        n/a
DR-57      Sign-off ``frozen``: 0 cells resized                           pass
DR-58      ``make eco-spare-report``: 21 used spares connected, 28 whole  missed
           and 8 partial groups, the farthest core register 421.7 um
           from a whole group (``signoff/pending``); route lengths are
           in the run record of 1.4.1
DR-59      The change needed no reset default of 1 and no delay cell;     pass
           the mix held every function that the change needed
DR-60      ``make eco-points``: 2 points and 3 registers without          pass
           partner with ``scan_en`` and ``test_mode`` low and the spares
           left out; sign-off ``equiv`` and ``rtl`` pass on the patched
           RTL
========== ============================================================== =======

6. Timing exceptions and their cover
====================================

A multicycle path or a false path inside one clock rests on an argument
about the design, so each needs a proof or a simulation that asserts it. The
constraints hold no multicycle path and one false path inside one clock,
which is given in the following table with its cover.

.. list-table::
   :header-rows: 1
   :widths: 22 8 35 35

   * - Exception
     - Mode
     - Reason
     - Cover
   * - No hold check into the first stages of the TAP synchronizers
       (``u_jtag_tap.*_sync*.first_stage*/D``), ``tck`` to ``tck``
     - shift
     - Routing the ``tck`` nets moves the TAP branch against the core tree
       by more than the hold repair keeps in hand. The TAP is reset and
       held in Test-Logic-Reset by ``tms`` while the chains shift, and the
       second stages feed no scan flop and no output.
     - ``make scan-shift``: every first stage takes a random value after
       each rising edge of ``tck``, and ``scan_out``, ``tdo`` and the TAP
       state must match an undisturbed copy of the netlist in the same
       run. ``make scan-shift-disturb-test`` disturbs an observed flop
       instead and must fail

The netlist starts from unknown states, so the shift run asserts
``trst_n`` before the first edge of ``tck``, as the integration notes ask.
Test-Logic-Reset is taken as the state flops' value in reset, because
synthesis inverted them (0000 in the final layout). Outputs are compared in
the middle of each phase of ``tck``, and ``tdo`` must also be low.

The runs on the final layout of commit b428681, with the changes of this
section, give the figures in the following table. Each run has 1,796 rising
edges and 3,591 samples. A disturbed value counts as flipped when the
undisturbed copy held the other value, and as set when it held an unknown.

=========================== ===================== ======= ======= ================ =========== ======
Run                         Disturbed flops       Flipped Set     Samples changed  TAP outside Result
                                                                  (scan_out, tdo)
=========================== ===================== ======= ======= ================ =========== ======
``scan-shift``              20 first stages       12,963  10,129  0, 0             0           pass
``scan-shift-disturb-test`` last flop of chain 0  437     863     2,601, 0         0           fails
``scan-shift-disturb-test`` ``tdo`` flop          857     0       0, 1,714         0           fails
=========================== ===================== ======= ======= ================ =========== ======

Release 1.4.1 adds the first stage of bit 20's synchronizer beside the input
stage. In its release build (commit c0efb6a) ``make scan-shift`` on the
ECO's final netlist disturbed 21 first stages on 1,780 edges, flipped 14,454
values and set 8,158 where unknown, and ``scan_out`` and ``tdo`` were
unchanged in all 3,559 samples with the TAP in Test-Logic-Reset: pass. The
disturbance test failed on both observed flops, as it must.

The other false paths and bounds are not inside one clock. They lie between
``tck`` and ``clk``, which are asynchronous, or between a register and a
port that has no budget in that mode (the reset inputs, ``scan_out`` in
functional mode and the functional ports in shift mode). Their reasons are
written beside them in the constraints, and the sign-off command's crossings
and exceptions checks judge them. No simulation of the project covers them.
