Release 1.2
===========

Release 1.2 is commit be6851f, ECO 1 on the routed database of release 1.1,
with its hand-off set from 690300b.
``make signoff`` ran on 8 threads in a clean clone. It rebuilt the 1.1
database from the frozen RTL and scripts, made the ECO and the hand-off
views, and ran the sign-off command on both configurations and the project's
scripts on each. Then ``signoff run signoff/pfv_eco1.toml --release`` and
``make handoff`` ran on the same build. The signoff command was version 1.6d.

``make signoff`` ran 90 minutes and passed. The base configuration gave
SIGNOFF PASS (28 checks) with 1.1's figures, since its routed DEF is byte for
byte 1.1's. The ECO configuration gave SIGNOFF PASS (29 checks, its goals
included): setup +71.8 ps at SS, hold +7.0 ps at FF, 65.13 mW, drop 2.39%
and 2.59% at 1.25 times, 2,087 cells added, 883 removed, none moved.
``signoff run signoff/pfv_eco1.toml --release`` then gave SIGNOFF PASS with
30 checks, the record check against the ``runs/signoff.csv`` that ``make
signoff`` had just written included.

``make handoff`` first failed its own read-back on that build: ``spares.txt``
named its source by a build path (``paths: spares.txt line 1:
build/eco/route/eco_cells.txt``). Commit 690300b drops the path from the
list, and ``make handoff`` at 690300b on the same build passed: 42 files
read with no outside path, 12 of 12 worst slacks equal from the copy, the
abstract's 421 pins equal to those of an abstract of the 1.1 database, and
the two copies at 300 um legal. The test top reads the model at most 4.1 ps
from flat and never more than 2.6 ps optimistic, as for 1.1, and flat
block-internal hold at FF is +8.4 ps. The hand-off's own timing, on the
router's extraction, reads +53.5 ps of setup at SS where sign-off reads
+71.8 ps, the same 18 ps of pessimism as in 1.1.

The change
----------

The memory test marched solid words only, so a short between two adjacent
bits of a word passed it. ECO 1 marches each group twice, first with a
logical checkerboard and then with solid words, which leaves the memories
cleared as before. The engine gets ``checker_q``, which acts only while
``test_mode`` is 0, and each SRAM wrapper a registered copy,
``test_checker_q``, that inverts the odd bits of the test word and of the
compare. A run takes 9,023 cycles instead of 4,519. The patch in ``eco/``
also carries the testbench: bridges between adjacent bits, read as their AND
or OR, in the SRAM models, and new plants so that no lane's faulty runs lie
within another's.

The ECO stage
-------------

``make eco`` applies the patch to a copy, synthesizes it, compares the copy's
netlist with the routed 1.1 netlist (``flow/eco_patch.py``) and runs
``flow/eco.tcl`` on the routed database:

.. code-block:: text

   old netlist: 189775 instances, new netlist: 62107 instances
   endpoints: 24870 in the routed netlist, 731 changed; 11 registers added
   patch: 1801 cells added (11 registers), 883 cells removed, 718 gates rewired in place, 745 pins moved
   check: 0 of 24881 endpoints of the new netlist differ in the patched one (8192 patterns, and the leaves of rebuilt logic)
   router_violations 0, cells_added 1801, cells_removed 883, spare_cells 228, start_cells_moved 0, nets_touched 3457

The ECO stage took under three minutes on 8 threads. It placed the 1,801 new
cells with every start cell locked, clocked the 11 new registers from the
leaf nets of their nearest neighbours on ``clk`` (0.3 to 4.2 um away), placed
19 spare groups, repaired the new logic, rerouted the touched nets and
refilled the gaps. The routed DEF of the base is byte for byte that of 1.1
(md5 928ae008d666356f418d4341174ef3a5), and the ECO's DEF was the same
in the working build and in the clean clone (md5 147bb8040d421e7dca592c015ce4d0fd).

.. image:: images/eco1_cells.png
   :width: 600

Decisions on the way
--------------------

Each of these came from a run that failed or from the review, and the fix
went into the next run.

* The first layout cleared fill only in a box around each new cell's target.
  The targets of the comparator cells lie at the macros' pin edges, inside
  the halos, so 815 cells moved over 12 rows to find a site. The stage now
  removes all fill first and fills the gaps again before the detailed route.
* In that run six start cells moved by one site: repair legalized its new
  buffers while the start cells were only dont-touch. The start cells now
  stay locked from the first legalization to the end of repair.
* The sign-off's power and drop checks stopped on the first full run
  (``net g_lane\[2\].u_lane.u_dfa.test_checker_q$_DFF_P_ not found`` in the
  SPEF): new registers were created with plain brackets in their names,
  which the DEF reads as bus bits. They are now escaped as the start cells'
  are.
