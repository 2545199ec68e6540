Outline 1: release 2.0's outline at 53%, judged at global route
===============================================================

Release 2.0 takes the RTL of release 1.2 through the whole flow. The outline of releases 1.0 to 1.2 was sized at the first RTL freeze for a netlist of about 65,000 cells. Register-level clock gating later took about 9,800 cells out, and the starting utilization fell to 51.01% against the 53% target. For 2.0 the outline is sized again from 2.0's own synthesized netlist, and the locked limits now hold the die to a band around it (3,615,000 to 3,655,000 um2).

The floorplan script derives the core from the netlist's cell area, with each flop at its scan twin's area, and the macro area, over 53%. It used to round the core up to whole rows and sites, which on this netlist gave 352 rows and 52.85%, one row short of the target. It now rounds to the nearest row and site, so the figure lands within half a row of 53%. The floorplan log of the derivation (commit 398cd4c with the outline left free)::

   Cells 789115 um2 (6247 flops, scan adds 90676 um2), macros 1000687 um2
   Outline 2694.24 x 1349.46 um, core 2674.08 x 1326.78 um, utilization 53.00%
   Channels: rd 558.5 um, px 558.5 um, east column 151.0 um each

The settings then fix that outline. The macro arrangement is unchanged: the north row, the east column and the south row move with the core's edges, the east column's pin channels shrink from 159.8 um to 151.0 um, and the rd and px channels from 607.0 um to 558.5 um. The floorplan check read 53.00% at the start of placement and passed every macro, channel, pin and chain rule. The spare step placed 68 banks on the 200 um grid and one more for reach, and the worst register lies 139.5 um from a bank (release 1.1: 67 banks, 143.8 um).

The whole flow to GDS took 2 minutes 33 seconds at four threads. Global route and the final stage against release 1.1's base, which release 1.2's fix left unchanged but for 6 ps (the flow's own reports, aged corners, estimated wires at global route and the router's extraction at the end):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 base
     - release 2.0
   * - global-route overflow
     - 0
     - 0
   * - placed wire length (HPWL before routing)
     - 3,095,571 um
     - 3,083,321 um
   * - setup WNS at global route, ``slow_1p08V_125C_aged``
     - +0.641 ns
     - +0.646 ns
   * - hold WNS at global route, ``fast_1p32V_m40C_aged``
     - +0.149 ns
     - +0.145 ns
   * - setup WNS after routing, ``slow_1p08V_125C_aged``
     - +0.661 ns
     - +0.655 ns
   * - hold WNS after routing, ``fast_1p32V_m40C_aged``
     - +0.128 ns
     - +0.092 ns
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - cells after routing
     - 67,834
     - 67,997
   * - standard-cell area after routing
     - 996,006 um2
     - 999,709 um2

Global route found no overflow on any layer, so the router wrote no congestion report. The picture by unit (``runs/hdr_merge_units.png``, now of release 2.0) places the units as release 1.2 did: the lanes west of the middle between the two rows, the fitter east of them and in the channel between ``u_lb_lg`` and ``u_fb_lg``, the solver along the east column's middle channel. The lanes spread a little further west into the room that the shorter rd and px channels leave. With these figures near release 1.2's, detailed routing went ahead in the same run, and the whole sign-off followed as run signoff-2.

The hold margin after routing fell by 36 ps at the aged fast corner, where the flow's own figure was +0.128 ns for release 1.1. Sign-off's figure, with extracted wires at all five corners, is in run signoff-2.
