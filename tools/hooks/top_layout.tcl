# ---------------------------------------------------------------------------
# top_layout.tcl  Router settings for every layout stage of the top
# ---------------------------------------------------------------------------

# Noise cures buffer nets over the partitions against crosstalk, which no
# limit asks for. At the top they cost about 2,000 buffers, so they are off.
set_signoff_parts -noise_cures 0