* The spare flops' clock pins were left open (``structure`` failed on 19
  undriven pins); every input, the clock included, is now on the group's
  tie net. An ``[[allow]]`` entry for the spares failed ``structure`` because
  nothing matched it, and was taken out.
* The review (E1) showed that running the checkerboard last left the table
  and DFA rows in the checkerboard. The checkerboard now runs first. It also
  showed (E2) that scanned flops reading the new registers would capture
  other values in test mode, so ``checker_q`` now acts only with
  ``test_mode`` at 0.
* With ``test_mode`` held at 0 in the patch's simulation, a copied gate's
  input that reads ``test_mode`` looked constant and was tied to a constant
  net. ``make eco-capture`` then found 711 endpoints that differ in test
  mode. The simulation now leaves ``test_mode`` free.
* The sign-off's equivalence check then failed on ``u_mbist.address_q[6]``.
  A reused net agreed with the new one on all 8,192 patterns, but not for a
  March element past the last (element 6 in state MARCH, 384 of 2\ :sup:`23`
  leaf values), an unused state that the two syntheses treated differently.
  A routed net now stands in for a new one only if it reads no leaf that
  the new one does not, and where the two read 24 leaves or fewer they are
  compared over every value. ``equiv``, ``rtl`` and ``frozen`` then passed.

Before and after
----------------

Release 1.1 is the clean-clone release run of 523de0f, release 1.2 that of
be6851f (``pfv_eco1``). Slack is the sign-off's, in ps, with 5% OCV.

.. code-block:: text

   figure                                            1.1          1.2
   setup func SS (ps)                               86.6         71.8
   hold func SS (ps)                                29.0         28.3
   setup func TT (ps)                              324.3        323.7
   hold func TT (ps)                                18.3         19.0
   setup func FF (ps)                              376.4        376.2
   hold func FF (ps)                                 6.9          7.0
   setup shift SS (ps)                             605.5        605.0
   hold shift SS (ps)                               29.0         28.3
   setup shift TT (ps)                             761.0        760.6
   hold shift TT (ps)                               18.3         19.0
   setup shift FF (ps)                             846.8        846.6
   hold shift FF (ps)                                6.9          7.0
   setup mbist SS (ps)                              86.6         71.8
   hold mbist SS (ps)                               29.0         28.3
   setup mbist TT (ps)                             324.3        323.7
   hold mbist TT (ps)                               18.3         19.0
   setup mbist FF (ps)                             376.4        376.2
   hold mbist FF (ps)                                6.9          7.0
   power, TT workload (mW)                          65.0         65.1
   IR drop at 1x, worst rail (%)                     2.1          2.1
   synthesized cells                               61461        62097
   placed cells                                    72784        73988
   cell area (um2)                               13575.3      13713.9
   registers                                       22424        22435
   wire length (um)                             620296.5     655379.8
   vias                                           857247       889986
   router violations                                   0            0
   DRC violations                                      0            0
   line coverage (%)                               100.0        100.0
   branch coverage (%)                             100.0        100.0
   mutants caught (%)                              100.0        100.0
   control mutants caught (%)                       90.0         90.0
   stream rate (Gb/s)                              239.9        239.9
   cells_added                                         -         2087
   cells_removed                                       -          883
   cells_resized                                       -            0
   cells_moved                                         -            0
   nets_rerouted                                       -         4720

The ECO's own targets, from the specification:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - 1.2
   * - ``cells_added``
     - at most 2,600
     - 2,087: 1,801 patch cells, 228 spare cells with their ties, 58 repair
       buffers
   * - ``cells_removed``
     - at most 900
     - 883
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 5,000
     - 4,720
   * - ``cells_resized``
     - none set
     - 0

Bridge runs
-----------

``make eco-probes`` runs the ECO's testbench against the frozen RTL and
against four broken copies of the ECO RTL. On the frozen RTL exactly the six
runs that plant bridges fail, each naming the lanes and banks whose bridges
went unreported, for example::

    reset_core: BENCH FAIL: ERROR 20343.710 ns [reset_core] MBIST_STATUS 0061, expected fail bits 0078; planted but not reported: DFA lane 1, DFA lane 2
    stale: BENCH FAIL: ERROR 18363.710 ns [stale] MBIST_STATUS 0019, expected fail bits f09c; planted but not reported: DFA lane 0, DFA lane 5, field-buffer bank 0, field-buffer bank 1, table bank 0, table bank 1

