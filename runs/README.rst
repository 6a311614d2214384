.. =========================================================================
..  README.rst                          run table of the tracker block
.. =========================================================================

Run table
=========

Each row is one run of the flow that decided something, with its netlist
(the first 12 hex digits of its sha256) and the stage it reached. Setup is
at SS with 5% OCV in the flow's constraints, hold at FF; times in ps, TNS
in ns, area of the standard cells in um2. Placement rows have ideal
clocks. A dash is a figure the run did not give.

==========  ============  ==========  =======  =======  ======  ========  =====  ========
Date        Netlist       Stage       WNS      TNS      Hold    Overflow  DRC    Area
==========  ============  ==========  =======  =======  ======  ========  =====  ========
2026-12-23  85fa2d89830a  3_place     -307.2   -29.25   --      --        --     --
2026-12-23  (derate .15)  3_place     -295.2   -32.48   --      --        --     11,834
2026-12-23  (wires 1.5)   3_place     -354.0   -29.60   --      --        --     12,178
2026-12-23  b4330d1003f1  4_cts       -93.3    -3.84    +5.0    --        --     14,594
2026-12-24  b4330d1003f1  5_1_grt     +6.4     0        +10.0   0         --     14,702
2026-12-24  b4330d1003f1  6_final     +16.7    0        +7.2    0         0      14,702
2026-12-24  194ec3a880fa  6_final     -13.2    -0.98    +12.3   1         0      16,361
2026-12-24  194ec3a880fa  6_final     +24.7    0        +10.1   0         0      16,060
2026-12-24  f4e480710247  3_place     -189.5   -1.58    --      --        --     --
2026-12-24  f4e480710247  5_1_grt     --       --       --      0         --     --
2026-12-24  f4e480710247  6_final     +55.7    0        +10.1   0         0      16,048
==========  ============  ==========  =======  =======  ======  ========  =====  ========

The records beside this file give cause and fix of the runs that changed
the design: the tap count from trial synthesis, the synthesis margin
and RTL pipelining judged at placement, and the sign-off run of the last
row's block, whose own timing (+63.1 ps setup, +10.0 ps hold) differs
from the flow's by its extraction. The routed runs are described in
the record of the first routed block.
