==========================
Sailfish-PFV specification
==========================

Design overview
===============

Sailfish-PFV (top module ``pfv``) is the protocol-field verifier of one
200GbE port of the network security processor. The chip places eight copies,
one per port. Each copy takes the header parser's field stream on its west
edge, splits it into length-prefixed records, keeps the records that some rule
group covers, runs every kept record through byte-serial DFAs in parallel
lanes, and gives one verdict per packet on its east edge, in packet order. It
is a flat ASAP7 block at 937.5 MHz with six lanes and 10 SRAMs.
The customer's targets are in *Sailfish-PFV requirements*.

The core clock is six times the 156.25 MHz port reference. A 256-bit beat
every cycle is 240 Gb/s, which carries the port with 20% headroom for rescans.
The walker takes up to 32 bytes and one record start per cycle, and each lane
steps one byte per cycle.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - core clock
     - ``clk``, 937.5 MHz (1.0667 ns)
   * - field stream
     - 32 bytes a cycle at most, 240 Gb/s
   * - record starts
     - one a cycle
   * - lanes
     - ``LANES`` = 6 (the requirements allow 6 to 10), one byte a cycle each
   * - memories
     - one 256x128 DFA SRAM per lane, two 64x256 field-buffer banks, two
       128x64 rule-group table banks, 10 in all
   * - verdict
     - one per packet, a 64-bit rule-group match vector and the 16-bit flow tag
   * - size
     - 56,458 cells at six lanes from the first synthesis, against the
       requirements' estimate of 48,000

Data flow
---------

Data moves from west to east. The field walker sits in the west third of the
block, next to the stream pins. It registers each beat, finds the record
boundaries from the length bytes, and looks each record's field type up in the
rule-group table. Records that no rule group covers are dropped there. The
bytes of kept records are case-folded when the table entry asks for it, packed
into 32-byte rows and written into the field buffer, which lies below the
middle of the block. For every kept record the walker also queues a
descriptor (bank, row, offset, length, root state, packet sequence) for each
lane that the entry names.

The lanes sit in the channels of the DFA macro row along the north edge. A
lane reads the rows of its records from the field buffer, classifies each
byte into one of 16 classes, and steps its DFA one byte per cycle. A record
that ends in a reporting state yields a match (packet sequence and rule
group). The verdict merge at the east edge collects the matches of each packet
from all lanes and releases one verdict per packet, in order, once the packet
has ended and no lane still holds work for it.

Tables are loaded over a daisy-chained byte ring on its own clock. The ring
node, the TAP and the memory BIST engine lie along the south edge.
The ports, the stream rules and the registers are specified in the interface
specification (*Sailfish-PFV interface*).

Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 18 14 54

   * - clock
     - frequency
     - period
     - drives
   * - ``clk``
     - 937.5 MHz
     - 1.0667 ns
     - walker, table, field buffer, dispatch, lanes, merge, the core side of
       the ring node, MBIST
   * - ``ring_clk``
     - 200 MHz
     - 5 ns
     - ring node (parser, forward register, request side of the handshake)
   * - ``tck``
     - 50 MHz
     - 20 ns
     - TAP and its data registers

The three clocks are asynchronous to each other. Uncertainty is 32 ps for
setup and 8 ps for hold in every mode.

Resets
------

Each domain has its own active-low reset pin. The core and ring resets pass
through ``pfv_rst_sync``. Its first two flops are cleared asynchronously by
the pin and release on the second edge after the pin rises. Two more flops
without reset follow and give the internal reset (``rst_core_n``,
``rst_ring_n``), which asserts two edges after the pin falls and releases on
the fourth edge after it rises. The port gate (``rst_core_port_n``,
``rst_ring_port_n``) is a fifth flop, also cleared asynchronously by the pin,
which loads the AND of the second and third flops. It therefore closes the
ports of its domain at once, even with the clock stopped, and opens on the
fourth edge after the pin rises, together with the internal reset. For any
pulse, even a short one or one that comes while the clock is stopped, the
internal reset acts on the third and fourth edges after the pin rises, so the
ports stay closed until the registers behind them hold their reset values. The
asynchronous assertion reaches only the port gates and never a flop's D input.
Every other flop in these two domains that needs a reset value is reset
synchronously from the internal reset, because the ASAP7 scan flop has no
asynchronous reset. Data registers that are read only under a qualifier have
no reset, such as the ring's frame bytes and request fields. One of them
matters at a reset: the core side's read data in the ring node holds through
a core reset (`Ring node`_).

The TAP is reset by ``trst_n`` directly. Its flops are cleared asynchronously,
as IEEE 1149.1 asks, so the reset takes effect with ``tck`` stopped. Only the reset
synchronizers and the TAP use ``DFFASRHQNx1``, and neither is scanned.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 14 30 44

   * - domain
     - pin
     - port gate
     - internal reset
   * - core
     - ``rst_n``
     - ``rst_core_port_n`` gates ``fs_ready`` and ``vd_valid``
     - ``rst_core_n``, synchronous, asserts two edges after the gate and
       releases with it
   * - ring
     - ``ring_rst_n``
     - ``rst_ring_port_n`` forces ``ring_out`` to the idle byte
     - ``rst_ring_n``, synchronous, asserts two edges after the gate and
       releases with it
   * - test
     - ``trst_n``
     - ``tdo_en`` comes from a flop cleared by ``trst_n``
     - TAP flops cleared asynchronously

What a reset of one domain alone does is described under `Resets of one
domain`_ below, and the values that every register returns to are listed in
the interface specification.

Modes
-----

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 36 52

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - ``clk`` 1.0667 ns, ``ring_clk`` 5 ns, ``tck`` 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``clk`` and ``ring_clk`` at 10 ns from the tester, ``tck`` 20 ns
     - ``test_mode`` = 1 (release 1.3 and earlier also hold ``scan_en`` = 1)
   * - ``mbist``
     - as ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0, the SRAM wrappers' test select
       register = 1

Every mode's constraints define all three clocks. In ``mbist`` the test
select is held so that the at-speed paths through the SRAM test ports are
timed instead of the functional ones. From release 1.4 on, the shift mode
leaves ``scan_en`` free so that its budget is timed (`Scan enable
timing`_).

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - from, to
     - what
     - scheme
   * - ``ring_clk`` to ``clk``
     - table-write and read request with its data, ring reset indication,
       the answer to the core's reset flag
     - four-phase handshake, data qualified by the synchronized request
   * - ``clk`` to ``ring_clk``
     - acknowledge with read data, the core side's armed flag and reset flag,
       core reset indication
     - synchronized acknowledge, data qualified by it
   * - ``tck`` to ``clk``
     - MBIST start and group select
     - synchronized start, select qualified by it
   * - ``clk`` to ``tck``
     - MBIST done and fail bits
     - synchronized done, fail bits qualified by it
   * - ``clk`` to ``tck``
     - ``u_mbist.done_q``, the core port gate and ``u_rst_core.out_q``
       into bit 0 of MBIST_STATUS (release 1.3 on)
     - read through logic into ``u_tap.dr_q[0]`` with no synchronizer, each
       path bounded to one core period (crossing arguments of ECO 2 and
       ECO 3)
   * - pins
     - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - reset synchronizers (core, ring), asynchronous clear (TAP)
   * - pins
     - ``ring_id``
     - static, tied at the chip

Every synchronizer is ``pfv_sync`` (two plain flops, not scanned).

Units and pipeline
==================

Every unit is one module named ``pfv_<unit>`` in its own file. SRAMs, clock
gates, synchronizers and reset synchronizers sit behind the wrappers
``pfv_sram_dfa``, ``pfv_sram_fbuf``, ``pfv_sram_rgt``, ``pfv_icg``,
``pfv_sync`` and ``pfv_rst_sync``. Each SRAM wrapper also holds that memory's
test port and read comparator.

Field walker
------------

``pfv_walker`` turns beats into kept records. It has six stages.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - W0
     - Port registers and a three-beat skid. ``fs_ready`` comes from a
       register, so the skid holds the beats already granted when the walker
       stops. The rule-group table is read at the beat's ``fs_type`` as the
       beat enters the skid.
   * - W1
     - For every byte position p of the 32-byte window, the start of the
       record that would follow a length byte at p, which is p + 1 + byte[p]
       (9 bits).
   * - W2
     - The resync loop. The current start offset selects one W1 value through
       a 32:1 multiplexer, and a skip count carries records that run past the
       beat. Nothing else is in this loop. One record start is handled per
       cycle, so a beat with two starts takes two cycles.
   * - W3
     - The beat's table entry is taken, and one operation places the tail of
       the open record and the head of a record that starts in the pass.
       Only kept bytes are counted, which drops the bytes of uncovered
       records. A kept record's lane mask enters the reservation queue, and
       the row writes of the operation are decided here.
   * - W4
     - A to Z are folded to a to z where the record's entry sets the fold
       flag. The old tail and the new head are rotated to their own offsets
       by two rotators and merged into up to three staging rows.
   * - W5
     - Whole 256-bit rows leave through the write queue, one a cycle.
       Reservations are sent to the dispatch, and descriptors and packet
       closes leave the release queue in order.

The buffer holds a record's L bytes. Its length byte goes into the descriptor
and is never stepped. A kept record starts a new row unless it fits in what is
left of the current one, so a record of up to 32 bytes lies in one row, and a
longer record starts on a row boundary and fills the rows that follow. The
SRAM has no byte enables, so rows are written whole. A record of length 0, or
one cut before any of its bytes, writes no row but still gets a descriptor,
and its lanes report from the root state.

Staging row k is the row k rows past the fill row. Row 0 keeps the bytes
already staged below the fill offset. Because the old tail and the new head
come from one beat, a new record starts at most two rows past the fill row.
For example, with the fill offset at 20, a 15-byte tail fills row 0 and puts
3 bytes into row 1. A 40-byte record that starts in the same beat does not fit
behind them, so its 16 head bytes go to row 2. Row 0 is written when it fills
or a record ends in it, and row 1 when a record ends in it. Row 2 is written
only for a new record that the packet end cuts behind an old tail that crossed
into row 1. In the example rows 0 and 1 are written and row 2 is staged. The
row that holds the fill position after the operation stays in the staging
register, and since a row is written whenever a record ends in it, a finished
record never waits there.

Every kept record reserves one slot in the descriptor queue of each lane that
its entry names. W3 pushes the lane mask into the reservation queue when it
places the record's start, and the walker sends the oldest reservation
(``reserve_valid``, ``reserve_lanes``) once every named lane shows
``credit_ok``. The dispatch counts a reservation in ``credit_ok`` only from
the cycle after ``reserve_valid``, so a lane named by the reservation on the
port waits one cycle more, and one lane gets at most one reservation every
other cycle. Without a wait, ``reserve_valid`` rises two cycles after the
cycle in which W3 placed the record's start. The walker meanwhile goes on
placing records.

Reservations leave in record order, and each descriptor must follow its own.
Each kept record takes a 4-bit ticket, the number of reservations made up to
and including its own (modulo 16), and carries it to the release queue. The
walker counts the reservations sent, and a descriptor may leave once that
count has reached its ticket. One operation can end a record and start the
next, so the next record's reservation can be sent before the first record's
descriptor enters the release queue. A new entry therefore compares by the
sign of the difference, and an older entry waits until the count equals its
ticket, which it does because the count moves one step at a time.

.. list-table:: Walker queues
   :header-rows: 1
   :widths: 18 14 26 42

   * - queue
     - depth
     - entry
     - leaves
   * - write queue
     - 2 rows, behind the row output register
     - row data, bank and row
     - in the order of the staging rows, one a cycle. The field buffer
       takes walker writes ahead of lane reads, so the queue drains one row
       every cycle.
   * - reservation queue
     - 4
     - lane mask of a kept record
     - oldest first, once every named lane has ``credit_ok`` and none was
       named by the previous cycle's reservation
   * - release queue
     - 4
     - descriptor or packet close, with the operation's row count and the
       record's ticket
     - oldest first, at most one a cycle, once the rows of its operation are
       written and, for a descriptor, its reservation has been sent

A descriptor therefore reaches the dispatch at least one cycle after its
record's last row write and after its reservation. A packet close rides on
the last entry of its operation and reaches the merge (``pkt_close_count``)
at least two cycles after the packet's last descriptor, so the lane queues
already hold that descriptor when the merge sees the packet closed.

Inside the walker only W3 waits, and the stages before it back up into the
skid, which lowers ``fs_ready``. W3 has three holds.

.. list-table:: W3 holds
   :header-rows: 1
   :widths: 12 28 60

   * - hold
     - applies to
     - waits while
   * - bank
     - a kept record start
     - the record would not fit in the current bank if it started two rows
       past the fill row, and the other bank is not free
   * - row
     - a pass that ends a kept record and holds some of its bytes
     - the rows queued plus those of the operation in W4 exceed two, or
       exceed one when a kept record that the packet end cuts also starts
       in the pass
   * - release
     - every pass, inside a record too
     - the release queue, with the entries that W4 adds and less the one
       that leaves in this cycle, holds more than two

No operation stands between W4 and the write queue. The rows of the
operation in W4 enter the row output register and the queue at the end of
that cycle, and the register sends one row a cycle. The row hold therefore
counts every row that is decided and not yet written, and a pass with three
writes finds at most one row ahead of it.

