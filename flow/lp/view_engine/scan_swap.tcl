source flow/common/scan_swap.tcl

# scan enable of inferred clock gates
# Synthesis ties SE low on the clock gates that it infers, so their registers would stop in
# shift. That SE goes to scan_en here, ahead of placement, which buffers scan_en, and the stage
# is saved again. A netlist with gates from the RTL alone is left as the swap saved it.
# An SRAM's gate keeps SE tied low, so that the SRAM is not clocked in shift.
proc drives_macro {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[drives_macro $inst]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL" || $net eq $scan_en} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      $enable disconnect
      $enable connect $scan_en
      incr moved
      break
    }
  }
}
if {$moved > 0} {
  puts "scan swap: SE of $moved inferred clock gates on scan_en"
  save_design 4_scan
}
