.. =========================================================================
..  specification.rst                   TRS path tracker block specification
.. =========================================================================

=================================
TRS Path Tracker, ``trs_tracker``
=================================

1 Design
========

The TRS delay-Doppler path tracker follows the multipath of 32 contexts,
eight TRS resource sets on four receive antennas, from IFFT delay
profiles. For every profile it reports Doppler, mean delay, delay spread
and first arrival of the context to the timing and frequency loops. The
block is one flat level on ASAP7 with four identical lanes, an input
distributor, a report unit and an AHB-Lite register slave. The lanes,
the distributor and the report unit run on ``core_clk`` at 1.0 GHz. The
register slave runs on ``fab_clk`` at 400 MHz, which is asynchronous to
``core_clk``.

Context ``c`` is set ``c / 4`` on antenna ``c mod 4``. Antenna ``k`` of
every set is served by lane ``k``, so every profile beat gives each lane
exactly one delay bin, and each lane holds the state of eight contexts.

The block holds 16 SRAM macros of the current memory release, four per
lane. The withdrawn 256x128 shape is used nowhere.

1.1 Parameters
--------------

The block has one sizing parameter.

========================  ========  ==========  =================================
Parameter                 Value     Range       Effect
========================  ========  ==========  =================================
``TAPS_PER_CONTEXT``      24        24 to 48    tracked taps of one context
========================  ========  ==========  =================================

The tap RAM word of slot ``i`` of set ``s`` is ``32 s + i``. Up to 32
taps a context the tap state fits two 256x64 macros a lane. Above 32 the
tap RAM is ``8 x TAPS_PER_CONTEXT`` words deep and takes four 256x64
macros a lane. The block uses 24, the value of the range nearest the
planned size (1.3). The words of slots 24 to 31 of each set are unused.

1.2 Units
---------

The units are listed in data flow order.

=====================  =====  ==============================================
Unit                   Count  Function
=====================  =====  ==============================================
``trk_distributor``    1      pin register, profile checks, admission, lane
                              pipeline with one extra stage to lanes 2 and 3
``trk_lane``           4      lane control, profile and tap RAM sequencing
``trk_peak``           4      bin power, noise floor, threshold, candidates
``trk_assoc``          4      two tap banks, two-cycle match and birth
``trk_filter``         4      tap state update and report sums
``trk_report``         1      lane arbitration, dividers, square root, CORDIC,
                              report FIFO
``trk_regs``           1      AHB-Lite slave, configuration and status
                              crossings
``trk_mbist``          1      memory test controller (6.11)
``trk_sram_256x32``    8      profile buffer macro wrapper
``trk_sram_256x64``    8      tap state macro wrapper
``trk_sram_collar``    16     memory test and boundary scan collar of a
                              macro wrapper (6.5, 6.11)
``trk_clock_gate``     --     integrated clock gate wrapper
``trk_sync``           --     synchronizer wrapper, two or three stages (6.6)
=====================  =====  ==============================================

1.3 Size
--------

The plan estimated 51,200 logic cells (cells other than buffers and tie
cells) at 32 taps a context. No tap count of the accepted range comes
near it: trial synthesis gave 76,190 logic cells at 24 taps and 82,314 at
32. With the synthesis settings and the pipelining that placement asked
for, the netlist of the current RTL (``465ac621a601``) has 80,533 logic
cells, 21,605 flops and 16 macros at 24 taps, and that is the planned
size of the block. The netlist of release 1.2 (``c570751c2407``), with
the statistics clear and the clock gating of 6.8, has 80,324 logic
cells, 21,621 flops and 2,423 clock gates. The netlist of release 1.3
(``85848b434f7e``), with the revision ties of 6.9, has 78,372 logic
cells by the sign-off's count, 21,621 flops and 2,423 clock gates; the
layout adds the 1,534 spare cells of 6.9, among them 118 flops and 118
clock gates. The netlist of release 1.5 (``197666b82ba6``), with the
memory test and the macro boundary scan of 6.11, has 88,615 logic cells
by the sign-off's count, 22,212 flops and 2,520 clock gates; its layout
adds 1,560 spare cells.

The table compares each unit with the plan. The unit figures come from a
synthesis that keeps each unit's hierarchy, with the same settings, of
the RTL before the peak detector's gap fix and the third synchronizer
stages (netlist ``f4e480710247``, 78,287 logic cells flat). It gives
78,865 logic cells in all, 0.7% more than its flat netlist. Lane units
are counted for one copy.

===================  ======  ==========  ============  =======
Unit                 Copies  Planned     Synthesized   Flops
                             (32 taps)   (24 taps)
===================  ======  ==========  ============  =======
``trk_distributor``  1       1,200       1,519         576
``trk_peak``         4       2,400       4,510         1,541
``trk_assoc``        4       3,300       4,142         901
``trk_filter``       4       5,200       7,750         1,824
lane control         4       500         1,310         441
``trk_report``       1       2,800       4,368         1,494
``trk_regs``         1       1,600       2,121         702
block                        51,200      78,865        21,603
===================  ======  ==========  ============  =======

The plan counted about 10,000 flops. The difference has three main
causes:

- Every flop of the library has only an inverted output, and synthesis
  keeps the polarity of every register for the equivalence checks, so
  nearly every flop takes an inverter: 15,994 inverters for 21,603 flops,
  a fifth of the logic cells.
- The candidate FIFO of each peak detector holds 32 entries of 19 bits,
  608 flops with their read multiplexers, and the detector also keeps
  the noise floor of its eight contexts (192 flops) and the stages of the
  bin power. The detector is nearly twice its planned size.
- The filter pipeline carries the old tap state of each slot, its stamp
  and the 128-bit write word through its stages beside the report sums,
  1,824 flops a lane. The filter is half again its planned size.

The plan also left out the clock gates (2,261 in the current netlist),
and lane control holds the profile configuration and the SRAM read
registers, which it did not count.

2 Number formats
================

All arithmetic is in two's complement, and every quantity below is
bit-exact: the reference model and the RTL give the same bits. A right
shift of a signed quantity (``>>>``) is arithmetic and rounds towards
minus infinity. A right shift of an unsigned quantity (``>>``) is
logical. Sums never wrap with the widths given.

=====================  ======  =========  ==================================
Quantity               Width   Format     Range
=====================  ======  =========  ==================================
sample I, Q            12      s12        -2048 to 2047
bin power ``p``        24      u24        I*I + Q*Q, at most 2^23
noise floor ``nf``     24      u24
factor                 8       u4.4       0 to 15.9375
tap gain I, Q          14      s12.2
tap correlator I, Q    20      s20
tap power ``P``        24      u24
tap age                3       u3         0 to 7
=====================  ======  =========  ==================================

3 Profile input
===============

3.1 Beats
---------

A beat is transferred on a rising edge of ``core_clk`` where
``prof_valid`` and ``prof_ready`` are both high. A profile is 256 beats
of one set, bins 0 to 255 in order. Antenna ``k`` of a beat lies in bits
``24k+23:24k`` of ``prof_data``, with I in the low 12 bits and Q in the
high 12 bits.

The source may leave ``prof_valid`` low for any number of cycles inside a
profile or between profiles. Such a gap changes no result: under the
same configuration, the same profiles with and without gaps give
identical reports and counts.

The distributor checks every beat against the profile in progress.

==========================  =============================================
State and beat              Action
==========================  =============================================
idle, bin 0                 first beat of a new profile, admitted as in
                            3.2
idle, bin not 0             accepted and discarded, error counted
in profile, expected bin    accepted and passed to the lanes
and same set
in profile, any other beat  the profile is abandoned and an error
                            counted, and the beat is judged again as in
                            idle in the next cycle
==========================  =============================================

An abandoned profile writes no tap state and gives no report. Its
context keeps its tap state, its noise floor and its fresh state.
Candidates of the profile that were detected before the abandon may
still be associated in the lane's bank, so whether they add to
``ABSORBED`` and ``DROPPED`` is free.

3.2 Admission
-------------

A profile of set ``s`` is admitted only when every lane has a free
profile buffer and a free tap bank, and no lane is still associating or
filtering a profile of set ``s``. A profile buffer and a tap bank are
free once the filter of the profile before the previous one has written
its last slot, or that profile was abandoned.

