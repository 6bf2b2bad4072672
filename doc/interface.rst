======================
Sailfish-PFV interface
======================

The block ``pfv`` has four interfaces. The field stream enters on the west
edge and the verdicts leave on the east edge, both on the core clock ``clk``.
The control ring, on its own clock ``ring_clk``, loads every table and reads
status on the south edge, where the IEEE 1149.1 test port and the scan ports
also lie. The design itself is described in the specification
(*Sailfish-PFV specification*). This document gives what is seen at the ports
and registers, precisely enough to verify from.

The eight-lane derivative ``pfv8`` has the same ports, registers and
behaviour, with ``LANES`` = 8. A tester tells the two apart by IDCODE, and
the ring by the ``LANES`` field of ``ID``. MBIST_STATUS reports lanes 6 and 7
of ``pfv8`` in bits 8 and 9.

Ports
=====

Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF. The
budget is the part of the clock period that lies outside the block, as an
input or output delay from the named edge.

.. list-table::
   :header-rows: 1
   :widths: 13 6 6 11 46 18

   * - port
     - dir
     - width
     - clock
     - meaning
     - budget
   * - ``clk``
     - in
     - 1
     -
     - core clock, 937.5 MHz
     -
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
     -
   * - ``fs_valid``
     - in
     - 1
     - ``clk``
     - a beat is presented
     - 480 ps
   * - ``fs_ready``
     - out
     - 1
     - ``clk``
     - the block takes the presented beat at this edge
     - 480 ps
   * - ``fs_data``
     - in
     - 256
     - ``clk``
     - byte i in bits 8i+7 to 8i, byte 0 first in stream order
     - 480 ps
   * - ``fs_bytes``
     - in
     - 6
     - ``clk``
     - number of valid bytes, from byte 0 up, 1 to 32
     - 480 ps
   * - ``fs_sop``
     - in
     - 1
     - ``clk``
     - first beat of a packet
     - 480 ps
   * - ``fs_eop``
     - in
     - 1
     - ``clk``
     - last beat of a packet
     - 480 ps
   * - ``fs_type``
     - in
     - 8
     - ``clk``
     - bit 7 the protocol (0 DNS, 1 HTTP), bits 6:0 the field type, for every
       record whose length byte is in this beat
     - 480 ps
   * - ``fs_flow``
     - in
     - 16
     - ``clk``
     - flow tag, taken from the beat with ``fs_sop``
     - 480 ps
   * - ``vd_valid``
     - out
     - 1
     - ``clk``
     - a verdict is presented
     - 430 ps
   * - ``vd_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the presented verdict at this edge
     - 430 ps
   * - ``vd_match``
     - out
     - 64
     - ``clk``
     - bit g set when rule group g matched a record of the packet
     - 430 ps
   * - ``vd_flow``
     - out
     - 16
     - ``clk``
     - the packet's flow tag
     - 430 ps
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 200 MHz
     -
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
     -
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - ring byte from the previous block
     - 2.5 ns
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - ring byte to the next block
     - 2.5 ns
   * - ``ring_id``
     - in
     - 3
     - ``ring_clk``
     - this copy's ring address, tied at the chip
     - 2.5 ns
   * - ``tck``
     - in
     - 1
     -
     - test clock, 50 MHz
     -
   * - ``trst_n``
     - in
     - 1
     - async
     - test reset, active low
     -
   * - ``tms``
     - in
     - 1
     - ``tck`` rise
     - TAP mode select
     - 10 ns
   * - ``tdi``
     - in
     - 1
     - ``tck`` rise
     - TAP data in
     - 10 ns
   * - ``tdo``
     - out
     - 1
     - ``tck`` fall
     - TAP data out
     - 10 ns
   * - ``tdo_en``
     - out
     - 1
     - ``tck`` fall
     - high in Shift-IR and Shift-DR
     - 10 ns
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 outside ``shift``
     - 50%
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - test mode, opens every clock gate, 0 in ``func``
     - 50%
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``ring_clk``
     - scan chain inputs, bits 6:0 on ``clk`` and bit 7 on ``ring_clk``
     - 50%
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``ring_clk``
     - scan chain outputs, tied low in the RTL until the chains are stitched
     - 50%

``tdo`` and ``tdo_en`` are timed against the falling edge of ``tck``. A 50%
budget is half the period of the port's clock in the mode at hand, which is
5 ns for the scan ports in ``shift``. ``scan_en`` and ``test_mode`` are
constant in ``func`` and ``mbist``. ``ring_id`` must be stable whenever
``ring_rst_n`` is high.

Stream and verdict handshakes
=============================

