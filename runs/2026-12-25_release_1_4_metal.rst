.. =========================================================================
..  2026-12-25_release_1_4_metal.rst    metal-only change of release 1.4
.. =========================================================================

Release 1.4 metal change
========================

Release 1.4 refuses writes to read-only registers with ERROR and reads
``ID`` 0x54524B02, made on the metal layers of the routed 1.3 block
(specification 6.10). The base is the 1.3 database rebuilt from the
committed files: its netlist is ``85848b434f7e`` again and its routed DEF
has the sha256 that release 1.3 records (``8f604172...56e5664``). The
figures below come from ``make eco-final``, the sign-off runs of the
ECO configuration named with each, ``make eco-timing`` and the spare
check.

.. image:: ../doc/layout_metal_1_4.png
   :width: 320

The picture shows the register slave's corner of the routed block (0 to
24 um by 4 to 38 um): the five spare gates of group ``regs_03`` and the
two exchanged revision ties in magenta, and the 14 rerouted nets in
yellow.

Patch
-----

``eco/metal_1_4.tsv`` holds the patch, 20 connections on 14 nets, each
with its reason. It was derived by hand from the RTL difference and the
1.3 netlist, in which ``error_wait`` loads an AND3 of the transfer, the
unmapped term and the reset (``_068201_``), and ``write_phase`` the
mapped write (``_068199_``). The spares are those of the nearest group,
3.2 um from the cells they join, on paths with about 0.8 ns of setup
slack. The table gives the nets and how each was routed.

======================================  =========  =====================================
Net                                     Treatment  Change
======================================  =========  =====================================
``net25249``, ``net24549``,             branch     ``haddr[2]`` to ``haddr[5]`` after
``net24542``, ``net24547``                         their hold buffers gain a spare input
``_068199_``                            branch     the mapped write gains the AOI22's
                                                   A1 and B1
``_068201_``                            route      the 1.3 refusal term leaves the
                                                   registers for the inverter
``eco_low_bits_zero``,                  route      new, between the five spares
``eco_read_only_low``,
``eco_read_only_write_n``,
``eco_unmapped_n``
``eco_refused``                         route      new, the NAND2 into ``error_wait``
                                                   and the OR of ``error_resp``
``spare_regs_03_low``                   route      the group's input tie loses ten pins
``u_regs.g_revision[0].u_bit.value``,   route      each takes the tie of the other bit
``u_regs.g_revision[1].u_bit.value``
======================================  =========  =====================================

Three findings shaped the patch:

- The first took the address bits from their input buffers. Hold at FF
  into ``error_wait`` read +8.7 ps by the flow's extraction (1.3:
  +16.9 ps), through ``haddr[5]``, the AOI22 and the NAND2 alone. Taking
  each bit after its first hold buffer, where ``data_addr`` takes it,
  gave +23.3 ps at sign-off's extraction, and the branches no longer
  touch ``net2506``, which jogs on M5.
- The revision moved to the neighbours ``spare_revision_0`` and
  ``spare_revision_1`` first. Sign-off's frozen check counts a cell only
  while one of its pins is connected, and read 2 cells added and 2
  removed although the DEF's components were unchanged::

      PASS  frozen  17 of 17 items passed
      figures: cells_added 2, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 14

  Bits 0 and 1 now exchange their ties, 0.3 um apart, which reads 0 of
  each and leaves the neighbours free.
- The patched database, made from the DEF, lacked the base's routing
  layer range, and its LEF abstract blocked only slivers of the signal
  layers (the view check failed seven items); the ECO stage now carries
  the range and the routing obstructions over from the base database.

Routing and masks
-----------------

In a scratch session on the base DEF, every net that the patch leaves
alone is made special with its wiring as fixed shapes within 20 um of
the touched pins, and the touched nets are routed on M2 to M4. A net
that only gains pins keeps its wiring and gains a branch from its old
pin nearest the new ones. The router ended with 12 markers, each
between a branched net and its branch where the scratch session splits
one net in two; the patched DEF joins them, and sign-off's router check
of the patched block found none. The patched DEF is the base DEF with 9
net entries replaced or extended and 5 added, so the components,
special nets and every other net stand byte for byte as in 1.3.