``prof_ready`` comes from a register, and the distributor takes up to two
beats ahead of its checks. The first two beats of a profile whose
admission waits are therefore taken, and ``prof_ready`` falls at its
second or third beat until the profile is admitted. From its third beat
on, the beats of a profile are taken at one a cycle for as long as
``prof_valid`` stays high. While the core domain is in reset
``prof_ready`` is low.

In sustained traffic over eight different sets none of these stalls
occur, and a symbol of 32 contexts takes 2,048 cycles. When a set is
sent twice in a row, its second profile is admitted once the filter of
the first has written its last slot.

3.3 Configuration of a profile
------------------------------

All configuration that a profile uses (context enables, factors, shifts,
maximum age) is the active configuration at its admission, which comes
after its first beat is taken and before its third is. It travels with
the profile through association, filter and report. The four contexts of
one profile always use the same configuration. A context whose enable
bit is low in that configuration takes no part in the profile: its lane
writes the samples but detects no candidate, runs no filter pass and
gives no report.

4 Lane
======

4.1 Schedule
------------

A window is the 256 cycles in which a lane takes one profile. Profile
``n`` is written into profile buffer ``n mod 2`` at the address of its
bin, one bin a cycle. At its first beat the lane reads the context's
``TAPS_PER_CONTEXT`` tap words from tap macro A into tap bank
``n mod 2`` (the bank load). The peak detector works on the stream and
queues candidates. The associator starts on profile ``n`` when its bank
is loaded and the association of profile ``n-1`` has ended, and then
drains the candidate FIFO.

Filter ``n`` starts when association ``n`` has ended and the report
path has room for its sums (7.1). Tap macro A serves, in this order of
priority, filter writes already in flight, the bank load, and filter
reads. A bank load that starts while filter ``n-1`` runs therefore
pauses that filter between slots: the filter issues no new slot read,
its pending writes finish, the bank load reads its words, and the filter
resumes. The filter never stalls within a slot.

4.2 Fresh contexts
------------------

Every context is fresh after a core reset, and whenever a configuration
is applied (6.2) in which the context is disabled. A context stops being
fresh when a filter pass of it completes for a profile admitted after
the last such application. While fresh, its bank load treats every slot
as invalid, its peak detector detects no candidate, and its profile only
sets the noise floor. The filter pass of a fresh profile writes every
slot as invalid, so the tap RAM needs no clearing, and it gives a report
with no taps.

4.3 Peak detector
-----------------

For every bin ``b`` of a profile the bin power is
``p[b] = I*I + Q*Q``. Bins outside 0 to 255 have power 0. At the first
beat the detector takes the context's noise floor ``nf`` and forms the
thresholds of the profile::

    det_thr = (nf * DET_FACTOR) >> 4
    fa_thr  = (nf * FA_FACTOR) >> 4

Bin ``b`` is a candidate when the context is enabled and not fresh and::

    p[b] > det_thr  and  p[b] > p[b-1]  and  p[b] >= p[b+1]

Candidates of one context are therefore at least two bins apart and
come in increasing delay. A candidate is flagged *close* when bin
``b+2`` or bin ``b+3`` is also a candidate. The detector pushes every
candidate, with its flag and the cycle of its detection, into the
candidate FIFO of 32 entries, and pushes an end marker after bin 255, or
an abandon marker when the profile is abandoned.

After bin 255 of an enabled context the noise floor is updated from the
profile mean ``m = (sum of p[b]) >> 8``::

    fresh:      nf = m
    otherwise:  nf = nf + ((m - nf) >>> NF_SHIFT)

The noise floor of every context is 0 after a core reset.

4.4 Associator
--------------

Each of the two tap banks holds ``TAPS_PER_CONTEXT`` registered taps of
one context: delay (8 bits), valid, age (3 bits), claimed and born. A
bank load sets delay, valid and age from tap RAM A and clears claimed
and born.

The associator issues at most one candidate every two cycles. In the
first cycle (compare) it compares the candidate's bin ``b`` with the
delay ``d`` of every valid tap of the bank and registers, for every tap,
which of the offsets ``d - b`` = 0, -1, +1, -2, +2 it has. For a
candidate flagged close, a tap at offset +2 is out of range in every
rule, since it belongs to the candidate that follows. In the second
cycle (select) it acts on the first rule that applies:

#. A tap in range that is not claimed is moved: its delay becomes ``b``
   and it is claimed. Taps are taken in the order of offset 0, -1, +1,
   -2, +2, and within one offset the lowest slot first.
#. Every tap in range is claimed: the candidate is absorbed and counted.
#. No tap is in range: the candidate is born into the lowest slot that is
   not valid. The slot takes delay ``b``, valid, age 0, claimed and born.
#. No slot is free: the candidate is dropped and counted.

The bank is updated at the end of the select cycle, so the next
candidate is compared against the updated bank, newborn tap included.
The match latency, from issue to bank update, is therefore exactly two
cycles. The match monitor samples only candidates that move or bear a
tap, since an absorbed or dropped candidate updates no tap.

Association ends when the end marker or the abandon marker is taken from
the FIFO.

4.5 Filter
----------

The filter visits every slot ``i`` of the context in increasing order
after association ends. For each slot it reads the tap word from both tap
macros and the sample ``x`` from the profile buffer at the bank's delay
of the slot, in the same cycle, and writes the updated word back to both
tap macros at most 10 cycles later. Reads and writes alternate on the
single-port macros, so a context takes ``2 x TAPS_PER_CONTEXT`` cycles
plus the pipeline.

With ``x = xi + j xq`` and the stored last sample ``l = li + j lq``, the
slot is updated as follows, where the shifts come from the
configuration of the profile.

=====================  ===================================================
Slot in the bank       New tap word
=====================  ===================================================
born                   gain = 4x, last = x, correlator = 0,
                       power = xi*xi + xq*xq, age = 0, valid
valid, claimed         age = 0, recursions below
valid, not claimed     age = age + 1, recursions below; if the new age is
                       above ``MAX_AGE`` the tap is retired and the whole
                       word written as 0
not valid              the whole word written as 0
=====================  ===================================================

The recursions of a valid tap are::

    r       = x * conj(l)                    ri = xi*li + xq*lq
                                             rq = xq*li - xi*lq
    gain    = gain + ((4 x - gain) >>> GAIN_SHIFT)           per part
    corr    = corr + (((r >>> 4) - corr) >>> CORR_SHIFT)     per part
    power   = power + ((xi*xi + xq*xq - power) >>> POWER_SHIFT)
    last    = x

Every difference is formed at full width before the shift, and the sum
is taken back to the field's width. It always fits but in one case: with
``CORR_SHIFT`` 0 and ``x = l = -2048 - 2048j``, ``ri >>> 4`` is 2^19, and
the correlator keeps its low 20 bits, which is -2^19.

Profiles are counted for the buffer and bank index ``n mod 2`` as they
are admitted, abandoned and disabled ones included. A disabled profile
frees its buffer and bank at its last beat or its abandon. An enabled
profile that is abandoned frees them when its association takes the
abandon marker. Filter ``n`` starts only after the sums of filter
``n-1`` have been taken by the report unit. For the fresh rule of 4.2, a
profile admitted in the cycle in which a configuration is applied counts
as admitted before it.

4.6 Report sums
---------------

Over every slot that is valid after its update, the filter forms::

    spow  = sum of power                      30 bits
    sd    = sum of power * delay              38 bits
    sdd   = sum of power * delay * delay      46 bits
    sci   = sum of corr I                     26 bits, signed
    scq   = sum of corr Q                     26 bits, signed
    first = least delay of a tap with power > fa_thr, else 255
    taps  = number of valid taps              6 bits

and hands them, with the set, to the report unit after the last slot.

4.7 Tap word
------------

The tap word is 128 bits, split over two 256x64 macros.

=======  ==========  ======================================
Macro    Bits        Field
=======  ==========  ======================================
A        7:0         delay
A        8           valid
A        11:9        age
A        25:12       gain I
A        39:26       gain Q
A        63:40       power
B        11:0        last sample I
B        23:12       last sample Q
B        43:24       correlator I
B        63:44       correlator Q
=======  ==========  ======================================

The profile buffer word holds I in bits 11:0 and Q in bits 23:12. Bits
31:24 are written as 0.

5 Report unit
=============

5.1 Results
-----------

The report unit holds the sums of each lane in an input register of its
own, so the long wires from the lanes take a cycle of their own. It
takes the held sums of one context at a time in round-robin order,
starting after the lane served last, and computes the report fields. Every division is a floor division of unsigned
numbers.

