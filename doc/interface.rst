.. =========================================================================
..  interface.rst                        ports, registers and orderings
.. =========================================================================

===============================
TRS Path Tracker Interface
===============================

1 Ports
=======

The block has the ports below. Every input is sampled and every output
driven on the rising edge of its clock.

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the table.

===============  ===  =====  ==========  ===================================
Port             Dir  Width  Clock       Meaning
===============  ===  =====  ==========  ===================================
``core_clk``     in   1      --          core clock, 1.0 GHz
``core_rst_n``   in   1      async       core reset, active low
``fab_clk``      in   1      --          fabric clock, 400 MHz
``fab_rst_n``    in   1      fab_clk     fabric (AHB) reset, active low
``test_mode``    in   1      static      test mode
``scan_en``      in   1      both        scan shift enable
``scan_in``      in   16     both        scan chain inputs
``scan_out``     out  16     both        scan chain outputs
===============  ===  =====  ==========  ===================================

1.2 Profile input
-----------------

The profile input is on ``core_clk``. A beat is transferred where
``prof_valid`` and ``prof_ready`` are both high.

===============  ===  =====  ==============================================
Port             Dir  Width  Meaning
===============  ===  =====  ==============================================
``prof_valid``   in   1      beat valid
``prof_ready``   out  1      beat accepted when both are high
``prof_data``    in   96     antenna k in bits 24k+23:24k, I in 11:0, Q in
                             23:12, two's complement
``prof_set``     in   3      TRS resource set
``prof_bin``     in   8      delay bin
===============  ===  =====  ==============================================

``prof_data``, ``prof_set`` and ``prof_bin`` need be valid only while
``prof_valid`` is high. A source must hold a beat until it is accepted.
It may leave ``prof_valid`` low for any number of cycles inside or
between profiles: under the same configuration the reports and the
counters are identical with and without such gaps.

1.3 Report output
-----------------

The report output is on ``core_clk``. A report is transferred where
``rpt_valid`` and ``rpt_ready`` are both high.

=====================  ===  =====  =========================================
Port                   Dir  Width  Meaning
=====================  ===  =====  =========================================
``rpt_valid``          out  1      report valid
``rpt_ready``          in   1      report accepted when both are high
``rpt_ctx``            out  5      context, 4 x set + antenna
``rpt_doppler``        out  16     phase of the correlator sum, signed,
                                   pi = 2^15
``rpt_delay_mean``     out  16     power-weighted mean delay, bins, 8
                                   fraction bits
``rpt_delay_spread``   out  16     RMS delay spread, bins, 8 fraction bits
``rpt_first``          out  8      earliest tracked delay above the
                                   first-arrival threshold, 255 if none
``rpt_taps``           out  6      valid taps of the context
=====================  ===  =====  =========================================

1.4 AHB-Lite slave
------------------

The AHB-Lite slave is on ``fab_clk``.

===============  ===  =====  ==============================================
Port             Dir  Width  Meaning
===============  ===  =====  ==============================================
``hsel``         in   1      slave select
``haddr``        in   12     byte address
``htrans``       in   2      transfer type; IDLE and BUSY are answered OKAY
``hwrite``       in   1      write
``hsize``        in   3      size; only word (010) is mapped
``hwdata``       in   32     write data, in the cycle after the address
``hready``       in   1      bus ready
``hreadyout``    out  1      slave ready
``hresp``        out  1      response, 0 OKAY, 1 ERROR
``hrdata``       out  32     read data
===============  ===  =====  ==============================================

A NONSEQ or SEQ transfer with ``hsel`` and ``hready`` high is taken. A
transfer to a mapped address with word size completes in its data phase
with no wait state and OKAY. A transfer to an unmapped address, or of
another size, gets the two-cycle ERROR response: ``hreadyout`` low with
``hresp`` high, then ``hreadyout`` and ``hresp`` high. It changes no
register. From release 1.4, a write transfer to a read-only register
(2) gets the same two-cycle ERROR response and changes no register;
in releases 1.0 to 1.3 it was ignored and answered OKAY. ``hrdata`` is
0 outside a read data phase. Release 1.5 maps 0x034 to 0x03C, which
releases 1.0 to 1.4 answered with ERROR.

2 Registers
===========

The registers below are 32 bits wide. Bits not listed read 0 and are
ignored on writes. A write transfer to a read-only register (type RO:
``ID``, ``STATUS``, ``ERRORS``, ``ABSORBED``, ``DROPPED``, ``REPORTS``,
``MON_MATCH``, ``MON_UPDATE``, ``MON_WAIT``, ``MBIST_STATUS``,
``MBIST_FAIL``) changes nothing and gets
the two-cycle ERROR response of section 1.4 (from release 1.4;
releases 1.0 to 1.3 answered it OKAY). Reads of those registers and every access to the RW
registers are answered as before.

