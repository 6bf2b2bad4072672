=============
Design review
=============

Before any design work the plan was reviewed, by reading only, by reviewers
who had no part in it and were given only the requirements and the plan. They
worked concrete cases through it and reported the faults they could show
(R1 to R13). A second review then worked six further cases through the fixed
plan (S1 to S6). The walker's later throughput change, which replaced the
wait at each record start by reservation and release queues, was reviewed
the same way from the plan alone (W1 to W5), and so was ECO 1, the
checkerboard background of the memory test, from the specification and its
ECO section alone (E1 to E13). ECO 2, the metal-only fix of row E8, was
reviewed from the requirements, the interface specification and its ECO
section alone (F1 to F8). The eight-lane derivative ``pfv8`` was reviewed
from the requirements, the specification, the interface specification and
the specification's section on the derivative (D1 to D5). ECO 3, the four
repairs of release 1.4 and the timing of ``scan_en`` in shift, was reviewed
from the requirements, the interface specification and the specification
alone (G1 to G17). Every row below was fixed in the documents or answered
with a reason, except the rows marked open. Run names are the testbench runs
listed in the specification (*Sailfish-PFV specification*, Verification).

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
     - Lanes read either bank, so no hand-over is awaited. While the order
       queue has fewer than eight free entries the walker takes no beat,
       since its registered ``fs_ready`` cannot see ``fs_sop`` in advance.
       Every queued packet but the open one is closed with all its records
       written, so the queue drains without a further beat and the packet in
       progress completes.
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
       in per-lane match queues, so the order queue itself no longer binds.
       Behind a 255-byte record the block carries close to the offered rate
       when the queries' labels go to other lanes. When they go to the same
       lane as the long record, that lane's 16-deep descriptor queue fills
       and the accepted rate is 0.128 packets a cycle (Sizes and margins,
       Order queue).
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
     - A kept record's lane mask waits in the walker's reservation queue
       until every lane it names has room, and reservations are sent in
       record order. The walker goes on placing records, and each
       descriptor leaves only after its own reservation, matched by ticket,
       so a full lane queue stops the walker a few records later, when its
       release queue is full. Lanes read either bank, so the queues always
       drain.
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
     - One fixed accepting state per rule group makes ordinary word lists
       match wrongly. With group 3 = "ad" and "ads", both words must end in
       state 195, and the 's' that leads from "ad" to "ads" must then loop
       on 195, so "adss" matches too.
     - serious (function)
     - Each lane has a ring-loaded accept map that assigns states 192 to 255
       to groups, with a report bit and a group for each state.
     - ``ring``, with reporting, silent and shared-group entries
   * - S2
     - The reset synchronizer's asynchronously asserted output fed the
       synchronous reset of every flop, including those around the tables
       that must survive a core reset. At the edge where it falls, a table
       write's address flops can take the reset while its enable flop misses
       it, and the write lands on the wrong row.
     - serious (reset)
     - Two more ordinary flops follow the reset synchronizer and feed the
       internal resets, which are therefore synchronous at assertion and
       release. The asynchronously asserted signal only gates the ports.
     - RTL structure. The testbench cannot show a timing race, so the fix is
       structural and is checked by reading the netlist's reset nets.
       ``reset_core`` and ``reset_ring`` exercise it.
   * - S3
     - A core reset while the ring side holds ``req`` for a table write.
       The core side comes out of reset, sees ``req`` still high and
       performs the write late, or the ring side waits for an ``ack`` that
       the reset cleared and the ring port hangs.
     - serious (reset)
     - Each domain's reset state crosses to the other through a
       synchronizer. The sender drops its request, and the receiver acts on
       no request until it has seen it low. From release 1.4 a core reset
       also sets a reset flag that the ring side must answer, through a
       synchronizer each way, before the core side re-arms. A core reset far
       shorter than a ``ring_clk`` period therefore still makes the ring side
       give the request up. Release 1.3 relied on the armed flag for such a
       reset, which let a write counted as abandoned be performed.
     - ``reset_core``, with a ring write pending; ``write_cut`` (carried by
       ``ring``), which fails on release 1.3 and on the reset flag's probe
       (``make eco3-probes``)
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
       lanes finish records of later packets. Their small result queues, one
       result per descriptor, fill behind the unreleased packet and stall the
       verdict port.
     - serious (throughput)
     - Lanes publish their oldest outstanding packet and queue only matches.
       A match queue of 16 per lane bounds how many matches can wait behind
       an unreleased packet, and a further match stops that lane until the
       merge drains it, without loss (Sizes and margins, Match queue).
     - ``order``
   * - S6
     - The synchronizer on ``trst_n`` holds the TAP in reset for two ``tck``
       edges after ``trst_n`` rises, so the TAP ignores the first two edges
       of a test sequence.
     - serious (reset)
     - The TAP's asynchronous clears come from ``trst_n`` directly, with no
       release synchronizer. The chip holds ``tms`` high at the release, so
       the controller stays in Test-Logic-Reset whichever edge comes first.
     - ``reset_tap``, with an access in the first ``tck`` cycle after the
       reset
   * - W1
     - Read as the plan stated it, the row hold counts the rows queued and
       those of the operation in W4, but not those of an operation in W5. A
       pass that ends record A in rows 0 and 1 and starts record B in row 2,
       a pass that fills row 2, and a packet end that ends B in row 4 and
       cuts record C in row 5 then put a third row into the two-row queue,
       and a row is lost.
     - serious (wrong verdict), in the plan's text
     - No operation stands between W4 and the queue. The W4 operation's rows
       enter the row output register and the queue at the end of its own
       cycle, so the hold counts every row that is decided and not yet
       written. The plan now says so. The queue depths had no check, so a
       check now binds bounds on all three walker queues into the RTL for
       every bench run. Every run stays within them, and reaches 4, 4 and 2
       in most runs.
     - ``make walker-bounds`` (in CI), every run
   * - W2
     - The plan put the same-lane rate of the order case at 0.128 packets a
       cycle and the other-lane rate close to the offered rate. If every
       long record goes to one lane, that lane steps 255 bytes for every 32
       packets, which caps both at 32/255 = 0.125 packets a cycle, and lower
       once the labels add their bytes.
     - minor (documentation)
     - The plan now derives the bound and gives the measured rates of the
       ``order`` run, which turns the long record's lane every 32 packets.
     - ``order`` (0.066 and 0.196 packets a cycle)
   * - W3
     - Back-to-back kept records for one lane, each a zero-length record in a
       one-byte beat, let a reservation leave only every other cycle, so the
       unsent reservations grow until the release hold stops the walker at
       half a beat a cycle. The interface promised one beat a cycle for any
       beat with at most one record start.
     - minor (throughput)
     - The interface now qualifies the promise. A lane takes one reservation
       every other cycle, and such a stream is far from any workload the
       requirements name.
     - ``order``, asserting half a beat a cycle for one lane in every beat,
       and one beat a cycle with the equal verdict latency of every lane
       when the lane turns from beat to beat
   * - W5
     - The interface said that a beat with k record starts costs k cycles.
       Kept starts in one beat share its type and name the same lanes, so
       their reservations leave every other cycle, and a stream of two kept
       15-byte records a beat took 2.9 cycles a beat, with the release hold
       on every third cycle.
     - minor (throughput)
     - The interface now gives about 2k - 1 cycles for k kept starts. The
       peak workload has at most one record start a beat.
     - ``order``, asserting 2k - 1 cycles a beat for two and three kept
       starts a beat (1/3 and 1/5 beats a cycle)
   * - W4
     - The depths of the write, reservation and release queues rest on the
       hold conditions alone, with no assertion, so an overflow would show
       only as a wrong verdict.
     - minor (verification)
     - Bounds on all three are checked at every cycle of every bench run on
       the RTL.
     - ``make walker-bounds`` (in CI)
   * - E1
     - The first ECO section ran the checkerboard pass last. Its final
       read-0 element leaves every table word at 0xAAAA... or 0x5555... and
       every DFA row alike, while the interface says that a run clears them.
       A ring master that rewrites only the entries it uses then keeps
       records of unused types with lane and root bits set.
     - serious (function)
     - The checkerboard pass now runs first and the solid pass second, so a
       run ends with a solid read-0 and cleared memories, at the same length.
     - ``mbist`` and every bridge run, on RTL and netlists, with the tables
       reloaded after each run; the specification's ECO section
   * - E2
     - The ECO section said that the 1.1 scan patterns stay valid. The chains
       keep their length, but scanned flops that read the new logic
       (``test_bit_q``, the engine state, the fail flags) capture other values
       once ``checker_q`` is set, so 1.1 patterns can fail a good die.
     - serious (test)
     - The engine uses ``checker_q`` only while ``test_mode`` is 0, so in test
       mode every scanned flop captures its 1.1 function and the wrappers'
       ``test_checker_q`` load 0 on each shift clock.
     - ``make eco-capture``: the routed 1.1 and ECO netlists, ``test_mode`` = 1,
       every 1.1 endpoint equal by simulation (fails with ``test_mode`` = 0)
   * - E3
     - Every planted fault was a stuck cell, which the solid pass finds, so
       a checkerboard that inverts nothing passed every run.
     - serious (verification)
     - The SRAM models take planted bridges between two adjacent bits of a
       row, read as their AND or their OR, and the bench expects exactly the
       planted lanes and banks to fail. The same runs on the frozen RTL report
       nothing.
     - the bridge runs of the ECO's testbench; ``make eco-bridges-frozen``
   * - E4
     - The ECO stage clocked a new register from the nearest register of the
       same clock. A lane register behind a clock gate that is off during
       the test would leave that wrapper's ``test_checker_q`` at 0, and its
       lane would test stripes and pass.
     - serious (ambiguity)
     - ``flow/eco.tcl`` takes the nearest register whose clock comes from the
       same source as in the new netlist (the ``clk`` port for all 11), and
       stops if there is none.
     - the bridge runs on the final netlist (``gatesim``), with a bridge in
       every wrapper over the runs
   * - E5
     - The ECO section said that MBIST would show a stuck new register.
       A wrapper's ``test_checker_q`` stuck at either value gives stripes on
       the write and the compare side alike and passes.
     - minor (test escape)
     - The text now lists which stuck faults of the 11 registers MBIST shows
       (only ``checker_q`` stuck at 1, as a run that never ends).
     - none; listed as open
   * - E6
     - Whether fail flags clear at each group start or only at the run
       start, and whether done waits for the last pass, was not stated.
     - minor (ambiguity)
     - The specification states that the flags clear only at the start of a
       run and collect both passes, and that done follows the last group's
       solid pass.
     - ``mbist``, whose planted cells are found by both passes
   * - E7
     - The interface still gave solid backgrounds and about 4,500 cycles.
     - minor (documentation)
     - The interface gives both passes, their order, the pattern and the
       lengths of each group.
     - the interface specification, Memory BIST
   * - E8
     - After a core reset, done stays 1 on the ``tck`` side for up to two
       ``tck`` edges while the fail bits have already cleared, so a capture
       in that window reads a pass. This is the 1.1 behaviour.
     - minor (crossing)
     - ECO 2 shows done only while the engine's done and both stages of the
       core reset are also set, so done reads 0 from the assertion of
       ``rst_n`` (and from a start) until a new run ends.
     - the status sequence of ``reset_core`` (``+status_reset``), which
       fails on the 1.2 RTL and on broken copies of the fix; the
       specification's ECO 2 section
   * - E9
     - A start during a run leaves no trace, and the longer run widens the
       window in which a procedure timed for 1.1 restarts into a running
       test.
     - minor (procedure)
     - The interface says that a start counts only after done has been read
       as 1, and that the status does not show which groups ran.
     - the interface specification, Memory BIST
   * - E10
     - "Adjacent" is logical. With a column mux the physical neighbours of
       a cell lie in other words, which the SRAM models do not show.
     - minor (coverage claim)
     - The specification calls the pattern a logical background.
     - none possible with these models
   * - E11
     - The ``cells_added`` derivation counted the 19 ties twice.
     - minor (targets)
     - Corrected to 1,801 patch cells, 209 spares, 19 ties and up to about
       550 repair buffers.
     - the ECO sign-off's ``cells_added`` figure
   * - E12
     - The spare reach of about 47 um was wrong near the north-east corner,
       and six grid points fell on macros, which would scatter their groups.
     - minor (flow)
     - A grid point on a macro moves to the nearest point outside it before
       legalization, and the integration notes give the farthest distance
       from the legalized places.
     - the integration notes' list of spare cells
   * - E13
     - Nothing said how the equivalence check pairs the new registers.
     - minor (flow)
     - The patch keeps the copy's register names for the 11 new registers.
     - the ECO sign-off's ``equiv`` check
   * - F1
     - The first ECO 2 text gated the fail bits with the new done as well.
       That done falls asynchronously to ``tck`` at a reset, so one capture
       could take bit 0 from before the fall and a fail bit from after it,
       reading 0x0001 for a failing die.
     - serious (crossing)
     - The fail bits keep the 1.2 gating by the synchronized done, which
       changes only on ``tck`` edges, and only bit 0 takes the new done. A
       capture in the first three ``clk`` cycles after ``rst_n`` may show old
       fail bits with done at 0, and the interface says so.
     - the specification's ECO 2 section, crossing argument; the timed paths
       of ``make eco2-paths``; not simulated (no delays in the bench)
   * - F2
     - With a ``rst_n`` pulse shorter than one ``clk`` period, the port gate
       rises again on the second ``clk`` edge, one edge before the engine
       clears done and the fail bits, so done reads 1 after the reset and
       meets the clearing edge unguarded.
     - serious (function)
     - done is also gated by the internal reset, which is low from the
       second edge to at least the fourth, so it reads 0 from the assertion
       onwards for any pulse width. From release 1.4 the port gate is a
       register that stays low until the fourth edge as well, so either term
       alone holds done at 0.
     - the status sequence of ``reset_core`` (pulses shorter than a ``clk``
       period), and on release 1.3 its probe without the internal reset
       (``make eco2-probes``). On 1.4 a probe that removes one of the two
       terms would pass, since the other holds done
   * - F3
     - The ordering rests on delays that no constraint held: the new paths
       from the core to ``tck`` were unbounded, and the crossings had no
       entry.
     - serious (crossing)
     - ``constraints/pfv_eco2.sdc`` bounds the paths from ``done_q`` and both
       reset stages to ``tck`` to one core period, as the fail bits' are, and
       ``rst_n`` to the port gate is bounded already. The asynchronous clear
       arc of the port gate is not a timed path, and its Liberty delay is
       small against the two periods of margin. The sign-off configuration
       lists the new crossing with its reason. From release 1.4 the port
       gate is the register ``gate_q``, which ECO 3's constraints bound in
       the same way.
     - the sign-off's ``timing`` and ``crossings`` checks; the paths in the
       release record
   * - F4
     - The port gate net also drives the ``fs_ready`` and ``vd_valid`` gates
       at opposite edges, and rerouting it whole can cost their output
       budgets, which no resizing can recover in metal.
     - serious (layout)
     - The mapping takes each carrier nearest the spare group, and the
       record compares the worst setup and hold slack through every rerouted
       net before and after the change, in every mode at SS and FF.
     - ``make eco2-paths``; the sign-off's ``timing`` check
   * - F5
     - No directed test reproduced the failing case, and a monitor on random
       captures rarely lands near a reset.
     - serious (procedure)
     - The status sequence of ``reset_core`` resets the core during a run,
       after a failing run and after a passing one, with pulses shorter than
       a ``clk`` period, short and long, and captures between the first
       ``clk`` edges and on each of the next ``tck`` edges. It fails on the
       1.2 RTL and on each broken copy. The monitor accepts the last status
       only in the first three ``clk`` cycles after the assertion. Races
       below a ``clk`` period are argued from timing, not simulated.
     - ``reset_core`` on RTL and on the routed ECO 2 netlist (the
       sign-off's gate simulation); ``make eco2-probes``
   * - F6
     - The text said the synchronizer's second stage trades an inverter load
       for a NOR2 load, which is not what the mapping does.
     - minor (documentation)
     - The section now names the gated net and the loads that gain a
       branch.
     - the specification's ECO 2 section
   * - F7
     - The mapping is checked by simulation only.
     - minor (procedure)
     - The sign-off's ``equiv`` proves the routed netlist against the
       resynthesized copy, and ``rtl`` against the patched RTL.
     - the sign-off's ``equiv`` and ``rtl`` checks
   * - F8
     - "A violation would be listed" let an antenna error stand.
     - minor (procedure)
     - A violation is fixed by a higher layer or another group first, and
       listed only if neither serves.
     - the stage's antenna check and the sign-off's ``antenna`` check
   * - D1
     - At about 193 um of height the DFA row spans y = 110 to 194 um, and
       VDD's worst span runs from its row at 125 um to the north edge,
       inside that row, the heaviest load. The section said each rail's
       worst point moves away from the row and sized VSS at 1.2 times VDD.
       Scaled from release 1.3, VDD would drop about 23 mV (3.3%) against
       16.8 mV.
     - serious (power grid)
     - The section now puts VDD's span over the DFA row. The floorplan
       script scales each net's M9 width from release 1.3's measured VDD
       drop by its span squared and the block's power density, 1.78 times
       for VDD and 2.08 for VSS, with VSS's span at the south edge.
     - the sign-off's power and drop check on ``pfv8`` in its first full
       pass, each rail against 16.8 mV, with the worst point
   * - D2
     - Four DFA pairs at the six-lane spacing need 265.5 um, and only 244 um
       lie west of the keep-out and its gap, so the east pair would land in
       the keep-out.
     - serious (floorplan)
     - The pairs stand back to back, 1.08 um apart, each with its 16 um
       channel inside it, and the row runs from x = 42.9 to 244.0 um. Lane logic stays in its own pair's
       channel. The section gives the row.
     - ``make pfv8-place`` with the placed check (keep-out, macros, pins)
       and the floorplan picture of the first pass
   * - D3
     - The section gave both about 188 um and about 193 um of height, from
       ``pfv``'s first synthesis at eight lanes, which has neither ECO.
     - serious (derivation)
     - The outline comes from ``pfv8``'s own first synthesis (73,997 cells,
       13,158 um\ :sup:`2`): 274.32 x 194.40 um at 53.2%. Spans, row fit and
       bump rows follow from that one outline, and it is derived again at
       RTL freeze.
     - ``make pfv8-floorplan`` (its plan summary) and ``make pfv8-targets``
       at the freeze
   * - D4
     - In ``pfv8`` the status reads ``u_mbist.done_q``,
       ``u_rst_core.port_q`` and ``u_rst_core.out_q`` through logic into the
       ``tck`` capture. Without release 1.3's one-period bounds a slow reset
       tree in the larger block could let a capture take done at 1 with fail
       bits already cleared.
     - serious (crossing)
     - The bounds and their reason stand in the constraints of release
       1.4, ECO 2's and ECO 3's bound on the port gate's register, which
       each of ``pfv8``'s modes sources, and in the crossing entry of its
       sign-off configuration. The section says so.
     - the sign-off's ``crossings`` and timing checks on ``pfv8``, and the
       ``reset_core`` run with the status sequence and its monitor
   * - D5
     - A chip that compiles release 1.3 and ``pfv8`` together gets the
       shared units twice. Nothing gave ``pfv8``'s ring load time (2,345
       frames, 234.5 us) or its hand-off.
     - serious (integration)
     - Shared units have one text and are compiled once, and every unit
       that differs has its own name. The section gives the ring load. The
       hand-off views and integration notes come with the release.
     - ``make pfv8-together``, a compile of both blocks with the shared
       units once; the hand-off at release (not yet run)
   * - G1
     - A core reset just after the core side acknowledges a ring read of
       STATE. If the reset cleared the read data, the ring side would answer
       0x00, a value STATE never holds.
     - serious (reset)
     - No fault. The core side's read data has no reset and loads only
       through a clock gate in DECODE for a read of space 0, and no new
       request is taken until ``req`` is low, so the answer holds through
       the reset. The specification (Resets, Ring node) and the interface
       now say so, where they implied that every core flop resets.
     - reading the RTL. No bench run places a core reset there.
   * - G2
     - A short ``ring_rst_n`` pulse restarts the parser in mid-frame, and a
       data byte with bit 7 set and this block's ID starts a write that was
       never sent. The 20 idle bytes after the release do not stop it.
     - serious (reset)
     - No RTL change, since a header guard would be a new feature. The
       interface (Dropped frames) and the integration notes (Resets) require
       ``ring_rst_n`` of the master and of every copy to assert together,
       and the master to send only idle bytes from the assertion until at
       least 20 idle bytes after the release, leaving a cut frame
       unfinished. Every copy's ``ring_out`` is idle in reset, so no tail
       survives.
     - none run
   * - G3
     - A ring reset of one copy alone turns the bytes passing it into 0x00,
       and the copies after it perform those frames with wrong data.
     - serious (reset)
     - No fix, since a check byte would change the frame format. The
       interface and the integration notes state the effect and that the
       chip resets the whole ring together. A chip that resets one copy
       alone reloads that copy and every copy after it, because rewriting
       the frames in flight (28 byte times before the assertion until the
       release) cannot undo a write that a cut header lets a parser invent.
     - none run
   * - G4
     - A ``CONTROL`` write with enable = 1 waits through an MBIST run and is
       performed at its end, so ``fs_ready`` rises over cleared tables.
     - serious (function)
     - No RTL change (a new feature). The interface (Memory BIST, Where
       requests meet) and the integration notes state it, and that the
       tester starts a run only while the ring master is quiet, or the
       master clears enable and reloads the tables after every run.
     - none run
   * - G5
     - ``write_cut`` requires ``fs_ready`` to stay low, which fails on a
       correct design when the pulse comes after the write was performed.
     - minor (test)
     - No fault in the bench. It counts ``fs_ready`` only from the fall of
       ``rst_n``, so a write performed before the pulse may raise it, and it
       requires ``CONTROL`` to read 0 afterwards. The Tests table now says
       so.
     - ``write_cut`` (carried by ``ring``) on release 1.4, and failing on
       1.3 and on the reset flag's probe (``make eco3-probes``)
   * - G6
     - ``scan_en`` is constrained against ``clk`` but drives chain 7 on
       ``ring_clk``, so a slow path there might pass untimed.
     - minor (timing)
     - No fault. The common constraints keep paths between the clocks in the
       analysis, so these are timed ``clk`` to ``ring_clk`` paths, both
       clocks at 10 ns in shift. The specification (Scan enable timing)
       says so.
     - the sign-off's timing check in ``shift``, with the figure in the run
       record *Release 1.4*
   * - G7
     - A ``trst_n`` a few ns after the Update-DR that writes a start clears
       the groups before the engine samples them. The run then tests no
       group, stops the stream and clears enable.
     - minor (function)
     - No fix, since a TAP reset in the start window is a tester error. The
       interface and the integration notes give the window (about five
       ``clk`` cycles) and its outcomes, and the master then reloads and
       sets enable.
     - none run
   * - G8
     - The ring side runs on for two ``ring_clk`` edges after
       ``ring_rst_n`` falls. A write whose B19 is taken in them is never
       raised, since its request would come two edges after B19 and the
       third edge clears it. A write request due on the first edge is still
       raised, and the core side performs it if it sees ``req`` before the
       ring reset.
     - minor (reset)
     - Open weakness, present since release 1.0 and outside ECO 3's four
       repairs. The interface states the window (Resets, Where requests
       meet). Such a write was sent whole before the reset, and the master
       sends it again afterwards, which gives the same state.
     - reading the RTL. No bench run places a ring reset there.
   * - G9
     - A write that completes just after ``rst_n`` falls is raised and then
       abandoned and counted, where the interface said it waits.
     - minor (documentation)
     - The interface (Where requests meet) and the specification give the
       boundary. A write whose B19 is taken on the first ``ring_clk`` edge
       after the fall can be raised, and is then abandoned, counted and not
       performed. The review's three cycles are more than the RTL allows.
     - reading the RTL. None run.
   * - G10
     - A read soon after the ring side answers the core's reset flag goes
       unanswered, though the interface put the boundary at that answer.
     - minor (documentation)
     - The row now runs until the ring side sees the core ready again,
       which the Ring-to-core handshake puts at about six to ten
       ``ring_clk`` cycles after ``rst_n`` rises.
     - none run
   * - G11
     - The ECO 3 text limited the three-cycle status allowance to a capture
       on the edge of the assertion, but done at 0 with the last fail bits
       can be captured anywhere in those three cycles.
     - minor (documentation)
     - Reworded. Only the last result whole is now limited to that edge,
       and the allowance stays as the interface gives it.
     - the status sequence of ``reset_core`` and its monitor
   * - G12
     - The crossing table left out the unsynchronized reads behind bit 0 of
       MBIST_STATUS.
     - minor (documentation)
     - A row gives ``done_q``, the core port gate and the internal reset
       into ``u_tap.dr_q[0]``, with their one-period bounds.
     - the sign-off's ``crossings`` check, whose entry names the same three
   * - G13
     - ``make eco3-probes`` runs ``tap_update`` on release 1.3's text, which
       ``pfv8``'s TAP does not have, so that run passes and the target
       fails.
     - minor (test)
     - ``pfv8``'s release 1.3 run takes the shared units of 1.3 with
       ``pfv8``'s own units, its TAP changed back by
       ``pfv8_tap_rising.patch``, which stands for a TAP that ``pfv8`` never
       had at 1.3.
     - ``make eco3-probes``, in which every carried test fails on that copy
   * - G14
     - ECO 3's targets and frozen table checked neither cell sizes nor the
       grid on M8 and M9, so an upsized start cell or a changed strap would
       pass.
     - minor (test)
     - The sign-off configuration has a ``cells_resized`` goal of 0, and the
       frozen table keeps every wire and via on V7 to M9. The keep-out below
       M8 is not checked by the frozen table or by any other ECO 3 check.
     - the sign-off's ``frozen`` check and goals. Neither was seen to fail on
       a deliberately changed database.
   * - G15
     - The statements of ``mbist_open``, ``tap_update``, ``reset_short`` and
       the run with no group can be read more than one way.
     - minor (documentation)
     - The interface now says that a run with no group sets done after the
       stop and the fixed steps, not at once. The Tests table gives each
       test's bound and the port or register at which it is seen.
     - the four tests as the table states them
   * - G16
     - The ECO stage text moved a clock pin to the net of a register
       already on the falling edge, which a falling-edge cell on the true
       ``tck`` net satisfies without moving a rising-edge master's edge.
     - minor (documentation)
     - The specification now says what ``flow/eco_clocks.py`` does. It
       matches the source and the inverter polarity of the clock net, and
       stops when no routed register has that polarity.
     - the sign-off's ``equiv`` check against the copy, and ``tap_update``
   * - G17
     - The specification gave the TAP ports half of the 10 ns shift period,
       the interface 10 ns, with ``tck`` at 20 ns in shift.
     - minor (documentation)
     - The specification (Port margins) now gives the TAP ports 10 ns in
       shift, as the interface and the shift constraints do.
     - the sign-off's timing check in ``shift``

The review of the walker change also asked nine questions where the plan's
text could be built more than one way. All were answered from the RTL, with
checks bound into scratch copies of it across every bench run and a
walker-only stimulus, none of which is kept in the repository. Each release
entry latches its reservation and its rows, one operation carries at most one
packet close, lanes report a descriptor to the merge two cycles before its
packet's close arrives, packet opens reach the order queue from W0 and leave
four entries of the reserve spare, a table write held by an MBIST start never
holds the walker, and the lane mask has exactly LANES bits. The bank hold
also holds zero-length records and records that would fit in the current row,
as the plan's hold table says, which costs throughput only. One answer showed
the fault in row W5.

The reviewers found the two one-cycle loops and the port budgets closing on
paper, with the DFA step at about 650 ps of the 1,035 ps left after
uncertainty. The specification's own estimate of that loop is about
550 ps.