==========================  ================================================
Field                       Value
==========================  ================================================
``rpt_ctx``                 4 x set + lane
``rpt_delay_mean``          ``mean = (sd << 8) / spow``, 0 when spow is 0
``rpt_delay_spread``        ``floor(sqrt(max(0, msq - mean*mean)))`` with
                            ``msq = (sdd << 16) / spow``; 0 when spow is 0
``rpt_doppler``             CORDIC phase of ``(sci, scq)`` (5.2)
``rpt_first``               first, from the filter
``rpt_taps``                taps, from the filter
==========================  ================================================

A context with no valid tap has spow 0 and reports zero Doppler, mean and
spread, first arrival 255 and no taps. A context whose taps are valid
but whose power sum is 0 reports zero mean and spread and divides by
nothing, and keeps its true tap count and first arrival.

The unit takes a new context from its input registers at least every 48
cycles and gives its report at most 80 cycles after taking it. Sums
that wait behind the other three lanes stay in their input register.

5.2 Doppler
-----------

The Doppler phase is in 16 bits with pi = 2^15, wrapping modulo 2^16. It
is computed from ``X = sci`` and ``Y = scq`` in 28 bits::

    if X == 0 and Y == 0:   z = 0, done
    if X < 0:               X, Y = -X, -Y;  z = 0x8000
    else:                   z = 0
    for i in 0 .. 15:
        if Y >= 0:  X, Y, z = X + (Y >>> i), Y - (X >>> i), z + ATAN[i]
        else:       X, Y, z = X - (Y >>> i), Y + (X >>> i), z - ATAN[i]

The right-hand sides use the values from before the step. The table is
``round(atan(2^-i) * 2^15 / pi)``:

    8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0

5.3 Report output
-----------------

A report is transferred on a rising edge of ``core_clk`` where
``rpt_valid`` and ``rpt_ready`` are both high. The unit holds a report
FIFO of four entries. The reports of one lane leave in profile order.
Reports of different lanes may leave in any order. ``rpt_valid`` and the
fields come from registers and hold while ``rpt_ready`` is low.
``rpt_ready`` low fills the FIFO, then holds the filters before they
start, and then the admission of new profiles. While the core domain is
in reset ``rpt_valid`` is low.

6 Clocks, resets and crossings
==============================

6.1 Resets
----------

Both clocks must run while either reset is asserted. Outside reset
either clock may stop, and an exchange in flight completes when it runs
again. Every register acts on its reset synchronously.

=================  ==========================================================
Reset              Behaviour
=================  ==========================================================
``core_rst_n``     Asserted asynchronously. A two-stage synchronizer on
                   ``core_clk`` and a reset register behind it give the core
                   reset, which therefore begins and ends three ``core_clk``
                   edges after the pin. The pin reaches nothing but the
                   first synchronizer stage, in every mode, and has no test
                   bypass. The reset register is a scan flop, so in test
                   the core reset is set through the scan chains. Minimum
                   length 16 ``core_clk`` cycles.
``fab_rst_n``      The AHB reset, asserted and released on a ``fab_clk``
                   edge and timed like the AHB inputs. Minimum length 4
                   ``fab_clk`` cycles.
=================  ==========================================================

A reset of one domain alone leaves the other domain running. The core
reset disables every context, makes it fresh, clears its noise floor,
drops every profile and report in flight, and clears the counters and
monitors. After it every context stays disabled until software commits
a configuration again. The fabric reset returns the registers to their
reset values, clears a commit request in progress and the status copy.
It never changes the held configuration bus.

No port accepts a transfer while the logic behind it is in reset.
``prof_ready`` and ``rpt_valid`` are low in the core reset. In the
fabric reset the slave drives ``hreadyout`` high and ``hresp`` OKAY and
takes no transfer, from the first ``fab_clk`` edge at which
``fab_rst_n`` is low. An ERROR response in progress ends at that edge,
so the master may see its first cycle alone. A transfer in the first
cycle after either reset ends is taken normally. After a core reset the
first beat can be taken at the fifth ``core_clk`` edge after
``core_rst_n`` rises.

The enable of every clock gate in front of reset registers includes
its domain's reset, so the reset reaches every register group. The macro
gates (6.8) need none, since the macros have no reset.

The table lists what each reset clears.

===================  ======================================================
Reset                State cleared
===================  ======================================================
core reset           distributor, lanes, report unit and report FIFO;
                     active configuration, fresh flags and noise floors;
                     counters and monitors; core side of both exchanges
                     (request, acknowledge and their synchronizers,
                     ``STATUS`` sources)
fabric reset         AHB data phase and error response; ``CTX_ENABLE``,
                     ``THRESHOLD``, ``FILTER``; commit request, tag and
                     ``OVERRUN``; fabric side of both exchanges and the
                     status copy
neither              held configuration bus, status snapshot, data
                     registers behind a valid flag, profile buffers and
                     tap RAM; each is written before it is read
===================  ======================================================

At power-up the state is arbitrary. Both resets must then be applied,
each at its minimum length, and the fabric reset must be asserted for at
least its minimum length while the core reset is asserted. Otherwise the
core can take a commit request that the fabric's start state holds and
apply an arbitrary configuration, or the fabric can copy a status
snapshot of an arbitrary core.

6.2 Configuration crossing
--------------------------

A write to ``COMMIT`` copies the configuration registers and a 4-bit
commit tag into the held bus, which has no reset, and raises the request.
The core synchronizes the request, copies the held bus into the active
configuration, marks the disabled contexts fresh and raises the
acknowledge. The fabric synchronizes the acknowledge and drops the
request, and the core then drops the acknowledge. The held bus never
changes while the request or the synchronized acknowledge is high.

A commit takes effect for every profile admitted after it is applied. A
profile admitted in the cycle of the application may use either
configuration. A commit write while a commit is pending is ignored and
sets ``OVERRUN``. A commit that overlaps a core reset may or may not take
effect. ``STATUS.CONFIGURED`` and ``STATUS.TAG_APPLIED`` tell software
which. A fabric reset returns ``TAG_WRITTEN`` to 0, so after it the tags
start again at 1 and can equal a tag that the core still reports.

6.3 Status crossing
-------------------

The core loads a status snapshot of the counters and monitors into a
held bus and raises a request. The fabric synchronizes it, copies the bus
into its status registers and acknowledges. The exchange repeats without
software action, so a status register is at most 40 ``fab_clk`` cycles
older than the core state. The exchange pauses during a core reset, so
the status registers keep their values from before it until the first
exchange after it, about 10 ``fab_clk`` cycles after the reset ends.

6.4 Latency monitors
--------------------

Each lane measures three latencies and keeps the largest of each since
the core reset or the last statistics clear (6.7). A latency counts in
the window of the cycle in which its monitor register updates, so one
that starts before a clear and ends after it counts after the clear.

==============  ==================================================  =====
Monitor         From, to                                            Bound
==============  ==================================================  =====
match           candidate issue, bank update                        2
update          slot read of the filter, its write                  10
wait            candidate push into the FIFO, issue                 none
==============  ==================================================  =====

The register slave gives the largest over the four lanes. Assertions in
the RTL hold the match and update bounds on every run.

6.5 Test
--------

Scan is full. Every flop, the spare flops of 6.9 included, is in one of
16 chains, each within one clock domain, and no chain ends on the first
stage of a synchronizer. In
``test_mode`` every macro's ``ce_in`` and the enable of its clock gate
are held low, so no macro is clocked in test mode (6.8). ``scan_en``
drives the test enable of every register clock gate, and the enable of
every spare group's gate (6.9). The scan chains are
stitched in the layout flow, so ``scan_out`` is 0 in the RTL.

==========  =============================================================
Mode        Setting
==========  =============================================================
func        ``test_mode`` 0, ``scan_en`` 0, ``core_clk`` 1.0 GHz,
            ``fab_clk`` 400 MHz
shift       ``test_mode`` 1, ``scan_en`` free, both clocks 100 MHz in
            phase
==========  =============================================================

