7987d52dfd5c64d81856851e7dbb7889c3ead2c97650b751ac283dc29b2f60ab  build/sgdma_tile/final.def
2795bc14e2b8acc1626977bb7fd77eace093c0d6aa502238cc54acd8870107f6  build/sgdma_tile/final.gds
37771a12d3f1616184e068daa79d0d23cd1bbe8ba70ec51ffcec18ea3afbf28a  build/sgdma_top/final.def
48d3bc0459c1671e057fb8a49b794c9c58512ce7594c2e7a526b32c7f0549c4f  build/sgdma_top/final.gds
