# txeq functional mode of release 1.2's layout

set top_mode func
source [file join [file dirname [info script]] txeq_eco.sdc]
