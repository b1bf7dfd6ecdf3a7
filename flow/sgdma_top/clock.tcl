error "sgdma_top: the clock stage is not part of the flow yet"
