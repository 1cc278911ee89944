# one flop of lane 1 loses its scan enable, so it captures its functional input while the chain
# shifts; the trace still finds every chain whole, and the shift simulation must fail
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [string match u_lane1.* [$inst getName]]} {
    puts "scan enable removed at [$inst getName]"
    [$inst findITerm SE] disconnect
    break
  }
}
