# Power grid: M1/M2 rails, M5/M6 straps, M7, and an M8/M9 mesh under the bumps
source flow/setup.tcl
read_stage floorplan
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M5 and M6 follow the platform's pitch. The bumps stand on a 50 um pitch with
# VDD and VSS alternating along each column, so M8 and M9 carry a VDD and VSS
# pair every 12.5 um and every pad covers at least one pair.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 offset places a strap pair just inside the west edge of every staging
# channel, because at 0.3 um that pair fell in the macro keep-out and was cut.
# On the third attempt's placement with the grid rebuilt, the peak map went from
# 18.87 mV VDD and 16.67 mV VSS (3.00 and 2.65%) to 12.15 and 12.54 mV (1.93
# and 1.99%).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upper vias
# pdngen's default via arrays above M6 break the kit's cut spacing (V6 and V8),
# so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# The macros bring their rails on M4, so M5 straps run over them and join the core M6.
# The core grid stops at this halo around each macro. At the rows' keep-out
# (1.08 um) the outermost rail of a row could lie within 0.02 um of the cut,
# where the core M5 straps had no room for their via to it and were trimmed
# back to the last M6 strap. Under the lower binning SRAM of release 1.0 the
# VDD rail at y 94.23 was then fed only from x 31.0 and 68.8, and the peak map
# read 28.40 mV (4.51%) at a clock buffer there. One row height less (0.81 um)
# leaves each strap at least 0.27 um past the last rail. The same routed
# database with only its grid rebuilt reads 10.31 mV (1.64%) on VDD and an
# unchanged 11.02 mV (1.75%) on VSS.
define_pdn_grid -name sram -voltage_domains CORE -macro -halo {0.81 0.81 0.81 0.81} \
  -cells {fakeram_256x128 fakeram7_64x256 fakeram7_128x64}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Supply checks
# Every supply pin must sit on its net, and each net must be one connected grid.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating > 0} { error "$floating supply pins are unconnected" }
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