A beat is transferred at a rising edge of ``clk`` where ``fs_valid`` and
``fs_ready`` are both high. ``fs_ready`` comes from a register and does not
depend on any input in the same cycle. Once the sender raises ``fs_valid`` it
holds the beat unchanged until it is taken. The block may hold ``fs_ready``
low for any number of cycles. In steady state it takes one beat a cycle as
long as each beat holds at most one record start, no lane is named by kept
records in consecutive beats, no lane falls behind and the field buffer's port
keeps up. A kept record costs the port of the bank being filled a row write
and a lane read for each row it touches (*Sailfish-PFV specification*,
Field-buffer port load and lane step rate), so short kept records run slower.
Beats that each start a short kept record for one lane (one that ends in the
same beat) are taken at one beat every other cycle or faster, as long as no
lane falls behind. A lane takes one reservation every other cycle, so a run of
beats that each start a kept record for the same lane is taken at one beat
every other cycle once the walker's release queue is full. A beat with k
record starts costs k cycles when they are not kept. Kept starts in one beat
share its ``fs_type`` and so name the same lanes, and a beat with k of them
costs 2k - 1 cycles, or 2k when the next beat names one of the same lanes, as
long as no lane falls behind (two kept starts a beat are taken at one beat
every three cycles). ``fs_ready`` is low in these cases:

* while ``rst_n`` is low, from the moment it falls, and after the reset
  until ``CONTROL.enable`` is set
* while ``CONTROL.enable`` is 0, except while an MBIST start lets an open
  packet finish (last case below)
* for a few cycles while a ring write to the rule-group table waits for the
  lookups in flight
* while the walker waits at a record start for a free field-buffer bank, at
  a record end for room in its row write queue, or at any beat for room in
  its release queue, which fills a few records after a lane's descriptor
  queue is full
* while the order queue has fewer than eight free entries, for every beat and
  not only one with ``fs_sop``, because ``fs_ready`` is registered and cannot
  see ``fs_sop`` in advance
* from an MBIST start until the ring sets ``CONTROL.enable`` after the run,
  except that it rises every other cycle at most while an open packet is
  being finished (see `Memory BIST`_)

With ``CONTROL.enable`` set, the walker idle and none of these cases,
``fs_ready`` is high within one cycle.

A verdict is transferred at a rising edge of ``clk`` where ``vd_valid`` and
``vd_ready`` are both high. ``vd_ready`` selects what the verdict port
register loads, with a skid register behind it, and reaches no logic beyond
the first register, so no output depends on it in the same cycle. Once
``vd_valid`` is high it stays high, with ``vd_match`` and ``vd_flow``
unchanged, until the verdict is taken.
The one exception is a core reset, which drops ``vd_valid`` at once, and the
verdict is lost. At most one verdict is presented per cycle, and verdicts can
follow each other in consecutive cycles.

Stream semantics
================

These rules define the verdicts, and the reference model computes exactly
them.

**Beats.** The valid bytes of a taken beat are bytes 0 to ``fs_bytes`` - 1.
A value of 0 means no bytes, and a value above 32 is taken as 32.

**Packets.** A beat with ``fs_sop`` opens a packet whose flow tag is that
beat's ``fs_flow``. If a packet is already open, it is first closed as if its
``fs_eop`` had come (counted in ``sop_closes``). A beat with ``fs_eop``
closes the open packet after its own bytes. A beat taken while no packet is
open and without ``fs_sop`` is dropped whole (counted in ``outside_beats``).
A beat with both flags opens and closes a one-beat packet.

**Records.** When a packet opens, its first byte is a length byte. A record
is a length byte L followed by L bytes (L from 0 to 255), and the next
record's length byte follows at once. Records run across beats. The record's
type is the ``fs_type`` of the beat that holds its length byte, with bank =
bit 7 and index = bits 6:0. When a packet closes in the middle of a record,
that record ends at the bytes received (counted in ``cut_records``) and is
still a record, with the bytes it has. A length byte that would come after
the packet's last byte does not exist, so no record follows.

**Coverage.** Each record reads the rule-group table entry at its bank and
index. The entry's bits 15:0 are the lane mask (bits at or above ``LANES``
are ignored), bits 23:16 the root state and bit 24 the fold flag. Other bits
are ignored. A record is covered when its mask names at least one lane below
``LANES``. Uncovered records are dropped (counted in ``dropped_records``),
and covered ones are kept (counted in ``kept_records``).

**Fold.** When the entry's fold flag is set, record bytes 0x41 to 0x5A get
0x20 added before they are classified. The length byte is never classified
or stepped.

**Classes.** Lane l has 15 bounds, bound_l[1] to bound_l[15]. The class of a
byte b is the largest i from 1 to 15 with b >= bound_l[i], or 0 if there is
none. The bounds need not ascend, and this rule defines every case.

