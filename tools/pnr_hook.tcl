# laypnr's repairs also buffer nets against crosstalk, which no limit of this block asks for.
set_signoff_parts -noise_cures 0

# Each die is fixed and a third of its rows are free, so repair may spend area for slack.
set_opt_config -area_per_period 20
