.. =========================================================================
..  2026-12-23_trial_synthesis.rst      tap count from the first synthesis
.. =========================================================================

Trial synthesis and the tap count
=================================

The full RTL was synthesized at the slow corner with registers kept one to
one, clock gates inferred and the three thresholds mixed, once at
``TAPS_PER_CONTEXT`` 24 and once at 32. The counts come from the project's
cell count script on each netlist.

The table compares the two netlists.

=============================  ==========  ==========
Figure                         24 taps     32 taps
=============================  ==========  ==========
standard cells                 76,342      82,581
logic cells (buffers, ties     76,190      82,314
aside)
flops                          18,895      20,015
inverters                      15,787      16,953
clock gates                    1,214       1,250
standard cell area (um2)       11,797.6    12,661.1
macro area (um2)               8,255.6     8,255.6
=============================  ==========  ==========

Both are far above the planned 51,000 cells, and no value in the range of
24 to 48 reaches it: each tap of a context costs about 190 cells in each
lane. The block therefore uses 24, the value nearest the plan, which keeps
two 256x64 tap macros a lane and 16 macros in all.

The gap to the plan has three causes seen in the netlist. Every flop of
the library has only an inverted output, and with register polarity kept
for equivalence nearly every flop needs an inverter (15,787 at 24 taps).
The plan counted about 10,000 flops; the RTL has 18,895, of which the
candidate FIFOs (32 entries of 19 bits a lane), the two tap banks and the
filter pipeline, which carries the old tap state over four stages, are the
largest. The report unit, the distributor and the register slave are each
about half again their planned size.

The netlists were made with the synthesis script of this commit, with the
parameter set on the command line, at three threads.
