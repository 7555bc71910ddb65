source [file join [file dirname [info script]] .. .. flow constraints shift.sdc]
