set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# io rows
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# signal pads by the port on their pad pin, supply pads by name
set ::pad_of [dict create]
set pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  lappend pads [$inst getName]
  set pad_pin [$inst findITerm pad]
  if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
    dict set ::pad_of [[$pad_pin getNet] getName] [$inst getName]
  } elseif {[regexp {u_pad_((?:io)?v(?:dd|ss))_([nesw])(\d*)$} [$inst getName] -> net edge index]} {
    dict set ::pad_of "$net.$edge$index" [$inst getName]
  } else {
    utl::error FLW 1 "pad [$inst getName] ($master) has no port and no supply name"
  }
}

proc pads_matching {pattern} {
  return [lsort -dictionary [dict keys $::pad_of $pattern]]
}

proc bus {name from to} {
  set names {}
  set step [expr {$from <= $to ? 1 : -1}]
  for {set bit $from} {$bit != $to + $step} {incr bit $step} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# places the pads of one row evenly between two coordinates along it,
# each centred in its share; place_pad takes the lower edge
proc place_span {row keys from to} {
  set count [llength $keys]
  set pitch [expr {($to - $from) / double($count)}]
  set pad_width 80.0
  if {$pitch < $pad_width} {
    utl::error FLW 2 "$row: $count pads do not fit between $from and $to"
  }
  set index 0
  foreach key $keys {
    if {![dict exists $::pad_of $key]} {
      utl::error FLW 3 "no pad for $key"
    }
    set location [expr {$from + ($index + 0.5) * $pitch - $pad_width / 2.0}]
    place_pad -row $row -location $location [dict get $::pad_of $key]
    dict unset ::pad_of $key
    incr index
  }
}

lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(DSA_NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1
set row_start [expr {$io_offset + $::env(IO_LENGTH)}]
set row_end_x [expr {$die_x1 - $row_start}]
set row_end_y [expr {$die_y1 - $row_start}]

# west: the link bus with its clock in the middle
set link_low [concat lnk_valid [bus lnk_track 0 3] [bus lnk_data 0 4]]
set link_high [bus lnk_data 5 15]
set west [concat iovss.w [pads_matching vss.w*] $link_low lnk_clk $link_high [pads_matching vdd.w*] iovdd.w]
place_span IO_WEST $west $row_start $row_end_y

# host bus clockwise over the north and east edges, hst_clk in the middle
set host [concat [bus hst_data 0 15] [bus hst_erase 0 1] hst_valid hst_ready hst_clk \
  hst_last [bus hst_erase 2 3] [bus hst_data 16 31]]
set host_east 13
set host_north [lrange $host 0 end-$host_east]
set north [concat iovdd.n [lrange $host_north 0 12] [pads_matching vdd.n*] \
  [lrange $host_north 13 end] [pads_matching vss.n*] iovss.n]
place_span IO_NORTH $north $row_start $row_end_x

# east above the notch: the rest of the host bus, top down
set east_high [lreverse [lrange $host end-[expr {$host_east - 1}] end]]
place_span IO_EAST $east_high [expr {$notch_y1 + 80.0}] $row_end_y

# south beside the west arm: spi, reset, test pins and the clock nearest the inner corner
set south [concat iovdd.s spi_sclk spi_cs_n spi_mosi spi_miso irq iovss.s test_mode scan_en rst_n clk]
place_span IO_SOUTH $south $row_start [expr {$notch_x0 - 40.0}]

# core supplies converge on the inner corner of the l, so their pads sit around it
set south_supply [concat [pads_matching vdd.s*] [pads_matching vss.s*]]
place_span IO_SOUTH [lsort -dictionary $south_supply] [expr {$notch_x0 - 40.0}] \
  [expr {$notch_x0 + 80.0 * [llength $south_supply]}]
set east_supply [concat [pads_matching vss.e*] [pads_matching vdd.e*]]
place_span IO_EAST [lsort -dictionary $east_supply] \
  [expr {$notch_y1 + 80.0 - 100.0 * [llength $east_supply]}] [expr {$notch_y1 + 80.0}]
place_span IO_EAST {iovss.e iovdd.e} $row_start [expr {$notch_y1 - 100.0 * [llength $east_supply]}]

if {[dict size $::pad_of] > 0} {
  utl::error FLW 4 "pads left unplaced: [dict keys $::pad_of]"
}

# ring
place_corners sg13g2_Corner
set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pads -offset "5.0 -$::env(IO_BONDPAD_SIZE)"
remove_io_rows

# the southeast notch is kept for the next revision: no cell, no wire, no strap
set notch {}
foreach value $::env(DSA_NOTCH_AREA) {
  lappend notch [expr {int(round($value * $dbu))}]
}
set blockage [odb::dbBlockage_create $block {*}$notch]
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch
}

# the Metal1 rail on the notch's top edge feeds the row above it, so the
# Metal1 keep-out stops half a micron short of that edge
lassign $notch notch_left notch_bottom notch_right notch_top
odb::dbObstruction_create $block [$tech findLayer Metal1] $notch_left $notch_bottom $notch_right \
  [expr {$notch_top - $dbu / 2}]

# rows end at the notch
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $notch_top || [$box yMax] <= $notch_bottom || [$box xMax] <= $notch_left} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($notch_left - $row_x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
  }
}
