// Line FIFO formal properties

module line_fifo_props (
  input logic        wr_clk,
  input logic        rd_clk,
  input logic        wr_rst_n,
  input logic        rd_rst_n,
  input logic        wr_en,
  input logic [16:0] wr_data,
  input logic        rd_en
);

  logic        wr_open;
  logic        wr_full;
  logic [4:0]  wr_room;
  logic        wr_side_rst_n;
  logic        rd_empty;
  logic [16:0] rd_data;
  logic        rd_side_rst_n;

  line_fifo dut (
    .scan_mode     (1'b0),
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .wr_en         (wr_en),
    .wr_data       (wr_data),
    .wr_open       (wr_open),
    .wr_full       (wr_full),
    .wr_room       (wr_room),
    .wr_side_rst_n (wr_side_rst_n),
    .rd_clk        (rd_clk),
    .rd_rst_n      (rd_rst_n),
    .rd_en         (rd_en),
    .rd_empty      (rd_empty),
    .rd_data       (rd_data),
    .rd_side_rst_n (rd_side_rst_n)
  );

  logic push;
  logic pop;

  assign push = wr_en & wr_open & ~wr_full;
  assign pop  = rd_en & ~rd_empty;

  // Start in reset so every register has a defined value
  logic started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!wr_rst_n);
      assume (!rd_rst_n);
    end
  end

  // Count accepted words on each side since the last reset
  logic [5:0] words_in;
  logic [5:0] words_out;
  logic [5:0] held;

  always @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      words_in <= 6'd0;
    end else if (push) begin
      words_in <= words_in + 6'd1;
    end
  end

  always @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      words_out <= 6'd0;
    end else if (pop) begin
      words_out <= words_out + 6'd1;
    end
  end

  assign held = words_in - words_out;

  // Follow one word, picked by the solver, from write to read
  (* anyconst *) logic [5:0] tag_index;
  logic        tag_valid;
  logic [16:0] tag_data;

  always @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      tag_valid <= 1'b0;
      tag_data  <= 17'd0;
    end else if (push && words_in == tag_index) begin
      tag_valid <= 1'b1;
      tag_data  <= wr_data;
    end
  end

  always @(*) begin
    if (started) begin
      // Never more than 16 words, so the storage is never lapped
      held_max: assert (held <= 6'd16);

      // A word read was written since the last reset of either side
      if (rd_side_rst_n && pop) begin
        read_written: assert (held != 6'd0);
      end

      // Words come out as written and in order
      if (rd_side_rst_n && pop && words_out == tag_index && held != 6'd0) begin
        tag_written: assert (tag_valid);
        tag_intact: assert (rd_data == tag_data);
      end

      // The writer's room never promises more than is free
      room_free: assert (wr_room <= 6'd16 - held);
    end
  end

  // Fill the FIFO, read the tracked word and free all room after traffic
  always @(*) begin
    if (started) begin
      cover (held == 6'd16);
      cover (rd_side_rst_n && pop && words_out == tag_index && tag_valid);
      cover (wr_room == 5'd16 && words_out != 6'd0);
    end
  end

`ifdef INVARIANTS
  // Invariants for the induction, proven together with the properties. The
  // proof script connects each probe to the flattened design, and a probe left
  // unconnected would be free, so its invariant would fail.
  logic [4:0]        wr_bin;
  logic [4:0]        wr_gray;
  logic [4:0]        wr_gray_stage1;
  logic [4:0]        wr_gray_at_rd;
  logic [4:0]        rd_bin;
  logic [4:0]        rd_gray;
  logic [4:0]        rd_gray_stage1;
  logic [4:0]        rd_gray_at_wr;
  logic              wr_reset_stage1;
  logic              rd_reset_stage1;
  logic              rd_out_of_reset;
  logic              rd_alive_stage1;
  logic [15:0][16:0] storage;

  // Decode the synchronized Gray pointers
  logic [4:0] wr_bin_stage1;
  logic [4:0] wr_bin_at_rd;
  logic [4:0] rd_bin_stage1;
  logic [4:0] rd_bin_at_wr;

  for (genvar i = 0; i < 5; i++) begin : g_binary
    assign wr_bin_stage1[i] = ^wr_gray_stage1[4:i];
    assign wr_bin_at_rd[i]  = ^wr_gray_at_rd[4:i];
    assign rd_bin_stage1[i] = ^rd_gray_stage1[4:i];
    assign rd_bin_at_wr[i]  = ^rd_gray_at_wr[4:i];
  end

  // Sum the distances along each pointer crossing. Every distance is taken
  // modulo 32, so the sum equals the true distance only if the stages are in
  // order. Eight bits hold the sum of three distances without overflow.
  logic [7:0] wr_lag;
  logic [7:0] rd_lag;
  logic [5:0] tag_offset;

  assign wr_lag = 8'(5'(wr_bin_at_rd - rd_bin)) + 8'(5'(wr_bin_stage1 - wr_bin_at_rd))
                + 8'(5'(wr_bin - wr_bin_stage1));
  assign rd_lag = 8'(5'(rd_bin_stage1 - rd_bin_at_wr)) + 8'(5'(rd_bin - rd_bin_stage1))
                + 8'(held);
  assign tag_offset = tag_index - words_out;

  always @(*) begin
    if (started) begin
      // Tie the Gray pointers to the binary ones and to the counts
      wr_gray_code: assert (wr_gray == (wr_bin ^ (wr_bin >> 1)));
      rd_gray_code: assert (rd_gray == (rd_bin ^ (rd_bin >> 1)));
      wr_bin_count: assert (wr_bin == words_in[4:0]);
      rd_bin_count: assert (rd_bin == words_out[4:0]);

      // Order rd_bin, wr_gray_at_rd, wr_gray_stage1 and wr_bin
      wr_ptr_order: assert (wr_lag == 8'(held));

      // Order rd_gray_at_wr, rd_gray_stage1, rd_bin and wr_bin within 16 words
      rd_ptr_order: assert (rd_lag <= 8'd16);

      // Release each reset synchronizer in order
      wr_reset_order: assert (!wr_side_rst_n || wr_reset_stage1);
      rd_reset_order: assert (!rd_side_rst_n || rd_reset_stage1);

      // Open the write side only after the read side is out of reset
      open_order: assert (!wr_open || rd_alive_stage1);
      alive_order: assert (!rd_alive_stage1 || rd_out_of_reset);
      closed_empty: assert (wr_open || (words_in == 6'd0 && words_out == 6'd0));

      // Hold the tracked word in its slot until it is read
      if (tag_offset < held) begin
        tag_held: assert (tag_valid);
        tag_stored: assert (storage[tag_index[3:0]] == tag_data);
      end
    end
  end
`endif

endmodule
