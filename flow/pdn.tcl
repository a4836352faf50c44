# ------------------------------------------------------------------
# pdn.tcl
# Power grid on M1 to M7, supply pins on M7
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------

# M6 and M7 hold at most 30% of their tracks. The bumps feed the block
# only where they sit, 40 um apart for each rail, so the drop is mostly
# the current spreading out from under each pad. Each net therefore
# takes a 0.416 um M6 strap every 5.4 um and a 0.544 um M7 strap every
# 5.4 um, about a fifth of each layer's tracks for both nets. The M7
# straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 3.0

# Stacked vias from M1 straight to M5 leave V1 without the M2 end cap
# that the kit's V1.S.3 asks for next to a signal via, so the rails
# are doubled on M2 and the stacks start there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock via arrays between M6 and M7 break the kit's V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The SRAMs' supply pins are M4 bars across the macro, so M5 straps
# run up every macro and join the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeram7_256x32} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
