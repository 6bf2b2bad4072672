Placement trial at six lanes
============================

The first placements ran at eight lanes while the RTL was still moving. The
last of them missed the period by 175.5 ps on three endpoints, all from the
ring request's read flag (``u_ring.req_read``, ring_clk) into the core port's
state register, its capture clock gate and ``ring_idle``. The flag is held
data under the four-phase request, but the constraints bounded it only into
the copy registers, so these paths were timed as synchronous between two
unrelated clocks. The crossing bound now covers every clk endpoint of the
request fields. Apart from those, the worst paths met with +73.6 ps.

At six lanes (commit 5de9623) placement met timing with room:

.. list-table::
   :header-rows: 1

   * - run
     - WNS before repair (ps)
     - WNS (ps)
     - TNS (ps)
     - instances
   * - 6 lanes
     - -435.2
     - +58.2
     - 0
     - 68,108
   * - scan outputs gated
     - -302.0
     - +70.1
     - 0
     - 67,798

The worst path was the walker's resync select, 26 cells from
``u_walker.position[4]`` to ``u_walker.head[1]``::

    u_walker.position[4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   110.6 ps
    ...
    u_walker.head[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)        939.9 arrival
    library setup time                                       -36.7
    slack (MET)                                               58.2

The four-state reset simulation of the placed netlist then showed every
``scan_out`` unknown after reset, since each chain ends on a data flop that has
no reset. An AND with ``scan_en`` now holds each scan output low in functional
mode, as the RTL ties it; the placement check fails on an ungated output
(seen on a DEF with one gate renamed).

.. image:: images/placed_six_lanes.png
   :width: 400

Timing here uses ideal clocks and placement parasitics, so hold was not
judged. The lane-count trials of ``make lanes-check`` passed at every count.
