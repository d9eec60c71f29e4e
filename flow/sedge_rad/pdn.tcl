# Sedge-RAD power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh whose M9 straps are the block's supply pins.
# M7 carries signals only, and M6 and M8 both run east-west, so the vertical M5 straps join M8
# through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
# M2 rails, as on the platform's own grid, so that every V1 cut on a rail has M2 running on past it.
# Without them the outer cuts of each M1-to-M5 stack ended its short M2 landing, and the kit's deck
# then wants 30 nm corner to corner (V1.S.3) to a pin via or a scan flop's own V1 on the next track,
# which the router's LEF does not know.
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 5.4
# pdngen wants a connect between the two rails, and cuts them together along their whole length.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default cut arrays break the V6 and V8 spacing rules of the kit's deck. Two rows of cuts keep the
# stack's M6 and M7 landings under M6's largest width (0.64 um) across the 1.6 um M8 straps.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# M5 straps cross the horizontal M4 supply pins of each memory, join the core grid's M6 and rise straight
# to the M8 mesh. A memory draws several milliwatts from a small area, and the two-cut stacks of the core
# grid in the channels beside it could not carry that within the drop limit. The straps keep 2 um from the
# pin edge, since vias onto the supply pins beside the signal pins block their access.
foreach {master pitch} {fakeram_256x128 3.24 fakeregfile_128x64 1.62} {
  define_pdn_grid -macro -name $master -cells $master -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid $master -layer M5 -width 0.216 -pitch $pitch -offset 2.0 -number_of_straps 4
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
  add_pdn_connect -grid $master -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
}

pdngen
