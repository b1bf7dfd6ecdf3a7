// The top and every tile get their pin recorders
bind sgdma_top power_top_trace power_trace (.*);
bind sgdma_tile power_tile_trace power_trace (.*);
