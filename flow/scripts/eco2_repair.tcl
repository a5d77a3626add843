# eco 2's second and third sessions (sourced by eco2.tcl with
# ECO2_STEP=repair), each on the sign-off extraction of the session before:
# slew and load of the nets that the session before changed, and of every
# net with a slew or load violation on the extraction; then setup and hold
# at the slow corner where the patch took the margin.
#
# Release 1.0's repair buffers that drive nets to which the patch added
# loads are outside the changed nets: in run 026 nine slew and two load
# violations stood on such nets at sign-off (_26686_/A1 at 2.843 ns,
# fanout26778/X at 446.6 fF). The pads' own pins are left out, as in the
# sign-off configuration's [[timing.macro_pin]] entries, since their Liberty
# limits lie below the board load that the SDC sets.
#
# A margin under release 1.1's worst slack (+0.305 ns) keeps setup repair
# off the paths that the change does not touch. A repair held to the changed
# nets by dont_touch stopped with ODB-0372 on a scratch database, where it
# moved a load of a held net

# the route's antenna diodes off the held nets' Metal2
source $::env(DSA_ROOT)/flow/scripts/eco2_diode_access.tcl

# held nets beside markers that named none in the round before
source $::env(DSA_ROOT)/flow/scripts/eco2_marker_release.tcl
eco2_marker_release $block

# scan balance: the insert puts each new register into the chain of a
# register on its clock leaf, which made chain 4 969 flops long in run 027,
# against 967 in chain 7. Where the chains differ by more than one flop, a
# flop of the longest chain moves into the shortest, ahead of one of its
# flops: the move that adds the least wire between the flops that it joins.
# The three scan input pins swap their nets in a ring, so three nets change.
# The chains are traced as scripts/scan_chains.py traces them, from each
# lnk_data pad through SCD pins, buffers and hold delay cells. The move comes
# before the estimate and the extraction are read: after them, any change of
# a net's pins made repair_design stop with EST-0104 in run 029's first two
# starts and in scratch sessions, through odb or through the timer's own
# connect_pin_cmd alike. The extraction then names six scan pins on nets that
# they left (STA-1651), and the three nets are timed without those pins'
# wire until the close session reads the extraction of their new route
proc scan_chains {block} {
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set pad ""
    foreach inst [$block getInsts] {
      if {![string match "*IOPad*" [[$inst getMaster] getName]]} continue
      set iterm [$inst findITerm pad]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "lnk_data\[$chain\]"} {
        set pad $inst
      }
    }
    if {$pad eq ""} {
      error "no pad on lnk_data\[$chain\]"
    }
    set net [[$pad findITerm p2c] getNet]
    set flops {}
    while {1} {
      set loads {}
      set nets [list $net]
      while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          set master [[$inst getMaster] getName]
          if {$pin eq "SCD" && [string match "sg13g2_sdf*" $master]} {
            lappend loads [list flop $inst]
          } elseif {$pin eq "A1" && [string match "u_scan_mux_*" [$inst getName]]} {
            lappend loads [list mux $inst]
          } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend nets [[$inst findITerm X] getNet]
          }
        }
      }
      if {[llength $loads] != 1} {
        error "chain $chain: net [$net getName] after [llength $flops] flops has [llength $loads] scan loads"
      }
      lassign [lindex $loads 0] kind inst
      if {$kind eq "mux"} break
      if {[llength $flops] > 20000} {
        error "chain $chain does not end"
      }
      lappend flops $inst
      set net [[$inst findITerm Q] getNet]
    }
    lappend chains $flops
  }
  return $chains
}
proc flop_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc balance_chains {block} {
  set chains [scan_chains $block]
  set lengths [lmap flops $chains {llength $flops}]
  puts "scan chain lengths: [join $lengths ,]"
  set long [lindex [lsort -integer -decreasing -indices $lengths] 0]
  set short [lindex [lsort -integer -increasing -indices $lengths] 0]
  if {[lindex $lengths $long] - [lindex $lengths $short] <= 1} {
    return {}
  }
  set from [lindex $chains $long]
  set to [lindex $chains $short]
  set best ""
  for {set i 1} {$i + 1 < [llength $from]} {incr i} {
    set prev [lindex $from [expr {$i - 1}]]
    set flop [lindex $from $i]
    set next [lindex $from [expr {$i + 1}]]
    set out [expr {[flop_distance $prev $next] - [flop_distance $prev $flop] - [flop_distance $flop $next]}]
    for {set j 1} {$j < [llength $to]} {incr j} {
      set before [lindex $to [expr {$j - 1}]]
      set after [lindex $to $j]
      set cost [expr {$out + [flop_distance $before $flop] + [flop_distance $flop $after] \
        - [flop_distance $before $after]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $flop $next $after]
      }
    }
  }
  lassign $best cost flop next after
  set flop_in [[$flop findITerm SCD] getNet]
  set next_in [[$next findITerm SCD] getNet]
  set after_in [[$after findITerm SCD] getNet]
  foreach {inst net} [list $next $flop_in $flop $after_in $after $next_in] {
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $net
  }
  puts "scan: [$flop getName] moved from chain $long to chain $short, ahead of [$after getName],\
    [format %.1f [expr {$cost / double([$block getDbUnitsPerMicron])}]] um of wire added"
  set lengths [lmap flops [scan_chains $block] {llength $flops}]
  puts "scan chain lengths: [join $lengths ,]"
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan chains still differ by more than one flop"
  }
  return [list [$flop_in getName] [$after_in getName] [$next_in getName]]
}
set scan_nets [balance_chains $block]

