==============================
Sailfish-PFV integration notes
==============================

Each 200GbE port of the chip gets a copy of ``pfv``, so the chip holds
eight. A copy is a flat hard block of 246.24 x 177.12 um. It takes the header
parser's field stream on its west edge and gives verdicts on its east edge.
The ring, the test port, the scan ports and the clocks enter on its south
edge. The block has one supply, which the chip's bumps feed straight onto the
block's M9 straps. The ports and registers are specified in *Sailfish-PFV
interface*, and the design in *Sailfish-PFV specification*.

Unless a table names another source, the figures below come from the whole
sign-off run of release 1.0, commit 9e898b3 (``make signoff`` on a clean
clone, run record *Release 1.0*). It gave SIGNOFF PASS. Release 1.2 is ECO 1
on the routed database of release 1.1, whose layout equals 1.0's. The ECO
adds a checkerboard background to the memory test and groups of spare cells,
and leaves the outline, pins, grid, macros, clock tree and every other cell
in place. Its figures are given under `Memory BIST`_, `Spare cells`_ and in
the run record *Release 1.2*. Release 1.3 is ECO 2, a metal-only change on
the spare cells of release 1.2 that keeps every cell, fill included, and
every wire on M8 and M9. It fixes the status that the TAP reads after a core
reset (`Memory BIST`_), and its figures are in the run record *Release 1.3*.

Release 1.4 is ECO 3 on the routed database of release 1.3. It adds and
removes cells, and keeps the outline, pins, macros, grid, clock tree and the
place of every other cell. In 1.4 the ports stay closed after a reset pulse
of any width until the logic behind them has been reset, a ring write that a
short core reset cuts is never performed
after it was counted as abandoned (`Resets`_), an MBIST start finishes a
packet that was left open with ``CONTROL.enable`` low (`Memory BIST`_), and
MBIST_CTRL and the instruction take their value on the falling ``tck`` edge
(`TAP`_). ``scan_out`` is gated by ``test_mode`` instead of ``scan_en``, so
that ``scan_en`` can be timed in shift (`Port budgets`_, `Scan`_). The
hand-off views are written from the routed layout of the latest ECO, ECO 3
from release 1.4 on, and the figures of 1.4 are in the run record *Release
1.4*. The hand-off of release 1.4 passed its read-back from a copy (42
files, 12 of 12 worst slacks equal) and its pin check (421 of 421 pins of
the 1.1 abstract). The tables below that name ``make handoff`` of release
1.4 give the figures of that run.

Outline and pins
================

Outline
-------

The outline is a rectangle of 246.24 x 177.12 um (43,614 um\ :sup:`2`, 1.39:1),
with its origin at the southwest corner, and the core fills the whole die.
Each copy is placed in R0. The pin edges, the bump rows, the straps under
them and the IR analysis all assume R0, and no other orientation has been
analysed.

Pins
----

All 419 signal pins sit on three edges. Each pin is a 0.024 x 0.084 um shape
at the die edge, on M4 at the west and east edges and on M5 at the south
edge. The table gives the span that each group takes along its edge, counted
from the LEF abstract. The exact positions are in the LEF.

.. list-table:: Signal pins by edge (LEF abstract of the release build)
   :header-rows: 1
   :widths: 10 42 10 8 8 22

   * - edge
     - ports
     - direction
     - pins
     - layer
     - span (um)
   * - west
     - ``fs_data[255:0]``
     - in
     - 256
     - M4
     - y = 8.69 to 88.08
   * -
     - ``fs_flow[15:0]``
     - in
     - 16
     - M4
     - y = 39.31 to 55.44
   * -
     - ``fs_type[7:0]``, ``fs_bytes[5:0]``, ``fs_valid``, ``fs_sop``,
       ``fs_eop``
     - in
     - 17
     - M4
     - y = 82.51 to 86.93
   * -
     - ``fs_ready``
     - out
     - 1
     - M4
     - y = 87.12
   * - east
     - ``vd_flow[15:0]``
     - out
     - 16
     - M4
     - y = 79.54 to 82.99
   * -
     - ``vd_valid``
     - out
     - 1
     - M4
     - y = 99.98
   * -
     - ``vd_ready``
     - in
     - 1
     - M4
     - y = 100.18
   * -
     - ``vd_match[63:0]``
     - out
     - 64
     - M4
     - y = 104.69 to 118.13
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 18
     - M5
     - x = 5.04 to 108.05
   * -
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - in, out
     - 6
     - M5
     - x = 71.47 to 74.06
   * -
     - ``clk``, ``rst_n``
     - in
     - 2
     - M5
     - x = 113.14 to 113.23
   * -
     - ``ring_clk``, ``ring_rst_n``, ``ring_id[2:0]``, ``ring_in[7:0]``,
       ``ring_out[7:0]``
     - in, out
     - 21
     - M5
     - x = 138.19 to 140.11
   * - north
     - none
     -
     - 0
     -
     -

That makes 290 pins on the west edge, 82 on the east edge and 47 on the south
edge. The scan pins spread over the whole test span, around the TAP pins. The
two supply pins, VDD and VSS, are described under `Supplies`_.

