# release 2.0, the 1.1 GHz grade
set ::acm_core_period 909
set ::acm_bound 909

source [file join [file dirname [info script]] acm_func.sdc]
