# ===========================================================================
# pdn.tcl : partition power grid, rails to M6 pins
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------------

# M1 and M2 rails on every row, M5 and M6 straps over the whole block and
# over the macros. The M6 straps are the block's supply pins for the top's
# M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the whole macro. The core grid's
# M5 straps cross them and drop vias onto every bar.
#
# The register files are 6.08 um wide, so the core grid's 5.4 um pitch
# left one M5 strap of each net across them, and the sign-off drop analysis
# of run r04 read 3.1% at the history register files against 0.55% at the
# SRAMs. Their own grid puts M5 straps at 1.08 um over them, six of each net
# across a history register file, each joined to the M4 bars below and the
# M6 straps above.
define_pdn_grid -name regfiles -voltage_domains CORE -macro \
    -cells {fakeregfile_32x46 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
