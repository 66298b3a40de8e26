c182bf9deeead9f4de35eec250b0f3d82fe0b94aaeecc542768d4545267dcd23  build/route/dma_top/dma_top.def
