# pbx scan shift mode
set ::pbx_mode shift
source [file join [file dirname [info script]] pbx_common.sdc]
