# The router's detailed route cures antennas on its own, with cells too; a metal-only fix takes bridges alone
lappend ::detail_route_options -bridge_antennas
puts "Detailed route options: $::detail_route_options"
