# Power grid: M1/M2 rails, straps on M5 to M9, supply pins on M9

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M7 strap positions
# One M7 track in three (index mod 3 == 2 from the die's west edge) is the
# SoC's, so VDD takes every track with index mod 3 == 0 and VSS every one
# with index mod 3 == 1. No signal runs on M7, so the straps fill all the
# block's tracks. That cut the static drop by about two fifths against a
# strap pair every 3.456 um, and each reserved track then runs between two
# supply straps, which shield the block's wires below from the SoC's bus.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_pitch $::env(M7_TRACK_PITCH)
set m7_offset $::env(M7_TRACK_OFFSET)
set m7_width 0.032
set track [expr {int(ceil(($core_x - $m7_offset + $m7_width) / $m7_pitch))}]
while {$track % 3 != 0} {
  incr track
}
set m7_first [expr {$m7_offset + $track * $m7_pitch - $core_x}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 and M6 straps every 2.7 um halved the drop again against 5.4 um, and
# routing stayed clean.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 \
  -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513 \
  -starts_with POWER
# The straps run to the core's edge: trimmed at their last M8 via, the top
# cut lost its end enclosure on M7 (V7.M7.EN.1).
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
  -pitch [expr {3 * $m7_pitch}] -offset $m7_first -starts_with POWER -extend_to_core
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.448 -pitch 12.096 -offset 2.0 \
  -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.448 -pitch 12.096 -offset 2.0 \
  -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# Their supply rails are horizontal M4 bars, reached by the M5 straps above.
set halo $::env(SRAM_GRID_HALO)
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [list $halo $halo $halo $halo] \
  -orient {R0 R180 MX MY}
# A 32x46 macro is only 6.08 um wide, so the core's M5 straps at 5.4 um reach
# it once for each supply. Straps at 1.08 um over every macro join all its M4
# bars and carry its current up to the M6 straps.
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3 \
  -starts_with POWER
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