In shift the tester drives both clocks at 100 MHz from one edge, in
phase at the pins. ``test_mode`` is static during a test. ``scan_en``
switches between shift (1) and capture (0) under test mode, at most 4 ns
(40% of the period) after the edge reaches the ``core_clk`` registers,
counted from their mean clock arrival, and holds until the next edge.
The ``scan_in`` and ``scan_out`` pins take the same 40%, counted from
the registers of their chain's clock. The shift mode leaves ``scan_en``
free and times every path from it for setup and hold at every corner,
against the clock of its endpoint: the scan enables of both clocks'
flops, the test enables of the register clock gates and the enables of
the spare groups' gates (6.9). Because both clocks share the tester's
edge, its paths into the ``fab_clk`` registers are timed against that
edge, with no crossing exception. The functional mode holds it at 0.

After test mode (``test_mode`` and ``scan_en`` high, then low) the block
guarantees nothing without a reset. Every flop holds what the chains or
a capture left in it, the reset register included, and no port or
register is defined. No macro is clocked while ``test_mode`` is high.
Once it falls, the lanes run from the state that the chains left and
may write the macros until the core reset acts, and the fall is
asynchronous to ``core_clk``, so a macro can see a short clock pulse.
Macro contents are therefore arbitrary after test mode, as after
power-up, and the function reads no word before writing it (6.1). Until both resets have acted, ``prof_ready`` and ``rpt_valid`` may
be high and the report fields arbitrary, so the source must hold its
beats and the sink must ignore reports. Both resets must then be applied
as at power-up (6.1), with the fabric reset inside the core reset, and
``test_mode`` and ``scan_en`` must stay low for the whole minimum length
of each, since a scan flop in shift takes ``scan_in`` instead of its
reset. After both the block behaves as from power-up, with every context
disabled until software commits a configuration.

Scan reaches every flop and every register clock gate. From release
1.5 it also observes the macros' boundary (6.11). In test mode every
functional input of each macro (``ce_in``, ``we_in``, address, write data
and the enable of its clock gate, which ``ce_in`` shares) is taken ahead
of the test-mode forcing and the collar multiplexer and folded into an
observe flop of the macro's collar, and the lane logic reads its read
data from those flops instead of the macro's unknown outputs. One capture
cycle therefore leaves no flop unknown. The observe flops are clocked in
test mode alone, through a gate whose enable is ``test_mode`` and whose
test enable is ``scan_en``. Scan still does not clock the macros, so a
defect in a macro or in its clock gate is found by the memory test of
6.11 and by no scan pattern. Neither reaches the macros' read data paths
in the functional mode beyond the collar's multiplexer, which the memory
test passes through only to its own comparator.

6.6 Synchronizers
-----------------

Every synchronizer is a ``trk_sync`` on its receiving clock. Each takes
its input from a register of the other domain, or from the pin for the
core reset, through no logic but its own reset gate. The two handshake
synchronizers into ``core_clk`` have three stages, those into ``fab_clk``
two. The core reset synchronizer has two stages and feeds the reset
register, so its first stage also has two ``core_clk`` periods to
resolve. The table gives the depth of each and the time that a
metastable first stage has to resolve, which is the setup slack from
the first stage to the second at SS with 5% OCV on the database after
the clock tree (netlist ``f4e480710247``), plus one period for each
further stage. It gives the mean time between failures that follows.

==========================  ========  ======  ========  ================
Synchronizer                Clock     Flops   Resolve   MTBF at SS
                                              (ps)      (estimate)
==========================  ========  ======  ========  ================
``core_rst_n``              core_clk  2 + 1   1,635     above 10^11 years
``commit_req`` to core      core_clk  3       1,817     above 10^14 years
``status_ack`` to core      core_clk  3       1,817     above 10^14 years
``commit_ack`` to fabric    fab_clk   2       2,264     above 10^22 years
``status_req`` to fabric    fab_clk   2       2,264     above 10^22 years
==========================  ========  ======  ========  ================

The estimate is ``MTBF = exp(t / tau) / (W * f_clock * f_data)``, with
``t`` the time to resolve. ``W`` is the setup plus the hold of the
synchronizer flop (``SDFHx1_ASAP7_75t_R``) in the library at 20 ps of
data and clock slew, the larger of the rising and falling figures:
27.1 ps at SS and 15.2 ps at TT. The library gives no resolution time
constant, so ``tau`` is taken as a third of the flop's clock-to-output
(82.1 ps at SS, 10 ps clock slew, 1.44 fF), that is 27.4 ps, which is
pessimistic for a latch of four gates between clock and output.
``f_data`` is one edge every 8 ns, above the rate of the status exchange
that runs without pause. These figures are estimates from library
timing, not from a characterized resolution constant.

With two stages the synchronizers into ``core_clk`` would have about
820 ps to resolve, which at this ``tau`` gives an MTBF of about a month,
too short for a handset modem. The third stage adds one ``core_clk``
period to each handshake and a factor of about e^36 to the MTBF. The
synchronizers into ``fab_clk`` have 2.5 ns periods and keep two stages.

6.7 Statistics clear
--------------------

Release 1.1 added a clear of the counters and monitors that leaves
tracking running. In 1.1 it was made as an ECO of the routed 1.0
database, so its logic was chosen for the smallest edit of that netlist.
From release 1.2 the same RTL is synthesized and laid out with the rest
of the block, and the clear takes part in each register's load
condition like the reset.

A write to ``COMMIT`` with bit 2 (``CLEAR``) set and bits 15:8
(``KEY``) at 0x5A is a clear request. Every other write value is a
commit, as in 1.0, so that software which writes all ones or any other
value to ``COMMIT`` still commits. The request uses the configuration
crossing (6.2) and is accepted, ignored or
overrun exactly as a commit is. On acceptance ``TAG_WRITTEN``
increments, the held bus is loaded as for a commit and also takes a
clear flag, ``OVERRUN`` clears and ``PENDING`` sets. No new synchronizer
is added, so the estimates of 6.6 stand.

When the core takes a request whose clear flag is set, it copies the
tag into ``TAG_CLEARED`` and leaves the active configuration,
``CONFIGURED`` and ``TAG_APPLIED`` as they are. Nothing is marked fresh
and the lanes see no application. In the next cycle (cycle ``x``) the
clear is asserted for one cycle. At the end of cycle ``x`` it sets to 0
every register behind ``ERRORS``, ``ABSORBED``, ``DROPPED``,
``REPORTS``, ``MON_MATCH``, ``MON_UPDATE`` and ``MON_WAIT`` in the
lanes, the distributor and the report unit, also where a count has
stopped at its maximum. An increment or monitor update in cycle ``x``
is lost, since the clear takes precedence. The core raises the
acknowledge at the same edge, so ``PENDING`` reads 0 only after the
clear has acted. A clear changes no tap, noise floor, fresh flag,
profile, report or configuration.

The lane totals reach the status snapshot two cycles after the lane
registers (6.3). The core therefore loads no snapshot in cycles ``x``
to ``x + 2``. Every snapshot loaded before ``x`` holds the old
``TAG_CLEARED`` and only counts from before the clear. Every snapshot
loaded after ``x + 2`` holds the new tag and only counts from after it.
Every copy with the new tag was therefore taken after the clear, and
the first such copy that software reads is the first it sees after the
clear. Software tells the copies apart by the procedure of the
interface (2.2), which avoids a tag that the core may already show.

The core reset clears ``TAG_CLEARED`` and the clear's own registers. A
clear request that overlaps a core reset may or may not take effect,
and the counters then count from the later of the two. A clear request
that overlaps a fabric reset may or may not reach the core, as a commit
may (6.2). The fabric reset returns ``TAG_WRITTEN`` to 0 but leaves
``TAG_CLEARED`` in the core, and both tags wrap after 16 writes, so a new
clear can carry the tag that the core already shows. The clear
procedure of the interface skips such tags.

The 1.1 edit was counted on the 1.0 netlist as follows, and 1.2 has no
such edit. Synthesis folded the core reset
into each register bit's logic, so no shared node of the counters can
take the clear. One 2-input AND gate is placed before the data input of
every counted bit, and one 2-input OR gate joins the clear to each
distinct enable of the clock gates in front of them. The 16 bits of
``MON_MATCH`` above the 4-bit match latency are constant and need no
gate. The table gives the registers and gates that the ECO added.

==========================================  =========  =====================
Part                                        Registers  Gates
==========================================  =========  =====================
Counter and monitor bits, 4 lanes           0          208 AND
``ERRORS`` and ``REPORTS`` bits             0          32 AND
Clock gates of those bits (35 gates)        0          17 OR
Clear flag and key decode                   1          about 4
Clear, two hold-off stages, tag              7          about 12
``TAG_CLEARED`` in snapshot and copy        8          about 8
Request decode and read data                0          about 8
Buffers of the clear net (repair)           0          about 20
Total                                       16         about 310
==========================================  =========  =====================

