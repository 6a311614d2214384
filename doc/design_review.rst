.. =========================================================================
..  design_review.rst                   review findings and their coverage
.. =========================================================================

==================================
TRS Path Tracker Design Review
==================================

1 Findings
==========

The implementation plan was reviewed against the requirements before
design work, and a second reading of the plan added three cases. Each
finding below has a failing case that the plan allowed. The table gives
its severity, the fix now in the specification, and the bench run or
layout run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Filter n waited for the bank load of profile n+1 while a repeated
       set waited for filter n, so ``prof_ready`` stayed low for good,
       and the last profile before a gap was not reported.
     - serious
     - Filter n starts when association n has ended (specification 4.1);
       a repeated set waits for the filter's last write (3.2).
     - ``test=repeat``
   * - O2
     - Taps at 21 (slot 0) and 19 (slot 1) drifting up by one bin: a tie
       to the lowest slot gave candidate 20 to slot 0, so slot 0
       correlated two paths.
     - serious
     - Taps in range are taken in the order of offset 0, -1, +1, -2, +2
       (4.4).
     - ``test=drift``
   * - O3
     - Paths at 20 and 22 in a fresh context: candidate 22 moved the tap
       just born at 20.
     - minor
     - A moved or born tap is claimed for the rest of the profile; a
       candidate whose taps in range are all claimed is absorbed (4.4).
     - ``test=close``
   * - O4
     - The latency monitors had no defined start and end, and the densest
       stream read about 34 and 300 cycles against bounds of 2 and 10.
     - minor
     - Match latency is issue to bank update, update latency is slot read
       to write, the candidate wait is its own figure (6.4).
     - ``test=dense``
   * - L1
     - A clock gate closed through reset kept old or random values in
       gated registers, so ``rpt_valid`` could be high or unknown after
       reset.
     - serious
     - Every clock gate's enable includes its domain's reset (6.1).
     - ``test=reset_core``, four-state run
   * - L2
     - An abandoned first profile after enable left unwritten tap RAM in
       use as 32 false taps.
     - serious
     - A context stays fresh until one of its filter passes completes
       (4.2).
     - ``test=abandon``
   * - L3
     - A fabric reset during the commit handshake cleared the bus the
       core was sampling; a core reset in the acknowledge phase could
       apply a commit twice.
     - serious
     - The held bus is a copy without reset, a fabric reset clears only
       the request, and a commit that overlaps a core reset may or may not
       apply, as ``STATUS`` shows (6.2).
     - ``test=reset_commit``
   * - L4
     - The slave left a synchronizer two edges after the master left the
       fabric reset and lost the first write.
     - serious
     - ``fab_rst_n`` is the AHB reset released on a ``fab_clk`` edge, with
       no synchronizer (6.1).
     - ``test=reset_fab``
   * - B1
     - Each arm held eight macros and two lanes at about 89% cell density
       against 8% in the lower-left square.
     - serious
     - Each lane pair also takes its half of the lower-left square, split
       on the diagonal; density is checked per region.
     - placement run, floorplan check
   * - B2
     - With vertical pin edges only the innermost macro column faced the
       lane logic.
     - serious
     - Macros in facing pairs (MY, channel, R0), channel nets over the
       macros on M5 to M7.
     - global route, layout picture
   * - B3
     - 330 to 420 ps of insertion delay was charged against the report
       output budget.
     - none
     - Port budgets count from the mean clock arrival at the port
       registers, which must lie within 30 ps of it.
     - sign-off clocks check
   * - B4
     - 928 macro inputs each miss hold by about 27 ps at FF.
     - minor
     - The channels leave room for the delay cells.
     - routed hold at FF, cell count in the run record
   * - R1
     - A sidelobe at 98 with a dip at 99 before an established tap at 100
       moved the tap to 98, and candidate 100 was absorbed.
     - serious
     - A candidate followed by another two or three bins later is flagged
       close and takes no tap at offset +2 (4.3, 4.4).
     - ``test=close``
   * - R2
     - A 10-cycle gap after every profile let the filter hold tap macro A
       and refuse the next first beat, so a symbol took about 2,700
       cycles.
     - serious
     - A profile of another set is admitted while a filter runs; the bank
       load pauses the filter between slots (4.1).
     - ``test=gap``
   * - R3
     - A context with a valid tap whose power decayed to 0 divided 0 by 0
       and reported a mean delay near 256 bins.
     - serious
     - The divisions are skipped when the power sum is 0, giving zero
       mean and spread with the true tap count (5.1).
     - ``test=zero_power``

