.. =========================================================================
..  2026-12-24_release_1_1.rst          sign-off runs of release 1.1
.. =========================================================================

Release 1.1 sign-off
====================

The runs were made in a clean checkout of commit ``ab4fba4``, with
``build/`` empty at the start, on 15 cores, one sign-off run at a time.

``make signoff``
----------------

``make signoff`` (58.1 minutes) rebuilt synthesis, the 1.0 layout and
the ECO layout, and ran the project's checks on both layouts: the
withdrawn-shape check, the floorplan check of each routed DEF, the
four-state check of the RTL and of the patched RTL, the scan shift
through all 16 chains of each netlist (21,605 and 21,621 flops, 1,488
and 1,489 shift cycles) and each view check (64 of 64 and 68 of 68).
The 1.0 DEF and the ECO DEF equal those of the working tree (sha256
``19f317d5c729...`` and ``41b947d5fd69...``), and the ECO netlist is
``68f5559f2b50``.

Its whole run of the 1.0 configuration then failed ``record`` alone, on
three figures that the shift constraints of 1.1 changed::

    FAIL  record       19 of 22 items passed, 0 s
            fail excepted_endpoints: 1262, recorded as 676 (within 0.02)
            fail exceptions: 9, recorded as 10 (within 0.02)
            fail timed_endpoints: 1.1667e+05, recorded as 92804 (within 1.86e+03)
    SIGNOFF FAIL trs_tracker (not signed off): 29 passed; failed: record; not applicable: lock, frozen, antenna, levels

The 23,866 new endpoints are the test-enable pins of the 21,605 scan
flops and 2,261 clock gates, which the shift mode now times with
``scan_en`` switching. ``runs/signoff.csv`` had renewed only the slack
figures under those constraints. ``make`` stopped there, before the ECO
release run.

Record of 1.0 and release run of the ECO
----------------------------------------

In the same checkout, ``signoff run signoff/trs_tracker.toml --record``
(40.8 minutes) gave::

    SIGNOFF PASS trs_tracker: 29 passed; not applicable: lock, frozen, antenna, levels, record

with setup +44.8 ps (func SS) and +23.8 ps (shift SS), hold +9.8 ps
(FF), port skew 18.3 ps, 117.6 mW and 0.93% static drop. Its figures are
committed as ``b604490``. Then ``signoff run
signoff/trs_tracker_eco.toml --release`` (56.6 minutes) gave::

    PASS  frozen       5 of 5 items passed, 571 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 509 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS trs_tracker_eco: 31 passed; not applicable: lock, antenna, levels

``make signoff`` was not run again after commit ``b604490``, whose only
change is the three recorded figures.