The 16 new registers are scan flops. In the 1.1 ECO each ended the
shortest chain of its clock, so that chains 0 to 5 and 10 to 14 grew by
one flop and chain 15 by five, and the order of every 1.0 flop stayed as
it was. From release 1.2 the layout flow stitches them with every other
flop.

6.8 Clock gating
----------------

Release 1.2 lowers the power of 1.1 without changing its function, its
ports or its cycle timing. The sign-off power of 1.1 on the workload run
at TT is 117.84 mW, of which 97.18 mW is in the macros and 52.0 mW of
that is the full-rate addition of the sign-off limits. The macro views
charge 1.345 pJ on every rising and falling clock edge whether or not
the macro is enabled, which is 2.69 mW a macro at 1 GHz and 43 mW for
the 16, in traffic and when the block is idle. The lanes enable the
reading profile buffer and both tap state macros only for tap reads and
writes, so most of those edges do nothing. Release 1.2 therefore gates
the clock of every macro, and gates the registers that the activity of
the workload and idle runs shows clocked in cycles where they do not
load.

Every macro wrapper (``trk_sram_256x32``, ``trk_sram_256x64``) places a
``trk_clock_gate`` (``ICGx1_ASAP7_75t_R``) in front of its macro's
``clk``. The gate's enable is the macro's own ``ce_in``, which is
``enable & ~test_mode`` and still drives the macro's ``ce_in`` pin. The
gate's test enable is tied low. In the table, cycle ``n`` ends at the
rising edge ``E(n+1)``.

===================  ======================================================
Case                 Behaviour
===================  ======================================================
enable timing        ``ce_in`` comes from lane registers through the
                     address and bank decode in the cycle of the access,
                     as in 1.1. The gate's latch is open while ``clk`` is
                     low, so ``ce_in`` must settle ahead of the rising edge
                     by the gate's setup. This is a clock gating check at
                     the gate, timed with the macro's other inputs.
access               ``ce_in`` high in cycle ``n`` passes ``E(n+1)`` to the
                     macro, and ``ce_in`` low stops it. These are exactly
                     the edges on which the macro acts. A read gives its
                     data after that edge.
first access         there is no warm-up: the first cycle with ``ce_in``
after idle           high is clocked, however long the gate was closed,
                     since the macro keeps its words and read data without
                     a clock.
read as the gate     the read data of an access are taken by the lane's
closes               read register one cycle later, while the gate may be
                     closed. The data hold until the next clocked edge, as
                     they held in 1.1 with ``ce_in`` low.
reset                the macros have no reset. An access that is enabled in
                     the cycle before the first core reset edge still
                     completes, and the reset lane state enables no access
                     from the second edge on. The function reads no word
                     that it has not written since the core reset (6.1).
test mode, shift     ``test_mode`` holds the enable low and the test enable
and capture          is low, so no macro is clocked, read or written while
                     ``test_mode`` is high. The gate's latch is in no chain
                     (6.5).
===================  ======================================================

The gate drives only its macro's ``clk``, through the buffer that the
tree places behind it. The layout flow ties the test enable of every
other clock gate to ``scan_en`` and leaves that of a macro gate tied
low. The tree builder balances
through every clock gate, register and macro gates alike, so the macro's
``clk`` arrives with the registers of its lane, which drive its inputs
and capture its read data, and the gate's clock pin arrives one gate
delay and its branch earlier. The enable path to the gate therefore has
that much less time than the macro's own inputs. Sign-off times it as a
clock gating check and times the macro pins for setup and hold at every
corner. In 1.0 and 1.1 each macro's clock pin hung on its own copy of a
leaf buffer, about 45 ps ahead of the registers, which is no longer
done.

Register gates come from two sources. Synthesis infers a gate for
every register group that has a load condition, with ``scan_en`` as
test enable, and the gate's enable is that condition, the reset and the
statistics clear included where the register takes them. In addition,
the RTL gives a load condition to the register groups that the workload
run showed clocked in every cycle while their value is used in only a
few. The rule for each is that in every cycle in which any logic uses
the register, it holds the value that it holds in 1.1. No counter,
monitor, lane total or hold-off stage of the clear is gated by hand. The
table lists the groups. None has a reset except the configuration of
lanes 2 and 3, which the core reset clears as before.

=====================================  =====  ==============================
Registers                              Flops  Loads at the end of
=====================================  =====  ==============================
threshold multiplier rows, per lane    104    the two cycles after a first
                                              beat of an enabled context
                                              reaches the lane (4.3)
threshold multiplier halves, per lane  56     the cycle after each of those
distributor skid register              107    a cycle in which the pin
                                              register holds a beat and the
                                              skid register takes it (3.2)
distributor beat fields, lanes 0, 1    107    a cycle in which a beat passes
                                              the checks or a profile is
                                              abandoned (3.1, 3.2)
distributor beat fields, lanes 2, 3    59     the cycle after such a cycle
configuration of lanes 2 and 3         51     the cycle after an admission,
                                              and the core reset
=====================================  =====  ==============================

The configuration of lanes 0 and 1 changes only at an admission, so the
copy for lanes 2 and 3 that loads in the next cycle always equals it one
cycle late, as in 1.1. An assertion in the distributor holds this on
every run.

The table gives the power targets of release 1.2. Each is measured at
TT on the routed netlist with extracted parasitics, from the activity
of a simulation of that netlist. The workload figure includes the
sign-off limits' full-rate addition of 4.0 mW for each tap state macro
and 2.5 mW for each profile buffer macro, 52.0 mW in all, and the idle
figure leaves it out, since it stands for full-rate access.

=========================  ===========  ========================================
Figure                     Release 1.1  Target
=========================  ===========  ========================================
workload power             117.84 mW    at most 100.0 mW
workload power outside     20.66 mW     at most 20.66 mW
the macros
idle power                 measured     at most 25% of the 1.1 figure
                           first
=========================  ===========  ========================================

Idle is both clocks running at their periods, all 32 contexts enabled
by a commit, no profile beat (``prof_valid`` low), ``rpt_ready`` high
and the bus idle (``hsel`` low), measured over at least 10 us that
start 1 us after the last report of a symbol has left. The status
exchange (6.3) keeps running in idle.

6.9 Spare cells and revision
----------------------------

Release 1.3 keeps the function, ports, pins, outline and power targets
of 1.2 and makes its base layers ready for a metal-only change: spare
gates and flops stand in groups through the rows, and the revision in
``ID[7:0]`` comes from cells that metal alone can rewire. Releases 1.0
to 1.2 had neither, so any change after release needed every mask again.

**Group.** Every group holds the same 13 cells. The mix serves the
changes that a block like this needs after release: a decode or enable
term, a counter or compare bit, a multiplexer, an inverted or buffered
signal, a constant and a new register bit.

========================  =====  =========================================
Cell                      Count  Use in a metal change
========================  =====  =========================================
``NAND2x2_ASAP7_75t_SL``  1      a decode or enable term, an AND with the
                                 inverter
``NOR2x2_ASAP7_75t_SL``   1      an OR term, a clear or hold term on a
                                 register's data
``AOI22x1_ASAP7_75t_SL``  1      a multiplexer (the library has no MUX2):
                                 with the inverter on the select it gives
                                 the inverted mux output; AND-OR terms
``XOR2x1_ASAP7_75t_SL``   1      a counter's sum bit, parity, a polarity
                                 that a register selects
``XNOR2x1_ASAP7_75t_SL``  1      an equality compare bit
``OAI22x1_ASAP7_75t_SL``  1      OR-AND terms, the dual multiplexer
``INVx3_ASAP7_75t_SL``    1      an inverted signal, a multiplexer select
``BUFx4_ASAP7_75t_SL``    1      a buffered or delayed signal
``TIEHIx1_ASAP7_75t_L``   1      a constant 1 (a new default, a forced
                                 enable, the second input of a NAND2 used
                                 as an inverter)
``TIELOx1_ASAP7_75t_L``   1      a constant 0 (a term switched off)
``SDFHx1_ASAP7_75t_R``    1      a new register bit, a scan flop in the
                                 chains of its clock
