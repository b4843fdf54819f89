# The router simulates the linked netlist from a dump of the ports and leaves
# the activity of every pin for report_power. Outputs without a function (the
# SRAMs' read data) toggle at random, 0.1 times a cycle.
proc activity_from_ports {dump scope} {
  report_power_profile -input_vcd $dump -scope $scope
}
