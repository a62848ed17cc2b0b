# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# Swap every flop for its scan twin
# The kit's scan flops have only QN, so a flop with a Q output gets an
# inverter behind its scan twin. None has an asynchronous reset.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])(QN?)x(\d)_ASAP7_75t_(\w+)$} $master_name -> edge output drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDF* $master_name] && ![string match ICG* $master_name]} {
      error "$name ($master_name) has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  if {$output eq "QN"} {
    if {[dict exists $nets QN]} {
      [$scan_inst findITerm QN] connect [dict get $nets QN]
    }
  } elseif {[dict exists $nets Q]} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_scan_inv]
    set qn_net [odb::dbNet_create $block ${name}_scan_qn]
    [$scan_inst findITerm QN] connect $qn_net
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}
global_connect
puts "swapped $swapped flops for scan flops, $inverted of them with an inverter"

save_stage 3_scan_swap
