module fe_fifo (
  input  logic       write_clk,
  input  logic       write_rst_n,
  input  logic [5:0] write_sample,
  input  logic       read_clk,
  input  logic       read_rst_n,
  output logic       read_valid,
  output logic [5:0] read_sample
);

  logic [5:0] storage [8];

  logic       write_enable;
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] write_pointer_next;
  logic [3:0] read_gray_synced;
  logic       full;

  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] read_pointer_next;
  logic [3:0] write_gray_synced;
  logic       empty;

  // write side; the first write waits one cycle so that the capture flops hold a sample taken
  // after their own reset
  assign write_pointer_next = write_pointer + 4'd1;
  assign full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_enable  <= 1'b0;
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
    end else begin
      write_enable <= 1'b1;
      if (write_enable && !full) begin
        write_pointer <= write_pointer_next;
        write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable && !full) begin
      storage[write_pointer[2:0]] <= write_sample;
    end
  end

  sync_2ff #(.WIDTH(4)) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // read side
  assign read_pointer_next = read_pointer + 4'd1;
  assign empty = (read_gray == write_gray_synced);

  sync_2ff #(.WIDTH(4)) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
      read_valid   <= 1'b0;
    end else begin
      read_valid <= !empty;
      if (!empty) begin
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // storage is written in write_clk and only read once the synchronized pointer shows it filled
  always_ff @(posedge read_clk) begin
    if (!empty) begin
      read_sample <= storage[read_pointer[2:0]];
    end
  end

endmodule
