.. =========================================================================
..  2026-12-25_release_1_5_mbist.rst    memory test and boundary scan, 1.5
.. =========================================================================

Release 1.5 memory test and boundary scan
=========================================

Release 1.5 adds a March C- memory test of the 16 macros, run from the
register slave, and the macro boundary scan of specification 6.5 and
6.11, as a new synthesis and layout of the committed flow on the outline,
pins and pin order of 1.4. The figures below come from the whole
``--record`` run of ``signoff/trs_tracker.toml`` on the working tree at
``18b688f`` (netlist ``197666b82ba6``), the idle and memory test power
runs, the flow's stage report and the project's checks of the routed
block, each named where it is used.

.. image:: ../doc/layout_mbist.png
   :width: 320

The picture (``make flow-image-mbist``) shows the routed block with the
16 collars in magenta and the controller and the lanes' broadcast
registers in yellow. The controller lies in the distributor's fence,
along the notch's inner vertical edge and at the inner corner where the
four lanes' beat buses start. Each collar lies beside its macro's pin
edge, in its lane's fence.

Layouts
-------

Five layouts led to the one that 1.5 signs off. The table gives each
with the flow's figures (functional setup at SS and hold at FF by the
stage report, standard cells without fill) and the check that stopped
it.

=====================================  ========  ======  =======  ===========================================
Layout                                 Setup     Hold    Cells    Outcome
=====================================  ========  ======  =======  ===========================================
first netlist, collars flattened       +63.8 ps  +10.1   114,781  structural count: 12 macro inputs whose
                                                                  driver was merged into the collar
                                                                  multiplexer or duplicated
collars kept, comparator and observe   --        --      --       spare placement: no room for a group in
trees gated                                                       lane 3 near (46.5, 42.3) um (FLW-0824)
spare search widened to 32 um          +92.1 ps  +10.2   121,295  spare check: 169 groups (2.23%), cells
                                                                  21.7 um from a spare at the report band
                                                                  entry, beside the soft blockage
spares allowed in soft blockages, no   +95.0 ps  +10.1   120,986  spare check: a core register of the
chain ending on an observe flop                                   register slave's band 20.5 um from a core
                                                                  spare flop
register slave's core groups 3 um      +91.8 ps  +10.1   117,480  all checks passed; the whole run read
nearer (commit ``5164b92``)                                       21.50 mW outside the macros (bound
                                                                  20.66)
three-flop expected word, pipelines    +91.3 ps  +10.1   117,581  SIGNOFF PASS (netlist ``197666b82ba6``)
loaded around a test
=====================================  ========  ======  =======  ===========================================

The first whole run (commit ``5164b92`` with the same spare script)
failed two items:

::

  FAIL  goals        7 of 8 items passed
          fail power_outside_macros_mw: 21.502 (at most 20.66)
  ERROR faults       14 of 15 items passed
          error observe_cut: the command fails without the fault

The power check's instance table put 0.935 mW in the 768 flops of the
collars' expected words, which synthesis had left without a clock gate
inside the kept collars, and about 0.2 mW in the controller's pipeline
and the lane stages. Each collar now keeps the value, background and
word parity of its read in three flops and forms the expected word from
them, and the pipelines load only around a test. The fault's copy of
the project lacked the run-time platform's larger Liberty files, so the
structural count now reads the cell functions from the installed
platform. The second whole run passed:

::

  PASS  power        4 of 4 items passed
  PASS  goals        8 of 8 items passed
  PASS  faults       16 of 16 items passed
  SIGNOFF PASS trs_tracker: 30 passed; not applicable: frozen, antenna, levels, record

Figures against 1.4
-------------------

The table compares the whole runs of 1.4 and 1.5.

==============================  ===========  ===========
Figure                          1.4          1.5
==============================  ===========  ===========
functional setup, SS            +88.9 ps     +98.2 ps
shift setup, SS                 +33.8 ps     +56.4 ps
hold, FF                        +8.6 ps      +9.6 ps
workload power                  89.93 mW     90.68 mW
outside the macros              19.63 mW     20.34 mW
clock power                     --           9.08 mW
leakage                         2.22 mW      2.28 mW
IR drop                         0.97%        0.96%
port skew                       13.9 ps      13.0 ps
logic cells (``size``)          78,286       88,615
routed standard cells           98,221       112,726
SLVT share, routed              8.1%         9.6%
==============================  ===========  ===========

