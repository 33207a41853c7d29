# replacements for the masters that the kit update bans, by name without the threshold
# voltage suffix, which each replacement keeps

# the same function at the nearest drive
set ::replacements [dict create \
  INVxp33     {INVxp67} \
  NAND2xp33   {NAND2xp5} \
  AOI21xp33   {AOI21xp5} \
  OAI21xp33   {OAI21xp5} \
  AOI22xp33   {AOI22xp5} \
  OAI22xp33   {OAI22xp5} \
  NOR2xp33    {NOR2xp67} \
  NAND3xp33   {NAND3x1} \
  NOR3xp33    {NOR3x1} \
  AOI31xp33   {AOI31xp67} \
  OAI31xp33   {OAI31xp67} \
  O2A1O1Ixp33 {O2A1O1Ixp5} \
]

# These have no allowed master of the same function. The gate without the output inversion
# takes the banned cell's name, and a second cell drives the output net. Where the first cell
# has one group input more, a pin of that group is repeated, which leaves its function as it
# was. Each entry: first master, its pins from the banned cell's pins, second master, and its
# pins, where - is the net between the two.
dict set ::replacements A2O1A1Ixp33 {AO21x1   {A1 A1 A2 A2 B B} NAND2xp5 {A - B C}}
dict set ::replacements AOI32xp33   {AO32x1   {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2} INVxp67 {A -}}
dict set ::replacements AOI33xp33   {AO33x2   {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3} INVxp67 {A -}}
dict set ::replacements AOI222xp33  {AO222x2  {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2} INVxp67 {A -}}
dict set ::replacements AOI311xp33  {AO331x1  {A1 A1 A2 A2 A3 A3 B1 B B2 B B3 B C C} INVxp67 {A -}}
dict set ::replacements AOI321xp33  {AO331x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C C} INVxp67 {A -}}
dict set ::replacements AOI331xp33  {AO331x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C C1} INVxp67 {A -}}
dict set ::replacements AOI332xp33  {AO332x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2} INVxp67 {A -}}
dict set ::replacements AOI333xp33  {AO333x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3} INVxp67 {A -}}
dict set ::replacements OAI32xp33   {OA33x2   {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2} INVxp67 {A -}}
dict set ::replacements OAI33xp33   {OA33x2   {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3} INVxp67 {A -}}
dict set ::replacements OAI222xp33  {OA222x2  {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2} INVxp67 {A -}}
dict set ::replacements OAI311xp33  {OA331x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B1 B3 B1 C1 C1} INVxp67 {A -}}
dict set ::replacements OAI321xp33  {OA331x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C1 C} INVxp67 {A -}}
dict set ::replacements OAI322xp33  {OA332x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C1 C1 C2 C2} INVxp67 {A -}}
dict set ::replacements OAI331xp33  {OA331x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1} INVxp67 {A -}}
dict set ::replacements OAI332xp33  {OA332x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2} INVxp67 {A -}}
dict set ::replacements OAI333xp33  {OA333x1  {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3} INVxp67 {A -}}

# Replaces every banned cell of a block and writes the count of each master to a report. A
# placed cell keeps its place, and a second cell is put beside it.
proc replace_banned {block report_file} {
  set db [ord::get_db]
  set found [dict create]
  set added 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set banned 0
    foreach pattern $::env(BANNED_CELLS) {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {!$banned} {
      continue
    }
    regexp {^(.*)_(ASAP7_75t_[A-Z]+)$} $name -> base suffix
    if {![dict exists $::replacements $base]} {
      error "no replacement for $name at [$inst getName]"
    }
    set replacement [dict get $::replacements $base]
    dict incr found $name
    set first [$db findMaster [lindex $replacement 0]_$suffix]
    if {[llength $replacement] == 1} {
      if {![$inst swapMaster $first]} {
        error "[$inst getName]: $name does not swap to [$first getName]"
      }
      continue
    }

    lassign $replacement - first_pins second_master second_pins
    set second [$db findMaster ${second_master}_$suffix]
    set old_name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set placed [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set logic [odb::dbInst_create $block $first $old_name]
    set driver [odb::dbInst_create $block $second ${old_name}_output]
    set inner [odb::dbNet_create $block ${old_name}_inner]
    foreach {pin from} $first_pins {
      [$logic findITerm $pin] connect [dict get $nets $from]
    }
    [$logic findITerm Y] connect $inner
    foreach {pin from} $second_pins {
      [$driver findITerm $pin] connect [expr {$from eq "-" ? $inner : [dict get $nets $from]}]
    }
    [$driver findITerm Y] connect [dict get $nets Y]
    if {$placed} {
      foreach cell [list $logic $driver] offset [list 0 [$first getWidth]] {
        $cell setOrient $orient
        $cell setLocation [expr {$x + $offset}] $y
        $cell setPlacementStatus PLACED
      }
    }
    incr added
  }

  set total 0
  set report [open $report_file w]
  foreach name [lsort [dict keys $found]] {
    regexp {^(.*)_(ASAP7_75t_[A-Z]+)$} $name -> base suffix
    set replacement [dict get $::replacements $base]
    set masters [lindex $replacement 0]_$suffix
    if {[llength $replacement] > 1} {
      append masters " + [lindex $replacement 2]_$suffix"
    }
    puts $report [format "%-26s %6d  %s" $name [dict get $found $name] $masters]
    incr total [dict get $found $name]
  }
  puts $report [format "%-26s %6d  with %d second cells" total $total $added]
  close $report
  puts "banned cells replaced: $total, second cells added: $added"
}
