.. =========================================================================
..  integration.rst                     notes for chip integration
.. =========================================================================

=================================
TRS Path Tracker Integration
=================================

1 Block
=======

``trs_tracker`` is one flat hardened block on ASAP7. It takes IFFT delay
profiles from the channel-estimation IFFT engine, which abuts it in the
notch of its L-shaped outline, sends one report per context to the timing
and frequency loops, and is configured over AHB-Lite. It has two
asynchronous clocks, ``core_clk`` at 1.0 GHz and ``fab_clk`` at 400 MHz,
16 SRAM macros of the current memory release, full scan in 16 chains,
and supply pins on M9. From release 1.3 it also holds groups of spare
cells for a metal-only change (section 13), release 1.4 was such a
change (section 14), and release 1.5 is a new layout with a memory test
and macro boundary scan (section 15). The figures below are those of
release 1.5, netlist ``197666b82ba6``, from the whole sign-off run with
``--record`` (working tree at commit ``18b688f``), unless a section
names another source.

2 Outline
=========

The outline is an L in a bounding box of 240 x 240 um. Its upper-right
quarter, from (120, 120) to (240, 240) um, is the notch, where the IFFT
engine is placed against the block's two inner edges. The vertices of
the L are listed counter-clockwise from the origin, in um.

======  ======  ======
Vertex  x       y
======  ======  ======
1       0       0
2       240     0
3       240     120
4       120     120
5       120     240
6       0       240
======  ======  ======

The L has 43,200 um2, and its core, 1.08 um inside every edge, has
42,137 um2. The block places no cell, row, pin, signal wire or supply
strap in the notch, and its rows stop 1.08 um short of the notch edges.

3 Views
=======

``make views`` builds every hand-off view into ``build/views/`` from the
routed database that ``make flow-final`` leaves, and from the flow's
extraction of it. It must be run again after every new routed block.
The text views are also kept in ``views/``, each with a header line that
names the command that wrote it. The table lists the views.

===================  =========================================  =========
View                 Content                                    In
                                                                ``views/``
===================  =========================================  =========
GDS                  the routed block; the 16 macros are        no
                     named empty cells, because the memory
                     release gives no macro layout
LEF abstract         ``SIZE`` of the bounding box, an           yes
                     ``OVERLAP`` polygon of the L, pins on
                     their layers and edges as placed, VDD and
                     VSS on M9, obstructions over the L only
Liberty              timing models at SS and FF in functional   yes
                     mode, with the clock insertion delay
                     inside every arc
netlist              the final gate netlist                     no
SPEF                 parasitics of the routed block at SS and   no
                     FF
SDC                  one stand-alone file for each mode         yes
                     (``func``, ``shift``), port budgets given
                     as figures
pin order            every pin with its edge, layer, position   yes
                     and order along the edge
spare list           every spare cell and revision tie with     yes
                     its master, place and orientation, for a
                     metal change (section 13)
kit set-up script    ``scripts/setup_kit.sh`` (``make kit``),   no
                     which copies the installed ASAP7 platform
                     and removes the withdrawn 256x128 shape
===================  =========================================  =========

The abstract's obstructions cover the L on M1 to M7, which carry the
block's signals, with each pin cut out one track pitch round. On M8 they
cover the block's straps only. M9 has no obstruction, because its 40
straps are the VDD and VSS pins, which the chip's straps join. The notch
has no obstruction on any layer, so the IFFT engine can abut and route
up to the inner edges. The L is also given as an ``OVERLAP`` polygon,
written last in the obstructions because the kit's technology LEF leaves
the ``OVERLAP`` layer out: a reader that lacks it drops that polygon with
a warning and keeps the metal obstructions.

Timing through the SRAMs in the Liberty models rests on the macros'
typical-only views with 10% derate each way and is an estimate. The
models are written one corner a session from constraints without a
driving cell, so no arc holds the delay of a port driver. The setup and
hold arcs carry the block's 5% on-chip variation derate. The model writer
leaves the derate out of the clock-to-output arcs, so their tables are
scaled after writing by the derated over the plain arrival of each
output, late at SS and early at FF. ``make check-views`` holds every
output's clock-to-output arc to the derated sign-off arrival within
2 ps or 1%, and ``make check-views-no-derate`` shows that it fails on
the models without the derate. The clock insertion arcs carry no
derate. The SPEF views
are the flow's own extraction of the routed block, one file for each
corner from the kit's single set of extraction rules.

