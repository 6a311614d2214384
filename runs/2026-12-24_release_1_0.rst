.. =========================================================================
..  2026-12-24_release_1_0.rst          runs behind release 1.0
.. =========================================================================

Release 1.0
===========

Release 1.0 is commit ``6d9999e``, netlist ``465ac621a601``. Its block
was rebuilt and signed off from a clean checkout of that commit, as a
new user would, and the figures were compared with the README, whose
figures came from the earlier run of commit ``5dc72a5`` (same RTL,
scripts and netlist; the later commits added RTL assertions, planted
faults, documents and the CI environment defaults).

Runs
----

The table lists the runs made on the release commit.

==========================================  ===========  ==============
Run                                         Time         Result
==========================================  ===========  ==============
``make signoff``, clean checkout            58.1 min     SIGNOFF PASS,
                                                         31 passed
``signoff run --release``, same database    38.0 min     SIGNOFF PASS,
                                                         31 passed
``.ci/run`` (``make ci``), clean checkout,  20.2 min     8 passed,
empty ``HOME``                                           0 failed
``make check-views`` on the abstract with   16 s         exit 2, as
``prof_valid`` moved 10 um up its edge                   intended
==========================================  ===========  ==============

Both whole runs judged 31 checks, the lock included, and found nothing
open; the release run applies the release bars, under which nothing may
be open. Three were not applicable: frozen (no frozen layout), antenna (the
kit has no antenna rules) and levels (no hardened sub-block). Its record
check compared the main figures with ``runs/signoff.csv`` and passed
22 of 22. The project's checks in the same ``make signoff`` passed::

    check_withdrawn: pass, 196 files name no 256x128 shape
    XCHECK PASS
    SCAN PASS: 16 chains, 21605 flops, 1488 shift cycles
    VIEWS PASS: 57 passed, 0 failed
    PASS  rebuilt      6 of 6 items passed
    PASS  faults       11 of 11 items passed
    SIGNOFF PASS trs_tracker: 31 passed; not applicable: frozen, antenna, levels

The moved pin gave::

    prof_valid: LEF INPUT SIGNAL [('M4', (119.76, 132.576, 120.0, 132.6))],
                DEF INPUT SIGNAL [('M4', (119.76, 122.544, 120.0, 122.568))]
    FAIL  LEF pin layers, positions, directions and uses are the DEF's  1 differ
    VIEWS FAIL: 55 passed, 2 failed

Comparison with the README
--------------------------

The netlist and the routed DEF of the release run are byte for byte
those of the run behind the README, and so are the hand-off views. Of
the figures in the sign-off report only the RTL simulation time differs.
The README's figures therefore stand for the release as written.

==============================  ==========  ==========
Figure                          README      Release
==============================  ==========  ==========
setup slack, func, SS           +44.8 ps    +44.8 ps
hold slack, FF                  +9.8 ps     +9.8 ps
static IR drop                  0.93%       0.93%
power (workload)                117.6 mW    117.6 mW
logic cells                     80,533      80,533
symbol time, cycles             2,048       2,048
mutants caught                  28 of 30    28 of 30
die area                        57,600 um2  57,600 um2
==============================  ==========  ==========

Not covered: the chip's bumps (the static drop took ideal supplies on
the block's M9 pins), the DRC windows that the command did not draw
(460 of 576), and timing through the SRAMs beyond their typical views.
