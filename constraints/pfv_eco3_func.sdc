# The func mode after ECO 3
source [file join [file dirname [info script]] pfv_func.sdc]
source [file join [file dirname [info script]] pfv_eco2.sdc]
source [file join [file dirname [info script]] pfv_eco3.sdc]