4 Pins
======

Every signal pin is a 0.24 um deep shape on the block edge, centred on a
routing track. Pins on the left edge and on the notch edge are on M4,
pins on the bottom edge on M5. Buses run in bit order, bit 0 nearest the
origin of the edge's coordinate. The table gives each group with its
span along the edge, in um; the pin order view gives every pin.

.. list-table::
   :header-rows: 1
   :widths: 46 20 8 26

   * - Pins, in order along the edge
     - Edge
     - Layer
     - Span (um)
   * - ``prof_valid``, ``prof_ready``, ``prof_set[2:0]``,
       ``prof_bin[7:0]``, ``prof_data[95:0]``
     - notch, x = 120
     - M4
     - y 122.556 to 237.468
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_ctx``, ``rpt_doppler``,
       ``rpt_delay_mean``, ``rpt_delay_spread``, ``rpt_first``,
       ``rpt_taps``
     - bottom, y = 0
     - M5
     - x 2.412 to 59.580
   * - ``core_rst_n``, ``core_clk``
     - bottom, y = 0
     - M5
     - x 117.996 and 121.980
   * - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hready``,
       ``haddr``, ``fab_clk``, ``fab_rst_n``, ``hwdata``, ``hrdata``,
       ``hreadyout``, ``hresp``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - left, x = 0
     - M4
     - y 2.508 to 127.500
   * - VDD, VSS
     - M9 straps
     - M9
     - section 8

The profile pins face the IFFT engine across the notch's inner vertical
edge at a pitch of about 1.06 um. The notch's lower edge (y = 120) has no
pin. The report pins lie under the report unit in the left half of the
bottom edge, and ``core_clk`` and ``core_rst_n`` under the L's inner
corner.

5 Clocks
========

Each clock has its own tree inside the block, built from LVT buffers on
M4 to M7. The table gives the mean clock arrival at the registers, the
spread over all registers and the worst port register's distance from
the mean, from the project's clock report on the flow's extraction of
the 1.5 block as laid out with the shift mode's ``scan_en`` timing
(``make flow-clocks``).

==========  ======  ========  ========  ========  =========  ===========
Clock       Corner  Mean      Min       Max       Skew       Port reg.
                    (ps)      (ps)      (ps)      (ps)       from mean
==========  ======  ========  ========  ========  =========  ===========
core_clk    SS      365.0     353.5     378.3     24.7       6.6
core_clk    FF      205.3     197.3     213.3     16.0       4.9
fab_clk     SS      250.5     245.8     254.0     8.2        4.1
fab_clk     FF      136.4     133.5     139.6     6.1        3.2
==========  ======  ========  ========  ========  =========  ===========

Sign-off reads a mean ``core_clk`` latency of 367.3 ps at SS and a port
skew of 12.0 ps. The report counts 22,022 ``core_clk`` and 310
``fab_clk`` registers, the 120 spare flops and the 192 observe flops
included. The worst clock pin slew is 27.6 ps at TT in sign-off and
42.9 ps over all corners in the clock report. Every SRAM is clocked
through its own clock gate, which the tree balances through, and the
SRAM clock pins arrive between 17.7 ps before and 4.4 ps after the mean
at SS. No SRAM is clocked in test mode. The spare groups' gates add 120
sinks to the trees (section 13), and the collars' observe gates 16.

6 Port budgets
==============

Every port budget counts from the mean clock arrival at the block's port
registers, not from the clock pin. The budgets hold when the registers
on the far side of each interface are clocked at the block's mean
arrival of section 5. The Liberty models carry the insertion delay in
their arcs, so chip timing with them shows any difference. Section 5
gives the spread of the port registers. The budget is the time
outside the block, as a maximum; the minimum is 0 for every port.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - Func (ps)
     - Shift (ps)
   * - ``prof_valid``, ``prof_data``, ``prof_set``, ``prof_bin``,
       ``prof_ready``
     - core_clk
     - 400
     - 400
   * - ``rpt_ready`` and the ``rpt_`` outputs
     - core_clk
     - 500
     - 500
   * - AHB-Lite inputs and outputs, ``fab_rst_n``
     - fab_clk
     - 1,100
     - 1,100
   * - ``test_mode``
     - core_clk
     - 400
     - static
   * - ``scan_en``
     - core_clk
     - 400
     - 4,000
   * - ``scan_in``, ``scan_out``
     - clock of the chain
     - 40% of the period
     - 4,000
   * - ``core_rst_n``
     - core_clk
     - 1,000 to the first synchronizer stage, no hold check
     - 1,000

