# top mesh
# M9 carries the bumps. Each rail's bump columns lie 50 um apart, VDD at 12.5 um + 50 um k and VSS
# 25 um further, and the 10 um pitch puts a strap of the right rail under every column. The
# partitions draw 68 mA each, which sign-off's analysis sinks at the middle of their M5 pins, so
# the mesh over them is dense down to M6: M8 and M9 at the widest width the kit allows (2.0 um),
# M8 every 6.25 um, M7 every 5.4 um and M6 every 2.7 um. From the 50 um M9, 12.5 um M8 and 10.8 um
# M7 of the first closure, the project's drop study read 1.72% without the dense M6 and M7, and
# 1.14% with them (both with the partitions' 0.312 um straps).
set block [ord::get_db_block]
set core_x [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset [expr {12.5 - $core_x}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 array breaks the cut spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# the same for V8, which otherwise fails the GDS wire check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# srams
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

# partitions
define_pdn_grid -name engine -voltage_domains CORE -macro -cells view_engine -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid engine -layers {M5 M6}
