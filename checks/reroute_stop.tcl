# The last repairs' step that routes the nets of a round's violations again
# (reroute_violations in flow/eco.tcl), run in plain Tcl with the router's commands and the
# database replaced by stand-ins. Each case writes a violation report, lets the stand-in
# router leave a set number of violations after each call, and checks what the step does:
#   closes    the first attempt clears the route: one call, the step returns
#   clean     a report with no violation: no call, the step returns
#   stops     the route never closes: two calls, then the step stops with an error
#   unknown   a violation names a net that the database lacks: the step stops
# Usage: tclsh checks/reroute_stop.tcl [ECO_SCRIPT]. Prints a line a case and exits
# nonzero when a case fails or the procedure cannot be found.

set script [expr {$argc > 0 ? [lindex $argv 0] : "flow/eco.tcl"}]
if {![file readable $script]} {
  puts "FAIL cannot read $script"
  exit 1
}
set handle [open $script]
set lines [split [read $handle] \n]
close $handle
set body ""
foreach line $lines {
  if {$body eq "" && ![string match "proc reroute_violations *" $line]} {
    continue
  }
  append body $line \n
  if {[info complete $body]} {
    break
  }
}
if {$body eq "" || ![info complete $body]} {
  puts "FAIL no complete proc reroute_violations in $script"
  exit 1
}
eval $body

set ::route_options {}
set ::route_iterations 1
set report [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] reroute_stop.[pid].rpt]

proc write_report {count nets} {
  set handle [open $::report w]
  for {set i 0} {$i < $count} {incr i} {
    puts $handle "violation type: Short"
    puts $handle "    srcs: net:[lindex $nets [expr {$i % [llength $nets]}]]"
  }
  close $handle
}

# stand-ins for the database
proc block {method name} {
  if {$method ne "findNet"} {
    error "block: unexpected $method"
  }
  if {[lsearch -exact $::known_nets $name] < 0} {
    return NULL
  }
  interp alias {} net_$name {} net $name
  return net_$name
}
proc net {name method args} {
  switch $method {
    isSpecial { return 0 }
    getWire { return [list wire $name] }
    default { error "net: unexpected $method" }
  }
}
namespace eval odb {
  proc dbWire_destroy {wire} {
    incr ::destroyed
  }
}
set ::block block

# stand-ins for the router: each detailed route leaves the next count of the case
proc global_route {args} {}
proc detailed_route {args} {
  incr ::calls
  if {$::calls > 10} {
    error "stand-in router: more than 10 calls, the step does not stop"
  }
  set count [lindex $::left [expr {min($::calls, [llength $::left]) - 1}]]
  write_report $count $::known_nets
}

set failed 0
proc run_case {name first left known expect_calls expect_error} {
  set ::calls 0
  set ::destroyed 0
  set ::left $left
  set ::known_nets $known
  write_report $first {a_net b_net}
  set code [catch {reroute_violations $::report 1} message]
  set ok [expr {$::calls == $expect_calls && ($code != 0) == $expect_error}]
  # the step's own stop names the round; the stand-in's does not
  if {$ok && $expect_error && ![string match "round 1: *" $message]} {
    set ok 0
  }
  set what [expr {$code ? "stopped: $message" : "returned"}]
  puts [format "%-4s %-8s %d router calls, %d wires taken off, %s" \
    [expr {$ok ? "pass" : "FAIL"}] $name $::calls $::destroyed $what]
  if {!$ok} {
    incr ::failed
  }
}

run_case closes 4 {0} {a_net b_net} 1 0
run_case clean 0 {0} {a_net b_net} 0 0
run_case stops 4 {4 4 4} {a_net b_net} 2 1
run_case unknown 4 {0} {b_net} 0 1
file delete $report

if {$failed} {
  puts "REROUTE FAIL: $failed of 4 cases"
  exit 1
}
puts "REROUTE PASS: 4 cases"
