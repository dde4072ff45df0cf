# Outline of releases 1.0 to 1.2
# Core 2370.24 x 1689.66 um (4938 sites, 447 rows), 1.4:1; the margin holds
# the supply ring. The size is derived in the physical design section.
export DIE_AREA = 0 0 2410.56 1735.02
export CORE_AREA = 20.16 22.68 2390.40 1712.34

# Both trajectory banks lie flat in the north and south macro rows.
export TRAJECTORY_BANKS = flat

# Placement
export PLACE_DENSITY = 0.68
export GUIDE_DENSITY = 0.6

# The projection stage's T0 write registers are placed freely, since T0 stands
# beside the QP unit.
export T0_WRITE_GUIDE = none

# Revision B
# Clock nets that may take an early leaf of a revision-B flop or bound
# register, by the drive of the buffer or inverter that drives them
export EARLY_LEAF_DRIVES = 4 8 16
export EARLY_LEAF_CELLS = buf
export EARLY_LEAF_WINDOW = 0.4

# Each cone register of revision B takes the branch of the stage reset that is
# nearest its spare flop.
export RESET_BRANCH = nearest
