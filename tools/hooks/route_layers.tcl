# Trunk nets on the trunk layers, through global and detailed routing
set_net_routing -layers [join $::clock_trunk_layers -] [trunk_net_names]
puts "Trunk layers [join $::clock_trunk_layers -] asked for [llength [trunk_net_names]] nets"
