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
engine. The notch holds no cell, row, pin, signal wire or supply strap of
the block, and every metal layer from M1 to M9 carries a routing
obstruction over it in the block's abstract. The core area of the L is
42,168 um2.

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
allowed for when the tree above it is balanced. The insertion delay of
each tree is given in the run record of the routed block.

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
