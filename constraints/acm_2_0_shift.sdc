# release 2.0, the 1.1 GHz grade, shifting at 100 MHz with the functional mode's crossing and reset bound
set ::acm_bound 909

source [file join [file dirname [info script]] acm_shift.sdc]
