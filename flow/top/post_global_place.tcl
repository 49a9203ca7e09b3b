# The commit registers, fixed for the global placement, are free again for repair and legalizing
foreach register [get_cells {u_axi_regs.commit_pending* u_axi_regs.commit_done* u_axi_regs.commit_stale*}] {
  [[ord::get_db_block] findInst [get_full_name $register]] setPlacementStatus PLACED
}