Chain 15 is on ``fab_clk`` and the other chains on ``core_clk``. The
budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on
every port. Paths between registers of the two clocks are bounded to
1.0 ns inside the block and have no hold check. In shift both clocks
come from one tester edge, in phase, so the paths from ``scan_en`` into
the ``fab_clk`` registers are timed against that edge for setup and
hold (section 9).

7 Resets and handshakes
=======================

Both clocks must run while either reset is asserted.

- ``core_rst_n`` may be asserted at any time. It reaches only a
  two-stage synchronizer, whose output goes through a reset register, so
  the core reset starts and ends three ``core_clk`` edges after the pin.
  There is no test bypass. Minimum length 16 ``core_clk`` cycles.
- ``fab_rst_n`` is the AHB reset, asserted and released on a ``fab_clk``
  edge together with the AHB master's reset, and timed like the AHB
  inputs. Minimum length 4 ``fab_clk`` cycles.
- At power-up and after test mode both resets must be applied, and the
  fabric reset must be asserted for at least its minimum length while
  the core reset is asserted. ``test_mode`` and ``scan_en`` must be low
  for the whole of each reset. Until both resets have acted the ports
  are undefined, so the source holds its beats and the sink ignores
  ``rpt_valid``.
- A reset of one domain alone leaves the other running. After a core
  reset every context stays disabled until software commits a
  configuration.

No port accepts a transfer while the logic behind it is in reset:
``prof_ready`` and ``rpt_valid`` are low in the core reset, and in the
fabric reset the slave drives ``hreadyout`` high and ``hresp`` OKAY. A
transfer in the first cycle after a reset ends is taken normally.

The profile and report interfaces are valid-ready streams on
``core_clk``: a beat or a report moves on a rising edge where valid and
ready are both high. The source must hold a beat until it is accepted,
and may leave ``prof_valid`` low inside or between profiles without
changing any report. ``prof_ready`` comes from a register, and it can
fall at the second or third beat of a profile whose admission waits.
``rpt_valid`` and the report fields come from registers and hold while
``rpt_ready`` is low; a long stall of ``rpt_ready`` fills the report
FIFO and then stops the admission of profiles. The AHB-Lite slave
answers a word access to a mapped address with no wait state, and any
other access with the two-cycle ERROR response. ``htrans[0]`` is not
read.

8 Power
=======

VDD and VSS are the block's M9 straps, 20 of each, 1.6 um wide and
running north-south at a pitch of 12 um. VDD straps are centred at
x = 7.68 + 12k um and VSS straps at x = 5.08 + 12k um (k = 0 to 19). The
ten pairs over the left arm run from y = 1.071 to 238.689 um, the ten
over the lower arm from y = 1.071 to 119.0 um. The grid under them is
listed in the table.

=====  ==============  ==========  ==========  ===========================
Layer  Direction       Width (um)  Pitch (um)  Use
=====  ==============  ==========  ==========  ===========================
M1     east-west       0.018       0.54        rails on the rows
M2     east-west       0.018       0.54        rails on the rows
M5     north-south     0.120       10.8        straps; 2.16 over macros
M6     east-west       0.288       5.4         straps
M7     north-south     0.544       10.8        straps
M8     east-west       1.600       12.0        straps
M9     north-south     1.600       12.0        straps and supply pins
=====  ==============  ==========  ==========  ===========================

The macros' supply pins on M4 join M5 straps of their own, which reach
the core grid on M6.

