# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and straps, with the mesh on M8 and M9 and the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M8 and M9 carry no signals, so they are filled as far as the 1 um spacing of long wide wires allows.
# A VDD M8 strap runs under every row of feed points (die y = 25 + 40k), and the M9 pitch of 7.2 um
# puts a strap of the right net under every feed column (VSS at x = 6.16 + 21.6k, VDD 10.8 um east).
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 5.34
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays break the cut spacing of V6 and V8, so both stacks get a wider cut pitch.
# Four rows of cuts keep each M6 landing of the M5-to-M8 stack within the 640 nm maximum width.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories: their M4 rails are strapped on M5 and stacked up to M8, with nothing on M6 over them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_32x46} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.4
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4 -max_columns 4