**DFA.** For each lane l in the mask, the state starts at the root state, and
for each record byte b the state becomes dfa_l[state][class(b)]. A record
with L = 0 ends in the root state.

**Accept map.** Where a record ends in a state s of 192 or more, lane l looks
up accept_l[s - 192]. When its report bit is set, the record reports the
entry's group (0 to 63) on that lane. Otherwise, and for states below 192,
the record reports nothing.

**Verdicts.** Every opened packet gets exactly one verdict, in the order the
packets opened, including packets closed by a later ``fs_sop``. ``vd_flow``
is the packet's flow tag, and bit g of ``vd_match`` is set when any lane
reported group g for any kept record of the packet. A packet with no kept
record gets a verdict with ``vd_match`` = 0. A packet that is still open has
no verdict until it closes.

Worked example
--------------

Ring ID 0 is loaded as below, with ``LANES`` = 6. Only lane 0 is used.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - table
     - contents
   * - table bank 1, index 1 (HTTP type 1)
     - 0x0000_0000_0101_0001 (lane mask 0x0001, root 1, fold 1)
   * - table bank 0, index 1 (DNS type 1)
     - 0 (not covered)
   * - lane 0 bounds 1 to 15
     - 0x68, 0x69, 0x6F, 0x70, 0x73, 0x74, 0x75, then 0xFF eight times
   * - lane 0 DFA
     - state 1 goes to 2 on class 1 ('h'), state 2 to 3 on class 3 ('o'),
       state 3 to 4 on class 5 ('s'), state 4 to 192 on class 6 ('t'). Every
       other transition, and every one from states 0 and 192, goes to 0.
   * - lane 0 accept map
     - entry 0 (state 192) = 0x45 (report, group 5), the others 0
   * - ``CONTROL``
     - enable = 1

The bounds give class 1 to 'h' (0x68), class 3 to 'o', class 5 to 's' and
class 6 to 't'. The stream then carries these beats.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 10 56

   * - beat
     - flags
     - ``fs_type``
     - ``fs_flow``
     - bytes
   * - 1
     - sop, eop
     - 0x81
     - 0x1234
     - 04 48 6F 73 74 05 48 4F 53 54 53 (``fs_bytes`` = 11)
   * - 2
     - sop, eop
     - 0x81
     - 0x0042
     - 06 68 6F 73 74 (``fs_bytes`` = 5)
   * - 3
     - none
     - 0x81
     - 0x0099
     - 02 61 62 (``fs_bytes`` = 3)
   * - 4
     - sop, eop
     - 0x01
     - 0x0043
     - 03 77 77 77 (``fs_bytes`` = 4)

Beat 1 holds two record starts, which the walker handles one a cycle. From an
idle walker the four beats are taken on consecutive cycles. The first record
of beat 1, "Host", is folded to "host" and steps 1, 2, 3, 4, 192, so lane 0
reports group 5. The second, "HOSTS", reaches 192 after "host" and falls to 0
on the last "s", so it reports nothing. Beat 2 has a record with L = 6 that
the packet's end cuts after four bytes. The cut record "host" still ends in
state 192 and reports group 5. Beat 3 comes while no packet is open and is
dropped. Beat 4's record has DNS type 1, which is not covered, so it is
dropped.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - verdict
     - ``vd_flow``
     - ``vd_match``
   * - 1
     - 0x1234
     - 0x0000_0000_0000_0020
   * - 2
     - 0x0042
     - 0x0000_0000_0000_0020
   * - 3
     - 0x0043
     - 0

Afterwards the counters read: packets opened 3, verdicts 3, kept records 3,
dropped records 1, sop closes 0, outside beats 1, cut records 1.

Control ring
============

The ring carries one byte per ``ring_clk`` cycle through every block in turn.
Each block forwards every byte with one register stage, so ``ring_out`` is
``ring_in`` one cycle later, except for the bytes of an answered read. The
idle byte is 0x00. Outside a frame, a byte with bit 7 set starts a frame, and
a frame is exactly 20 bytes.

.. list-table:: Frame format
   :header-rows: 1
   :widths: 14 86

   * - byte
     - meaning
   * - B0
     - header. Bit 7 is 1, bit 6 is 1 for a read and 0 for a write, bits 5:3
       must be 0 (otherwise the frame is for no block), bits 2:0 are the
       destination ``ring_id``.
   * - B1
     - space. 0 control and status, 1 rule-group table, 2 class bounds, 3 DFA
       row, 4 accept map. B1 values 5 to 255 are ignored.
   * - B2, B3
     - address, B2 the low byte
   * - B4 to B19
     - data, 16 bytes, B4 = data[7:0] up to B19 = data[127:120]