The static drop was analysed at TT (0.7 V) at the power of the sign-off
workload, 90.59 mW in release 1.5, with every M9 pin shape an ideal
source. Each macro took the full-rate figure of the specification (4.0
mW for each 256x64, 2.5 mW for each 256x32) on top of its own workload
power from its typical view, 70.34 mW for the 16 macros. The worst drop
was 1.00% (6.98 mV), and 1.20% during the memory test (section 15). The
limit of 2.5% covers the whole path from the chip's bumps, so the chip's
grid must bring the supply to the block's M9 pins within the remaining
1.30% (9.1 mV at 0.7 V), the memory test's drop included.

The table gives the block's power for the chip's power plan, at TT from
the activity of the routed netlist (sections 12 and 13 compare 1.1 and
1.2). The macro
figures rest on typical views that charge every clock edge alike, so
they are estimates.

==========================  ==========  ==========  ==========
Figure                      Workload    Idle        Leakage
==========================  ==========  ==========  ==========
block, sign-off figure      90.59 mW    9.92 mW     2.27 mW
of which macros             70.34 mW    2.06 mW     2.06 mW
of which full-rate          52.00 mW    none
addition
outside the macros          20.25 mW    7.86 mW     0.21 mW
==========================  ==========  ==========  ==========

The workload is the bench's ``test=workload`` run, sustained traffic of
32 contexts; idle is all 32 contexts enabled with no beat arriving and
both clocks running (specification 6.8). Leakage is from the workload
run. The first beat after idle starts the clocks of the eight profile
buffer and tap macros of all four lanes within two cycles: from the
macros' views that is a step of about 8 x 2.69 mW, 21.5 mW, in clock
power on top of the access power, an estimate that no sign-off check
covers. At SS, leakage is about seven times the TT figure.

9 Test
======

Scan is full: all 22,332 flops, the 120 spare flops and the 192 observe
flops of the macro collars included, are in 16 chains, each within one clock domain, each with its own ``scan_in`` and
``scan_out`` pin. The scan
flops of ASAP7 (``SDFH``) have only an inverted output, so each flop of a
chain holds the bit at ``scan_in`` inverted once more than the flop
before it, and ``scan_out`` is inverted when the chain length is odd. The
table gives the chains.

========  ========  ======  =======================
Chains    Clock     Flops   ``scan_out`` inverted
========  ========  ======  =======================
0 and 1   core_clk  1,469   yes
2 to 14   core_clk  1,468   no
15        fab_clk   310     no
========  ========  ======  =======================

The layout flow writes the order and polarity of every flop in
``scan_chains.tsv`` beside the routed database. The rules for test are:

- Shift runs with ``test_mode`` high and both clocks at 100 MHz from
  one tester edge, in phase at the pins. ``test_mode`` is static during
  a test. ``scan_en`` switches between shift and capture within the
  budget of section 6. Sign-off times its paths into the flops and clock
  gates of both clocks for setup and hold at every corner, against the
  clock of each endpoint.
- ``scan_en`` drives the test enable of every register clock gate, so
  shift clocks every flop.
- In ``test_mode`` every macro's ``ce_in`` and the enable of its clock
  gate are held low, and the gate's test enable is tied low, so no macro
  is clocked in shift or capture. The memories are neither written nor
  tested by scan. From release 1.5 each macro's functional inputs are
  folded into observe flops of its collar, and the lane logic reads its
  read data from those flops in test mode (specification 6.5 and 6.11).
  The memories and their clock gates are tested by the memory test
  (section 15).
- The core reset register is a scan flop, so the chains set the core
  reset. ``core_rst_n`` has no path around its synchronizer.
- No chain ends on the first stage of a synchronizer, nor on a spare
  flop or an observe flop, which has no clock in the functional mode. A spare flop is clocked in shift alone, through its group's gate,
  whose enable and test enable are ``scan_en``; in capture and in
  functional mode it holds, and only the next flop's scan input reads
  it.
- Capture is not timed as a mode of its own; sign-off covers the
  functional and shift modes.
- After test mode the state is arbitrary, the macro contents included,
  and both resets must be applied as at power-up (section 7).

10 Known limits
===============

The hand-off has these limits:

- The SRAMs have typical-only timing and power views, so every timing
  figure through a macro, in sign-off and in the Liberty models, and the
  macro power are estimates.
- The GDS holds the macros as empty cells. DRC and LVS of the block took
  each macro as its LEF pins.
