Release 1.4
===========

Release 1.4 is ECO 3 on the routed database of release 1.3. It repairs four
faults that directed simulation showed in 1.3 and in ``pfv8``, and times
``scan_en`` in ``shift``. Unlike ECO 2 it adds cells. The signoff command
was version 1.6d.

The build began from an empty build folder, on 10 to 12 threads. It rebuilt
the 1.1 database, ECO 1 and ECO 2 from the frozen RTL, scripts and patches,
with routed DEFs byte for byte those of 1.1, 1.2 and 1.3 (MD5 928ae008,
147bb804 and ec5f9917), and then made ECO 3. ``signoff run
signoff/pfv_eco3.toml -j 8 --record`` started at a576ab0 had passed 27
checks and failed none when release 1.4 first landed, with ``mutants``,
``goals`` and ``record`` still running. The same command, run again at
57ecb2b on the same build (its inputs unchanged since a576ab0), gave
SIGNOFF PASS in 72 minutes on 15 cores, with ``pfv8``'s run beside it, and
wrote ``pfv_eco3``'s rows of ``runs/signoff.csv``. That run is the 1.4
release run.

The change
----------

Each reset synchronizer's port gate was the second flop of the
synchronizer, which rose on the edge on which the internal reset first
fell. After a pulse with no clock edge inside, the ports were open for one
cycle over registers that the reset had not yet cleared. The gate is now a
register of its own, ``gate_q``, cleared by the pin and loading
``port_q & pipe_q``, so it opens with the internal reset. A core reset also
sets ``reset_flag`` in the ring port, which holds until the ring side has
answered it through a synchronizer each way, and the core side re-arms only
after that. The walker takes an open packet's beats while the MBIST stop is
pending even with ``CONTROL.enable`` low. ``ctrl_q`` and ``ir_q`` of the TAP
load on the falling ``tck`` edge. The specification's ECO 3 section gives
the mechanisms, and ``eco/pfv_eco3.patch`` holds the RTL and bench change.

The patch and the ECO stage
---------------------------

.. code-block:: text

   old netlist: 190142 instances, new netlist: 61844 instances
   endpoints: 24881 in the routed netlist, 52 changed; 8 registers added
   patch: 118 cells added (8 registers), 99 cells removed, 33 gates rewired in place, 83 pins moved
   check: 0 of 24893 endpoints of the new netlist differ in the patched one (8192 patterns, and the leaves of rebuilt logic)
   clock edges: 8 register clock pins moved
     u_tap.ctrl_q[0]$_DFFE_PN0P_/CLK: clknet_leaf_3_tck -> _062842_ (tck, inverted)
     ...
     u_tap.ir_q[3]$_DFFE_PN0P_/CLK: clknet_leaf_1_tck -> _062842_ (tck, inverted)
   eco_unused: 225 unused cells matching eco1_spare_* left out, 3 used ones kept
   cells_added 118  cells_removed 99  spare_cells 0  start_cells_moved 0  nets_touched 257  router_violations 0

The 99 removed cells include the three spares that ECO 2 wired and the
``AO32x1`` that they fed, since bit 0 of MBIST_STATUS now reads the new
``gate_q`` and is rebuilt from the copy's netlist. 225 spare cells in 19
groups stay free.

.. image:: images/eco3_cells.png
   :width: 700

.. image:: images/eco3_routed.png
   :width: 500

Three layouts of ECO 3 were made in this release's build:

#. The first had the router's own figures above, but the sign-off's
   electrical check found ``ring_rst_n`` meeting the new ring-side
   ``gate_q`` with no buffer between (``fail port_buffers: 1 ports meet
   logic with no buffer or pad between: ring_rst_n``). The patch had taken
   the port's own net as the source of the new register's clear. A new
   load of an input port now takes the port buffer's output
   (``flow/eco_patch.py``), and ECO 1's edits and DEF stayed the same.
#. The second layout passed electrical, frozen, structure and crossings,
   and its first whole sign-off run failed only ``exceptions``: ``4 of 51
   exceptions match no path in any mode``, the bounds of the common
   constraints from ``u_rst_core.port_q`` and ``u_rst_ring.port_q``, which
   in 1.4 drive only their own synchronizer. The hand-off views also
   stopped on ``unset_case_analysis`` in the shift mode. ECO 3's
   constraints now stand on their own (``constraints/pfv_eco3_common.sdc``
   and the three mode files), with those bounds on ``gate_q`` and
   ``scan_en`` simply left free in ``shift``.
#. The third layout, made from those constraints, has the same routed DEF
   as the second (MD5 835119d4), and is the one signed off.

The tests
---------

