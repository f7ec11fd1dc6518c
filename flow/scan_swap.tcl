# ---------------------------------------------------------------------------
# scan_swap.tcl : replaces every flop by its scan twin
# ---------------------------------------------------------------------------

set stage_input 3_pdn
source flow/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# ---------------------------------------------------------------- flops
# ASAP7's SDFH has the D, CLK and QN of the DFFHQN that it replaces, plus SE and SI. swapMaster
# refuses masters with unlike pins, so each flop is rebuilt under its own name, which keeps the
# registers' names for equivalence.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    set sequential [expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}]
    if {$sequential && ![string match ICG* $master]} {
      error "scan: $master of [$inst getName] has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# ---------------------------------------------------------------- clock gates
# Synthesis ties the test enable of the gates that it infers low; in shift every gate must open.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  if {[$test getNet] eq $scan_enable} continue
  $test disconnect
  $test connect $scan_enable
  incr gates
}

# Tie cells left without a load go with their nets, except the metal revision's pairs, whose unused
# cell is where a metal-only change moves the bit.
set revision_kept 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  if {[string match $revision_cells [$inst getName]]} {
    incr revision_kept
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

if {$revision_kept != 8} {
  error "scan: $revision_kept revision tie cells found, 8 expected"
}

global_connect
puts "scan: $swapped flops swapped, $gates clock gates opened by scan_en, $revision_kept revision cells kept"
save_stage 4_scan
