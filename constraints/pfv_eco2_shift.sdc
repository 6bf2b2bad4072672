# The shift mode after ECO 2
source [file join [file dirname [info script]] pfv_shift.sdc]
source [file join [file dirname [info script]] pfv_eco2.sdc]
