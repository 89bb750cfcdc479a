# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 921 "scan_swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Swap every plain rising-edge flop for the scan flop of its drive and threshold voltage
# SDFH has QN alone, like DFFHQN, so the stored value keeps its polarity. Each scan input is looped to its
# own flop's output until the chains are stitched by place, which keeps every input driven and loads each
# output as a chain will.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    if {[string match DFF* $master_name]} {
      incr kept
      puts "scan_swap: [$inst getName] keeps $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "scan_swap: SDFHx${drive}_ASAP7_75t_$flavour is not in the libraries"
  }

  # Rebuild the flop under its own name, since the scan master has two more pins than the plain one
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_loop"]
  }
  [$inst findITerm CLK] connect $clock
  [$inst findITerm D] connect $data
  [$inst findITerm QN] connect $output
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $output
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept left plain"
if {$kept > 0} {
  utl::error FLW 924 "scan_swap: $kept flops have no scan twin"
}
