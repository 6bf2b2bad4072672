Whole ``make signoff`` on release 1.4
=====================================

Run of ``make signoff`` as one command from a clean clone of commit 5fe454d,
on a machine whose ``python3`` has no ``matplotlib``. Before that commit the
target stopped at its prerequisite check on such a machine, and it judged
only ``pfv`` and the three ECOs, not ``pfv8``.

Set-up
------

* A clone of 5fe454d with ``build`` a link to an empty folder, run with an
  empty ``HOME``::

      make -j2 signoff THREADS=7 SIGNOFF_JOBS=7

* ``python3`` (3.11) had ``numpy`` but neither ``matplotlib`` nor
  ``pillow``. The first step made ``build/python`` and installed
  ``requirements.txt`` into it from PyPI (about 13 seconds); the prerequisite
  check then found all 63 prerequisites.
* 15 cores and 47 GB. Memory in use, sampled every 60 seconds, peaked at
  37.8 GB, during the layouts with ``pfv8`` and the base built side by side;
  with two sign-off runs at once it reached 37.2 GB.

Result
------

``make signoff`` exited 0 after 2 h 06 min (15:14 to 17:20). It rebuilt
synthesis, layout and GDS of all five configurations, the hand-off views,
the three frozen-table checks, the whole sign-off run of each with
``--record``, and the project's scripts. Every routed DEF has the MD5 sum of
its record:

.. list-table::
   :header-rows: 1

   * - configuration
     - routed DEF MD5
     - sign-off (signoff 1.6d)
     - setup at SS (ps)
     - hold at FF (ps)
     - power (mW)
     - drop VDD / VSS
   * - ``pfv``
     - 928ae008
     - SIGNOFF PASS, 28 checks passed
     - +86.6
     - +6.9
     - 65.04
     - 1.91% / 2.07%
   * - ``pfv_eco1``
     - 147bb804
     - SIGNOFF PASS, 29 checks passed
     - +71.8
     - +7.0
     - 65.13
     - 1.91% / 2.08%
   * - ``pfv_eco2``
     - ec5f9917
     - SIGNOFF PASS, 29 checks passed
     - +71.8
     - +7.0
     - 65.13
     - 1.91% / 2.08%
   * - ``pfv_eco3``
     - 835119d4
     - SIGNOFF PASS, 29 checks passed
     - +71.6
     - +7.0
     - 65.14
     - 1.91% / 2.08%
   * - ``pfv8``
     - e5d38b5b
     - SIGNOFF PASS, 28 checks passed
     - +83.9
     - +8.3
     - 77.74
     - 1.71% / 1.40%

The checks not applicable were ``antenna``, ``rebuilt``, ``levels``,
``faults`` and ``record`` on every configuration, and ``frozen`` on ``pfv``
and ``pfv8``, which have no frozen table. The lock check passed on each (the
clone had the lock folder beside it). ``--record`` wrote
``runs/signoff.csv`` with the values already committed: the file was
unchanged byte for byte. The verdict lines, from the run's output::

    SIGNOFF PASS pfv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfv8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfv_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfv_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfv_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's scripts, each of which passed (excerpts of the output):

* on ``pfv`` and on each ECO: ``scan shift: 8 passed, 0 failed``, both
  reset runs ``reset: 6 passed, 0 failed``, ``ir maps: 2 passed, 0 failed``,
  ``targets: 3 passed, 0 failed`` (SLVT share 4.4%, 6 lanes, 6.000 lane
  steps a cycle) and ``lane-reads`` on every bench run;
* on ECO 1: every probe failed its runs, as it must, and ``eco_capture:
  PASS, every endpoint of the start takes the same value (8192 patterns)``;
  the paths through the patch read 71.8 ps setup at SS in ``func``;
* on ECO 2: every probe failed, as it must; ``eco_wires: 8 of 75585 nets
  have new wiring; 0 wires or vias changed on M8/M9, 0 in the keep-out``;
* on ECO 3: every carried test failed on the 1.3 RTL and on each broken
  repair, as it must; ``eco_wires: 374 of 75622 nets have new wiring; 0
  wires or vias changed on M8/M9/V7/V8, 0 in the keep-out``;
* on ``pfv8``: ``pfv8-targets`` (outline 274.32 x 194.40 um, utilization
  53.24%, SLVT share 4.1%, 8 lanes, 8.000 lane steps a cycle, ``targets: 3
  passed, 0 failed``) and ``pfv8-lane-reads`` on every bench run.

The layouts are byte for byte those of the release 1.4 record, whose
pictures are committed with it (``release-1.4.rst``).

After it
--------

* ``make handoff THREADS=6`` ran next on the same clone and build, also
  with an empty ``HOME``, and exited 0 in about 1.5 minutes: 55
  prerequisites found, ``manifest: 41 files``, ``paths: 42 files read, 0
  with a path outside the folder or a fault``, ``compare: 12 of 12 equal``,
  ``handoff-check: PASS``, the IR maps from ``pfv_eco3``'s sign-off run
  (VDD 2.39%, VSS 2.59% at 1.25 times) and every abstract check of the test
  top passed.
* ``.ci/run`` in a clean clone of d403897, with ``env -i`` and an empty
  ``HOME``, at ``THREADS=6``, exited 0 in about 15 minutes.

Not run
-------

* ``signoff run --release`` on any configuration.
* ``scan-sim``, ``reset-sim`` and ``ir-maps`` have no ``pfv8`` form, so
  ``make signoff`` does not run them on ``pfv8``.
