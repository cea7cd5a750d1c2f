# Makes the setup time of n_rx_valid in the timing model 50 ps, far from the block.
/pin("n_rx_valid")/,/pin("/{/setup_rising/,/values/s/values("[^"]*")/values("50.0")/}
