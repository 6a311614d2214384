.. =========================================================================
..  2026-12-24_first_routed_block.rst   clock tree, routing and sign-off probe
.. =========================================================================

First routed block
==================

The placed design of netlist ``b4330d1003f1`` (24 taps, before the RTL
pipelining of the lane sums, status and products) was taken through the
clock tree, global and detailed routing, fill and GDS. The first tree,
built by the stock settings with the SRAMs on their own macro tree, gave
macro clock pins with up to 226 ps of slew and gated registers with
137 ps; setup after the tree was -93 ps. The clock script then hung the
SRAM clock pins on the register tree with buffers of its own, built the
tree from BUFx12 and BUFx8 on M5 wires with a skew bound of 30 ps, and
read the constraints again before repair. After repair at both corners
setup closed at global route (+6.4 ps) with no overflow, and the routed
block had +16.7 ps of setup at SS, +7.2 ps of hold at FF and no router
violation. The scripted ECO found nothing to repair.

Sign-off was then run on that routed block for the timing, layout and
deck groups and for structure and crossings. The run's lines were::

    PASS  placement    4 of 4 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: htrans[0]
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 4011 crossings with no [[crossing]] entry
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=0.021422 hold_slack_ns=0.008954 power_mw=118.7

``htrans[0]`` is left unread on purpose, since a slave without wait
states treats NONSEQ and SEQ alike; it is now listed with that reason.
The crossings were the configuration and status exchanges, now listed
with their schemes, and the raw core reset, which synthesis had spread
into the logic of 4,011 flops through the test bypass of the reset
synchronizer. A register behind the bypass still left the pin in that
register's cone through a consensus term of the mux, so the bypass was
removed: the reset register is a scan flop, and scan sets the core reset
without it.

The netlist ``194ec3a880fa`` with the pipelined lane sums, status and
products first routed with one M3 edge over at the report band's corner
and -13 ps of setup; a soft blockage at the band's entry removed the
overflow, and the block routed with +24.7 ps of setup, +10.1 ps of hold
at FF and no router violation. A whole sign-off run of that block was
stopped after its first checks (placement, size, structure, design, grid,
equiv and lvs passed) when the reset crossing failed, so that the fix
could go into the next netlist.
