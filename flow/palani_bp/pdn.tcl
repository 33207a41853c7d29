source $::env(FLOW_SCRIPTS)/setup.tcl
load_design 2_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grids
source [file join [file dirname [info script]] mesh.tcl]
pdngen
source flow/common/pin_vias.tcl

save_design 3_pdn
