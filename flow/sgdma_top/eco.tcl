error "sgdma_top: the eco stage is not part of the flow yet"
