# pbx functional mode
set ::pbx_mode func
source [file join [file dirname [info script]] pbx_common.sdc]
