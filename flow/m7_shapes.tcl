# M7 boxes of wires and cut arrays, {xMin yMin xMax yMax} in database units, for the scripts that keep
# wires off the reserved M7 tracks or clear the way for supply shapes

# The M7 box of a signal wire's via, from the via's definition placed at the shape's centre, or none
proc via_m7_box {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set bbox [$via getBBox]
  set dx [expr {([$shape xMin] + [$shape xMax] - [$bbox xMin] - [$bbox xMax]) / 2}]
  set dy [expr {([$shape yMin] + [$shape yMax] - [$bbox yMin] - [$bbox yMax]) / 2}]
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
      return [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] \
        [expr {[$box yMax] + $dy}]]
    }
  }
  return {}
}

# The M7 boxes of a supply net's special box: the wire itself if it lies on M7, or the M7 part of a cut
# array placed at its origin
proc sbox_m7_boxes {sbox} {
  set boxes {}
  if {[$sbox isVia]} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
      set via [$sbox getBlockVia]
    }
    lassign [$sbox getViaXY] vx vy
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
        lappend boxes [list [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] [expr {[$box xMax] + $vx}] \
          [expr {[$box yMax] + $vy}]]
      }
    }
  } elseif {[[$sbox getTechLayer] getName] eq "M7"} {
    lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
  }
  return $boxes
}
