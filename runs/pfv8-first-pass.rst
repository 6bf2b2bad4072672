First full pass of pfv8
=======================

The eight-lane derivative ``pfv8`` (the specification, Eight-lane derivative
pfv8) was taken from its RTL through synthesis, floorplan, scan, placement,
the clock trees, routing, fill and GDS with ``make pfv8-gds THREADS=8``, and
the whole ``signoff run signoff/pfv8.toml -j 6 --record`` was run on the
result in every mode. The RTL is that of commit b4755bf (``rtl8/`` and the
units shared from ``rtl/``, which are release 1.3's text), the flow,
constraints, bench and sign-off configuration those of commit 6cdb254. The
layout took 5 minutes 49 seconds and the sign-off 48 minutes 41 seconds, with at
most 20.5 GB of memory in use on the machine (sampled every 20 seconds).

Verdict: SIGNOFF PASS pfv8, 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record not applicable (the configuration
freezes nothing and lists no rebuilt view or fault, the kit has no antenna
rules, no macro is a hardened block, and ``--record`` writes the figures to
``runs/signoff.csv`` without comparing them). The lock holds no outline
goal for ``pfv8`` yet, so this pass does not sign off its outline, and
``pfv8`` is not released. Excerpts of the sign-off log::

    PASS  lock         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    14 of 14 items passed
            note: listed with a reason, and not verified: other/u_mbist.done_q, other/trst_n
    PASS  electrical   19 of 19 items passed
    PASS  slack        63 of 63 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed        (lines 1215 of 1215, branches 546 of 546)
    PASS  power        5 of 5 items passed        (78.26 mW on test=workload, func, TT)
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.9647 % (at most 2.4), 13.8 mV at clkbuf_leaf_128_clk (174.042, 136.89)
            drop/VSS: 1.9493 % (at most 2.4), 13.6 mV at hold14873 (113.211, 117.18)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 112 of the die's 560 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
            all: 100 % (at least 85), 30 of 30 caught
            control: 90 % (at least 70), 18 of 20 caught
    PASS  goals        1 of 1 items passed
    figures: bench_stream_gbps=239.93 synth_cells=74078 die_area_um2=53328
             cell_area_um2=16682 power_mw=78.263 setup_slack_ns=0.13995
             hold_slack_ns=0.008491
    SIGNOFF PASS pfv8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Cells by unit
-------------

At the first synthesis, by unit, against the 68,715 cells that eight lanes
gave in the first synthesis of ``pfv`` (``runs/first-synthesis.rst``), from
``build/pfv8/synth/units.rpt``:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - cell area (um2)
     - SRAMs
   * - top level
     - 2,184
     - 176.4
     - 0
   * - each lane (mean of 8; 4,066 to 4,104)
     - 4,088
     - 796.6
     - 1
   * - ``u_walker``
     - 16,708
     - 2,507.4
     - 0
   * - ``u_dispatch``
     - 11,675
     - 2,349.3
     - 0
   * - ``u_merge``
     - 4,939
     - 1,000.7
     - 0
   * - ``u_ring``
     - 2,769
     - 417.4
     - 0
   * - ``u_fbuf``
     - 2,054
     - 212.7
     - 2
   * - ``u_rgt``
     - 455
     - 51.8
     - 2
   * - ``u_mbist``
     - 295
     - 40.6
     - 0
   * - ``u_tap``
     - 200
     - 32.8
     - 0
   * - ``u_rst_core``, ``u_rst_ring``
     - 6 each
     - 1.4 each
     - 0
   * - total
     - 73,997
     - 13,164.5
     - 12 (15,070.3 um2)

The flat netlist that the flow lays out has 74,078 cells of 13,157.9 um2
(sign-off's ``synth_cells``); the synthesis by unit, which keeps each
unit's boundary, counts the 73,997 above. The total by unit is 5,282 cells (7.7%) above
68,715. The walker accounts for most
of it: it grew by 4,258 cells in the walker change after the first
synthesis, and ``pfv`` carries the same growth. Nothing was grown or cut to
reach a size.

Placed timing
-------------

At placement, at SS (0.63 V, 100 C) with ideal clocks, placement wires, 5%
OCV, the clock uncertainty, scan flops and clock gates
(``build/pfv8/place/reports/modes.txt``):

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
     - worst path (logic depth)
   * - ``func``
     - +27.8
     - 0
     - ``g_lane[6].u_lane.pick_pos_q[4]`` to ``class_byte_q[0]`` (14)
   * - ``shift``
     - +711.0
     - 0
     - ``u_ring.req_read`` to ``u_ring.u_port.ack`` (6)
   * - ``mbist``
     - +27.8
     - 0
     - as ``func``

Before setup repair the ``func`` slack was -521.8 ps (TNS -244,484.5 ps).
After repair the worst ten paths all lie inside the lanes, from the pick and
allocation registers to the row request (depth 14 to 22), within 28 to 42 ps
of the 1,066.7 ps period. Placed timing at SS is within 5% of the period, so
no long path was changed in the source.

Routed timing
-------------

The flow's own timing on extracted wires after routing
(``build/pfv8/route/reports/summary.txt``), and sign-off's worst paths at
each corner (SS 0.63 V 100 C, TT, FF). Slack in ps.

.. list-table::
   :header-rows: 1

   * - mode
     - flow setup SS
     - flow hold FF
     - sign-off setup SS / TT / FF
     - sign-off hold SS / TT / FF
   * - ``func``
     - +128.8
     - +9.1
     - +139.9 / +324.3 / +376.8
     - +26.4 / +18.3 / +8.5
   * - ``shift``
     - +599.5
     - +9.1
     - +604.4 / +749.0 / +826.7
     - +26.4 / +18.3 / +8.5
   * - ``mbist``
     - +128.8
     - +9.1
     - +139.9 / +324.3 / +376.8
     - +26.4 / +18.3 / +8.5

Worst sign-off paths:

* setup at SS in ``func`` and ``mbist``: ``u_ring.u_port.count_cut[0]`` to
  ``count_cut[31]``, the carry of the ring port's 32-bit event counter;
* setup at TT: the input ``fs_flow[12]`` to ``u_walker.w0_flow[12]``; at FF,
  ``scan_in[0]`` to ``u_walker.w0_data[127]``;
* setup in ``shift``: ``u_rst_core.out_q`` to ``u_tap.dr_q[0]``, the
  crossing of the MBIST status under its one-period bound;
* hold at FF: ``u_walker.head[86]`` to ``u_walker.head[73]``; at SS,
  ``u_ring.u_port.count_dropped[0]`` to a dispatch queue word, a scan path.

Routing ended with no global-route overflow and 0 router violations, with
231,758 instances, fill included.

Drop and power
--------------

Static drop at the workload's power, with each rail fed at its bumps
(``signoff/pfv8.sources.toml``: 10 VDD and 10 VSS bumps, the second VSS row
at y = 175 um):

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - limit
     - worst point
   * - VDD
     - 13.8 mV, 1.96%
     - 2.4%
     - ``clkbuf_leaf_128_clk`` at (174.0, 136.9) um, in the DFA row
   * - VSS
     - 13.6 mV, 1.95%
     - 2.4%
     - ``hold14873`` at (113.2, 117.2) um, at the foot of the DFA row

The grid was sized from release 1.3's measured VDD drop (1.91% at a 52 um
span) by each rail's span squared and the power density (the specification,
Eight-lane derivative pfv8, Outline and grid): 1.78 times for VDD and 2.08
times for VSS. Both rails came out within 0.05 points of the reference.

