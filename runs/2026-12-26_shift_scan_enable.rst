.. =========================================================================
..  2026-12-26_shift_scan_enable.rst   scan enable timed in shift
.. =========================================================================

Scan enable timed in the shift mode
===================================

The shift mode did not check hold on the paths from ``scan_en`` into
the ``fab_clk`` registers. The crossing exceptions named the clocks, so
they took these paths too: a 1 ns bound for setup and no hold check,
although the paths end on the scan enables of chain 15, the test enables
of the register slave's clock gates and the enables of the fabric spare
gates, not in a synchronizer or a held bus. The 1 ns bound also set the
``scan_en`` budget to 350 ps, beside the 40% that the specification gave
the scan ports.

The fix states the tester's timing (both clocks from one edge, in
phase, in shift) and lets the crossing exceptions of the shift mode and
the layout start at the registers of each clock. ``scan_en`` is then
timed against the ``fab_clk`` edge like any other path, with the 40%
budget of every scan port. The figures come from
``make flow-scan-enable-timing`` (the flow's extraction, one corner a
session), the flow's stage report and the sign-off runs named with them.

Paths before and after
----------------------

The table gives the 367 ``fab_clk`` endpoints of ``scan_en`` (362 scan
and test enables, 5 spare gate enables), worst of each, on the release
1.5 block (DEF ``54cb98e9``) and on the new layout (DEF ``1fbda7e4``).
The old constraints bound these paths by 1 ns.

================================  ==========  =========  =========
Block and constraints             Setup, SS   Hold, SS   Hold, FF
================================  ==========  =========  =========
1.5 block, old constraints        +57.1 ps    unchecked  unchecked
1.5 block, new constraints        +5,419 ps   +166.8 ps  +100.7 ps
new layout, new constraints       +5,447 ps   +137.7 ps  +79.3 ps
================================  ==========  =========  =========

Hold was met on these paths before, unchecked, because the ``scan_en``
tree delays the enable beyond the ``fab_clk`` skew. On the new layout
sign-off reports them as the path group ``scan_en_fab_clk`` of the shift
mode (``timing/shift/FF/hold.rpt``).

Runs
----

Each layout was run from the synthesized netlist with the committed flow.
The table gives the flow's figures (functional setup at SS and hold at FF
after the last stage) or the stage that stopped it.

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - Constraints
     - Netlist
     - Outcome
   * - ``scan_en`` also on ``fab_clk`` (``-add_delay``), hold
       exceptions from ``all_registers`` in every mode
     - ``fb7beb0c653a``
     - global route 6 gcell edges over, at the report band's entry and
       at lane 1's tap macro
   * - crossings from ``all_registers`` in every mode, clocks in phase
     - ``fb7beb0c653a``
     - global route 2 edges over on M6; a rerun with a tenth of M6 kept
       back routed (+79.2 ps, +10.1 ps) but was set aside with its
       netlist
   * - crossings from the clocks in the functional mode, from
       ``all_registers`` in shift and the layout
     - ``197666b82ba6``
     - routed with no overflow and no router violation, +83.1 ps,
       +10.0 ps, 116,868 cells, 17,917.4 um2

Two findings decided the constraints:

- A second input delay of ``scan_en`` on ``fab_clk`` also launches it on
  ``fab_clk`` into the 24,589 ``core_clk`` endpoints. Those paths take
  the crossing bound (+25.9 ps at SS on the 1.5 block, and the layout's
  repair after the clock tree found 8,081 endpoints under its 60 ps
  margin), and their hold compares the ``fab_clk`` reference with the
  ``core_clk`` capture (-79.5 ps at SS, -55.1 ps at FF), a difference of
  the two trees' insertion delays and not a path of the tester. With one
  tester edge for both clocks, one input delay on ``core_clk`` times
  every endpoint against its own clock's edge.
- Synthesis reads the functional constraints. With the exceptions
  written from ``all_registers`` there, it kept every register out of
  its inferred clock gates (``SEQ-011``): 66 clock gates and 101,551
  cells instead of 2,520 and 89,060. The functional mode holds the test
  pins, so the clocks name the same paths there, and synthesis again
  gives netlist ``197666b82ba6``, that of release 1.5.

The layout had to be run again, since the layout's constraints changed.
Its routed DEF differs from release 1.5's, so the views, the pictures
and the whole sign-off run are new.

Sign-off
--------

The whole ``--record`` run of ``signoff/trs_tracker.toml`` on the
working tree at ``e11f8fb`` gave SIGNOFF PASS (30 checks passed, goals 8
of 8, faults 16 of 16), and ``527d404`` records its figures. The table
compares it with the whole run of release 1.5.

===============================  ===========  ===========
Figure                           1.5          this layout
===============================  ===========  ===========
functional setup, SS             +98.2 ps     +97.6 ps
shift setup, SS                  +56.4 ps     +593.3 ps
hold, FF (both modes)            +9.6 ps      +9.7 ps
``scan_en`` hold at FF           unchecked    +79.4 ps
``scan_en`` hold at SS           unchecked    +136.8 ps
port skew                        13.0 ps      12.0 ps
workload power, TT               90.68 mW     90.59 mW
outside the macros               20.34 mW     20.25 mW
IR drop                          0.96%        1.00%
exceptions, excepted endpoints   9, 1,646     9, 912
===============================  ===========  ===========

The ``scan_en`` rows are its paths into ``fab_clk`` endpoints. The
shift mode's setup no longer ends on ``scan_en``, whose paths into
``fab_clk`` keep 5.44 ns at SS. The exceptions cover 734 endpoint checks
fewer, the setup and hold of the 367 ``fab_clk`` endpoints of
``scan_en``. Its worst hold at FF lies on
``u_regs.status_copy[86]``, whose scan enable the report lists first in
the group::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_regs.status_copy[86]$_SDFFE_PP0P_
    Path Group: scan_en_fab_clk
                                            0.0794   slack (MET)

Not run or not checked here: capture of the scan enable's switching is
not timed as a mode of its own, as before, and the tester's phase
between the two clocks is a requirement on the tester that no check of
the block can show.