===========  ==================  ====  ===========  ==========================
Address      Name                Type  Reset        Contents
===========  ==================  ====  ===========  ==========================
0x000        ``ID``              RO    0x54524B03   31:8 block name 0x54524B,
                                                    7:0 REVISION (0x03)
0x004        ``CTX_ENABLE``      RW    0x00000000   bit c enables context c
0x008        ``THRESHOLD``       RW    0x00002040   7:0 DET_FACTOR, 15:8
                                                    FA_FACTOR, both u4.4
0x00C        ``FILTER``          RW    0x00043232   3:0 GAIN_SHIFT, 7:4
                                                    CORR_SHIFT, 11:8
                                                    POWER_SHIFT, 15:12
                                                    NF_SHIFT, 18:16 MAX_AGE
0x010        ``COMMIT``          RW    0x00000000   write: 2 CLEAR, 15:8 KEY,
                                                    starts a commit or a
                                                    clear; read: 0 PENDING,
                                                    1 OVERRUN, 7:4
                                                    TAG_WRITTEN
0x014        ``STATUS``          RO    0x00000000   0 CONFIGURED, 7:4
                                                    TAG_APPLIED, 11:8
                                                    TAG_CLEARED
0x018        ``ERRORS``          RO    0            15:0 profile errors
0x01C        ``ABSORBED``        RO    0            15:0 absorbed candidates
0x020        ``DROPPED``         RO    0            15:0 dropped candidates
0x024        ``REPORTS``         RO    0            15:0 reports transferred
0x028        ``MON_MATCH``       RO    0            7:0 largest match latency
0x02C        ``MON_UPDATE``      RO    0            7:0 largest update latency
0x030        ``MON_WAIT``        RO    0            7:0 largest candidate wait
0x034        ``MBIST_CONTROL``   RW    0            write: 0 START, 3:2 SKIP,
                                                    15:8 KEY; read: 0
                                                    PENDING, 1 IGNORED, 3:2
                                                    SKIP (2.4)
0x038        ``MBIST_STATUS``    RO    0            0 BUSY, 1 DONE, 2 PASS, 3
                                                    ABORTED, 5:4 REFUSED,
                                                    11:8 TAG (2.4)
0x03C        ``MBIST_FAIL``      RO    0            15:0 FAIL, 19:16 MACRO,
                                                    27:20 ADDR, 30:28
                                                    ELEMENT, 31 BACKGROUND
                                                    (2.4)
===========  ==================  ====  ===========  ==========================

``ID.REVISION`` is the revision of the layout: 0x01 for release 1.3,
0x02 for release 1.4, which changed the metal layers alone, and 0x03 for
release 1.5, a new layout.
Each of its bits comes from one tie cell that a metal-only change can
swap for the tie of the other value placed beside it, so a later
revision built by a metal change reads its own number here, while bits
31:8 stay 0x54524B in every revision. Software that identifies the
block compares bits 31:8; bits 7:0 tell revisions apart.

Every other address is unmapped. The counters count from the core reset
or the last statistics clear (2.2) and stop at 0xFFFF. The monitors are
in ``core_clk`` cycles and stop at 0xFF. The reset value of a status register is its value after the fabric
reset, until the first status exchange.

2.1 Commit
----------

A write to ``COMMIT`` while ``PENDING`` is 0 increments ``TAG_WRITTEN``,
copies ``CTX_ENABLE``, ``THRESHOLD``, ``FILTER`` and the new tag into
the held bus, clears ``OVERRUN`` and sets ``PENDING``. ``PENDING``
clears when the handshake ends. A write to ``COMMIT`` while ``PENDING``
is 1 is ignored and sets ``OVERRUN``. Writes to ``CTX_ENABLE``,
``THRESHOLD`` and ``FILTER`` while a commit is pending change only these
registers, and reach the core with the next commit.

``STATUS.CONFIGURED`` is 1 once the core has applied a commit since its
reset, and ``STATUS.TAG_APPLIED`` is the tag of the configuration it
uses. Both are 0 after a core reset.

A write to ``COMMIT`` is a commit unless it is a statistics clear
(2.2), so every write value that 1.0 software uses still commits, except
the one value pattern of a clear.

2.2 Statistics clear
--------------------