# With the extraction alone (read_spef in eco2.tcl), the resizer timed the
# nets that it changed on the wire load model (EST-0027 in run 023's repair
# session, which reads its parasitics the same way), and run 026's repair
# session read +0.050 ns before its route against -0.131 ns on the
# extraction of the result. Here the nets get placement estimates, the
# extraction is read over them, and the resizer's parasitics source is set
# to placement, so that a net that the repair changes is estimated from
# placement and every other net keeps its extracted parasitics. Scratch
# sessions on release 1.1's database read +0.302 ns before and after this,
# with no EST-0027 in repair_design; set after eco2.tcl's own estimate and
# extraction alone, and after remove_fillers and the incremental global
# route, the source made repair_design stop with EST-0104 (inconsistent
# parasitics state)
#
# The placement estimate is scaled to the extraction. On run 028's insert
# database, the 7,278 nets that the insert changed read 108.4 pF and 1,349
# kohm of wire on the platform's wire values and 135.0 pF and 1,739 kohm on
# the sign-off extraction at the slow corner (1.245 and 1.29 times; the
# extraction's own corner scale of 1.12 is in that), and the worst path read
# -1.279 ns estimated against -2.935 ns extracted.
#
# The session's own timing of the nets that the resizer changes is not
# trusted past a pass: in run 029's repair session the net of start cell
# _47342_ (eight loads, 230 fF extracted) read 22 fF, its loads' pins
# alone, after the first pass and its take-backs, and the session ended at
# +0.110 ns while the extraction of its route read -1.601 ns. The
# parasitics are therefore rebuilt after each pass from the start: every
# net gets its placement estimate, and the extraction is read over them but
# for the nets whose pins are no longer those of the session's start, which
# keep their estimates. A net whose driver was only resized keeps its
# extraction, since its wire stays. Rebuilt so from run 029's repair
# database (the extraction of its input and estimates for the 591 nets that
# it changed), that database read -1.257 ns against -1.601 ns on its own
# extraction
set filtered_spef $output.filtered.spef
proc plain_name {name} {
  return [string map {\\ {}} $name]
}
proc rebuild_parasitics {block tag} {
  global spef filtered_spef pins
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set changed [plain_name $name] 1
    }
  }
  set in [open $spef]
  set out [open $filtered_spef w]
  set names [dict create]
  set section ""
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {[string match {\*PORTS*} $line] || [string match {\*D_NET *} $line]} {
      set section ""
    } elseif {$section eq "map" && [regexp {^(\*[0-9]+)\s+(\S+)$} $line - key value]} {
      dict set names $key [plain_name $value]
    }
    if {[regexp {^\*D_NET (\S+) } $line - key]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [plain_name $key]}]
      set skip [dict exists $changed $name]
      incr dropped $skip
    }
    if {!$skip} {
      puts $out $line
    } elseif {[string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $in
  close $out
  estimate_parasitics -placement
  read_spef $filtered_spef
  est::set_parasitics_src placement
  puts "$tag: parasitics rebuilt, [dict size $changed] nets changed since the start, $dropped left to their estimates"
  report_worst_slack -max -digits 3
}

# estimates scaled to the extraction, as above
set_wire_rc -signal -resistance [expr {2.07259e-03 * 1.29}] -capacitance [expr {1.73072e-04 * 1.245}]
rebuild_parasitics $block "start"


set file [open $::env(ECO_IN).nets]
set open_nets [lsearch -all -inline -not -exact [split [read $file] "\n"] ""]
close $file

# nets of the pins that break the slew or load limit, from the violator
# tables of report_check_types. A line that is not read fails
proc violating_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -max_count 100000
  set text [sta::redirect_string_end]
  set nets {}
  set pins 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line in {"max slew" "max capacitance"} || [regexp {^-+$} $line]
        || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line - name]} {
      error "violator table: line not read: $line"
    }
    if {[string match u_pad_*/pad $name]} continue
    incr pins
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "violating pin $name is not in the timing graph"
    }
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} {
      set term [[ord::get_db_block] findBTerm $name]
    }
    if {$term eq "NULL"} {
      error "violating pin $name is not in the database"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      error "violating pin $name has no net"
    }
    lappend nets [$net getName]
  }
  puts "slew and load violations on the extraction: $pins pins on [llength [lsort -unique $nets]] nets"
  return [lsort -unique $nets]
}