2 Statistics clear
==================

The statistics clear of release 1.1 changes the architecture, so the
changed specification (6.4, 6.5, 6.7) and interface (2.1 to 2.3 and the
orderings) were reviewed against the requirements before the RTL patch
was written, by working the orderings of the clear and the software
procedure through cycle by cycle. The table gives each finding, its
fix and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - After a commit (tag 1) and a clear (tag 2), a fabric reset alone
       returned ``TAG_WRITTEN`` to 0 while the core kept
       ``TAG_CLEARED`` 2. The same start-up then sent a clear with tag 2,
       and a copy loaded before it already matched, so software read
       counts from before the clear. A tag that wrapped after 16 writes
       failed the same way.
     - serious
     - The clear procedure reads ``TAG_WRITTEN`` and ``TAG_CLEARED``
       first, sends a spacer clear while the next tag is 0 or equals
       ``TAG_CLEARED``, and checks ``TAG_WRITTEN`` after the write
       (interface 2.2). No gate is added.
     - ``test=regs``, ``test=reset_commit``
   * - C2
     - The 16 new registers were to stay outside the scan chains, so
       their state in capture was arbitrary, and the clear flag could
       clear 240 counter bits and open 35 clock gates in a capture cycle.
     - serious
     - The new registers are scan flops at the ends of a core chain and
       the fabric chain (6.5, 6.7).
     - scan shift of the ECO netlist
   * - C3
     - 1.0 software may write any value to ``COMMIT``. A write of
       0xFFFFFFFF would have become a clear, left every context disabled
       and kept ``TAG_APPLIED`` from reaching ``TAG_WRITTEN``.
     - moderate
     - A clear needs ``KEY`` 0x5A in bits 15:8 as well as bit 2, so
       every other value still commits. The interface states that a
       clear advances ``TAG_WRITTEN``.
     - ``test=regs``
   * - C4
     - A core reset after the clear had acted but before a copy with its
       tag reached the fabric left ``TAG_CLEARED`` at 0 in every later
       copy, so software waited for the tag for ever.
     - moderate
     - The procedure ends at a copy with ``CONFIGURED`` 0 after a
       commit, where the counters count from the core reset
       (interface 2.2, step 5).
     - ``test=reset_commit``
   * - C5
     - The monitors were still specified from the core reset only, and
       the window of a latency that spans a clear was not given.
     - minor
     - Monitors count from the core reset or the last clear, and a
       latency counts in the window of the cycle in which its monitor
       register updates (6.4).
     - ``test=workload``; the cycle of a monitor update is not seen at
       the ports
   * - C6
     - The specification called the copy that software finds with the
       new tag the first one taken after the clear, while copies refresh
       without software action.
     - minor
     - Every copy with the new tag was taken after the clear, and the
       first one that software reads is the first it sees (6.7).
     - ``test=regs``

The review found these parts sound: the clear against an increment or
update in the same cycle, a counter or monitor at its maximum, a clear
or commit write while the other is pending, the status exchange in
flight with the three-cycle hold-off, ``PENDING`` after the clear, each
reset alone and both together, the unchanged synchronizers, the
register map and the register and gate counts. It did not read the
netlist, so whether the clock gates in front of the counters clock
other registers, the take of the request in the clear cycle and the
timing of the clear net were left to the edit and its sign-off. The
edit script stops when a clock gate it opens also clocks another
register, the take is blocked in the clear cycle, and the clear net is
timed by sign-off.

