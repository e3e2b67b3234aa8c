# ===========================================================================
# pdn.tcl : top power grid, rails to M9 pins
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Top grid
# ---------------------------------------------------------------------------

# Rails and M5/M6 straps as in the partition serve the column, the strips
# and the channels. M7 runs over the whole die and lands on the partitions'
# M6 straps. M8 and M9 carry the supply along and across the die, and the
# M9 straps are the block's supply pins.
#
# Each partition draws about 74 mA through the M7 straps above it. At a
# 10.8 um M7 pitch and a 21.6 um M8 and M9 pitch, sign-off read 3.19% of
# static drop at the partitions' centres (run r06), so M7 stands at 2.7 um
# and M8 and M9 at 10.8 um.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7  -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 0.4   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 0.4   -pitch 10.8 -offset 4.0

# pdngen's default V6 and V8 arrays break the deck's cut spacing, so both
# get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

# The M6 straps of each partition are its supply pins. Only the vias to
# the top's M7 straps are added over it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells eq_part \
    -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
