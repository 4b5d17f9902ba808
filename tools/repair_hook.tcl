# The 1.5 GHz grade's top times its drive-code outputs from flat timing's
# reference on estimated wires, where they read 50 to 60 ps short while they
# end met once routed. laypnr's setup repair then takes its worst end to be out
# of reach (RSZ-9960) and stops before the ends that it could close
# (RSZ-9945), such as the trapezoid inputs, which routed 2.2 ps short. With
# -close_reachable it goes on and closes those.
set_opt_config -close_reachable 1
