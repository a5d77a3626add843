# antenna stage for the gates behind the SRAMs' pins, on release 1.0's
# routed database after the antenna stage (flow/macro_antenna.mk).
#
# Each SRAM input, and each cell input that an SRAM output drives, has had a
# diode beside it since the clock tree stage (sram_antenna.tcl). The router
# may still join that diode to the gate only through a higher metal than
# the wire that loads the gate, and the kit's rule, read strictly, then
# counts the lower metal against the gate alone, with the metal inside the
# SRAM on top (macro_antenna_lib.tcl). This session estimates every such
# gate on the routed wires. Where the estimate reaches
# MACRO_ANTENNA_TARGET, it puts a new diode on the row nearest the gate's
# pin, with every other cell locked, and routes that net anew while every
# other routed net is held as drawn (eco1_route.tcl: a route that leaves
# markers writes the held nets in them, and make runs the session again
# with those released). It then estimates the gates again and writes both
# tables to the reports folder.
set step macro_antenna
set corner slow
set output $::env(RESULTS_DIR)/$::env(ECO_OUT)
file delete -force $output $output.release
source $::env(DSA_ROOT)/flow/scripts/corner_libs.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
source $::env(DSA_ROOT)/flow/scripts/wire_rects.tcl
source $::env(DSA_ROOT)/flow/scripts/macro_antenna_lib.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set target $::env(MACRO_ANTENNA_TARGET)
set kit $::env(PLATFORM_DIR)/lef
set info [read_lef_antenna [list $kit/sg13g2_stdcell.lef $kit/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $kit/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]]

# the estimate of every gate, worst first, as a table; returns the rows
proc estimate_all {block info path} {
  set rows {}
  dict for {name iterms} [macro_gates $block] {
    set net [$block findNet $name]
    dict for {iterm estimate} [net_estimates $net $iterms $info] {
      lassign $estimate worst level levels
      set joined none
      foreach entry $levels {
        if {[lindex $entry 2]} {
          set joined M[lindex $entry 0]
          break
        }
      }
      lappend rows [list $worst $level $joined $name $iterm]
    }
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set file [open $path w]
  puts $file "# estimated cumulative antenna ratio of the gates behind the SRAM pins (macro_antenna_lib.tcl)"
  puts $file "# ratio, its level, lowest level whose metal joins diffusion to the gate, net, gate"
  foreach row $rows {
    lassign $row worst level joined name iterm
    puts $file [format "%8.1f M%s %s %s %s/%s" $worst $level $joined $name \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  close $file
  return $rows
}

set report_dir $::env(REPORTS_DIR)
set before [estimate_all $block $info $report_dir/5_9_macro_antenna_before.txt]
set over {}
foreach row $before {
  if {[lindex $row 0] >= $target} {
    lappend over $row
  }
}
puts "gates behind sram pins: [llength $before], at or over $target: [llength $over]"
foreach row $over {
  lassign $row worst level joined name iterm
  puts [format "  %.1f on Metal%s, diffusion from %s: %s %s/%s" $worst $level $joined $name \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

set released {}
if {[file exists $::env(ECO1_RELEASED)]} {
  set file [open $::env(ECO1_RELEASED)]
  set released [lsort -unique [lsearch -all -inline -not -exact [split [read $file] "\n"] ""]]
  close $file
}
if {[llength $over] == 0 && [llength $released] == 0} {
  write_db $output
  puts "no gate at or over $target: the database goes on unchanged"
  exit 0
}

# a new diode for each gate over the target, on the row nearest its pin:
# outside the SRAM's edge that holds the pin, and at the pin of a cell
# input. Every other cell is locked while they are legalised
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(DSA_ROOT)/flow/scripts/route_layers.tcl
global_route -start_incremental

set diode [[ord::get_db] findMaster sg13g2_antennanp]
set touched [dict create]
set new_cells {}
set index 0
while {[$block findInst macro_antenna_$index] ne "NULL"} {
  incr index
}
foreach row $over {
  lassign $row worst level joined name iterm
  set net [$block findNet $name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$diode getWidth] / 2}]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    # the pin is on the macro's lower edge, or on its upper one where the
    # macro is mirrored; the diode goes outside that edge
    set outline [[$iterm getInst] getBBox]
    if {[$box yMax] >= [$outline yMax]} {
      set y [$outline yMax]
    } else {
      set y [expr {[$outline yMin] - [$diode getHeight]}]
    }
  } else {
    set y [$box yMin]
  }
  set inst [odb::dbInst_create $block $diode macro_antenna_$index]
  incr index
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  dict set touched $name $net
}
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set net [[$inst findITerm A] getNet]
  puts [format "diode %s on %s at (%.2f, %.2f)" [$inst getName] [$net getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# the nets with a new diode lose their wires and are routed anew; every
# other routed net is held as drawn
set kept [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  dict set kept [$net getName] $net
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "nets routed anew: [dict size $touched]: [join [lsort [dict keys $touched]]]"
global_route -end_incremental -allow_congestion

source $::env(DSA_ROOT)/flow/scripts/eco1_route.tcl

set after [estimate_all $block $info $report_dir/5_9_macro_antenna_after.txt]
set left 0
foreach row $after {
  if {[lindex $row 0] >= $target} {
    incr left
    lassign $row worst level joined name iterm
    puts [format "  still %.1f on Metal%s, diffusion from %s: %s %s/%s" $worst $level $joined $name \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
puts "gates at or over $target after the new diodes: $left"
# the input is the antenna stage's output, which check_antennas passes; the
# nets routed anew must leave it so ($violations is eco1_route.tcl's count
# over every net once the held nets are back)
if {$violations > 0} {
  write_db $output.failed
  error "check_antennas finds $violations nets after the routes of this session"
}
write_db $output