- The static drop was taken with every M9 pin shape as an ideal source,
  not at the chip's bumps, which are not known at this level.
- Sign-off ran the DRC deck on 116 of the die's 576 windows, the sample
  that the command draws for a die of this size. 73,809 markers in 14
  rules that stock blocks also break were not judged.
- Hold at FF is +9.7 ps inside the block. Flat timing at the chip level
  can read hold a few picoseconds worse.
- The two handshake synchronizers into ``core_clk`` have three stages,
  and their mean time between failures is an estimate from library
  timing (specification, section 6.6).
- The delay that a spare adds in a metal change rests on the model of
  specification 6.9 and its 75 ps floor of functional setup slack. The
  metal change of 1.4 is its one measured test: within 1 ps behind x2
  drivers, 7.6 ps under the timer behind an x1 driver (specification
  6.10).
- The spare flops are timed in shift alone. In functional mode the
  timer sees their gates' enable at a constant 0 and stops their clocks,
  although the gates are open there and the flops load their tied 0.

11 Changes in release 1.1
=========================

Release 1.1 was an ECO of the routed 1.0 block that added the
statistics clear (specification 6.7). Its views are kept at its release
commit, ``386c41c``, under ``views/eco/``. The table gives what changed
from 1.0 to 1.1.

===================  ======================================================
View                 Change from 1.0 to 1.1
===================  ======================================================
LEF abstract         pins, pin order, size and ``OVERLAP`` unchanged;
                     the view check of 1.1 held the pins and their
                     order to the 1.0 abstract; obstructions follow the
                     new wiring
Liberty, SS and FF   new arcs of the ECO logic inside the block; the
                     ``hrdata[11:8]`` clock-to-output arcs now pass the
                     read of ``TAG_CLEARED``; the clock-to-output arcs
                     carry the 5% derate in both releases' rebuilt views
SDC                  unchanged except for the ``scan_en`` shift budget,
                     which both releases share
netlist, SPEF, GDS   369 cells added, none of 1.0 moved or removed
scan chains          chains 0 to 5 hold 1,425 flops, chains 6 to 14
                     hold 1,424 and chain 15 holds 255;
                     ``scan_chains.tsv`` of the ECO gives the order
===================  ======================================================

12 Changes in release 1.2
=========================

Release 1.2 is a new implementation of the 1.1 function from RTL, with
the same ports, pins, pin order, outline and cycle timing, for less
power (specification 6.8). Every SRAM is clocked through a clock gate
enabled by its own access enable, five register groups load only when
their value is used, and the clock tree sizes its leaf buffers by load.
The table gives what changed from 1.1 to 1.2.

===================  ======================================================
Item                 Change from 1.1 to 1.2
===================  ======================================================
power, TT            workload 117.84 to 89.37 mW, 52.0 mW of it the
                     full-rate addition in both; outside the macros 20.66
                     to 19.08 mW; idle 54.31 to 9.10 mW; leakage 2.21 to
                     2.23 mW (section 8)
SRAM clocks          each SRAM behind its own gate, clocked only in its
                     access cycles (profile buffers 53%, tap macros 18 to
                     27% of the cycles in sustained traffic, none in
                     idle); the clock pins arrive with the registers
                     instead of 39 to 80 ps before them
test mode            no SRAM is clocked while ``test_mode`` is high, in
                     shift or capture; the SRAM gates' test enables are
                     tied low and scan does not reach them (section 9)
LEF abstract         unchanged; ``make check-views`` holds pins, pin
                     order and abstract to 1.1's copy in
                     ``views/release_1_1/``
Liberty, SS and FF   rebuilt from the new layout. The ``core_clk``
                     insertion in the models is about 20 ps shorter and
                     the ``fab_clk`` insertion about 50 ps longer at SS;
                     port arcs moved accordingly, most ``rpt_*``
                     clock-to-output arcs 46 to 73 ps shorter, AHB input
                     setup up to 148 ps shorter, ``hresp`` and
                     ``hreadyout`` clock-to-output up to 86 ps longer
                     (largest table entries at SS)
SDC                  rebuilt with the new clock arrivals; budgets
                     unchanged
netlist, SPEF, GDS   new netlist (``c570751c2407``), 103,043 standard
                     cells, 2,423 clock gates, 21,621 flops
