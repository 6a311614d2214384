.. =========================================================================
..  2026-12-24_signoff_pass.rst         whole sign-off run of the routed block
.. =========================================================================

Sign-off of the routed block
============================

The whole ``signoff`` run (ten cores, with ``--record``) was made on the
routed block of netlist ``f4e480710247``, the first without the test
bypass of the core reset synchronizer, after the soft blockage at the
report band's entry had been moved 4 um into the band to clear the last
overflowing M3 edge. Its verdict was SIGNOFF PASS, 28 checks passed, with
frozen, antenna, rebuilt, levels, faults and record not applicable. The
lines with a figure or a note that the design relies on were::

    PASS  bench        16 of 16 items passed
    PASS  crossings    6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1275 of 65856 compare points rest on
            20000 random cycles
    PASS  drc          3 of 3 items passed
            note: the deck ran on 116 of the die's 576 windows
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 20 pin shapes
            on M9; VSS over its 20 pin shapes on M9
    PASS  mutants      2 of 2 items passed
            note: survivor 18 ... survivor 95
    SIGNOFF PASS trs_tracker: 28 passed

The main figures of the run are in the table.

===============================  ==================
Figure                           Value
===============================  ==================
setup slack, func, SS            +63.1 ps
setup slack, shift, SS           +720.2 ps
hold slack, func and shift, FF   +10.0 ps
clock latency / skew             388 ps / 27.3 ps
port skew                        10.2 ps
clock pin slew                   30.8 ps
power (workload)                 117.7 mW, of which
                                 macros 97.2 mW
static IR drop                   0.92% (6.4 mV)
logic cells (synthesis)          78,287
placed cells                     92,774
cell area                        15,846 um2
router and DRC violations        0 and 0
===============================  ==================

Hold at FF ends at +10.0 ps (9.96 ps) because every hold repair of the
flow aims at a slack of 10 ps, on top of the 10 ps hold uncertainty of
the constraints. ``HOLD_SLACK_MARGIN`` is 10 in the layout settings, and
the repair after the clock tree (2,985 buffers), the repair at global
route (1,843 buffers) and the ECO on the extracted block, which takes
the same figure as ``ECO_HOLD_MARGIN``, pad each failing end up to it.
The ECO found 4.1 ps at FF and padded five ends with six buffers to
+10.1 ps, which the extraction of sign-off read as 9.96 ps. The margin
is there because the two extractions differ by a few picoseconds, and it
leaves room for hold read in flat timing of the chip.

The project's own checks on the same block: the floorplan and scan check
passed all items (54.9% over the L), the placed netlist was proved equal
to the RTL, the scan shift passed through all 16 chains (21,603 flops),
the clock report put the port registers within 10.1 ps of the mean, and
the SLVT share of the routed netlist is 9.4% (``scripts/cell_counts.py``
on the final netlist).

Three notes limit what the run shows. The static drop was taken with
every M9 supply pin as an ideal source, not at the bumps of the chip,
which are not known at this level; the limit is shared with the levels
above. Timing and power of paths through the macros rest on their
typical-only views and are estimates. The DRC deck ran on a sample of
the die's windows, as the command does for a die of this size.

Two mutants survive. Mutant 18 writes one slot of a bank while a paused
bank load of the same bank waits at that slot, and the load rewrites it
before any use; mutant 95 puts one beat with neither first nor last flag
into the lanes in the cycle after a core reset, which writes one word of
a profile buffer that every later profile overwrites before its filter
reads it. Neither changes a port in any run the bench could make; no
proof of that was run.
