First synthesis and the lane count
==================================

The first synthesis of the whole RTL at eight lanes came out far above the
planned 48,000 cells, so the lane count was set from it, as the plan asks.
Synthesis was run flat for layout and a second time with every module kept,
only to count cells by unit (``make synth``, SS libraries, RVT, LVT and SLVT).

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - plan
     - 8 lanes
     - 6 lanes
   * - walker
     - 9,000
     - 12,450
     - 12,189
   * - dispatch
     - 1,500
     - 11,866
     - 8,785
   * - each lane
     - 3,500
     - about 4,030
     - about 4,019
   * - merge
     - 5,000
     - 4,914
     - 4,707
   * - ring
     - 2,500
     - 2,724
     - 2,737
   * - field buffer
     - 2,000
     - 1,531
     - 1,440
   * - table
     - 400
     - 309
     - 302
   * - MBIST
     - 3,500
     - 294
     - 266
   * - TAP
     - 600
     - 197
     - 200
   * - top level
     -
     - 2,191
     - 1,706
   * - total
     - about 52,000
     - 68,715
     - 56,458

The lanes and the dispatch are the units that outgrew the plan. Each lane
holds three 32-byte row slots, a 64-entry accept map and a 16-deep match
queue, about 1,560 flops of storage before any logic. The dispatch keeps a
16-deep descriptor queue per lane with two read heads. The walker carries
256-bit beats through several register stages. No logic was added or removed
to reach a size.

Each lane adds about 4,000 cells of its own and about 1,500 in the dispatch,
so no count from 6 to 10 comes near 48,000. Six lanes comes nearest, with
56,458 cells and 10 SRAMs, and ``LANES`` is 6 from commit "Add the top level
at six lanes" on.

The floorplan script was run at every lane count before the choice
(``make lanes-check``). Every count placed its macros legally and passed the
placement check, and at 9 and 10 lanes the easternmost pair steps down below
the keep-out.

.. list-table:: Outline at 53% utilization
   :header-rows: 1

   * - lanes
     - outline (um)
     - utilization
     - check
   * - 6
     - 244.08 x 174.96
     - 52.9%
     - 9 of 9 pass
   * - 7
     - 254.88 x 181.44
     - 53.0%
     - 9 of 9 pass
   * - 8
     - 265.68 x 187.92
     - 53.0%
     - 9 of 9 pass
   * - 9
     - 274.32 x 196.56
     - 52.7%
     - 9 of 9 pass
   * - 10
     - 282.96 x 203.04
     - 52.9%
     - 9 of 9 pass

.. image:: images/lanes10_floorplan.png
   :width: 400

At 6 lanes the outline is below the 183 um at which VSS would get a second
bump row, so VSS has one row (y = 75 um) against two for VDD, the case of
design review R10. Its straps are sized for its 100 um span.

Not checked here: the lane-count trials place macros only, with the outline
scaled from the synthesized area, so their timing and routing were not run.
