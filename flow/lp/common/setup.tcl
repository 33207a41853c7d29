# banned cells
# the kit update bars them from every stage that picks a cell, and each stage counts them as it saves
if {[info commands save_stage] ne ""} {
  rename save_stage ""
}
rename save_design save_stage
proc save_design {stage} {
  set banned 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $::env(BANNED_CELLS) {
      if {[string match $pattern $master]} {
        incr banned
        break
      }
    }
  }
  puts "banned cells at $stage: $banned"
  if {$banned > 0} {
    error "$stage holds $banned cells that the kit update bans"
  }
  save_stage $stage
}
