source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# A name in the SDC that matches nothing is only a warning in OpenSTA, so the warnings are read.

utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
check_setup -verbose
set lines [split [utl::redirectStringEnd] \n]
# A forwarded clock's port is the reference of its bus, not an endpoint
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set listing 0
foreach line $lines {
  if {[regexp {STA-\d+.*not found} $line]} { lappend failures "SDC: $line" }
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^  (\S+)} $line -> name]} {
    if {$name ni $clock_ports} { lappend failures "unconstrained endpoint $name" }
  } else {
    set listing 0
  }
}

# MACROS
# Inside the core, on the manufacturing grid, upright or mirrored about x, and clear of each other.

set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MX}} { lappend failures "macro $name in orientation [$inst getOrient]" }
  if {![$inst isFixed]} { lappend failures "macro $name not fixed" }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CONNECTIONS
# Every pad is still there and every input pin, supply pins included, is on a net.

set pads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} { incr pads }
}
if {$pads != 67} { lappend failures "$pads pads, not 67" }

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} continue
    set pin [$iterm getMTerm]
    if {[$pin getSigType] in {POWER GROUND}} {
      lappend failures "supply pin [$inst getName]/[$pin getName] unconnected"
    } elseif {[$pin getIoType] eq "INPUT"} {
      lappend failures "input pin [$inst getName]/[$pin getName] unconnected"
    }
  }
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} { lappend failures "supply net $name has no grid" }
}

foreach failure [lrange $failures 0 50] { puts "CI FAIL: $failure" }
if {[llength $failures]} {
  utl::error FLW 940 "[llength $failures] CI failures"
}
puts "CI PASS: constraints, macros and supplies"
