.. =========================================================================
..  integration.rst                     notes for chip integration
.. =========================================================================

=================================
TRS Path Tracker Integration
=================================

1 Outline and pins
==================

The block is an L. Its bounding box is 240 x 240 um, and its upper-right
quarter, from (120, 120) to (240, 240) um, is the notch for the IFFT
engine. The core of the L is 42,137 um2, of which cells take 14,718 um2
after placement and the 16 macros 8,427 um2, so utilization over the L is
54.9%. The notch holds no cell, row, pin, signal wire or supply strap of
the block, and every metal layer from M1 to M9 carries a routing
obstruction over it in the block's abstract.

The pins lie on the edges that face their partners.

===========================================  ==============  =========
Pins                                         Edge            Layer
===========================================  ==============  =========
``prof_*``                                   notch's inner   M4
                                             vertical edge,
                                             x = 120 um
``rpt_*``                                    bottom, left    M5
                                             half
``core_clk``, ``core_rst_n``                 bottom, under   M5
                                             the inner
                                             corner
``h*``, ``fab_clk``, ``fab_rst_n``,          left            M4
``test_mode``, ``scan_en``, ``scan_*``
VDD, VSS                                     M9 straps       M9
===========================================  ==============  =========

The flow writes the exact pin order with the block's abstract.

2 Clocks and resets
===================

``core_clk`` and ``fab_clk`` are asynchronous and have their own trees
inside the block. The port budgets count from the mean clock arrival at
the block's port registers, so the block's insertion delay must be
allowed for when the tree above it is balanced. The table gives the
insertion delay at the registers of the routed block of netlist
``f4e480710247``, extracted, from the project's clock report.

==========  ======  =========  ========  ========  ========  ===========
Clock       Corner  Registers  Min (ps)  Mean      Max       Skew (ps)
==========  ======  =========  ========  ========  ========  ===========
core_clk    SS      21,353     370.4     384.5     399.4     29.0
core_clk    FF      21,353     208.1     219.4     230.5     22.5
fab_clk     SS      250        220.4     224.6     227.2     6.8
fab_clk     FF      250        117.5     120.8     123.5     6.1
==========  ======  =========  ========  ========  ========  ===========

The port registers lie within 10.1 ps of the mean, and no register clock
pin has a slew over 49.3 ps. The SRAM clock pins arrive 33 to 50 ps
before the mean at SS, but two tap macros of lane 3, which arrive 6 to
11 ps after it.

``core_rst_n`` may be asserted at any time; the block synchronizes it.
``fab_rst_n`` must be released on a ``fab_clk`` edge with the AHB
master's reset. Both clocks must run while either reset is asserted. The
minimum reset lengths are in the specification, section 6.1.

3 Power
=======

The supply pins are the M9 straps of VDD and VSS. The static drop within
the block must stay within its share of the 2.5% limit, taken with 4 mW
for each 256x64 macro and 2.5 mW for each 256x32 macro. The drop above
the block adds to it.

4 Test
======

Scan has 16 chains: 15 on ``core_clk`` and one on ``fab_clk``, each with
its own ``scan_in`` and ``scan_out`` pin. The flops of ASAP7 have only an
inverted output, so a chain inverts its data once a flop; the chain
record of the flow gives each chain's length and the polarity at its
output. The core reset register is a scan flop. In ``test_mode`` the
macros are held disabled.