3 Clock gating of release 1.2
=============================

The macro and register clock gating of release 1.2 changes the clocking
and test architecture, so the changed specification (6.1, 6.5, 6.7,
6.8) was reviewed against the requirements alone before the layout, by
working enable timing at the gate, the first access after idle, test
mode and shift, reset, a read as the gate closes and the register load
conditions through cycle by cycle. No finding was judged serious. The
table gives each finding, its fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The macro clock was to arrive one gate delay after the registers
       of its lane, which takes that delay from the read path at SS and
       adds it to the hold of every macro input at FF. What drives
       ``ce_in`` and how the tree treats the gates was not stated.
     - moderate
     - The tree balances through every gate, so the macro ``clk``
       arrives with the registers and the gate's clock pin earlier; the
       enable at the gate is timed as a clock gating check; ``ce_in``
       still drives the macro pin (6.8).
     - sign-off ``slack`` and ``clocks`` of 1.2 at every corner; the
       clock report of the tree lists each macro pin against the mean
   * - G2
     - In test mode the macro gates never pass a clock, so a gate stuck
       closed, the logic whose only loads are macro inputs and the read
       data escape scan, and no memory test is possible.
     - moderate
     - Stated in 6.5 and the integration notes; no observe points or
       memory test mode are added.
     - not covered; listed as a limit
   * - G3
     - Once ``test_mode`` falls, the lanes run from the scanned state and
       may write the macros before the core reset acts, and the fall can
       give a short pulse at a gate, so the macros do not keep their
       words across the exit.
     - moderate
     - 6.5 states that macro contents are arbitrary after test mode, as
       after power-up, and that no word is read before it is written.
     - by reasoning; leaving test mode is not tested
   * - G4
     - The load rule of 6.8 was off by one cycle and its events were not
       defined in cycles, and the activity runs that chose the groups had
       no abandon, reset or clear.
     - moderate
     - The rule is that in every cycle in which logic uses the register
       it holds its 1.1 value; each load condition is given in cycles
       from a named event (6.8).
     - ``test=abandon``, ``test=gap``, ``test=reset_core``,
       ``test=regs`` and the other runs of the bench; the distributor's
       assertion on the lane 2 and 3 configuration. No shadow copy of
       the 1.1 registers is compared.
   * - G5
     - No rule put the statistics clear into gate enables, so a gated
       counter without an event in the clear cycle would keep its count.
     - moderate
     - Synthesis derives each gate's enable from the register's load
       condition, reset and clear included, and no counter, monitor,
       total or hold-off stage is gated by hand (6.8).
     - ``test=regs``
   * - G6
     - The assertion on the lane 2 and 3 configuration could fire from a
       random start before the first admission.
     - minor
     - Both configuration registers are reset by the core reset, and the
       table of 6.8 gives the reset class of each group.
     - ``test=abandon`` and ``test=reset_core`` from random starts, and
       gate-level runs from three random starts
   * - G7
     - The gates close from the second core reset edge, not the first,
       and a four-state model that ignores an unknown ``ce_in`` hides
       accesses at power-up.
     - minor
     - 6.8 says which edge, and that no word is read before it is
       written after the core reset.
     - the four-state check of the routed netlist (``make xcheck``)
   * - G8
     - No power target or idle definition was given, and the full-rate
       addition of 52 mW would hide the idle saving.
     - moderate
     - 6.8 gives the targets, the idle conditions, and which figure has
       the addition.
     - goals of the sign-off configuration; the idle configuration and
       its goal
   * - G9
     - The first beat after idle starts eight macros within two cycles,
       a larger current step than in 1.1, and the integrator is not told.
     - minor
     - The integration notes give the step as an estimate.
     - not a sign-off check; estimate only
   * - G10
     - The gate enable and the edge it controls could be read two ways.
     - minor
     - 6.8 writes the enable as ``enable & ~test_mode`` and says that
       ``ce_in`` high in cycle ``n`` passes ``E(n+1)``.
     - wording
   * - G11
     - The gate cell, the slew and pulse width at the macro ``clk`` and
       the mode constants were not stated.
     - minor
     - 6.8 names ``ICGx1_ASAP7_75t_R``; the shift constraints hold
       ``test_mode`` at 1 and the functional ones both test pins at 0.
     - sign-off ``electrical`` (slew) and ``slack`` (pulse width) in
       both modes

