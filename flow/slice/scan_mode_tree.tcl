# ============================================================================
# scan_mode_tree.tcl  Placed buffer tree for the static scan_mode net
# ============================================================================

# scan_mode holds still in every mode, so timing never asks for its tree,
# and the buffers that synthesis gave it follow the logic, not the layout.
# Left to repair, its nets crossed the field, and the bypass clock gates
# read up to 510 ps of slew at SS (S8). The synthesized buffers are
# removed, and a tree is built by splitting the placed loads in halves
# across their longer side.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set leaf_master   [$db findMaster BUFx4f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]
source $::env(FLOW_ROOT)/flow/slice/placed_tree.tcl

set root_net [[$block findBTerm scan_mode] getNet]
lassign [build_placed_tree $block $root_net scan_mode $leaf_master $branch_master 16 6] load_count buffer_count levels

# buffer_ports passes over scan_mode, which the flow holds at 0, so the port
# gets its buffer here. The upper branches span the slice, and the root net
# alone read 288 ps of slew at SS on the placement estimate, so every load
# more than 40 um from its driver gets a repeater halfway, until none is.
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net scan_mode -buffer_name scan_mode_port_buffer
set repeater [add_tree_repeaters $block scan_mode_* 40.0 [$db findMaster BUFx12f_ASAP7_75t_L] scan_mode]

# Repair would see no reason to keep these buffers, so they are marked
# dont_touch. Marked nets would stop repair from cloning or buffering the
# gates that they drive. global_connect passes over a marked cell, so the
# supplies are connected first.
global_connect
foreach inst [$block getInsts] {
  if {[string match scan_mode_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "scan_mode tree: $load_count loads, $buffer_count buffers, [expr {$levels + 1}] levels, $repeater repeaters"