A frame whose header names this block (bits 5:3 zero and bits 2:0 equal to
``ring_id``) is acted on. Every other frame passes unchanged. A write
requests its action once B19 has been received. A read requests its answer
once B3 has been received, so that the answer can replace the later bytes of
the same frame.

Writes
------

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - space
     - address
     - data
   * - 0 control
     - 0x0001 ``CONTROL``, other addresses ignored
     - bit 0 = enable, other bits ignored
   * - 1 table
     - bit 7 bank, bits 6:0 field type
     - bits 63:0 = the entry, written whole, bytes 8 to 15 ignored
   * - 2 class bounds
     - bits 3:0 lane
     - byte k (k = 0 to 14) = bound k + 1, byte 15 ignored
   * - 3 DFA row
     - bits 11:8 lane, bits 7:0 state
     - byte c = next state for class c (c = 0 to 15)
   * - 4 accept map
     - bits 11:8 lane, bits 1:0 quarter q
     - byte k sets the entry of state 192 + 16q + k, with bit 6 = report,
       bits 5:0 = group and bit 7 ignored

In spaces 1 to 4, address bits outside these fields are ignored. A write
that names a lane at or above ``LANES`` is acknowledged and has no effect.
Every write replaces whole entries, so writing the same frame twice has the
same effect as writing it once. The table, DFA rows, class bounds and
accept maps cannot be read over the ring.

For example, this frame writes state 1 of lane 0 in the worked example above,
sending it to state 2 on class 1 and to 0 on every other class.

.. code-block:: text

   80 03 01 00  00 02 00 00 00 00 00 00 00 00 00 00 00 00 00 00

Reads
-----

Only space 0 can be read. A read frame for this block asks for the 64-bit
register at its address. When the answer is there as B11 passes, the block
replaces B11 by 0x01 and B12 to B19 by the answer, with B12 = data[7:0]. When
it is not (the core is in reset or the handshake is busy), B11 to B19 pass
unchanged. The ring master sends B11 as 0x00, so it can tell the two apart.
A read of any other space passes unchanged.

The ring-domain counters (0x0020, 0x0021) are answered in the ring domain
without the handshake, so they are answered even while the core is in reset
or a request is pending. Every other address goes through the handshake.

Dropped frames
--------------

A frame for this block whose request comes while the previous request is
still pending, waiting for the core or in its handshake, is dropped. It is not
acted on, a dropped read passes unchanged, and ``frames_dropped`` counts it.
Reads of spaces 1 to 255 and writes to spaces 5 to 255 make no request, so
they are never dropped or counted.
Frames sent back to back to one block are all acted on, because a handshake
takes about 10 ring cycles (estimate) and a frame 20. A read right after a
write to the same block comes only four bytes after the write's B19, so the
master leaves at least 10 other bytes (idle bytes or frames for other blocks)
between them, or retries when B11 comes back as 0x00.

A ring reset can cut a frame, and the frame carries no check, so the chip
asserts ``ring_rst_n`` of the ring master and of every copy on the ring
together. From the assertion until at least 20 idle bytes after the release
the master sends only idle bytes, and it does not finish a frame that the
reset cut. Every copy then passes only idle bytes while it is in reset, so
no byte of a cut frame is left on the ring to be taken for a header, and
every parser has left reset before the next frame reaches it. A frame in
flight at the assertion is either performed or lost, so the master sends it
again. What a ring reset of one copy alone does is given under `Resets`_.

Ring-to-core handshake
----------------------

A request crosses from ``ring_clk`` to ``clk`` by a four-phase handshake.

1. The ring side raises ``req`` and holds the request (read flag, space,
   address, data) stable.
2. The core side sees ``req`` through a two-flop synchronizer and acts. A
   write waits for its target to be ready, and a read samples the register
   into a core register that it holds stable. While an MBIST run holds the
   ring, a write request is left waiting until the run ends and a read is
   still answered.
3. The core side raises ``ack``. The ring side sees it through its own
   synchronizer, uses the read data, and drops ``req``.
4. The core side sees ``req`` low and drops ``ack``. The ring side is free for
   the next request once it sees ``ack`` low.

Each side also sees the other's reset through a synchronizer.

* Core reset. A core reset clears the core side's armed flag and sets its
  reset flag, which stays set until the ring side has answered it. The ring
  side treats the core as ready only when it sees, each through its own
  synchronizer, the core out of reset, the armed flag high and the reset flag
  low, so even a core reset far shorter than a ``ring_clk`` period makes the
  core look not ready. When the core is not ready while a request is raised
  and not yet acknowledged, the ring side drops ``req`` and abandons the
  request, counting it in ``writes_abandoned`` if it was a write. Once its
  ``req`` is low it answers the reset flag, and the core side clears the flag
  when it sees the answer. The core side sets the armed flag again only when
  the reset flag, the answer and ``req`` are all low, so after the reset it
  takes only requests raised after the answer. The ring side can raise its
  next request about six ``ring_clk`` cycles after ``rst_n`` rises (30 to 35
  ns), or up to about ten after a reset too short for the flag to be answered
  during it. A write frame that completes while the ring side sees the core
  as not ready waits, and is raised once the core is ready and ``ack`` is
  low. It is neither dropped nor counted. The ring side sees a core reset
  only through its synchronizers, so a write that completes just after
  ``rst_n`` falls can still be raised and abandoned (see `Where requests
  meet`_). A read in that state is not answered and not counted in
  ``frames_dropped``.
