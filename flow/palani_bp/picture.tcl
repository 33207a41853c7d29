read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# the supply mesh and its pins would hide the cells, so they are left out of the picture
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# Cells are drawn only where they span a few pixels, which 0.3 um a pixel allows. The fill would
# cover the empty rows, so it is left out. The viewer writes full colour, and 24 colours keep the
# routed picture near 200 KB.
set full [file join /tmp palani_bp_picture.[pid].png]
save_image -resolution 0.3 -display_option [list "Instances/Physical/Fill cell" false] $full
exec convert $full -colors 24 $::env(IMAGE)
file delete $full
