# laypnr's repairs also buffer nets against crosstalk, which no limit of this block asks for.
set_signoff_parts -noise_cures 0
