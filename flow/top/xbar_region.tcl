# ============================================================================
# xbar_region.tcl  Fence for the return crossbar in the west band
# ============================================================================

# Sourced by place.tcl before global placement, with the design loaded.
# Leaves xbar_group and xbar_names for the scan swap, which rebuilds flops.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Port and beat registers
# ----------------------------------------------------------------------------

# Flat synthesis keeps the register names. The hit register is the
# g_steer hit_any flop, and the slice field of in_tag_q is swept.
set port_patterns {u_xbar.in_data_q* u_xbar.in_tag_q* u_xbar.in_valid_q* u_xbar.g_steer*hit_any*
                   u_xbar.grant_d?_q* u_xbar.slice_d?_q*}
set beat_patterns {u_xbar.beat_data_q* u_xbar.beat_tag_q* u_xbar.beat_valid*}
set expected      {u_xbar.in_data_q* 1024 u_xbar.beat_data_q* 1024 u_xbar.g_steer*hit_any* 64
                   u_xbar.beat_valid* 8}

set xbar_names {}
set port_regs  {}
set beat_regs  {}
dict for {pattern count} $expected {
  dict set found $pattern 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern [concat $port_patterns $beat_patterns] {
    if {![string match $pattern $name]} continue
    if {![[$inst getMaster] isSequential]} {
      error "crossbar register $name is not a flop"
    }
    dict set xbar_names $name 1
    if {$pattern in $beat_patterns} {
      lappend beat_regs $inst
    } else {
      dict set port_regs $name 1
    }
    if {[dict exists $found $pattern]} {
      dict incr found $pattern
    }
    break
  }
}
dict for {pattern count} $expected {
  if {[dict get $found $pattern] != $count} {
    error "crossbar: [dict get $found $pattern] registers match $pattern, expected $count"
  }
}

# ----------------------------------------------------------------------------
# Steering cone
# ----------------------------------------------------------------------------

# Every gate between a data or tag beat register's D pin and the port
# registers. The walk must end only on port registers, so a cone that
# reaches a port or any other register is an error. The beat_valid cone is
# left out, since it holds the slice reset's gating.
set pending {}
foreach inst $beat_regs {
  if {![string match u_xbar.beat_valid* [$inst getName]]} {
    lappend pending [$inst findITerm D]
  }
}
set steering {}
while {[llength $pending] > 0} {
  set pending [lassign $pending iterm]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "crossbar: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "crossbar: steering net [$net getName] has no driving cell"
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if {[dict exists $port_regs $name] || [dict exists $steering $name]} continue
  if {[[$inst getMaster] isSequential]} {
    error "crossbar: steering cone reaches register $name"
  }
  dict set steering $name 1
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend pending $input
    }
  }
}
if {[dict size $steering] == 0} {
  error "crossbar: no steering gates found"
}
set xbar_names [dict merge $xbar_names $steering]

# ----------------------------------------------------------------------------
# Translators
# ----------------------------------------------------------------------------

# A translator's link entries, its translation stage and its queue join the
# fence, beside the channel arbiters that take the offers. The link's credit
# count is held in the slice.
# Placed by wire length alone, the entries and the translation stage were
# split across the die, and the link's read (entry valid and stage ready)
# ran out and back in one cycle (-299.4 ps, run T10).
set xlate_regs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match g_xlate* $name] || ![[$inst getMaster] isSequential]} continue
  dict set xbar_names $name 1
  incr xlate_regs
}
if {$xlate_regs == 0} {
  error "crossbar: no translator registers found"
}

# The clk-side copy of the namespace offsets and die bits feeds every
# translator's select, so it joins them. Left to the placer, the select
# stood between the copy in the middle channel and the translators, and
# the namespace bits ran out to it and back in one cycle (-266.9 ps, run
# T10). The pclk registers stay with the APB unit, and only the held
# crossing runs the long way.
set copy_regs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_apb\.(ns_offset|die_bits)\\?\[} $name] || ![[$inst getMaster] isSequential]} continue
  dict set xbar_names $name 1
  incr copy_regs
}
if {$copy_regs != 515} {
  error "crossbar: $copy_regs namespace copy registers, expected 515"
}
puts [format "crossbar fence: %d translator registers, %d namespace copy registers" $xlate_regs $copy_regs]

