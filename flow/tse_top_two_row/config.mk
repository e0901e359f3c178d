# The two-row derivative: the 5:1 top's flow and settings, with four tiles
# along the south edge and four mirrored along the north, the strip between
# them and its own pins.
include flow/tse_top/config.mk

export DESIGN_NICKNAME = tse_top_two_row

# the SRAM pairs over the channels either side of the centre one
export TOP_ROWS = 2
export SRAM_OFFSET = 1
export TOP_PINS_TCL = flow/tse_top_two_row/pins.tcl

# hresetn on the west edge gates mac_tready and sts_tready on the east edge,
# 331 um of path within 175 ps of hclk's period
export ECO_PORTS = mac_tready sts_tready
