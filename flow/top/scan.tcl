# ============================================================================
# scan.tcl  Scan flop swap and stitching of the top's chains
# ============================================================================

# Sourced by place.tcl after global placement, with the design, the libraries
# and the functional constraints loaded.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Chain assignment
# ----------------------------------------------------------------------------

# Chains 32 to 34 take the top's clk flops and chain 35 its pclk flops. Only
# plain rising-edge flops (DFFHQN) are scanned, so the TAP and reset
# synchronizer flops, which have asynchronous clears, stay off the chains.
proc scan_candidates {clock} {
  set names {}
  foreach cell [all_registers -cells -rise_clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match DFFHQNx* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

set clk_flops  [scan_candidates clk]
set pclk_flops [scan_candidates pclk]
puts "scan: [llength $clk_flops] clk flops, [llength $pclk_flops] pclk flops"

# ----------------------------------------------------------------------------
# Swap to scan flops
# ----------------------------------------------------------------------------

# SDFHxN has the same D, CLK and QN as DFFHQNxN plus SE and SI. odb can't
# swap masters with different pins, so each flop is rebuilt in place under
# its own name.
set scan_enable [[$block findBTerm scan_en] getNet]

foreach name [concat $clk_flops $pclk_flops] {
  set old [$block findInst $name]
  regexp {DFFHQNx(\d)_ASAP7_75t_(\w+)} [[$old getMaster] getName] -> drive vt
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set new [odb::dbInst_create $block $master ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$old findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SE] connect $scan_enable
  lassign [$old getLocation] x y
  $new setOrient [$old getOrient]
  $new setLocation $x $y
  $new setPlacementStatus PLACED
  odb::dbInst_destroy $old
  $new rename $name
}

# ----------------------------------------------------------------------------
# Order by placement
# ----------------------------------------------------------------------------

# A serpentine over 30 um columns, so each link is short. A chain must not
# end on a synchronizer's first stage, which would leave its metastable
# output on a scan port.
proc serpentine {names} {
  set keyed {}
  foreach name $names {
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    set column [expr {$x / 30000}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $name]
  }
  # lsort is stable, so the outer sort (by column) is the primary key
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc keep_off_end {names} {
  set last [lindex $names end]
  if {[llength $names] > 1 && [string match *meta* $last]} {
    set names [lreplace $names end-1 end $last [lindex $names end-1]]
  }
  return $names
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# scan_out of the top's chains is tied low in the RTL. The port moves onto
# the last flop's QN net, and the tie cell goes once it drives nothing.
proc stitch {chain names} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_scan_qn]
      [$inst findITerm QN] connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port connect $previous
  set loads 0
  foreach iterm [$tied getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  puts [format "scan chain %d: %d flops" $chain [llength $names]]
}

set ordered [serpentine $clk_flops]
set length  [expr {int(ceil([llength $ordered] / 3.0))}]
for {set part 0} {$part < 3} {incr part} {
  set first [expr {$part * $length}]
  set names [lrange $ordered $first [expr {$first + $length - 1}]]
  stitch [expr {32 + $part}] [keep_off_end $names]
}
stitch 35 [keep_off_end [serpentine $pclk_flops]]
