# Outline of the compact derivative
# Die 2340.00 x 1678.32 um inside the slot of 2340 x 1680 um (4875 sites by
# 444 rows), core 2299.68 x 1632.96 um (4791 sites, 432 rows) at the margins
# of the release outline. The plan derives it.
export DIE_AREA = 0 0 2340.00 1678.32
export CORE_AREA = 20.16 22.68 2319.84 1655.64

# A row no longer holds five flat banks and the north pin channel, so the
# trajectory banks stand turned at the two ends of the centre column.
export TRAJECTORY_BANKS = turned

# Placement
# The guides take the mean density of the rows. Trials of regions for the port
# registers below T0 and for the model evaluator's sequencer beside T1 routed
# worse than the free placement, so the centre column has none.
export PLACE_DENSITY = 0.74
export GUIDE_DENSITY = mean

# T0 stands at the far end of the centre column from the QP unit, so the
# projection stage's T0 write registers get a region beside the clamp that
# feeds them, placed from the first global placement (run r22).
export T0_WRITE_GUIDE = clamp

# Revision B
# The early-leaf settings of release 1.2. Trials of earlier leaves for the
# revision-B flops (drive-2 and inverter nets, a window of 0.45 ns) and of the
# earliest reset branch made the base's own setup worse (run r21). The cone's
# registers take their reset through spare drive-4 buffers (run r22).
export EARLY_LEAF_DRIVES = 4 8 16
export EARLY_LEAF_CELLS = buf
export EARLY_LEAF_WINDOW = 0.4
export RESET_BRANCH = buffered
