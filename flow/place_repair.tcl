# setup repair ahead of legalization, so the tree is built on a placement
# that meets or nearly meets the clock
repair_timing_helper -setup -skip_last_gasp
