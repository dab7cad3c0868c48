# Final stage settings of the layout flow

# Fill cells close the rows after detailed routing. Metal density fill is left out, since the kit's density
# rules are not part of the block's sign-off.
export USE_FILL = 0

# the grid's own drop in the final report, fed at every top strap
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0