* Ring reset. The ring side's request is cleared. While the core side sees
  the ring in reset it drops ``ack`` and disarms, and it discards a request
  that its target has not yet accepted.

A write cut by either reset is therefore performed once, before the reset
takes hold, or not at all, and never after the reset. A write counted in
``writes_abandoned`` may have been performed, so the master simply writes it
again. Neither reset needs a minimum width for this.

Registers and counters
======================

Space 0 holds the registers below, each read as 64 bits. Counters are 32 bits
wide, zero-extended, and wrap.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 14 44

   * - address
     - name
     - access
     - reset value
     - meaning
   * - 0x0000
     - ``ID``
     - read
     - constant
     - bits 23:20 version (1), bits 19:16 ``LANES``, bits 15:0 0x5046, the
       rest 0. At six lanes it reads 0x0000_0000_0016_5046, and
       ``pfv8`` reads 0x0000_0000_0018_5046.
   * - 0x0001
     - ``CONTROL``
     - read, write
     - 0 (core)
     - bit 0 enable. ``fs_ready`` can be high only while it is 1, or while
       an MBIST start lets an open packet finish (see `Memory BIST`_).
   * - 0x0002
     - ``STATE``
     - read
     - 0x18 (core)
     - bit 0 enable, bit 1 MBIST active, bit 2 MBIST done, bit 3 walker
       idle, bit 4 order queue empty with no verdict waiting at the port
   * - 0x0010
     - ``verdicts``
     - read
     - 0 (core)
     - verdicts released
   * - 0x0011
     - ``packets_opened``
     - read
     - 0 (core)
     - packets opened
   * - 0x0012
     - ``kept_records``
     - read
     - 0 (core)
     - records kept
   * - 0x0013
     - ``dropped_records``
     - read
     - 0 (core)
     - records not covered
   * - 0x0014
     - ``sop_closes``
     - read
     - 0 (core)
     - packets closed by a later ``fs_sop``
   * - 0x0015
     - ``outside_beats``
     - read
     - 0 (core)
     - beats dropped outside a packet
   * - 0x0016
     - ``cut_records``
     - read
     - 0 (core)
     - records cut by the end of their packet
   * - 0x0020
     - ``frames_dropped``
     - read
     - 0 (ring)
     - frames for this block dropped while a request was pending
   * - 0x0021
     - ``writes_abandoned``
     - read
     - 0 (ring)
     - writes abandoned because of a core reset
   * - other
     -
     - read
     -
     - 0

"Core" and "ring" name the reset that clears the register. Walker idle means
no beat in the pipeline and no packet open.

The tables of spaces 1 to 4 are write-only and no reset touches them. Their
contents are undefined at power-up and must be written before
``CONTROL.enable`` is set.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - table
     - entries
     - held in
     - cleared by
   * - rule-group table
     - 2 x 128 x 64 bits
     - SRAM
     - an MBIST run of the table group
   * - DFA rows
     - ``LANES`` x 256 x 128 bits
     - SRAM
     - an MBIST run of the DFA group
   * - class bounds
     - ``LANES`` x 15 x 8 bits
     - flops
     - nothing
   * - accept maps
     - ``LANES`` x 64 x 7 bits
     - flops
     - nothing

Test access port
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0b0001. Data shifts in at ``tdi`` into the most significant bit and out at
``tdo`` from the least significant bit. ``tdo`` and ``tdo_en`` change on the
falling edge of ``tck``, and ``tdo_en`` is high in Shift-IR and Shift-DR only.
As the standard gives, the instruction register loads on the falling edge of
``tck`` in Update-IR and MBIST_CTRL on the falling edge in Update-DR. On the
falling edge in Test-Logic-Reset, and at once when ``trst_n`` asserts, the
instruction returns to IDCODE and MBIST_CTRL clears, so MBIST_CTRL clears
whenever the TAP enters Test-Logic-Reset, by ``trst_n`` or by TMS. The block
has no boundary-scan register.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 14 22 22 42

   * - opcode
     - instruction
     - data register
     - notes
   * - 0b0010
     - IDCODE
     - 32 bits
     - selected by a TAP reset
   * - 0b1000
     - MBIST_CTRL
     - 4 bits
     - capture returns the register, Update-DR writes it
   * - 0b1001
     - MBIST_STATUS
     - 16 bits
     - capture only
   * - 0b1111
     - BYPASS
     - 1 bit
     - captures 0
   * - any other
     - BYPASS
     - 1 bit
     - captures 0

