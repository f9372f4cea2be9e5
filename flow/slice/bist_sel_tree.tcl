# ============================================================================
# bist_sel_tree.tcl  Placed buffer tree for the MBIST select
# ============================================================================

# The MBIST select register drives about 270 gates of the macro input
# muxes in the logic column. Synthesis and repair gave it a chain of four
# BUFx2 and BUFx3 levels with ten loads each, 394 ps from its clock pin to
# the mux gates at SS, and its paths into the macros' address pins missed
# setup by 90.3 ps after routing (S14r). The synthesized buffers are
# removed, and a tree is built by location as for scan_mode. Its paths are
# timed, so it is rebuilt before the repair, which can still resize its
# cells' loads; the tree's buffers are kept from removal.

set block [ord::get_db_block]
set db    [ord::get_db]

source $::env(FLOW_ROOT)/flow/slice/placed_tree.tcl

set select_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_bist.bist_sel$*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend select_flops $inst
  }
}
if {[llength $select_flops] != 1} {
  error "bist_sel tree: [llength $select_flops] registers named u_bist.bist_sel, expected 1"
}
set select_flop [lindex $select_flops 0]
set root_net NULL
foreach iterm [$select_flop getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set root_net [$iterm getNet]
  }
}
if {$root_net eq "NULL"} {
  error "bist_sel tree: [$select_flop getName] drives no net"
}

lassign [build_placed_tree $block $root_net bist_sel \
  [$db findMaster BUFx4f_ASAP7_75t_L] [$db findMaster BUFx8_ASAP7_75t_L] 16 6] load_count buffer_count levels
if {$load_count < 100} {
  error "bist_sel tree: only $load_count loads"
}
set repeater [add_tree_repeaters $block bist_sel_tree_* 40.0 [$db findMaster BUFx8_ASAP7_75t_L] bist_sel]

global_connect
foreach inst [$block getInsts] {
  if {[string match bist_sel_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "bist_sel tree: $load_count loads, $buffer_count buffers, $levels levels, $repeater repeaters"
