read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]

# OLD GRID
# The supplies lose their special wires and block pins, and pdngen builds the trial grid on
# the same placement.
foreach name {VDD VDD_RX VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  }
}

# TRIAL GRID AND BUMPS
source $::env(TRIAL_PDN)
pdngen
set ::env(BUMP_SOURCES_FILE) [file join [pwd] bumps.toml]
source $::env(TRIAL_BUMPS)
write_db trial.odb
