# laypnr's own settings for the top's stages from the clock tree on

# Repair leaves the nets over the slices as they are. Its cures against
# switching neighbours answer no limit of ours, and over four blocks they cost
# buffers by the thousand.
set_signoff_parts -noise_cures 0