A write to ``COMMIT`` with ``CLEAR`` (bit 2) at 1 and ``KEY`` (bits
15:8) at 0x5A, for example 0x00005A04, is a statistics clear. It is
accepted, ignored or overrun by the rules of 2.1, and on acceptance it
increments ``TAG_WRITTEN`` and sets ``PENDING`` as a commit does. The
core then sets ``ERRORS``, ``ABSORBED``, ``DROPPED``, ``REPORTS``,
``MON_MATCH``, ``MON_UPDATE`` and ``MON_WAIT`` to 0 at their source,
also at their maximum, and copies the write's tag into
``STATUS.TAG_CLEARED``. The clear applies no configuration:
``CONFIGURED``, ``TAG_APPLIED``, the active configuration, the tracked
taps, noise floors, profiles and reports are unchanged, whatever the
configuration registers hold.

``PENDING`` returns to 0 only after the clear has acted in the core. The
status registers are copies (2.3). Every copy loaded after the clear has
the clear's tag in ``TAG_CLEARED`` and counts only events after the
clear. Every copy loaded before it has the older ``TAG_CLEARED`` and
counts only events before it. ``TAG_CLEARED`` is 0 after a core reset.
The fabric reset does not change the core's ``TAG_CLEARED``, and tags
wrap after 16 accepted writes, so a new clear can carry a tag that the
core already shows. The procedure below avoids such tags.

A clear is made as follows:

1. Read ``COMMIT.TAG_WRITTEN`` (``w``) with ``PENDING`` at 0, and
   ``STATUS.TAG_CLEARED`` (``c``).
2. If ``w + 1`` (modulo 16) is 0 or equals ``c``, write a clear, wait for
   ``PENDING`` to be 0 and return to step 1. This spacer clear advances
   the tag and applies no configuration.
3. Write the clear, and read ``COMMIT`` until ``PENDING`` is 0. If
   ``OVERRUN`` is set or ``TAG_WRITTEN`` is not ``w + 1``, the write was
   ignored or a fabric reset intervened, and the procedure starts again.
4. Read ``STATUS`` until ``TAG_CLEARED`` equals ``w + 1``. That copy and
   every later one count from the clear.
5. If ``STATUS.CONFIGURED`` reads 0 while a configuration was committed,
   a core reset has intervened. The counters then count from that reset
   and step 4 ends.

A clear also advances ``TAG_WRITTEN``, so after one ``TAG_APPLIED`` no
longer equals ``TAG_WRITTEN`` until the next commit is applied.

2.3 Status copies
-----------------

The status registers ``STATUS`` to ``MON_WAIT`` are read from a copy that
the core sends without software action. A copy is at most 40
``fab_clk`` cycles older than the core state. The core loads all fields
of a copy in one cycle, and the lane totals in it lag the lanes by two
``core_clk`` cycles.

2.4 Memory test
---------------

A write to ``MBIST_CONTROL`` with ``START`` (bit 0) at 1 and ``KEY``
(bits 15:8) at 0xA5, for example 0x0000A501, starts the memory test of
specification 6.11. Any other write changes nothing. ``SKIP`` bit 2
leaves out the tap state macros (group 0) and bit 3 the profile buffers
(group 1); with both set the test ends at once and passes. A start is a
request like a commit (2.1): accepted while ``PENDING`` is 0, it
increments ``TAG_WRITTEN``, clears ``OVERRUN`` and ``IGNORED``, keeps
``SKIP`` and sets ``PENDING``, which ``MBIST_CONTROL`` bit 0 repeats.
While ``PENDING`` is 1 it is ignored and sets ``OVERRUN`` and ``IGNORED``.

The core takes the start and either runs the test or refuses it. The
outcome is in ``MBIST_STATUS``, a status copy (2.3). ``TAG`` is the tag
of the last start the core took, and ``REFUSED`` the reason for its
refusal, 0 for none.

=======  ====================================================================
REFUSED  Meaning
=======  ====================================================================
0        the start of ``TAG`` was taken and the test runs or ran
1        refused, a context is enabled in the active configuration
2        refused, a test was running, which goes on
3        the last start write was ignored, a commit, clear or start was
         pending (``MBIST_CONTROL.IGNORED``, read in the fabric domain)
=======  ====================================================================

``BUSY`` is 1 while a test runs, ``DONE`` once it has ended, and ``PASS``
with ``DONE`` if no read failed. ``MBIST_FAIL.FAIL`` has bit ``m`` set
for every macro ``m`` that failed a read, numbered as in specification
6.11. ``MACRO``, ``ADDR``, ``ELEMENT`` (0 to 5) and ``BACKGROUND`` (0
solid, 1 checkerboard) give the first failure, 0 when none failed. A
refused start changes none of these. The results hold until the next
test starts or a core reset clears them, and a fabric reset clears the
copy until the next exchange. ``ABORTED`` is set when a copy that shows a
test running is followed by one that shows none running and none done,
which a core reset gives, and it is cleared by the next accepted start
and by the fabric reset.

