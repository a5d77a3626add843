# antenna estimate for the gates behind the SRAMs' pins, sourced by
# macro_antenna.tcl.
#
# OpenROAD's check_antennas reads a macro pin's gate area from the LEF but
# not the metal inside the macro, and the kit's antenna deck counts a diode
# anywhere on a net. The kit's rule, read strictly, protects a gate on a
# layer only with diffusion (a diode, or a driver's output) that the net's
# metal up to that layer joins to the gate. This estimate follows that
# reading on the routed wires:
#
#   for each metal level L of Metal1 to Metal5, the gate's fragment is the
#   set of wire and pin shapes on Metal1 to L (and the cuts between them)
#   that touch the gate's pin through one another. The level's ratio is the
#   fragment's metal area on L over the gate area of the fragment's gates,
#   or 0 when the fragment holds diffusion of more than 0.16 um2. The
#   cumulative ratio at L is the sum over the levels up to L, plus, for a
#   macro input, the cumulative ratio inside the macro from its LEF
#   (ANTENNAMAXAREACAR on the pin layer).
#
# Rectangle areas are summed without removing overlaps, so the estimate
# reads high where wires overlap at vias and junctions. Pin shapes join the
# fragments but add no area. The final word is the strict deck of
# scripts/check_kit_rules.py on the streamed layout, not this estimate.

# gate areas, diffusion areas and macro-internal ratios by master and pin,
# read from the LEF files the flow reads
proc read_lef_antenna {files} {
  set info [dict create]
  foreach path $files {
    set file [open $path]
    set macro ""
    set pin ""
    while {[gets $file line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words] == 0} continue
      set key [lindex $words 0]
      if {$key eq "MACRO"} {
        set macro [lindex $words 1]
        set pin ""
      } elseif {$key eq "PIN" && $macro ne ""} {
        set pin [lindex $words 1]
      } elseif {$key eq "END" && $pin ne "" && [lindex $words 1] eq $pin} {
        set pin ""
      } elseif {$pin ne "" && $key in {ANTENNAGATEAREA ANTENNADIFFAREA ANTENNAMAXAREACAR}} {
        set value [lindex $words 1]
        if {![string is double -strict $value]} {
          error "$path: $macro $pin: $key value not read: $line"
        }
        dict set info $macro $pin $key $value
      }
    }
    close $file
  }
  return $info
}

proc lef_value {info master pin key} {
  if {[dict exists $info $master $pin $key]} {
    return [dict get $info $master $pin $key]
  }
  return 0.0
}

# routing level of a metal layer, or for a cut the level of the metal above
proc layer_level {layer} {
  if {[$layer getType] eq "ROUTING"} {
    return [$layer getRoutingLevel]
  }
  return [[$layer getUpperLayer] getRoutingLevel]
}

# shapes of a net: {kind level layer x1 y1 x2 y2 owner}; kind is metal, cut
# or pin, owner the iterm of a pin shape
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach rect [wire_rects $wire] {
      lassign $rect layer x1 y1 x2 y2
      set kind [expr {[$layer getType] eq "ROUTING" ? "metal" : "cut"}]
      if {$kind eq "cut" && [$layer getType] ne "CUT"} continue
      lappend shapes [list $kind [layer_level $layer] $layer $x1 $y1 $x2 $y2 ""]
    }
  }
  foreach iterm [$net getITerms] {
    # the pin's shapes, placed
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lappend shapes [list pin [layer_level $layer] $layer [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax] $iterm]
    }
  }
  return $shapes
}

proc shapes_touch {a b} {
  lassign $a kind_a level_a layer_a ax1 ay1 ax2 ay2
  lassign $b kind_b level_b layer_b bx1 by1 bx2 by2
  if {$ax2 < $bx1 || $bx2 < $ax1 || $ay2 < $by1 || $by2 < $ay1} {
    return 0
  }
  set cut_a [expr {$kind_a eq "cut"}]
  set cut_b [expr {$kind_b eq "cut"}]
  if {$cut_a && $cut_b} {
    return 0
  }
  if {!$cut_a && !$cut_b} {
    return [expr {$layer_a eq $layer_b}]
  }
  # a cut joins the metal below and above it
  if {$cut_a} {
    set cut $layer_a
    set metal $layer_b
  } else {
    set cut $layer_b
    set metal $layer_a
  }
  return [expr {$metal eq [$cut getLowerLayer] || $metal eq [$cut getUpperLayer]}]
}

