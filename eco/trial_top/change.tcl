# Trial change in the die

# One net in the spine passes through two spare inverters, which restore its polarity, so the
# function is unchanged. The sink is the data pin of the spine register nearest to group g03,
# beside the reset register of u_tile3, within 25 um and with 100 ps of setup slack. Every
# register of the top stands in the spine, so any of them serves.
trial_inverter_pair g03 100 25 {*} eco_trial_top
