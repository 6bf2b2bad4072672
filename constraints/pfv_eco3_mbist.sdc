# The mbist mode after ECO 3
source [file join [file dirname [info script]] pfv_mbist.sdc]
source [file join [file dirname [info script]] pfv_eco2.sdc]
source [file join [file dirname [info script]] pfv_eco3.sdc]