Keep-out
--------

The northeast corner holds a keep-out of 25 x 25 um (x = 221.24 to 246.24 um,
y = 152.12 to 177.12 um) for the chip's process and thermal monitor. The
block puts no cell, macro, signal wire or grid via below M8 into it. Its DEF
carries placement and routing blockages on M1 to M7 over the square, and in
the routed DEF of the release build the only shapes inside are the M8 and M9
supply straps and the vias between them.

The LEF abstract obstructs M1 to M7 over the whole outline except the
keep-out, so the chip can place its monitor there and route to it below M8.
M8 and M9 stay obstructed over the keep-out too, since the block's straps
cross it.

Layers
------

Signals route on M1 to M7. In the release run no signal net rises above M7,
and no signal wire lies on M8 or M9, which carry only the VDD and VSS straps.
The abstract obstructs M1 to M9 over the whole outline but the keep-out, so
the block leaves the chip no routing layer over it. The chip reaches the block from
above only through the bumps that land on its M9 straps.

The straps end at the die edge, and the LEF gives the ends as VDD and VSS
pins: M1, M2, M6 and M8 at the west and east edges, and M9 at the south and
north edges. The chip's grid can join the block there.

Supplies
========

The block has one always-on supply, VDD at 0.7 V typical, and ground VSS.
Timing was signed off at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C).

Bumps
-----

The block expects bumps on a 50 um grid offset 25 um from its southwest
corner, with VDD and VSS alternating by row and VDD in the first row. Only
bumps whose 16 um pad lies wholly inside the outline count, which gives 15
bumps in five columns (x = 25, 75, 125, 175 and 225 um).

.. list-table:: Bumps that feed a copy (derived from the outline by the floorplan script)
   :header-rows: 1
   :widths: 20 15 65

   * - row (y, um)
     - net
     - bumps
   * - 25
     - VDD
     - 5, at x = 25 to 225 um
   * - 75
     - VSS
     - 5, at x = 25 to 225 um
   * - 125
     - VDD
     - 5, at x = 25 to 225 um

VDD thus has 10 bumps and VSS 5. The next row (VSS at y = 175 um) would
reach past the north edge, so the analysis leaves it out. For each copy to
see VDD in its first row, copies side by side must stand a multiple of 50 um
apart, and copies above one another a multiple of 100 um apart. The signal
pins sit on the 0.048 um tracks of M4 (west and east edges) and M5 (north
and south edges), so a copy must also move by a whole number of tracks. The
pitches that meet both are multiples of 150 um side by side and of 300 um
one above the other, and the outline makes 300 um the least in either
direction. The test top of release 1.1 placed two copies 300 um apart and
found every signal pin on its track. At 250 um, the pitch these notes gave
before, the second copy's 47 M5 pins lay 0.016 um off their tracks. The
vertical pitch rests on the same arithmetic and was not placed in a top.

Straps
------

M9 straps run north to south under each bump column, VDD to the west of the
bump's centre and VSS to the east. Each pad therefore covers straps of both
nets, so the chip's bump via must land on its own net's straps alone. The
sign-off run fed each net at nine points 2 um apart along each of its
straps under a pad, which assumes that the pad contacts them over its whole
16 um. The outermost straps lie 7.36 um from the bump's centre, so a pad
narrower than 14.72 um would miss part of them.

.. list-table:: Straps that meet the bumps (floorplan of the release build, offsets from the bump column with east positive)
   :header-rows: 1
   :widths: 22 39 39

   * - layer
     - VDD
     - VSS
   * - M9 under each column
     - one 2.0 um strap at -6.36 um
     - four 1.68 um straps at -2.12, 0.76, 3.64 and 6.52 um
   * - M9 midway between columns
     - two 2.0 um straps at -9.2 and 9.2 um from the midpoint
     - four 2.0 um straps at -4.8, -1.6, 1.6 and 4.8 um from the midpoint
   * - M8, west to east
     - one 1.6 um strap every 10.8 um
     - one 1.6 um strap every 10.8 um, 5.4 um from VDD's
   * - M7, north to south
     - one 0.544 um strap every 10.8 um
     - two 0.544 um straps every 10.8 um

In all, VDD has 14 straps on M9 and VSS 37. VSS has one bump row against two
for VDD, and its farthest point lies 102 um from its row against 52 um for
VDD, which is why it gets more M9 and M7 width. M5 and M6 straps and the M1
and M2 rails complete the grid, and the SRAM supply pins on M4 join the M5
straps above them.

Power intent
------------

The hand-off power intent is two files, ``pfv.upf`` and ``pfv_srams.upf``.
``pfv.upf`` makes one always-on domain, ``PD_TOP``, with the supply ports
``VDD`` and ``VSS`` and the supply set ``SS_TOP`` as its primary supply. It
gives VDD a single state, on at 0.7 V, so the chip's power states must keep
each copy on. The block has no isolation or retention.

