// edges each clock gate passes, against the edges at its input
bind clock_gate duty_probe #(.N(1), .LABEL("gate")) u_duty (.clk(clk), .cond(enable || test_enable));
