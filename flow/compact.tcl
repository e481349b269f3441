# Crete-SLL compact outline (release 1.6): the settings that differ from flow/settings.tcl.
# The derivation is in the specification, section Compact outline.

# Outline: the smallest 3:2 die on the site and row grids whose placement rows hold the
# standard cells of release 1.4's sign-off at 60% at most. Core 1794.24 x 1186.92 um
# (3,738 sites, 314 rows), die 1814.40 x 1209.60 um (width over height 1.5000),
# 2,194,698 um2, within the ceiling of four fifths of the earlier die.
set frozen_core {1794.24 1186.92}
set max_die_area 2284517
set target_utilization 0.71
set place_density 0.60

# Arrangement: banks flush west and east as before; the event buffer and the chain table
# flush with the north edge, pins down, with the north pins in the gap between them, so
# that the nets between the north band and the centre column pass between the upper
# banks instead of through the gap between the 1P SRAMs. The controller band holds the
# four bank controllers at about 60% of its rows.
set one_port_row north_edge
set north_pin_span gap
set controller_band_share 0.36
set side_margin_blockage 1

