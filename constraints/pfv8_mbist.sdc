# pfv8 at-speed memory test: release 1.3's constraints of the mbist mode, with
# ECO 2's crossing bounds. pfv8 has the same ports, clocks, port budgets and
# exceptions as release 1.3, and every lane, bank and wrapper pattern in them
# matches all eight lanes and all 12 SRAMs.
source [file join [file dirname [info script]] pfv_eco2_mbist.sdc]
