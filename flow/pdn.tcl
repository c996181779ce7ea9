# Power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# M8 and M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 mesh
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M6 reaches M8 through M7 stripes one track wide, on tracks that the top
# level leaves to us: VDD on the track after a reserved one, VSS on the next,
# a pair every 3.84 um (60 tracks).
foreach x [m7_reserved_tracks] {
  if {$x >= $core_left * $dbu} {
    break
  }
}
set vdd_center [expr {double($x) / $dbu + 0.064}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 3.84 -starts_with POWER -snap_to_grid \
  -offset [expr {$vdd_center - 0.016 - $core_left}]

# M8 straps over the M6 straps of their own net, M9 across them
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.257
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.0

# The pairs above end 6 um (VSS) and 17 um (VDD) below the core's top edge,
# and the top of the upper tag banks and the clock buffers at their pins were
# fed through the thin M7 stripes alone (1.93% drop at sram_clkbuf_4, run
# 13). One more VDD strap lies along the top edge. Its offset is to the
# center line, so it ends 1.1 um below the edge.
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
add_pdn_stripe -grid core -layer M8 -nets VDD -width 1.6 -pitch 21.6 -number_of_straps 1 \
  -offset [expr {$core_top - $core_bottom - 1.909}]

# Vias from M6 up are spaced out, as pdngen's default arrays break the cut
# spacing of V6 and the wire checks of V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 stripes, joined from the M5 straps above them
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
