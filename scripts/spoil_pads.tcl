# ============================================================================
# spoil_pads.tcl  --  chip copy with two north pads swapped
# ============================================================================
read_db $::env(ODB)
set block [ord::get_db_block]

# host_data[3] and host_data[4] trade places, each with its bond pad
foreach prefix {u_pad_ IO_BOND_u_pad_} {
  set first  [$block findInst ${prefix}host_data_3]
  set second [$block findInst ${prefix}host_data_4]
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  $first setPlacementStatus PLACED
  $second setPlacementStatus PLACED
  $first setLocation $x2 $y2
  $second setLocation $x1 $y1
}

write_db $::env(OUT)
