# Lane output register that keeps taking the pipeline through its reset
s/^      dac_q <= '0;$/      dac_q <= result;/
