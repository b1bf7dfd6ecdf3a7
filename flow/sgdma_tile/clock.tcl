error "sgdma_tile: the clock stage is not part of the flow yet"
