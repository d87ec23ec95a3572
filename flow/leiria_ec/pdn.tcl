# Leiria-EC top power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# Space the M6 straps at 10.8 um, because M6 is the only horizontal layer free over the SRAMs
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# Straps over the engines and the strip
# M7 crosses the engines' M6 supply pins. Each engine's current meets the top's grid through these
# crossings, so the straps stand at 2.16 um, which leaves about half of M7 to the signals.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.448 -pitch 2.16 -offset 2.0

# Supply mesh
# The M9 straps stand under the chip's bump columns (VDD at x = 25 + 100k um, VSS at x = 75 + 100k um),
# so their pitch must divide 100 um and leave VSS half way. The VDD columns are 100 um apart, and M8
# alone carries the current across to the engines between them. Straps under 0.5 um wide may stand
# 0.04 um apart by the technology LEF, so M8 is laid as 0.48 um straps 0.06 um apart, which covers 44%
# of the layer for each net where 2 um straps at their 1 um spacing cover 33%.
add_pdn_stripe -grid top -layer M8 -width 0.48 -spacing 0.06 -pitch 1.08 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing 6.0 -pitch 20.0 -offset 15.0

# Vias
# Cut pitches above M6 keep pdngen's via arrays within the deck's V6 and V8 spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Engine supply pins
define_pdn_grid -name engine -macro -cells tile_engine -voltage_domains CORE
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x64} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
