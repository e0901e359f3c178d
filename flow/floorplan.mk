# floorplan figures of both levels, in um
export TILE_UTILIZATION = 0.68
export TILE_EXTRA_AREA = 0.04
export TILE_MARGIN = 1.08
export TOP_MARGIN = 2.16
export TOP_ASPECT = 5
export CHANNEL_WIDTH = 9.936
export SOUTH_BAND = 5.4
export NORTH_STRIP = 48
export SRAM_COLUMN = 20.304
