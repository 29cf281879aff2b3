# Trial change in the die

# One net in the spine passes through two spare inverters, which restore its polarity, so the
# function is unchanged. The sink is the data pin of the spine register nearest to group g03,
# beside the reset register of u_tile3, with 100 ps of setup slack.
trial_inverter_pair g03 100 {u_figure_spine.* tile_fig_data*} eco_trial_top
