source flow/settings.tcl
set stage [expr {[info exists ::env(GATE_STAGE)] ? $::env(GATE_STAGE) : "final"}]
set dir $build_dir/$stage
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "GATE FAIL $text"
}

# open items that may stand
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend pending [lindex [split $line] 0]
  }
  close $handle
}

proc listed {pattern} {
  global pending
  foreach key $pending {
    if {[string match $pattern $key]} {
      return 1
    }
  }
  return 0
}

define_corners slow fast
read_liberty -corner slow $lib_slow
read_liberty -corner slow $sram_lib
read_liberty -corner fast $lib_fast
read_liberty -corner fast $sram_lib
read_db $dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef -corner slow $dir/$stage.max.spef
read_spef -corner fast $dir/$stage.min.spef

set block [ord::get_db_block]

# macros inside the die, on the grid, placed and fixed
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}

# every signal net with two or more pins carries wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      fail "net [$net getName] unrouted"
    }
  }
}
if {$unrouted > 10} {
  fail "$unrouted unrouted nets in all"
}

# router violations left in the last routed stage
foreach report [list $build_dir/route/drc.rpt $build_dir/eco/drc.rpt] {
  if {![file exists $report]} {
    fail "missing router report $report"
    continue
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  if {$count > 0 && ![listed "nadir_demod:routing*"]} {
    fail "$count router violations in $report"
  }
}

# slack at both corners, unless the open items list it
foreach {corner kind} {slow max fast min slow min fast max} {
  set slack [worst_slack -$kind -corner $corner]
  puts [format "worst %s slack at %s: %.3f ns" $kind $corner $slack]
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  if {$slack < 0 && ![listed "nadir_demod:slack:$check/func*"] && ![listed "nadir_demod:slack:$check/\\**"]} {
    fail [format "%s slack %.3f ns at the %s corner" $check $slack $corner]
  }
}

if {[llength $failures]} {
  puts "GATE FAIL [llength $failures] items"
  exit 1
}
puts "GATE PASS"
