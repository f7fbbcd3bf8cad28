s/(step != CLOCK_START || reads_home)/1'b1/