.. list-table:: Data registers
   :header-rows: 1
   :widths: 18 12 50 20

   * - register
     - bits
     - meaning
     - after ``trst_n``
   * - IDCODE
     - 31:0
     - 0x1504_6001: version 1 (31:28), part 0x5046 (27:12), maker code 0
       (11:1), bit 0 = 1. ``pfv8`` reads 0x1504_8001, part 0x5048
     - constant
   * - MBIST_CTRL
     - 0
     - start
     - 0
   * -
     - 1
     - DFA group
     - 0
   * -
     - 2
     - field-buffer group
     - 0
   * -
     - 3
     - table group
     - 0
   * - MBIST_STATUS
     - 0
     - done
     - core domain
   * -
     - 1
     - 0
     -
   * -
     - 11:2
     - DFA lane 0 to 9 failed (lanes at or above ``LANES`` read 0)
     - core domain
   * -
     - 13:12
     - field-buffer bank 0, 1 failed
     - core domain
   * -
     - 15:14
     - table bank 0, 1 failed
     - core domain

The fail bits read 0 while done reads 0. MBIST_STATUS reflects the core
domain's result, so a TAP reset leaves it unchanged and a core reset clears
it. After ``rst_n`` asserts, no capture of MBIST_STATUS shows done at 1 until
a run started after that reset has ended, and the fail bits read with done
at 1 are that run's. Likewise, once a start has been written, done reads 0
until that run ends. The first three ``clk`` cycles after ``rst_n`` asserts
are the exception: a capture in them may still show the last result whole,
or done at 0 with the last run's fail bits, but never done at 1 with fail
bits that have cleared. Release 1.2 and earlier show done at 1 with the fail
bits cleared on up to two ``tck`` edges after a core reset or a start.

Memory BIST
===========

A run is started and read through the TAP.

1. Write MBIST_CTRL with start = 0, then with start = 1 and the groups to
   test. The core sees the rising edge of the synchronized start bit and
   samples the groups. Done and every fail bit clear.
2. The stream stops at a packet boundary. From the fifth rising edge of
   ``clk`` after the falling edge of ``tck`` in Update-DR at the latest,
   ``fs_ready`` follows these rules. While a packet is open, ``fs_ready``
   rises at most every other cycle, so that the packet can finish, and it
   does so even while ``CONTROL.enable`` is 0. No beat with ``fs_sop`` is
   taken, except one that arrives while a packet is still open. That beat
   closes the open packet and opens its own, which is then finished in the
   same way. Once no packet is open, ``fs_ready`` stays low and the next beat
   with ``fs_sop`` waits outside the block. Ring writes wait and ring reads
   are still answered.
3. The run waits until the open packet has ended with its ``fs_eop``, every
   verdict has been taken and no ring request is being performed.
4. ``CONTROL.enable`` is cleared and ``STATE`` shows MBIST active.
5. March C- runs on the selected groups in the order DFA SRAMs (all lanes
   together), field-buffer banks, table banks. Each group is marched twice,
   first with a checkerboard and then with solid words. Under the
   checkerboard bit *i* of the word at address *a* holds the March data bit
   inverted when *i* and *a* differ in their lowest bit, so adjacent bits of
   a word and the same bit of adjacent addresses hold opposite values. The
   solid pass leaves the memories cleared. The run takes the ``clk`` cycles
   in the table below.
6. Done is set and MBIST active clears. Poll MBIST_STATUS until done reads 1.
7. The ring master rewrites the DFA rows and the table and sets
   ``CONTROL.enable``. ``fs_ready`` rises for the waiting beat only once
   enable is 1, which a ``CONTROL`` write that waited through the run also
   sets (see `Where requests meet`_).

.. list-table:: MBIST run time
   :header-rows: 1
   :widths: 46 18 36

   * - part
     - words
     - ``clk`` cycles
   * - DFA SRAMs, all lanes together
     - 256
     - 5,137
   * - field-buffer banks
     - 64
     - 1,297
   * - table banks
     - 128
     - 2,577
   * - fixed steps of a run
     -
     - 12
   * - all three groups
     - 448
     - 9,023 (9.62 us)

