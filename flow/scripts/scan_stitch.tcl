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

  # timing-driven placement may have buffered the mux output
  for {set depth 0} {$depth < 8 && $mux_input eq ""} {incr depth} {
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_mux2_1"} {
      set mux_input [$driver findITerm A1]
    } elseif {[string match "sg13g2_buf_*" $master]} {
      set out_net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$mux_input eq ""} {
    error "hst_data\[$chain\] is not driven by a scan output mux"
  }
  lappend scan_outputs $mux_input
}

# the clock domain of a flop, traced from its clock pin through clock gates
# and buffers to a test clock mux
proc flop_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 16} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return core
    }
    foreach domain {link spi host} {
      if {[string match "*u_${domain}_clock_mux*" [$driver getName]]} {
        return $domain
      }
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match "sg13g2_buf_*" $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return core
    }
  }
  return core
}

# serpentine order within each domain: bands of row_pitch, alternating direction
foreach domain {core link spi host} {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set band [expr {int($y / $row_pitch)}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend flops([flop_domain $inst]) [list $band $key $inst]
}
foreach domain {core link spi host} {
  set sorted [lsort -real -index 1 $flops($domain)]
  set flops($domain) {}
  foreach entry [lsort -integer -index 0 $sorted] {
    lappend flops($domain) [lindex $entry 2]
  }
  puts "scan flops on the $domain clock: [llength $flops($domain)]"
}
set total 0
foreach domain {core link spi host} {
  incr total [llength $flops($domain)]
}
if {[llength $flops(host)] < $chain_count} {
  error "only [llength $flops(host)] host flops for $chain_count chain tails"
}

# every chain starts on a link flop, which takes its lnk_data pad on the
# link clock in functional timing as the pad's own inputs do; a core flop
# there took the pad across the link to core bound in functional timing, and
# the scan hold into it in shift needed more delay than that bound allows
# (run 011). Heads are taken nearest their pads, away from synchronizers.
# Each tail drives an hst_data pad, so it is a host flop that capture times
# against the host clock like the functional outputs; the other link, spi
# and host flops sit in the middle of chains 1, 3 and 5, so each scan link
# joins core_clk to one other clock
set heads {}
set links $flops(link)
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach iterm [[lindex $scan_inputs $chain] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found pad_x pad_y
    }
  }
  set best ""
  set best_distance ""
  foreach inst $links {
    if {[string match "*sync*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no link flop left for the head of scan chain $chain"
  }
  lappend heads $best
  set links [lsearch -all -inline -not -exact $links $best]
}
set tails [lrange $flops(host) 0 [expr {$chain_count - 1}]]
set middle(1) $links
set middle(3) $flops(spi)
set middle(5) [lrange $flops(host) $chain_count end]
set core_flops $flops(core)

# balanced lengths, within one flop
set core_next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set inner {}
  if {[info exists middle($chain)]} {
    set inner $middle($chain)
  }
  set core_length [expr {$length - 2 - [llength $inner]}]
  set head_length [expr {$core_length / 2}]
  set core_part [lrange $core_flops $core_next [expr {$core_next + $core_length - 1}]]
  incr core_next $core_length
  set members [concat [list [lindex $heads $chain]] [lrange $core_part 0 [expr {$head_length - 1}]] $inner \
    [lrange $core_part $head_length end] [list [lindex $tails $chain]]]
  if {[llength $members] != $length} {
    error "scan chain $chain: [llength $members] flops, expected $length"
  }

  set previous [lindex $scan_inputs $chain]
  foreach inst $members {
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
