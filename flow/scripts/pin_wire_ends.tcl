# Wire ends away from pin access points
# Sourced with the routed wires in the database. Sets pin_wire_end_nets to the nets that have a wire end (a via, or a segment end without extension) on one of their pins at a point that is none of that pin's access points, and pin_wire_ends to the count of such ends.

set block [ord::get_db_block]

# Collect every access point of each master pin, relative to the placed corner of the cell
array unset access_point
foreach ap [$block getAccessPoints] {
  if {[$ap getBPin] ne "NULL" || [$ap getMPin] eq "NULL"} {
    continue
  }
  set mpin [$ap getMPin]
  lassign [$ap getPoint] x y
  set access_point([[$mpin getMaster] getName],[[$mpin getMTerm] getName],$x,$y,[[$ap getLayer] getName]) 1
}
puts "Pin access: [array size access_point] access points of the master pins read"

# Place each pin shape of a net's cells, by layer
proc pin_shapes {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        if {$orient in {MX R180}} {
          lassign [list [expr {-$y2}] [expr {-$y1}]] y1 y2
        }
        if {$orient in {MY R180}} {
          lassign [list [expr {-$x2}] [expr {-$x1}]] x1 x2
        }
        lappend shapes [list [$layer getName] [expr {$x1 + $origin_x}] [expr {$y1 + $origin_y}] [expr {$x2 + $origin_x}] [expr {$y2 + $origin_y}] $iterm]
      }
    }
  }
  return $shapes
}

# Find the wire ends on pins that miss every access point of the pin
set pin_wire_end_nets {}
set pin_wire_ends 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [pin_shapes $net]
  if {[llength $shapes] == 0} {
    continue
  }
  set pin_layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]

  # Gather the vias and the segment ends without extension
  set ends {}
  set layer ""
  set previous {}
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint_ext]
      } else {
        set point [concat [$decoder getPoint] -1]
      }
      if {[llength $previous] > 0} {
        foreach end [list $previous $point] {
          if {[lindex $end 2] == 0 && $layer in $pin_layers} {
            lappend ends [list $layer {*}[lrange $end 0 1]]
          }
        }
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      foreach via_layer [list $bottom $top] {
        if {$via_layer in $pin_layers} {
          lappend ends [list $via_layer {*}[lrange $previous 0 1]]
        }
      }
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
      set previous [list {*}[lrange $previous 0 1] -1]
    }
  }

  # Check each end that lands on a pin against the pin's access points
  set missed 0
  foreach end [lsort -unique $ends] {
    lassign $end end_layer x y
    foreach shape $shapes {
      lassign $shape shape_layer x1 y1 x2 y2 iterm
      if {$shape_layer ne $end_layer || $x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
        continue
      }
      set inst [$iterm getInst]
      lassign [$inst getLocation] corner_x corner_y
      set key [[$inst getMaster] getName],[[$iterm getMTerm] getName],[expr {$x - $corner_x}],[expr {$y - $corner_y}],$end_layer
      if {![info exists access_point($key)]} {
        incr missed
        puts [format "Pin access: wire end of %s at (%.3f, %.3f) on %s of %s, away from its access points" \
          [$net getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $end_layer [$inst getName]/[[$iterm getMTerm] getName]]
      }
      break
    }
  }
  if {$missed > 0} {
    lappend pin_wire_end_nets $net
    incr pin_wire_ends $missed
  }
}
puts "Pin access: $pin_wire_ends wire ends on pins away from their access points, on [llength $pin_wire_end_nets] nets"
