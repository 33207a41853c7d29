read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# the supply rails would cover the cells and the fill the empty rows, so both are left out.
# The viewer writes full colour, and 32 colours keep a routed picture near 50 KB
set full [file join /tmp $::env(DESIGN)_picture.[pid].png]
save_image -width 400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] $full
exec convert $full -colors 32 $::env(IMAGE)
file delete $full
