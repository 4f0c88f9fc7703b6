886e45071c61227f0ffa294329812e7a  build/flow/results/ihp-sg13g2/ruffe_c2c/base/6_final.def
78a6b7759936d60fd90e1b4c907cab1b  build/flow/results/ihp-sg13g2/ruffe_c2c/eco/6_final.def
