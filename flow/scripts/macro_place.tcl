set block [ord::get_db_block]

# macros by master, numbered by their wrapper instance
set banks [dict create]
set bitmaps [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {u_bank(\d+)} [$inst getName] -> index]} {
    dict set banks $index $inst
  } elseif {[regexp {u_emap(\d+)} [$inst getName] -> index]} {
    dict set bitmaps $index $inst
  } else {
    utl::error FLW 10 "macro [$inst getName] is neither a bank nor a bitmap"
  }
}
if {[dict size $banks] != 8 || [dict size $bitmaps] != 2} {
  utl::error FLW 11 "found [dict size $banks] banks and [dict size $bitmaps] bitmaps"
}

lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
lassign $::env(DSA_NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1
set site_width 0.48
set row_height 3.78
set grid [list $core_x0 $core_y0 $site_width $row_height]

proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# pins are all on the bottom edge at R0: a pair is MX below R0, pins facing
# across one common channel that holds both banks' queues and read registers;
# the stack's height is split between its channels, at least 100 um each
set pin_channel 100.0

# the n-well runs to the macro's top edge on a net of its own, and two top
# edges 1.44 um apart broke the 1.8 um well spacing (NW.b1, run 010); pairs
# stand two rows apart, and rows.tcl keeps rows off the macro edges
set back_gap [expr {2 * $row_height}]

proc place_stack {instances x y0 y1 min_channel back_gap grid} {
  lassign $grid x_origin y_origin site_width row_height
  set heights 0.0
  foreach inst $instances {
    set heights [expr {$heights + [lindex [macro_size $inst] 1]}]
  }
  set channels [expr {[llength $instances] / 2}]
  set backs [expr {$channels - 1}]
  set channel [expr {($y1 - $y0 - $heights - $backs * ($back_gap + $row_height)) / $channels}]
  if {$channel < $min_channel} {
    utl::error FLW 12 "stack needs [expr {$heights + $channels * $min_channel}] um, has [expr {$y1 - $y0}]"
  }
  set y $y0
  set index 0
  set dbu [[ord::get_db_block] getDefUnits]
  foreach inst $instances {
    set orient [expr {$index % 2 == 0 ? "MX" : "R0"}]
    set location [list [snap_down $x $x_origin $site_width] [snap_up $y $y_origin $row_height]]
    place_macro -macro_name [$inst getName] -location $location -orientation $orient
    set top [expr {[[$inst getBBox] yMax] / double($dbu)}]
    set y [expr {$top + ($index % 2 == 0 ? $channel : $back_gap)}]
    incr index
  }
}

# stack s: banks 0 to 3 against the west edge of the west arm, so that no
# logic lies west of it and the rest of the arm is a corridor from its
# channel mouths to the inner corner
set west_margin 10.0
lassign [macro_size [dict get $banks 0]] bank_width bank_height
set stack_s_x [expr {$core_x0 + $west_margin}]
place_stack [list [dict get $banks 0] [dict get $banks 1] [dict get $banks 2] [dict get $banks 3]] \
  $stack_s_x $core_y0 [expr {$notch_y1 - $row_height}] $pin_channel $back_gap $grid

# stack n: banks 4 to 7 above the notch, flush with the east edge, with
# room above it for the host wires to the north pads
set stack_n_x [expr {$core_x1 - $bank_width - 1.0}]
set north_margin 100.0
set stack_n_top [expr {$core_y1 - $north_margin}]
place_stack [list [dict get $banks 4] [dict get $banks 5] [dict get $banks 6] [dict get $banks 7]] \
  $stack_n_x $notch_y1 $stack_n_top $pin_channel $back_gap $grid

# bitmaps side by side along the north edge from the west, pins down toward the drain
lassign [macro_size [dict get $bitmaps 0]] bitmap_width bitmap_height
set bitmap_y [snap_down [expr {$core_y1 - $bitmap_height - $row_height}] $core_y0 $row_height]
set bitmap_x [expr {$core_x0 + 10.0}]
foreach index {0 1} {
  place_macro -macro_name [[dict get $bitmaps $index] getName] \
    -location [list [snap_down $bitmap_x $core_x0 $site_width] $bitmap_y] -orientation R0
  set bitmap_x [expr {$bitmap_x + $bitmap_width + 20.0}]
}
set dbu [$block getDefUnits]
if {[[[dict get $bitmaps 1] getBBox] xMax] / double($dbu) > $stack_n_x} {
  utl::error FLW 13 "bitmaps run into stack n"
}

foreach inst [concat [dict values $banks] [dict values $bitmaps]] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "%-40s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
