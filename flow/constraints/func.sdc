set mode func
source [file join [file dirname [info script]] chartres_jde.sdc]
