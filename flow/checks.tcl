# ---------------------------------------------------------------------------
# checks.tcl : constraint, macro and supply checks of the placement
# ---------------------------------------------------------------------------

set stage_input 7_place
source flow/setup.tcl

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# ---------------------------------------------------------------- constraints
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend failures "[file tail $sdc_file]: $line"
  }
}

set mode [file rootname [file tail $sdc_file]]
check_setup -unconstrained_endpoints -verbose > $flow_dir/reports/unconstrained_$mode.txt
set text [string trim [exec cat $flow_dir/reports/unconstrained_$mode.txt]]
if {$text ne ""} {
  lappend failures "unconstrained endpoints in $mode:\n$text"
}

# ---------------------------------------------------------------- macros
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# ---------------------------------------------------------------- supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr open
      if {$open <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "checks: [llength $failures] failures"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "checks: constraints of $mode, macros and supplies pass"
