.. =========================================================================
..  2026-12-24_placed_timing.rst        placed slack against routed slack
.. =========================================================================

Placed timing against routed timing
===================================

The placed design of netlist ``f4e480710247`` misses ``core_clk`` by
189.5 ps at SS with ideal clocks, while the routed block of the same
netlist meets it with +55.7 ps in the flow and +63.1 ps in sign-off.
The difference is an artefact of the flow: no setup repair runs on
placed wires before the clock tree, so the placed figure measures the
synthesized logic on real wires, not the block that is routed.

Repair by stage
---------------

The layout settings give the repair steps below.

====================  ====================================================
Stage                 Repair of setup
====================  ====================================================
floorplan             setup repair by sizing and threshold swaps only, on
                      the netlist before placement with wire load
                      estimates; it found no violation
global placement      timing-driven placement, which buffers for slew,
                      load and fanout and weights critical nets but
                      repairs no setup
placement resize      slew, load and fanout repair only (88 buffers, 85
                      cells resized)
detailed placement    none; the separate repair step after placement is
                      not part of the placement target
clock tree            the stock repair is off (``SKIP_CTS_REPAIR_TIMING``);
                      the post-tree hook hangs the macro clock pins on the
                      register tree, reads the constraints again with
                      propagated clocks and port references, and repairs
                      setup and hold at both corners
global route          setup and hold repair on global route parasitics
routed block          ECO on extracted parasitics (``eco.tcl``)
====================  ====================================================

The stock repair after the tree is off on purpose: it would run before
the macro clock pins hang on the register tree and before the port
budgets are referred to the mean clock arrival, and so repair against
the wrong clocks. The first repair of setup therefore comes after the
tree.

Worst path
----------

At placement the worst path of the lane 1 filter runs from the
correlator field of the write word (``write_word_b[25]``, correlator I
bit 1) into the correlator sum, through the 26-bit adder of the sum,
which synthesis mapped in part as a ripple chain of nine ``FAx1`` carry
stages. Each weak carry output drives a buffer that timing-driven
placement inserted::

    g_lane[1].u_lane.u_filter.write_word_b[25]  ->  ... FAx1 CON x 9 ...
        ->  g_lane[1].u_lane.u_filter.sum_corr_i[25]
    data arrival 1118.4   data required 928.9   slack -189.5 (VIOLATED)

With the tree built, before repair, the same endpoint opened the repair
table at -219.3 ps (579 failing endpoints, test pins free). The repair
then rebuilt 144 cones of logic, among them this carry chain into
majority and ``OAI21`` carry gates, resized 28,760 cells (21,662 of them
threshold swaps) and inserted 3,355 buffers. On the database after the
tree the same path meets::

    clock core_clk (launch)  445.6    clock core_clk (capture)  385.7
    data arrival            1246.5    reconvergence pessimism   +36.4
    data required           1364.3    slack                     117.8 (MET)

The table compares the two reports of the followed path, both made by
``scripts/placed_path.tcl`` with the flow's constraints at SS, 5% OCV and
placement parasitics.

==============================  ===========  =================
Stage delay (ps)                Placed       After the tree
==============================  ===========  =================
launch clock latency            0 (ideal)    445.6
clock to QN                     92.8         82.0
logic and wires                 1025.6       718.9
  ``FAx1`` carry stages         9            1
capture clock latency           0 (ideal)    385.7
reconvergence pessimism         0            +36.4
uncertainty                     -30.0        -30.0
library setup                   -41.1        -27.9
slack                           -189.5       +117.8
==============================  ===========  =================

The tree costs the path 23.5 ps (the capture register is behind a second
clock gate and is clocked 59.9 ps before the launch register, less the
pessimism removed), and the repair gains 306.7 ps in the logic. After the
tree the worst register path of ``core_clk`` is +3.4 ps, in the lane 3
peak detector's squares. The flow's stage table gives -58.4 ps there for
the test pins left free, on ``scan_en`` into a clock gate's test enable,
a path that both sign-off modes hold constant; in functional mode it
gives +3.4 ps. The routed block then reached +55.7 ps in the flow and
+63.1 ps in sign-off, on the lane 2 peak detector's squares.

Figures
-------

The figures of the netlist through the stages are in the table.

=========================  ===========  ===========================
Stage                      Setup (ps)   Source
=========================  ===========  ===========================
placed, ideal clocks       -189.5       ``scripts/placed_path.tcl``
tree built, no repair      -219.3       repair table, clock tree log
after the tree's repair    +3.4         ``scripts/placed_path.tcl``
routed, flow extraction    +55.7        flow stage report
routed, sign-off           +63.1        sign-off ``slack``
=========================  ===========  ===========================

The placed figure stays in the run table as a measure of the synthesized
logic on placed wires. It says nothing of the routed block, and a limit
on it can be met only by adding a setup repair at placement. Not
checked: the followed path on the routed block, whose slack lies outside
the worst paths that the sign-off reports list.

Netlist after the gap fix
-------------------------

The same holds for netlist ``465ac621a601``, which has the peak
detector's gap fix and the third synchronizer stages. Placed with ideal
clocks it misses by 448.1 ps, in lane 1's filter on the power sum
accumulator (``sum_power_delay[0]`` to ``sum_power_delay[37]``), a chain
of five ``FAx1`` carry stages loaded by placed wires of about 10 fF. The
flow's stage report of the routed block gives +30.6 ps in functional
mode (``make flow-stage STAGE=6_final``). Synthesis placed its cells
differently from the earlier netlist, so the worst placed path moved;
the repair after the tree closes it as before.