set open_nets [lsort -unique [concat $open_nets $scan_nets [violating_nets]]]
repair_nets $open_nets 20

# a start cell keeps its place when it is resized, and place_new_cells
# (eco2.tcl) takes back a resize that overlaps the next start cell of its
# row, with the setup that it had bought: in run 027, 143 of 201 and 134 of
# 136 in the two repair sessions, where no smaller size of the same family
# fitted either. So setup is repaired in passes: after each, every resize of
# a start cell without room is taken back here, and those cells are held
# dont_touch for the next pass, so that it gets the slack from new cells
# and from the start cells that have room. Holding all 17,751 start cells
# that had no room for their next size stopped repair_design with RSZ-3006,
# since a buffer may not be put before a dont_touch cell's input; on run
# 027's first-session database a scratch session of this loop read +0.103
# ns after the first pass, -0.661 ns after 139 resizes were taken back, and
# +0.128 ns after the second pass, which took none back. A cell taken back
# here has had its master swapped twice, so its nets are routed anew
# (::taken_back in eco2.tcl): held, they stopped the first layout of this
# loop with a crash in odb's wire reader, as in run 026
proc take_back_without_room {block cells} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]] || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] $inst]
  }
  set db [ord::get_db]
  set back {}
  dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set index 0} {$index + 1 < [llength $row]} {incr index} {
      set inst [lindex $row $index 1]
      set start [$db findMaster [lindex [dict get $cells [$inst getName]] 0]]
      if {[$inst getMaster] eq $start} continue
      set room [expr {[lindex $row [expr {$index + 1}] 0] - [lindex $row $index 0]}]
      if {[[$inst getMaster] getWidth] > $room} {
        $inst swapMaster $start
        dict set ::taken_back [$inst getName] 1
        lappend back $inst
      }
    }
  }
  return $back
}
set held {}
for {set pass 0} {$pass < 6} {incr pass} {
  repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
  report_worst_slack -max -digits 3
  set back [take_back_without_room $block $cells]
  puts "setup pass $pass: resizes of start cells without room taken back and held: [llength $back]"
  foreach inst $back {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  rebuild_parasitics $block "setup pass $pass"
  if {[sta::worst_slack -max] >= 0.0 && [llength $back] == 0} break
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# slew and load once more, on the nets that setup repair and the take-backs
# left over a limit
set open_nets [violating_nets]
if {[llength $open_nets] > 0} {
  repair_nets $open_nets 20
  puts "after the last slew and load repair, resizes taken back: [llength [take_back_without_room $block $cells]]"
  rebuild_parasitics $block "last slew and load repair"
  violating_nets
}

# hold at the slow corner, which this session loads: run 026 signed off at
# +0.001 ns there, against +0.042 ns for release 1.1
repair_timing -hold -hold_margin $::env(ECO2_HOLD_MARGIN) -verbose
rebuild_parasitics $block "hold"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
violating_nets

# cells back at their start size keep their nets' wires
source $::env(DSA_ROOT)/flow/scripts/eco2_taken_back.tcl