# ----------------------------------------------------------------------------
# Region
# ----------------------------------------------------------------------------

# Each beat bit ORs one bit of every channel, and the channels' pins follow
# each other down the west edge, so the steering needs about 1,024 upright
# wires at every height of the band. The fence therefore spans the band's
# full height and most of its width, for routing rather than for cell area.
# A strip along the die edge is left for the port buffers and the hold
# buffers of flash_rsp_data, which repair adds outside every group, and a
# strip next to the slices for the rest of the top's west logic.
#
# Wire length leaves the crossbar free in x, since each bit has one net to
# its pin and one to its slice, and since run T10 the placer has packed it
# against the fence's west edge. With a 6 um strip its input registers, the
# input wires and the hold buffers met within 20 um of the pins, and global
# route overflowed there by 69,652 (run T11). At 24 um the crossbar stands
# 25 to 45 um from the pins, and the strip takes the scheduler.
#
# TOP_XBAR_EDGE_STRIP and TOP_XBAR_LOGIC_STRIP (um) set the two strips for
# a trial. In T25 the fence stood 20 to 23% full while the strips beside it
# held 41 to 53% of their area in the router's densest spots.
set edge_strip  24.0
set logic_strip 30.0
if {[info exists ::env(TOP_XBAR_EDGE_STRIP)] && $::env(TOP_XBAR_EDGE_STRIP) ne ""} {
  set edge_strip $::env(TOP_XBAR_EDGE_STRIP)
}
if {[info exists ::env(TOP_XBAR_LOGIC_STRIP)] && $::env(TOP_XBAR_LOGIC_STRIP) ne ""} {
  set logic_strip $::env(TOP_XBAR_LOGIC_STRIP)
}

set west_end [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fse_slice"} {
    set west_end [expr {min($west_end, [[$inst getBBox] xMin])}]
  }
}
set core     [$block getCoreArea]
set site     [[[lindex [$block getRows] 0] getSite] getWidth]
set fence_x1 [expr {[$core xMin] + $site * int(ceil([ord::microns_to_dbu $edge_strip] / double($site)))}]
set fence_x2 [expr {$west_end - $site * int(ceil([ord::microns_to_dbu $logic_strip] / double($site)))}]
set fence_y1 [$core yMin]
set fence_y2 [$core yMax]
if {$fence_x2 - $fence_x1 < [ord::microns_to_dbu 20.0]} {
  error "crossbar: the west band leaves a fence of [ord::dbu_to_microns [expr {$fence_x2 - $fence_x1}]] um"
}

# Flops are counted at the size of their scan twin, which replaces them
# after global placement.
set area 0.0
dict for {name -} $xbar_names {
  set master [[$block findInst $name] getMaster]
  if {[regexp {DFFHQNx(\d)_ASAP7_75t_(\w+)} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Fence
# ----------------------------------------------------------------------------

# The region holds its members in, and no longer keeps other cells out.
# Exclusive, it left the channel arbiters, the scheduler and their repair
# buffers to the 30 um strip beside the slices, whose 10 um bins reached
# 0.89 of their rows after the tree (run T9). The translators now join
# that logic in the west band.
set region [odb::dbRegion_create $block xbar_fence]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $fence_x1 $fence_y1 $fence_x2 $fence_y2
set xbar_group [odb::dbGroup_create $region xbar_fence]
dict for {name -} $xbar_names {
  $xbar_group addInst [$block findInst $name]
}

puts [format "crossbar fence: %d registers, %d steering cells, %.1f um2, (%.3f %.3f) (%.3f %.3f) um" \
  [expr {[dict size $xbar_names] - [dict size $steering]}] [dict size $steering] $area \
  [ord::dbu_to_microns $fence_x1] [ord::dbu_to_microns $fence_y1] \
  [ord::dbu_to_microns $fence_x2] [ord::dbu_to_microns $fence_y2]]
