# REPAIR EFFORT
# laypnr's high effort adds setup repair rounds and places new logic again.
# The tracker's paths from the slices' outputs are 20 cells deep. After the
# clock tree they missed by 85 ps at normal effort and by 20 ps at high.
set_effort high
