Release 1.3
===========

Release 1.3 is commit 78e51a1, ECO 2 on the routed database of release 1.2.
It is a metal-only change on the spare cells that ECO 1 placed, and it closes
the false pass that review row E8 described. The signoff command was version
1.6d.

``make signoff THREADS=12`` first ran in a clean clone of 4bcfefd. It rebuilt
the 1.1 database and ECO 1 from the frozen RTL, scripts and patch and made
ECO 2 in 27 minutes, then judged the three configurations side by side on 4
threads each. The three runs took all 47 GB of the machine, and the kernel
stopped the run of ``pfv_eco1`` 19 minutes in (``Out of memory: Killed
process 8326 (python3)``); the other two were then stopped, since the
make target could no longer pass. Commit 78e51a1 makes ``make signoff``
judge two configurations at a time on 6 threads each and changes nothing
else. ``make signoff THREADS=12`` then ran at 78e51a1 in the same clone:
every flow stage was up to date, since no input's content had changed, and
it ran the sign-off command on ``pfv``, ``pfv_eco1`` and ``pfv_eco2`` and the
project's scripts on each. Then ``signoff run signoff/pfv_eco2.toml
--release`` and ``make handoff`` ran on the same build.

``make signoff`` at 78e51a1 ran 2 hours 7 minutes and passed. ``pfv`` gave
SIGNOFF PASS (28 checks) with 1.1's figures and ``pfv_eco1`` SIGNOFF PASS
(29 checks) with 1.2's, since their routed DEFs are those releases'.
``pfv_eco2`` gave SIGNOFF PASS (29 checks, its goals included): setup
+71.8 ps at SS, hold +7.0 ps at FF, 65.13 mW, drop 2.39% and 2.59% at 1.25
times, no cell added, removed, resized or moved, and 8 nets rerouted. Each
recorded its row in ``runs/signoff.csv``, and the project's scripts passed
on each configuration. ``signoff run signoff/pfv_eco2.toml --release`` then
gave SIGNOFF PASS with 30 checks, the record check against the rows that
``make signoff`` had just written included, in 36 minutes on 10 threads. It
started once the three configurations had been judged and recorded, while
``make signoff`` ran its last five minutes of the project's scripts.

``make handoff`` then ran on the same build at eef319b, which differs from
78e51a1 only in ``make eco2-paths``, its script and
``scripts/report_compare.py``. It passed: 42 files read back from a copy
with no outside path, 12 of 12 worst slacks equal from the copy, the
abstract's 421 pins equal to those of an abstract of the 1.1 database, and
the two copies at 300 um legal. The test top reads the model at most 4.1 ps
from flat and never more than 2.6 ps optimistic, and flat block-internal
hold at FF is +8.4 ps (sign-off +7.0 ps with its own extraction), as for
1.2. ``make eco2-paths`` ran last, at eef319b, since at 78e51a1 its joined
table put the port rows' slack after the ECO in the wrong columns, and it
did not yet report the worst path from each core register.

The change
----------

After a core reset the TAP's synchronized copy of MBIST done stays 1 for up
to two ``tck`` edges, while the engine's done and fail registers clear on
the third ``clk`` edge after ``rst_n``. In release 1.2 a capture of
MBIST_STATUS in that window reads 0x0001, a pass. A start opens the same
window. ECO 2 shows done only while the synchronized done, the engine's
``done_q``, the reset port gate and the internal core reset are all 1, and
leaves the fail bits gated by the synchronized done as before:

.. code-block:: systemverilog

   assign done_shown  = done_sync & mbist_done & core_port_n & core_rst_n;
   assign status_word = {mbist_fail & {14{done_sync}}, 1'b0, done_shown};

The patch ``eco/pfv_eco2.patch`` goes on top of ``eco/pfv_eco1.patch`` in a
copy under ``build/eco2/src``. It also carries the testbench's status
sequence and monitor. The frozen RTL still rebuilds 1.1 and ECO 1 still
rebuilds 1.2: the routed DEFs of the base and of ECO 1 in this run are those
of release 1.2 (the MD5 sums of the three routed DEFs are 928ae008d666356f418d4341174ef3a5, 147bb8040d421e7dca592c015ce4d0fd and ec5f991760cf5e0ea3d5c4d99791dfe8, the first two those of 1.1 and 1.2).

The review
----------

The first ECO 2 section gated the fail bits with the new done as well and
used only the port gate and ``done_q``. The review from the requirements,
the interface and the section alone found five serious faults (rows F1 to
F5). Two changed the fix. With the fail bits on an asynchronous done, one
capture could take bit 0 from before a reset and a fail bit from after it
(F1), so the fail bits stay on the synchronized done. A ``rst_n`` pulse
shorter than one ``clk`` period lets the port gate rise again on the second
edge, one edge before the engine clears (F2), so the internal reset joined
the gate. The other rows gave the new paths their bounds and a crossing
entry (F3), the before-and-after table of every rerouted net (F4), and the
directed placements of the status sequence (F5).

The mapping
-----------

``make eco2-map`` resynthesizes the copy and maps the change onto spares
(``flow/eco_spares.py``):

.. code-block:: text

   endpoints: 24881, changed: 1
     changed reg:u_tap.dr_q[0]/D
   leaves read only by the new logic: reg:u_mbist.done_q/Q, reg:u_rst_core.out_q/Q, reg:u_rst_core.port_q/Q
   fix: the loads _097424_/A2 of _058735_ take it AND reg:u_mbist.done_q/Q AND reg:u_rst_core.out_q/Q AND reg:u_rst_core.port_q/Q
   spares: group eco1_spare_1_2, cells eco1_spare_1_2_3, eco1_spare_1_2_4, eco1_spare_1_2_5 (91.2 um of Manhattan distance from the cells to the drivers and loads)
   check: 0 of 24881 endpoints differ from the new netlist (8192 patterns); 1 of 1 changed endpoints compared over every value of their leaves; 0 read a leaf that the patch lost

.. list-table:: Spare cells used, all in group row 1, column 2
   :header-rows: 1

   * - instance
     - master
     - inputs, cut from ``eco1_spare_1_2_low``
     - output
   * - ``eco1_spare_1_2_3``
     - ``NAND2x1``
     - ``_058735_`` (the AO32's select term), ``_061357_`` (``done_q``)
     - ``eco2_net_0``
   * - ``eco1_spare_1_2_4``
     - ``NAND2x1``
     - ``net2869`` (internal reset, a buffer of its tree), ``_024206_``
       (port gate)
     - ``eco2_net_1``
   * - ``eco1_spare_1_2_5``
     - ``NOR2x1``
     - ``eco2_net_0``, ``eco2_net_1``
     - ``eco2_net_2``, to ``_097424_/A2``

The first mapping, before the exhaustive comparison joined the search, took
a net that matched on all 8,192 patterns but not over every value of
``dr_q[15]``'s leaves, and its own final check rejected it. The search now
compares each candidate over every value of the endpoint's leaves.

The metal-only stage
--------------------

``flow/eco_metal.tcl`` reconnected four cells and rerouted the eight nets
whose pins changed, in 76 seconds on 12 threads:

.. code-block:: text

   touched nets: 8 (_024206_, _058735_, _061357_, net2869, eco1_spare_1_2_low, eco2_net_0, eco2_net_1, eco2_net_2)
   eco: 4 cells reconnected, 0 router violations, 0 nets over the antenna ratio
   eco_wires: 8 of 75585 nets have new wiring; 0 wires or vias changed on M8/M9, 0 in the keep-out

The router rerouted the touched nets alone, with no neighbour. Every
component line, fill included, and every supply shape of the DEF equal the
start's. ``scripts/eco_wires.py`` was seen to fail on a bad input: against
the 1.1 DEF, the ECO 1 DEF gives ``222254 component lines differ``. The
sign-off's ``frozen`` check kept the base layers and every wire and via on
V7 to M9. ``make eco2-frozen-check`` failed once, as it must, on the table
of the first mapping, which named two spares where the final one uses three.

.. image:: images/eco2_spares.png
   :width: 700

Before and after
----------------

Both columns come from this run's ``make signoff``: 1.2 is its run of
``pfv_eco1``, whose routed DEF is byte for byte that of release 1.2 and whose
figures equal those of the 1.2 record, and 1.3 is its run of ``pfv_eco2``.
``scripts/report_compare.py`` wrote the table from the two ``report.json``
files. Slack is the sign-off's, in ps, with 5% OCV, and the drop is the
sign-off's at 1x. The synthesized cells are those of each patched copy,
which neither ECO places whole; the placed cells are the routed layout's.
The frozen figures of 1.2 are ECO 1's against 1.1, those of 1.3 ECO 2's
against 1.2.

.. code-block:: text

   figure                                  1.2          1.3
   setup func SS (ps)                    +71.8        +71.8
   hold  func SS (ps)                    +28.3        +28.3
   setup func TT (ps)                   +323.7       +323.7
   hold  func TT (ps)                    +19.0        +19.0
   setup func FF (ps)                   +376.2       +376.4
   hold  func FF (ps)                     +7.0         +7.0
   setup shift SS (ps)                  +605.0       +298.6
   hold  shift SS (ps)                   +28.3        +28.3
   setup shift TT (ps)                  +760.6       +536.9
   hold  shift TT (ps)                   +19.0        +19.0
   setup shift FF (ps)                  +846.6       +671.3
   hold  shift FF (ps)                    +7.0         +7.0
   setup mbist SS (ps)                   +71.8        +71.8
   hold  mbist SS (ps)                   +28.3        +28.3
   setup mbist TT (ps)                  +323.7       +323.7
   hold  mbist TT (ps)                   +19.0        +19.0
   setup mbist FF (ps)                  +376.2       +376.4
   hold  mbist FF (ps)                    +7.0         +7.0
   power, workload, TT (mW)             65.126       65.126
   IR drop VDD, 1x (%)                  1.9086       1.9086
   IR drop VSS, 1x (%)                  2.0759       2.0759
   synthesized cells                     62097        61879
   placed cells                          73988        73988
   cell area (um2)                     13713.9      13713.9
   wire length (um)                     655380       655463
   vias                                 889986       890042
   frozen cells_added                     2087            0
   frozen cells_removed                    883            0
   frozen cells_resized                      0            0
   frozen cells_moved                        0            0
   frozen nets_rerouted                   4720            8

Setup in ``shift`` fell from +605.0 to +298.6 ps at SS because the new
bound of one core period now applies in every mode, and the internal reset's
path through its buffer tree is its longest. It is the worst ``shift`` path,
not a change of the scan paths.

.. list-table:: The ECO's own targets, from the specification
   :header-rows: 1

   * - figure
     - bound
     - 1.3
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0 each
     - 0, 0, 0 and 0 (``frozen`` goals)
   * - ``nets_rerouted``
     - at most 50
     - 8 (``nets_rerouted`` goal)

The status run
--------------

The status sequence runs inside the ``reset_core`` run (``+status_reset``),
since the sign-off allows at most 12 runs. It resets the core after a run
with fail bits, after one without, and during a run, with pulses of 0.4 ns,
3 to 6 ``clk`` cycles and 100 cycles, and places the capture between each
pair of the first three ``clk`` edges and on each of the first four ``tck``
edges beyond them: 60 resets. After each it starts a new run and checks that
done comes back only with that run's fail bits. A monitor checks every
capture of MBIST_STATUS in every run from the ports alone.

``make eco2-probes`` runs it on the release 1.2 RTL and on three broken
copies of the fix, each without one of the new terms:

.. code-block:: text

   eco2 probe release12: reset_core fails, as it must: ERROR 29083.710 ns [reset_core] MBIST_STATUS captured at 28763.710 ns reads c001: done with no run started since rst_n fell at 28763.591 ns (tck edge 1, clk edge 0 after it)
   eco2 probe no_done: reset_core fails, as it must: ERROR 66623.710 ns [reset_core] MBIST_STATUS captured at 66303.710 ns reads 0001: done with no run started since rst_n fell at 66295.696 ns (tck edge 1, clk edge 7 after it)
   eco2 probe no_port: reset_core fails, as it must: ERROR 29083.710 ns [reset_core] MBIST_STATUS captured at 28763.710 ns reads c001: done with no run started since rst_n fell at 28763.591 ns (tck edge 1, clk edge 0 after it)
   eco2 probe no_rst: reset_core fails, as it must: ERROR 48363.710 ns [reset_core] MBIST_STATUS captured at 48043.710 ns reads c001: done with no run started since rst_n fell at 48041.406 ns (tck edge 1, clk edge 2 after it)

On ECO 2 the run passes on the RTL and in the sign-off's gate simulation of
the routed ECO 2 netlist. In 6 of its 60 captures, within three ``clk``
cycles of the reset, it reads the last run's fail bits with done at 0, which
the interface allows.

Paths through the fix
---------------------

``make eco2-paths`` times the ECO 2 database on the sign-off's parasitics in
each mode at SS and FF, and ECO 1's database on its own. These are reports
of the router's timer, not the sign-off's.

.. code-block:: text

   func SS: slack through each rerouted net, before and after (ps)
   net                          setup before  hold before  setup after   hold after
   _024206_                            894.3        103.6        699.2        102.1
   _058735_                          19517.5        150.2      19501.9        161.1
   _061357_                            925.2        118.2        708.1        137.4
   eco1_spare_1_2_low                      -            -            -            -
   eco2_net_0                         absent       absent        708.1        256.6
   eco2_net_1                         absent       absent        298.5            -
   eco2_net_2                         absent       absent        298.5        256.6
   net2869                             292.0        435.6        298.5        438.6
   port fs_ready                       233.3        183.6        233.2        183.6
   port vd_valid                       242.5        154.3        243.4        154.3

   func FF: slack through each rerouted net, before and after (ps)
   net                          setup before  hold before  setup after   hold after
   _024206_                            989.2         52.3        890.4         52.1
   _058735_                          19753.7         67.6      19747.7         72.6
   _061357_                           1001.4         49.4        894.0         56.9
   eco1_spare_1_2_low                      -            -            -            -
   eco2_net_0                         absent       absent        894.0        118.2
   eco2_net_1                         absent       absent        670.9            -
   eco2_net_2                         absent       absent        670.9        118.2
   net2869                             636.8        227.4        670.9        228.1
   port fs_ready                       391.7         82.1        390.2         82.1
   port vd_valid                       417.9         69.9        417.2         69.9

   shift SS: slack through each rerouted net, before and after (ps)
   net                          setup before  hold before  setup after   hold after
   _024206_                            894.3        103.6        699.2        102.1
   _058735_                          19517.5        150.2      19501.9        161.1
   _061357_                            925.2        118.2        708.1        137.4
   eco1_spare_1_2_low                      -            -            -            -
   eco2_net_0                         absent       absent        708.1        256.6
   eco2_net_1                         absent       absent        298.5            -
   eco2_net_2                         absent       absent        298.5        256.6
   net2869                            9225.3        435.6        298.5        438.6
   port fs_ready                      4646.6        183.6       4646.5        183.6
   port vd_valid                      4605.8        154.3       4606.7        154.3

   (fix_func_SS.rpt)
   # worst max path from u_rst_core.out_q* through the fix
   Startpoint: u_rst_core.out_q$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_tap.dr_q[0]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by tck)
   Path Group: path delay
   Path Type: max

   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                   43.6    0.0    0.0 ^ u_rst_core.out_q$_DFF_P_/CLK (DFFHQNx2_ASAP7_75t_SL)
        2    2.7   31.5   63.1   63.1 ^ u_rst_core.out_q$_DFF_P_/QN (DFFHQNx2_ASAP7_75t_SL)
        3    4.1   19.7   12.1   75.2 v _070061_/Y (INVx3_ASAP7_75t_SL)
        1    9.4   26.6   36.3  111.5 v load_slew2703/Y (BUFx6f_ASAP7_75t_R)
        4   15.1   36.8   49.1  160.6 v load_slew2704/Y (BUFx6f_ASAP7_75t_R)
        1   11.6   30.4   52.9  213.4 v load_slew2716/Y (BUFx6f_ASAP7_75t_R)
        3   10.2   28.8   47.2  260.6 v load_slew2717/Y (BUFx6f_ASAP7_75t_R)
        1    3.1   13.3   41.2  301.9 v _070154_/Y (BUFx6f_ASAP7_75t_R)
        2   10.1   28.0   34.4  336.2 v load_slew2855/Y (BUFx6f_ASAP7_75t_R)
        7   20.6   46.9   55.0  391.2 v load_slew2856/Y (BUFx6f_ASAP7_75t_R)
        4   12.7   55.7   61.5  452.7 v load_slew2865/Y (BUFx3_ASAP7_75t_R)
       16   26.8   59.3   70.3  523.0 v load_slew2868/Y (BUFx6f_ASAP7_75t_R)
        1    1.3   40.1   40.9  564.0 ^ eco1_spare_1_2_4/Y (NAND2x1_ASAP7_75t_R)
        1    2.8   38.4   34.9  598.9 v eco1_spare_1_2_5/Y (NOR2x1_ASAP7_75t_R)
        1    0.7   19.1   53.2  652.0 v _097424_/Y (AO32x1_ASAP7_75t_R)
        1    0.7   19.2   50.0  702.0 v _097425_/Y (AO221x1_ASAP7_75t_R)
        1    0.5   19.9   56.8  758.8 v _097426_/Y (AO331x1_ASAP7_75t_R)
                   19.9    0.0  758.9 v u_tap.dr_q[0]$_DFFE_PN0P_/D (DFFASRHQNx1_ASAP7_75t_R)
                                758.9   data arrival time

                        1066.7 1066.7   max_delay
                          -9.3 1057.4   library setup time
                               1057.4   data required time
   -------------------------------------------------------------------------
                               1057.4   data required time
                               -758.9   data arrival time
   -------------------------------------------------------------------------
                                298.5   slack (MET)

The longest path into ``u_tap.dr_q[0]`` is the internal reset's, from
``u_rst_core.out_q`` through an inverter and nine buffers of the reset tree, the NAND2, the
NOR2 and the capture logic: 758.9 ps of arrival against the bound of one core period (1,066.7 ps), +298.5 ps of slack at SS in every mode and +670.9 ps at FF. This is the sign-off's worst ``shift`` setup (+298.6 ps), and it sets the ``shift`` row of the table above. The port gate falls on
``rst_n`` itself and reaches the capture register in 358.2 ps from its clock pin at SS (+699.2 ps); ``done_q`` arrives in 349.3 ps (+708.1 ps). Hold through the new nets is +256.6 ps at SS and +118.2 ps at FF on the ``tck`` paths of the capture logic; the crossing paths from the core have no hold check, as their bound is a maximum only. The rows of ``fs_ready`` and ``vd_valid``, which the port gate also drives, moved by at most 1.5 ps.

Checks of the project's own
---------------------------

The scripts of ``make signoff`` on ECO 2, from its log; lines in brackets
summarise output that repeats.

.. code-block:: text

   scan-sim on ECO 2
   scan chains: 8 chains of 3128, 3129, 3129, 3128, 3129, 3129, 3129, 451 flops, inversions 0, 1, 1, 0, 1, 1, 1, 1 (mod 2)
   scan shift: 8 passed, 0 failed
   reset-sim on ECO 2
   rtl: (every output 0 of 4400 samples unknown)
     reset: 6 passed, 0 failed
   netlist: (every output 0 of 4400 samples unknown)
     reset: 6 passed, 0 failed
   ir-maps on ECO 2
   Static IR drop from build/signoff/pfv_eco2/ir, scaled by 1.25; limit 3% of 0.7 V at 1.25 x

   net      pins    1x mV    1x %  1.25x mV  1.25x %  result  worst pin
   VDD    190367    13.36    1.91     16.70     2.39  PASS    u_rgt.g_bank[0].u_bank.u_ram (55.232, 67.296)
   VSS    190367    14.53    2.08     18.16     2.59  PASS    u_walker.release_queue[3][3]$_DFFE_PP_ (35.613, 135)

   ir maps: 2 passed, 0 failed
   maps: build/eco2/ir_maps/VDD.png, build/eco2/ir_maps/VSS.png
   targets on ECO 2
   FIGURE lane_bytes_offered_per_cycle 6.000
   FIGURE lane_steps_per_cycle 6.000
         target                     limit                measured                     source
   PASS  SLVT share                 <= 28%               4.4% (3270 of 73988)         build/eco2/route/pfv_routed.v
   PASS  automaton lanes            6 to 10              6 (fakeram_256x128)          build/eco2/route/pfv_routed.v
   PASS  peak workload lane steps   >= 5.975 a cycle     6.000 a cycle                build/eco2/sim/lane_steps/workload.log
   targets: 3 passed, 0 failed
   lane-reads on ECO 2
   (72 lines, one per lane of each of the 12 runs, each ending "0 pending, 0 faults")
   eco_wires: 8 of 75585 nets have new wiring; 0 wires or vias changed on M8/M9, 0 in the keep-out
   signoff/pfv_eco1.frozen.toml matches the ECO's patch
   signoff/pfv_eco2.frozen.toml matches the spare mapping

Sign-off excerpts
-----------------

From ``build/signoff/*.log`` of ``make signoff`` and the log and
``report.json`` of the release run (``build/signoff_release``):

.. code-block:: text

   SIGNOFF PASS pfv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfv_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   release run of pfv_eco2:
   PASS  frozen       11 of 11 items passed, 284 s
   PASS  crossings    14 of 14 items passed, 464 s
   PASS  slack        63 of 63 items passed, 498 s
   PASS  rtl          6 of 6 items passed, 916 s
   PASS  gatesim      24 of 24 items passed, 1898 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS pfv_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

   goals: cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_resized 0 (at most 0),
          cells_moved 0 (at most 0), nets_rerouted 8 (at most 50)
   frozen: ports, pins, pin_order, outline, placement, base_layers, clock_tree,
           layer/V7, layer/M8, layer/V8, layer/M9: 0 changes each
   crossings: other/u_mbist.done_q 3 crossings (listed with a reason, and not verified)
   slack: setup/shift/SS 0.29856 ns (at least 0), u_rst_core.out_q$_DFF_P_/QN to u_tap.dr_q[0]$_DFFE_PN0P_/D
   gatesim: final/test=reset_core,status_reset,... passes from seed1, seed2, seed3, ones

The ``equiv`` check proved the routed ECO 2 netlist equal to the
resynthesized copy, and ``rtl`` to the patched RTL, on all 92 outputs and
22,435 registers with ``scan_en`` and ``test_mode`` at 0. The sign-off
lists the crossing entry from ``done_q``, ``port_q`` and ``out_q`` as not
verified: its reason rests on the plan's argument and the bench, as below.

What was not run
----------------

* ``make signoff`` at 78e51a1 did not start from an empty build folder:
  its flow stages were those that the first attempt had built at 4bcfefd in
  the same clean clone, which differs only in the sign-off recipe. The MD5
  sums of the routed DEFs of the base and of ECO 1 above are those of 1.1
  and 1.2.
* ``make handoff`` and ``make eco2-paths`` ran at eef319b, not at the
  release commit. The files that differ do not take part in the hand-off.
* The orderings that the crossing argument needs below a ``clk`` period (the
  done bit falling at the capture register before a fail bit changes) rest
  on the timed paths and their bounds. Simulation has no delays, so neither
  the bench nor the gate simulation shows them, and the asynchronous clear
  arc of the port gate's flop is not a timed path.
* The status sequence uses one offset per placement with a fixed seed. A
  capture on the very ``tck`` edge at which ``rst_n`` falls, a reset within
  two ``tck`` edges of a start, and a second reset inside the three-cycle
  window are not placed.
* The 11 registers of ECO 1 are still off the scan chains. A metal-only
  change cannot stitch them.
* No scan patterns were generated, as for every release.
* The two control mutants of 1.1 survive in ECO 2's draw as well (bit 22 of
  a 32-bit counter, and lane 0's lost shared read). The first draw on ECO
  2's patch with the 1.2 bench left ``core_port_n`` stuck at 1 alive; with
  the status sequence it is caught.