A test is made as follows:

1. Disable every context: write 0 to ``CTX_ENABLE`` and commit (2.1),
   then wait until the last reports have been sent, about one symbol
   time after the last profile beat.
2. Read ``COMMIT`` (``w`` = ``TAG_WRITTEN``, ``PENDING`` 0) and
   ``MBIST_STATUS``. If its ``TAG`` equals ``w + 1`` (modulo 16), commit
   the same configuration once more as a spacer and read again.
3. Write 0x0000A501, with ``SKIP`` if wanted, to ``MBIST_CONTROL`` and
   read it until ``PENDING`` is 0. If ``IGNORED`` is 1, start again at 2.
4. Read ``MBIST_STATUS`` until ``TAG`` is ``w + 1``. ``REFUSED`` then
   says whether the test runs.
5. Read ``MBIST_STATUS`` until ``BUSY`` is 0. With ``DONE`` at 1,
   ``PASS`` and ``MBIST_FAIL`` give the result. With ``DONE`` at 0 and
   ``ABORTED`` at 1, a core reset ended the test.
6. Commit the configuration to resume tracking. No reset is needed.

The test of every macro takes 10,250 ``core_clk`` cycles in the core.

3 Orderings
===========

Where requests meet on one resource the outcome is given below, or it is
stated that the order is free.

=====================================  ======================================
Case                                   Outcome
=====================================  ======================================
reports of different lanes             order free; the report unit serves
                                       the lanes round-robin
reports of one lane                    profile order
the same set twice in a row            the second profile is admitted once
                                       the first profile's filter has
                                       written its last slot, so it reads the
                                       updated state; up to two of its beats
                                       are taken before
commit against a profile boundary      a profile admitted after the commit is
                                       applied uses it; admission comes
                                       after a profile's first beat is taken
                                       and before its third is; one admitted
                                       in the cycle of application may use
                                       either configuration, all four
                                       contexts alike
commit write while a commit is         ignored, OVERRUN set
pending
register write while a commit is       the register changes; the held bus
pending                                does not
unmapped address or non-word size      ERROR, no register changes
write to a read-only register (1.4)    ERROR, no register changes; the
                                       register reads its old value
fabric reset during an ERROR response  the response ends at the first
                                       edge with ``fab_rst_n`` low:
                                       ``hreadyout`` high, ``hresp`` OKAY
``rpt_ready`` held low                 the report FIFO fills, the filters
                                       hold before they start, then the
                                       admission of new profiles stops, with
                                       up to two beats of the next profile
                                       taken; no report is lost
commit overlapping a core reset        may or may not take effect; STATUS
                                       says which
clear and an increment or monitor      the clear takes precedence; the
update in the same core cycle          event is counted in neither window
clear write while a commit or clear    ignored, OVERRUN set
is pending
commit write while a clear is pending  ignored, OVERRUN set
clear against a profile boundary       no effect on the profile; the
                                       configuration is not applied
clear against a status exchange in     a copy loaded before the clear is
flight                                 delivered with the old TAG_CLEARED
                                       and old counts; no copy is loaded
                                       in the three core cycles from the
                                       clear; the next has the new tag and
                                       counts from the clear
clear overlapping a core reset         may or may not take effect; the
                                       counters count from the later one;
                                       TAG_CLEARED says which
clear overlapping a fabric reset       may or may not reach the core; the
                                       fabric reset clears the status copy
                                       and TAG_WRITTEN
beat with an unexpected bin or set     the profile is abandoned, ERRORS
                                       counts it
memory test start while a context is   refused, REFUSED 1; tracking and the
enabled                                last results unchanged
start while a commit, clear or start   ignored, OVERRUN and IGNORED set,
is pending                             REFUSED reads 3
start during a test                    refused, REFUSED 2; the running test
                                       goes on to its own result
commit or clear during a test          taken as outside a test; for a
                                       commit ``PENDING`` clears and
                                       ``STATUS`` shows it at once; the
                                       lanes use it from the test's end
profile beat during a test             not taken, ``prof_ready`` low until
                                       the test ends; no report is sent
core reset during a test               the test ends, its results clear,
                                       ABORTED set by the next copy
fabric reset during a test             the test goes on; the copy reads 0
                                       until the next exchange
two macros failing in one cycle        both FAIL bits set; MACRO names the
                                       lower number
=====================================  ======================================
