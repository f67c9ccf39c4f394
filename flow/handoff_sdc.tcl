source $::env(FLOW_DIR)/kit.tcl

read_db $::env(FINAL_DB)

set ::clock_tree_built 1
source $platform/setRC.tcl
read_spef $::env(FINAL_SPEF)

set mode $::env(MODE)
set ::sdc_mode $mode
read_sdc $::env(SDC)

# the project's constraints count each port budget from the register nearest
# the mean clock arrival of this layout; the hand-off names that register, so
# it reads in any timer without the sign-off helper, and fixes the mode
set source [open $::env(SDC)]
set text [read $source]
close $source

proc replace_once {pattern replacement what} {
  upvar text text
  if {[regsub -lineanchor $pattern $text $replacement text] != 1} {
    error "hand-off constraints: $what not found once in $::env(SDC)"
  }
}

replace_once {^source [^\n]*\n} "" "the sign-off helper"
replace_once {^set mode func\n(if \{\[info exists [^\n]*\n  set mode [^\n]*\n\}\n)+} "set mode $mode\n" "the mode selection"
replace_once {^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n  (set_propagated_clock [^\n]*)\n\}} {\1} \
  "the propagated clocks"

set references {}
foreach call [lsort -unique [regexp -all -inline {\[at_mean_arrival \w+\]} $text]] {
  regexp {at_mean_arrival (\w+)} $call -> clock
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "hand-off constraints: $clock has no propagated arrival at any register"
  }
  set pin [get_full_name [lindex $words $at+1]]
  if {[llength [get_pins $pin]] != 1 || [get_full_name [get_pins $pin]] ne $pin} {
    error "hand-off constraints: the name $pin does not find its own pin"
  }
  lappend references "$clock $pin"
  set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
}

foreach left {at_mean_arrival ::env( ::sdc_mode ::clock_tree_built} {
  if {[string first $left $text] >= 0} {
    error "hand-off constraints: $left is still in the text"
  }
}

set name [file rootname [file tail $::env(SDC)]]
set out [open $::env(STAGE_DIR)/${name}_$mode.sdc w]
puts $out "# written by flow/handoff_sdc.tcl from $::env(SDC_NAME) for mode $mode and the final layout;"
puts $out "# the port budgets count from the clock arrival at the register nearest the mean at SS:"
foreach reference $references {
  puts $out "#   $reference"
}
puts -nonewline $out $text
close $out
