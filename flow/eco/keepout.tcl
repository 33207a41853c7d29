# Top-down keep-out for the partition's ECO: every shape of the top on the partition's layers
# over each placed copy, in the partition's own coordinates, one line a rectangle:
#   LAYER XMIN YMIN XMAX YMAX
# The top was routed against the frozen partition's abstract and passes wires, vias and supply
# straps through its gaps. The partition's ECO takes these shapes as routing obstructions, so
# that its new wiring keeps clear of the top's, whichever copy they lie over. A top wire that
# ends on a partition pin is cut back by KEEPOUT_PIN_CLEARANCE around the pin, since the
# partition's own wire reaches the pin from inside, on the pin's layer or the layers next to it.
#
# Environment: KEEPOUT_TOP (the top's frozen database), KEEPOUT_MACRO (the partition's master),
# KEEPOUT_LAYERS (metal and cut layers the partition routes on), KEEPOUT_MARGIN (microns around
# each copy's outline), KEEPOUT_PIN_CLEARANCE (microns), KEEPOUT_OUT.
foreach name {KEEPOUT_TOP KEEPOUT_MACRO KEEPOUT_LAYERS KEEPOUT_MARGIN KEEPOUT_PIN_CLEARANCE KEEPOUT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "keep-out: $name is not set"
  }
}
read_db $::env(KEEPOUT_TOP)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set margin [expr {round($::env(KEEPOUT_MARGIN) * $dbu)}]
set clearance [expr {round($::env(KEEPOUT_PIN_CLEARANCE) * $dbu)}]
set layers [dict create]
foreach layer $::env(KEEPOUT_LAYERS) {
  if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} {
    error "keep-out: no layer $layer"
  }
  dict set layers $layer 0
}

set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(KEEPOUT_MACRO)} {
    lappend copies $inst
  }
}
if {[llength $copies] == 0} {
  error "keep-out: no instance of $::env(KEEPOUT_MACRO) in $::env(KEEPOUT_TOP)"
}
set master [[lindex $copies 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# a pin's layer with the cut and metal layers next to it, which a wire onto the pin uses
proc near_layers {layer} {
  set names [list [$layer getName]]
  foreach step {getUpperLayer getLowerLayer} {
    set next $layer
    for {set i 0} {$i < 2} {incr i} {
      set next [$next $step]
      if {$next eq "NULL"} {
        break
      }
      lappend names [$next getName]
    }
  }
  return $names
}

# the partition's signal pins, grown by the clearance, in its own coordinates, with the layers
# that a wire onto each uses
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pins [list [near_layers [$box getTechLayer]] [expr {[$box xMin] - $clearance}] \
        [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
}
if {[llength $pins] == 0} {
  error "keep-out: $::env(KEEPOUT_MACRO) has no signal pins"
}

# parts of a rectangle outside another
proc subtract {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole h0 k0 h1 k1
  if {$h0 >= $x1 || $h1 <= $x0 || $k0 >= $y1 || $k1 <= $y0} {
    return [list $rect]
  }
  set parts {}
  if {$k0 > $y0} { lappend parts [list $x0 $y0 $x1 $k0] }
  if {$k1 < $y1} { lappend parts [list $x0 $k1 $x1 $y1] }
  set low [expr {max($y0, $k0)}]
  set high [expr {min($y1, $k1)}]
  if {$h0 > $x0} { lappend parts [list $x0 $low $h0 $high] }
  if {$h1 < $x1} { lappend parts [list $h1 $low $x1 $high] }
  return $parts
}

set shapes [dict create]
set cut 0
# a rectangle of the top, in the copy's coordinates when it lies within the margin of its outline
proc take {layer sx0 sy0 sx1 sy1} {
  global copies boxes orients width height layers shapes pins cut
  if {![dict exists $layers $layer]} {
    return
  }
  foreach inst $copies {
    lassign [list $sx0 $sy0 $sx1 $sy1] x0 y0 x1 y1
    lassign [dict get $boxes $inst] bx0 by0 bx1 by1
    if {$x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $by0 || $y0 >= $by1} {
      continue
    }
    # clipped to the margin around the copy: a strap of the top can cross the whole die
    set x0 [expr {max($x0, $bx0)}]
    set y0 [expr {max($y0, $by0)}]
    set x1 [expr {min($x1, $bx1)}]
    set y1 [expr {min($y1, $by1)}]
    lassign [dict get $orients $inst] ox0 oy0 orient
    switch $orient {
      R0 { set rect [list [expr {$x0 - $ox0}] [expr {$y0 - $oy0}] [expr {$x1 - $ox0}] [expr {$y1 - $oy0}]] }
      MX { set rect [list [expr {$x0 - $ox0}] [expr {$height - ($y1 - $oy0)}] [expr {$x1 - $ox0}] [expr {$height - ($y0 - $oy0)}]] }
      MY { set rect [list [expr {$width - ($x1 - $ox0)}] [expr {$y0 - $oy0}] [expr {$width - ($x0 - $ox0)}] [expr {$y1 - $oy0}]] }
      R180 { set rect [list [expr {$width - ($x1 - $ox0)}] [expr {$height - ($y1 - $oy0)}] [expr {$width - ($x0 - $ox0)}] [expr {$height - ($y0 - $oy0)}]] }
      default { error "keep-out: orientation $orient of [$inst getName] is not handled" }
    }
    set parts [list $rect]
    foreach pin $pins {
      if {$layer ni [lindex $pin 0]} {
        continue
      }
      set kept {}
      foreach part $parts {
        lappend kept {*}[subtract $part [lrange $pin 1 end]]
      }
      set parts $kept
    }
    if {$parts ne [list $rect]} {
      incr cut
    }
    foreach part $parts {
      dict set shapes [list $layer {*}$part] 1
    }
    dict incr layers $layer
  }
}

set boxes [dict create]
set orients [dict create]
foreach inst $copies {
  set box [$inst getBBox]
  dict set boxes $inst [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  dict set orients $inst [list [$box xMin] [$box yMin] [$inst getOrient]]
}

proc take_via {via x y} {
  foreach box [$via getBoxes] {
    take [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

set shape [odb::dbShape]
set nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr nets
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        take_via $via $x $y
      } else {
        take [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        take_via $via $x $y
      } else {
        take [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

set file [open $::env(KEEPOUT_OUT) w]
foreach key [lsort [dict keys $shapes]] {
  puts $file $key
}
close $file
puts "keep-out: [llength $copies] copies of $::env(KEEPOUT_MACRO), $nets routed nets read, [dict size $shapes] rectangles written, $cut cut back at pins"
dict for {layer count} $layers {
  puts "keep-out: $layer $count shapes over the copies"
}
