# ============================================================================
# scan_swap.tcl  Replace plain flops by SDFH scan flops
# ============================================================================

set build $::env(SLICE_BUILD)
read_db $build/3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# Reset synchronizer flops are DFFASRHQN and never match below. The first
# stage of a two-flop synchronizer is kept off the chains by name.
set scan_exclude {*.meta\[*\]$* *.meta$*}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced by SDFH, $kept kept off the chains"
global_connect
write_db $build/4_scan.odb
