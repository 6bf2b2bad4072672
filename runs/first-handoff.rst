First hand-off set
==================

``make handoff`` builds the set that chip integration receives for each of
the eight ports into ``build/handoff``: the merged GDS, the routed netlist
with and without taps, fill and decap, the LEF abstract, Liberty and SPEF at
SS and FF, the SDC of each mode, the power intent with its SRAM list, IR maps
with a table of the worst points, timing at both corners, and a manifest.
It ran at commit 7575759 with the hand-off target added, against a build
whose routed DEF is byte for byte the one that the last whole sign-off passed
(``second-full-signoff.rst``), so synthesis to GDS were taken from their
stamps and not rerun.

Run
---

With the hand-off folder and the IR files removed, ``make handoff
THREADS=4`` took 17 minutes 24 seconds on a machine shared with other runs.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - views: LEF, netlists, Liberty and SPEF at two corners
     - 51 s
   * - timing: three modes at two corners, one session each
     - 35 s
   * - sign-off command, power and drop checks alone
     - 15 min 49 s
   * - IR maps, worst points and manifest
     - 9 s

No sign-off run of this layout stood in ``build/signoff``, so the target ran
``signoff run --only power,ir`` itself. Most of that is the workload
simulation for power (700 s). Given a current sign-off run instead
(``IR_DIR`` set to the last whole run's folder, whose recorded input hashes
all matched), the IR step took 7.7 s and no sign-off command ran. A second
``make handoff`` with nothing changed took 0.4 s and only wrote the manifest
again.

IR drop
-------

The power and drop run gave 65.04 mW, as the last whole sign-off did, and
the same drop::

    PASS  power        5 of 5 items passed, 700 s
    PASS  ir           2 of 2 items passed, 948 s

    net      pins    1x mV    1x %  1.25x mV  1.25x %  result  worst pin
    VDD    189775    13.35    1.91     16.69     2.38  PASS    u_rgt.g_bank[0].u_bank.u_ram (55.232, 67.296)
    VSS    189775    14.52    2.07     18.15     2.59  PASS    u_walker.release_queue[3][3]$_DFFE_PP_ (35.613, 135)

The worst VSS points lie in lane channel 0, about 60 um north of the VSS bump
row at y = 75 um, and the worst VDD point is the table SRAM's own pin between
the VDD rows.

Timing
------

The hand-off reports time the routed database with the SPEF of the hand-off
and the mode's SDC, 5% OCV and propagated clocks, one mode and corner a
session. Against the last whole sign-off of the same layout:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, hand-off (ps)
     - setup, sign-off (ps)
     - hold, hand-off (ps)
     - hold, sign-off (ps)
   * - func, SS
     - +68.4
     - +86.6
     - +26.8
     - +29.0
   * - func, FF
     - +374.8
     - +376.4
     - +8.3
     - +6.9
   * - shift, SS
     - +603.1
     - +605.5
     - +26.8
     - +29.0
   * - shift, FF
     - +845.4
     - +846.8
     - +8.3
     - +6.9
   * - mbist, SS
     - +68.4
     - +86.6
     - +26.8
     - +29.0
   * - mbist, FF
     - +374.8
     - +376.4
     - +8.3
     - +6.9

No endpoint fails in any mode, and TNS is 0. The hand-off figures equal the
router's own at the end of routing (+68.4 ps and +8.3 ps), and the worst
setup path is sign-off's (lane 2, ``class_byte_q[2]`` to ``run_class_q[1]``).
The hand-off is 18.2 ps more pessimistic on that path. Timed once more
with sign-off's own SS parasitics in place of the hand-off SPEF, setup
came to +79.4 ps and hold at SS to +29.0 ps, sign-off's figure. So 11 ps come
from the parasitics: sign-off sets the via resistances before it extracts,
and the hand-off SPEF takes those of the database. The other 7 ps lie in one
cell, ``_094009_`` (OA33x2), which the router's timer puts at 71.8 ps and
sign-off's at 65.2 ps, with equal loads. At FF the same exchange moved hold
from +8.3 to +7.6 ps, against sign-off's +6.9 ps. The hand-off reports say
that they are not a sign-off result, and sign-off's figures remain the ones
that count.

Checks seen to fail
-------------------

Each of the hand-off's own checks was run once on a bad input: the manifest
script on the folder before the IR maps existed (exit 1, four files listed as
missing), the path check of the power intent on a UPF that loads
``build/upf/pfv_srams.upf`` and on a list that sources an absolute path (both
lines reported), and the check of a sign-off run's files on an older run of
another layout (not taken, "build/route/pfv_routed.def has changed since that
run"). With a sign-off configuration that does not exist, the sign-off
command stopped with SIGNOFF ERROR and ``make handoff`` failed (exit 2).

Keep-out in the abstract
------------------------

The abstract of this run obstructed M1 to M9 over the whole outline, the
keep-out included, so the chip could not have placed its monitor there. The
routed DEF holds nothing but the M8 and M9 straps and their vias in the
keep-out, so the views step now cuts the keep-out out of every obstruction
below M8 (``flow/lef_keepout.py``) and fails if a pin shape below M8 lies in
it. OpenROAD read the new abstract back, with M4 obstructed as::

    0 -23 246240 152120
    0 177120 246240 177143
    0 152120 221240 177120

The script failed as it should on a plan whose keep-out misses the outline
(no obstruction covered it, exit 1) and on one without a keep-out (exit 2).

What was not checked
--------------------

* The hand-off was not rebuilt from a clean checkout: synthesis to GDS came
  from the copied build's stamps.
* The router's UPF reader read the hand-off power intent from another folder
  and found the SRAM list beside it, but it does not check that the named
  pins exist. That is checked where the list is written, against the
  netlist.
* The common SDC sources the sign-off command's helper by an absolute path
  (``/opt/signoff/sdc.tcl``, for ``at_mean_arrival``), so the integrator needs
  that helper or its port delays written out.
* No top has read the Liberty or SPEF back, and the LEF was read back
  alone, not placed in a top.
* The SRAMs are black boxes with stated powers, so the drop figures are
  estimates, as in sign-off.
