# Top scan flops

source flow/top/setup.tcl
source flow/common.tcl
read_db $build/grid.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Collect the flops by name
# Names are kept rather than handles, because a destroyed instance's slot is
# reused by the next instance created.
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}

# Swap flops for their scan twins
# Every top register gets a scan twin of the same drive and flavour, except
# the first stage of each reset synchronizer. A twin takes the flop's name,
# nets and region. SE goes to scan_en now, SI is stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach name $flops {
  if {[string match *first_stage* $name]} {
    lappend kept $name
    continue
  }
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  set index -1
  if {[regexp {^(DFF[HL]QNx[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> base flavour]} {
    set index [lsearch -exact $scan_pairs $base]
  }
  if {$index < 0 || $index % 2 != 0} {
    utl::error FLW 3 "no scan twin for $master_name"
  }
  set twin [$db findMaster [lindex $scan_pairs [expr {$index + 1}]]_$flavour]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] kept: $kept"

# Connect supplies of the new cells
global_connect
check_supplies

# Save
write_db $build/scan.odb