The review found sound an enable glitch while the clock is low, the
first access after any idle length, a read as the gate closes,
back-to-back accesses, a write and then a read of the same word, the
swap of the profile buffers, the register gates in scan and a fabric
reset alone. It did not work through the timing of ``scan_en`` at the
register gates in capture (left to sign-off), the beat-field load
conditions against every error path of 3.1 beyond the abandon, or the
hold buffers that the later macro clock adds.

4 Spare cells and revision of release 1.3
=========================================

The spare groups and the revision field of release 1.3 change the test
and implementation architecture, so the changed specification (6.5,
6.9 and interface 2) was reviewed against the requirements alone before
the layout. The cases worked were a gate added to a ``fab_clk`` path at
the AHB pins, a register bit added to a lane, the farthest point from a
spare of each type, a spare flop in shift, capture and functional mode,
the tie cells in the four-state check, the spares' leakage against the
power targets and a metal change of the revision. The distances were
recomputed from the Liberty files with the script of 6.9. One finding
was judged serious. The table gives each finding against the first
draft, its fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - D = 20 um rested on a delay model with a fixed 20 ps input slew,
       no wire resistance into the pins and no effect of the spare's
       slower edge on the old load. With those terms an LVT ``XOR2x1``
       20 um away added 86 ps on the worst path of 69.4 ps, and the least
       D fell to about 13 um; behind an x1 driver it fell further, and
       the buffer that the draft named for weak drivers made it worse.
     - serious
     - ``scripts/spare_distance.py`` now takes the driver's slew, the
       Elmore delay into both pins and the load's delay at the spare's
       edge. The spare gates are SLVT. The budget is the functional
       setup slack (the 69.4 ps path is ``scan_en`` in shift), held at
       75 ps or more at SS by a sign-off goal, against which the slowest
       type reaches 22.2 um, so D = 20 um. The x1-driver additions and
       the rule for chained spares are stated (6.9).
     - sign-off goal ``setup_slack_func_SS_ns`` of at least 0.075 ns;
       the spare check's distance item on the routed layout. No metal
       change was timed on the layout.
   * - S2
     - Two-spare uses that the draft named (a true-output multiplexer,
       an inverted select, a buffer ahead of an XOR) add 78 to 95 ps,
       above the budget, and every use competes for one inverter.
     - moderate
     - 6.9 states that a chain of spares adds the sum of its rows and
       goes on a path with that much slack, or uses cells that the
       change frees.
     - by reasoning; not timed
   * - S3
     - D came from the slack of 1.2, and 1.3 set no slack of its own, so
       a new layout with less slack would leave D unverified.
     - moderate
     - The 75 ps floor is a goal of the 1.3 sign-off.
     - sign-off ``goals``
   * - S4
     - Spare flop coverage ignored the clock: a ``fab_clk`` register could
       be 15 um from a ``core_clk`` group and 30 um from every
       ``fab_clk`` one.
     - moderate
     - Every register must stand within D of a spare flop of its own
       clock, and the register slave's fence gets ``core_clk`` groups
       beside its core-side registers where they need one (6.9).
     - the spare check's distance item, by clock, on the placed and
       routed layout
   * - S5
     - Macro channels hold no group, and cells in the middle of a channel
       beside a 42 um macro edge could be over 20 um from every spare,
       with no layout check named.
     - moderate
     - The channels are closed at one end and up to 88 um deep, so their
       rows end 12 um from the open end and no logic stands deeper (6.9).
       The spare check measures every standard cell, channel cells
       included.
     - the spare check in CI on the placed design and in ``make
       signoff`` on the routed one; its first run on a layout with rows
       in the channels failed, with 3,388 cells beyond 20 um
   * - S6
     - Keeping the spare flops from after the clock tree would stop hold
       repair of the chain link into them, which must reconnect the
       flop's scan input.
     - moderate
     - The spare flops and their clock gates are left free and locked
       in place; only the spare gates and ties are kept.
     - hold at FF in both modes at sign-off; the scan shift simulation
   * - S7
     - A spare flop at the end of a chain would drive ``scan_out`` with
       an unknown value in functional mode.
     - minor
     - The stitching ends no chain on a spare flop.
     - the spare check's chain item; the four-state check
   * - S8
     - The new register bit's enable left out the reset, so the bit would
       stay unknown after reset.
     - moderate
     - 6.9 gives the reset in the data with the every-cycle clock, or in
       the gate's enable with a ``NOR2`` and the inverter.
     - by reasoning; no metal change was made
   * - S9
     - The draft claimed all chains within one flop of each other, which
       cannot hold across the two clocks.
     - minor
     - The chains of one clock stay within one flop of each other.
     - the floorplan check's scan domains item
   * - S10
     - A NAND2 or OAI22 used with an input left on the low tie has a
       stuck output.
     - minor
     - 6.9 says to connect an unused input to the level that passes the
       others (the spare ``TIEHIx1``).
     - by reasoning
   * - S11
     - The ID value of releases 1.0 to 1.2 was not given, so it was
       unclear whether 1.3 changes a register value.
     - minor
     - 6.9 and interface 2 state that 1.0 to 1.2 read the same 0x01 and
       that the next metal revision reads 0x02.
     - the bench reads ``ID`` (0x54524B01)

