`timescale 1ns/1ps

module fe_source #(
  parameter int MAX_SAMPLES = 65536
) (
  output logic       fe_clk,
  output logic [2:0] fe_d
);

  // 30.547 ns in four quarters, with data moving a quarter period before each edge
  localparam realtime QUARTER_0 = 7.637;
  localparam realtime QUARTER_1 = 7.636;
  localparam realtime QUARTER_2 = 7.637;
  localparam realtime QUARTER_3 = 7.637;

  logic [5:0] stream [0:MAX_SAMPLES-1];
  int unsigned length = 1;

  // position is the stream index of the pair that the next cycle presents; the pair of a cycle
  // is written into the FIFO at the following rising edge, so a stopped clock leaves one pending
  int unsigned position = 0;
  longint unsigned presented = 0;
  bit running = 1'b0;
  bit stop_request = 1'b0;
  longint unsigned stop_at = 0;
  bit stop_at_armed = 1'b0;
  bit stopped = 1'b1;
  event cycle_done;

  initial begin
    fe_clk = 1'b0;
    fe_d = 3'd0;
    stream[0] = 6'd0;
  end

  task automatic load(input string file_name, input int unsigned samples);
    $readmemh(file_name, stream, 0, samples - 1);
    length = samples;
  endtask

  always begin
    wait (running);
    stopped = 1'b0;
    fe_d = stream[position % length][5:3];
    #(QUARTER_0);
    fe_clk = 1'b1;
    #(QUARTER_1);
    fe_d = stream[position % length][2:0];
    #(QUARTER_2);
    fe_clk = 1'b0;
    #(QUARTER_3);
    position = (position + 1) % length;
    presented++;
    if (stop_request || (stop_at_armed && presented >= stop_at)) begin
      running = 1'b0;
      stop_request = 1'b0;
      stop_at_armed = 1'b0;
      stopped = 1'b1;
    end
    -> cycle_done;
  end

  // Stream positions count pairs delivered into the FIFO since the last align, which presents
  // stream sample 0 and stops with it pending, so that it is the first pair read afterwards.
  task automatic align();
    stop();
    position = 0;
    presented = 0;
    stop_at = 1;
    stop_at_armed = 1'b1;
    stopped = 1'b0;
    running = 1'b1;
    wait (stopped);
  endtask

  function automatic longint unsigned delivered();
    return presented == 0 ? 0 : presented - 1;
  endfunction

  // run until stream samples 0 to count - 1 have been delivered, then stop
  task automatic run_to(input longint unsigned count);
    if (count + 1 <= presented) return;
    stop_at = count + 1;
    stop_at_armed = 1'b1;
    stopped = 1'b0;
    running = 1'b1;
    wait (stopped);
  endtask

  // run on without stopping; stop() or run_until() ends it
  task automatic start();
    stop_at_armed = 1'b0;
    stopped = 1'b0;
    running = 1'b1;
  endtask

  task automatic run_until(input longint unsigned count);
    if (!running || count + 1 <= presented) return;
    stop_at = count + 1;
    stop_at_armed = 1'b1;
    wait (stopped);
  endtask

  task automatic stop();
    if (!running) return;
    stop_request = 1'b1;
    wait (stopped);
  endtask

  task automatic cycles(input int unsigned count);
    repeat (count) @(cycle_done);
  endtask

endmodule
