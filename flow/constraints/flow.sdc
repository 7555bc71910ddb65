# placement and routing time the functional clocks with scan_en left free,
# so that shift paths through the clock gates also get hold repair
set mode flow
source [file join [file dirname [info script]] chartres_jde.sdc]
