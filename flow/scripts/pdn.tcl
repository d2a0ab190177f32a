# Power grid

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal5 straps run over the SRAMs only. Over the rows they would block the rails' stacked vias
# to TopMetal1 (PDN-0179), and the southern band needs Metal5 for the pass-through bus.
# The TopMetal1 straps are sized for the 3% static drop budget (32 mV at 1.08 V). Fed only at
# its two ends, a 3 um strap every 75.6 um drops about 3 mV at 80 mW, and the Metal1 rails
# between straps add well under 1 mV.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 3.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps every 40 um from 20 um cross VDD! (lower 47 um of the SRAM), VDDARRAY! (upper
# 84 um) and VSS! in either row orientation.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 2.0 -pitch 40.0 -offset 20.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
