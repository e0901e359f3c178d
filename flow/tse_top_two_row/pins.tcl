source flow/port_pins.tcl
source flow/tse_top/rows.tcl

dac_lanes
pin clk_tx $centre 0.192

# a tile's scan ports, in and out by chain
proc tile_scan {chains} {
  set names {}
  foreach chain $chains {
    for {set index [expr {4 * $chain}]} {$index < 4 * $chain + 4} {incr index} {
      lappend names "scan_in\[$index\]" "scan_out\[$index\]"
    }
  }
  return $names
}

# Both side edges carry their ports inside the strip's span, centred on it:
# the south row's scan ports nearest the south row, the north row's nearest
# the north row, and the interfaces between them.
lassign [strip_span] strip_bottom strip_top
set middle [expr {($strip_bottom + $strip_top) / 2.0 / $microns}]

set west [concat [tile_scan {0 1}] [bits scan_en test_mode] \
  [list "scan_in\[32\]" "scan_out\[32\]" "scan_in\[33\]" "scan_out\[33\]"] \
  [bits hclk hresetn tx_resetn pwr_tx_req pwr_tx_good irq] \
  [bits {ahb_hsel} {ahb_haddr 16} {ahb_htrans 2} {ahb_hwrite} {ahb_hsize 3} {ahb_hburst 3} {ahb_hprot 4} \
    {ahb_hwdata 32} {ahb_hready} {ahb_hrdata 32} {ahb_hreadyout} {ahb_hresp}] \
  [tile_scan {4 5}]]
column $west west [expr {$middle - ([llength $west] - 1) * $pitch / 2}] $pitch

set east [concat [tile_scan {2 3}] \
  [list "scan_in\[34\]" "scan_out\[34\]" "scan_in\[35\]" "scan_out\[35\]"] \
  [bits {mac_tdata 32} {mac_tvalid} {mac_tlast} {mac_tready} {sts_tdata 64} {sts_tvalid} {sts_tlast} {sts_tready}] \
  [tile_scan {6 7}]]
column $east east [expr {$middle - ([llength $east] - 1) * $pitch / 2}] $pitch