On the ECO RTL every run passes. Each broken copy fails runs of its own::

    eco probe checker_dfa: 6 runs failed, as they must
    eco probe checker_fbuf: 2 runs failed, as they must
    eco probe checker_rgt: 3 runs failed, as they must
    eco probe lane0_flags_lane3: 2 runs failed, as they must
    lane0_flags_lane3 reset_ring: BENCH FAIL: ERROR 25963.710 ns [reset_ring] MBIST_STATUS c0ed, expected fail bits c0cc; reported with no planted fault: DFA lane 3

The break of lane 0 flagging lane 3 passed every run with release 1.1's
plants, so the old gap is closed. The planted faults by run are in the
specification (Verification).

With a patch that changes only a comment, the probe reported ``eco probe
noop: no run failed, so the testbench misses this bug`` and failed, as it
must. ``make eco-plants`` holds the plusargs to the planting rules, and on
release 1.1's plusargs it fails with ``lane 0's faulty runs ['mbist',
'reset_tap'] lie within lane 3's``.

Paths through the new logic
---------------------------

The worst setup path of the whole block is now the ECO's compare of a
field-buffer bank: ``test_expect_q`` through the pattern's XOR and a 256-bit
OR of five levels into ``test_fail_q``, at +71.8 ps against 1.1's +86.6 ps
on another path. It meets the target with margin, so it was left as it is.
The background's fanout across the die (``checker_q`` to the farthest
wrapper) has over 650 ps to spare, as the review estimated.

``make eco-paths`` times the ECO's database on the sign-off's parasitics in
each mode at SS and FF, through the patch's cells and into and out of the new
registers. These are reports of the router's timer, not the sign-off's:

.. code-block:: text

   mode   corner  check  slack       path
   func   SS      setup  +71.8 ps    fbuf bank 1 test_expect_q -> 256-bit compare -> test_fail_q
   mbist  SS      setup  +71.8 ps    the same path
   mbist  SS      hold   +98.7 ps    fbuf bank 1 test_fail_q -> test_fail_q
   mbist  FF      setup  +454.1 ps   fbuf bank 0 read data -> test_fail_q
   mbist  FF      hold   +26.2 ps    table bank 0 test_bit_q -> odd write-data pin
   shift  SS      setup  +9005.1 ps

   checker_q -> farthest test_checker_q (table bank 1): +651.1 ps at SS, +848.9 ps at FF
   test_checker_q -> test_fail_q: +101.9 ps at SS (fbuf bank 1)

Checks of the project's own
---------------------------

.. code-block:: text

   scan shift: 8 passed, 0 failed            (ECO routed netlist, chain record of 1.1's placement)
   reset: 6 passed, 0 failed                 (ECO RTL and ECO synthesized netlist, each)
   VDD 1.91% at 1x, 2.39% at 1.25x  PASS     (ir-maps on the ECO's sign-off run)
   VSS 2.08% at 1x, 2.59% at 1.25x  PASS
   targets: 3 passed, 0 failed               (SLVT 4.4%, 6 lanes, 6.000 lane steps a cycle)
   lane-reads: 12 runs, 72 lane summaries, 0 faults
   eco_capture: PASS, every endpoint of the start takes the same value (8192 patterns)
   eco-plants: PASS (6 runs with DFA faults)

Each of these was seen to fail on a bad input: ``eco-capture`` with
``test_mode`` = 1 replaced by 0 (711 endpoints differ), the patch script's
own check with its first pin move dropped (``the patched netlist differs at
['macro:u_fbuf.g_bank[1].u_bank.u_ram/wd_in[1]']``), ``eco-frozen-check``
with one removed cell taken out of the table, and the pins check with every
rectangle shifted (421 of 421 pins differ).

What was not run
----------------

* No scan patterns were generated, as for every release. That the 1.1
  patterns still hold rests on ``make eco-capture``, a simulation of 8,192
  patterns, not a proof, and the stuck-at faults of the 11 new registers are
  covered by neither scan nor, except ``checker_q`` stuck at 1, by MBIST.
* No metal-only fix was tried on the spare cells, so that their pins can be
  reached in metal alone rests on their places, not on a routed trial.
* The checkerboard is logical. The SRAMs are black boxes whose column mux and
  scramble are unknown, so shorts between physical neighbours in other words
  are not shown to be covered.
* ``make walker-bounds`` runs in CI on the frozen RTL only. The ECO does not
  touch the walker.
* The two control mutants of 1.1 survive in the ECO's draw as well (bit 22
  of a 32-bit counter, and lane 0's lost shared read, which ``make
  lane-reads`` catches). The draw's seven mutants in the MBIST engine and
  wrappers were all caught.
* Review row E8 (done held on the ``tck`` side for up to two ``tck`` edges
  after a core reset) is unchanged from 1.1 and stays listed.
