# rsi_top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with M7 straps across the whole die as the supply pins
# The M7 straps stand 5.4 um apart: at 10.8 um the drop on VSS at the
# partitions' centres was 2.02% of the supply, against the 2% of the top.
# Vias between M6 and M7 get a 78 nm cut pitch, because the default array
# leaves cuts 34 nm apart and the DRC deck wants 45 nm.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Queue bank grids
# The bank supplies are M4 rails across the macro, taken up to the core's
# M5 straps that cross it.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x256 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

# Partition grids
# Each partition brings its supplies up to M6 straps, joined here to the
# top's M7 straps that cross it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rsi_line_group \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
