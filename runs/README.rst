.. =========================================================================
..  README.rst                          run table of the tracker block
.. =========================================================================

Run table
=========

Each row is one run of the flow that decided something, with its netlist
(the first 12 hex digits of its sha256) and the stage it reached. Setup is
the functional mode's at SS with 5% OCV in the flow's constraints, hold at
FF; times in ps, TNS in ns, area of the standard cells in um2. Placement rows have ideal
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
2026-12-24  b921d388c0b7  3_place     -207.3   -2.42    --      --        --     --
2026-12-24  b921d388c0b7  5_1_grt     +19.7    0        +10.0   0         --     16,079
2026-12-24  b921d388c0b7  6_final     +41.7    0        +10.1   0         0      16,080
2026-12-24  465ac621a601  3_place     -448.1   -9.27    --      --        --     --
2026-12-24  465ac621a601  6_final     +30.6    0        +10.1   0         0      16,379
2026-12-24  28962d80562b  eco final   +30.5    0        +10.1   0         0      --
2026-12-24  68f5559f2b50  eco final   +30.5    0        +10.1   0         0      --
2026-12-25  c570751c2407  5_1_grt     --       --       --      3         --     --
2026-12-25  (M2-M4 .22)   5_1_grt     --       --       --      2         --     --
2026-12-25  c570751c2407  6_final     +61.6    0        +10.2   0         0      16,324
2026-12-25  85848b434f7e  3_place     -207.5   -2.33    --      --        --     --
2026-12-25  85848b434f7e  5_1_grt     +19.6    0        +10.1   0         --     16,472
2026-12-25  85848b434f7e  6_final     +18.8    0        +10.1   0         0      16,473
2026-12-25  (rows cut)    5_1_grt     +55.1    0        +10.0   0         --     16,504
2026-12-25  85848b434f7e  6_final     +58.1    0        +10.1   0         0      16,504
2026-12-25  (gates on)    6_final     +96.0    0        +10.3   0         0      16,507
2026-12-25  (pins swap)   6_final     +17.8    0        +10.1   0         0      16,464
2026-12-25  (margin 60)   6_final     +58.3    0        +10.2   0         0      16,465
2026-12-25  (ECO 90)      6_final     +78.3    0        +10.2   0         0      16,482
2026-12-25  (metal 1.4)   6_final     +78.3    0        +10.2   --        0      16,482
2026-12-25  (1.5 first)   6_final     +63.8    0        +10.1   0         --     17,820
2026-12-25  (collars      3_1 place   --       --       --      --        --     --
            kept)
2026-12-25  (spares 32)   6_final     +92.1    0        +10.2   0         --     18,431
2026-12-25  (soft block)  6_final     +95.0    0        +10.1   0         --     18,429
2026-12-25  (regs -3 um)  6_final     +91.8    0        +10.1   0         --     18,196
2026-12-25  197666b82ba6  6_final     +91.3    0        +10.1   0         0      17,967
2026-12-26  fb7beb0c653a  5_1_grt     --       --       --      6         --     --
2026-12-26  fb7beb0c653a  5_1_grt     --       --       --      2         --     --
2026-12-26  (M6 .10)      6_final     +79.2    0        +10.1   0         0      --
2026-12-26  197666b82ba6  6_final     +83.1    0        +10.0   0         0      17,917
==========  ============  ==========  =======  =======  ======  ========  =====  ========

The records beside this file give cause and fix of the runs that changed
the design: the tap count from trial synthesis, the synthesis margin
and RTL pipelining judged at placement, and the sign-off run of the
block of netlist ``f4e480710247``, whose own timing (+63.1 ps setup, +10.0 ps hold) differs
from the flow's by its extraction. The routed runs are described in
the record of the first routed block. Netlist ``b921d388c0b7`` has the
peak detector's gap fix, and ``465ac621a601`` also the third
synchronizer stages; the record of the sign-off after the gap fix gives
its whole run (+44.8 ps setup, +9.8 ps hold), and the placed-timing
record explains the placed misses. The release 1.0 record gives the
runs made on the release commit and their comparison with the README.
The ECO record gives the 1.1 edit of the routed 1.0 block, its goals
and its timing against 1.0. Its first database (netlist
``28962d80562b``) clocked the new ``TAG_CLEARED`` registers from a
register leaf, 50.7 ps after the mean arrival of the port registers,
which sign-off's ``clocks`` refused; the second (``68f5559f2b50``)
clocks their gate from the clock-gate level of the tree and is the one
that 1.1 signs off. The release 1.1 record gives the sign-off runs of
the 1.1 commit in a clean checkout. The idle baseline record gives the
idle power of 1.1, and the release 1.2 power record the power groups
before and after the clock gating of 1.2; its netlist ``c570751c2407``
first left gcell edges one track over below the report band's entry,
with the stock reserve and with a smaller one on M2 to M4, until the
band's blockage reached deeper. Netlist ``85848b434f7e`` is release 1.3
with the revision ties; the release 1.3 spare record gives its layouts.
The first kept rows in the macro channels, where 3,388 cells stood
farther than 20 um from a spare, and its functional setup was 18.8 ps by
the flow's report; the second ends the channel rows 12 um from the open
end. The next four change the spare gates' enables, so that the spare
flops load outside test mode, and then the setup repair's margins; the
last, with the routed block's repair at 90 ps, is the one that 1.3
signs off (+88.9 ps functional setup at sign-off). The last row is the
metal change of release 1.4 on that block, rebuilt from the committed
files with the same DEF; the release 1.4 record gives the patch, its
routing on M2 to M4 and its timing against the spare model. Its first
patch took the address bits ahead of their hold buffers (hold at FF
+8.7 ps into ``error_wait`` by the flow's extraction), and its first
revision used the neighbour ties, which the frozen check counted as
cells added and removed.

The last six rows are release 1.5, a new layout with the memory test and
the macro boundary scan; the release 1.5 record gives them. The first
netlist had its collars flattened by synthesis, and the structural count
found no separate functional driver for 12 macro inputs. With the
collars kept, the spare placement found no room for a group in lane 3
near the report band entry and stopped at the first placement. A wider
search placed the groups but left cells 21.7 um from a spare beside the
entry's soft blockage; with spares allowed in soft blockages one core
register of the register slave's band stood 20.5 um from a core spare
flop, until those groups were placed 3 um nearer. That layout passed
every check of the project, and its whole sign-off run failed the power
outside the macros (21.50 mW against 20.66) and the planted fault of
the structural count, whose copy of the project lacked the larger
Liberty files. Netlist
``197666b82ba6`` keeps the expected word in three flops a collar and is
the one that 1.5 signs off (+98.2 ps functional setup at sign-off).

The last four rows lay out the same RTL with the shift mode's scan
enable timed into the ``fab_clk`` registers; the record of the scan
enable gives them. Netlist ``fb7beb0c653a`` came from functional
constraints whose crossing exceptions named every register, which kept
synthesis from inferring clock gates; its layouts left gcell edges one
track over, and the one routed with a tenth of M6 kept back was set
aside with its netlist. The functional constraints name the clocks
again, synthesis gives ``197666b82ba6`` again, and its new layout is the
one signed off (+97.6 ps functional setup at sign-off).
