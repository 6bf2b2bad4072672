Peak workload
=============

The requirements define the peak workload as the sustained run with the
walker at 32 bytes a cycle and every lane stepping each cycle. The bench's
``+test=workload`` run measured 239.74 Gb/s but only 5.662 lane steps a cycle
of six, so the power and IR figures rested on a lighter load than the
definition.

The stream itself was the cause. The generator offered each lane 0.95 bytes a
beat, and a trace of the run showed the lanes short of work, not blocked:
``fs_ready`` was low for 2 cycles in the sustained window, and each lane's
descriptor queue held at most one entry. Raising the offer to one byte a beat
with the same random record lengths (31 to 120 bytes) did not help, since the
records land unevenly at the window's edges and each lane's share came out
between 0.983 and 0.999.

The workload is now built in blocks of 32 full beats, and in each block every
lane gets exactly one 32-byte record among uncovered fillers of 31 to 255
bytes. The first two blocks give every lane two records, which stay queued,
so a record that lands a few beats later in its block never leaves its lane
idle. The sustained window is exactly 80 whole blocks. Commit 016ac02.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - workload stream_gbps
     - 239.74
     - 239.93
   * - workload lane_steps_per_cycle
     - 5.662
     - 5.998
   * - ``fs_ready`` low in the window (cycles)
     - 2
     - 0
   * - coverage, lines and branches
     - 99.50%, 99.45%
     - 99.50%, 99.45%
   * - mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20

The figures come from ``signoff run --only bench,coverage,mutants`` on each
generator. mix199 keeps its own stream and its 236.84 Gb/s.

The bench's ``lane_steps_per_cycle`` counts the lane bytes in the beats taken
during the window over the window's cycles, which is the lanes' offered load.
It cannot see the lanes themselves, so a lane that falls behind still scores,
and the figure can exceed six. A scratch probe outside the repository that
counted each lane's real steps read 6.000 on the new stream and 5.684 on the
old one. The workload's lane records are now all 32 bytes long, so record
length no longer varies in this run. Other runs cover the lengths.
