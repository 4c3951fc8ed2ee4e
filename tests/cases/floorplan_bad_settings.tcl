# Wrong floorplan settings for the floorplan check's own failure test
set core_utilization 0.60
set sram_orientation MX