scan chains          chains 0 to 5 hold 1,425 flops, chains 6 to 14
                     hold 1,424 and chain 15 holds 255; the 16 flops of
                     the clear are stitched with the rest
===================  ======================================================

13 Changes in release 1.3
=========================

Release 1.3 is a new implementation of the 1.2 function with the same
ports, pins, pin order, outline and power targets, and base layers that
are ready for a metal-only change (specification 6.9). Spare groups of
13 cells stand through the rows of every fence, and the revision in
``ID[7:0]`` comes from one tie cell a bit with a tie of the other value
beside it. The table gives what changed from 1.2 to 1.3.

===================  ======================================================
Item                 Change from 1.2 to 1.3
===================  ======================================================
spare groups         118 groups, 1,534 cells (1.84% of the logic cells):
                     in each an SLVT ``NAND2x2``, ``NOR2x2``, ``AOI22x1``,
                     ``XOR2x1``, ``XNOR2x1``, ``OAI22x1``, ``INVx3`` and
                     ``BUFx4``, an LVT ``TIEHIx1`` and ``TIELOx1``, an RVT
                     ``SDFHx1`` behind its own ``ICGx1``, and the input
                     tie; every standard cell is within 20 um of a spare
                     of each type, every register within 20 um of a spare
                     flop of its clock (19.8 um worst, ``runs/``, release
                     1.3 spares)
where                in all seven fences in proportion to their logic, at
                     the register slave (``fab_clk``, and five
                     ``core_clk`` groups for its core side), the
                     distributor, the report unit and each lane's control
                     and filter; none in a macro channel, a blockage or
                     the report band's entry; ``build/.../spares.tsv``
                     lists each group's centre
metal change         a spare gate takes its inputs off the group's tie and
                     drives the new load; a spare flop already loads on
                     every functional edge and takes new data on its
                     ``D`` pin, and its gate's enable moves for a load
                     enable, with no new tree cell; its scan links stay
                     (specification 6.9)
revision             ``ID`` reads 0x54524B01 as before; bits 7:0 are eight
                     kept tie cells in the register slave, each with a
                     tie of the other value locked beside it, so the next
                     metal revision flips a bit by moving one connection
macro channels       the rows of the eight channels end 12 um from their
                     open end, so no logic stands deeper; the macro pins
                     beyond are reached by wires alone
test                 the 118 spare flops are in the chains of their clock
                     and shift with the rest; their gates open on
                     ``scan_en`` or outside test mode, so they load their
                     tied 0 in functional mode and hold in capture; no
                     chain ends on one (section 9)
timing               functional setup at SS +88.9 ps (1.2: +80.5), shift
                     +35.5 ps (1.2: +69.4, the ``scan_en`` paths into the
                     ``fab_clk`` registers), hold at FF +8.6 ps (1.2:
                     +9.3); the port budgets are unchanged and met
power, TT            workload 89.37 to 89.93 mW, outside the macros 19.08
                     to 19.63 mW, idle 9.10 to 9.50 mW; the spare cells
                     draw 0.29 mW in the workload, 0.015 mW of it leakage,
                     and the clock buffers 7.48 to 7.81 mW (section 8)
LEF abstract         unchanged; ``make check-views`` holds pins, pin
                     order and abstract to 1.2's copy in
                     ``views/release_1_2/``
Liberty, SS and FF   rebuilt from the new layout
SDC                  rebuilt with the new clock arrivals; budgets
                     unchanged
netlist, SPEF, GDS   new netlist (``85848b434f7e``), 103,076 standard
                     cells, 2,541 clock gates (118 of them spare), 21,739
                     flops (118 spare), 648 cells of the routed block's
                     setup repair
===================  ======================================================

14 Changes in release 1.4
=========================

Release 1.4 is a metal-only change of the routed 1.3 block (specification
6.10). A write to a read-only register now gets the two-cycle ERROR
response, and ``ID`` reads 0x54524B02. Every base layer, cell and fill
cell of 1.3 stands unchanged, so the 1.3 base masks serve. The table
gives what changed from 1.3 to 1.4.

