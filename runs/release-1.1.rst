Release 1.1
===========

Release 1.1 is commit 523de0f. ``make signoff`` ran on 8 threads in a clean
clone of it, then ``signoff run signoff/pfv.toml --release`` and ``make
handoff`` on the same build. The signoff command was version 1.6d.

A first clean clone, of 3bb4d6b, stopped after the GDS: the abstract's rule
copied the GDS into ``build/handoff`` before any rule had made that folder
(``cp: cannot create regular file 'build/handoff/pfv.gds'``). Runs with
``make -j`` had hidden it, since the UPF rule made the folder first. Commit
523de0f makes the folders in the rules that write into them, and the
release runs above are its. After the release, faf4930 took the tools'
command names of the prerequisite check from ``tools/tools.mk`` instead of
the Makefile; it changes no build result, and CI passed on it.

What changed since 1.0
----------------------

The RTL, the constraints under ``constraints/`` and the layout scripts are
those of release 1.0 (9e898b3), and the rebuilt routed DEF is byte for byte
the one of that release (md5 928ae008d666356f418d4341174ef3a5 in both). What changed is
around it:

* Stuck cells are planted in the DFA SRAM of every lane, over ``reset_tap``,
  ``mbist`` and a DFA memory test that now ends ``reset_core``.
* ``make lane-reads`` runs every bench run with a checker bound into each
  lane that matches its field-buffer reads against the rows its records
  need. It runs in CI and in ``make signoff``.
* The hand-off SDC is self-contained, one file for each mode and corner, and
  the Liberty models cover ``shift`` and ``mbist`` as well as ``func``.
* ``make handoff`` reads its own set back from a copy in another folder, and
  builds a test top that times the copy with its model and flat, and places
  its abstract twice.
* ``make signoff`` and ``make handoff`` check their prerequisites before the
  first stage.
* The integration notes give a copy pitch of 300 um, since 250 um put the
  second copy's pins off their tracks.

Planted DFA cells
-----------------

Only ``reset_tap`` and ``mbist`` tested the DFA group, and two runs cannot
give every lane a run with no cell and a run with each kind alone. So
``reset_core`` now ends with a DFA memory test with cells of its own,
followed by a core reset, after which ``MBIST_STATUS`` must read 0000 (the
interface states it, and nothing had tested it). The bench still has 12
runs. Each run must report exactly its planted lanes, and a mismatch names
them.

.. list-table:: Planted cells per lane (row:bit and the stuck value)
   :header-rows: 1

   * - lane
     - ``reset_tap``
     - ``mbist``
     - ``reset_core``
   * - 0
     - 255:127 at 0
     - 129:64 at 1
     - none
   * - 1
     - none
     - 255:0 at 0
     - 128:31 at 1
   * - 2
     - 170:77 at 1
     - none
     - 0:120 at 0
   * - 3
     - 0:0 at 1
     - 42:99 at 0
     - none
   * - 4
     - none
     - 211:13 at 1
     - 63:8 at 0
   * - 5
     - 85:50 at 0
     - none
     - 255:127 at 1

Each break below was made in a scratch copy of ``rtl/`` and run in the
simulator. The unbroken RTL passes every run.

.. list-table::
   :header-rows: 1

   * - broken copy
     - failing runs
     - message
   * - lane N's DFA fail bit held at 0 (``fail_dfa_q``), each lane alone
     - two runs each
     - e.g. ``MBIST_STATUS 00b1, expected fail bits 00b4; planted but not reported: DFA lane 0``
   * - lane N's comparison against 0, then against 1, left out, each lane alone
     - one run each (12 breaks)
     - e.g. ``00d1, expected 00d8; planted but not reported: DFA lane 1``
   * - lane 4's fail bit set in every test
     - ``reset_tap``, ``ring``, ``mbist``
     - ``00f5, expected 00b4; reported with no planted cell: DFA lane 4``
   * - lane 2's cell also flags lane 3
     - ``reset_core``
     - ``00f9, expected 00d8; reported with no planted cell: DFA lane 3``
   * - MBIST done kept over a core reset
     - ``reset_core``
     - ``MBIST_STATUS 0001 after a core reset, expected 0000``
   * - lane 0's cell also flags lane 3
     - none
     - every run passes (listed in the README)