Power at the workload: 78.26 mW on the ``workload`` run in ``func`` at TT,
of which the 12 SRAMs take 61.90 mW as their Liberty views and the limits'
figures give it, the clock 5.59 mW, the registers 9.09 mW and leakage 1.67
mW (the floorplan's estimate was 80.1 mW).

Failing checks
--------------

No check failed in this pass. What sign-off did not judge, or judged only
in part:

* ``crossings`` lists the status path from ``u_mbist.done_q`` and the
  ``trst_n`` entry with their reasons and does not verify them; the bounds
  of the ECO 2 constraints and the ``reset_core`` run's status sequence
  stand for the first.
* ``drc`` ran the deck on 112 of the die's 560 windows, which the command
  draws; the SRAMs are black boxes taken as their LEF pins, in ``drc`` and
  in ``lvs``, and ``lvs`` traces metal to the cells' pins with no device
  extracted, since the kit has no LVS deck.
* The SRAMs have typical timing views only, so paths through them are
  estimates; their power and the drop that follows from it are the limits'
  stated figures.
* Two control mutants survive. Mutant 98 is bit 22 of a 32-bit event
  counter in the ring port, which a bench run cannot reach. Mutant 104 makes
  lane 0 lose a shared row read and changes no port signal; applied to a
  scratch copy of ``rtl8/pfv8_lane.sv`` (lane 0 only), it fails ``make
  pfv8-lane-reads`` in the ``order``, ``reset_core``, ``reset_tap`` and
  ``stale`` runs, which the sign-off's draw cannot bind.

Scan and spares
---------------

Seven chains of 3,853 or 3,854 flops on ``clk`` and one of 451 on
``ring_clk`` hold every functional flop, the checkerboard registers of the
engine and the wrappers included. ``build/pfv8/place/off_scan.txt``
(``flow/off_scan.py``) lists the 101 flops that stay off, each with its
reason::

    50 TAP registers, clocked by tck, cleared by trst_n and tested through
       their own IEEE 1149.1 protocol:
       u_tap.state_q[3:0], ir_q[3:0], ir_shift_q[3:0], ctrl_q[3:0],
       dr_q[31:0], tdo_q, tdo_en_q
     8 reset synchronizer stages, since a scanned stage would reset its
       domain during shift:
       u_rst_core and u_rst_ring: meta_q, pipe_q, out_q, port_q
    14 synchronizer stages of the crossings, since a chain must not end on
       a first stage, two each in:
       u_mbist.u_start_sync, u_ring.u_ack_sync, u_ring.u_armed_sync,
       u_ring.u_core_reset_sync, u_ring.u_port.u_req_sync,
       u_ring.u_port.u_ring_reset_sync, u_tap.u_done_sync
    29 spare flops, clock and data tied low, kept for a metal-only fix

The flow placed 29 spare groups of ECO 1's 11 cells and a tie (348
cells, every input tied, none in the keep-out) at a pitch of at most 49.25 x
44.28 um. The placement check (``build/pfv8/place/check.txt``) passed 11 of
11 items, the keep-out, the macros, the pins and the chains among them.

