d979716ec96c0c81f45654ce2da70c35b1d33e7e32ddccdc6e61fd8614a35851  build/eco/sgdma_tile/final.def
d141d7d1fde0dab5bd806cfd55357a0cf59e0750312c31cb0de37b9201a450a9  build/eco/sgdma_tile/final.gds
dc7e5ed5ecafc6e10bcd2c0abdf7668b9e7d3f48db8e08771f843ee75fc5cedd  build/eco/sgdma_top/final.def
198ca63cd878f6d6e02148e86146168f25ab10c1986156a0cf5481c3ebf0f5c9  build/eco/sgdma_top/final.gds
