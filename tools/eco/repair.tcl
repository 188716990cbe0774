# Repair settings of the layout tool for the ECO

# Every start cell is held, so the repair may only add cells and size the patch's own. Its default price of area
# ends it while the new paths still miss; a higher price and the closing of ends within reach go further.
set_opt_config -area_per_period 30 -close_reachable 1