``pfv_srams.upf`` connects the VDD and VSS pin of each of the ten SRAMs by
instance name, 20 ``connect_supply_net`` commands, with no pattern that a
tool could match implicitly. The grid script connects the same pins by the
same names. This follows *Hard Macro and Top-Level Port Supply Intent in UPF
2.1*, sections 2.3 and 3.4, and the block's supply ports follow its section
3.1, one port for each supply. At its end ``pfv.upf`` loads ``pfv_srams.upf``
from the folder that holds ``pfv.upf`` itself, so the two files must stay
together. Neither names a path into the build.

The chip loads ``pfv.upf`` into the scope of each copy and connects its
supply nets to each copy's ``VDD`` and ``VSS`` ports by instance name, 16
connections for eight copies, as in section 4.2 of the same document.

IR budget
=========

The limit is a static drop of 3% per rail at 1.25 times the peak workload's
power, 21 mV of 0.7 V. The block's figure was solved with all feed points held
ideal (90 points for VDD and 180 for VSS, nine along each own-net strap under
each pad), so it is the drop from the bumps down and leaves out the package
and the chip's distribution above the bumps. Those drops add to the block's,
so the levels above get what the block leaves of the 3%.

.. list-table:: Static drop per rail
   :header-rows: 1
   :widths: 8 17 17 20 22 16

   * - rail
     - block, at 1x
     - block, at 1.25x
     - left for the levels above, at 1.25x
     - worst point (um)
     - run
   * - VDD
     - 13.35 mV (1.91%)
     - 16.69 mV (2.38%)
     - 4.31 mV (0.62%)
     - ``u_rgt.g_bank[0].u_bank.u_ram`` (55.232, 67.296)
     - ``make signoff``, release 1.0
   * - VSS
     - 14.52 mV (2.07%)
     - 18.15 mV (2.59%)
     - 2.85 mV (0.41%)
     - ``u_walker.release_queue[3][3]`` (35.613, 135.0)
     - ``make signoff``, release 1.0

The drop at 1x is the sign-off run's, and the project's IR map script scales
it by 1.25, since static drop scales with current. The power in that run was
65.04 mW at TT on the peak workload, an estimate (see `Estimates`_). That is
92.9 mA a copy at 0.7 V, or 116.1 mA at 1.25 times, and 929 mA for eight
copies (derived from the power figure). On average each VDD bump carries 11.6
mA and each VSS bump 23.2 mA at 1.25 times.

As an example, if the path above one copy's VSS bumps were a plain resistance
that carried only that copy's current, it could have at most 2.85 mV /
116.1 mA = 25 milliohms (37 milliohms for VDD). A path shared by several
copies carries the sum of their currents.

Clocks, resets and port budgets
===============================

Clocks
------

The three clocks are asynchronous to each other. All modes use 32 ps of
uncertainty for setup and 8 ps for hold.

.. list-table:: Clocks, with the mean arrival at the block's registers in the release run (func)
   :header-rows: 1
   :widths: 12 13 11 34 10 10 10

   * - clock
     - frequency
     - period
     - drives
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 937.5 MHz
     - 1.0667 ns
     - stream, lanes, verdicts, core side of the ring, MBIST
     - 256.9
     - 195.6
     - 162.8
   * - ``ring_clk``
     - 200 MHz
     - 5 ns
     - ring node
     - 194.5
     - 148.1
     - 123.2
   * - ``tck``
     - 50 MHz
     - 20 ns
     - TAP
     - 94.3
     - 73.3
     - 62.0

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. The chip must therefore allow for the latency in the
table when it balances its clock to the eight copies. The Liberty models give
it as the clock-tree path of each clock pin. The port registers lie within
5.9 ps of the mean (``clk`` at SS).

Resets
------

Each domain has its own active-low reset pin, and a reset of one domain
leaves the other two running. A port in reset allows no transfer from the
moment its pin falls, even with its clock stopped, until the fourth edge of
its clock after the pin rises. The core and ring resets are released through
synchronizers inside the block, and the TAP's reset clears its flops
directly.

.. list-table:: Resets of one domain alone
   :header-rows: 1
   :widths: 12 44 44

   * - pin
     - at the ports while it is low
     - after the release
   * - ``rst_n``
     - ``fs_ready`` and ``vd_valid`` fall at once, and a verdict at the port
       is lost. Ring reads of core registers go unanswered, except a read whose
       acknowledge still reaches the ring side, which carries the value from
       before the reset. A ring write already raised is abandoned and
       counted in ``writes_abandoned``, and one that arrives waits for the
       core.
     - ``fs_ready`` stays low until the ring sets ``CONTROL.enable``.
       Packets in flight get no verdict. The tables are kept.
   * - ``ring_rst_n``
     - ``ring_out`` carries the idle byte (0x00), so the ring is cut at this
       copy. The stream and the verdicts go on.
     - Bytes are forwarded again from about the fifth ``ring_clk`` edge. The
       ring master sends at least 20 idle bytes before the next frame.
   * - ``trst_n``
     - The TAP enters Test-Logic-Reset and ``tdo_en`` falls, with or without
       ``tck``. An MBIST run already started completes. Just after a start
       is written, the run can instead lose some or all of its groups, or
       not start (*Sailfish-PFV interface*, Where requests meet).
     - IDCODE is selected. The chip holds ``tms`` high while it releases
       ``trst_n``.

