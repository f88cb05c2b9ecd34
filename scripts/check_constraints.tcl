# DESIGN
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_DB)

# CONSTRAINTS
# A pattern that finds nothing only warns, and the budget or exception that
# it feeds is silently lost, so each pattern of each query is tried alone.
set unmatched {}
proc check_patterns {query arguments} {
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-filter -of_objects}} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {![llength [::all_$query {*}$options $pattern]]} {
      lappend ::unmatched "$query $options $pattern"
    }
  }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::all_$query
  proc ::$query {args} [string map [list QUERY $query] {
    check_patterns QUERY $args
    return [uplevel 1 [list ::all_QUERY {*}$args]]
  }]
}
source $::env(CHECK_SDC)

# CHECKS
set faults {}
if {[llength $unmatched]} {
  lappend faults "[llength $unmatched] queries in $::env(CHECK_SDC) match nothing: [lrange $unmatched 0 4]"
}
if {![check_setup -verbose > $::env(CHECK_REPORT)]} {
  lappend faults "unconstrained or unclocked points in $::env(CHECK_SDC), listed in $::env(CHECK_REPORT)"
}
if {[llength $faults]} {
  puts [join $faults "\n"]
  exit 1
}
puts "$::env(CHECK_SDC): every query matches, every endpoint is constrained"