Each test is carried by an existing bench run as an added plusarg, since the
sign-off takes twelve runs at most. ``make eco3-probes`` runs them on
release 1.3's RTL and on one probe patch a repair, in both benches, and
passes only if each fails:

.. code-block:: text

   eco3 probe release13 reset_short: fails, as it must: ERROR 28481.130 ns [reset_short] stream round 0, rst_n low from 27327.685 to 27328.255 ns: fs_ready high at 1 clk edges from 27330.508 ns and 1 beats taken, before CONTROL.enable was written again; vd_valid high at 1 clk edges from 27330.508 ns with flow 3021, a packet from before the reset
   eco3 probe release13 write_cut: fails, as it must: ERROR 51686.130 ns [write_cut] round 1, rst_n low from 51061.246 to 51061.358 ns, 4.79 clk cycles after the ring_clk edge at 51056.130 ns that took B19: CONTROL reads 0000000000000001 and fs_ready was high at 576 clk edges after the fall (first at 51072.325 ns), expected CONTROL 0 and fs_ready low; writes_abandoned went from 1 to 1
   eco3 probe release13 mbist_open: fails, as it must: ERROR 60186.130 ns [mbist_open] field-buffer run: MBIST_STATUS 0000 3912 ns after the start's Update-DR at 56273.710 ns, beyond the 3192 clk cycles allowed (STATE not answered, fs_ready 0, 1 of 2 beats taken)
   eco3 probe release13 tap_update: fails, as it must: ERROR 65398.314 ns [tap_update] the run ends 1324.98, 1352.99, 1324.89 and 1352.92 clk cycles after the falling tck edge in Update-DR at tck periods of 20, 80, 20 and 80 ns, which differ by 28.11, more than 2
   eco3 probe port_gate reset_short: fails, as it must
   eco3 probe reset_flag write_cut: fails, as it must
   eco3 probe stop_enable mbist_open: fails, as it must
   eco3 probe tap_rising tap_update: fails, as it must
   (and the same eight in pfv8's bench, with pfv8_tap_rising for its TAP)

Outside the make target the four tests were also run over seeds 1 to 8 in
the simulator and 1 to 4 in Verilator, with the same pattern. In
``tap_update`` the two ``tck`` periods move the end by 28.1 cycles on 1.3,
which is half the difference of the periods.

Crossings and paths through the repair
--------------------------------------

Slack of the new crossings in the sign-off's ``func`` timing, each bounded
to one core period (ps):

.. code-block:: text

   SS max  setup    u_tap.dr_q[0]$_DFFE_PN0P_/D                        u_rst_core.gate_q$_DFF_PN0_/QN              605.2
   SS max  setup    u_ring.u_core_reset_sync.stage_q[0]$_DFF_P_/D      u_rst_core.gate_q$_DFF_PN0_/QN              820.8
   SS max  setup    u_ring.u_port.u_ring_reset_sync.stage_q[0]$_DFF_P_/D u_rst_ring.gate_q$_DFF_PN0_/QN              821.2
   SS max  setup    u_ring.u_flag_sync.stage_q[0]$_DFF_P_/D            u_ring.u_port.reset_flag$_DFFE_PP_/QN       833.8
   SS max  setup    u_ring.u_port.u_answer_sync.stage_q[0]$_DFF_P_/D   u_ring.reset_answer$_DFF_P_/QN              924.0
   SS max  setup    u_rst_core.gate_q$_DFF_PN0_/D                      u_rst_core.pipe_q$_DFF_P_/QN                686.7
   SS max  setup    u_rst_ring.gate_q$_DFF_PN0_/D                      u_rst_ring.port_q$_DFF_PN0_/QN             4641.9
   SS max  setup    u_tap.dr_q[0]$_DFFE_PN0P_/D                        u_tap.ir_q[3]$_DFFE_PN0P_/QN               9407.2
   FF max  setup    u_tap.dr_q[0]$_DFFE_PN0P_/D                        u_rst_core.gate_q$_DFF_PN0_/QN              856.3
   FF max  setup    u_ring.u_port.u_ring_reset_sync.stage_q[0]$_DFF_P_/D u_rst_ring.gate_q$_DFF_PN0_/QN              952.9
   FF max  setup    u_ring.u_core_reset_sync.stage_q[0]$_DFF_P_/D      u_rst_core.gate_q$_DFF_PN0_/QN              958.1
   FF max  setup    u_ring.u_flag_sync.stage_q[0]$_DFF_P_/D            u_ring.u_port.reset_flag$_DFFE_PP_/QN       966.2
   FF max  setup    u_ring.u_port.u_answer_sync.stage_q[0]$_DFF_P_/D   u_ring.reset_answer$_DFF_P_/QN             1000.6
   FF max  setup    u_rst_core.gate_q$_DFF_PN0_/D                      u_rst_core.pipe_q$_DFF_P_/QN                873.3
   FF max  setup    u_rst_ring.gate_q$_DFF_PN0_/D                      u_rst_ring.port_q$_DFF_PN0_/QN             4816.3
   FF max  setup    u_tap.dr_q[0]$_DFFE_PN0P_/D                        u_tap.ir_q[3]$_DFFE_PN0P_/QN               9711.0

ECO 2's status argument still holds with the update on the falling edge,
and its path now starts at ``gate_q`` (+605.2 ps at SS).

``scan_en`` is timed in ``shift`` to all 22,352 SE pins, both chains on
``clk`` and chain 7 on ``ring_clk``, since the clock groups keep paths
between clocks: setup +3,748.1 ps at SS and +4,339.5 ps at FF against its
5 ns budget, hold +28.4 ps at SS and +11.3 ps at FF (first whole run of the
second layout, whose timing the third repeats). The scan shift simulation
passed all eight chains on the routed ECO 3 netlist with ``test_mode`` at 1.

Before and after
----------------

The 1.3 column is the 1.3 release record. Slack is the sign-off's ``slack``
check of the 1.4 run, in ps, with 5% OCV. ``fs_ready`` loses 117 ps of its
output budget to the walker's new enable term, and ``shift`` setup gains
since ECO 2's path from the internal reset no longer reaches the status
capture.

.. code-block:: text

   figure                          1.3          1.4
   setup func SS (ps)            +71.8        +71.6
   hold  func SS (ps)            +28.3        +28.4
   setup func FF (ps)           +376.4       +346.1
   hold  func FF (ps)             +7.0         +7.0
   setup shift SS (ps)          +298.6       +597.8
   hold  shift SS (ps)           +28.3        +28.4
   setup shift FF (ps)          +671.3       +843.2
   hold  shift FF (ps)            +7.0         +7.0
   setup mbist SS (ps)           +71.8        +71.6
   setup mbist FF (ps)          +376.4       +346.1
   hold  mbist FF (ps)            +7.0         +7.0
   output fs_ready setup SS     +262.6       +145.5
   synthesized cells             61879        61834
   placed cells                  73988        74025
   goal cells_added                  0          136 (118 patch cells, 18 repair buffers)
   goal cells_removed                0           99
   goal nets_rerouted                8          374
   power TT workload (mW)        65.13        65.14
   drop VDD / VSS at 1x (%)  1.91/2.08    1.91/2.08
   mutants all, control        30/30, 18/20  30/30, 18/20

Sign-off excerpts
-----------------

The released configurations were judged again on this build (after the
first landing, with signoff 1.6d), each by ``signoff run
signoff/NAME.toml --record``; their routed DEFs are byte for byte those of
the 1.3 release run, and the figures they wrote to ``runs/signoff.csv``
equal that run's:

.. code-block:: text

   SIGNOFF PASS pfv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfv_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

ECO 3's release run:

.. code-block:: text

   signoff 1.6d: pfv_eco3 (block, asap7), the 1.4 release run
   PASS  lock, placement, size, structure, grid, design, frozen (11 of 11), lvs, equiv,
         crossings (16 of 16), bench (17 of 17), electrical (19 of 19), parasitics,
         slack (63 of 63), corners, routing, rtl, coverage, macros, power, ir,
         exceptions (3 of 3), constrained (26 of 26), clocks (33 of 33), sdc (31 of 31),
         drc, gatesim (24 of 24), mutants, goals (8 of 8)
   N/A   rebuilt, antenna, levels, faults, record
   ir        drop/VDD  1.9087 % (at most 2.4), 13.4 mV at u_rgt.g_bank[0].u_bank.u_ram (55.232, 67.296)
   ir        drop/VSS  2.0759 % (at most 2.4), 14.5 mV at u_walker.release_queue[3][3]$_DFFE_PP_ (35.613, 135)
   power     total     65.14 mW on the run test=workload, mode func, corner TT
   mutants   all       100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants   control   90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   goals     cells_added 136 (at most 200), cells_removed 99 (at most 110), cells_resized 0,
             cells_moved 0, nets_rerouted 374 (at most 500), bench_stream_gbps 239.93 (at least 239)
   coverage  lines 1231 of 1231, branches 553 of 553
   note: placement: frozen.except allows 99 changes
   note: clock_tree: frozen.except allows 16 changes
   note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   SIGNOFF PASS pfv_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   (second layout's run) FAIL exceptions: 4 of 51 exceptions match no path in any mode

pfv8
----

``pfv8`` was laid out again from ECO 3's copy (``make pfv8-gds
THREADS=6``), with its scan-out gates on ``test_mode`` from the start. The
placement check first failed ``scan_out[0] gate scan_out_gate_0 not enabled
by test_mode``, since it traced the enable only to the ports it knew; it now
takes the named enable as a source, and still fails that placement when
asked for ``scan_en``. ``signoff run signoff/pfv8.toml -j 6 --record`` at
9d5ce5a, on that layout with the constraints that ECO 3's copy then
sourced, gave SIGNOFF FAIL with 27 checks passed and one failed,
``exceptions``, on the same four bounds from ``port_q`` as ECO 3's second
layout, and ``signoff/pending`` listed the item.

``pfv8`` was then laid out again with ECO 3's own constraints (``make
pfv8-gds THREADS=6`` at 57ecb2b, 25 minutes from synthesis to GDS, routed
DEF MD5 e5d38b5b, router setup +71.0 ps at SS and hold +8.9 ps at FF, no
overflow, no router violation) and judged by the same command, beside
``pfv_eco3``'s release run:

.. code-block:: text

   signoff 1.6d: pfv8 (block, asap7)
   PASS  lock, design, size, placement, structure, grid, lvs, equiv, crossings, electrical,
         parasitics, slack, corners, macros, power, bench, coverage, ir, rtl, routing,
         constrained, clocks, sdc, gatesim, drc, mutants, goals
   FAIL  exceptions   3 of 4 items passed
         fail pending/*: nothing fails under the pending row pfv8:exceptions: remove the row
   exceptions paths   0 of 46 exceptions match no path in any mode
   ir        drop/VDD 1.7113 % (at most 2.4); drop/VSS 1.4037 % (at most 2.4)
   power     total    77.74 mW on the run test=workload, mode func, corner TT
   mutants   all 30 of 30 caught; control 18 of 20 caught
   note: the runs took 67 s in all; over 40 s makes gatesim and mutants slow
   SIGNOFF FAIL pfv8 (not signed off): 27 passed; failed: exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the earlier run's to the digits recorded (setup +83.9 ps
at SS, hold +8.3 ps at FF, 77.74 mW, 239.93 Gb/s, lines and branches 100%),
with 46 exceptions in place of 51. The pending row was removed, and the
same command on the same layout then gave SIGNOFF PASS, with the same
figures written to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, crossings, bench, rtl, parasitics,
         electrical, lvs, corners, slack, equiv, coverage, macros, routing, exceptions,
         clocks, constrained, sdc, power, drc, ir, gatesim, mutants, goals
   note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
   SIGNOFF PASS pfv8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: images/pfv8_release14_routed.png
   :width: 500

What was not run
----------------

* ``make signoff`` was not run as one command in this record. Its parts ran
  one by one on this build: the whole sign-off run of each of the four
  configurations, the ECO 3 scripts, ``make eco3-probes`` and ``make
  eco3-wires``. It ran as one command later, on all five configurations,
  from a clean clone of 5fe454d (``make-signoff-1.4.rst``).
* ``make handoff`` ran on ECO 3's database at a576ab0 and passed: 42
  files read back from a copy, 12 of 12 worst slacks equal, 421 of 421
  abstract pins equal to the 1.1 abstract's, and the test top. It used its
  own power and drop run, since the release run's had not finished. The
  integration notes give its test-top figures. OpenSTA's ``sta`` ran the
  hand-off's ``timing/session.tcl`` in ``func`` at SS on that folder (after
  landing, at the same build) and read setup +53.4 ps and hold +26.1 ps,
  against +53.3 and +26.0 in ``timing/summary.txt``; the other modes and
  corners were not run in ``sta``.
* ``signoff run --release`` was not run on ``pfv_eco3``.
* No review row from G2 to G8 has a bench run. G1 rests on reading the RTL.
* No capture comparison like ``make eco-capture`` ran for ECO 3, whose
  logic is not held off in test mode, and scan patterns made for 1.3 do not
  hold for 1.4. The reset flag and its answer are off the scan chains.
* The bench's runs take 49 s on ``pfv_eco3`` and 55 to 68 s on ``pfv8`` in the
  sign-off's simulator, over the 40 s that keeps gate simulation and mutants
  quick.
* ``make eco3-wires`` (added after landing, at the same build) read 374
  nets whose wiring differs from 1.3's DEF, no wire or via changed on V7 to
  M9 and none reaching into the keep-out, and no cell with its origin in the
  keep-out. With the keep-out moved to (100, 60)-(160, 120) um it failed
  (15,315 cells, 4,271 changed wires). ``make eco3-frozen-check`` failed on a
  copy of the generated table with one register left out. Neither was run on
  a deliberately changed database.
