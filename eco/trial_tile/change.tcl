# Trial change in the tile

# One net in the window and mask centre passes through two spare inverters, which restore its
# polarity, so the function is unchanged. The sink is the data pin of the window or mask register
# nearest to group g03, in the centre east of the notch, within 25 um and with 100 ps of setup slack.
trial_inverter_pair g03 100 25 {u_window.front* back* mask*} eco_trial_tile
