# one scan flop's input tied low, as a stitch that lost a connection would leave it
set sites [regexp -all -indices -inline {\.SI\([^)]*\)} $text]
set site [lindex $sites [expr {[llength $sites] / 2}]]
set text [string replace $text {*}$site ".SI(1'b0)"]
