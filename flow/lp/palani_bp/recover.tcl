# recovery reads the top's inputs with the budgets that flat timing gives them
set ::env(FUNC_SDC) $::env(RECOVER_SDC)
source flow/lp/common/recover.tcl
