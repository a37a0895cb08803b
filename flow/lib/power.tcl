# ===========================================================================
# power.tcl              power grid stage
# ===========================================================================

source flow/lib/common.tcl

load_stage scan_swap

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Entries of power_connections may carry a cut pitch for via arrays whose
# default spacing breaks the kit's rules above M6.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
foreach strap $power_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core_grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connection $power_connections {
  lassign $connection lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core_grid -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core_grid -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------
if {[info exists macro_power_connections]} {
  define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_power_cells -orient {R0 MX}
  foreach connection $macro_power_connections {
    lassign $connection lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid macro_grid -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid macro_grid -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

pdngen

check_supplies
save_stage power
report_stage power 0
