# ---------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to M7 supply pins
# ---------------------------------------------------------------------------

set stage_input 2_floorplan
source flow/setup.tcl

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# M7 carries the block's supply pins, and M8 and M9 stay free for the SoC grid.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays put cuts 34 nm apart where the deck asks for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# ---------------------------------------------------------------- macro grid
# Each fakeram has its supply pins as M4 bars across its width, so M5 straps run over every macro.
define_pdn_grid -name macros -macro -default -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $strap_m5_width -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