The frozen check of the ECO configuration compares M5 to M9 and V4 to
V9 with the base and found no change on any of them, and the base
layers (every cell and fill cell in its place) unchanged. The masks that
the change needs are M1 to M4 and V1 to V3. The routing of the change laid 54 um of new
wire (2 um on M2, 21 um on M3, 30 um on M4) and 100 vias (33 V1, 33 V2,
34 V3), all in the register slave's corner.

The change built in the working tree and from scratch in a clean clone
of ``9a866ba``, both at 8 threads, gave the same routed DEF (sha256
``81aae26b70a95aec...``), on a base whose DEF had release 1.3's sha256
in both; builds of the earlier revision scheme gave ``faa3e0be...``
three times.

Timing
------

The table gives the changed registers' worst slack from ``make
eco-timing`` (parasitics and constraints of the record runs of 1.3 and
1.4), in ps.

==========================  =============  =============  ============  ============
Register                    Setup SS, 1.3  Setup SS, 1.4  Hold FF, 1.3  Hold FF, 1.4
==========================  =============  =============  ============  ============
``error_wait``              943.5          845.1          16.9          23.3
``error_resp``              907.9          818.8          29.4          35.7
``write_phase``             906.2          876.0          16.0          24.9
==========================  =============  =============  ============  ============

Each spare on its worst setup path, against the spare model of
specification 6.9 at its distance from its driver (the model's INVx2
driver, then the real one), in ps::

    Spare     Driver     um  wire in  cell  wire out  driver +   sum  model  own
    NOR2x2    BUFx2     4.8      0.8  11.6       0.1      12.2  24.8   24.7  24.4
    XOR2x1    NOR2x2    1.1      0.1  22.0       0.2       0.0  22.2   31.8  29.1
    AOI22x1   AND3x1    6.3      1.0  19.3       0.3      21.0  41.5   33.9  44.8
    INVx3     AND3x1    5.0      0.6  12.8       0.6       4.9  19.0   18.0  28.7
    NAND2x2   AOI22x1   1.1      0.3  18.6       0.4       0.0  19.3   21.8  23.9

The model holds within 1 ps behind x2 drivers and under-reads by 7.6 ps
behind the ``AND3x1`` of ``write_d``; with the real driver it reads above
the timer for all but the NOR2 (0.4 ps). Specification 6.9 and 6.10 now
hold D for x2 drivers or stronger and ask for a rerun with a weaker
driver. The revision ties are constants and start no path.

Sign-off
--------

The whole ``--record`` run of the ECO configuration, on the working tree
at commit ``9e40710``, passed::

    PASS  frozen       17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  goals        12 of 12 items passed
    PASS  faults       13 of 13 items passed
    SIGNOFF PASS trs_tracker_eco: 31 passed; not applicable: antenna, levels, record

A clean clone of the release commit ``9a866ba``, with the locked limits
beside it, was built from scratch by ``make kit`` and ``make signoff``
(84 min at 8 threads). Its base DEF had release 1.3's sha256, its
patched DEF the working tree's, and the release run passed with the
same figures::

    PASS  lock         1 of 1 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS trs_tracker_eco: 32 passed; not applicable: antenna, levels
    figures: power_mw=9.5011  (idle, make signoff-idle)

The table compares its figures with those of the 1.3 record run. The
functional setup, hold, skew and drop are those of 1.3. The shift setup
is 1.7 ps less on the same ``scan_en`` path into a ``fab_clk`` clock
gate, whose cells, loads and wire delays are unchanged: sign-off's port
budget takes another reference register, whose clock arrives 1.7 ps
later. The five spares add under 0.01 mW.

==============================  ==========  ==========
Figure                          1.3         1.4
==============================  ==========  ==========
functional setup, SS            +88.9 ps    +88.9 ps
shift setup, SS                 +35.5 ps    +33.8 ps
hold, FF                        +8.6 ps     +8.6 ps
port skew                       13.9 ps     13.9 ps
static drop                     0.97%       0.97%
workload power, TT              89.931 mW   89.932 mW
outside the macros              19.630 mW   19.631 mW
idle power, TT                  9.501 mW    9.501 mW
wire length                     684,255 um  684,283 um
vias                            873,491     873,545
==============================  ==========  ==========

The idle figure of 1.4 is from ``make signoff-idle`` on the patched
layout. Not run for this record: a second metal change, and the scan
capture of the new logic, since the project has no test patterns
(specification 6.5).
