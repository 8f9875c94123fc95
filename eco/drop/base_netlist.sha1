260742cd945d3da6e670ee60671a27a6a62d4cc3  build/synth/bulawayo_wdf.v
