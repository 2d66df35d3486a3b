# ==========================================================================
# pdn.tcl : slice power grid, M1 to M6
# ==========================================================================

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid: rails, M5 and M6 straps, supply pins on M6
# --------------------------------------------------------------------------
# M5 is at half the M6 pitch. At 5.4 um, rails between two stacks dropped
# 1.4% of VSS under the clock buffers at the mouth of the bank 2 and 3
# channel (run S3, flat IR run), most of it along the M1 and M2 rails.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# SRAM grids: M5 at half the core pitch over each bank body
# --------------------------------------------------------------------------
# The macro's supply pins are M4 rails across its full width. The M5
# straps stop 2.1 um short of the pin edge, which leaves that strip to pin
# escape, and meet the core M6 straps that cross the bank. The M6 straps
# between them are added after pdngen (pdn_sram.tcl), because M6 in these
# grids would cut the core straps and leave each bank's grid floating.
# One grid per orientation, because the offset counts from the west edge
# and MY puts the pins on the east edge.
define_pdn_grid -name sram_pins_west -voltage_domains CORE -macro \
  -cells fakeram_256x64 -orient R0 -halo {0 0 0 0}
add_pdn_stripe  -grid sram_pins_west -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 2.1
add_pdn_connect -grid sram_pins_west -layers {M4 M5}
add_pdn_connect -grid sram_pins_west -layers {M5 M6}

define_pdn_grid -name sram_pins_east -voltage_domains CORE -macro \
  -cells fakeram_256x64 -orient MY -halo {0 0 0 0}
add_pdn_stripe  -grid sram_pins_east -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.808
add_pdn_connect -grid sram_pins_east -layers {M4 M5}
add_pdn_connect -grid sram_pins_east -layers {M5 M6}
