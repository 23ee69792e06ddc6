set place_pass sites
source flow/global_place.tcl
