# =============================================================================
# scan_swap.tcl : plain flops to the kit's scan flops
# =============================================================================

source flow/setup.tcl
load_stage 01_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# The swap is made in the database because the kit's scan_replace crashes
# once a grid exists. Until the chains are stitched each scan input takes the
# flop's own output, so that no pin is left untimed.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set index [lsearch -exact $scan_pairs $master_name]
  if {$index < 0 || $index % 2 == 1} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match "*${pattern}*" $name]} { set excluded 1 }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set scan_master [$db findMaster [lindex $scan_pairs [expr {$index + 1}]]]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect [[$scan_inst findITerm Q] getNet]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept kept"

save_stage 02_scan
