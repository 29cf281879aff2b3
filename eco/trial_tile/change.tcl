# Trial change in the tile

# One net in the window and mask centre passes through two spare inverters, which restore its
# polarity, so the function is unchanged.

# Spare group in the window and mask centre, to be set on the spare base
set group g03

# Pick the sink: the flop data pin nearest to the group with 100 ps of setup slack
set sink [trial_sink spare_${group}_inv0 100]
set net [get_nets -of_objects [get_pins $sink]]
set tie [get_nets -of_objects [get_pins spare_${group}_inv0/A]]

# Free the spare inputs from the group's tie net
disconnect_pin $tie spare_${group}_inv0/A
disconnect_pin $tie spare_${group}_inv1/A

# Pass the net through the pair
disconnect_pin $net $sink
connect_pin $net spare_${group}_inv0/A
create_net eco_trial_tile_inverted
connect_pin eco_trial_tile_inverted spare_${group}_inv0/Y
connect_pin eco_trial_tile_inverted spare_${group}_inv1/A
create_net eco_trial_tile_restored
connect_pin eco_trial_tile_restored spare_${group}_inv1/Y
connect_pin eco_trial_tile_restored $sink