The bank hold takes the farthest start row, two rows past the fill row, so
the exact fit check, which only chooses the bank, stays out of the hold. Only
a pass that ends a kept record and holds some of its bytes can give two row
writes, and only one that also starts a cut kept record can give three, so an
operation with at most one write never waits for the write queue. The release
hold leaves room for the two entries that one operation can add. It also
keeps at most four reservations unsent (two descriptors in the release queue,
the record that ends in W4 and the record placed now), which is the
reservation queue's depth.

A lane whose descriptor queue is full therefore does not stop the walker at
the record start. Its reservation waits, the walker places the records that
follow, and it stops a few records later when descriptors waiting for their
reservations fill the release queue. The queue bounds rest on the hold
conditions alone, and no testbench assertion checks the depth of the three
queues.

The walker also frames packets. It counts packet sequence numbers (8 bits,
zero after a core reset, one more per opened packet) and reports opens and
closes to the merge. While the order queue has fewer than eight free entries
the walker takes no beat at all. Holding back only beats with ``fs_sop`` is
not possible, because ``fs_ready`` is registered and cannot see the flags of
the beat it grants. The eight entries cover the packets that beats already
granted can still open before the merge's count catches up. Every packet in
the queue except the open one is closed and has all its records written, so
the queue drains without a further beat. While an MBIST start stops the
stream, the walker raises ``fs_ready`` only while a packet is open and at most
every other cycle, so that it sees the packet's end before it could take
another beat. It does so even while ``CONTROL.enable`` is 0, because the
MBIST engine waits for that packet to end.

Rule-group table
----------------

``pfv_rgt`` holds two 128x64 banks, bank 0 for DNS and bank 1 for HTTP, each
indexed by the 7-bit field type. An entry names the target lanes, one root
state shared by every target lane, and the fold flag. An entry whose mask
names no lane below ``LANES`` marks the type as not covered. The banks are
single-ported. A ring write raises ``walker_hold``, so the walker takes no new
beat, and is performed once the walker reports that no lookup is outstanding
(``lookup_idle``).

Field buffer
------------

``pfv_fbuf`` holds two 64x256 banks of 64 rows of 32 bytes. The walker fills
one bank at a time and moves to the other when the next kept record does not
fit and the other bank is free. A bank is free once every lane has passed its
last descriptor in it. A record never straddles banks, but a packet may. The
lanes read finished records from either bank, so no lane waits for a bank to
be handed over.

Each bank has one port. The walker's row write takes it first, and lane reads
use its other cycles, round-robin over the lanes that ask. Every row read is
offered to every lane whose next bytes lie in that row. A lane keeps a held
row for exactly the descriptors that were visible to it when the row was read.
A later record written into the same row (the staging row is written again at
each record end) needs a fresh read, so no lane steps bytes that were not yet
written when its copy was taken.

Dispatch
--------

``pfv_dispatch`` keeps one descriptor queue of depth 16 per lane, the
reservations behind ``credit_ok``, and a count of outstanding descriptors per
bank, which gives ``bank_free``.

Lanes
-----

Each ``pfv_lane`` (instance ``g_lane[i].u_lane``) owns one 256x128 DFA SRAM,
one row of 16 next states per state.

* The classifier compares the next byte with 15 ring-loaded bounds and
  registers a one-hot class, one cycle ahead of the step.
* The step loop is the SRAM read, a one-hot 16:1 multiplexer on the class,
  and a 3:1 choice of root (record start), held state (no byte) or next
  state. The choice drives the SRAM address directly, and the state register
  takes the same value.
* Three 32-byte row slots. A lane asks for the next row its descriptors need
  whenever a slot is free, fetching ahead across records.
* An accept map of 64 entries (a report bit and a 6-bit group for each of
  states 192 to 255), in flops that are not reset.
* A match queue of depth 16. Only records that report a group are queued,
  as a packet sequence and a group.

A lane tells the merge whether it still holds a descriptor (``lane_busy``)
and the packet sequence of the oldest one (``lane_seq``). A record's match is
in the match queue no later than the cycle its descriptor stops counting.

A ring write to a DFA row holds the lane for two cycles, the write itself and
then the reload of the held state, which returns to the SRAM address through
the root input. The lane steps no byte in these cycles, and it raises
``tw_ready`` one cycle after the request.

Verdict merge
-------------

``pfv_merge`` keeps the order queue, 128 flow tags deep, with a head, a close
and an allocation pointer. The head packet is released once it is closed and
no lane holds a descriptor or a queued match for it. The merge pops the oldest
match of every lane whose match belongs to the head packet and ORs its group
into an accumulator, so a lane's match queue never waits on its own packet.
The pop is registered, so a lane gives the merge at most one match every
other cycle. The head is released with the accumulated vector, at most one
verdict a cycle.

A released verdict goes into the verdict port register, or into a skid
register behind it while the port register holds a verdict that is not taken.
``vd_ready`` selects what the port register loads. Apart from that select it
reaches only three flops (the skid flag, the verdict event and ``oq_empty``),
so no logic path runs from it beyond the first register, and verdicts can
still follow each other in consecutive cycles. The order queue's entries are
written through clock gates where that saves multiplexers.

Ring node
---------

``pfv_ring`` has a ring-domain part and a core-domain part. The ring part
parses frames, forwards every byte through one register stage, substitutes
read answers, raises requests and keeps the ring-domain counters. The core
part completes the handshake, holds ``CONTROL.enable`` and the core counters,
answers status reads, and drives the internal table-write bus (``tw_valid``,
``tw_space``, ``tw_addr``, ``tw_data``, with ``tw_ready`` from the addressed
target). The four-phase handshake keeps the request stable until it is
acknowledged, and each side sees the other's reset through a synchronizer. A
core reset also sets a flag on the core side that stays set until the ring
side, having seen it through its synchronizer and given up any request without
an acknowledge, answers it. The core side re-arms only once the flag, the
answer and ``req`` are low, so even a core reset far shorter than a
``ring_clk`` period makes the ring side give the request up, and a request cut
by either reset is never performed late. A write frame that completes while
the ring side sees the core in reset waits and is performed once the core is
ready again.

The core side's read data has no reset. It loads through a clock gate only in
the DECODE cycle of a read of space 0, and the core side takes no new request
until ``req`` is low, so after the acknowledge it holds the answer until the
ring side has used it, through a core reset as well. A read answered across a
core reset therefore carries the value from before the reset. The frame
format and the handshake rules are in the interface specification.

MBIST
-----

``pfv_mbist`` runs March C- at ``clk`` on the selected groups, in the order
DFA SRAMs (all lanes together), field-buffer banks, table banks, through the
test ports in the SRAM wrappers. Each wrapper registers the test port next to
its macro, so commands reach the macro one cycle after they leave the engine.

A start from the TAP first stops the stream at a packet boundary and holds
ring writes, while ring reads are still answered. The interface specification
gives what ``fs_ready`` does meanwhile. The engine waits until the walker is
idle, the order queue is empty with no verdict left at the port, and no ring
request is being performed. It then clears ``CONTROL.enable`` and runs.

March C- takes 10 operations a word, and after each pass the engine waits 8
cycles for the last compare to reach its fail flag. The run time of each
group is given in *Sailfish-PFV interface*, Memory BIST. March C- leaves
the memories cleared, so the stream stays stopped until the ring has reloaded
the tables and set ``CONTROL.enable`` again. The backgrounds are solid words,
so coupling between bits of one word is not covered. The first ECO adds a
checkerboard pass (`ECO 1: checkerboard background`_).

TAP
---

``pfv_tap`` is an IEEE 1149.1 controller with a 4-bit instruction register,
IDCODE, BYPASS and the MBIST control and status registers. ``tdo`` and
``tdo_en`` change on the falling edge of ``tck``. As the standard gives, the
instruction register loads on the falling edge in Update-IR and MBIST_CTRL on
the falling edge in Update-DR, and on the falling edge in Test-Logic-Reset
the instruction returns to IDCODE and MBIST_CTRL clears. The instructions and
registers are in the interface specification.

Scan and clock gating
---------------------

Scan uses ``SDFHx*`` flops, whose only output is QN, so the stitcher and the
shift simulation allow for inversions. Chains 0 to 6 hold the core flops,
balanced by length, and chain 7 holds the ring flops, so no chain mixes
clocks. TAP flops, reset synchronizers and synchronizer stages are not
scanned, and no chain ends on a synchronizer. ``scan_out`` is tied low in the
RTL and connected when the chains are stitched after placement, through an
AND that holds it low in functional use. The AND's enable is ``scan_en`` up
to release 1.3 and ``test_mode`` from release 1.4 on. Clock gates are
``ICGx1`` cells through ``pfv_icg``, with their SE pin on ``test_mode``.

Sizes and margins
=================

Cell budget
-----------

The planning figures below are estimates. The first synthesis replaces them,
and ``LANES`` is then set, within 6 to 10, to come nearest 48,000 cells. No
logic is added or removed to reach a size.

.. list-table:: Planning figures (estimate)
   :header-rows: 1
   :widths: 20 50 15 15

   * - unit
     - contains
     - memories
     - cells
   * - ``pfv_walker``
     - skid register, window, record boundaries, lookup, fold, drop, packing
     -
     - 9,000
   * - ``pfv_rgt``
     - table banks and the write port
     - 2 x 128x64
     - 400
   * - ``pfv_fbuf``
     - banks, bank states, read arbiters
     - 2 x 64x256
     - 2,000
   * - ``pfv_dispatch``
     - descriptor queues, credits, bank counts
     -
     - 1,500
   * - ``pfv_lane``
     - classifier, step loop, row slots, accept map, match queue (each)
     - 1 x 256x128
     - 3,500
   * - ``pfv_merge``
     - order queue of flow tags, release, verdict skid register
     -
     - 5,000
   * - ``pfv_ring``
     - ring node, handshake, counters, table-write bus
     -
     - 2,500
   * - ``pfv_mbist``
     - March C- engine
     -
     - 3,500
   * - ``pfv_tap``
     - controller and data registers
     -
     - 600
   * - total
     - 24,500 + 3,500 x ``LANES``
     -
     - 52,500 at 8 lanes

At 6, 7, 9 and 10 lanes the planning total is 45,500, 49,000, 56,000 and
59,500 cells, so seven lanes would have come nearest 48,000 if these figures
had held.

The first synthesis at eight lanes gave about 68,700 cells, so every count
from 6 to 10 lies above 48,000 and six comes nearest. ``LANES`` is therefore
6, which gives 56,458 cells and 10 SRAMs (6 DFA, 2 field-buffer and 2 table).
The units are larger than planned mainly because of the 16-deep descriptor
queues, the accept maps and the 256-bit beat registers of the walker.

.. list-table:: Synthesized cells at six lanes (flat-equivalent count by unit)
   :header-rows: 1
   :widths: 30 20 25 25

   * - unit
     - instances
     - cells each
     - cells
   * - ``pfv_walker``
     - 1
     - 12,189
     - 12,189
   * - ``pfv_rgt``
     - 1
     - 302
     - 302
   * - ``pfv_fbuf``
     - 1
     - 1,440
     - 1,440
   * - ``pfv_dispatch``
     - 1
     - 8,785
     - 8,785
   * - ``pfv_lane``
     - 6
     - about 4,019
     - 24,114
   * - ``pfv_merge``
     - 1
     - 4,707
     - 4,707
   * - ``pfv_ring``
     - 1
     - 2,737
     - 2,737
   * - ``pfv_mbist``
     - 1
     - 266
     - 266
   * - ``pfv_tap``
     - 1
     - 200
     - 200
   * - ``pfv_rst_sync``
     - 2
     - 6
     - 12
   * - top level
     - 1
     - 1,706
     - 1,706
   * - total
     -
     -
     - 56,458

The cells take 10,170 um\ :sup:`2` and the macros 12,261 um\ :sup:`2`. The
SRAM wrappers are counted in the unit that holds them.

Resync loop
-----------

The walker's W2 loop runs from the offset register through the 32:1
multiplexer and the subtract and compare back to the offset register. The
delays below are estimates at SS, 0.63 V, 100 C, taking about 20 to 30 ps a
gate. The skip-count path (compare and subtract on its own register) is
shorter and is not listed.

.. list-table:: W2 resync loop at SS (estimate)
   :header-rows: 1
   :widths: 62 12 26

   * - step
     - levels
     - ps
   * - offset register, clock to output
     - 1
     - 55
   * - buffers for the select bits (each drives 9 x 16 inputs)
     - 2
     - 50
   * - 32:1 multiplexer of the 9-bit next-start values
     - 5
     - 140
   * - next start minus beat length, with compare
     - 7
     - 190
   * - next-offset choice (in beat, skip, cleared at ``fs_sop``, held)
     - 2
     - 55
   * - wire inside the walker
     -
     - 60
   * - 5% OCV on logic and wire
     -
     - 25
   * - offset register setup
     -
     - 35
   * - total
     - 17
     - 610

The loop has 1,066.7 - 32 = 1,034.7 ps after uncertainty, which leaves
about 425 ps (estimate). At 35 ps a gate the loop grows to about 740 ps and
still closes. The register launches and captures itself, so the clock path
is common and adds nothing.

Lane step loop
--------------

The DFA step runs from the SRAM's clock through its read, the class
multiplexer and the 3:1 choice back to the SRAM address. The SRAM's Liberty
is typical only, so its clock-to-output of 218 ps carries the 10% derate that
sign-off applies to such instances, and every figure that rests on it is an
estimate.