RTL freeze and outline
----------------------

The RTL of ``pfv8`` is frozen at commit b4755bf: ``rtl8/`` and the units it
shares from ``rtl/`` (release 1.3's text, which ``make pfv8-together``
compares). No RTL changed in this pass. From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

The outline follows from the frozen source at 53% utilization, as
``pfv``'s did. Its cells (13,157.9 um2 flat), the taps and end cells of the
flow (157.2 um2) and the 12 SRAMs (15,070.3 um2) take 28,385.4 um2, which
needs 53,557 um2 at 53% and 52,566 um2 at 54%. On the 2.16 um placement
grid the 1.4:1 outlines inside that band are 274.32 x 194.40 um (53,328
um2, 1.411:1, 53.23%) and 272.16 x 194.40 um (52,908 um2, 1.400:1,
53.65%). The floorplan keeps the first, which this pass was laid out on.
The die-area goal that holds utilization between 53% and 54% is 52,570 to
53,550 um2; it enters the lock in a later job. Until then ``make
pfv8-targets`` measures the outline and utilization (``PASS utilization
53.23% at the outline from the synthesized netlist``), beside the SLVT
share (4.1%), the lane count and the lanes' counted steps (8.000 a cycle).

Layout
------

.. image:: images/pfv8_first_pass_routed.png
   :width: 600

.. image:: images/pfv8_first_pass_placed.png
   :width: 600

The DFA row runs along the north edge, four facing pairs back to back from
x = 42.9 to 244.0 um, with each pair's lane logic in its channel. The field
buffer's two banks and the two table banks sit below the middle, the
walker and the stream pins west, the merge and the verdict pins east under
the keep-out (dark, northeast), and the ring and test pins south. The
pictures come from ``make pfv8-record-pictures``.

Earlier layouts of this source
------------------------------

Two layouts came before this one. A layout without the repair of the nets
behind ``scan_en`` and ``test_mode`` met every limit in the flow's reports,
and sign-off's electrical check read 79 pins over the 0.32 ns slew limit at
SS, the worst the SE pin of a lane's clock gate at 0.7506 ns: case analysis
holds those nets constant in every mode, and the timer then gives them no
wire load and no slew, so no repair saw them. A scratch run read 47 fF of
wire on one of those nets with the case analysis lifted, and none with it
held. The flow now repairs them once more with the case analysis lifted
(``flow/route.tcl``), which found 3 slew violations and added 8 buffers, and
electrical passed. An attempt before that kept 20% of each slew limit in
hand in every repair, which did not reach those nets, and was dropped.
