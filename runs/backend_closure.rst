.. ===========================================================================
.. backend_closure.rst : ports, slew, hold and overflow after the first route
.. ===========================================================================

==========================================
Closing ports, slew, hold and overflow
==========================================

1. Cause
========

The first routed design (``runs/backend_first.rst``, run 2) failed sign-off
on one hold path from ``pix_valid`` into the root gate's enable register,
two shift-mode hold paths into the TAP's synchronizers, 743 slew misses and
28 unbuffered input ports, and its global route overflowed the adjusted
capacity by 10,531 tracks. The overflow lay where the traffic of the history
banks heads east to the crossbar and matchers: in the gaps between the two
macro columns and at the west end of channel B, about 150 to 160 nets a gap.

2. Runs
=======

Eight runs were made in a separate layout folder while a whole sign-off run
read the first design. Their figures, from the flow's own extraction at the
slow corner, are given in the following table (adjustments for Metal2,
Metal3, Metal4 and Metal5).

=== ================================================ ============== ========== ================= =====================
Run Change                                           Overflow       Setup WNS  Hold slow / fast  Slew misses, DRC
=== ================================================ ============== ========== ================= =====================
1   port buffers, repairs, shift scenes; 0.40/0.30   3,986 tracks   +0.661     +0.111 / +0.100   not routed
2   density 0.62 to 0.45; 0.25/0.30                  1,916 tracks   +0.460     +0.128 / +0.100   not routed
3   0.10/0.15/0/0                                    1 after repair not routed                   not routed
4   full reroute after repair                        0              -0.139     +0.038 / +0.023   37, 0
5   20% slew margin, 0.15 ns hold margin             0              +0.201     +0.056 / +0.030   27, 0
6   second hold repair after the full route          11 tracks      not routed                   not routed
7   shift false path, tree rebuilt                   1 track        not routed                   not routed
8   0.05/0.10/0/0                                    2 tracks       not routed                   not routed
=== ================================================ ============== ========== ================= =====================

3. Result
=========

Port buffers cured the ``pix_valid`` hold path (+0.056 ns after routing),
repair after the tree and at global route took the slew misses from 743 to
27, and hold is now repaired in the shift scenes too. Routing the tck nets
still cost the TAP synchronizers about 0.08 ns in shift mode, and their
hold checks were dropped with a written argument. Soft blockages in the
channel mouths, routability-driven placement, lower density, another seed
and 80 um column gaps did not remove the overflow; the outcome flipped
between 0 and 11 tracks with small changes, so the channels are at capacity.
The next round widens them with the frozen outline's extra height.