.. list-table:: Lane step loop at SS (estimate)
   :header-rows: 1
   :widths: 62 12 26

   * - step
     - levels
     - ps
   * - SRAM clock to output, 218 ps + 10%
     -
     - 240
   * - wire from the macro pins into the channel
     -
     - 30
   * - one-hot 16:1 selection of the 8-bit next state (AND-OR tree)
     - 4
     - 110
   * - 3:1 choice of root, held or next state
     - 2
     - 55
   * - buffer to the SRAM address pins and the state register
     - 1
     - 25
   * - wire to the address pins
     -
     - 25
   * - 5% OCV on logic and wire
     -
     - 12
   * - SRAM address setup
     -
     - 50
   * - total
     - 7
     - 547

Against 1,034.7 ps this leaves about 490 ps (estimate). Even if the SRAM
were 1.5 times slower at SS than its typical view (327 ps), the loop would
keep about 400 ps. The launch and capture are the same SRAM clock pin, so
the clock path is common here as well. The classifier's one-hot class comes
from a register that launches at the same edge and is not on the critical
path.

Port margins
------------

The port budgets of the requirements leave the block the rest of each cycle
after uncertainty. Every port is driven or captured by a register, so these
margins carry one register and the wire to its edge.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - ports
     - outside
     - clock period
     - left inside
   * - ``fs_*`` (both directions)
     - 480 ps
     - 1,066.7 ps
     - 555 ps
   * - ``vd_*`` (both directions)
     - 430 ps
     - 1,066.7 ps
     - 605 ps
   * - ``ring_in``, ``ring_out``, ``ring_id``
     - 2.5 ns
     - 5 ns
     - 2.47 ns
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - 10 ns
     - 20 ns
     - 9.97 ns

``tdo`` and ``tdo_en`` launch on the falling edge of ``tck``, so their output
delay is written against the falling edge, which leaves the block and the
chip half a period each. In ``shift`` the ports on ``clk`` and ``ring_clk``,
the scan ports among them, get half of the 10 ns shift period. ``tck`` stays
at 20 ns there, so the TAP ports keep their 10 ns.

Field-buffer port load and lane step rate
-----------------------------------------

Each bank's port does one thing a cycle, a walker row write or a lane read,
so the two banks give two port operations a cycle. A lane steps one byte a
cycle and needs a new row whenever its next bytes lie in a row it does not
hold.

**Rows touched.** A record of L bytes that starts at byte o of a row touches
floor((o + L - 1) / 32) + 1 rows. With offsets spread evenly that is
1 + (L - 1)/32 rows on average, and up to two for any L from 2 to 32. If
every lane stepped every cycle on records of its own, N lanes would need
N x rows / L reads a cycle.

.. list-table:: Reads a cycle with every lane stepping, records at arbitrary offsets
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - L
     - rows, mean (max)
     - reads, 6 lanes
     - reads, 10 lanes
     - reads at the max, 10 lanes
   * - 7
     - 1.19 (2)
     - 1.02
     - 1.70
     - 2.86
   * - 17
     - 1.50 (2)
     - 0.53
     - 0.88
     - 1.18
   * - 31
     - 1.94 (2)
     - 0.38
     - 0.63
     - 0.65

The walker's placement takes the offset away. A record of up to 32 bytes lies
in exactly one row, and a longer one touches ceil(L/32) rows from offset 0,
so N lanes need at most N/L reads a cycle for L up to 32. With the placement,
7-byte records would need 0.86 reads a cycle at 6 lanes and 1.43 at 10,
17-byte records 0.35 and 0.59, and 31-byte records 0.19 and 0.32.

**Record rate.** The walker takes one record start a cycle, and N lanes can
consume N/L records a cycle. The walker writes one row at each record end
(records of up to 32 bytes never fill a row except at their own end), and
every read is counted as unshared, which is the worst case.

.. list-table:: Port load with the walker's placement, every record kept for one lane (6 lanes / 10 lanes)
   :header-rows: 1
   :widths: 8 17 17 17 17 24

   * - L
     - records a cycle
     - lane step rate
     - writes a cycle
     - free port cycles
     - reads needed, unshared
   * - 7
     - 0.86 / 1.00
     - 1.00 / 0.70
     - 0.86 / 1.00
     - 1.14 / 1.00
     - 0.86 / 1.00
   * - 17
     - 0.35 / 0.59
     - 1.00 / 1.00
     - 0.35 / 0.59
     - 1.65 / 1.41
     - 0.35 / 0.59
   * - 31
     - 0.19 / 0.32
     - 1.00 / 1.00
     - 0.19 / 0.32
     - 1.81 / 1.68
     - 0.19 / 0.32

Records of 17 and 31 bytes keep every lane stepping every cycle, and their
reads take less than half of the port cycles that the writes leave free.
With 7-byte records six lanes take at most 0.86 records a cycle, which is 6.9
bytes a cycle of stream (51 Gb/s). At 10 lanes the walker limits the rate to
one record a cycle (8 bytes a cycle, 60 Gb/s), the lanes step 70% of cycles,
and the port has no margin if no read is shared. The writes all go to the
bank being filled, and the lanes read the new records from that same bank, so
its port is the one that limits. Four 7-byte records share a row, so one read
can serve up to four lanes, and each shared read gives margin back. We
therefore expect 7-byte records to run somewhat below these rates, by an
amount that depends on how the table spreads them over lanes.
The testbench's records run measures lane steps per cycle for packed 7-, 17-
and 31-byte records at the built lane count. The testbench cannot change
``LANES``, so the 10-lane figures rest on this derivation alone.

**Running dry.** A lane that asks for a row still holds two slots of work. The
longest wait for a read is about 14 cycles (one walker write, a round-robin
turn over 10 lanes and about three cycles of read and slot fill, estimate).
On records of 32 bytes or more the other two slots still hold at least 33
bytes when the third asks (the worst case is a 33-byte record, whose second
row holds one byte), so such a lane never runs dry at any lane count up to
10. Records of L bytes below 32 leave 2L cycles of work, which covers the wait
from L = 7 up.

Order queue
-----------

The smallest Ethernet packet takes 84 bytes of the line (64 bytes, preamble
and gap), so the port carries at most 200 Gb/s / 672 bits = 297.6 million
packets a second, 0.32 packets a cycle at 937.5 MHz. A 255-byte record holds
its packet at the head of the order queue for about 276 cycles (estimate: 8
beats in, 6 walker stages, about 4 cycles to the first row, 255 steps and
about 3 cycles to release). About 88 packets open behind it in that time. The
walker keeps 8 entries in reserve, so 120 of the 128 entries are usable, which
covers 120 / 0.32 = 378 cycles of head latency, about 100 cycles more than a
maximum-length record needs.

Behind a maximum-length record the order queue itself therefore does not
bind. What limits the packet rate is the lane that steps the long record. Take
every 32nd packet holding a 255-byte record and the others one-beat DNS
queries. If every long record goes to one lane, that lane steps 255 bytes for
every 32 packets, so the block carries at most 32 / 255 = 0.125 packets a
cycle. When the queries' labels go to the same lane their bytes add to it,
which gives 32 / (255 + 31 x L) for L label bytes a query, and the lane's
16-deep descriptor queue fills while it steps the long record. The next
reservation for that lane then waits, and the walker stops a few records
later. The ``order`` run turns the long record's lane from one group of 32
packets to the next, so another lane can step the next long record. It
measures 0.066 packets a cycle with the labels on the long record's lane and
0.196 with them on other lanes (second full pass). Sequence numbers are 8
bits, twice the queue depth, so the merge never confuses two packets in
flight.

Match queue
-----------

A lane's match queue holds 16 matches. Entries belong to packets at or after
the head, because a lane works through its descriptors in packet order. The
merge pops the head packet's matches as they reach the front of each queue, at
most one every other cycle from each lane. Depth 16 bounds how many matches
can wait behind a packet that is not yet released. A lane with 15 matches
queued stops stepping, which leaves room for the records already past its
last stage, and goes on once the merge has drained it, so no match is lost.
The descriptor queue (also 16) bounds the lane's lead in records of any kind.
When one lane steps a 255-byte record of the head packet, the other lanes can
go on with later packets until one of these bounds is reached. The walker's
next reservation for that lane then waits, and the walker stops a few records
later once its release queue is full. The stall ends when the long
record finishes, since the lane that holds the head never waits on another
lane.

Ring bandwidth and table load times
-----------------------------------

The ring moves one byte per ``ring_clk`` cycle, 200 MB/s, and a frame is 20
bytes with 16 data bytes, so 10 million frames a second pass and 80% of the
bytes are data. Each block adds one register stage, eight stages for the
eight copies. A write's four-phase handshake takes about 10 ring cycles
(estimate: two synchronizer crossings each way and a few core cycles to
act), half the 20 cycles of a frame, so frames sent back to back to one block
are all acted on.

.. list-table:: Table load per block at six lanes, frames back to back
   :header-rows: 1
   :widths: 50 25 25

   * - table
     - frames
     - time
   * - DFA rows (256 per lane)
     - 1,536
     - 153.6 us
   * - rule-group table (128 per bank)
     - 256
     - 25.6 us
   * - class bounds (one per lane)
     - 6
     - 0.6 us
   * - accept maps (four per lane)
     - 24
     - 2.4 us
   * - ``CONTROL``
     - 1
     - 0.1 us
   * - total
     - 1,823
     - 182.3 us

Loading all eight copies over one ring takes 8 x 182.3 us, about 1.5 ms.
After an MBIST run only the DFA rows, the table and ``CONTROL`` need
rewriting (1,793 frames, 179.3 us per block), because the class bounds and
accept maps are flops that the test does not touch.

Resets of one domain
====================

A reset of one domain alone leaves the other two running. The port outputs of
a domain in reset allow no transfer from the moment its pin asserts, before
any clock edge. The register values after each reset are listed in the
interface specification.

**Core.** ``fs_ready`` and ``vd_valid`` fall as soon as ``rst_n`` falls. Two
``clk`` edges later the internal reset clears the walker, dispatch, lanes,
merge, MBIST engine and the core side of the ring node. Packets in flight are
lost without a verdict, and sequence numbers restart at zero. The memories,
class bounds and accept maps keep their contents. ``CONTROL.enable`` returns
to 0, so after the reset the stream stays stopped until the ring sets it
again. The ring side sees the core reset through the core side's reset flag,
which stays set until the ring side has answered it, so even a reset far
shorter than a ``ring_clk`` period is seen. It abandons a request that has no
acknowledge yet and counts it if it was a write. A write frame that arrives
during the reset waits and is performed once the core is ready again, while a
read of a core register is not answered. A write that completes in the
first ``ring_clk`` cycle of the reset can still be raised before the ring
side sees it, and is then abandoned and counted.

**Ring.** ``ring_out`` carries the idle byte as soon as ``ring_rst_n`` falls,
so the ring is cut at this block. The parser, the forward register, the
request side of the handshake and the ring-domain counters are cleared from
the third ``ring_clk`` edge after the fall. A write request that was due on
the first edge is still raised then, and the core side performs it if it
takes it before it sees the ring reset. The core side then drops its
acknowledge and performs no request that it had not started. The stream,
the verdicts and the tables are unaffected.

The frame carries no check, so the chip resets the ring of the master and of
every copy together, and the master keeps the ring idle from the assertion
until after the release (*Sailfish-PFV interface*, Dropped frames). Every
copy's ``ring_out`` is idle while it is in reset, so no byte of a cut frame
survives, and a frame in flight is either performed as sent or lost. A ring
reset of one copy alone would be different. The copies after it receive the
bytes that pass meanwhile as 0x00, and perform a frame whose header got
through with those zeros as data. A cut that covers a header, or a short
pulse at a copy that frame bytes still reach from upstream, lets a parser
take data bytes for a header and perform a write that the master never
sent.

**Test.** ``trst_n`` puts the TAP into Test-Logic-Reset at once, with or
without ``tck``, selects IDCODE, clears the MBIST control register and drops
``tdo_en``. An MBIST run already started in the core domain runs to its end,
and its result stays readable after the TAP reset. A ``trst_n`` in the few
``clk`` cycles that a start takes to reach the engine can still change the
run, as the interface specification lists under Where requests meet.

Floorplan
=========

Outline
-------

The outline is a rectangle, about 1.4 times as wide as tall, set at RTL freeze
from 53% utilization, counted as cells, taps and macros over the core. Its
width and height are whole multiples of 2.16 um, which is a whole number of
sites, rows and M4, M8 and M9 tracks, so the macros flush with the north edge
have their pins on track. The macro areas are 1,404.5 um\ :sup:`2` (256x128),
1,556.1 um\ :sup:`2` (64x256) and 361.2 um\ :sup:`2` (128x64), 12,261
um\ :sup:`2` in all at six lanes.

    core area = (cells + taps + macros) / 0.53, width = sqrt(1.4 x core area)

The first synthesis at six lanes had 10,170 um\ :sup:`2` of cells, which gave
a first outline of 244.08 x 174.96 um. At RTL freeze the frozen design has
10,799 um\ :sup:`2` of cells and 132 um\ :sup:`2` of taps and end cells, so
the core area is about 43,760 um\ :sup:`2`. The outline on the 2.16 um step
nearest it is 246.24 x 177.12 um (43,614 um\ :sup:`2`, 1.39:1, 53.2%). The
specification holds the die area between 43,000 and 43,800 um\ :sup:`2`,
which admits that grid step and keeps utilization between 53% and 54%.

