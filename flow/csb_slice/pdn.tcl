# Slice power grid (ORFS PDN_TCL)

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# Rails on M1 and M2 follow the rows; M5 and M6 straps carry the supply across
# the slice. The M6 straps are the block's supply pins, so the top can drop its
# own M7 straps onto them anywhere over the slice.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files
# Their VDD and VSS are horizontal M4 stripes under the M1 to M4 obstruction.
# The core grid's M5 straps pass over them and drop vias onto every stripe.
# The grid takes no halo, because rows reach within 0.27 um of a macro (the row
# halo) and their rails would be left unfed there (PDN-0179 under the FIFO).
# The core straps are 5.4 um apart, and at sign-off the FIFO, fed half-way
# between two of them, dropped 15.3 mV (2.2%) against 5.5 mV anywhere else.
# The macro grid therefore adds M5 straps at a fifth of the core pitch over
# every register file.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeregfile_32x46} -orient R0 -halo {0 0 0 0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
