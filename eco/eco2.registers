# Registers of ECO 2, with * for any text. Each lane's settled flag is new,
# and the hold flags take it and the all-trained term at their set cones.
lane_settled_q[*]
held_q[*]

# The lanes' trained outputs are read after the hold buffers of the trained
# input registers' cones, and the all-trained term is taken from the
# settling count's restart where it is there
tap trained_q[*]
tap settle_count[*]
