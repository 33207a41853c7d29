# No supply via beside an SRAM's signal pin. The power grid sources this after pdngen.
# The SRAM's M4 supply bars start 24 nm from its signal pins on the same track. A strap that
# crosses a bar's end puts its via's M4 pad 26 nm from the router's wire into the pin, under the
# deck's 40 nm line-end spacing on M4 (M4.S.2), which the router is not given. Such vias go;
# the bar keeps the vias of every other strap that crosses it.
set eol_spacing 0.040
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M4"} {
          continue
        }
        set box [odb::Rect]
        $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        [$inst getTransform] apply $box
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      # the via's M4 pad
      set pad {}
      foreach viabox [$sbox getViaBoxes] {
        if {[$viabox getTechLayer] ne "NULL" && [[$viabox getTechLayer] getName] eq "M4"} {
          set pad [list [$viabox xMin] [$viabox yMin] [$viabox xMax] [$viabox yMax]]
        }
      }
      if {$pad eq ""} {
        error "supply via at [$sbox getViaXY] has no M4 pad"
      }
      lassign $pad px0 py0 px1 py1
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        set gap [expr {max($x0 - $px1, $px0 - $x1)}]
        if {$py0 < $y1 && $y0 < $py1 && $gap < round($eol_spacing * $dbu)} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "supply vias removed beside SRAM signal pins: $removed"
