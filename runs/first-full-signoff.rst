First full pass
===============

The first routed layout was built from the RTL of commit 2541082 (six lanes,
the walker before its throughput change) with the back-end stages of commit
dcb54df, and the whole ``signoff run`` was run on it in every mode. Detailed
routing ended with 0 router violations (180,190 instances with fill), and the GDS
was streamed with the macros merged. The flow's own timing after routing read
+118.1 ps of setup at SS and +8.4 ps of hold at FF in every mode.

Most checks passed. Several reported only that an open-item row from before
routing no longer covered anything (antenna, routing, LVS, parasitics, slack,
clocks, power), so those rows were removed::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    13 of 13 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        63 of 64 items passed
            fail pending/*: nothing fails under the pending row pfv:slack: remove the row
    PASS  corners      14 of 14 items passed
    PASS  gatesim      24 of 24 items passed
    figures: period_ns=1.0667 setup_slack_ns=0.12957 hold_slack_ns=0.006973

Two checks found real faults.

The static drop is over the limit on both nets::

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.3633 % (at most 2.4), 30.5 mV at sram_clock_buffer_0 (37.692, 174.69)
            fail drop/VSS: 2.4811 % (at most 2.4), 17.4 mV at sram_clock_buffer_3 (113.508, 174.42)

Both worst points lie at the north edge, beside the DFA macro row, where the
SRAM clock buffers and the macros' own 3 mW each sit farthest from the bump
row at y = 125 um. At 1.25 times the workload power that is 5.45% on VDD and
3.10% on VSS, against 3%. The grid over the macro row needs more strap width on
M5 to M7 and more vias down to the SRAM pins; the lane channels, which carry
the step loops, limit how much.

The deck breaks the maximum width of M9 five times::

    OPEN  drc          3 of 4 items passed
            fail rule/M9.W.5: 5 of 'Max. width of M9 : 2000nm' at (29.32, 87.48) ...

The VSS straps on M9 were sized at 5.92 um for VSS's single bump row, over the
2 um that the deck allows. They must become several straps of 2 um at most
under each pad.

.. image:: images/routed_first_pass.png
   :width: 400

Not recorded: the run was made without ``--record``, so runs/signoff.csv is
not written yet. This layout predates the walker change of dfe9fbf; the
current RTL has been placed and proved equivalent, but not routed and signed
off. The deck ran on 90 of the die's 450 windows, which the command chooses.
