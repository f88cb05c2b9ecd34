# NO NOISE CURES
# Without a sign-off aim, laypnr's repairs still buffer the nets into and
# over hardened blocks against noise from switching neighbours, which no
# limit of the sign-off asks for. At the top that put 7,300 buffers on the
# nets of the partitions at global route and raised its overflow from 4 to
# 16 tracks. The setting is kept in the database for the later steps.
set_signoff_parts -noise_cures 0

# REPAIR EFFORT
source [file join [file dirname [info script]] repair_effort_top.tcl]
