# rtm_part power grid

# Connect the supplies
# The partition runs on the switched rail VDD_RM. Macros, taps and cells all join it.
add_global_connection -net VDD_RM -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_RM -ground VSS

# Build the core grid
# Rails on M1 and M2 follow the rows, M5 straps run north to south and M6 straps east to west. The M6 straps
# are the partition's supply pins, which the top reaches from M7.
# The rails are thin (about 46 ohm a micron on M2), so a cell's drop is mostly the rail between it and the
# nearest M5 strap. With straps every 5.4 um the partition dropped 0.75% on VDD_RM and 0.91% on VSS at
# sign-off, against its share of 0.4%. M5 every 2.16 um and M6 every 2.97 um take about 14% and 31% of
# those layers' tracks.
# Wide M6 straps keep the top's drop down, because the top's analysis feeds each partition's current in through
# these pins and most of its drop on VDD_RM and VSS lay in them. With 0.288 um straps every 2.7 um the top's
# VDD_RM drop was 2.03%, over its 2.0%. Straps of 0.416 um every 2.7 um took 34% of M6 and left global routing
# 16 tracks short, so the pitch is 2.97 um.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 2.97 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Build a closer grid over the thermal map's memory
# Its M4 supply stripes are twice as far apart as the trackers', so at their strap pitch its 6.8 mW under the
# workload dropped 3.5 mV at sign-off against 1.9 mV for each tracker. Straps every 1.08 um double its M4 to
# M5 connections, which halved its drop in the flow's own analysis.
define_pdn_grid -name thermal_map -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid thermal_map -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid thermal_map -layers {M4 M5}
add_pdn_connect -grid thermal_map -layers {M5 M6}

# Build a grid over each other macro
# The macros' supply pins are M4 stripes. Closer M5 straps cross every macro and join them to the core's M6.
# The grid's halo is narrower than the rows' cut, so that the core straps still reach the rails beside a macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
