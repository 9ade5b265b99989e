# Supply connectivity

# Stop here if any shape, macro pins included, is cut off from the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