With release 1.0's plusargs the held-at-0 breaks of lanes 0, 1, 3 and 4
passed every run. Lanes 0 and 3, 1 and 4, and 2 and 5 hold their cells in the
same runs, which is why the last break passes. The breaks ran in the
simulator only, not in Verilator.

Lane reads
----------

A record of length L that starts at byte o of row r needs rows r to
r + (o + L - 1) / 32 of its bank. A record whose first row is the last row
of the record before it shares that copy, but only if it was queued when the
copy was read, as the specification's rule for held rows says. The checker
counts each lane's reads from its load signals and fails a run on a second
read of a row, a read that no queued record needs, or a record released with
a row never read. All 12 runs pass with no fault in any of the 72 lane
summaries, for example in ``order``::

    lane 0, 1503 records, 851 rows needed, 411 shared, 440 read, 0 dropped by reset, 0 pending, 0 faults

Mutant 104 of the sign-off's draw holds bit 1 of the slot index at 1 where
lane 0 looks up ``slot_full_q``. Applied as an edit to a copy of the lane
(lane 0 alone, index 3 read as empty), ``make lane-reads`` failed ``order``,
``reset_core``, ``reset_tap`` and ``stale``::

    lane 0, 1503 records, 851 rows needed, 416 shared, 448 read, 0 dropped by reset, 0 pending, 13 faults
    ERROR: tests/harness/pfv_lane_reads.sv:56: lane 0, cycle 10868: bank 0 row 40 read a second time, its queued records already hold a copy

With the bind line taken out, every run failed for want of the lanes'
summaries. The sign-off's mutants check was tried with the checker as an
extra bench, and 104 still survived: that check simulates a flattened,
renamed netlist that has no lane module for the checker to bind to. The
extra bench was left out, and the mutants figure below is the bench's
alone.

Self-contained hand-off
-----------------------

The hand-off SDC of each mode and corner is the mode's own SDC run in a
separate interpreter whose SDC commands print themselves, so every value is
a number and nothing is sourced. Each port delay has the mean clock arrival
at that corner folded in, as the router measured it on the hand-off SPEF
(``clk`` 258.0 ps at SS and 162.4 ps at FF). The hand-off timing then read
387.6 ps of setup slack at FF in ``func`` and ``mbist`` where 1.0 read 374.8
ps, because the old reference register's late arrival carried the 5% OCV.
Every other figure of the summary is unchanged.

``make handoff-check`` copies the folder to another place, reads every file
for an absolute path or a path into the build folder (text, GDS strings and
PNG text chunks), and runs the folder's ``timing/session.tcl`` from the copy,
with the kit alone, in each mode and corner. With release 1.0's
``pfv_func.sdc`` and ``pfv_common.sdc`` put back as ``func``'s files it
failed::

    paths: sdc/pfv_common.sdc line 2: /opt/signoff/sdc.tcl
    func   SS     setup       68.4      85.0  DIFFERENT
    func   SS     hold        26.8      45.0  DIFFERENT
    compare: 8 of 12 equal
    handoff-check: FAIL

In a fresh session the old SDC leaves the clocks ideal, since it relied on
the flow's session state, hence the different slacks. The check on the
release's own set is below.

Test top
--------

The test top holds one copy between 416 registers of the top, clocked at the
block's mean arrival through ``set_clock_latency``. The Liberty models hold
no OCV: in one session of OpenSTA, clock to ``fs_ready`` read 551.3 ps in the
block with the mode's derates and 525.0 ps without, and the model's table
525.3 ps. So the top
applies the derates to the model's arcs once. A first attempt timed the flat
top in OpenSTA's ``sta`` against models written by the router; the
differences of up to 22.9 ps that it showed came from the two timers' delay
calculators (``sta`` read ``ring_clk``'s mean arrival as 174.1 ps where the
router reads 192.5), so both methods now run in the router.

