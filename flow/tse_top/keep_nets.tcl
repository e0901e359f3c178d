# Repair after the tree may clone the gate that drives the clamp enable,
# and a clone would leave the sample clamps behind a net that the UPF does not
# name. The enable's driver and root net are therefore kept as they are.
source flow/tse_top/nets.tcl

lassign [clamp_enable [ord::get_db_block]] enable clamp
set driver [[net_driver $enable] getInst]
$driver setDoNotTouch 1
$enable setDoNotTouch 1
puts "clamp enable: [$enable getName] and its driver [$driver getName] kept through repair"
