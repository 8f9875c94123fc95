bb3860f29dcae600f63e261317f9c427d5dafa13  build/synth/bulawayo_wdf.v