``top/summary.txt`` of the release's ``make handoff`` (slack in ps; the
largest difference is model minus flat on one port, edge and check, and
the optimism the most by which the model reads more slack than flat)::

     mode  corner  setup model  setup flat  hold model  hold flat  max diff                      at  optimism  reset diff  int setup  int hold
     func      SS        578.4       577.6        73.8       72.9      -2.8  ring_out[5] fall setup       1.7       222.8       68.4      26.8
     func      FF        802.0       801.0        29.2       28.1      -2.7  ring_out[2] fall setup       1.9       145.4      429.9       8.3
    shift      SS       9256.8      9259.6        73.8       72.9      -3.7  scan_out[0] fall setup       2.5       222.8      603.1      26.8
    shift      FF       9621.4      9623.9        29.2       28.1      -4.1  scan_out[0] rise setup       2.6       145.4      845.4       8.3
    mbist      SS        578.4       577.6        73.8       72.9      -2.8  ring_out[5] fall setup       1.7       222.8       68.4      26.8
    mbist      FF        802.0       801.0        29.2       28.1      -2.7  ring_out[2] fall setup       1.9       145.4      516.6       8.3

Each mode pairs 1,615 port paths (1,647 in ``shift``), and none is timed by
one method alone. The worst port hold is ``vd_match[8]`` in every row. The
model's largest optimism, 2.6 ps, sets the 3 ps margin of the integration
notes. Block-internal hold at FF reads +8.3 ps flat in every mode, the
figure of the block's own hand-off timing, and sign-off reads +6.9 ps with
its own extraction. The reset pins' bound (``reset diff``) is the one place
where the model cannot follow: its arcs count from the clock, while the
bound leaves clock latency out. The notes give the latest arrival at each
reset pin from the flat run instead (``rst_n`` 924.7 ps at SS).

The abstract was placed twice side by side at 250 um, the pitch that the
integration notes gave, and failed::

    FAIL signal pins on tracks    838 pin shapes, track pitch across the preferred direction: M5 x 0.0480 um M4 y 0.0480 um
           copy_1/clk on M5: x = 363.2440 is off its tracks

250 um is 0.016 um short of a whole number of 0.048 um M5 tracks. The pins
lie on the block's own tracks, and moving them would change the layout, so
the notes now give 300 um, the least pitch on the bump grid that is a whole
number of tracks. The test top places the copies at 300 um.
``make handoff-top-probes`` showed each of its checks failing on an input
made bad for it (pitch 200 um, half a track off, off the manufacturing grid,
a narrow die, an obstruction on M3 inside the keep-out).

Prerequisites
-------------

With ``PYTHON=/usr/bin/python3``, a Python without matplotlib, ``make
signoff`` stopped before synthesis::

    signoff: missing Python module matplotlib for /usr/bin/python3: /usr/bin/python3 -m pip install -r requirements.txt
    signoff: 1 of 61 prerequisites missing; nothing was built

make signoff
------------

