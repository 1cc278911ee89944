# every flop becomes its scan twin in place, keeping its name and connections; the chains are stitched
# after global placement, when the flops have locations
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    if {[string match DFF* [$master getName]]} {
      utl::error FLW 910 "[$inst getName] is a [$master getName], which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}
utl::info FLW 912 "$swapped flops swapped for scan flops"
