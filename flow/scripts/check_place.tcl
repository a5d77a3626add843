set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach lib [list $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  build/flow/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  build/flow/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# every name in the constraints of each mode matches an object
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set arg [lindex $args $index]
      if {$arg in {-filter -of_objects}} {
        lappend flags $arg [lindex $args [incr index]]
      } elseif {[string match -* $arg]} {
        lappend flags $arg
      } else {
        lappend patterns {*}$arg
      }
    }
    foreach pattern $patterns {
      if {[llength [checked_COMMAND -quiet {*}$flags $pattern]] == 0} {
        lappend ::unmatched "$::sdc_file: COMMAND $pattern"
      }
    }
    return [checked_COMMAND {*}$args]
  }]
}
set ::sdc_file flow/sdc/flow.sdc
read_sdc $::sdc_file

# every endpoint is constrained in the flow's mode; the forwarded clock's own
# port is a clock source
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
foreach line [split $report \n] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint] && [lsearch -exact $clock_ports $endpoint] < 0} {
    fail "unconstrained endpoint $endpoint"
  }
}

# the sign-off modes are read on top only for their names
foreach mode {func bist shift capture} {
  set ::sdc_file flow/sdc/$mode.sdc
  read_sdc $::sdc_file
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename checked_$command $command
}
foreach query $::unmatched {
  fail "constraint matches nothing: $query"
}

# macros: placed and fixed, inside the core and outside the notch, on the
# grid, facing up or mirrored, overlapping nothing
set core [$block getCoreArea]
set notch {}
foreach value $::env(DSA_NOTCH_AREA) {
  lappend notch [expr {int(round($value * $dbu))}]
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, not 10"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  if {[$box xMax] > $notch_x0 && [$box xMin] < $notch_x1 && [$box yMax] > $notch_y0 && [$box yMin] < $notch_y1} {
    fail "$name overlaps the notch"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name is placed [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] \
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# standard cells legal, none in the notch
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" && ![string match CORE_* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x0 && [$box xMin] < $notch_x1 && [$box yMax] > $notch_y0 && [$box yMin] < $notch_y1} {
    fail "[$inst getName] lies in the notch"
  }
}

# every supply pin on a supply net, and the core grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures > 0} {
  utl::error FLW 20 "$failures placement checks failed"
}
puts "placement checks passed"
