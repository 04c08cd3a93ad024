# huila_sre constraints for the timing views

# The Liberty views describe the block from its own pins, and the top level
# brings its own drivers. Read the implementation constraints, which leave
# scan_en and mbist_mode free so that every mode's arcs are kept, with
# set_driving_cell turned into a no-op while they are read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source constraints/huila_sre_flow.sdc
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
