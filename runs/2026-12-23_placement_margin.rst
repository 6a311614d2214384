.. =========================================================================
..  2026-12-23_placement_margin.rst     synthesis margin judged at placement
.. =========================================================================

Synthesis margin judged at placement
====================================

The first placed design at 24 taps missed ``core_clk`` by about 300 ps at
the slow corner with 5% OCV, placement parasitics and ideal clocks. The
worst path was a step of the mean divider in the report unit, whose
31-bit trial subtract synthesis had built as a chain of eight ``FAx1``
full adders::

    u_report.u_mean_divider.remainder[2] -> ... FAx1 x 8 ... -> remainder[2]
    data arrival 1236.0   required 928.7   slack -307.2

Synthesis had estimated that path as met. It builds adders only as wide
as its estimate asks, so where its wire estimate is short it picks ripple
chains that the placed wires then make too slow. The same kind of miss
stood in the CORDIC, the associator's select cycle and the peak
detector's squares.

Two synthesis settings were placed with the same floorplan, four threads,
and compared by the worst failing endpoint of each unit (functional mode,
``test_mode`` and ``scan_en`` at 0).

===============================  ==================  ==================
Unit, worst slack (ps)           derate 0.15         derate 0.10, wires
                                                     1.5, wire lag 0.7
===============================  ==================  ==================
register slave status sums       -295.2              -354.0
report CORDIC                    -265.2              -155.3
associator select                -197.2              -2.5
peak detector                    -122.2              -33.9
report dividers                  -101.5              -208.8
filter products                  -84.1               -126.2
core_clk WNS / TNS (ns)          -0.295 / -32.5      -0.354 / -29.6
failing endpoints                546                 309
standard cells                   76,515              80,483
===============================  ==================  ==================

With the longer wire figures the paths inside the units met or nearly
met, at 4% more cells. What was left ran between units that stand far
apart on the L: lane status into the register slave's sums, and the lane
sums into the report unit's dividers and CORDIC, which took them
combinationally. The filter's 12x12 products, formed in one cycle, also
missed.

The synthesis script now uses the second set of figures. The register
slave takes the lane status through a register before adding it up, the
report unit holds each lane's sums in an input register of its own, and
the filter forms its products in two stages, as the plan's budget for
the conjugate multiply asks. The run after these changes is recorded in
the run table.
