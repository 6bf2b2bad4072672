Release 1.0
===========

Release 1.0 is commit 9e898b3. ``make signoff`` ran on 8 threads in a clean
clone of it, then ``make handoff`` and ``signoff run signoff/pfv.toml
--release`` on the same build. The signoff command was version 1.6d.

What changed since 031ccb7
--------------------------

The RTL, the constraints and the flow scripts up to the routed database are
as they were at 031ccb7, and the rebuilt routed DEF is byte for byte the one
of that run. What changed is around it:

* The locked limits gained the outline's goal, ``die_area_um2`` between
  43,000 and 43,800 um\ :sup:`2`.
* The workload's lane steps are counted in the lanes (``make lane-steps``),
  and the lane-step target is judged on that count
  (``lane-steps-and-start-rates.rst``).
* The ``order`` run asserts the walker start rates of review rows W3 and W5,
  and that every lane gives the same verdict latency, which now catches the
  mutant that lets lane 5 start a record a cycle early.
* Stuck cells are planted in a field-buffer bank and a table bank of each
  kind, across ``reset_tap`` and ``mbist``.
* ``make handoff`` builds the integrator's set, and the abstract leaves the
  keep-out open below M8 (``first-handoff.rst``).

Planted SRAM cells
------------------

The SRAM models of the field buffer and the table take the same stuck-cell
plusargs as the DFA model, each a list of row, bit and instance. ``reset_tap``
plants a cell stuck at 0 in field-buffer bank 1 and one stuck at 1 in table
bank 0 beside its two DFA cells, and ``mbist`` plants the other kind in the
other bank of each group, so each of a group's two comparisons must find a
cell in one of the runs. A single cell per group left one comparison
unchecked: with the other broken alone, the run passed, which is why the
cells are split over two runs. Each scratch break of ``rtl/`` below failed a
run in the simulator:

.. list-table::
   :header-rows: 1

   * - broken copy
     - run
     - message
   * - field-buffer fail flag never set (``pfv_mbist``)
     - ``reset_tap``, ``mbist``
     - ``MBIST_STATUS 0001, expected fail bits 2000``; ``8001, expected 9000``
   * - table fail flag never set (``pfv_mbist``)
     - ``reset_tap``, ``mbist``
     - ``MBIST_STATUS 0001, expected fail bits 4000``; ``1001, expected 9000``
   * - field-buffer banks swapped
     - ``reset_tap``
     - ``MBIST_STATUS 1001, expected fail bits 2000``
   * - table banks swapped
     - ``reset_tap``
     - ``MBIST_STATUS 8001, expected fail bits 4000``
   * - field-buffer compare against 1, then against 0, left out
     - ``reset_tap``, then ``mbist``
     - ``0001, expected 2000``; ``8001, expected 9000``
   * - table compare against 0, then against 1, left out
     - ``reset_tap``, then ``mbist``
     - ``0001, expected 4000``; ``1001, expected 9000``

The bench also fails a run whose plusargs plant no cell in a group, or name
an SRAM that MBIST does not test. The table cells lie in entry bits with no
meaning, and the field-buffer cells were tried at six seeds and on both
netlists without changing a verdict. The broken-comparator runs were made in
the simulator only, not in Verilator.

make signoff
------------

``make signoff`` took 46 minutes, synthesis to GDS and views included, and
passed. The whole sign-off run ended::

    SIGNOFF PASS pfv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``record`` check does not judge a run that writes the record, and
``runs/signoff.csv`` is that run's. Its summary lines, with the notes cut
short::

    PASS  equiv        6 of 6 items passed, 167 s
    PASS  crossings    13 of 13 items passed
    PASS  slack        63 of 63 items passed, 772 s
        note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeram_256x128 are estimates
    PASS  coverage     3 of 3 items passed, 1059 s
    PASS  bench        17 of 17 items passed, 1227 s
    PASS  power        5 of 5 items passed, 1609 s
    PASS  ir           2 of 2 items passed, 2013 s
    PASS  drc          3 of 3 items passed, 2190 s
        note: the deck ran on 90 of the die's 450 windows; --seed draws others
        note: 84229 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2384 s
        note: survivor 97 (control): rtl/pfv_ring_port.sv:199: bit 22 of 'count_opened + {31'd0, ev_opened}' stuck at 0
        note: survivor 104 (control): rtl/pfv_lane.sv:221: g_lane[0].u_lane.tail[1] stuck at 1 as the condition of 'slot_full_q[tail]'
    PASS  goals        3 of 3 items passed
      bench_stream_gbps 239.93 (at least 239)
      die_area_um2/min 43614 (at least 43000)
      die_area_um2/max 43614 (at most 43800)

The project's own scripts passed on the routed netlist::

    scan shift: 8 passed, 0 failed
    reset: 6 passed, 0 failed        (RTL and netlist, no control output unknown)
    VDD  1.91% at 1x, 2.38% at 1.25x  PASS
    VSS  2.07% at 1x, 2.59% at 1.25x  PASS
    PASS  SLVT share                 <= 28%               4.4% (3235 of 72784)
    PASS  automaton lanes            6 to 10              6 (fakeram_256x128)
    PASS  peak workload lane steps   >= 5.975 a cycle     6.000 a cycle

.. list-table:: Figures against the last whole run
   :header-rows: 1

   * - figure
     - 031ccb7
     - release 1.0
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
     - 99.67%, 99.64%
     - 100%, 100% (1,206 and 550 points)
   * - mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 18 of 20
   * - lane steps a cycle
     - 5.998 (offered load)
     - 6.000 (counted in the lanes)

Hand-off
--------

``make handoff`` took 34 seconds, since it took the voltage files of the run
above and wrote the views, timing and maps. Its manifest lists 27 files. Its
timing summary and drop are those of ``first-handoff.rst``: setup +68.4 ps
at SS and hold +8.3 ps at FF with the router's extraction, and VDD 2.38% and
VSS 2.59% at 1.25 times peak power. The maps are
``images/ir_VDD_release.png`` and ``images/ir_VSS_release.png``.

Release run
-----------

``signoff run signoff/pfv.toml --release -j 8 --out build/signoff_release``
took 41 minutes on the same build and passed, with its record check against
the ``runs/signoff.csv`` that ``make signoff`` had just written::

    PASS  slack        63 of 63 items passed, 789 s
    PASS  gatesim      24 of 24 items passed, 2106 s
    PASS  ir           2 of 2 items passed, 2215 s
    PASS  drc          3 of 3 items passed, 2250 s
        note: the deck ran on 90 of the die's 450 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2434 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS pfv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the whole run above, and nothing stands in
``signoff/pending``. No item failed under the release bars that the whole
run passed.

What was not run
----------------

* The deck ran on 90 of the die's 450 windows in both runs, as the sign-off
  command chooses, and no other seed was drawn.
* No [[fault]] entry is configured, so the sign-off's faults check had
  nothing to plant. The project's own checks were each seen to fail on a broken input
  (``lane-steps-and-start-rates.rst``, ``first-handoff.rst``).
* Mutant 104 survives, and no check bound into the lanes for it was written
  (README, weaknesses).
