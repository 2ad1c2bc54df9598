# One scan chain of two flops joined through a single inverter, which would flip the chain's
# polarity if the order step bypassed it. The step must stop with FLW-0982. Run it from the
# project's root in the place-and-route program named in tools/README.rst.
set platform /opt/orfs/flow/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
source flow/common/scan_reorder.tcl

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip scan_case]
$block setDefUnits 1000

proc add_port {block name direction} {
  set net [odb::dbNet_create $block $name]
  set port [odb::dbBTerm_create $net $name]
  $port setIoType $direction
  return $net
}

proc add_cell {block master name} {
  odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
}

set scan_in [add_port $block scan_in\[0\] INPUT]
set scan_out [add_port $block scan_out\[0\] OUTPUT]
set input_buffer [add_cell $block BUFx2_ASAP7_75t_L scan_in_buffer_0]
set first [add_cell $block SDFHx1_ASAP7_75t_L first]
set inverter [add_cell $block INVx1_ASAP7_75t_L inverter]
set second [add_cell $block SDFHx1_ASAP7_75t_L second]
set output_buffer [add_cell $block BUFx2_ASAP7_75t_L scan_out_buffer_0]

set nets {}
foreach name {head first_qn inverted second_qn} {
  dict set nets $name [odb::dbNet_create $block $name]
}
[$input_buffer findITerm A] connect $scan_in
[$input_buffer findITerm Y] connect [dict get $nets head]
[$first findITerm SI] connect [dict get $nets head]
[$first findITerm QN] connect [dict get $nets first_qn]
[$inverter findITerm A] connect [dict get $nets first_qn]
[$inverter findITerm Y] connect [dict get $nets inverted]
[$second findITerm SI] connect [dict get $nets inverted]
[$second findITerm QN] connect [dict get $nets second_qn]
[$output_buffer findITerm A] connect [dict get $nets second_qn]
[$output_buffer findITerm Y] connect $scan_out

scan_segments $block
puts "scan order case: no error, the inverter was not caught"
exit 1
