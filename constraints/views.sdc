# Functional mode for the Liberty views, without the neighbour's driver

# write_timing_model adds the driving cell's delay to every arc, the clock
# pin's too, and the top then counts it again with its own driver. We read
# func.sdc with set_driving_cell turned into a no-op to avoid that.
proc set_driving_cell {args} {}
source constraints/func.sdc
rename set_driving_cell {}
namespace import ::sta::set_driving_cell
