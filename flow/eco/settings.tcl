# Counter-clear ECO settings, by stage

# Edit
# The counters and the read value of the register block, with the width of each
# counter's increment. Cells are LVT, the top's main flavour.
set eco_counters {
  bricks_in   3 u_router.brick_in 1
  bricks_done 4 u_regs.done_sum   3
  voxels_out  5 u_regs.voxel_sum  4
}
set eco_width 32
set eco_id_bits {0 clear 1 set}
set eco_cells {
  and2  AND2x2_ASAP7_75t_L
  and5  AND5x1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  inv   INVx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nand3 NAND3x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  nor3  NOR3x1_ASAP7_75t_L
  or2   OR2x2_ASAP7_75t_L
}

# Placement
# Fill is taken out only within this many um of each new cell, in its row and the rows
# above and below.
set eco_fill_window 1.5
