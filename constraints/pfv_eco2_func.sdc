# The func mode after ECO 2
source [file join [file dirname [info script]] pfv_func.sdc]
source [file join [file dirname [info script]] pfv_eco2.sdc]
