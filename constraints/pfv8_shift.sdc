# pfv8 scan shift: release 1.4's constraints of the shift mode, with
# the crossing bounds of ECO 2 and ECO 3. pfv8 has the same ports, clocks, port budgets and
# exceptions as release 1.4, and every lane, bank and wrapper pattern in them
# matches all eight lanes and all 12 SRAMs.
source [file join [file dirname [info script]] pfv_eco3_shift.sdc]
