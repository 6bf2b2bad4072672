Lane steps and walker start rates
=================================

The workload's ``lane_steps_per_cycle`` was the lane bytes in the beats taken
over the window's cycles, which is the load offered to the lanes. A lane that
falls behind still reaches it while its descriptor queue absorbs the
difference. The testbench sees the ports alone, and the sign-off's design
check fails a bench that reaches inside the design, so the bench cannot count
the steps itself. ``make lane-steps`` now runs the workload on the RTL with a
counter bound into every lane (``tests/harness/pfv_lane_steps.sv``), which
counts a step in each cycle that a lane's run stage hands a byte's class to its
state loop, and ``make targets`` judges the lane-step target on that count.
The bench prints the offered load as ``lane_bytes_offered_per_cycle`` and,
without the counter, says that the steps were not counted. Both figures now
divide by the window's clock cycles as counted, not by its length over the
nominal period, which the simulator's 1 ps grid rounds from 1.0667 to 1.067 ns.

To see that the count comes from the lanes, a scratch copy of the lane froze
lane 3 for one cycle in 32. The stream and the offered load did not move,
the counted steps fell below the target, and ``targets.py`` failed.

.. list-table::
   :header-rows: 1

   * - workload run
     - stream_gbps
     - lane_bytes_offered_per_cycle
     - lane_steps_per_cycle
     - targets
   * - RTL as committed
     - 239.93
     - 6.000
     - 6.000 (15,360 steps in 2,560 cycles)
     - pass
   * - lane 3 frozen one cycle in 32 (scratch copy)
     - 239.93
     - 6.000
     - 5.969 (15,280 steps)
     - fail
   * - lane 3 frozen one cycle in 8 (scratch copy)
     - 226.06
     - 5.653
     - 5.685
     - fail

Review rows W3 and W5 had no run. The ``order`` run now ends with four
streams that hold the walker at its reservation rate, and asserts each rate
within 1% of the specification's derivation (Verification, Walker start
rates). Every measured rate equals the derived one to four places.

.. list-table::
   :header-rows: 1

   * - stream
     - derived (beats a cycle)
     - measured
   * - W3, lane 0 in every beat
     - 1/2
     - 0.5000 (511 beats in 1,022 cycles)
   * - W3, lane turning from beat to beat
     - 1
     - 1.0000 (511 beats in 511 cycles)
   * - W5, two kept starts a beat
     - 1/3
     - 0.3333 (255 beats in 765 cycles)
   * - W5, three kept starts a beat
     - 1/5
     - 0.2000 (191 beats in 955 cycles)

A scratch copy of the walker that sends no reservation in the cycle after
any other failed the turning and both W5 streams (0.500, 0.250 and 0.167), and
a bench copy that expected the other lane case failed all four. In the
turning stream every packet's verdict came 15 cycles after its last beat. The
control mutant that lets lane 5 start a record a cycle early (fetch_passed held
at 1) gave 14 cycles for the packets that end on lane 5, which the run now
fails. The sign-off's mutant check (``--only mutants``) catches it in the
``order`` run and gives 30 of 30 and 18 of 20 control mutants, against 17 of
20 before. The mutant that loses lane 0's shared row read (tail_busy reading the
wrong slot) changed no port signal in any run, although a probe in a scratch
copy saw it lose the read 6 times in ``order`` and twice in ``stale``. Each
time the lane took a free slot and read the row again, long before it needed
the bytes.

The workload and ``order`` runs also passed on the synthesized netlist in
the simulator from a random start, where the workload reports its lane steps
as not counted. The sign-off's own gate simulation was not run.