A write cut by a core or a ring reset is performed once, before the reset
takes hold, or not at all. The outcome of the other collisions is listed in
*Sailfish-PFV interface*, Where requests meet.

The ring frame carries no check, so the chip resets a ring whole. It drives
``ring_rst_n`` of the ring master and of every copy on the ring from one
reset, so that they assert together. From the assertion until at least 20
idle bytes after the release the master sends only idle bytes, and it does
not finish a frame that the reset cut. It then sends again every frame that
was in flight, which was either performed as sent or lost.

A ring reset of one copy alone is not safe. While that copy is in reset the
bytes that pass it become 0x00, and the copies after it perform frames in
flight with those zeros as data. A cut that covers a header, or a short
pulse at a copy that frame bytes still reach from upstream, can also make a
copy take data bytes for a header and perform a write that the master never
sent. Rewriting every frame sent from 28 byte times before the assertion (a
frame and the ring's eight stages) until the release repairs the zeroed
frames but not such a false write. A chip that resets one copy's ring alone
must therefore reload the tables and ``CONTROL`` of that copy and of every
copy after it.

Release 1.3 and earlier differ in two ways. After a pulse with no clock edge
inside, they open the ports for one cycle before the reset has acted. A core
reset far shorter than a ``ring_clk`` period can make the ring side count a
write as abandoned that the core side then performs after the reset.

Port budgets
------------

A budget is the part of the period that lies outside the block, given as the
input or output delay. All minimum delays are 0. The budgets assume that
each input is driven by ``BUFx2_ASAP7_75t_R`` and each output is loaded
with 10 fF, and the chip must stay within both.

.. list-table:: Port budgets by mode (the specification's limits and the mode constraints)
   :header-rows: 1
   :widths: 36 32 32

   * - ports
     - ``func`` and ``mbist``
     - ``shift``
   * - ``fs_*``, both directions
     - 480 ps on ``clk``
     - 5 ns
   * - ``vd_*``, both directions
     - 430 ps on ``clk``
     - 5 ns
   * - ``ring_in``, ``ring_out``, ``ring_id``
     - 2.5 ns on ``ring_clk``
     - 5 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - 50%, 533 ps on ``clk``
     - 50%, 5 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - 50%, 2.5 ns on ``ring_clk``
     - 50%, 5 ns
   * - ``tms``, ``tdi``
     - 50%, 10 ns on ``tck``
     - 50%, 10 ns
   * - ``tdo``, ``tdo_en``
     - 50%, 10 ns from the falling edge of ``tck``
     - 50%, 10 ns

In ``shift`` the tester drives ``clk`` and ``ring_clk`` at 100 MHz, and
every port on those clocks gets half of that period. From release 1.4 on
``scan_en`` is timed against its 5 ns there. ``test_mode`` is held by case
analysis in every mode (1 in ``shift``, 0 in ``func`` and ``mbist``), and
``scan_en`` is held at 0 in ``func`` and ``mbist``. Their 533 ps budget
therefore applies to no path in those two modes, and ``test_mode``'s budget
to none in any mode, so no figure checks either. The chip must hold
``test_mode`` steady in each mode and ``scan_en`` at 0 outside shift.

The reset pins are asynchronous. Inside the block an assertion reaches the
port gates within one period of the pin's clock, and the release of
``rst_n`` and ``ring_rst_n`` is timed by their synchronizers, so the chip
can drive these two at any phase. ``ring_id`` is tied at the chip and must not change while
``ring_rst_n`` is high.

The chip's constraints for each copy must match those in ``sdc/``, which
holds one self-contained file for each mode and corner
(``pfv_func_SS.sdc`` and so on). Each file sets the periods, the case
analysis, the clocks, the environment, the port budgets, the reset bounds and
the crossings with every value as a number, and sources nothing. The port
delays count from the clock edge with the mean register arrival of that
corner folded in: added to each input delay and taken from each output
delay. The figures folded in are the router's, measured on the hand-off
SPEF.

.. list-table:: Mean register arrival folded into the hand-off SDC (ps, ``make handoff`` of release 1.4)
   :header-rows: 1
   :widths: 25 25 25 25

   * - corner
     - ``clk``
     - ``ring_clk``
     - ``tck``
   * - SS
     - 258.8
     - 194.0
     - 93.8
   * - FF
     - 162.8
     - 122.1
     - 61.5

The project's own constraints, which the sign-off reads, instead refer each
budget to the register nearest the mean (``at_mean_arrival``), whose late
arrival carries the 5% OCV. On the layout of release 1.3 that reads up to
12.8 ps less slack on a port path than the
hand-off SDC (``func`` at FF, setup into ``scan_in[6]``). The hand-off SDC
gives the budget exactly as the specification states it.

.. list-table:: Worst slack of ECO 3 in the sign-off run of release 1.4 (5% OCV, extracted parasitics, release 1.3 in parentheses)
   :header-rows: 1
   :widths: 16 28 28 28

   * - mode
     - setup at SS
     - hold at FF
     - worst output port
   * - ``func``
     - +71.6 ps (+71.8 ps)
     - +7.0 ps (+7.0 ps)
     - setup +145.5 ps on ``fs_ready`` at SS, hold +65.9 ps on ``vd_match[8]`` at FF (setup +262.6 ps on ``fs_ready`` at SS, hold
       +65.2 ps on ``vd_match[8]`` at FF)
   * - ``mbist``
     - +71.6 ps (+71.8 ps)
     - +7.0 ps (+7.0 ps)
     - as ``func`` (as ``func``)
   * - ``shift``
     - +597.8 ps, on the ring port's acknowledge from the request's read flag (+298.6 ps, on ECO 2's bounded path from the
       internal core reset into the TAP's status capture)
     - +7.0 ps (+7.0 ps)
     - setup +4.25 ns on ``scan_out[4]`` at SS (setup +4.25 ns on ``scan_out[4]`` at SS)
   * - ``shift``, paths from ``scan_en``
     - +3.75 ns against 5 ns, into the SE pins of lane 5 (not timed)
     - +11.3 ps, into an SE pin of the walker (not timed)
     - \-

Bring-up and table load
=======================

The tables of the rule groups, DFA rows, class bounds and accept maps are
undefined at power-up and are loaded over the control ring. The ring passes
one byte per ``ring_clk`` cycle through every copy in turn, with one register
stage in each, so the chip connects ``ring_out`` of one copy to ``ring_in``
of the next. Each copy gets a distinct ``ring_id`` from 0 to 7, tied at the
chip, and acts only on frames whose header names that ID.

A copy is brought up as follows.

1. The clocks run while ``rst_n``, ``ring_rst_n`` and ``trst_n`` are low.
   The resets can then be released in any order, ``trst_n`` with ``tms``
   high.
2. The ring master sends at least 20 idle bytes, then the write frames for
   the DFA rows, the rule-group table, the class bounds and the accept maps.
3. The master writes ``CONTROL.enable`` = 1, and ``fs_ready`` can rise.

At six lanes one copy takes 1,823 frames of 20 bytes, 182.3 us at 200 MHz,
and all eight copies about 1.46 ms over one ring. After an MBIST run only the
DFA rows, the table and ``CONTROL`` are written again (1,793 frames, 179.3 us
a copy). These times are derived in *Sailfish-PFV specification*, Ring
bandwidth and table load times. The frame format and the spacing rules are
in *Sailfish-PFV interface*, Control ring.

Test access
===========

TAP
---

Each copy has an IEEE 1149.1 TAP with a 4-bit instruction register
(capture value 0b0001) and no boundary-scan register. ``tdo`` and ``tdo_en``
change on the falling edge of ``tck``, and ``tdo_en`` is high only in
Shift-IR and Shift-DR, so copies can share a ``tdo`` line. Data shift in at
``tdi`` into the top bit and out of ``tdo`` from bit 0. All copies return
the same IDCODE, so the chip tells copies apart by their place in its TAP
chain.

The instruction register and MBIST_CTRL load on the falling edge of ``tck``
in Update-IR and Update-DR, as IEEE 1149.1 gives. Release 1.3 and earlier
load them on the rising edge that leaves those states, half a period later.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 14 22 14 50

   * - opcode
     - instruction
     - length
     - register
   * - 0b0010
     - IDCODE
     - 32
     - 0x1504_6001, selected by a TAP reset
   * - 0b1000
     - MBIST_CTRL
     - 4
     - bit 0 start, bit 1 DFA group, bit 2 field-buffer group, bit 3 table
       group. Capture returns the register, and Update-DR writes it on the
       falling edge of ``tck``. It clears whenever the TAP enters
       Test-Logic-Reset, by ``trst_n`` or by TMS.
   * - 0b1001
     - MBIST_STATUS
     - 16
     - bit 0 done, bit 1 reads 0, bits 11:2 DFA lanes 0 to 9 failed (bits of
       lanes 6 to 9 read 0), bits 13:12 field-buffer banks, bits 15:14 table
       banks. The fail bits read 0 while done is 0. A core reset clears it.
   * - any other
     - BYPASS
     - 1
     - captures 0

Scan
----

The block has eight scan chains of ``SDFH`` flops. Chains 0 to 6 hold the
flops on ``clk``, balanced by length, and chain 7 the flops on ``ring_clk``.
The TAP, the synchronizers and the reset synchronizers (72 flops) are not
scanned, nor are the 8 registers that ECO 3 adds. Shift needs ``scan_en`` =
1 and ``test_mode`` = 1, which opens all clock gates, with ``clk`` and
``ring_clk`` at 100 MHz from the tester.

.. list-table:: Scan chains (chain record of the release build, placement stage)
   :header-rows: 1
   :widths: 14 20 22 22 22

   * - chain
     - clock
     - flops
     - inversions
     - ``scan_out`` shows
   * - 0
     - ``clk``
     - 3,128
     - 3,152
     - ``scan_in``
   * - 1
     - ``clk``
     - 3,129
     - 3,145
     - its complement
   * - 2
     - ``clk``
     - 3,129
     - 3,169
     - its complement
   * - 3
     - ``clk``
     - 3,128
     - 3,148
     - ``scan_in``
   * - 4
     - ``clk``
     - 3,129
     - 3,191
     - its complement
   * - 5
     - ``clk``
     - 3,129
     - 3,143
     - its complement
   * - 6
     - ``clk``
     - 3,129
     - 3,143
     - its complement
   * - 7
     - ``ring_clk``
     - 451
     - 455
     - its complement

The ``SDFH`` flop has only an inverting output, so a value shifted in reaches
``scan_out`` inverted when the chain's inversion count is odd. The longest
chain takes 3,129 shift cycles, 31.3 us at 100 MHz. Each ``scan_out`` is
gated with ``test_mode``, so it reads 0 in functional use, and in test mode
it shows the last flop of its chain whether ``scan_en`` is high or not.
Release 1.3 and earlier gate it with ``scan_en``. The routed layout keeps
the chain order of placement. The scan shift simulation passed all eight
chains on the routed netlist of release 1.3, and all of
eight on that of release 1.4. Only shift is a timed test mode, and the
project generates no scan patterns.

The 11 registers that ECO 1 adds (``u_mbist.checker_q`` and each SRAM
wrapper's ``test_checker_q``) are not on the chains. Their logic acts only
while ``test_mode`` is 0, so with ``test_mode`` = 1 every scanned flop of
releases 1.2 and 1.3 captures as in release 1.1 (``make eco-capture``, by
simulation). ECO 3's logic is not held off in test mode. In release 1.4 the
walker's ``fs_ready`` register and the ring port's armed flag capture a
changed function, and the armed flag reads the core's reset flag, which is
off the chains with the ring side's answer. Patterns made for earlier
releases therefore do not hold for 1.4. The stuck-at faults of ECO 1's 11
registers and of the reset flag and its answer are not covered by scan.

Memory BIST
-----------

MBIST runs March C- at ``clk`` through the SRAM wrappers' test ports. From
release 1.2 on, each group is marched twice, first with a logical
checkerboard (adjacent bits of a word and the same bit of adjacent addresses
opposite) and then with solid words, so a short between adjacent bits of a
word is found. It is started and read through the TAP.

1. Write MBIST_CTRL with start = 0, then with start = 1 and the groups to
   test.
2. The block stops the stream at a packet boundary, waits until every
   verdict has been taken and no ring request is in progress, and clears
   ``CONTROL.enable``. Ring writes wait and ring reads are still answered.
   A packet left open with ``CONTROL.enable`` at 0 is taken to its end
   first. Release 1.3 and earlier wait for that packet's end without taking
   its beats, so on those releases a start must not follow a clear of
   enable in mid-packet.
3. The groups are tested in turn: the DFA SRAMs of all lanes together, the
   field-buffer banks, then the table banks, each with both backgrounds.
4. Poll MBIST_STATUS until done reads 1, and read the fail bits.
5. Reload the DFA rows and the table over the ring, since the solid pass
   leaves them cleared, and set ``CONTROL.enable``. A start written before
   done reads 1 is ignored.

A ring write to ``CONTROL`` that waits through a run is performed at its
end, enable bit included, over the cleared tables, and the ring master
cannot see a start from the TAP. The tester therefore starts a run only
while the master is quiet, or the master clears enable and reloads the
tables after every run.

From release 1.3 on, a core reset or a start hides the last result: done
reads 0 from three ``clk`` cycles after the assertion of ``rst_n`` until a
run started after it has ended. A capture in those three cycles may still
show the last result whole, or done at 0 with the last run's fail bits, but
never a pass that the run did not give. Release 1.2 and earlier
can read done at 1 with the fail bits already cleared for up to two ``tck``
edges after a core reset or a start, so a tester on those releases should
wait three ``tck`` cycles after either before it reads the status.

The cycles that each group and a whole run take are given in *Sailfish-PFV
interface*, Memory BIST.

Spare cells
-----------

ECO 1 placed 19 groups of spare cells over the core for a later metal-only
fix. Each group holds two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, an
``AO22x1``, an ``OAI22x1``, an ``XOR2x2``, a ``BUFx4`` and a ``DFFHQNx1``,
named ``eco1_spare_<row>_<column>_<index>`` with indices 1 to 11 in that
order. Every input, the flop's clock included, is on the group's net
``eco1_spare_<row>_<column>_low`` from its own ``TIELOx1``
(``eco1_spare_<row>_<column>_tie``), and every output is open. The cells are
marked dont-touch. A fix disconnects the inputs it needs from the tie net,
and the spare flop's clock must be joined to a leaf net of the clock tree.

The groups stand on a grid of 5 columns and 4 rows, about 49 x 44 um. The
north-east group is left out for the keep-out, and a grid point on a macro
was moved just outside it. ``spares.txt`` in the hand-off set lists every
cell with its place. The farthest point of the core, off the macros and the
keep-out, lies about 68 um (Manhattan) from the nearest spare of each kind,
at the west edge of the keep-out (run record *Release 1.2*).

.. list-table:: Spare groups, lower-left corner of each group in um (release 1.2 run)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - row
     - column 0
     - column 1
     - column 2
     - column 3, 4
   * - 0
     - 24.57, 21.87
     - 73.87, 21.60
     - 123.12, 21.60
     - 172.58, 21.87; 221.62, 21.60
   * - 1
     - 24.89, 65.34
     - 60.59, 79.11
     - 114.64, 63.99
     - 172.48, 66.15; 221.62, 65.07
   * - 2
     - 13.61, 110.16
     - 73.87, 110.70
     - 112.54, 109.89
     - 172.37, 110.43; 221.62, 110.16
   * - 3
     - 13.72, 154.44
     - 73.87, 154.44
     - 112.54, 153.63
     - 172.37, 154.44 (column 4 left out)

ECO 2 (release 1.3) wired three cells of group row 1, column 2, both
``NAND2x1`` and one ``NOR2x1``, into bit 0 of MBIST_STATUS. ECO 3 (release
1.4) rebuilds that logic from new cells and removes the three. In release
1.4 every spare cell is free: 18 whole groups, and in group row 1, column 2
two ``INVx2``, one ``NOR2x1``, the ``AO22x1``, ``OAI22x1``, ``XOR2x2``,
``BUFx4`` and ``DFFHQNx1``, 206 cells and 19 ties in all. ``spares.txt``
counts the free cells of each group and gives the farthest distance from a
free cell of each kind.

Estimates
=========

The ten SRAMs are black boxes. Their LEF gives pins and obstructions only,
the GDS holds them as empty cells by their macro names because the kit has
no layout for them, and DRC and LVS took them as their LEF pins. Their
Liberty views are typical only, so all corners time them from the typical
view with a 10% derate on their delays. SRAM timing at SS and FF, including
the worst hold path (+6.9 ps into a DFA SRAM's address pin), is therefore an
estimate.

The SRAMs' power is the stated figure per instance at 937.5 MHz (3.0 mW per
256x128, 2.0 mW per 64x256, 1.0 mW per 128x64). The rest of the power comes
from the peak workload's activity in a simulation without cell delays, which
leaves out glitch power. The power, the currents and the IR drop above are
therefore estimates.

Hand-off set
============

``make handoff`` builds the set into ``build/handoff`` from the routed
database of the release, which from release 1.4 on is that of ECO 3. The
pins of the abstract are those of 1.1, since every ECO keeps the pin shapes.
The SDC of each mode holds the crossing bounds that ECO 2 and ECO 3 add,
on the paths from the core's done, port gate and internal reset to ``tck``
and on the core's reset flag and its answer, and the ``shift`` SDC leaves
``scan_en`` free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``pfv.gds``
     - merged layout, the SRAMs as empty cells
   * - ``pfv.v``, ``pfv_logic.v``
     - routed netlist with every cell, and without the taps, fill and decaps
   * - ``pfv.lef``
     - abstract, open below M8 over the keep-out
   * - ``pfv_<mode>_<corner>.lib``
     - timing models of ``func``, ``shift`` and ``mbist`` at SS (0.63 V,
       100 C) and FF (0.77 V, 0 C), each written in a session of its own
   * - ``pfv_SS.spef``, ``pfv_FF.spef``
     - parasitics. The kit has one set of extraction rules, so both hold the
       same values to rounding.
   * - ``sdc/pfv_<mode>_<corner>.sdc``
     - self-contained constraints of each mode at each corner
   * - ``model_sdc/pfv_<mode>_<corner>.sdc``
     - the same without the driving cell, from which each Liberty model was
       written
   * - ``pfv.upf``, ``pfv_srams.upf``
     - power intent and the SRAM supply connections. ``pfv.upf`` loads
       the SRAM list from its own folder.
   * - ``ir/VDD.png``, ``ir/VSS.png``
     - static drop per rail at 1.25 times peak power, on the bump grid with
       the bumps of both nets marked
   * - ``ir/worst.txt``, ``ir/summary.txt``
     - the 20 worst points of each rail (one a 5 um square) with their
       coordinates and nearest own-net bump, and each rail's worst drop
       against the limit
   * - ``timing/``
     - setup and hold of each mode at SS and FF with 5% OCV, on the hand-off
       SPEF, as a summary and the five worst paths of each kind. These are
       the hand-off's own reports, not the sign-off's. ``session.tcl`` times
       one mode at one corner from the folder and the kit alone.
   * - ``top/``
     - the test top's reports: the Liberty models against flat timing, and
       the abstract placed twice (see below)
   * - ``spares.txt``
     - the spare cells by group, with their places and the farthest
       distance from a spare of each kind
   * - ``MANIFEST.txt``
     - every file of the set, with its size, content and corner or mode, and
       the database that the views come from

The set stands on its own. ``make handoff`` copies it to another folder,
fails if any file names an absolute path or a path into the build folder,
and runs ``timing/session.tcl`` there in every mode and corner, which must
read the same worst slack as ``timing/summary.txt``. The session takes the
kit's folder, the mode, the corner and a scratch folder from the
environment::

    KIT=$FLOW_HOME/platforms/asap7 MODE=func CORNER=SS SCRATCH=/tmp/pfv \
        sta -exit timing/session.tcl

It reads the kit's sequential views from run-time copies in which an ASAP7
clock gate held open by case analysis still passes its rising edge. The
kit's condition on that arc disables the gate in the timer, which would leave
every register behind it untimed in ``shift``. OpenSTA's own ``sta``, run
on the folder of ``make handoff`` of release 1.4 in ``func`` at SS, read
setup +53.4 ps and hold +26.1 ps, where the router's timer that wrote the
summary read +53.3 and +26.0. The two timers' delay calculators can differ
more on other cells: on release 1.3, whose worst setup path was another,
``sta`` read 7.2 ps more slack than the summary (+75.6 against +68.4 ps).
Only ``func`` at SS was run in ``sta``.

Reading the views in a top
==========================

``make handoff`` also builds a test top that holds one copy of ``pfv`` with
a register of the top on each of its 416 signal ports, on the clock and edge
that the port's budget counts from. The clock pins are driven straight from
the top's ports through ``BUFx2_ASAP7_75t_R``, and the top's registers are
clocked at the block's mean arrival, as the chip's tree must be. Each mode is
timed at SS and FF twice: with the copy's Liberty model, and flat with its
routed netlist and SPEF and its own constraints under the instance.
``top/summary.txt`` gives every figure. The top has no wires of its own, and
its registers' clock has no OCV.

.. list-table:: Model against flat timing in the test top (ps, from ``make handoff`` of release 1.4)
   :header-rows: 1
   :widths: 14 10 14 14 14 14 20

   * - mode
     - corner
     - port setup, model / flat
     - port hold, model / flat
     - largest difference
     - model optimism
     - internal setup / hold, flat
   * - ``func``
     - SS
     - 577.3 / 576.5
     - 73.2 / 72.3
     - -2.7
     - 1.7
     - 53.3 / 26.0
   * - ``func``
     - FF
     - 801.6 / 800.6
     - 28.8 / 27.8
     - -2.7
     - 1.8
     - 432.7 / 8.5
   * - ``shift``
     - SS
     - 8645.9 / 8645.2
     - 73.2 / 72.3
     - -3.7
     - 2.5
     - 592.3 / 26.0
   * - ``shift``
     - FF
     - 9296.0 / 9295.2
     - 28.8 / 27.8
     - -4.1
     - 2.6
     - 840.4 / 8.5
   * - ``mbist``
     - SS
     - 577.3 / 576.5
     - 73.2 / 72.3
     - -2.7
     - 1.7
     - 53.3 / 26.0
   * - ``mbist``
     - FF
     - 801.6 / 800.6
     - 28.8 / 27.8
     - -2.7
     - 1.8
     - 441.1 / 8.5

The largest difference on one port path is 4.1 ps, on ``scan_out[0]`` in ``shift`` at FF, where
the model is the more pessimistic. The model never read more than 2.6 ps
more slack than flat timing, so the chip should
hold 3 ps of margin against the model on every
path through a port of the block.
The Liberty models hold no OCV of their own, so the chip applies its 5%
derates to their arcs once.

Flat timing in the top read the block's internal hold at FF as +8.5 ps
in every mode, the same as the block's own
hand-off timing on the hand-off SPEF (``make handoff`` of release 1.4).
Sign-off, with its own extraction, reads +7.0 ps in releases 1.3 and 1.4 on its
worst hold path, into the address of lane 0's DFA SRAM. In release 1.1 the
hand-off SPEF read that path as +9.3 ps, where sign-off read +6.9 ps. A chip
that times the copies flat with the hand-off SPEF should therefore allow
for internal hold paths that read up to 2.4 ps
better than sign-off's.

The model cannot carry the reset pins' bound. A Liberty arc counts from the
clock, while the bound leaves clock latency out, so the model reads the
bound up to 223.5 ps more optimistically
than flat timing (test top of release 1.4). The chip must
instead time each reset pin against the latest arrival at the pin that the
flat run found, counted from the clock at the chip's launching register
without its latency.

.. list-table:: Latest arrival of a reset at the block's pin (ps, ``func`` and ``mbist``, test top of release 1.4)
   :header-rows: 1
   :widths: 25 25 25 25

   * - pin
     - bound
     - SS
     - FF
   * - ``rst_n``
     - 1,066.7
     - 904.7
     - 990.5
   * - ``ring_rst_n``
     - 5,000
     - 4,967.3
     - 4,986.7
   * - ``trst_n``
     - 20,000
     - 19,698.2
     - 19,849.7

The test top also reads the abstract into a floorplan with two copies side
by side at 300 um. Both lie inside the die without overlap and on the
manufacturing grid, each keep-out is free of obstructions and pins below M8,
and all 838 signal pin shapes of the two copies lie on their tracks. The
block's abstract has no site, and the top's rows are cut around it, so its
origin need not lie on the 0.054 um site grid (at 300 um it does not).