Macro paths
-----------

The collar multiplexers stand between the lane logic and every macro
input, and the bypass multiplexer and the comparator after every read
data pin. ``make flow-macro-timing`` gives the worst setup slack at SS
and hold slack at FF, functional mode, into each class of macro pin and
through the read data, by the flow's extraction. The 1.4 figures come
from the same script on the routed 1.4 block rebuilt from ``9a866ba``,
whose DEF had 1.4's sha256 (``81aae26b...``).

===============  =======  ===========  ===========  =========  =========
Macro            Pins     Setup 1.4    Setup 1.5    Hold 1.4   Hold 1.5
===============  =======  ===========  ===========  =========  =========
256x64 (tap)     ce_in    312.6        253.4        25.6       47.0
256x64 (tap)     we_in    376.9        340.4        60.0       32.6
256x64 (tap)     addr_in  167.6        192.4        15.4       20.2
256x64 (tap)     wd_in    433.9        130.1        11.2       18.9
256x64 (tap)     rd_out   635.0        228.5        157.5      171.5
256x32 (buffer)  ce_in    296.3        276.8        34.3       21.2
256x32 (buffer)  we_in    468.1        282.4        26.6       25.0
256x32 (buffer)  addr_in  125.5        127.1        20.2       17.7
256x32 (buffer)  wd_in    520.2        238.5        15.8       17.5
256x32 (buffer)  rd_out   650.2        276.8        152.3      185.9
===============  =======  ===========  ===========  =========  =========

Times are in ps. The address paths, the worst in both releases, keep
their slack, since their multiplexer select comes from a lane stage
register. Write data and the read data lose the most: the write data now
also come from the pattern generator through the multiplexer, and the
worst read data path runs through the comparator's 64-bit compare into
the fail flag. Every macro path keeps 127 ps or more of setup at SS and
17 ps or more of hold at FF.

Power
-----

The table gives the three power runs at TT, each by the sign-off power
check on the routed netlist: the whole run's workload, the idle
workload of ``make signoff-idle`` and the memory test of ``make
signoff-mbist``. The last counts the activity of ``tb/trk_mbist_tb.sv``
over 4.9 us of the first group, when the eight tap state macros are
accessed in every cycle, and adds the specification's full rate for
those eight alone (32 mW); the workload adds it for all 16 (52 mW).

==========================  ==========  ==========  ===========
Figure                      Workload    Idle        Memory test
==========================  ==========  ==========  ===========
block                       90.68 mW    10.03 mW    88.92 mW
of which macros             70.34 mW    --          56.01 mW
clock power                 9.08 mW     --          15.52 mW
leakage                     2.28 mW     --          2.29 mW
IR drop                     0.96%       --          1.13%
bound                       100.0 mW    13.57 mW    100.0 mW
==========================  ==========  ==========  ===========

The idle power rose from 9.50 mW (1.4) to 10.03 mW with the larger
netlist. Outside the macros the memory test draws 32.9 mW, more than
the workload's 20.34 mW, because the distributor, lanes and report unit
are held in reset, and every register clock gate's enable includes its
domain's reset (design review L1), so their flops are clocked in every
cycle of the test. The total stays 11 mW inside the bound and the drop
at 1.13%.

Checks of the routed block
--------------------------

The project's checks passed on the signed-off layout: the floorplan and
spare check (120 groups, 1,560 spare cells, 1.65% of 94,353 logic cells,
no cell beyond 20 um of a spare of any type), the four-state check, the
scan shift (16 chains, 22,332 flops, 1,533 shift cycles), the capture
check (no flop unknown after one capture cycle), the structural count
(880 of 944 pins and gate enables observed, 64 tied to 0) and the view
check (68 of 68). Each own check was seen to fail on its planted fault
in the whole run's ``faults``: ``capture_macro_data`` gives ``CAPTURE
FAIL: 1 flops unknown after capture``, and ``observe_cut`` leaves one
write data pin of lane 1's tap macro B without a scan flop.
