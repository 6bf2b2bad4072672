Runs
====

One row a run that decided something. Slack is at SS (0.63 V, 100 C) with 5%
OCV and 32 ps setup uncertainty; hold is at FF after the clock tree. Area is
standard-cell area without macros, taps or fill. A dash means the stage did
not measure it.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells, area (um2)
     - record
   * - first synthesis, 8 lanes
     - b6068a5 (LANES 8)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 68,715
     - first-synthesis.rst
   * - trial at 6 lanes
     - 5de9623
     - placement
     - +58.2
     - 0
     - -
     - -
     - -
     - 56,458, 10,170
     - placement-trial.rst
   * - scan outputs gated
     - 1458e59
     - placement
     - +70.1
     - 0
     - -
     - -
     - -
     - 56,458, 10,170
     - placement-trial.rst
   * - first full pass
     - 2541082
     - routed GDS, whole sign-off
     - +129.6
     - 0
     - +7.0
     - not read
     - 0 router, 5 deck (M9.W.5)
     - 56,458 synthesized
     - first-full-signoff.rst
   * - walker at one beat a cycle
     - dfe9fbf
     - placement
     - +16.7
     - 0
     - -
     - -
     - -
     - 60,985, 10,777
     - walker-throughput.rst
   * - grid variant A, no thinning over the lane channels
     - 855450e
     - routed
     - +45.1 (flow)
     - 0
     - +7.2 (flow)
     - 0
     - 0 router
     - 60,989 synthesized
     - second-full-signoff.rst
   * - grid variant B, full grid at the channels' north end
     - 855450e
     - routed
     - +68.4 (flow)
     - 0
     - +8.3 (flow)
     - 0
     - 0 router
     - 60,989 synthesized
     - second-full-signoff.rst
   * - second full pass, ``make signoff`` at e099e8d
     - 855450e
     - routed GDS, whole sign-off, SIGNOFF PASS
     - +86.6
     - 0
     - +6.9
     - 0
     - 0 router, 0 deck
     - 61,461 synthesized, 13,575
     - second-full-signoff.rst, peak-workload.rst
   * - ``make signoff`` at 031ccb7, bench with planted SRAM faults
     - 855450e
     - routed GDS, whole sign-off, SIGNOFF PASS
     - +86.6
     - 0
     - +6.9
     - 0
     - 0 router, 0 deck
     - 61,461 synthesized, 13,575
     - second-full-signoff.rst
   * - lanes' counted steps and the walker start-rate streams
     - 855450e
     - bench (RTL), ``make lane-steps``
     - -
     - -
     - -
     - -
     - -
     - -
     - lane-steps-and-start-rates.rst
   * - hand-off set, ``make handoff`` on that layout
     - 855450e
     - hand-off views, IR maps, timing reports
     - +68.4 (hand-off)
     - 0
     - +8.3 (hand-off)
     - -
     - -
     - -
     - first-handoff.rst
   * - release 1.0, ``make signoff`` and ``--release`` at 9e898b3
     - 855450e
     - routed GDS, whole sign-off, SIGNOFF PASS; hand-off set
     - +86.6
     - 0
     - +6.9
     - 0
     - 0 router, 0 deck
     - 61,461 synthesized, 13,575
     - release-1.0.rst
   * - release 1.1, ``make signoff``, ``--release`` and ``make handoff`` at 523de0f
     - 855450e
     - routed GDS (DEF as 1.0), whole sign-off, SIGNOFF PASS; hand-off set read back
     - +86.6
     - 0
     - +6.9
     - 0
     - 0 router, 0 deck
     - 61,461 synthesized, 13,575
     - release-1.1.rst
   * - ECO 1, first layouts on the routed 1.1 database
     - 855450e and ``eco/pfv_eco1.patch``
     - ECO routed, partial sign-off: power and drop stopped on unescaped
       names, then equivalence failed on ``u_mbist.address_q[6]``
     - +63.5 (ECO stage)
     - 0
     - +8.4 (ECO stage)
     - 0
     - 0 router
     - 1,801 cells added, 883 removed
     - release-1.2.rst
   * - release 1.2, ECO 1: ``make signoff`` (both configurations), ``--release`` and ``make handoff`` at be6851f
     - 855450e and ``eco/pfv_eco1.patch``
     - ECO routed GDS, whole sign-off of ``pfv`` and ``pfv_eco1``, SIGNOFF PASS; hand-off set from the ECO
     - +71.8
     - 0
     - +7.0
     - 0
     - 0 router, 0 deck
     - 62,097 synthesized, 13,714
     - release-1.2.rst
   * - release 1.3, ECO 2: ``make signoff`` (three configurations), ``--release`` and ``make handoff`` at 78e51a1
     - 855450e, ``eco/pfv_eco1.patch`` and ``eco/pfv_eco2.patch``
     - metal-only ECO on the spares of 1.2, routed GDS, whole sign-off of ``pfv``, ``pfv_eco1`` and ``pfv_eco2``, SIGNOFF PASS; hand-off set from ECO 2
     - +71.8
     - 0
     - +7.0
     - 0
     - 0 router, 0 deck
     - 61,879 synthesized (73,988 placed, as 1.2), 13,714
     - release-1.3.rst
   * - ``pfv8`` first full pass: layout and ``signoff run signoff/pfv8.toml --record``
     - b4755bf (``rtl8/``, 8 lanes, 12 SRAMs)
     - routed GDS, whole sign-off of ``pfv8``, SIGNOFF PASS (no outline goal in the lock yet)
     - +139.9
     - 0
     - +8.5
     - 0
     - 0 router, 0 deck
     - 73,997 by unit (74,078 flat), 13,158
     - pfv8-first-pass.rst
   * - release 1.4, ECO 3: layout from an empty build at a576ab0 and ``signoff run signoff/pfv_eco3.toml --record`` at 57ecb2b (inputs of a576ab0)
     - 855450e, ``eco/pfv_eco1.patch`` to ``eco/pfv_eco3.patch``
     - ECO with new cells on the routed 1.3 database, routed GDS, whole sign-off of ``pfv_eco3``, SIGNOFF PASS
     - +71.6
     - 0
     - +7.0
     - 0
     - 0 router, 0 deck
     - 61,834 synthesized (74,025 placed), 13,719
     - release-1.4.rst
   * - ``pfv8`` on release 1.4's shared units: layout at 1e507f9 and ``signoff run signoff/pfv8.toml --record`` at 9d5ce5a
     - b4755bf (``rtl8/``) with ECO 3's repairs
     - routed GDS, whole sign-off of ``pfv8``, SIGNOFF FAIL on ``exceptions`` alone (pending)
     - +83.9
     - 0
     - +8.3
     - 0
     - 0 router, 0 deck
     - 74,114 synthesized, 16,664
     - release-1.4.rst
   * - ``pfv8`` laid out again with ECO 3's own constraints at 57ecb2b and ``signoff run signoff/pfv8.toml --record``
     - b4755bf (``rtl8/``) with ECO 3's repairs
     - routed GDS, whole sign-off of ``pfv8``: 27 checks passed, ``exceptions`` failed only on its pending row; with the row removed, the same run gave SIGNOFF PASS
     - +83.9
     - 0
     - +8.3
     - 0
     - 0 router, 0 deck
     - 74,114 synthesized, 16,664
     - release-1.4.rst
   * - ``make -j2 signoff THREADS=7 SIGNOFF_JOBS=7`` in a clean clone of 5fe454d, ``python3`` without ``matplotlib``
     - 855450e with ECO 1 to 3; ``rtl8/`` for ``pfv8``
     - routed GDS of all five configurations, whole sign-off of each: SIGNOFF PASS on ``pfv``, ``pfv_eco1``, ``pfv_eco2``, ``pfv_eco3`` and ``pfv8``, every project script passed, exit 0 in 2 h 06 min
     - +71.6 (``pfv_eco3``)
     - 0
     - +7.0 (``pfv_eco3``)
     - 0
     - 0 router, 0 deck
     - 61,834 synthesized, 13,718.5 (``pfv_eco3``)
     - make-signoff-1.4.rst
