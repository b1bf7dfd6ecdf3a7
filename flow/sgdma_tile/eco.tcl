error "sgdma_tile: the eco stage is not part of the flow yet"