The review found sound the group's span against the reach (2.8 um from
the centre at most), a gate added to a ``fab_clk`` path at the AHB pins
(1.3 ns inside the block), the spare flops in shift, capture and
functional mode, the tie cells and unknown spare flops in the four-state
check, the leakage (about 1.4 uW at TT for the first draft's LVT gates)
and the clock pin power of the gates (0.1 to 0.2 mW, under 1% of the
20.66 mW target), and the revision mechanism. It did not work through
the floorplan's own geometry, the fanout of one input tie, or the
cell models of the simulator.

The first whole run of 1.3 left the 118 spare flops undecided in the
equivalence, since they never loaded outside shift, and 6.9 was changed
so that they load their tied 0 outside test mode. The changed
paragraphs were reviewed again against the requirements, working each
mode, the four-state check, the timing of the gates' enables, the power
and the metal change of a register bit. The table gives the findings
against that change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S12
     - With the gate's enable on ``test_mode`` inverted, shift holds it at
       a constant 0, and the timer stops the clock of such a gate
       whatever its test enable does, so in shift the spare flops, their
       scan enables and the chain links through them were untimed.
     - serious
     - The gate's enable is ``scan_en`` and its test enable ``test_mode``
       inverted, which opens it in the same modes and keeps the switching
       signal on the pin that the timer follows (6.9).
     - sign-off ``constrained``, ``slack`` and ``clocks`` in shift; a
       probe with the enable tied gave no clock at the spare flop's pin
   * - S13
     - A metal-change bit loaded every cycle would keep a gate closed in
       capture, so scan could not test its new logic.
     - moderate
     - Such a bit moves the gate's enable to the group's spare
       ``TIEHIx1`` and is then clocked in capture too (6.9).
     - by reasoning; no metal change was made
   * - S14
     - The equivalence argument holds only with ``test_mode`` held at 0,
       which 6.9 did not state.
     - moderate
     - 6.9 states that the equivalence holds ``scan_en`` and
       ``test_mode`` at 0, as its configuration does.
     - sign-off ``equiv`` and ``rtl``
   * - S15
     - The penalty of an enable through the gate was given as about
       30 ps, the setup difference alone; with the gate's clock-to-output
       it is about 50 to 70 ps at SS.
     - moderate
     - 6.9 gives 50 to 70 ps.
     - by reasoning

The second review found sound the four-state check (no unknown reaches
an output), the crossing of the shared ``test_mode`` net, which is
constant in both modes, and the power, estimated at 0.23 to 0.30 mW at
TT for the spare flops and gates clocked in functional mode.

5 Metal change of release 1.4
=============================

Release 1.4 answers a write to a read-only register with ERROR and
moves the revision to 0x02 by a metal-only change on the 1.3 layout
(specification 6.10). Before the patched layout, the changed interface
and specification and the patch table were reviewed against the
requirements alone. The cases worked were a write to each read-only
register in each ``htrans`` and ``hsize`` case, a read and a write right
after a refused write, a transfer during an ERROR response, ``hready``
low, a fabric reset in the data phase, the revision bits in the
four-state check, hold on the new paths at FF and the spare coverage
left for the next change. The patch term was compared with the RTL term
of 6.10 for every combination of address, ``htrans``, ``hsize``,
``hwrite``, ``hsel``, ``hready`` and the reset, under three readings of
the 1.3 address decode, with no difference. Two findings were judged
serious. The table gives each finding against the reviewed draft, its
fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The draft took the address bits from their input buffers, ahead
       of the hold buffers that 1.3 put in front of ``data_addr``, so
       ``haddr[5]`` reached ``error_wait`` through two SLVT gates with
       no padding. The first patched layout read +8.7 ps of hold at FF on
       that path (flow extraction), against +16.9 ps for the register in
       1.3.
     - serious
     - The spares take each address bit after its first hold buffer, as
       ``data_addr`` does (6.10, patch table).
     - sign-off ``slack`` (hold at FF in both modes); the changed-path
       table of the release 1.4 run record
   * - R2
     - Holding only M5 to M9 and V4 to V9 does not show that no cell
       moved or was added, and the draft named the changed layers as M2
       to M4 and their vias, leaving out V1 to the pins.
     - serious
     - The ECO configuration keeps ``base_layers`` (every cell and fill
       in its place) and ports, clock tree, pins, pin order and outline,
       with goals of zero cells added, removed, moved or resized. The
       ECO stage runs no placement or repair step, and the final report
       runs without the base's repair hook. 6.10 names M1 to M4 and V1
       to V3 as the layers that may change. None of the 14 nets had
       wiring above M4 in 1.3.
     - sign-off ``frozen`` and ``goals``
   * - R3
     - Group ``regs_03`` loses its NAND2, NOR2, AOI22, XOR2 and inverter,
       so cells beside it may stand beyond D of a free spare of those
       types.
     - moderate
     - The spare list marks each spare free or used, and the spare check
       measures the distance to free spares and counts the cells beyond
       D as a limit of 1.4.
     - the spare check on the routed 1.4 layout
   * - R4
     - 6.10 could be read with ``net2503`` as ``haddr[5]``, which would
       refuse writes to ``CTX_ENABLE`` and ``FILTER``.
     - minor
     - 6.10 names each net with its address bit.
     - sign-off ``equiv`` against the synthesized 1.4 RTL; the bench's
       writes to every register
   * - R5
     - A fabric reset in the first cycle of a refused write's ERROR
       response ends the response after one cycle, which 6.1 did not
       say (the same holds for an unmapped transfer in 1.3).
     - minor
     - 6.1 and the interface's table of orderings state that a
       response in progress ends at the first edge of the reset.
     - by reasoning from the reset of both response registers
   * - R6
     - Two register slaves in ``rtl/`` would leave it unclear which one
       the base is built from and which one is proved.
     - moderate
     - ``rtl/`` holds the 1.4 RTL alone; the change is kept as a patch
       that the build undoes on a copy to synthesize the 1.3 base,
       whose netlist (``85848b434f7e``) and routed DEF are checked
       against release 1.3.
     - the base synthesis and the DEF checksum in ``make signoff``;
       ``equiv-placed`` proves the placed base against the 1.3 sources
   * - R7
     - Capture expectations of 1.3 would differ for a captured write to
       a read-only word.
     - minor
     - The project has no test patterns (6.5); the chains are unchanged.
     - the scan shift simulation of the patched netlist
   * - R8
     - A branch on M2 to M4 from the load side of a net that jogs on M5
       could break an antenna rule that no diode can mend.
     - minor
     - The branches start from nets that have no wiring above M3.
     - sign-off ``antenna`` (the kit has no antenna rules, so it is not
       applicable)
   * - R9
     - The interface gave the refusal rule in three places, and software
       that clears a counter by writing it now gets a bus fault.
     - minor
     - The interface names section 1.4 for the response, and the
       integration notes give the software-visible change.
     - the integration notes, section 14

The review found sound the patch term against the RTL for every input,
the responses of every mapped word, IDLE and BUSY transfers, a read or
a write in either cycle of an ERROR response, ``hready`` low for one or
more cycles, the four-state behaviour of the new gates in reset (known
after one edge), the revision bits as constants from time 0, the
equivalence argument with ``write_phase`` unchanged, and the setup of
the fabric paths (about 1.3 ns of budget).

6 Memory test and boundary scan of release 1.5
==============================================

Release 1.5 adds the memory test and the macro boundary scan of
specification 6.11 and the registers of interface 2.4. The cases were
worked against the requirements, the interface and the specification
after the RTL and the first layouts, not before them, and not by a
review independent of the design. The cases were a start with a context
enabled, with a commit pending and during a test, a core reset and a
fabric reset during a test, ``test_mode`` raised during a test, each
fault class in each macro shape, two macros failing in one cycle, the
first failure at the last address, the power of the groups, the collar
multiplexers in the functional paths at SS, hold on the collar and bypass
paths at FF and capture with the bypass. Five findings were judged
serious. The table gives each one with its failing case, its fix and
what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A start after a failing test: the collars' sticky flags of the
       earlier test reach the controller in the first four cycles after
       the start, before the start's clear has reached the collars, and
       would be taken as the first failure of the new test.
     - serious
     - The controller counts a flag only in a cycle where a read of the
       test returns (6.11).
     - bench ``test=zero_power,then=mbist``, the fault cases run back to
       back, each checking the first failure's macro
   * - M2
     - A start while a profile is in a lane: the test holds the lane in
       reset and the profile's reports are lost, while the model still
       expects them.
     - serious
     - The core refuses a start while a context is enabled in the active
       configuration (``REFUSED`` 1), and the software sequence disables
       every context and waits for the last reports first (interface
       2.4).
     - bench section "start with contexts enabled"
   * - M3
     - Capture with the macros' read data unknown: scan can set a
       collar's ``check`` flop, so the comparator would load the
       unknown read data into the fail flag.
     - serious
     - The comparator and the fail flag are held off by ``test_mode``
       itself, not only by flops that scan sets.
     - ``make capture-final`` (no flop unknown after capture) and its
       planted fault ``capture_macro_data``
   * - M4
     - A scan chain that ends on an observe flop: the flop has no clock
       in the functional mode, so ``scan_out`` has no arrival there, and
       the first 1.5 layout's views stopped on ``scan_out[10]``.
     - serious
     - The scan stitch ends no chain on an observe flop, as on a spare
       flop or a synchronizer's first stage.
     - ``make views`` and ``make check-views``
   * - M5
     - Power outside the macros, bound 20.66 mW with 1.03 mW left in 1.4:
       the comparators switched with every functional read and the
       observe trees with every macro access. With both gated, the first
       whole sign-off run still read 21.50 mW, 0.94 mW of it in the 768
       flops of the collars' expected words, which were clocked in every
       cycle.
     - serious
     - The comparator reads the macro data only in a checked cycle, and
       the observe trees their inputs only in test mode. Each collar
       keeps only the value, background and word parity of the expected
       word, and the controller's pipeline and the lane stages load only
       around a test.
     - sign-off ``power`` and ``goals``
   * - M6
     - The structural count found no functional driver for 12 macro
       inputs of the first netlist, where synthesis had merged the
       collar multiplexer into the lane's address multiplexer or given
       the multiplexer and the observe tree two copies of one driver.
     - moderate
     - Synthesis keeps each collar in form, so one net feeds both. The
       count follows repair buffers back to the net ahead of them.
     - ``make observe-final`` and its planted fault ``observe_cut``
   * - M7
     - Tags wrap after 16 requests, so a start can carry the tag that
       ``MBIST_STATUS`` already shows, and software would read an old
       outcome as the new one.
     - moderate
     - Step 2 of the sequence commits the same configuration once more
       as a spacer in that case (interface 2.4).
     - the bench's sequence, which applies the rule at every start; how
       often the spacer was needed was not counted
   * - M8
     - The tag, the refusal and the busy flag reached the status bus in
       different cycles, so one copy could show the new tag with the
       earlier refusal.
     - moderate
     - All three change on one edge.
     - bench sections "start during a memory test" (``REFUSED`` 2 with
       ``BUSY``) and "start with contexts enabled"
   * - M9
     - A fabric reset during a test: the results live in the core, so
       clearing them at the fabric reset would need a crossing that the
       block does not have.
     - minor
     - The test runs on, and the copy reads 0 until the next exchange
       shows the core's results (interface 2.4).
     - bench section "fabric reset during a memory test"
   * - M10
     - Two macros failing in one cycle, and a failure at the last
       address of an element.
     - minor
     - The first failure names the lower macro number, and both fail
       bits are set. Address 255 is captured as any other.
     - bench fault cases "stuck-at 1 in two macros" and "at the last
       address"
   * - M11
     - ``test_mode`` raised during a test: the macros are held idle and
       the comparators off, and the sequencer runs on.
     - minor
     - None in the design: specification 6.5 requires both resets after
       test mode, and they end the test.
     - bench section "test mode during a memory test"
   * - M12
     - The spare check of the first routed 1.5 block found cells at the
       report band entry 21.7 um from a spare, since the soft blockage
       there kept spares out, and a core register of the register
       slave's band 20.5 um from a core spare flop.
     - moderate
     - Spares may stand in a soft blockage, and the core spare groups of
       the register slave's band are placed 3 um nearer (6.9).
     - ``make check-floorplan-final`` (spare check)

The timing of the collar multiplexers and of the bypass is covered by
the sign-off run's setup and hold at every corner in both modes, and the
cost on the worst macro paths against 1.4 is in the release 1.5 run
record. The power of the groups is covered by ``make signoff-mbist``.

7 Cases not yet worked through
==============================

The reviews did not work through zero-tap reports beyond the rule of
specification 5.1, ``rpt_valid`` during a core reset, or scan and
``test_mode`` exit. The bench covers the first two in ``test=zero_power``
and ``test=reset_core``. Scan shift is covered by the scan shift
simulation of the layout flow. Leaving test mode (shift, capture,
``test_mode`` low and both resets, then traffic against the model) is
tested by ``test=reset_core`` and by the section "test mode during a
memory test" of ``test=zero_power,then=mbist``, on the RTL and, in the
sign-off's gate-level runs, on the synthesized and the routed netlists.
