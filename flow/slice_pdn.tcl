add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, upright M5 straps, and M6 straps between the bands that are the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
foreach offset $::m6_straps {
  add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $height -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins run across the macros on M4 and are met by M5 straps over each
define_pdn_grid -name rams -macro -cells {fakeram_256x128} -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid rams -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

# the static analysis feeds the descriptor SRAM at its centre on each M4 rail: straps at a quarter of the
# ring pitch bring a strap within 0.27 um of it (0.84% drop there at the ring pitch, 0.40% at this one)
define_pdn_grid -name descriptor -macro -cells {fakeram7_64x28} -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid descriptor -layer M5 -width 0.12 -pitch 0.54 -offset 0.27
add_pdn_connect -grid descriptor -layers {M4 M5}
add_pdn_connect -grid descriptor -layers {M5 M6}

pdngen

# the supply pins are the M6 straps alone, not every strap or rail end at the edge
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6" && [$box getDX] == [[$block getDieArea] dx]} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  foreach box $boxes { odb::dbBox_create $pin [[ord::get_db_tech] findLayer M6] {*}$box }
  $pin setPlacementStatus FIRM
}
fail_on_open_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