A facing pair of DFA macros with its channel is 2 x 16.72 + 16 = 49.4 um wide,
so the three pairs at six lanes take 148.3 um of the 216.2 um that lie west
of the 25 um keep-out and a 5 um gap. The floorplan script places every count
from 6 to 10, and at 9 and 10 lanes the easternmost macros step down below the
keep-out.

Placement
---------

.. list-table:: Macros
   :header-rows: 1
   :widths: 34 22 18 26

   * - instance
     - macro
     - size (um)
     - orientation
   * - ``g_lane[i].u_lane.u_dfa.u_ram``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - MY and R0 in facing pairs
   * - ``u_fbuf.g_bank[b].u_bank.u_ram``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - MY and R0, facing
   * - ``u_rgt.g_bank[b].u_bank.u_ram``
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - R0, pins toward the walker

Every pin of these macros is on one long edge, on M4, which is the west edge
at R0. The placement follows the data flow.

* The DFA macros stand in one row flush with the north edge, in three
  mirrored pairs whose pin edges face a 16 um channel. Each channel holds
  both lanes' step logic, so the state-to-address loop stays inside it. The
  row stops at least 5 um west of the keep-out. At 9 or 10 lanes the
  easternmost pair (or lone lane) steps down below the keep-out, and the
  merge and the verdict pins move south of it.
* The keep-out is a 25 x 25 um square at the northeast corner for the chip's
  process and thermal monitor. It holds no cell, macro, block routing or grid
  via below M8.
* The two field-buffer banks sit below the middle of the DFA row, facing each
  other across the channel that holds the packing and read logic, close to
  the lanes' row slots at the south ends of the channels.
* The walker fills the west third below the macro row, and the two table
  macros stand between it and the field buffer.
* The merge sits at the east edge below the keep-out.
* The ring node, TAP and MBIST engine run along the south edge.

At six lanes the DFA row occupies x = 16.9 to 199.1 um and y = 93.12 to
177.12 um, with about 16 um between pairs, and leaves 17.2 um to spare before
the gap west of the keep-out. The keep-out spans x = 221.24 to 246.24 um and
y = 152.12 to 177.12 um. The field-buffer banks stand at y = 31.3 to 78.1 um,
15 um below the DFA row, on either side of a 20 um channel at x = 97.9 to
118.0 um under the middle of the row. The table banks stand one above the
other just west of them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - side
     - ports
     - count
     - layers
   * - west
     - ``fs_*``
     - 290
     - M4, below the DFA row
   * - east
     - ``vd_*``
     - 82
     - M4, below the keep-out
   * - south
     - ``clk``, ``rst_n``, ``ring_*``, ``tck``, ``trst_n``, ``tms``,
       ``tdi``, ``tdo``, ``tdo_en``, ``scan_*``, ``test_mode``
     - 47
     - M5
   * - north
     - none
     - 0
     -

The 290 west pins are spread over y = 8.7 to 88.1 um, below the DFA row, about
0.28 um a pin, which is nearly six M4 tracks. The 82 east pins lie
at y = 79.5 to 118.1 um, below the keep-out. Signals route on M1 to M7, and M8 and
M9 carry power only.

Power plan
==========

The block has one supply, VDD at 0.7 V at the typical corner, and ground VSS.
It is hardened flat, so no part of the IR limit goes to a lower level. The
drop is solved from ideal feed points at the bumps. The package and the
chip's grid above the bumps add their own drop, so the chip gets what the
block leaves of the 3% (*Sailfish-PFV integration notes*, IR budget).

Bumps
-----

Bumps sit on a 50 um grid offset 25 um from the southwest corner. Rows
alternate between VDD and VSS, starting with VDD at y = 25 um. Only bumps
whose pad (about 16 um) lies wholly inside the outline are used. The
floorplan script derives this list from the outline and the sign-off
configuration feeds each net at its own bumps from that list.

At the six-lane outline 15 bumps lie wholly inside, in five columns (x = 25
to 225 um) and three rows. VDD has 10 bumps in the rows at y = 25 and 125 um,
and VSS has 5 in the row at y = 75 um. At this height VSS therefore has one
bump row against two for VDD, as the design review's R10 case foresaw. A
second VSS row (y = 175 um) would need an outline at least 183 um tall.

Straps
------

M9 straps run north to south under each bump column, VDD to the west and VSS
to the east of the bump's centre, so that each pad covers straps of both nets
and lands on its own net's. More straps of both nets run midway between the
columns, where no pad lands. M8 straps cross them from west to east. M5 to M7
straps are sparser over the lane channels, which carry the step loops, except
over the channels' northmost 12 um, where each DFA's clock buffer sits at the
die's edge. Inside the keep-out M8 and M9 may pass, with no via below M8.

Each net is sized for its own worst span, the longest distance from any point
of the core to that net's nearest bump row. The drop along a strip fed from
one side under an even load grows with the square of that span and falls with
the strip's width.

At the six-lane outline the worst span is 52 um for VDD and 102 um for VSS,
whose only row lies 102 um from the north edge. The VSS span thus reaches the
DFA row, which is also the heaviest load, and is twice VDD's. At equal strap
width VSS would see about four times VDD's drop there, so it needs about four
times VDD's M9 width. The deck allows no M9 line wider than 2 um, so a net
that needs more gets several straps 1.2 um apart, and the two nets keep 2.4 um
between them. The pad leaves room for one VDD strap of 2 um and four VSS
straps of 1.68 um. Midway between the columns VDD has two straps and VSS four,
all 2 um wide. VSS also gets two M7 straps a pitch against one for VDD. The
floorplan script derives the counts and widths, and the grid script draws
them.

M9 has 0.4 ohm a square, so the pad's width counts. The pad contacts its
straps over its whole length, and the sign-off configuration feeds each net
at nine points along each own-net strap under every pad.

.. list-table:: Static drop at the workload's power, limit 16.8 mV
   :header-rows: 1
   :widths: 40 30 30

   * - grid
     - VDD
     - VSS
   * - one 1.6 um VDD and one 5.92 um VSS strap under each pad, one feed point a bump
     - 30.5 mV (4.36%)
     - 17.4 mV (2.48%)
   * - feed points along the straps, VSS straps split, two VSS straps between columns
     - 15.2 mV (2.17%)
     - 17.0 mV (2.43%)
   * - as built, with VDD straps between the columns and the full grid at the channels' north end
     - 13.3 mV (1.91%)
     - 14.5 mV (2.07%)

The first and last rows are the whole sign-off runs of the first and second
full passes, and the middle row a sign-off run of power and drop alone. In
the middle row the worst points were a DFA clock buffer at the north end of a
lane channel (VSS) and a table SRAM midway between the VDD rows (VDD).

IR limit and power
------------------

The requirements allow a static drop of 3% per rail at 1.25 times the peak
workload's power. Static drop scales with current, so the check holds each
net to 3% / 1.25 = 2.4% of 0.7 V, 16.8 mV, at the workload's own power. The
SRAM powers of the requirements are added per instance.

.. list-table:: Power at the peak workload
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - basis
     - mW
   * - 6 DFA SRAMs
     - 3.0 mW each
     - 18.0
   * - 2 field-buffer banks
     - 2.0 mW each
     - 4.0
   * - 2 table banks
     - 1.0 mW each
     - 2.0
   * - logic and clock tree (estimate)
     - 56,458 cells at about 0.5 uW
     - 28
   * - total (estimate)
     -
     - 52

The total at 1.25 times is about 65 mW, 93 mA at 0.7 V (estimate). The
sign-off power check replaces the logic figure with one from the workload
run's activity.

Power intent
------------

The power intent has one domain. It connects the VDD and VSS pins of every
SRAM by instance name, 2 x (``LANES`` + 4) = 20 connections, and the grid
script does the same, with no pattern that could match them implicitly
(*Hard Macro and Top-Level Port Supply Intent in UPF 2.1*, sections 2.3 and 3.4).

ECO 1: checkerboard background
==============================

Release 1.1 marches solid backgrounds only, so every bit of a word is
written equal. A short between two adjacent bits of one word (both read as
their AND, or both as their OR) then passes every run in every group. The
first ECO adds a checkerboard pass to the memory test. The layout of 1.1 is
signed off, so the change is made on its routed database and not by a new
place and route.

Function
--------

Every run marches March C- over each selected group twice, first with the
checkerboard and then with the solid background, so that a run still leaves
the memories cleared. Under the checkerboard bit *i* of the word at address
*a* holds the data bit of the March operation inverted when *i* and *a*
differ in their lowest bit, so adjacent bits of a word and the same bit of
adjacent rows hold opposite values. This is a logical background: the
physical neighbours of a cell depend on the macro's column mux and address
scramble, which the SRAM models do not give. The group order is unchanged,
and both passes of a group run before the next group starts.

The engine gets one register, ``checker_q``, which is set when a group is
selected and acts only while ``test_mode`` is 0. At the end of the group's first drain the engine clears it and
starts March C- again on the same group, and at the end of the second it
selects the next group. The background therefore changes only while no
command is in flight, eight cycles after the last compare of the pass
before. The fail flags clear only at the start of a run and collect the
fails of both passes, and done rises after the solid pass of the last
group. The engine's ``test_bit`` is the value of the even bits,
inverted on odd rows under the checkerboard, and ``expect`` follows it as
before. ``checker_q`` goes to every wrapper as ``test_checker``.

Each SRAM wrapper registers ``test_checker`` beside the other test-port
inputs (``test_checker_q``). The even bits of the test word take
``test_bit_q``, the odd bits its inverse under the checkerboard, and the read
comparator checks the word against the same pattern. MBIST_CTRL,
MBIST_STATUS and every port keep their layout. A core reset clears
``checker_q`` with the rest of the engine, and the TAP sees the same done and
fail bits as before, only later.

A group now takes two passes where 1.1 took one. *Sailfish-PFV interface*,
Memory BIST, gives the cycle counts of both.

ECO stage
---------

The frozen RTL and scripts stay as they are, so ``make`` still rebuilds the
1.1 database. The RTL and testbench changes are the patch
``eco/pfv_eco1.patch``, which ``make`` applies to a copy under the build
folder. The copy is synthesized like the frozen RTL, and that netlist is the
ECO configuration's synthesized netlist. The ECO stage then works on the
routed 1.1 database in two scripts:

#. ``flow/eco_patch.py`` simulates the routed 1.1 netlist and the new one
   from the same random values on registers, macro outputs and inputs (8,192
   patterns, with biased groups so that wide AND and OR trees toggle). Every
   register input, macro input and output port whose function differs, or
   whose logic reads a new register, is rebuilt from the new netlist. A net
   of the routed netlist with the same value on every pattern is reused if it
   reads every leaf that the new net reads, so that a rare function (such as
   a condition on the drain state and ``test_mode``) is never taken for a
   constant. Where both read 24 leaves or fewer, they are also compared over
   every value of them, since synthesis may treat a register's unused states
   (a March element past the last) differently in the two netlists, and the
   sign-off's equivalence check compares those states too. The same exact
   comparison decides whether such an endpoint changed at all. Where the
   routed driver is the same cell and drives nothing else, only its inputs
   are rewired. Logic that then drives nothing is removed. Before it writes
   the edits, the script simulates the patched netlist against the new one at
   every endpoint. The patch names its cells ``eco1_cell_*`` and its nets
   ``eco1_net_*``.