March C- takes 10 operations a word, and the engine issues one a cycle. Each
group adds one cycle to select it and, after each of its two passes, eight
to drain the last compare into its fail flag, so a group of N words takes
20N + 17 cycles. The fixed steps are eight cycles for the units to settle
after the hold, one to find the block quiet, one to clear ``CONTROL.enable``,
one final select and one to set done. The count runs from the ``clk`` edge at
which the engine takes the synchronized start to the edge that sets done,
with the stream already quiet. The start crosses a two-flop synchronizer
first, and done reaches the TAP through another on ``tck`` (two to three
cycles each). How long the block takes to become quiet depends on the open
packet and on ``vd_ready``. Release 1.1 marches the solid words only, and a
group takes 10N + 9 cycles.

A run with no group selected still stops the stream, waits for the block to
become quiet and clears ``CONTROL.enable``, and then sets done after the fixed
steps alone. A rising edge of start during a run is ignored and leaves no
trace in MBIST_STATUS, which does not show the groups that ran, so the TAP
writes a new start only after it has read done as 1. A start bit that is still
1 when a core reset ends starts no run, so the TAP writes 0 and then 1. Step 3
waits on the stream and on ``vd_ready``, so the run does not begin while a
packet stays open.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - ring write to a DFA row while its lane steps
     - The write holds the lane for two cycles, the write and then the
       reload of the held state, and the lane steps no byte in them. Each
       byte uses the row as it stands when that byte is stepped, so a record
       in flight across the write may use old rows for earlier bytes and new
       rows for later ones. The master rewrites a lane only while no record
       for it is in flight.
   * - ring write to class bounds or an accept map during traffic
     - Takes effect in the cycle after the write. Bytes classified after it
       use the new bounds, and records that end after it use the new accept
       entry.
   * - ring write to the table during a lookup
     - The walker takes no new beat and the write waits until no lookup is
       outstanding. Beats taken before the write use the old entry, and beats
       taken after it use the new one.
   * - walker row write and lane read on one field-buffer bank
     - The write goes first and the read takes the next free cycle. Among
       lanes that ask in the same cycle the order is round-robin and not
       visible at the ports. A lane never steps bytes written after its copy
       of the row was read, since a held row serves only the descriptors that
       were visible when it was read.
   * - two lanes need the same row
     - One read serves both.
   * - MBIST start during traffic
     - Packets opened before the stream stops get their verdicts as usual,
       including one opened by a beat with ``fs_sop`` that arrives while a
       packet is still open. The next packet's first beat waits outside the
       block until the run ends and ``CONTROL.enable`` is set again, and its
       verdict uses the tables as they stand then. These are the reloaded
       tables unless a ``CONTROL`` write waited through the run (next row).
       No stream or verdict transfer happens during the run.
   * - ring write during an MBIST run
     - The write waits, without holding up the run, and is performed when the
       run ends. Frames for this block that follow it are dropped until then.
       Reads are answered during the run while no write waits. A waiting write
       to ``CONTROL`` is performed at the end of the run as well, enable bit
       included, over the tables that the run cleared. The master cannot see
       a start from the TAP, so the tester starts a run only while the ring
       master is quiet, or the master clears enable and reloads the tables
       after every run.
   * - frame arriving while a request is pending
     - Dropped and counted in ``frames_dropped``. A dropped read passes
       unchanged. Reads of 0x0020 and 0x0021 are never dropped.
   * - read of a core register while the core is in reset
     - Not answered and not counted, B11 to B19 pass unchanged, unless a
       request is still pending ahead of it (a write that waits for the
       core, for example), which drops it and counts it in
       ``frames_dropped``. The same holds after the reset until the ring side
       sees the core ready again (see `Ring-to-core handshake`_).
   * - write frame arriving while the core is in reset
     - The write waits and is performed once the core is ready again. It is
       neither dropped nor counted. Frames for this block that follow it are
       dropped until then. A write whose B19 is taken on the first
       ``ring_clk`` edge after ``rst_n`` falls can still be raised before the
       ring side sees the reset. It is then abandoned, counted in
       ``writes_abandoned`` and not performed.
   * - core reset during a ring write
     - The write is performed once before the reset takes hold, or not at
       all. The ring side abandons it and counts it in ``writes_abandoned``.
   * - core reset during a ring read
     - The read is answered with the register's value from before the reset,
       or not at all, and is never counted. The core side's read data has no
       reset and loads only when a read is taken, so once the core has
       acknowledged a read, a core reset leaves the answer in place until the
       ring side has used it.
   * - ring reset during a pending request
     - The request is performed if its target had already accepted it,
       otherwise never. This includes a request raised just after
       ``ring_rst_n`` falls (see `Resets`_).
   * - ``CONTROL.enable`` cleared during traffic
     - ``fs_ready`` falls in the next cycle. A packet left open stays open
       and resumes when enable is set, unless an MBIST start finishes it
       first (see `Memory BIST`_). Verdicts go on for packets already taken.
   * - order-queue room running out
     - While fewer than eight of the 128 entries are free, ``fs_ready`` stays
       low for every beat. Every packet in the queue but the open one is
       closed and drains without a further beat, so the packet in progress
       completes once verdicts are taken. With ``vd_ready`` held low and no
       matches, the block opens at least 123 and at most 126 packets, two of
       which leave the queue as the verdict at the port and the one in its
       skid register.
   * - verdict presented when ``rst_n`` falls
     - ``vd_valid`` falls at once and the verdict is lost.
   * - matches of one packet from several lanes
     - Combined by OR, so their order is free.
   * - core reset during an MBIST run
     - The run stops, the memories under test hold partial March data, and
       done and the fail bits clear. No new run starts until the TAP writes
       start as 0 and then 1.
   * - TAP reset during an MBIST run
     - The run completes, and its result stays readable through
       MBIST_STATUS.
   * - TAP reset just after an MBIST start
     - ``trst_n`` clears MBIST_CTRL at once, while the start takes three or
       four ``clk`` cycles to reach the engine, which only then samples the
       groups. A ``trst_n`` within about five ``clk`` cycles after the
       falling ``tck`` edge in Update-DR that writes a start can therefore
       give a run with no group or with only part of the groups, or no run.
       Any run clears ``CONTROL.enable``, so after such a reset the ring
       master reloads the tables and sets enable again.

