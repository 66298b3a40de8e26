a44e12bcb27dc39d4dddd2ec3978c6c64afbbb932e82225fc505dc35aca71d65  build/route/dma_top/dma_top.def