#. ``flow/eco.tcl`` applies the edits, places each new cell at the mean of
   its neighbours and legalizes it with every start cell locked, the fill
   having been removed, and clocks each new register from the leaf net of
   the nearest register with the same clock source (the port, or the same
   clock gate's output, as the new netlist gives it). The new registers keep
   the names of the copy's netlist, so the equivalence check pairs them. It places the spare cells, repairs
   slew, capacitance, setup and hold on the new logic alone (start cells and
   untouched nets are held), destroys the wires of every net whose pins
   changed, routes them again incrementally, fills the gaps and writes the
   database, DEF and netlist. The merged GDS and the hand-off views follow
   as for 1.1.

The equivalence check proves the final netlist against the resynthesized
copy, and the RTL check against the patched RTL.

What the layout keeps
---------------------

The ports, pin shapes and their order, the outline, the placement of every
start cell and the clock tree are kept and checked against the 1.1 database.
The macros, the grid and the scan chains do not move. The clock tree gains
11 sinks, the new registers, which hang on existing leaf nets. Cells removed
by the patch and fill that gives way to new cells are listed as exceptions.

The 11 new registers stay off the scan chains, which keep their 1.1 order
and length. So that the tester's 1.1 patterns hold, the engine uses
``checker_q`` only while ``test_mode`` is 0: in test mode the background is
off, the engine takes the 1.1 branch at the end of the drain, and the
wrappers' ``test_checker_q`` load 0 on every shift clock. ``make
eco-capture`` simulates the routed 1.1 and ECO netlists with ``scan_en`` = 0
and ``test_mode`` = 1, the new registers loaded from their own inputs, and
every register, macro input and output of 1.1 must take the same value (8,192
patterns, not a proof). With ``test_mode`` = 0 it fails, as it must. The
stuck-at faults of the 11 registers are covered neither by scan nor, for the
most part, by MBIST: a wrapper's ``test_checker_q`` stuck at either value
gives stripes on both the write and the compare side and passes, and
``checker_q`` stuck at 0 drops the checkerboard pass without a fail bit.
Only ``checker_q`` stuck at 1 shows, as a run that never ends.

Spare cells
-----------

A later functional fix must be possible in metal only, so the ECO stage
places groups of spare cells over the core while the base layers are open.
A typical fix in the walker, a lane, the merge or the MBIST engine gates a
next-state term, adds a select or an enable, compares or counts a bit, or
adds a pipeline or state flop. Each group therefore holds two ``INVx2``, two
``NAND2x1``, two ``NOR2x1``, an ``AO22x1`` (a 2:1 mux with one inverter), an
``OAI22x1``, an ``XOR2x2``, a ``BUFx4`` and a ``DFFHQNx1``, with every input
on the group's own ``TIELOx1`` and every output open, the flop's clock
included. The groups lie on a grid of 5 columns and 4 rows over the core
(about 49 by 44 um). The group that would fall in the north-east keep-out is
left out, which leaves 19 groups of 11 cells and a tie, 228 cells in all. A
grid point that falls on a macro moves to the nearest point 3 um outside it,
so that the group stays together, and legalization puts each cell on the
nearest free site. The farthest a cell of the core lies from a group, by
the legalized places, is given in the integration notes with the names and
places. Spare cells are marked dont-touch.

ECO targets
-----------

The ECO's own targets are bounds on the frozen figures that the sign-off
command reports against the 1.1 database. They come from the patch that
``flow/eco_patch.py`` computed on the 1.1 netlist (1,801 cells added, 11 of
them registers, and 888 removed) before the first layout of the ECO. The
final patch adds 1,801 cells and removes 883.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - figure
     - bound
     - derivation
   * - ``cells_added``
     - at most 2,600
     - 1,801 patch cells, 209 spare cells and their 19 ties, and up to about
       550 buffers from repair of the new nets: the odd-bit nets fan out to
       704 macro pins, and the new registers need hold buffers
   * - ``cells_removed``
     - at most 900
     - the 888 gates that the patch leaves without a load
   * - ``cells_moved``
     - 0
     - every start cell is locked while the new cells are legalized
   * - ``nets_rerouted``
     - at most 5,000
     - 3,323 nets whose pins the patch changes, about 400 from repair, and
       room for neighbours that the detailed router rips up

Timing after the ECO is held to the same targets as 1.1, in every mode at
SS and FF, with ``mbist`` at 937.5 MHz. The new paths are those of the
test word: ``checker_q`` to each wrapper's ``test_checker_q`` crosses the
block as ``test_bit`` does, and ``test_checker_q`` reaches the odd bits of the
macro's write data through one XOR and its buffer tree.

ECO 2: status after a core reset
================================

Release 1.2 can report a pass for a failing die. A core reset clears the
engine's done and fail registers a few ``clk`` cycles after ``rst_n``
asserts, but the TAP's copy of done comes through a two-flop synchronizer on
``tck`` and stays at 1 for up to two ``tck`` edges. MBIST_STATUS showed that
copy as done, so a capture in the window reads done at 1 with every fail bit
at 0. A tester that resets the core after a failing run and reads the status
at once ships the die. The same window opens when a new run starts, since
the start also clears done and the fail bits in the core before the
synchronizer has seen it (review row E8). The fix is made in metal only, on
the spare cells of ECO 1, so that every base-layer mask of release 1.2 is
kept.

Failing case
------------

With ``clk`` at 937.5 MHz and ``tck`` at 50 MHz, release 1.2 fails like this:

#. A run ends with fail bits set. done and its synchronized copy are 1.
#. ``rst_n`` asserts. The reset port gate ``u_rst_core.port_q`` falls at
   once. The internal reset ``u_rst_core.out_q`` falls on the second ``clk``
   edge after that, and the engine's registers, ``done_q`` and the fail
   registers among them, clear on the third, about 3 ns after ``rst_n``.
#. The next ``tck`` edge samples done at 0 into the synchronizer's first
   stage, but the second stage holds 1 until the edge after. A capture of
   MBIST_STATUS on either of the first two ``tck`` edges after the engine has
   cleared reads 0x0001, a pass.

A reset pulse shorter than the synchronizer's two edges makes it worse, as
the core is out of reset again before the TAP has seen done fall.

Fix
---

Done is shown only while the synchronized done, the engine's own ``done_q``,
the port gate and the internal reset are all 1. The fail bits keep the 1.2
gating by the synchronized done:

.. code-block:: systemverilog

   assign done_shown  = done_sync & mbist_done & core_port_n & core_rst_n;
   assign status_word = {mbist_fail & {14{done_sync}}, 1'b0, done_shown};

``core_port_n`` and ``core_rst_n`` are new inputs of the TAP, driven by the
two outputs of the core's reset synchronizer. No register is added. The fail
bits are left on the synchronized done because that signal changes only on
``tck`` edges. Had they been gated by ``done_shown``, whose fall at a reset
is asynchronous to ``tck``, one capture could take done from before the fall
and a fail bit from after it. The price is that a capture in the first three
``clk`` cycles after ``rst_n`` asserts can show the last run's fail bits with
done at 0, which the interface allows. The change is the patch
``eco/pfv_eco2.patch``, which ``make`` applies on top of
``eco/pfv_eco1.patch`` in a copy of its own.

Mapping onto the spares
-----------------------

The synthesized copy differs from the routed 1.2 netlist at one endpoint,
the data input of ``u_tap.dr_q[0]``. ``flow/eco_spares.py`` finds it by
simulating both netlists from the same random leaves, as ``flow/eco_patch.py``
does, and sees that the new logic reads three leaves that the old did not,
``u_mbist.done_q``, ``u_rst_core.port_q`` and ``u_rst_core.out_q``. It then
looks, nearest the endpoint first, for a routed net and those of its loads
that lead to changed endpoints alone, such that gating the loads with the
AND of the new leaves makes the endpoint equal to the copy's, on 8,192
patterns and over every value of the endpoint's leaves. In the routed
netlist, bit 0's capture value comes from an ``AO32x1`` whose AND term holds
the synchronized done and the select of a capture of MBIST_STATUS. The
script gates another input of that term (net ``_058735_``), which is the
same function as gating the synchronized done there, and leaves that net's
other loads as they were.

The AND of four inputs is built as ``NOR2(NAND2(a, done_q),
NAND2(rst_core_n, port_n))`` from nets that already exist, taking for each
leaf the carrier of the right polarity whose driver lies nearest the group:
the inverter on the QN of ``done_q``, a buffer of the internal reset's tree
(``net2869``) and the port gate's own inverter. It takes two ``NAND2x1`` and
one ``NOR2x1``, which every group holds, so no cell outside the groups and
no base-layer change is needed. The script picks the group with these free
whose cells lie nearest the drivers and loads, group row 1, column 2
(lower-left corner 114.64, 63.99 um), about 10 um east and 8 um south of the
TAP's capture logic. The six spare inputs are cut from the group's tie net
and joined to the four nets and the two NAND outputs, and the NOR's output
takes the AO32's input. Nothing else changes in the netlist. Before it
writes the edits, the script simulates the patched netlist against the copy
at every endpoint.

The spare flop is not needed, so no clock net gains a sink and the clock
tree is unchanged. Spare group row 1, column 2 keeps its other eight cells
for a later fix, one ``NOR2x1`` among them but no ``NAND2x1``.

Crossing argument
-----------------

The TAP now reads three core signals through logic rather than through a
synchronizer, and only for bit 0 of MBIST_STATUS. They change as follows.

* The fail bits reach their capture registers through the synchronized done
  as in 1.2, so they change there only when the engine's fail registers
  change: during a run, when done is 0, at the start of a run, and on the
  third ``clk`` edge after ``rst_n`` asserts.
* At a reset, the port gate pulls done to 0 as ``rst_n`` asserts, two
  ``clk`` edges before the fail registers clear. The internal reset holds it
  at 0 from the second edge on, and ``done_q`` from the third until a new
  run ends. A capture on the edge of the fall may take done either way, and
  with done at 1 it takes that run's fail bits, which do not change for
  another two ``clk`` periods.
* A pulse shorter than one ``clk`` period lets the port gate rise again on
  the second edge, the same edge on which the internal reset falls. The
  internal reset reaches the capture register through its buffer tree, so
  for up to about 0.8 ns after that edge done may read 1 again, with the
  fail bits still those of the last run, which clear only on the third
  edge. Such a capture shows the last result whole, which the interface
  allows in the first three ``clk`` cycles after the assertion.
* At a start, ``done_q`` falls on the same ``clk`` edge as the fail
  registers clear. The start was written by an UPDATE-DR of MBIST_CTRL, the
  engine sees it three or four ``clk`` cycles later, and the TAP's next
  capture is at least two ``tck`` edges after the update, so no capture is
  near either change.
* done rises on the second stage's ``tck`` edge, when ``done_q`` has been 1
  for two edges. It rises with ``done_q`` itself only if the synchronized
  copy is still 1 from the run before, that is, for a run with no group
  selected that ends within two ``tck`` edges of its start. Its fail bits
  were cleared at the start, and the next capture is again at least two
  ``tck`` edges after the update that started it.

The changes of the done bit around a reset are the only ones that a capture
can meet, and every value it can take then is a correct status. The argument
needs done to be 0 at ``u_tap.dr_q[0]`` before a changed fail bit reaches
its own register. ``constraints/pfv_eco2.sdc`` bounds the paths from
``u_mbist.done_q``, ``u_rst_core.port_q`` and ``u_rst_core.out_q`` to
``tck`` to one core period, like the fail bits', and the paths from ``rst_n``
to the port gate are already bounded to one period. The clear-to-output arc
of the port gate's flop is a few tens of ps in its Liberty view and is not a
timed path. So done is 0 at the capture register within about one period of
the port gate's fall, and within one period of the second edge through the
internal reset, while the fail bits cannot change there before the third
edge plus their own clock-to-output and path. The internal reset's path is
the longest of the three, through the reset's buffer tree; the record quotes
it and the others with their slack at SS and FF.

The bench holds this with a run that resets the core at several points and
captures MBIST_STATUS on each of the next ``tck`` edges, and with a monitor
on every capture in every run: with done at 1 there must have been a run
started after the last assertion of ``rst_n`` that has ended, and the fail
bits must be that run's. Simulation has no delays, so the sub-nanosecond
orderings above rest on the constraints and the timed paths, not on the
bench. ECO 3 changes the port gate and the TAP's update edge, and its own
crossing argument says what that changes here.

What the layout keeps
---------------------

The stage is ``flow/eco_metal.tcl`` on the routed ECO 1 database. It adds,
removes, moves and resizes no cell, fill included, and it fails if any
cell's master, place or orientation differs at the end. It applies the
edits, destroys the wires of every net whose pins changed, and routes those
nets again incrementally on the signal layers M2 to M7, with pin access on
M1. ``scripts/eco_wires.py`` then compares the DEF with the start. It fails
if a component line or a supply shape differs, if any wire or via changes on
M8 or M9, or if a changed wire lies in the keep-out, and it lists the nets
whose wiring changed. The antenna check runs on the routed wires. No diode
can be added, so a violation would be fixed by moving the net to a higher
layer or by using another group, and listed only if neither serves.

The sign-off configuration ``signoff/pfv_eco2.toml`` keeps ports, pins,
pin order, outline, placement, base layers and the clock tree against the
routed ECO 1 DEF, and every wire and via on V7 to M9. The frozen table has
no exception, since no cell is added, removed or moved and no flop joins a
clock. The new crossings have their own entry with the reason above.

ECO 2 targets
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - figure
     - bound
     - derivation
   * - ``cells_added``
     - 0
     - a metal-only change
   * - ``cells_removed``
     - 0
     - a metal-only change
   * - ``cells_resized``
     - 0
     - a metal-only change
   * - ``cells_moved``
     - 0
     - a metal-only change
   * - ``nets_rerouted``
     - at most 50
     - eight nets whose pins change (the three spare outputs, the gated net,
       the done, port-gate and internal-reset carriers, and the group's tie
       net), and up to about five neighbours each that the detailed router
       may rip up around the TAP

Timing is held to the same targets as before in every mode at SS and FF. The
new paths are short: each new leaf reaches ``u_tap.dr_q[0]`` through its
carrier, a NAND2, the NOR2 and the AO32, against a bound of one core period.
Four existing nets gain a load and a branch of 10 to 25 um: the gated net,
the true ``done_q``, a buffer net of the internal reset and the port gate.
The port gate also drives the gates of ``fs_ready`` and ``vd_valid``, whose
output budgets are tight, and nothing can be resized to recover them, so the
record compares the worst paths through every rerouted net before and after
the change.

ECO 3: short resets, cut writes, MBIST stop and TAP update
==========================================================

Directed simulation shows four faults in release 1.3, and ``pfv8`` shares
each of them. A reset pulse with no clock edge inside opens the ports
for one cycle over stale outputs. A ring write that a short core reset cuts
can be performed after the ring side has counted it as abandoned. An MBIST
start after ``CONTROL.enable`` was cleared with a packet open hangs the
block. MBIST_CTRL and the instruction register take their value half a
``tck`` period late. Release 1.3 also never times ``scan_en``. ECO 3 repairs
the four faults and times ``scan_en`` in shift. The repairs need new
registers, so unlike ECO 2 it adds cells on the routed ECO 2 database and is
not a metal-only change. Once it is signed off it becomes release 1.4, and
the hand-off set is made from it.

Repairs
-------

**Port gate after a short reset.** In 1.3 the port gate was the second flop
of ``pfv_rst_sync`` (``port_q``). It rose on the second edge after the pin
rose, the edge on which the internal reset first fell, so after a pulse
with no edge inside the ports were open for one cycle before the reset had
acted on the registers behind them. ``fs_ready`` could take a beat that the
reset then lost, ``vd_valid`` could send a verdict a second time, and
``ring_out`` could carry the rest of a cut read answer. The gate is now a
register of its own, ``gate_q``, which the pin clears and which loads
``port_q & pipe_q``. It opens on the fourth edge, together with the
internal reset (`Resets`_).

**Write cut by a short core reset.** A core reset far shorter than a
``ring_clk`` period could slip past the ring side's synchronizers of the
port gate and the armed flag. The ring side then raised a request on a
ready that the reset had already withdrawn, saw the reset late, and
abandoned and counted a write that the core side had taken and would
perform. A core reset now also sets ``reset_flag`` in ``pfv_ring_port``. It
stays set until the ring side has seen it through ``u_flag_sync`` and
answered with ``reset_answer``, and the core side re-arms only when the
flag, the synchronized answer and ``req`` are all low (`Ring node`_, and
*Sailfish-PFV interface*, Ring-to-core handshake).

**MBIST start with enable low.** While an MBIST start stopped the stream,
the walker took the open packet's beats only with ``CONTROL.enable`` at 1.
If the master had cleared enable with a packet open, the engine waited for
an end of packet that never came, and only a core reset freed the block.
The stop now takes the open packet's beats with enable low as well
(``fs_ready_next = (enable | stop_at_packet) & ...``, `Field walker`_).

**TAP updates.** MBIST_CTRL and the instruction register loaded on the
rising ``tck`` edge that leaves Update-DR and Update-IR, half a period
after the falling edge on which IEEE 1149.1 updates them. ``ctrl_q`` and
``ir_q`` now load on the falling edge, in ``pfv_tap`` and in ``pfv8_tap``
(`TAP`_).

The RTL and testbench changes are ``eco/pfv_eco3.patch``. ``make
eco3-src`` applies it on top of ``eco/pfv_eco1.patch`` and
``eco/pfv_eco2.patch`` in a copy of its own, ``build/eco3/src``, which is
the source text of release 1.4. ``pfv8`` takes its shared units from that
copy (`Source organization`_).

Tests
-----

Each repair has a test in the bench. The sign-off takes at most twelve
runs, so each test is carried by an existing run as an added plusarg
(``+reset_short`` and so on). It starts after the carrying run's own test,
from a fresh reset of the block, the TAP and the bench, and ``+test=NAME``
still runs it alone.

.. list-table:: Tests of ECO 3
   :header-rows: 1
   :widths: 16 16 68

   * - test
     - carried by
     - holds
   * - ``reset_short``
     - ``reset_ring``
     - ``rst_n`` pulses with no ``clk`` edge inside, in a cycle that takes a
       beat and while a verdict waits on ``vd_ready``, and ``ring_rst_n``
       pulses during a read answer. From the fall of ``rst_n`` until
       ``CONTROL.enable`` is written again no beat may be taken and no
       verdict given, so no verdict comes twice. After the release
       ``ring_out`` must carry the idle byte or the byte that ``ring_in``
       carried one ``ring_clk`` cycle earlier.
   * - ``write_cut``
     - ``ring``
     - 80 ``CONTROL`` writes, each cut by an ``rst_n`` pulse of 0.1 to 0.5
       ns 3 to 14 ``clk`` cycles after the ``ring_clk`` edge that takes
       B19, at phases that step through the ``ring_clk`` period. Each write
       sets enable to 1. A write performed before the pulse may raise
       ``fs_ready`` until the pulse, but from the fall of ``rst_n`` on
       ``fs_ready`` must stay low, and ``CONTROL`` must read 0 300 ``clk``
       cycles later.
   * - ``mbist_open``
     - ``mbist``
     - ``CONTROL.enable`` cleared after a packet's first beat, then an MBIST
       start of the field-buffer group and of no group, then the packet's
       ``fs_eop`` beat and a ``CONTROL`` write of enable = 1, which waits
       through the run. MBIST_STATUS must show done within twice the group's
       cycles and the 12 fixed cycles, counted from the falling ``tck`` edge
       in Update-DR. By then the open packet must have its verdict, and
       ``fs_ready`` must rise within 1,000 cycles, when the waiting write is
       performed.
   * - ``tap_update``
     - ``reset_tap``
     - Four field-buffer runs, at ``tck`` periods of 20, 80, 20 and 80 ns,
       each with a ``CONTROL`` write waiting. A run's end is the rise of
       ``fs_ready`` when that write is performed, counted in ``clk`` cycles
       from the falling ``tck`` edge in Update-DR. The four counts may
       differ by at most two cycles. An update on the rising edge moves the
       end by half a ``tck`` period, 28 cycles between the two periods.

``eco/probes_eco3/`` holds one probe patch for each repair, which undoes it
in ECO 3's copy (``pfv8_tap_rising.patch`` in ``rtl8/pfv8_tap.sv``). ``make
eco3-probes`` runs the four tests in both benches on release 1.3's text, and
the test of each repair on its probe. It fails unless every one of these
runs fails in the test it carries.

ECO stage
---------

As in ECO 1, the frozen RTL and scripts stay as they are, ``make``
synthesizes the copy, and the difference from the routed netlist becomes
edits for the ECO stage. ECO 3 starts from the routed ECO 2 database, and
four scripts make its edits:

#. ``flow/eco_unused.py`` writes the routed ECO 2 netlist without the
   unused spare cells of ECO 1, repeatedly, so that a group's tie goes with
   its last spare. Their flops drive nothing and would otherwise read as
   registers that the change removes. The three spares that ECO 2 wired
   stay.
#. ``flow/eco_patch.py`` compares that netlist with the copy's and writes
   the edits, as in ECO 1, with the prefix ``eco3``. ``fs_ready``,
   ``vd_valid`` and ``ring_out`` now read a new register, the port gate, and
   each is rebuilt at the input of its own port buffer, so the buffer and
   the pin stay where they are.
#. ``flow/eco_clocks.py`` finds the registers whose clock changes polarity,
   ``ctrl_q`` and ``ir_q`` of the TAP. It traces each register's clock net
   back through buffers and inverters to its source, in the routed netlist
   and in the copy's, and counts the inverters on the way. Each register
   keeps its master (a rising-edge cell) and its name, and its clock pin
   moves to a routed leaf net with the same source and polarity as in the
   copy, here a net behind a ``tck`` inverter. The script stops if no
   routed register is clocked with that polarity.
#. ``flow/eco_scan_out.tcl``, appended to the edits, moves the enable of
   the scan-out gates from ``scan_en`` to ``test_mode`` (`Scan enable
   timing`_).

``flow/eco.tcl`` then applies the edits as it does for ECO 1, with no spare
groups. It places and legalizes the new cells with every start cell locked,
clocks each new register from the nearest leaf net of its own source,
repairs the new logic alone, routes the touched nets again incrementally,
fills the gaps and writes the database, DEF and netlist. It reads the modes
again once the patch has made the new registers, since
``constraints/pfv_eco3.sdc`` names them. Read before the patch, those
bounds would match nothing, and the new crossings would be timed as
ordinary paths between unrelated clocks. The merged GDS follows as before. The
equivalence check proves the routed netlist against the copy's synthesized
netlist, and the RTL check against the patched RTL.

Crossing argument
-----------------

ECO 3 adds five crossings. ``constraints/pfv_eco3.sdc`` bounds each to one
core period, as every other crossing is bounded.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - from
     - to
     - what
   * - ``u_rst_core.gate_q``
     - first stage of ``u_ring.u_core_reset_sync``
     - core reset state, into the ring side
   * - ``u_rst_ring.gate_q``
     - first stage of ``u_ring.u_port.u_ring_reset_sync``
     - ring reset state, into the core side
   * - ``u_rst_core.gate_q``
     - ``tck``
     - the port gate's term of MBIST_STATUS bit 0
   * - ``u_ring.u_port.reset_flag``
     - first stage of ``u_ring.u_flag_sync``
     - core reset flag
   * - ``u_ring.reset_answer``
     - first stage of ``u_ring.u_port.u_answer_sync``
     - the ring side's answer

The first three replace crossings that started at ``port_q`` in 1.3. In 1.4
``port_q`` drives only the gate and the pipeline stage of its own
synchronizer, and the bounds from it in the frozen constraints and in
ECO 2's time no path into another domain. Because the gate stays low longer
than ``port_q`` did, the other domain sees each reset for longer.

The reset flag and its answer are the two levels of a four-phase
handshake. Each is held until the other side's synchronizer has seen it.
Neither can therefore be missed however short the reset, and neither
qualifies data.
At a core reset ``armed`` falls and the flag rises on the same ``clk`` edge,
and either alone makes the ring side see the core as not ready, so the
order in which the two arrive does not matter. On the way back the core
side re-arms only once the synchronized answer is low again, and the ring
side lowers its answer only after it has seen the flag low. The ring side
therefore sees the flag low before ``armed`` can rise, through the
synchronizers alone. The bounds only keep the latency near the figures that
the interface gives.

ECO 2's status argument still holds, with these changes:

* At the assertion nothing changes. ``gate_q`` is cleared by the pin as
  ``port_q`` was, so done falls as ``rst_n`` asserts, two ``clk`` edges
  before the fail registers clear.
* The window after a short pulse is gone. ``gate_q`` stays low until the
  fourth edge after ``rst_n`` rises, where the internal reset rises too,
  and ``done_q`` cleared on the third. With its path bounded to one
  period, its 0 reaches the capture register before either reset term can
  rise.
  done therefore reads 0 from the assertion until a new run ends, after a
  pulse of any width. Of the interface's allowance for the first three
  ``clk`` cycles, the last result whole can now be seen only by a capture
  on the edge of the assertion. done at 0 with the last run's fail bits can
  still be seen anywhere in those three cycles, because the fail registers
  clear only on the third edge and the synchronized done still passes
  them, so the allowance stays as it is.
* The start is written on the falling ``tck`` edge in Update-DR, half a
  period earlier than in 1.3. The next capture comes on the third rising
  edge after it at the earliest, two and a half ``tck`` periods later
  instead of two, and the engine still sees the start three or four
  ``clk`` cycles after the update.
* A run with no group selected that ends before the second rising ``tck``
  edge after the update raises done with ``done_q`` itself, as before, and
  meets no capture before the third.

Because bit 0's logic reads ``gate_q``, a new register, the ECO stage
rebuilds it from the copy's netlist. The three spare cells that ECO 2 wired and the
``AO32x1`` that they fed are removed. The paths from ``done_q``, ``gate_q``
and ``out_q`` into ``u_tap.dr_q[0]`` keep their bounds of one core period,
and the release record quotes each with its slack at SS and FF.

``ctrl_q`` and ``ir_q`` now launch on the falling edge of ``tck``. Their
crossings into ``clk`` keep the bounds of the frozen constraints, which name
the cells whatever their edge. Inside the ``tck`` domain the paths from the
shift registers into them, and from ``ir_q`` into the capture and shift
logic, become half-period paths of 10 ns, which every mode times.

Scan enable timing
------------------

Release 1.3 holds ``scan_en`` by case analysis in every mode, at 0 in
``func`` and ``mbist`` and at 1 in ``shift``, so no path from it is timed
and its budget is never checked. ECO 3's shift mode
(``constraints/pfv_eco3_shift.sdc``) removes the case on ``scan_en`` and
keeps ``test_mode`` at 1. The input delay of half the shift period then
reaches the SE pin of every scan flop, and both the shift and the capture
paths of the chains are timed at 100 MHz. The delay is given against
``clk``, but ``constraints/pfv_common.sdc`` keeps paths between the clocks in
the analysis (``set_clock_groups -asynchronous -allow_paths``), so the paths
to the SE pins of chain 7 are timed as ``clk`` to ``ring_clk`` paths, both
clocks at 10 ns in shift.

With ``scan_en`` free, the AND that holds each ``scan_out`` low in
functional use would give it a path to ``scan_out`` with 5 ns of input delay
and 5 ns of output delay, the whole 10 ns period, and no time at all for
the gate and its wires. The ECO stage therefore moves the eight gates'
enable from ``scan_en`` to ``test_mode``. Each gate takes the nearest net of
``test_mode``'s buffer tree that carries its true value, and the stage stops
unless exactly eight inputs move. ``test_mode`` is constant in every mode,
1 in ``shift`` and 0 in ``func`` and ``mbist``, so ``scan_out`` still reads
0 in functional use. In test mode ``scan_out`` now shows the last flop of
its chain whether ``scan_en`` is high or not, which a tester that compares
only during shift never sees. ``pfv8`` builds its gates on ``test_mode``
from the start.

In ``func`` and ``mbist``, ``scan_en`` is still held at 0, so its 533 ps
budget (half the ``clk`` period) applies to no path in those modes. The
chip must hold ``scan_en`` at 0 outside shift. That budget is listed as
unchecked, not as met.

What the layout keeps
---------------------

The sign-off configuration ``signoff/pfv_eco3.toml`` keeps the ports, the
pins and their order, the outline, the place of every start cell and the
clock tree against the routed ECO 2 DEF. ``scripts/eco_frozen.py`` writes
its frozen table from the patch (``make eco3-frozen-update``, and ``make
eco3-frozen-check`` compares the committed table with the patch). The
exceptions are the change's own:

* 8 new registers join the clock tree as sinks on existing leaf nets: the
  two port gates, the reset flag and its answer, and the two stages of each
  new synchronizer.
* 8 registers move to the falling-edge leaf net of ``tck``:
  ``u_tap.ctrl_q[3:0]`` and ``u_tap.ir_q[3:0]``.
* 99 gates that the patch leaves without a load are removed, ECO 2's three
  spare cells among them.

Since cells are added, the base layers change, and the table does not keep
them. New signal wires stay on M2 to M7, so the table keeps every wire and
via on V7 to M9, the grid above the signal layers. The keep-out below M8 is
not checked by the frozen table, nor by any other check of ECO 3. Its
placement and routing blockages come with the start database and hold the
new cells and wires out of it. The macros and the scan chains do not move.
No spare cells are placed. Group row 1, column 2 keeps eight cells
and its tie, and the other 18 groups stay whole.

The chains keep their 1.3 order and length, and the 8 new registers are off
them. Six belong to synchronizers and reset synchronizers, which are never
scanned, but the reset flag and its answer are functional registers whose
stuck-at faults scan does not cover. Unlike ECO 1's logic, ECO 3's is not
held off in test mode. The walker's ``fs_ready`` register and the ring
port's armed flag capture a changed function, and the armed flag reads the
unscanned reset flag. Scan patterns made for 1.3 therefore do not hold for
1.4. The project makes
no scan patterns, and no capture comparison like ``make eco-capture`` was
run for ECO 3.

ECO 3 targets
-------------

The bounds come from the patch that ``flow/eco_patch.py`` computes on the
routed ECO 2 netlist (52 endpoints changed, 118 cells added, 8 of them
registers, 99 removed, 206 nets touched) and from the first layout of
ECO 3, in which 257 nets changed their pins and no start cell moved.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - figure
     - bound
     - derivation
   * - ``cells_added``
     - at most 200
     - 118 patch cells and up to about 80 buffers from repair of the new
       nets. The layout that gave the figures above took 18, and ECO 1's
       repair added 58 for fifteen times as many patch cells. No spare cells
       are placed, and fill does not count.
   * - ``cells_removed``
     - at most 110
     - the 99 gates that the patch leaves without a load. Repair removes no
       start cell, since every start cell is held.
   * - ``cells_resized``
     - 0
     - every start cell keeps its master. Repair works on the new logic
       alone, so a port buffer cannot be upsized to recover a budget.
   * - ``cells_moved``
     - 0
     - every start cell is locked while the new cells are legalized and
       through repair
   * - ``nets_rerouted``
     - at most 500
     - 257 nets whose pins change (patch, clock and scan-out moves, repair),
       and room for the neighbours that the detailed router rips up, about
       a quarter more in ECO 1 (4,720 nets rerouted for about 3,700
       touched)

Timing after the ECO is held to the same targets as 1.3, in every mode at
SS and FF, now with ``scan_en`` timed in shift. The new paths nearest a
limit are the gated outputs. ``fs_ready`` and ``vd_valid`` take the port
gate from ``gate_q`` through new logic at their port buffers, against
output budgets of 480 and 430 ps.

Eight-lane derivative pfv8
==========================

The requirements plan eight lanes and 12 SRAMs. Release 1.x has six lanes,
because six came nearest the estimated cell count. ``pfv8`` is the planned
block, built as a derivative of its own for a chip that needs the planned
lane count or more headroom on mixed traffic (``mix199`` reaches 236.84 Gb/s
at six lanes). It is hardened, signed off and released separately from
``pfv``. Its outline is derived from the source frozen at its RTL freeze,
and joins its limits in a later job.

What changes
------------

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - item
     - ``pfv`` (release 1.4)
     - ``pfv8``
   * - lanes
     - ``LANES`` = 6
     - ``LANES`` = 8, set as the top's own default
   * - SRAMs
     - 6 DFA, 2 field-buffer and 2 table banks, 10 in all
     - 8 DFA (256x128, one a lane), 2 field-buffer (64x256) and 2 table
       (128x64) banks, 12 in all, every one at full size
   * - outline
     - 246.24 x 177.12 um
     - 274.32 x 194.40 um from the first synthesis of ``pfv8`` at 53%
       utilization, set again from the frozen source at RTL freeze
   * - DFA row
     - three facing pairs, 16 um between pairs
     - four facing pairs back to back, 1.08 um apart, x = 42.9 to 244.0 um
   * - bumps
     - 15: VDD at y = 25 and 125 um, VSS at 75 um
     - 20: the same rows, and a second VSS row at y = 175 um, since the
       outline is taller than 183 um
   * - grid
     - VSS straps sized for a 102 um span against VDD's 52 um
     - each rail sized for its own span and the block's power density
       (below)
   * - power
     - 65.1 mW at the workload (release 1.3 record)
     - 78.26 mW at the workload (``runs/pfv8-first-pass.rst``), against
       an estimate of 80 mW: 30 mW of SRAM and the logic scaled by the
       cell count
   * - spare cells
     - placed by ECO 1 on the routed 1.1 database
     - placed by the layout flow after global placement, with ECO 1's
       group mix and pitch
   * - scan
     - ECO 1's 11 registers and ECO 3's reset flag and its answer off the
       chains
     - every functional flop on a chain, the 13 checkerboard registers
       included
   * - IDCODE
     - 0x1504_6001 (part 0x5046)
     - 0x1504_8001 (part 0x5048), version 1

What stays
----------

The ports, their names, widths, edges and order, the clocks, resets and
modes, the port budgets, the ring's registers and the TAP's instructions are
those of ``pfv``, as *Sailfish-PFV interface* gives them. The function is
that of release 1.4. MBIST marches the checkerboard and then the solid
background (ECO 1), MBIST_STATUS follows the status rule after a core reset
(ECO 2), and the port gates, the core reset flag, the MBIST stop with
enable low and the TAP's falling-edge updates are those of ECO 3.
MBIST_STATUS keeps its layout, and the fail bits of lanes 6 and 7 are now
live. The ring's ID register reads ``LANES`` = 8.

One difference in test mode is deliberate. ECO 1 held the checkerboard off
while ``test_mode`` was high, only because its register was off the scan
chains and scan capture had to see the engine of release 1.1. In ``pfv8``
that register is scanned, so the gate is gone. With ``test_mode`` low, which
is the only function the interface describes, nothing differs.

Source organization
-------------------

``rtl/`` is the frozen source of release 1.x. The released builds
synthesize it as it is and apply the ECO patches to copies of it, so its
files never change. ``rtl8/`` holds the units of ``pfv8`` whose text
differs: the top, the lane, the field buffer, the rule-group table, the
three SRAM wrappers, the MBIST engine and the TAP. ECO 1 to ECO 3 are
merged into them as ordinary source. Each is named ``pfv8_*``, so a chip
that simulates both blocks has no clash of module names. The walker,
dispatch, merge, ring node, ring port, synchronizers and clock gate are
shared with ``pfv`` in the text of release 1.4, which ``make eco3-src``
writes to ``build/eco3/src/rtl`` from ``rtl/`` and the three ECO patches.
``pfv8``'s synthesis, bench and sign-off read them there, and every
``pfv8`` target that needs them makes that copy first. A unit that a
long-path fix changes later moves into ``rtl8/`` under its own name.

A define in ``rtl/`` would change the text that the released synthesis
reads and that the ECO patches apply to. Copying the shared units into
``rtl8/`` would give the team each of them twice to track, and they would
drift from the released text.

The bench is ``tb/pfv8_tb.sv``, started from the bench of release 1.3, with
release 1.4's SRAM models (the copy that ``make eco3-src`` patches) and the
lane harnesses of ``tests/harness``, which the bench points at ``pfv8``'s
lanes. The constraints ``constraints/pfv8_*.sdc`` source release 1.4's of
each mode, with the crossing bounds of ECO 2 and ECO 3 and ``scan_en`` free
in ``shift``. The sign-off configuration is
``signoff/pfv8.toml`` with ``design_pfv8.json``, and the make targets
``pfv8-*`` build into ``build/pfv8``. None of these is read by the released
builds, and any flow script that both read keeps its old behaviour unless a
``pfv8`` setting asks otherwise. ``make signoff`` therefore rebuilds the
base, ECO 1 and ECO 2 with the routed DEFs of the release 1.3 record, byte
for byte.

Outline and grid
----------------

The outline follows the same rule as ``pfv``'s. The first synthesis of
``pfv8``, from ``rtl8/`` with both ECOs merged, has 73,997 cells of 13,158
um\ :sup:`2`, and the flow adds 157 um\ :sup:`2` of taps and end cells. With
the 15,070 um\ :sup:`2` of macros (8 x 1,404.5 + 2 x 1,556.1 + 2 x 361.2),
the core at 53% is 53,557 um\ :sup:`2`, and the 1.4:1 outline on the 2.16 um
grid nearest it is 274.32 x 194.40 um (53,328 um\ :sup:`2`, 1.41:1, 53.2%).
The walker has grown by 4,258 cells since the first synthesis of ``pfv`` at
eight lanes (68,715 cells), the same in both blocks, so the outline is
larger than that count would give. It is derived again from the frozen
source at RTL freeze.

The four DFA pairs do not fit at ``pfv``'s spacing. Each pair is 49.4 um
wide with its 16 um channel inside it, and at the six-lane spacing the row
would need 265.5 um, more than the 244 um west of the keep-out and its 5 um
gap. The pairs therefore stand back to back, 1.08 um apart, and the row
runs from x = 42.9 to 244.0 um at y = 110.4 to 194.4 um. Each lane's step logic stays in its own pair's
channel, so nothing but the row's wiring crosses between pairs, and the
field buffer's rows reach the channels from below as before. The merge and
the verdict pins stay east, below the keep-out.

At this height the bump grid gives VDD two rows (y = 25 and 125 um) and VSS
two (y = 75 and 175 um), as the design review's R10 case foresaw for an
outline over 183 um tall. The columns stop at x = 225 um, since a column at
275 um would need a width of 283 um. The worst span becomes 69.4 um for
VDD, from its north row to the north edge, and 75 um for VSS, from its
south row to the south edge, against 52 and 102 um at six lanes. VDD's span
lies over the DFA row, the heaviest load, and VSS's under the walker.

The grid is sized from the drop of release 1.3's, which the sign-off
measured. The drop along a strip grows with the square of its span and with
the power density, and falls with the strip's width. The floorplan script
scales each net's M9 width from ``pfv``'s VDD (6 um a bump pitch at a 52
um span, 1.91% drop) by (span / 52.12)\ :sup:`2` times the density ratio
(80.1 mW estimated over 53,328 um\ :sup:`2`, 1.006 times ``pfv``'s), which is
1.78 for VDD and 2.08 for VSS. The run record gives the drop of each rail
and its worst point against the 2.4% limit.

Spare cells and scan
--------------------

The layout flow places the spare groups after global placement, with ECO 1's
mix of 11 cells and a tie and its pitch of about 49 by 44 um, so the larger
outline gets more groups. None lies in the keep-out, every input is tied and
each cell is marked dont-touch. No ECO adds them.

Every functional flop is on a scan chain, the checkerboard registers of the
engine and of the 12 wrappers included. The flops that stay off are the TAP
(clocked by ``tck``, and tested through its own protocol), the reset
synchronizers (a scanned reset stage would reset the block during shift) and
the synchronizer stages of the crossings (a chain must not end on a first
stage). The flow writes the list with each flop's reason. The scan-out
gates take ``test_mode`` as their enable from the start, as ECO 3 makes them
in ``pfv`` (`Scan enable timing`_).

Verification of pfv8
--------------------

Every run of the sign-off bench runs at eight lanes. The case files already
hold the model's expectations for every lane count from 6 to 10, and the
rule groups name lanes 6 and 7. The peak workload keeps all eight lanes
stepping every cycle (``make pfv8-lane-steps`` counts 8.000 a cycle) and
must give at least 239 Gb/s. The status sequence and its monitor, the bridge
plants in every lane and the lane-pair plants carry over, with lanes 6 and
7 added. Coverage and mutants are held to the same bars as ``pfv``.

The bench carries the four tests of ECO 3 as ``pfv``'s does (`Tests`_).
Beyond release 1.4's bench, ``pfv8``'s has these. The ``backpressure``
run takes the case ``backpressure8``: random stalls over all eight lanes,
then 176 records of 255 bytes on permutation rows beside every lane's DFA,
in an order of 11 lanes that hands the record opening each field-buffer
bank to another lane while the walker still writes that bank. The
``reset_core`` run adds a fourth reset to its sequence: a pulse of 0.4 ns
while a memory test holds a raised CONTROL write, which the ring side may
not see, after which CONTROL must keep its reset value and the abandoned
write must be counted. The ``workload`` run checks that lanes 6 and 7 are
offered record bytes and that verdicts of the rule group that only they
serve come back. ``make pfv8-lane-reads`` binds the lane-read checker into
all eight lanes, and ``make pfv8-plants`` lists the planted SRAM faults of
every run against their rules.

**The 10-lane case.** The derivation in Field-buffer port load and lane
step rate above predicts every
lane stepping every cycle on 17- and 31-byte records at any lane count up
to 10, and a stream rising from 51 to 60 Gb/s on packed 7-byte records from
6 to 10 lanes. The ``records`` run measures both at the built lane count:

.. list-table:: Packed records, ``records`` run (6 lanes: release 1.3's bench; 8 lanes: ``pfv8``'s first-pass sign-off)
   :header-rows: 1

   * - record
     - lane steps a cycle, 6 lanes
     - stream, 6 lanes (Gb/s)
     - lane steps a cycle, 8 lanes
     - stream, 8 lanes (Gb/s)
   * - 7 bytes
     - 4.912
     - 38.32
     - 5.838
     - 34.10
   * - 17 bytes
     - 5.620
     - 88.83
     - 7.392
     - 80.06
   * - 31 bytes
     - 5.275
     - 239.93
     - 7.084
     - 239.93

The eight-lane runs support the derivation for records of 31 bytes and
more: the stream stays at its full 239.93 Gb/s and the lanes take every
byte offered. They do not support it for short records. On 17-byte records
the lanes step 94% of cycles at six lanes and 92% at eight, near the
derivation's 100%, but the stream falls from 88.83 to 80.06 Gb/s. On 7-byte
records the stream falls from 38.32 to 34.10 Gb/s where the derivation has
it rise, since the field-buffer bank being filled takes the walker's writes
and the lanes' reads on one port. ``mix199`` falls from 236.84 Gb/s at six
lanes to 232.07 at eight. A probe of that run in a scratch copy, not kept,
saw the walker wait for a free field-buffer bank behind the long records;
the derivation has no term for that wait. A 10-lane
derivative would therefore need runs of its own for short records and
mixed traffic; its 239 Gb/s peak workload of 31-byte records rests on the
derivation with the support of both lane counts.

The MBIST status reads the engine's done, the port gate's register and the
internal core reset through logic, as in release 1.4. The one-period bounds
on those paths, ECO 2's and ECO 3's, and their crossing entry carry over into
``pfv8``'s constraints and sign-off configuration, and the ``reset_core``
run keeps the status sequence and its monitor.

A chip that holds both blocks compiles the shared units once. Their text is
the same in both, and every unit that differs has its own name. Loading one
``pfv8`` over the ring takes 2,048 + 256 + 8 + 32 + 1 = 2,345 frames, 234.5
us, against 182.3 us for ``pfv``. The hand-off views and integration notes
of ``pfv8`` come with its release.

``pfv8`` is not released until its own sign-off passes with the outline in
its limits. Long paths that eight lanes bring are fixed in the source before
the freeze, once placed timing at SS with scan, clock gates, 5% OCV and the
uncertainty shows them.

Verification
============

A Python reference model computes the verdicts from the stream rules of the
interface specification. It also writes the table images and packet cases
with their expected verdicts, committed beside the script that generates
them. The self-checking testbench loads the tables over the ring, drives the
stream, and checks every verdict against the model. Its runs are listed below.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - run
     - holds
   * - ``workload``
     - The peak workload, 32 bytes a cycle with every lane stepping each
       cycle. It prints ``FIGURE stream_gbps`` for the accepted stream rate
       over its sustained window at ``+period_ns``, and its activity gives the
       power. Over the same window it prints the lane steps per cycle
       (``lane_steps_per_cycle``) where a step counter is bound into every
       lane, and otherwise says that they were not counted, together with the
       lane bytes offered per cycle in the beats taken
       (``lane_bytes_offered_per_cycle``).
   * - ``backpressure``
     - Random stalls on ``fs_valid`` and ``vd_ready``, including long stops
       of ``vd_ready`` that fill the order queue.
   * - ``records``
     - Record limits (L = 0, 1, 31, 32, 33, 255), and packed 7-, 17- and
       31-byte records, printing lane steps per cycle.
   * - ``framing``
     - A lost ``fs_eop``, ``fs_sop`` inside a packet, beats outside a packet,
       records cut by ``fs_eop`` with overruns of 1 and 255 bytes, and
       ``fs_bytes`` of 0 and above 32, each followed by a packet checked
       against the model.
   * - ``order``
     - The order queue filling while a record is half written (32 verdicts in
       order), every 32nd packet with a 255-byte record among one-beat DNS
       queries (accepted packet rate), more short records for one lane in one
       packet than its queue holds, match queues filling while the head
       packet waits on a long record, and the four start-rate streams below.
   * - ``mix199``
     - 199-byte records split two-and-one over the lanes, printing
       ``FIGURE stream_gbps``.
   * - ``reset_core``
     - ``rst_n`` at random phases in mid-traffic with ``fs_valid`` and
       ``vd_ready`` high, during a ring write, and with a write frame
       arriving while the core is in reset, with an access in the first
       cycle after the reset. It ends with a DFA memory test, with cells
       stuck at 1 in lanes 1 and 5 and stuck at 0 in lanes 2 and 4, after
       which a core reset must leave ``MBIST_STATUS`` at 0000. From ECO 2 on
       it then runs the status sequence (``+status_reset``): 60 core resets
       during a run, after a run with fail bits and after one without, with
       pulses of 0.4 ns, 3 to 6 and 100 ``clk`` cycles, each followed by a
       capture of MBIST_STATUS between two of the first three ``clk`` edges
       or on one of the next four ``tck`` edges, and by a new run whose done
       must come back with its own fail bits only.
   * - ``reset_ring``
     - ``ring_rst_n`` in mid-frame and during a pending write, with the
       stream running, and a frame after the idle bytes.
   * - ``reset_tap``
     - ``trst_n`` with ``tck`` stopped in Shift-DR, and an access in the
       first ``tck`` cycle after. Then MBIST runs with six planted cells,
       which the SRAM models take from plusargs (``+ram_stuck1`` and
       ``+ram_stuck0``, each a list of row, bit and instance). The DFA SRAMs
       of lanes 2 and 3 have a cell stuck at 1 and those of lanes 0 and 5 one
       stuck at 0, field-buffer bank 1 has one stuck at 0 and table bank 0
       one stuck at 1. The groups
       are run one at a time and then all together, and each run must set
       exactly the fail bits of its own groups' planted banks. A TAP reset
       must leave the bits, and the next start must clear them.
   * - ``ring``
     - Writes to every space, reads of every register, frames for other
       blocks, frames dropped while a request is pending, lanes above
       ``LANES``, and accept maps with reporting, silent and shared-group
       entries.
   * - ``mbist``
     - MBIST started through the TAP in mid-traffic, including a beat with
       ``fs_sop`` while a packet is still open, its status, no handshake
       during the run, and verdicts after the tables are reloaded. This run
       plants a cell stuck at 1 in field-buffer bank 0 and one stuck at 0 in
       table bank 1, the other kind in the other bank from ``reset_tap``, so
       that each of the two comparisons in a group must find a cell on its
       own in one of the runs. Its DFA cells are stuck at 1 in lanes 0 and
       4 and stuck at 0 in lanes 1 and 3. Over ``reset_core``, ``reset_tap``
       and ``mbist`` each lane has no cell in one run, a cell stuck at 1 in
       another and one stuck at 0 in the third, and every run must report
       exactly its planted lanes. No planted cell changes a verdict of any
       run. The table cells lie in entry bits with no meaning, and the
       field-buffer cells were each tried in their run at six seeds.
   * - ``stale``
     - Short records that share a row with a row already held by a lane,
       and banks refilled while a lane holds an old row.

The runs above are those of release 1.1. ECO 1 changes the planted faults and
adds bridges, in its own testbench (the patch in ``eco/``). The SRAM models
also take ``+ram_bridge_and`` and ``+ram_bridge_or`` (row, bit and instance),
which make bits *i* and *i* + 1 of one row read as the AND or the OR of the
two stored bits. ``framing``, ``reset_ring`` and ``stale`` end with a memory
test of all groups, so that six runs plant faults. The faults by run:

.. list-table:: Planted faults of the ECO testbench (row:bit, "-" for none)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - place
     - ``reset_core``
     - ``reset_tap``
     - ``mbist``
     - ``reset_ring``
     - ``stale``
     - ``framing``
   * - lane 0
     - \-
     - \-
     - 1 at 129:64
     - 0 at 181:3
     - AND 190:40
     - OR 129:92
   * - lane 1
     - OR 210:126
     - \-
     - \-
     - 1 at 99:100
     - 0 at 77:17
     - AND 66:31
   * - lane 2
     - AND 37:6
     - OR 170:77
     - \-
     - \-
     - 1 at 150:90
     - 0 at 250:120
   * - lane 3
     - 0 at 63:8
     - AND 0:0
     - OR 255:0
     - \-
     - \-
     - 1 at 160:55
   * - lane 4
     - 1 at 128:31
     - 0 at 85:50
     - AND 211:13
     - OR 233:7
     - \-
     - \-
   * - lane 5
     - \-
     - 1 at 255:127
     - 0 at 42:99
     - AND 12:63
     - OR 1:111
     - \-
   * - field buffer 0
     - \-
     - \-
     - 1 at 37:207
     - \-
     - AND 60:200
     - OR 57:31
   * - field buffer 1
     - \-
     - 0 at 37:207
     - \-
     - \-
     - OR 20:13
     - AND 5:254
   * - table 0
     - \-
     - 1 at 100:41
     - \-
     - OR 77:33
     - OR 90:40
     - AND 12:62
   * - table 1
     - \-
     - \-
     - 0 at 100:41
     - AND 20:44
     - AND 33:57
     - OR 101:25

Each lane holds each of the four kinds alone once and no fault in two runs,
and no lane's set of faulty runs lies within another's, so a fault that also
flags another lane fails a run. Every run must report exactly its planted
lanes and banks. ``eco/probes/plants.py`` checks these rules (``make
eco-plants``), and ``make eco-probes`` runs the ECO testbench against the
frozen RTL and against four broken copies of the ECO RTL, each of which must
fail a run. ECO 3 adds four tests, each carried by one of the runs above
(`Tests`_).

The testbench sees the ports alone, so in the sign-off's runs, on the RTL and
on netlists alike, the workload run reports its lane steps as not counted.
``make lane-steps`` runs it on the RTL with a counter bound into every lane,
which counts a step in each cycle that a lane's run stage hands a byte's class
to its state loop. The lane-step target is judged on that count, never on the
offered bytes, which a lane that falls behind still reaches while its queue
absorbs the difference.

Walker start rates
------------------

The ``order`` run ends with four streams that hold the walker at its
reservation rate (review rows W3 and W5). Every beat carries k kept record
starts. The starts in one beat share its ``fs_type`` and so name the same
lane. The walker handles one start a cycle, and a lane takes one reservation
every other cycle (`Field walker`_), so the k reservations of one beat leave
over 2k - 1 cycles. If the next beat names another lane, its first reservation
leaves in the cycle after, and a beat costs 2k - 1 cycles. If it names the same
lane, that reservation waits one cycle more, and a beat costs 2k cycles. Once
the reservation and release queues are full, the walker takes beats at exactly
this rate. The words of the W5 streams are at most 3 bytes long and their
lane turns over lanes 0 to 5, so no lane gets more than a third of a byte a
cycle to step, and none limits the rate.

.. list-table:: Start-rate streams of the ``order`` run
   :header-rows: 1
   :widths: 40 6 14 14 26

   * - stream
     - k
     - next beat
     - beats a cycle
     - figure
   * - zero-length records for lane 0, one-byte beats, 16 beats a packet
     - 1
     - same lane
     - 1/2
     - ``w3_one_lane_beats_per_cycle``
   * - the same with the lane turning from beat to beat
     - 1
     - other lane
     - 1
     - ``w3_turning_lanes_beats_per_cycle``
   * - two words a beat, 8 beats a packet
     - 2
     - other lane
     - 1/3
     - ``w5_two_starts_beats_per_cycle``
   * - three words a beat, 8 beats a packet
     - 3
     - other lane
     - 1/5
     - ``w5_three_starts_beats_per_cycle``

The rate is taken over the last four fifths of each stream's beats, from the
cycle in which the first beat of that window is taken to the cycle of the
last, and must lie within 1% of the derived rate. The window holds at least
190 beats and 500 cycles, and the steady state repeats exactly, so only where
the two ends of the window fall in the repeating pattern can move the measured
rate, by a few cycles in 500 at most. One lost cycle in every packet moves it
by 2.5% or more, and a beat of 2k cycles instead of 2k - 1 by 16% or more.

In the turning stream every lane is idle when its record arrives. The lanes
are copies of one module, so each packet's verdict follows the cycle in which
its last beat is taken by the same number of cycles, whichever lane its last
record names. The run checks this for every packet whose last beat lies in the
window and prints the latency (``w3_turning_lanes_verdict_cycles``, 15 cycles
at six lanes). Every verdict of the four streams is checked against the model,
as in the other runs.

Checks beside the runs
----------------------

The project's own scripts cover scan shift through every chain, a four-state
reset simulation, utilization, keep-out, pin sides, macro orientation,
routing layers, the SLVT share (at most 28% of cells), and IR maps at 1.25
times peak power referred to the bump grid.

The synthesized cell table, the six-lane outline and its bump list come from
the first synthesis and its floorplan. The planning figures, loop delays and
power are estimates. The stream rate that the workload run measures is kept
with that run, in runs/ and the README.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - target
     - limit
   * - timing
     - setup and hold at SS, 0.63 V, 100 C with 5% OCV, hold also at FF, in
       ``func``, ``shift`` and ``mbist``
   * - stream rate
     - ``stream_gbps`` at least 239 in the workload run
   * - lane steps
     - ``lane_steps_per_cycle`` at least 239/240 of the lane count (5.975 at
       six lanes) in the workload run with a counter in every lane
   * - IR drop
     - 3% per rail at 1.25 times the workload's power (2.4% at its own)
   * - port budgets
     - as under `Port margins`_
   * - Vt mix
     - SLVT at most 28% of cells
   * - utilization
     - 53% at RTL freeze
   * - die area
     - 43,000 to 43,800 um\ :sup:`2` (``die_area_um2``)
