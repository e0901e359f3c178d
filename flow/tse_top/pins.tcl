source flow/port_pins.tcl

dac_lanes
pin clk_tx $centre 0.192

# north edge: controls at the centre, AHB-Lite to the west, the streams to the east
row [bits hclk hresetn tx_resetn pwr_tx_req pwr_tx_good irq test_mode scan_en] [expr {$centre - 3 * $pitch}] $pitch
row [bits {ahb_hsel} {ahb_haddr 16} {ahb_htrans 2} {ahb_hwrite} {ahb_hsize 3} {ahb_hburst 3} {ahb_hprot 4} \
  {ahb_hwdata 32} {ahb_hready} {ahb_hrdata 32} {ahb_hreadyout} {ahb_hresp}] [expr {$centre - 6}] -$pitch
row [bits {mac_tdata 32} {mac_tvalid} {mac_tlast} {mac_tready} {sts_tdata 64} {sts_tvalid} {sts_tlast} {sts_tready}] \
  [expr {$centre + 6}] $pitch

# scan: each tile's chains over its middle, the top's own beside the controls
for {set chain 0} {$chain < 8} {incr chain} {
  set box [[$block findInst u_tile$chain] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns - 4 * $pitch}]
  for {set index [expr {4 * $chain}]} {$index < 4 * $chain + 4} {incr index} {
    row [list "scan_in\[$index\]" "scan_out\[$index\]"] $x $pitch
    set x [expr {$x + 2 * $pitch}]
  }
}
set top_chains {}
foreach index {32 33 34 35} {
  lappend top_chains "scan_in\[$index\]" "scan_out\[$index\]"
}
row $top_chains [expr {$centre + 1.2}] $pitch
