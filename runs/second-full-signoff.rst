Second full pass
================

The first full pass left two faults in the power grid: static drop over the
limit at the north edge (VDD 4.36%, VSS 2.48% against 2.4%) and VSS straps on
M9 wider than the deck's 2 um (M9.W.5). This pass mends the grid, routes the
current RTL, and runs ``make signoff`` from a clean clone of commit e099e8d.

Grid
----

Two changes came first and are kept. The VSS straps under each pad are four
straps of 1.68 um in place of one of 5.92 um, and the sign-off configuration
feeds each net at nine points along each own-net strap under a pad, since M9
has 0.4 ohm a square and the pad contacts its straps over its whole length.
A sign-off run of power and drop alone on that layout read VDD 2.17% and VSS
2.43%. The VSS worst point was a DFA clock buffer at the north end of lane
channel 1, where M5 and M7 keep one strap of each net in a 6 um window and
the buffer stands 6 um from it. VDD's was a table SRAM midway between the
VDD rows.

Two variants were then routed beside each other, both with M9 straps of both
nets midway between the bump columns (VDD two, VSS four, 2 um each), and the
drop was solved with the sign-off's power and solver of that run on each
routed layout.

.. list-table::
   :header-rows: 1

   * - variant
     - VDD
     - VSS
     - setup at SS (flow)
     - hold at FF (flow)
   * - A: no thinning over the lane channels
     - 1.90%
     - 1.89%
     - +45.1 ps
     - +7.2 ps
   * - B: thinning, but the full grid over the channels' northmost 12 um
     - 1.90%
     - 2.07%
     - +68.4 ps
     - +8.3 ps

Both routed with no overflow and no router violation. B keeps the plan's
sparser grid over the lane channels, which carry the step loops, and meets
the limit with 0.33 points to spare, so B was taken (commit 09f8ec7).

Whole run
---------

``make signoff`` rebuilt synthesis, layout, GDS and the views from the clean
clone, ran the whole ``signoff run`` with ``--record`` and the project's own
scripts. It took 41 minutes on 8 threads. The workload in this run is the
one that offers each lane one byte a beat (``peak-workload.rst``)::

    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        63 of 63 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       33 of 33 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... power_mw=65.04 period_ns=1.0667 setup_slack_ns=0.086575 hold_slack_ns=0.006913 ...
    SIGNOFF PASS pfv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst paths::

    setup/func/SS 0.086575 ns, g_lane[2].u_lane.class_byte_q[2] to g_lane[2].u_lane.run_class_q[1]
    hold/func/FF  0.006913 ns, g_lane[0].u_lane.u_dfa.test_addr_q[2] to g_lane[0].u_lane.u_dfa.u_ram/addr_in[2]
    drop/VDD 1.907 % (at most 2.4), 13.3 mV at u_rgt.g_bank[0].u_bank.u_ram (55.232, 67.296)
    drop/VSS 2.0743 % (at most 2.4), 14.5 mV at u_walker.release_queue[3][3] (35.613, 135)

The deck ran on 90 of the die's 450 windows, which the command chooses, and
left 84,229 markers in 17 rules that stock blocks break too, which it does not
judge. ASAP7 has no antenna rules and no LVS deck, so the LVS check traced
the GDS's metal and vias to the cells' pins. The SRAMs are black boxes taken
as their LEF pins, and their power is the requirements' figure per instance,
so power and drop are estimates.

The project's scripts, on the routed netlist::

    scan shift: 8 passed, 0 failed
    reset: 6 passed, 0 failed          (RTL and synthesized netlist, every control output known)
    SLVT share 4.4% (3235 of 72784), automaton lanes 6, peak workload lane steps 5.998 a cycle
    VDD 13.35 mV 1.91% at 1x, 16.69 mV 2.38% at 1.25x, PASS
    VSS 14.52 mV 2.07% at 1x, 18.15 mV 2.59% at 1.25x, PASS

The IR maps failed at first in this run, because the clean machine had no
plotting package. The script now reports that as a run it cannot make, the
package is listed in ``requirements.txt``, and the maps were drawn again from
the same run's voltage files.

.. image:: images/routed_second_pass.png
   :width: 400

.. image:: images/ir_VSS_second_pass.png
   :width: 400

.. image:: images/ir_VDD_second_pass.png
   :width: 400

Five mutants survived this run's draw: lane 2's SRAM test comparator, an
MBIST start inside a run, a counter's bit 22 and two lane efficiency
conditions. The bench then got two checks. The mbist run raises another
group's start inside a run, and the reset_tap run plants a stuck-at-1 cell in
lane 2's DFA SRAM and a stuck-at-0 cell in lane 5's, which MBIST must report
in exactly those lanes. Each check failed with its mutant applied as an edit to a copy.

``make signoff`` then ran again on a clean clone of commit 031ccb7, in 47
minutes. It gave SIGNOFF PASS with the same figures as above. Coverage rose to
99.67% of lines and 99.64% of branches, and mutants to 30 of 30 (all) and 17
of 20 (control). The three control survivors are the counter's bit 22, which
needs 4 million packets, and the two lane efficiency conditions, with which
every bench figure stays the same. The project's scripts passed as before,
the IR maps included.
