ea5baea950e0f02c4d68ba2523e2724b  build/flow/results/ihp-sg13g2/ruffe_c2c/rev2/6_final.def
