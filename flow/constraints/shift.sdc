set mode shift
source [file join [file dirname [info script]] chartres_jde.sdc]
