Walker throughput
=================

The peak workload (``+test=workload``) measured 209.06 Gb/s at six lanes
against the goal of 239 (201.51 at eight lanes). With nothing kept the same
stream ran at 239.93, so the loss lay in the walker's handling of kept
records. A port trace showed two-cycle drops of ``fs_ready``, about 1.9 lost
cycles per kept record, from three causes: a kept record that had to start a
fresh row behind a kept tail was placed in a second cycle, a step that wrote
both staging rows stalled for a cycle, and a one-cycle guard on descriptor
credit blocked the lanes reserved in the previous cycle.

The walker now drains its row writes through a short queue, which the field
buffer's write priority empties one row a cycle, and places a fresh-row record
in the same cycle. Reservations wait in a queue of their own, so the walker
goes on placing records while a lane is blocked, and each descriptor leaves
only after its own reservation. The one-cycle guard stays, on the reservation
at the head of that queue. Commit dfe9fbf.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - workload stream_gbps
     - 209.06
     - 239.74
   * - mix199 stream_gbps
     - 217.29 (8 lanes)
     - 236.84
   * - workload lane steps a cycle
     - 4.937
     - 5.662
   * - synthesized cells
     - 56,458
     - 60,985
   * - placed WNS (ps)
     - +70.1
     - +16.7
   * - outline (um)
     - 244.08 x 174.96
     - 246.24 x 177.12

All twelve bench runs, coverage (lines 99.5%, branches 99.45%) and the mutant
bars (29 of 30, 16 of 20 in control) pass on the new walker, and the placed
netlist proved equivalent to the RTL in 23 s. The worst placed endpoints are
lane row requests and the field-buffer SRAM address::

    g_lane[2].u_lane.req_bank$_DFF_P_/D      required 992.19  arrival 974.95  slack 17.24
    g_lane[1].u_lane.req_row[1]$_DFF_P_/D    required 997.11  arrival 956.75  slack 40.37
    u_walker.position[7]$_DFFE_PP_/D         required 992.45  arrival 951.56  slack 40.89

.. image:: images/placed_walker_fix.png
   :width: 400

Not run on this RTL yet: clock tree, routing and the whole sign-off; the
first full pass below used the walker before this change. The 239.74 figure
meets the goal by 0.74 Gb/s, and the lanes step 5.66 times a cycle of six,
so the workload is slightly short of every lane stepping each cycle.
