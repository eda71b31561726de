# Functional mode of the 1 GHz grade (times in ps, loads in fF)
# The core clock runs at 1000 ps, and every other line is the 800 MHz grade's.
set core_period 1000
source constraints/qdu_func.sdc
