# Supply connections

# Connect the new cells' supplies
global_connect
puts "Connect: supply pins of new cells connected"
