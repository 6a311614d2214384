.. =========================================================================
..  2026-12-24_eco_1_1.rst              statistics clear ECO of release 1.1
.. =========================================================================

Statistics clear ECO
====================

The statistics clear of specification 6.7 was made as an edit of the
routed 1.0 database (netlist ``465ac621a601``). The figures below come
from the ECO database of commit ``6f5ec97`` and the whole sign-off run
of the ECO configuration on it (out folder ``eco_record``), unless a
line names another run. ``eco/plan_stats_clear.py`` finds the edit on
the routed 1.0 netlist, ``eco/stats_clear.tcl`` applies it, places the
new cells with every 1.0 cell locked, routes the nets whose pins changed
and puts the fill back, and the flow's last stage then extracts the
block, repairs the paths that miss and writes the GDS. The patched RTL,
synthesized by the same script, gave netlist ``17d0af06812d``, against
which equivalence proves the ECO netlist ``68f5559f2b50``.

Edit
----

The table gives the edit against the goals of the ECO configuration,
from its sign-off ``frozen`` and ``goals`` checks.

=====================  =======  ======  =====================================
Figure                 Goal     Result  Content
=====================  =======  ======  =====================================
cells added            400      369     16 scan flops, 1 clock gate, 240 AND
                                        gates before counted bits, 18 OR
                                        gates on clock gate enables, 24
                                        clear buffers, 45 control and read
                                        gates, 25 buffers of the flow's last
                                        repair
cells moved            0        0
cells removed          0        0
cells resized          none     0
nets rerouted          1,500    716     656 nets with changed pins, and the
                                        repair's and router's own
=====================  =======  ======  =====================================

The first trial placed each new gate at the mean of all cells it joins.
An OR gate in front of a clock gate then sat halfway to its clear
buffer, and the enable of ``clockgate$_277`` kept +27.5 ps at SS against
+44.8 ps before. Gates in front of a register or clock gate now start on
that cell, and clear buffers at the mean of the cells they serve, which
gave back the whole margin. The first trial also put all 11 core flops
at the end of chain 4, which the floorplan check refused as unbalanced;
each new flop now ends the shortest chain of its clock (chains 0 to 5
and 10 to 14 grow by one, chain 15 by five).

The first whole sign-off run (commit ``9642d74``, out folder
``eco_full``) failed ``clocks`` alone: the new clock gate of
``TAG_CLEARED`` took its clock from the register leaf of ``cfg_apply``,
so its four registers were clocked 50.7 ps after the mean arrival of
the registers at ports (limit 50 ps, ``u_regs.tag_cleared[0]`` at
443.6 ps against a mean of 393 ps). The gate now takes its clock from
the tree net that feeds the nearest 1.0 clock gates of ``core_clk`` and
no register, one level above the leaves, as every 1.0 clock gate does;
the port skew is 18.1 ps. Its enable then met its clock 70 ps earlier:
at global route it read -82.5 ps, and the flow's last stage read
-67.1 ps on it after routing and put 25 buffers on the paths from the
core reset register into it, after which the flow read +30.5 ps on the
block and sign-off reads +234.4 ps on that enable at SS.

Timing
------

The table compares sign-off timing of the 1.0 database, under the same
constraints, with that of the ECO database.

=====================  ===========  ===========  ===========================
Check                  1.0          ECO          Worst path after the ECO
=====================  ===========  ===========  ===========================
setup, func, SS        +44.8 ps     +44.8 ps     ``g_lane[3]`` filter stage
                                                 3 to stage 4, untouched
setup, shift, SS       +23.8 ps     +20.1 ps     ``scan_en`` to
                                                 ``u_regs.status_copy[86]``
hold, FF               +9.8 ps      +9.8 ps      ``g_lane[2]`` tap delay,
                                                 untouched
clock skew, func SS    --           33.1 ps      sign-off ``clocks``
port skew, func SS     --           18.1 ps      sign-off ``clocks``
=====================  ===========  ===========  ===========================

The one touched path that lost margin is ``scan_en`` into the fabric
registers in shift, from +23.8 ps to +20.1 ps. The new fabric flops add
five test-enable loads to the nets that reach ``status_copy``, and the
repair buffers of the last stage sit on the same scan-enable tree. The
router left no violation.

