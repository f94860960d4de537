# Wight-DPD timing constants

FRAME = 1024
MEMORY_DEPTH = 3

# Forward path
INPUT_TO_OUTPUT = 11
DRIVE_TO_OUTPUT = INPUT_TO_OUTPUT + 1
INPUT_TO_PRODUCTS = 6

# Adaptation
T_PASS = 2072
T_LOAD = 185
T_TRI = 2308
T_BACK = 694
T_SOLVE = T_LOAD + T_TRI + T_BACK

# The update writes the shadow bank in the last cycles of T_BACK
T_UPDATE = 20

# The singular test runs when the last pivot is known, so a singular solve
# ends in the last cycle of the triangularization.
T_SINGULAR = T_LOAD + T_TRI

T_CLEAR = MEMORY_DEPTH * 3 * (MEMORY_DEPTH * 3 + 1) + 4
T_ABORT = 8

# Bracket the APB crossing as start delay, latency to the core and access
# time, in core cycles. Generated cases must give the same results at both ends.
APB_FAST = (0, 4, 25)
APB_SLOW = (150, 20, 60)
APB_TIMED_SLACK = 200
