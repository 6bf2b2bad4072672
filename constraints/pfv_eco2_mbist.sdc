# The mbist mode after ECO 2
source [file join [file dirname [info script]] pfv_mbist.sdc]
source [file join [file dirname [info script]] pfv_eco2.sdc]
