# Supply check of the placed design

source flow/setup.tcl
read_db $build/place.odb

# Check one supply net for shapes and cells left unconnected
check_power_grid -net $::env(SUPPLY_NET)
puts "check_supply: $::env(SUPPLY_NET) connected"