``ICGx1_ASAP7_75t_R``     1      the flop's clock gate, enable on
                                 ``scan_en``, test enable on
                                 ``test_mode`` inverted
``TIELOx1_ASAP7_75t_L``   1      the input tie of every spare input and
                                 of the flop's data
========================  =====  =========================================

Ten cells are spare gates and constants, one is the spare flop, and the
clock gate and the input tie belong to the group. A metal change cannot
change a cell's implant, so a spare keeps the speed that it is built
with. The spare gates are therefore of the fastest flavour (SLVT), which
gives the distance D below at the block's slack. The 944 SLVT spares
leak 0.015 mW at TT in all, and take 0.9% of the routed block's standard
cells, far inside the SLVT share of 25%. The
flop and the clock gate are RVT, as every flop and clock gate of the
block is, so that a new register bit has the clock-to-output, setup and
hold of the registers around it. The ties are of the flow's own tie
flavour (LVT).

**Number.** Each of the seven placement fences of the L (the four lanes,
the distributor, the report unit and the register slave) gets groups in
proportion to its logic cells, at least one, out of 72. The first groups
of a fence stand at the registers of its units: the register slave
(``fab_clk``), the distributor, the report unit, and in each lane its
control registers and its filter. The others go, one at a time, to the
free point of the fence farthest from every group so far, and are then
moved, each to the middle of the points nearest it, in up to eight
rounds. Where a free point is still farther than 17 um (Manhattan) from
the nearest group centre, the fence gets another group there, and the
groups are moved again, until none is. The proportional share alone
leaves points 30 um from a group, so the reach sets the count. The
register slave's fence also holds the core side of the crossings, and
where one of its ``core_clk`` registers is farther than the reach from a
``core_clk`` spare flop, the fence gets a ``core_clk`` group beside it.
The layout of the 1.3 run holds 118 groups (five of them ``core_clk``
groups in the register slave's fence), 1,534 cells, 1.9% of the logic
cells.

**Where.** ``flow/spares.tcl`` creates the groups after the first
global placement and before the scan chains are stitched. It finds the
fences, rows, macros and blockages of the database by query. Free points
are row sites inside a fence, outside every macro with its halo, every
placement blockage (the notch and the report band's entry) and every
macro channel, which is the space between two macros whose facing edges
stand less than 12 um apart. Every channel is closed at one end, by the
core edge or the notch, and up to 88 um deep, so logic deep in it would
stand beyond the groups' reach: the rows of a channel end 12 um from its
open end, and the wires to the macro pins beyond run in the channel
without cells. A group takes two adjacent rows, the gates
in one and the flop, clock gate and ties in the other, over about 4 um,
or four rows where the fence is narrower, and skips the taps. Its cells
are placed, locked and made members of their fence at creation, so the
global and detailed placement place the logic round them, and no later
step moves them.

**Distance.** A metal change that puts a spare into a net runs a wire
from the net to the spare and one back, each up to the distance D
between the cell on the net and the spare. It adds the old driver's
delay over the wire out and the spare's input, the spare's delay at the
slew that arrives and over the wire back and the old load, the old
load's delay at the spare's slower edge, and the Elmore delay of both
wires into their pins. ``scripts/spare_distance.py`` computes it from
the Liberty files at SS and the platform's signal wire values (32.3 ohm
and 0.173 fF a um), with an ``INVx1_ASAP7_75t_R`` of 1 fF as the old
load, and the sign-off derate of 5%. The table gives the addition for an
``INVx2_ASAP7_75t_R`` as the old driver and, at 20 um, for an
``INVx1_ASAP7_75t_R``.

=========  ==========  ==========  ===========  ======================
Spare      x2 driver,  x2 driver,  D at 75 ps,  x1 driver,
           0 um (ps)   20 um (ps)  x2 (um)      20 um (ps)
=========  ==========  ==========  ===========  ======================
NAND2x2    19.7        59.6        27.3         85.1
NOR2x2     16.5        53.1        31.2         75.0
AOI22x1    19.3        66.3        23.6         87.4
XOR2x1     29.3        70.5        22.2         92.9
XNOR2x1    26.5        68.1        23.3         88.7
OAI22x1    20.1        67.0        23.3         88.4
INVx3      10.0        44.5        35.7         65.7
BUFx4      25.0        55.4        31.2         71.9
=========  ==========  ==========  ===========  ======================

The budget is the setup slack that a functional path keeps. The worst
functional setup slack of 1.2 at SS is 80.5 ps. Release 1.3 holds a functional
setup slack of at least 75 ps at SS as a sign-off goal, and the budget
is that floor. The slowest type, ``XOR2x1``, reaches it at 22.2 um,
and D is 20 um for every type, which leaves 4.5 ps of the floor for the
neighbours that a change reroutes and for routes longer than Manhattan.
Every standard cell (fill, taps and decaps aside) stands within 20 um,
Manhattan from centre to centre, of a spare of each type, and every
register within 20 um of a spare flop of its own clock. A new register
bit starts paths of its own, so the same D leaves it more room than a
gate. A group spans at most 2.8 um from its centre, so the reach of
17 um keeps the slowest types, which stand in the middle, within D.

Behind an x1 driver the addition is larger, so a spare on such a net
serves a path with the slack of the last column, or takes the spare
within the distance at which its row of a rerun with that driver
reaches the path's slack. The D of the table holds for an old driver
of x2 strength or more (the measured test of 6.10). A change that chains spares (a true-output
multiplexer, an inverted select, a buffer ahead of a slow gate) adds the
sum of its spares' rows, each with its own wires, and goes on a path
with that much slack or uses cells that the change frees.
``scripts/check_spares.py`` measures the distances on the layout.

**Ties and keeping.** Every spare input and the flop's data are tied
low through the group's input tie, and every
spare output is left unconnected, so a spare draws only its leakage. The
gates and ties are kept (dont_touch) from creation, so no repair
resizes, removes or buffers them. The flop and its clock gate are left
free, since the tree builder connects their clock pins and stops on a
kept flop, and since hold repair buffers the chain link into the flop.
All are locked in place. The sign-off netlist checks need no entry for
them.

**Spare flops.** Each is an ``SDFHx1_ASAP7_75t_R`` with its data tied
low, its scan enable on ``scan_en`` and its scan input and output in the
chains of its clock, stitched by location with the other flops. No chain
ends on a spare flop. Its clock comes from the group's ``ICGx1``, whose
clock pin hangs on the tree of ``core_clk``, or of ``fab_clk`` in the
register slave's fence. The gate opens when ``scan_en`` is high or
``test_mode`` low: its enable is ``scan_en`` and its test enable
``test_mode`` inverted, through one ``INVx2`` for all groups. Outside
test mode the flop therefore loads its tied 0 on every edge. A flop
clocked in shift alone would never load in functional mode, and the
sign-off equivalence, which pairs registers one to one with ``scan_en``
and ``test_mode`` held at 0, leaves such a register undecided (118 of
them in the first whole run of 1.3); loading a constant, it passes. The
timer takes a gate whose enable is a constant 0 for a stopped clock
whatever its test enable does, so the switching ``scan_en`` is on the
enable pin, and the spare flops, their scan enables and the chain links
through them are timed in shift. The spare flops count in
the chain lengths, so the chains of one clock stay within one flop of
each other.

=============  ===============================================================
Mode           Spare flop
=============  ===============================================================
shift          ``scan_en`` 1 opens the gate, and the flop shifts as any other
               flop of its chain
capture        ``test_mode`` 1, ``scan_en`` 0: the gate is closed, the flop
               holds its shifted bit, and nothing reads its output but the
               next flop's scan input, which capture does not select
func           ``test_mode`` 0 opens the gate through its test enable: the
               flop loads its tied 0 on every edge, and its only load is
               the next flop's scan input, which functional mode does not
               select
=============  ===============================================================

The four-state check starts every flop unknown. A spare flop is 0 from
its first functional edge, and before it reaches no port, since no chain
ends on one, and no functional register, so the check's figures are
those without spares. The tie cells give constants from time 0.

**Taking a spare into use.** A metal change, on the metals and vias
alone:

- gate: disconnects the inputs that it needs from the group's input tie
  and connects them to the new signals, connects an input that it leaves
  unused to the level that passes the others (the spare ``TIEHIx1`` for
  a NAND2 used as an inverter), connects the output to the new load
  (taken off its old driver), and routes the nets.
- multiplexer: the ``AOI22x1`` with the ``INVx3`` on the select gives the
  inverted output; where the load needs the true one, an inverter of the
  next group follows, or the load's own polarity absorbs it.
- constant: the spare ``TIEHIx1`` or ``TIELOx1`` drives the pin.
- register bit: the spare flop's data pin is taken off its tie and
  driven by the new logic. ``SDFHx1`` has only ``QN``, so the bit is
  stored inverted, or its data goes through a spare inverter. The
  flop is clocked on every functional edge already. A bit loaded every
  cycle takes its load enable and reset as terms in the data (``AOI22``,
  ``NOR2``) and moves the gate's enable from ``scan_en`` to the group's
  spare ``TIEHIx1``, so that it is also clocked in capture and scan tests
  its new logic. A bit with a load enable moves the gate's enable to a
  functional enable that includes the reset (a ``NOR2`` of the enable and
  the reset with the group's inverter) and its test enable to
  ``scan_en``, as every register gate of the block has, which is two
  connections. The reset is the
  output of the reset register of its clock (6.1), since no scan flop
  has an asynchronous reset. An enable through the gate is a clock gating
  check, and the gate's setup and its clock-to-output take about 50 to
  70 ps at SS more than a flop's data setup, so a bit whose enable comes
  late keeps the every-cycle clock. The scan
  connections stay: ``QN`` keeps the next flop's scan input and gains
  the new loads, ``SE`` stays on ``scan_en``, so the new bit is in its
  chain from the first day, and no new tree cell is needed.

**Revision.** ``ID[7:0]`` is the revision, 0x01 for release 1.3 and
0x02 for release 1.4 (interface 2, 6.10). Releases 1.0 to 1.2 read 0x01,
folded into the read multiplexer, so 1.3 is the first revision that
metal can advance. Each bit is a ``trk_revision_bit``
in the register slave, which holds one tie cell (``TIEHIx1_ASAP7_75t_R``
for a 1, ``TIELOx1_ASAP7_75t_R`` for a 0) whose output is the bit.
Synthesis keeps the cell and its net, so the read multiplexer reads the
net and does not fold the value, and the flow's tie repair, which works
on the LVT ties, leaves them alone. The layout places a tie of the other
value beside each bit, locks both and keeps both. A metal change flips a
bit by moving the one connection of the bit's net from its cell's output
to its neighbour's, or to the tie of another bit of the other value
beside it (6.10). Bits 31:8 are constants of the read multiplexer and
stay 0x54524B.

**Leakage and power.** The spare gates are unconnected or tied, so
they add leakage only. The spare flops load a constant, so only their
clock pins and the gates' clock pins draw switching power, and the
gates add sinks to the clock trees. The power targets
of 6.8 stand unchanged; the 1.3 figures are given with its run.

6.10 Release 1.4: refused writes, by a metal change
----------------------------------------------------

Release 1.4 changes the function of the register slave and nothing
else, and makes the change on the metal layers of the 1.3 layout alone.

**Function.** A write transfer to a read-only register (``ID``,
``STATUS``, ``ERRORS``, ``ABSORBED``, ``DROPPED``, ``REPORTS``,
``MON_MATCH``, ``MON_UPDATE``, ``MON_WAIT``) gets the two-cycle ERROR
response, as a transfer to an unmapped address or of another size does,
and changes no register (interface 1.4 and 2). In releases 1.0 to 1.3
it was ignored and answered OKAY. Reads of those registers, every
access to ``CTX_ENABLE``, ``THRESHOLD``, ``FILTER`` and ``COMMIT``, and
all else are unchanged. ``ID`` reads 0x54524B02.

In the RTL the address phase has one more term: a taken transfer is
refused when it is unmapped or when it writes a read-only word,
``refused = transfer & (~mapped | (hwrite & read_only))``, with
``read_only`` true for word addresses 0 and 5 to 12. ``error_wait`` and
``error_resp`` load ``refused`` where they loaded ``transfer &
~mapped``. ``write_phase`` keeps its 1.3 term, so that the register is
not part of the change: after a refused write it is set in the first
ERROR cycle with a read-only word in ``data_addr``, which no register
write decodes. The revision parameter of the eight
``trk_revision_bit`` cells is 0x02. The RTL change is also held as a
patch (``eco/rtl_1_4.patch``), which the build undoes on a copy of the
register slave to synthesize the 1.3 base, whose netlist is again
``85848b434f7e``.

**Patch.** No tool computes a functional patch, so it is derived by hand
from the RTL difference and the 1.3 netlist. In that netlist the next
state of ``error_wait`` is an AND3 of the transfer term, the unmapped
term and the fabric reset (net ``_068201_``), and the OR into
``error_resp`` reads the same net. The next state of ``write_phase`` is
the mapped write out of reset (net ``_068199_``). The word address bits
a0 to a3 (``haddr[2]`` to ``haddr[5]``) are taken where ``data_addr``
takes them, after the input buffer and the first hold buffer of each
(nets ``net25249``, ``net24549``, ``net24542`` and ``net24547``), so the
new paths keep the hold margin of that register. Among the mapped words a write is refused
when a3 is set (words 8 to 12) or when a2 XNOR (a1 OR a0) is set (words
0, 5, 6 and 7), so the 1.4 term is

``refused_d = unmapped_d | (write_d & (a3 | (a2 ^ ~(a1 | a0))))``

built from five gates of one spare group:

===========================  ======================================
Spare                        Function
===========================  ======================================
``spare_regs_03_nor2_0``     ``~(a1 | a0)``
``spare_regs_03_xor2_0``     read-only among words 0 to 7
``spare_regs_03_aoi22_0``    ``~(write_d & a3 | write_d & low)``
``spare_regs_03_inv_0``      ``~unmapped_d``
``spare_regs_03_nand2_0``    ``refused_d``, the OR of both terms
===========================  ======================================

The group stands 3.2 um from the centre of the cells that it joins, the
nearest of the 118. ``error_wait``'s data pin and the ``error_resp`` OR
move from ``_068201_`` to ``refused_d``. Revision bits 0 and 1 exchange
their ties, which stand 0.3 um apart: the ``TIEHIx1`` of bit 0 drives
bit 1 and the ``TIELOx1`` of bit 1 drives bit 0, so ``ID[7:0]`` reads
0x02. Taking the neighbours ``spare_revision_0`` and
``spare_revision_1`` instead would give the same value, but would bring
two unconnected cells into the netlist and leave two out of it, which
the sign-off's frozen check counts as cells added and removed although
no cell changes. The exchange keeps every tie in use and leaves the
neighbours free for a later revision. The patch touches 14 nets (five
new) in 20 connections, listed with a reason each in
``eco/metal_1_4.tsv``.

**Layers.** The patch is routed on M2 to M4, with V1 down to the pins
on M1, and every other net is held. A scratch session on the 1.3 DEF
makes each net that the patch leaves alone a special net whose wiring
is fixed shapes, and routes only the touched nets. A net that only
gains pins (the four address bits and ``write_d``) keeps its wiring and
gains a branch from its old pin nearest the new ones. The patched DEF
is the 1.3 DEF with the entries of the 14 nets replaced or extended, so
no cell, fill or other net changes, and M5 to M9 and V4 to V9 are held
under the sign-off's frozen layers. None of the 14 nets had wiring
above M4 in 1.3.

**Timing of the change.** The new paths run from the AHB inputs, with
their budget of 1.1 ns of the 2.5 ns period, into ``error_wait`` and
``error_resp``. The table gives the worst slack of the changed registers
before and after, in the functional mode at SS (setup) and FF (hold),
from ``make eco-timing`` on the parasitics and constraints of the
record runs of 1.3 and 1.4. The shift mode reads 0.5 ps more
hold and 7.5 ns more setup. ``write_phase`` keeps its logic, but its
driver now also drives the AOI22's two inputs.

==========================  =============  =============  ============  ============
Register                    Setup SS, 1.3  Setup SS, 1.4  Hold FF, 1.3  Hold FF, 1.4
==========================  =============  =============  ============  ============
``error_wait``              943.5 ps       845.1 ps       16.9 ps       23.3 ps
``error_resp``              907.9 ps       818.8 ps       29.4 ps       35.7 ps
``write_phase``             906.2 ps       876.0 ps       16.0 ps       24.9 ps
==========================  =============  =============  ============  ============

**The model against the layout.** This change is the first measured
test of the model of 6.9. For each spare on its worst setup path at SS,
the table gives what the timer reads: the wire into the spare, the
spare's delay, the wire out and the change in its driver's delay
against 1.3 (none for a driver that is itself a spare), and their sum.
Beside it stand the model's addition for the type at the distance from
its driver, with the model's old driver (``INVx2``) and with the real
one.

=========  ========  ========  =====  ====  =====  =======  =====  =====  ======
Spare      Driver    Distance  Wire   Cell  Wire   Driver   Sum    Model  Model,
                     (um)      in                  change                 driver
=========  ========  ========  =====  ====  =====  =======  =====  =====  ======
NOR2x2     BUFx2     4.8       0.8    11.6  0.1    12.2     24.8   24.7   24.4
XOR2x1     NOR2x2    1.1       0.1    22.0  0.2    --       22.2   31.8   29.1
AOI22x1    AND3x1    6.3       1.0    19.3  0.3    21.0     41.5   33.9   44.8
INVx3      AND3x1    5.0       0.6    12.8  0.6    4.9      19.0   18.0   28.7
NAND2x2    AOI22x1   1.1       0.3    18.6  0.4    --       19.3   21.8   23.9
=========  ========  ========  =====  ====  =====  =======  =====  =====  ======

Times are in ps. Behind an x2 driver the model agrees within 1 ps. Behind
the ``AND3x1`` that drives ``write_d`` it reads 7.6 ps less than the
timer, because the driver's own delay grows with the load of the
AOI22's two inputs. With the real driver the model is above the timer
for every spare but the NOR2 (by 0.4 ps). For a spare fed by its
neighbour in the group the rows overstate the hop by 2.5 to 9.6 ps,
since they assume an old load and a 20 ps input slew that a chain inside
the group does not have. The rule of 6.9 is therefore stated more
strictly: the table's D holds for an old driver of x2 strength or more,
and where the cell on the net is weaker, the addition is computed with
that cell as the driver (``scripts/spare_distance.py`` takes it as its
fourth argument) before the spare is chosen. D itself rests on the x2
row and is not changed.

**Spares after the change.** The spare list marks the five gates used
and the drivers of the two revision bits. The spare check of the 1.4
layout measures every standard cell against the free spares alone: no
cell stands beyond 20 um of a free spare of any type (the worst is
19.8 um, as in 1.3), since the next group, ``regs_05``, stands 4.9 um
from ``regs_03``.

6.11 Memory test and macro boundary scan
----------------------------------------

Release 1.5 adds a memory built-in self-test (MBIST) of every macro at
speed, started from the register slave (interface 2.4), and the macro
boundary scan of 6.5. It keeps the outline, pins, pin order and ports of
1.4, and the function of 1.4 otherwise. ``ID`` reads 0x54524B03, the
revision from its ties as in 6.9.

**Structure.** The controller ``trk_mbist`` runs on ``core_clk`` in the
functional mode. Its broadcast of one access a cycle (active, clear,
group, access, write, data value, background and address, 15 bits) takes
one register in each lane, and each collar's sticky fail flag takes one
register back, so a flag reaches the controller four cycles after its
read left the controller's register. A collar (``trk_sram_collar``)
stands in each macro wrapper. It holds the multiplexers in front of the
macro inputs, what it needs of the expected word of the last read and
the comparator,
which sets the fail flag on a mismatch. No read data leave the collar.
The macro is enabled through its clock gate as in the functional mode,
so a gate stuck closed fails the test.

The macros are numbered four a lane, ``4 x lane`` for profile buffer 0,
then buffer 1, tap macro A and tap macro B. Above 32 taps a context the
two macros behind each tap macro number are tested in lockstep and share
its ``FAIL`` bit and number, and the test takes as long.

**Algorithm.** Each group runs March C- over two backgrounds, the solid
word (0) and the checkerboard of the logical word (bit ``b`` of word
``a`` is ``(b + 1 + a) mod 2``, so 0x5555 on even words and 0xAAAA on odd
ones). A value of 1 is the background inverted. The elements are listed
in the table, one access a cycle with no gap between elements,
backgrounds or groups.

=======  =========  ==========  ======
Element  Order      Operations  Cycles
=======  =========  ==========  ======
0        up         w0          256
1        up         r0, w1      512
2        up         r1, w0      512
3        down       r0, w1      512
4        down       r1, w0      512
5        up         r0          256
=======  =========  ==========  ======

Group 0 is the eight tap state macros (256x64), group 1 the eight
profile buffers (256x32), each group's macros in lockstep. Group 0 runs
first. A group takes 2 x 2,560 access cycles, and with one start cycle,
six cycles to collect the last flags and three to release the macros the
whole test takes 10,250 ``core_clk`` cycles from the cycle in which the
core takes the start. Every bit of every word is written and read back,
bits 31:24 of the profile buffers included, which the function writes as
0. The first failure is the first read whose flag rises in the
controller. Where several macros fail in that cycle, it names the lowest
macro number, and ``MBIST_FAIL`` has a bit for each.

**Power.** Only one group is accessed at a time, each of its macros in
every cycle. At the full-rate figures of the specification's limits the
eight tap state macros take 32 mW and the eight profile buffers 20 mW,
against 52 mW for all 16 at once. The distributor, lanes and report unit
stand in reset during the test, so the logic outside the macros draws
little beyond the idle power. The measured power of the first group, the
larger, is in the run record.

**During and after a test.** While a test runs, the distributor, the
lanes and the report unit are held in reset, so ``prof_ready`` is low and
no report is sent. The counters, the monitors, the configuration and the
register slave run on the core reset alone and keep their values. After
the test every context is fresh (4.2), as after a core reset, and
tracking resumes with the active configuration, which software sets with
a commit. A commit taken during a test clears ``PENDING`` and shows in
``STATUS`` at once, and the lanes use it from the test's end. The
results are kept in the core until the next start or a core reset, and
reach software through the status exchange (6.3).

**Start and refusal.** A keyed write of ``MBIST_CONTROL`` is a request
like a commit (6.2). It is ignored while a commit, clear or start is
pending, as a commit is. The core refuses it while a test runs or while
any context is enabled in the active configuration, and keeps the reason
until the next start. A profile still in a lane when a test starts is
lost, and so are the beats of a profile that were taken ahead of its
admission. Software therefore disables every context, commits, and
waits for the last reports before it starts a test (integration notes,
section 15).

**Resets.** A core reset ends a test and clears its results. The fabric
side sees a status copy with the test running followed by one that shows
it neither running nor done, and sets ``ABORTED``. A fabric reset does
not reach the core: the test runs on, and the status copy reads 0 until
the next exchange, which shows the test again. ``test_mode`` raised
during a test holds every macro idle and the comparators off. Leaving
test mode requires both resets (6.5), which end the test.

**Boundary scan.** The collar of a tap state macro has 16 observe flops
and that of a profile buffer 8. Input ``i`` of the list (enable, write,
address, write data, in that order from bit 0) is folded by XOR into
flop ``i mod N``, and read data bit ``j`` in test mode is flop ``j mod
N``. The folding inputs and the comparator's read data are gated, by
``test_mode`` and by a checked read, so that neither switches in the
functional mode. Each collar keeps the expected word as the value,
background and word parity of its read (three flops), so the collars
add 48 flops for it, 192 observe flops and 32 fail and check flops. The
controller's broadcast and fail pipeline and the lane stages load only
around a test. With the new registers of the register slave the
synthesized netlist has 22,212 flops, 591 more than release 1.4's, and
89,076 cells, 10,303 more.

**Placement.** The controller shares the distributor's fence at the inner
corner of the L, where the four lanes' beat buses start too, so each
lane's broadcast register is about as far from it as the lane's first
beat register. Each collar lies in its lane's fence and follows its
macro's pins on the left edge, which all of its multiplexer outputs and
comparator inputs connect to. The run record shows both on the layout
picture.

7 Flow control
==============

7.1 Lane to report unit
-----------------------

Each lane has one sums register towards the report unit. Filter ``n``
starts only when that register is empty, so the lane's filter waits
while the report unit is stalled by ``rpt_ready``.

7.2 Throughput
--------------

Each lane sustains one delay bin a cycle. The symbol time is the number
of ``core_clk`` cycles from the admission of one symbol's first profile
to that of the next, with the source always valid and ``rpt_ready``
high. It is 2,048 in sustained traffic, against a limit of 2,100.