===================  ======================================================
Item                 Change from 1.3 to 1.4
===================  ======================================================
software             a write transfer to ``ID``, ``STATUS``, ``ERRORS``,
                     ``ABSORBED``, ``DROPPED``, ``REPORTS``,
                     ``MON_MATCH``, ``MON_UPDATE`` or ``MON_WAIT`` gets
                     ERROR and changes nothing; software that wrote a
                     counter to clear it, harmless before, now takes a
                     bus fault and must use the clear of ``COMMIT``
                     (interface 2.2); reads and all access to the RW
                     registers are unchanged
revision             ``ID`` reads 0x54524B02; bits 0 and 1 exchanged their
                     ties, and the revision neighbours of all eight bits
                     are still free
AHB ports            budgets unchanged; the new paths from ``haddr[5:2]``,
                     ``hwrite``, ``hsize``, ``htrans[1]``, ``hsel`` and
                     ``hready`` into ``error_wait`` and ``error_resp``
                     keep about 0.8 ns of setup at SS and 23 ps of hold
                     at FF (``runs/``, release 1.4)
masks                M1 to M4 and V1 to V3 may change, and only the
                     wiring of 14 nets in the register slave's corner did;
                     M5 to M9 and V4 to V9 are held, and sign-off's frozen
                     check compares them with 1.3's
spares used          five SLVT gates of group ``regs_03`` (``NAND2x2``,
                     ``NOR2x2``, ``AOI22x1``, ``XOR2x1``, ``INVx3``);
                     1,293 spare cells are free, and every standard cell
                     is still within 20 um of a free spare of each type
                     (``views/trs_tracker_spares.tsv`` gives each spare's
                     state)
LEF, pins, SDC       unchanged; ``make check-views`` holds pins, pin order
                     and abstract to 1.2's
Liberty, SS and FF   rebuilt from the patched layout
netlist, SPEF, GDS   rebuilt; the netlist is the 1.3 netlist with 20
                     connections changed
===================  ======================================================

15 Changes in release 1.5
=========================

Release 1.5 is a new layout of the RTL on the outline, pins and pin
order of 1.4. It adds the memory test and the macro boundary scan of
specification 6.11, and ``ID`` reads 0x54524B03. The table gives what
changed from 1.4 to 1.5.

===================  ======================================================
Item                 Change from 1.4 to 1.5
===================  ======================================================
registers            ``MBIST_CONTROL`` (0x034, RW), ``MBIST_STATUS``
                     (0x038, RO) and ``MBIST_FAIL`` (0x03C, RO), which
                     1.4 answered with ERROR (interface 2.4); every other
                     register as in 1.4
software             the sequence of interface 2.4: disable every context
                     and commit, wait for the last reports, start with
                     0x0000A501, poll ``MBIST_STATUS`` for the start's tag
                     and then for ``DONE``, read ``MBIST_FAIL``, commit
                     the configuration to resume; no reset is needed
test time            given in interface 2.4, about half with one group
                     skipped
power in the test    88.83 mW at TT over the first group with the full
                     rate of the eight tap state macros, IR drop 1.20%;
                     the lanes held in reset clock their flops in every
                     cycle (``runs/``, release 1.5)
function             ``prof_ready`` is low and no report is sent while a
                     test runs; counters, monitors and configuration are
                     kept; every context is fresh after it
scan                 192 observe flops in the chains, 15 core chains of
                     1,468 or 1,469 flops and one fabric chain of 310; in
                     test mode the lane logic reads each macro's read data
                     from its collar's observe flops
timing               the collar multiplexers stand in every macro input
                     path; every macro path keeps 127 ps of setup at SS
                     and 17 ps of hold at FF (``runs/``, release 1.5)
LEF, pins            unchanged; ``make check-views`` holds pins, pin order
                     and abstract to 1.4's, which are 1.2's
Liberty, SDC         rebuilt from the 1.5 layout; the SDC's port budgets
                     count from other reference registers
spares               120 groups, 1,560 cells, 1.65% of the logic, placed by
                     the 1.3 rules; a group may now stand in a soft
                     blockage (``views/trs_tracker_spares.tsv``)
===================  ======================================================

The memory test reaches every bit of every word of the 16 macros and
their clock gates, and scan reaches the logic around the macros. Neither
grades a fault coverage, since no test patterns are generated.