``make signoff`` took 43 minutes, synthesis to GDS and views included, and
passed. The whole sign-off run ended::

    SIGNOFF PASS pfv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` with the same 24 figures as release 1.0. Its
summary lines, with the notes cut short::

    PASS  equiv        6 of 6 items passed, 418 s
    PASS  bench        17 of 17 items passed, 493 s
    PASS  crossings    13 of 13 items passed, 546 s
    PASS  slack        63 of 63 items passed, 775 s
        note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeram_256x128 are estimates
    PASS  power        5 of 5 items passed, 1197 s
    PASS  coverage     3 of 3 items passed, 1291 s
    PASS  ir           2 of 2 items passed, 1490 s
    PASS  drc          3 of 3 items passed, 1903 s
        note: the deck ran on 90 of the die's 450 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 1987 s
    PASS  mutants      2 of 2 items passed, 2111 s
        note: survivor 97 (control): rtl/pfv_ring_port.sv:199: bit 22 of 'count_opened + {31'd0, ev_opened}' stuck at 0
        note: survivor 104 (control): rtl/pfv_lane.sv:221: g_lane[0].u_lane.tail[1] stuck at 1 as the condition of 'slot_full_q[tail]'
    PASS  goals        3 of 3 items passed, 0 s
      bench_stream_gbps 239.93 (at least 239)
      die_area_um2/min 43614 (at least 43000)
      die_area_um2/max 43614 (at most 43800)

The bench's 12 runs took 12.0 s together in Verilator. Coverage reached
1,206 of 1,206 lines and 550 of 550 branches, and the mutants 30 of 30 and
18 of 20. The project's own scripts passed on the routed netlist::

    scan shift: 8 passed, 0 failed
    reset: 6 passed, 0 failed        (RTL and netlist, no control output unknown)
    VDD  1.91% at 1x, 2.38% at 1.25x  PASS
    VSS  2.07% at 1x, 2.59% at 1.25x  PASS
    PASS  SLVT share                 <= 28%               4.4% (3235 of 72784)
    PASS  automaton lanes            6 to 10              6 (fakeram_256x128)
    PASS  peak workload lane steps   >= 5.975 a cycle     6.000 a cycle
    lane reads: 72 lane summaries over the 12 runs, each with 0 faults

.. list-table:: Figures against release 1.0
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS, hold at FF
     - +86.6 ps, +6.9 ps
     - +86.6 ps, +6.9 ps
   * - power at TT, peak workload
     - 65.04 mW
     - 65.04 mW
   * - drop at 1.25x, VDD and VSS
     - 2.38%, 2.59%
     - 2.38%, 2.59%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - bench runs, Verilator, together
     - 12.9 s
     - 12.0 s

Release run
-----------

``signoff run signoff/pfv.toml --release -j 8 --out build/signoff_release``
took 38 minutes on the same build and passed, with its record check against
the ``runs/signoff.csv`` that ``make signoff`` had just written::

    PASS  equiv        6 of 6 items passed, 267 s
    PASS  bench        17 of 17 items passed, 607 s
    PASS  slack        63 of 63 items passed, 877 s
    PASS  coverage     3 of 3 items passed, 983 s
    PASS  ir           2 of 2 items passed, 1772 s
    PASS  gatesim      24 of 24 items passed, 2069 s
    PASS  drc          3 of 3 items passed, 2099 s
        note: the deck ran on 90 of the die's 450 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2266 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS pfv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``make signoff``, and nothing stands in
``signoff/pending``.

Hand-off
--------

``make handoff`` took 1.5 minutes, since it took the voltage files of
``make signoff``. Its manifest lists 40 files, and its read-back passed::

    paths: 41 files read, 0 with a path outside the folder or a fault
    func   SS     setup       68.4      68.4  same
    func   FF     hold         8.3       8.3  same
    compare: 12 of 12 equal
    handoff-check: PASS

Its timing summary reads setup +68.4 ps at SS and hold +8.3 ps at FF in
every mode that has them, with the router's extraction, and ``func`` and
``mbist`` setup at FF +387.6 ps. The drop is VDD 2.38% and VSS 2.59% at 1.25
times peak power, and the maps equal ``images/ir_VDD_release.png`` and
``images/ir_VSS_release.png`` of release 1.0, since the layout and the
activity are the same. The test top and the abstract gave the figures above.
The layout picture is ``images/routed_second_pass.png``, unchanged.

What was not run
----------------

* The deck ran on 90 of the die's 450 windows in both sign-off runs, as the
  command chooses, and no other seed was drawn.
* No [[fault]] entry is configured, so the sign-off's faults check had
  nothing to plant. The project's own new checks were each seen to fail on a
  bad input: the DFA breaks and lane-read mutant above, the read-back with
  1.0's SDC, the abstract probes, and the prerequisites without matplotlib.
* The DFA breaks and mutant 104, applied as an edit to a copy, ran in the simulator only,
  not in Verilator, and the hand mutant reads slot index 3 as empty, which
  is one reading of the sign-off's out-of-range lookup.
* The lane-read checker's faults for a read before its record was queued,
  a read that no record needs and a record that never reached the fetch head
  were never seen to fire.
* The test top has no wires of its own and clocks its registers at an ideal
  latency. Copies one above the other were not placed, so that pitch rests
  on arithmetic.
* The model's lack of OCV was read once, on ``func`` at SS in OpenSTA, not
  for every model.
