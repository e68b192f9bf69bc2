# RELEASE 1.2: THE TOP'S NEXT BASE
# The top is laid out again from its floorplan with the 1.1 function, a planned clock trunk and spare
# cells. The partition and its views are those of the released build. The layout stages take the
# variant's own scripts from flow/top12 where they stand there.
TOP12 := build/top12
TOP12_TOP := $(TOP12)/jtr_top

# SOURCES


# SYNTHESIS


# LAYOUT


# SPARE CELLS
include spares.mk


# CLOCK FIGURES


# CHECKS OF THE ROUTED TOP


# SIGN-OFF
