# pbx scan capture mode
set ::pbx_mode capture
source [file join [file dirname [info script]] pbx_common.sdc]
