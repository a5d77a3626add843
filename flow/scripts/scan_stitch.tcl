# stitch the scan flops into eight chains by location, after global placement
set block [ord::get_db_block]
set chain_count 8
set row_pitch 60.0

proc pad_net {block port pin} {
  foreach inst [$block getInsts] {
    if {![string match "*IOPad*" [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set pad_net [[$inst findITerm pad] getNet]
    if {$pad_net ne "NULL" && [$pad_net getName] eq $port} {
      return [$iterm getNet]
    }
  }
  error "no pad drives or takes port $port"
}

# chain ends: scan enable, inputs on lnk_data[7:0], outputs through the hst_data[7:0] muxes
set scan_enable [pad_net $block scan_en p2c]
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend scan_inputs [pad_net $block "lnk_data\[$chain\]" p2c]
  set out_net [pad_net $block "hst_data\[$chain\]" c2p]
  set mux_input ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] ne "NULL"
        && [[[$iterm getInst] getMaster] getName] eq "sg13g2_mux2_1"} {
      set mux_input [[$iterm getInst] findITerm A1]
    }
  }
  if {$mux_input eq ""} {
    error "hst_data\[$chain\] is not driven by a scan output mux"
  }
  lappend scan_outputs $mux_input
}

# serpentine order: bands of row_pitch, alternating direction
set flops {}
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set band [expr {int($y / $row_pitch)}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $band $key $inst]
}
set flops [lsort -real -index 1 $flops]
set flops [lsort -integer -stable -index 0 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  error "only $total scan flops"
}

# balanced lengths, within one flop
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]

  # a chain must not end on a synchronizer's first stage
  set last [lindex $members end 2]
  if {[string match "*stage1*" [$last getName]]} {
    set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
  }

  set previous [lindex $scan_inputs $chain]
  foreach entry $members {
    set inst [lindex $entry 2]
    set scd [$inst findITerm SCD]
    set sce [$inst findITerm SCE]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    if {[$sce getNet] ne "NULL"} {
      $sce disconnect
    }
    $scd connect $previous
    $sce connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm Q] connect $previous
    }
  }
  set tail [lindex $scan_outputs $chain]
  set tie_net [$tail getNet]
  $tail disconnect
  $tail connect $previous

  # drop the tie cell that held the output mux's scan input
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan chain $chain: $length flops"
}
