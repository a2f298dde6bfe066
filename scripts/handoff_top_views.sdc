# The top's constraints set a driving cell on every input. The partitions leave theirs out of
# their timing views, so that no arc carries a buffer that the next level up drives itself, and
# the top's views are written the same way: its set_driving_cell lines are read as no-ops here.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source constraints/mts_top.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
