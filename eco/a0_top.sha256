a86d0e288c7fad4dc206af2381e23f1d19f67463ca5685a3d5be4b8acbeb0722  build/route/dma_top/dma_top.def
