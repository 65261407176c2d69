# OUTLINE
# The core stays that of RTL 2327c74's synthesis at 52% and 2:1, the outline of final-slew-d70a. Later RTL keeps it,
# so a change of a few cells does not move the die and every macro and pin with it.
set utilization 0.52
set aspect_ratio 2.0
set core_width 281.124
set core_height 140.670
set core_margin 2.16

# MACROS
set macro_halo 2.0
set macro_channel 16.0
set channel_mouth 12.0
# The upper bank of a stack keeps its lowest M4 pin 48 nm above its own edge, too close to the lower bank's
# obstruction when the two abut.
set macro_stack_gap 0.96

# POWER DOMAIN W
set domain_east_strip 24.0
set domain_side_margin 8.0
set domain_row_gap 1.08
set domain_utilization 0.52

# TAPS
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

# M7 RESERVED BANDS
set band_period 24.0
set band_width 8.0
set band_offset 8.0

# BUMPS
set bump_pitch 50.0
set bump_pad 16.0
set bump_w_sites 4

# PINS
set pin_pitch_max 1.0
set pin_length 0.4

# POWER GRID
set m7_width 0.544
# Two VDD and VSS pairs in each gap between bands, as offsets of the VDD and the VSS strap from the gap's centre
set m7_pairs {{-3.0 3.0} {6.0 -6.5}}
set m8_width 1.96
set m8_pitch 6.0
set m9_width 3.9
set m9_pitch 10.0

# GRID-ONLY IR ANALYSIS
set ir_supply 0.70
set ir_logic_mw 25.0
