# preload_counter_bit7.sed: bit 7 of every counter's fourth-byte increment inverted, must fail the preload bench
s/count\[8\*k +: 8\] <= count\[8\*k +: 8\] + 8'd1;/count[8*k +: 8] <= (count[8*k +: 8] + 8'd1) ^ ((k == 3) ? 8'h80 : 8'h00);/
