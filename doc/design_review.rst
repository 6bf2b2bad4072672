=============
Design review
=============

Before any design work the plan was reviewed, by reading only, by reviewers
who had no part in it and were given only the requirements and the plan. They
worked concrete cases through it and reported the faults they could show
(R1 to R13). A second review then worked six further cases through the fixed
plan (S1 to S6). Every row below was fixed in the specification or answered
with a reason. Run names are the testbench runs listed in the specification
(*Sailfish-PFV specification*, Verification).

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The order queue fills while packet 31's label is half written into
       bank B. A bank could only be handed over without a half-written
       record, packet 0's Host record waits in bank B, and nothing moves
       again.
     - serious (deadlock)
     - A full order queue holds back only a beat with ``fs_sop``, so the
       packet in progress always completes. Lanes read either bank, so no
       hand-over is awaited.
     - ``order``, with that sequence, expecting 32 verdicts in order
   * - R2
     - With whole-bank hand-over, 199-byte records split two and one over
       eight lanes leave six lanes idle from cycle 199 to about 400 of every
       bank period, which gives 150 to 162 Gb/s against 239.
     - serious (throughput)
     - Lanes read finished records from either bank, and a bank is refilled
       once every lane has passed its last descriptor in it.
     - ``mix199`` and ``workload``, each printing ``FIGURE stream_gbps``
   * - R3
     - Every 32nd packet holds a 255-byte covered record and the others are
       one-beat DNS queries at 0.26 packets a cycle. A 32-deep order queue
       fills in about 120 cycles, and the walker carries less than half the
       packet rate.
     - serious (packet rate)
     - The order queue holds flow tags only and is 128 deep, and matches wait
       in per-lane match queues. The specification derives the packet rate
       behind a maximum-length record (Sizes and margins, Order queue).
     - ``order``, measuring the accepted packet rate
   * - R4
     - Records at arbitrary offsets touch one more half-row than L/16
       counts. 17-byte records need two reads each, 118% of the port at 10
       lanes, and 7-byte labels need 1.57 reads a cycle at 8 lanes. A
       17-byte record at offset 15 leaves its lane dry while the next
       half-row is fetched.
     - serious (throughput)
     - A kept record starts a new row unless it fits in the current one.
       Lanes hold three 32-byte row slots and fetch ahead across records,
       and every row read is offered to every lane whose bytes lie in it.
       The specification derives the port load and step rate (Sizes and
       margins, Field-buffer port load and lane step rate).
     - ``records`` and ``stale``, printing lane steps per cycle. The
       testbench cannot change ``LANES``, so the 10-lane case rests on the
       derivation in the specification.
   * - R5
     - ``rst_n`` falls in mid-cycle with ``fs_valid`` high. A synchronously
       reset ``fs_ready`` stays high to the next edge, so a beat is counted
       as taken and then lost. A ``trst_n`` pulse with ``tck`` stopped
       leaves the TAP in Shift-DR with ``tdo_en`` high.
     - serious (reset)
     - ``fs_ready`` and ``vd_valid`` are gated by the reset synchronizer's
       port output directly, and the TAP is built from flops cleared
       asynchronously by ``trst_n``.
     - ``reset_core`` (random phases with the far side's valid or ready
       high) and ``reset_tap`` (``tck`` stopped)
   * - R6
     - A packet loses its ``fs_eop``, so its verdict never comes and the
       order queue fills. A record with L = 40 ends after 10 bytes, and the
       skip count carries 30 bytes into the next packet and splits its
       records wrongly. After a core reset in mid-packet the first beat has
       no ``fs_sop``.
     - serious (errors)
     - ``fs_sop`` clears the offset and skip count and closes an open
       packet, beats outside a packet are dropped, and ``fs_eop`` ends an
       open record. The interface specification gives the verdict of each
       case and a counter for each.
     - ``framing``, with overruns of 1 and 255 bytes, each case followed by
       a packet checked against the model
   * - R7
     - Lane 0 gets one more short label in one packet than its queue holds
       while bank A drains. Its queue fills, and the walker waits for a
       hand-over that needs a record only the walker can write.
     - serious (deadlock)
     - The walker reserves descriptor slots at the record start and waits
       there only for the queues it needs. Lanes read either bank, so the
       queues always drain.
     - ``order``, checking that the stream resumes and every verdict matches
   * - R8
     - MBIST started through the TAP while packets flow. Lanes step March
       data and release false matches, the tables are cleared afterwards,
       and a ring write lands in an SRAM under test.
     - serious (mode change)
     - A start stops the walker at a packet boundary, waits until the order
       queue is empty and no ring write is in progress, holds ring writes
       during the run, and keeps ``fs_ready`` low afterwards until the ring
       sets ``CONTROL.enable``.
     - ``mbist``, checking every verdict, no handshake during the run, and
       verdicts after the reload
   * - R9
     - At ``LANES`` = 10 the 53% outline is about 260 um wide, and five
       facing pairs plus the keep-out need about 277 um.
     - serious (floorplan)
     - At 9 or 10 lanes the easternmost pair steps down below the keep-out.
       The floorplan script places every count from 6 to 10.
     - the floorplan script run at every ``LANES`` from 6 to 10, with its
       check
   * - R10
     - At about 175 um of height VSS has one whole bump row (y = 75 um)
       against two for VDD, and its farthest span to the DFA row is twice
       VDD's. A grid that holds VDD to 1.2% gives VSS 2.7 to 4.8%, against
       2.4%.
     - serious (IR)
     - The bump sources take only pads wholly inside the outline, and each
       net's straps are sized for its own worst span, with more VSS width on
       M9 and M7.
     - signoff's ir check with the bump source list, per net
   * - R11
     - The cell ceiling of 96,000 lets a netlist of up to 144,000 cells
       pass the size check, three times the planned 48,000.
     - serious as reported
     - None. The ceiling guards against runaway synthesis, because
       synthesis settings alone move the count by half. The planned size is
       held by setting ``LANES`` at the first synthesis to come nearest
       48,000, and the count is reported against it.
     - the first synthesis's cell count per unit, in runs/
   * - R12
     - The test-port budget named ``tdo`` but not ``tdo_en``, and ``tdo``,
       launched on the falling edge, had no time left against an output
       delay counted from the rising edge.
     - minor
     - The limits name ``tdo*``, and the output delay of both ports is
       written against the falling edge of ``tck``, with its reason.
     - the timing check, showing ``tdo_en`` budgeted in every mode and
       positive slack on ``tdo``
   * - R13
     - The merge's 2,000 planned cells were fewer than its own flops for a
       32-deep queue of 80-bit entries.
     - minor
     - The merge keeps flow tags only and is planned at 5,000 cells, which
       brings the planning total to about 52,500.
     - the per-unit cell report of the first synthesis
   * - S1
     - A lane serves rule group 5 with two patterns ("host" and "hosts").
       It needs two accepting states that both report group 5, but with
       state 192 + g fixed to group g only one state can, and no state from
       192 to 255 can stay silent.
     - serious (function)
     - Each lane has a ring-loaded accept map of 64 entries, a report bit
       and a group for each state from 192 to 255.
     - ``ring``, with reporting, silent and shared-group entries
   * - S2
     - The reset synchronizer's asynchronously asserted output fed the
       synchronous reset of every flop. It could fall anywhere in the cycle,
       so some flops could take the reset one edge before others, or go
       metastable.
     - serious (reset)
     - The asynchronous assertion reaches only the port gates. The internal
       reset is taken two plain flops later and is synchronous at both
       assertion and release.
     - RTL structure. The testbench cannot show a timing race, so the fix is
       structural and is checked by reading the netlist's reset nets.
       ``reset_core`` and ``reset_ring`` exercise it.
   * - S3
     - A core reset while the ring side holds ``req`` for a table write.
       The core side comes out of reset, sees ``req`` still high and
       performs the write late, or the ring side waits for an ``ack`` that
       the reset cleared and hangs.
     - serious (reset)
     - Each side sees the other's reset through a synchronizer. The ring
       side abandons the request and counts it, and the core side acts on
       nothing until it has seen ``req`` low.
     - ``reset_core``, with a ring write pending
   * - S4
     - Lane 0 holds a copy of a row read just after record A was written
       into it. Record B is then packed into the same row and its
       descriptor reaches lane 0, which steps B from its old copy and uses
       bytes that were not yet there.
     - serious (wrong verdict)
     - A held row serves only the descriptors that were visible to the lane
       when the row was read. Any later record needs a fresh read.
     - ``stale``
   * - S5
     - One lane steps a 255-byte record of the head packet while the other
       lanes finish records of later packets. With one result per
       descriptor in a queue of unstated depth, those lanes' queues fill,
       and nothing said how far a lane may run ahead or what the merge may
       take.
     - serious (throughput)
     - Only records that report are queued, 16 deep per lane. The merge
       pops every match of the head packet each cycle, and a full queue
       stops its lane, which bounds its lead to 16 reporting records
       (Sizes and margins, Match queue).
     - ``order``
   * - S6
     - A TAP reset released through a synchronizer on ``tck`` stays asserted
       for two ``tck`` edges after ``trst_n`` rises, and the synchronizer
       itself needs ``tck`` to clear, so the first edges of a test sequence
       are lost.
     - serious (reset)
     - The TAP flops are cleared asynchronously by ``trst_n`` with no
       release synchronizer. The chip holds ``tms`` high at the release, so
       the controller stays in Test-Logic-Reset whichever edge comes first.
     - ``reset_tap``, with an access in the first ``tck`` cycle after the
       reset

The reviewers found the two one-cycle loops and the port budgets closing on
paper, with the DFA step at about 650 ps of the 1,035 ps left after
uncertainty. The specification's own estimate of that loop is about
550 ps.