Sign-off lines
--------------

The whole run of the ECO configuration with ``--record`` (60.8 minutes
on 10 cores, out folder ``eco_record``) gave SIGNOFF PASS with 31
checks passed; antenna (the kit has no rules), levels (no hardened
block) and record (figures written, not compared) were not applicable.
Its lines for the edit and the function::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  bench        16 of 16 items passed, 381 s
    PASS  equiv        6 of 6 items passed, 545 s
    PASS  crossings    9 of 9 items passed, 562 s
    PASS  slack        36 of 36 items passed, 574 s
    PASS  frozen       5 of 5 items passed, 596 s
    PASS  clocks       16 of 16 items passed, 1676 s
    PASS  gatesim      24 of 24 items passed, 3000 s
    PASS  drc          3 of 3 items passed, 3049 s
    PASS  mutants      2 of 2 items passed, 3126 s
    PASS  rtl          7 of 7 items passed, 3128 s
            note: not a full proof: 1274 of 65910 compare points rest on
            20000 random cycles
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 504 s
    SIGNOFF PASS trs_tracker_eco: 31 passed; not applicable: antenna, levels, record

The fault moves one 1.0 cell in the ECO script, and ``frozen`` fails on
it. Power reads 117.8 mW and static drop 0.93%, as for 1.0. The ``size``
check reads the patched RTL's own synthesis, 78,421 cells against
80,907 of 1.0: a fresh synthesis maps the logic anew, while the ECO
layout holds every cell of 1.0 and the 369 added.

The bench of the patched copy ran ``--only lock,design,bench`` and
passed 16 of 16 items, all twelve runs. It times each clear from the
ports: it knows only that the clear acted between its write and the read
of ``PENDING`` at 0, and counts the events between them as either side.
An earlier form bound a probe into the register slave to see the clear
cycle, which the design check refuses. Run on the 1.0 RTL, the bench
fails in four runs (out folder ``rtl10/run_ports``)::

    fail run/test=workload: BENCH FAIL: STATUS.TAG_CLEARED 0 after the clear of tag 3
    fail run/test=dense: BENCH FAIL: ABSORBED 65535, expected 1344 to 1632
    fail run/test=reset_commit: BENCH FAIL: clear and core reset at cycle 0: STATUS 00000021, expected 00000200
    fail run/test=regs: BENCH FAIL: quiet clear: STATUS 00000071, expected 00000761

The bench tests the clear in mid-traffic on every lane, against pending commits and commit writes, across a status
exchange in 32 trials, against a core reset at 43 offsets, a fabric
reset at 19 and both together, and at 0xFFFF on ``ERRORS``, ``DROPPED``
and ``ABSORBED``. It does not reach ``REPORTS`` at 0xFFFF (4.2 million
cycles) or a monitor at 0xFF, which no working design reaches, and the
cycle of a monitor update is not visible at the ports, so the
precedence of the clear over a same-cycle update is tested exactly only
for ``REPORTS``. The error lag of 4 cycles and association lag of 400
cycles that the bench allows are its own, not the specification's. The
mutants check of the ECO configuration on this bench (out folder
``eco_mut``) caught 29 of 30 and 19 of 20, the survivors being 18 and 97
of the 1.0 logic that the 1.0 configuration answers with planted faults,
with no survivor in the new logic; with the earlier bench form, 10
of 11 hand mutants of the clear logic were caught, and the survivor (a spurious ``cfg_apply`` pulse on
a clear) changes no port. The project's checks of the ECO layout passed:
floorplan check of the routed DEF, four-state check of the patched RTL,
scan shift through all 16 chains (21,621 flops, 1,489 shift cycles) and
the view check with the release's pin order and abstract pins (68 of 68).

Not run
-------

The release run of the ECO configuration and ``make signoff`` from a
clean checkout are recorded in the run table (``runs/README.rst``) and
the README. The layout picture ``doc/layout_eco.png`` shows the new
cells of the edit, without the 25 buffers of the last repair, whose
names do not mark them as new.
