.. =========================================================================
..  2026-12-24_signoff_gap_fix.rst      sign-off after the gap fix
.. =========================================================================

Sign-off of the netlist with the gap fix
========================================

The peak detector decided a bin only when the next beat followed in the
next cycle, so a source gap inside a profile next to a peak gave wrong
reports. The bench's gap run was changed to put idle cycles of 1 to 5
beats before, on and after peaks, between peaks two and three bins
apart and on the first and last bins, on every lane with ``rpt_ready``
random, and to compare the reports of the same profiles offered with
and without gaps. On the detector before the fix it failed 653 checks:
555 of 1,120 reports against the model, 96 of 128 reports between the
gapped and the gap-free pass, and two counters.

The fix makes the test stage and the four decision stages advance only
when a beat or an abandon reaches the power stage, and lets a last bin
or an abandon drain them together with the stages ahead of it, so the
next profile's bins behind it stay in order. The data registers of the
power pipeline load only with their beat, behind four new clock gates a
lane and one on the window's power registers. Without gaps the stages
advance every cycle as before, so the bench's cycle figures did not
change (symbol 2,048, match 2, update 9). The same netlist also has
three synchronizer stages on the two handshakes into ``core_clk``
(specification, section 6.6).

Layout
------

The netlist ``465ac621a601`` went through the flow at 8 threads, from a
clean checkout of commit ``5dc72a5`` with ``make signoff-record``. The
flow's own reports gave the figures below (functional mode, SS setup,
FF hold, in ps). The worst placed path moved with the new synthesis and
is explained in the placed-timing record.

==============  ==========  ========  ========  ==========
Stage           Setup       Hold      Overflow  Violations
==============  ==========  ========  ========  ==========
3_place         -448.1      --        --        --
6_final         +30.6       +10.1     0         0
==============  ==========  ========  ========  ==========

Sign-off
--------

The whole ``signoff`` run with ``--record`` (59.6 minutes for the whole
``make signoff-record``) gave SIGNOFF PASS: 29 checks passed, and lock
(no lock folder beside a clean checkout), frozen, antenna, levels and
record were not applicable. Lines with a figure or a note that the
design relies on::

    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.044808 ns, g_lane[3] filter stage3_gain_i to stage4_gain_i
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1270 of 65862 compare points rest on
            20000 random cycles
    PASS  drc          3 of 3 items passed
            note: the deck ran on 116 of the die's 576 windows
    PASS  ir           2 of 2 items passed
            drop/VSS: 0.92643 % (at most 2.5), 6.49 mV
            note: static, with ideal supplies on the 20 M9 pin shapes of each net
    PASS  rebuilt      6 of 6 items passed
    PASS  goals        4 of 4 items passed
            die_area_um2: 57600 (at most 57600)
    PASS  mutants      2 of 2 items passed
            note: survivor 10 ... survivor 18 ... survivor 97
    PASS  faults       8 of 8 items passed
    SIGNOFF PASS trs_tracker: 29 passed

The main figures are in the table.

===============================  ==========================
Figure                           Value
===============================  ==========================
setup slack, func, SS            +44.8 ps
setup slack, shift, SS           +793.6 ps
hold slack, func and shift, FF   +9.8 ps
core_clk insertion, SS / FF      392.8 ps / 225.0 ps
fab_clk insertion, SS / FF       209.5 ps / 111.9 ps
clock skew / port skew           30.0 ps / 9.3 ps
clock pin slew                   26.3 ps
power (workload)                 117.6 mW, of which
                                 macros 97.2 mW
static IR drop                   0.93% (6.5 mV)
logic cells (synthesis)          80,533
placed cells                     96,572
cell area                        16,178 um2
mutants caught                   28 of 30, control 19 of 20
router and DRC violations        0 and 0
===============================  ==========================

Hold at FF ends at +9.8 ps for the reason given in the record of the
first sign-off run: every hold repair aims at 10 ps of slack on the
flow's extraction.

Survivors
---------

The three surviving mutants change no port, and the mutants check reads
the RTL without its assertions. Each is answered by an RTL assertion
that the bench runs, and each is planted as a fault of the sign-off
configuration, so that every whole run shows the bench failing on it
(``tests/faults/mutant_*.patch``). These entries were added after this
run, in commit ``833a66c``; their bench runs were made with
``signoff run --only faults`` and failed as intended.

==========  ===================================  =========================
Mutant      Change                               Caught by
==========  ===================================  =========================
10          fabric copy of the status request    status copied without a
            inverted                             request (``trk_regs``)
18          stale load strobes a bank slot       slot strobed without a
                                                 valid load beat
                                                 (``trk_assoc``)
97          lane beat of lanes 0 and 1 set by    lane beat without a passed
            reset                                beat (``trk_distributor``)
==========  ===================================  =========================

Not covered by this run: the scan shift and the four-state check ran in
``make signoff-record`` ahead of the sign-off command and passed
(``SCAN PASS: 16 chains, 21605 flops``, ``XCHECK PASS``); the hand-off
views were rebuilt and equal the committed ones byte for byte.