Resets
======

A reset of one domain leaves the other two running. The one exception is a
``trst_n`` just after an MBIST start, which can leave the start in effect
with fewer groups (see `Where requests meet`_). A port in reset takes no
transfer from the moment its reset pin asserts, before any clock edge, until
the fourth edge of its clock after the pin rises, by which time the registers
behind it hold their reset values.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - at the ports during the reset
     - afterwards
   * - ``rst_n``
     - ``fs_ready`` and ``vd_valid`` low. Ring reads of core registers go
       unanswered and are not counted. A ring request already raised is
       abandoned, and a write frame that arrives waits for the core.
     - ``fs_ready`` stays low until the ring sets ``CONTROL.enable``. No
       verdict is given for packets that were in flight. The tables are
       unchanged.
   * - ``ring_rst_n``
     - ``ring_out`` is 0x00, so the ring is cut at this block. The stream and
       verdicts go on. The ring side's registers are reset only from the
       third ``ring_clk`` edge after the pin falls. A write whose B19 is
       taken after the pin falls is never performed, but a write request
       due on the first edge after the fall (B19 taken two edges earlier,
       or a write that waited for the core) is still raised. It is performed
       if the core side takes it before it sees the ring reset.
     - Bytes are forwarded again from about the fifth ``ring_clk`` edge after
       the release. The master sends 20 idle bytes before the next frame.
       If this copy alone was reset, the copies after it received the bytes
       of the frames in flight as 0x00, and they perform such a frame with
       those zeros as data if its header got through. A cut header, or a
       short pulse while frame bytes still reach this copy from upstream,
       can make a parser take data bytes for a header and perform a write
       that was never sent. For this reason the chip resets the whole ring
       together (see `Dropped frames`_).
   * - ``trst_n``
     - ``tdo_en`` low at once, with or without ``tck``. The TAP is in
       Test-Logic-Reset.
     - IDCODE is selected. The chip holds ``tms`` high while ``trst_n`` is
       released, and the TAP works from the first ``tck`` edge.

.. list-table:: What each register returns to
   :header-rows: 1
   :widths: 28 24 24 24

   * - register or state
     - after ``rst_n``
     - after ``ring_rst_n``
     - after ``trst_n``
   * - ``CONTROL.enable``
     - 0
     - unchanged
     - unchanged
   * - ``STATE``
     - 0x18
     - unchanged
     - unchanged
   * - core counters (0x0010 to 0x0016)
     - 0
     - unchanged
     - unchanged
   * - ring counters (0x0020, 0x0021)
     - unchanged
     - 0
     - unchanged
   * - packet sequence, order queue, descriptor and match queues
     - empty, sequence 0
     - unchanged
     - unchanged
   * - table, DFA rows, class bounds, accept maps, field buffer
     - unchanged
     - unchanged
     - unchanged
   * - handshake, ring side
     - request abandoned, reset flag answered
     - idle
     - unchanged
   * - handshake, core side
     - idle, reset flag set until answered, waits for ``req`` low, read
       data kept
     - idle, waits for ``req`` low
     - unchanged
   * - TAP controller and instruction
     - unchanged
     - unchanged
     - Test-Logic-Reset, IDCODE
   * - MBIST_CTRL
     - unchanged
     - unchanged
     - 0
   * - MBIST done and fail bits
     - 0
     - unchanged
     - unchanged
