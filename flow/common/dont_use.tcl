# Cells kept out of repair

# Bar the same cells as the other placement steps, which the flow's timing
# repair after placement leaves out.
set_dont_use $::env(DONT_USE_CELLS)