proc uf_find {parents index} {
  upvar 1 $parents parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# estimates for the gates $gate_iterms of one net: a dict from each iterm to
# {worst worst_level levels}, levels being a list of {level cumulative
# protected}. Shapes go into 10 um buckets, and a shape is compared only
# with the shapes of lower or equal level in the buckets it spans
proc net_estimates {net gate_iterms info} {
  set shapes [net_shapes $net]
  set count [llength $shapes]
  set block [$net getBlock]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set bucket [expr {10 * [$block getDbUnitsPerMicron]}]
  array set parent {}
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  set buckets [dict create]
  set present {}
  set results [dict create]
  foreach gate $gate_iterms {
    set master [[[$gate getInst] getMaster] getName]
    set pin [[$gate getMTerm] getName]
    dict set results $gate [list 0.0 0 {}]
    set cumulative($gate) [lef_value $info $master $pin ANTENNAMAXAREACAR]
  }
  for {set level 1} {$level <= 5} {incr level} {
    for {set i 0} {$i < $count} {incr i} {
      set a [lindex $shapes $i]
      if {[lindex $a 1] != $level} continue
      lassign $a kind shape_level layer x1 y1 x2 y2
      set keys {}
      for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
        for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
          lappend keys $bx,$by
        }
      }
      set seen {}
      foreach key $keys {
        if {![dict exists $buckets $key]} continue
        foreach j [dict get $buckets $key] {
          if {[dict exists $seen $j]} continue
          dict set seen $j 1
          if {[shapes_touch $a [lindex $shapes $j]]} {
            set root_i [uf_find parent $i]
            set root_j [uf_find parent $j]
            if {$root_i != $root_j} {
              set parent($root_i) $root_j
            }
          }
        }
      }
      foreach key $keys {
        dict lappend buckets $key $i
      }
      lappend present $i
    }
    # each root's metal area on this level, its pins' gate and diffusion areas
    array unset area
    array unset gate_area
    array unset diffusion
    array unset owners
    foreach i $present {
      set root [uf_find parent $i]
      lassign [lindex $shapes $i] kind shape_level layer x1 y1 x2 y2 owner
      if {$kind eq "metal" && $shape_level == $level} {
        if {![info exists area($root)]} {
          set area($root) 0.0
        }
        set area($root) [expr {$area($root) + ($x2 - $x1) * ($y2 - $y1) / $units / $units}]
      }
      if {$kind eq "pin" && (![info exists owners($root)] || $owner ni $owners($root))} {
        lappend owners($root) $owner
      }
    }
    foreach gate $gate_iterms {
      set roots {}
      foreach i $present {
        if {[lindex $shapes $i 7] eq $gate} {
          lappend roots [uf_find parent $i]
        }
      }
      set roots [lsort -unique $roots]
      lassign [dict get $results $gate] worst worst_level levels
      if {[llength $roots] == 0} {
        lappend levels [list $level $cumulative($gate) 0]
        dict set results $gate [list $worst $worst_level $levels]
        continue
      }
      if {[llength $roots] > 1} {
        # the pin's shapes are one fragment through the pin itself
        set first [lindex $roots 0]
        foreach root [lrange $roots 1 end] {
          set parent($root) $first
          if {[info exists area($root)]} {
            set area($first) [expr {[info exists area($first)] ? $area($first) + $area($root) : $area($root)}]
          }
          if {[info exists owners($root)]} {
            foreach owner $owners($root) {
              if {![info exists owners($first)] || $owner ni $owners($first)} {
                lappend owners($first) $owner
              }
            }
          }
        }
        set roots [list $first]
      }
      set root [lindex $roots 0]
      set metal_area [expr {[info exists area($root)] ? $area($root) : 0.0}]
      set gates 0.0
      set diff 0.0
      foreach owner $owners($root) {
        set owner_master [[[$owner getInst] getMaster] getName]
        set owner_pin [[$owner getMTerm] getName]
        set gates [expr {$gates + [lef_value $info $owner_master $owner_pin ANTENNAGATEAREA]}]
        set diff [expr {$diff + [lef_value $info $owner_master $owner_pin ANTENNADIFFAREA]}]
      }
      if {$gates <= 0.0} {
        error "[$net getName]: no gate area in the fragment of [[$gate getInst] getName]/[[$gate getMTerm] getName]"
      }
      set protected [expr {$diff > 0.16}]
      if {!$protected} {
        set cumulative($gate) [expr {$cumulative($gate) + $metal_area / $gates}]
      }
      lappend levels [list $level $cumulative($gate) $protected]
      if {$cumulative($gate) > $worst} {
        set worst $cumulative($gate)
        set worst_level $level
      }
      dict set results $gate [list $worst $worst_level $levels]
    }
  }
  return $results
}

# the gates to judge: every macro input, and every cell input on a net that
# a macro output drives. Returns a dict from net name to its gates' iterms
proc macro_gates {block} {
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isInputSignal]} {
        dict lappend gates [$net getName] $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"} {
            dict lappend gates [$net getName] $load
          }
        }
      }
    }
  }
  return $gates
}
