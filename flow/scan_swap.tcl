# Swap every flop for its scan twin, SE on scan_en, SI left open for the stitch

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 931 "scan_swap.tcl: no scan_en net"
}

# The scan twin has SE and SI besides CLK, D and QN, so the master can't be
# swapped in place. A new instance takes over the pins and then the name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    if {[regexp {^DFF} $master_name]} {
      utl::error FLW 932 "scan_swap.tcl: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$twin == "NULL"} {
    utl::error FLW 933 "scan_swap.tcl: no scan twin for $master_name"
  }

  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# Clock gates stay transparent during shift.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] != $scan_enable} {
      utl::error FLW 934 "scan_swap.tcl: clock gate [$inst getName] has SE off scan_en"
    }
    incr gates
  }
}

utl::info FLW 935 "scan_swap.tcl: $swapped flops swapped, $gates clock gates on scan_en"
