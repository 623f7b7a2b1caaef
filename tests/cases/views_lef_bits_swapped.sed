s/warp_grid_in\[5\]$/warp_grid_in[x]/
s/warp_grid_in\[6\]$/warp_grid_in[5]/
s/warp_grid_in\[x\]$/warp_grid_in[6]/
