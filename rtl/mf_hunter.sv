// ODU0 and fine-grain frame hunter

module mf_hunter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,

  // Receive words
  input  logic        word_valid,
  input  logic        word_frame,
  input  logic [15:0] word_data,

  // S0 stream of processed frames
  output logic        s0_valid,
  output logic        s0_framing,
  output logic [7:0]  s0_pos,
  output logic [15:0] s0_word,
  output logic [2:0]  s0_mfi,
  output logic [1:0]  s0_slot,

  // Lock state and slot events
  output logic [1:0]  state,
  output logic        lock_pulse,
  output logic        frame_pulse,
  output logic [1:0]  frame_slot,
  output logic [2:0]  frame_mfi,
  output logic        slot_valid_set,
  output logic [1:0]  slot_valid_slot,
  output logic        ev_lock_lost
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] PRE  = 2'd1;
  localparam logic [1:0] LOCK = 2'd2;
  localparam logic [1:0] LOSS = 2'd3;

  localparam logic [12:0] PATTERN  = 13'h1EC5;
  localparam logic [10:0] LAST_COL = 11'd1911;

  // Register the word, drop it until ready
  logic        in_valid;
  logic        in_frame;
  logic [15:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_frame <= 1'b0;
      in_data  <= 16'd0;
    end else begin
      in_valid <= word_valid & ready;
      in_frame <= word_frame;
      in_data  <= word_data;
    end
  end

  // Count ODU0 words from the frame marker and skip the overhead
  logic        framed;
  logic [10:0] col;
  logic [1:0]  row;
  logic [10:0] this_col;
  logic [1:0]  this_row;
  logic        this_framed;
  logic        payload;

  assign this_col    = in_frame ? 11'd0 : col;
  assign this_row    = in_frame ? 2'd0 : row;
  assign this_framed = framed | in_frame;
  assign payload     = in_valid & this_framed & (|this_col[10:3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      col    <= 11'd0;
      row    <= 2'd0;
    end else if (in_valid) begin
      framed <= this_framed;
      if (this_col == LAST_COL) begin
        col <= 11'd0;
        row <= this_row + 2'd1;
      end else begin
        col <= this_col + 11'd1;
        row <= this_row;
      end
    end
  end

  logic        pl_valid;
  logic [15:0] pl_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pl_valid <= 1'b0;
      pl_data  <= 16'd0;
    end else begin
      pl_valid <= payload;
      pl_data  <= in_data;
    end
  end

  // Fine-grain frame hunter
  logic [8:0] count;
  logic [2:0] expect_mfi;
  logic [1:0] good_count;
  logic [1:0] bad_count;
  logic [1:0] next_slot;
  logic [2:0] mfi_next;
  logic       pattern_match;
  logic       framing_due;
  logic       good;

  assign mfi_next      = expect_mfi + 3'd1;
  assign pattern_match = (pl_data[15:3] == PATTERN);
  assign framing_due   = (state != HUNT) & count[8];
  assign good          = pattern_match & (pl_data[2:0] == mfi_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= HUNT;
      count           <= 9'd0;
      expect_mfi      <= 3'd0;
      good_count      <= 2'd0;
      bad_count       <= 2'd0;
      next_slot       <= 2'd0;
      s0_valid        <= 1'b0;
      s0_framing      <= 1'b0;
      s0_pos          <= 8'd0;
      s0_word         <= 16'd0;
      s0_mfi          <= 3'd0;
      s0_slot         <= 2'd0;
      lock_pulse      <= 1'b0;
      frame_pulse     <= 1'b0;
      frame_slot      <= 2'd0;
      frame_mfi       <= 3'd0;
      slot_valid_set  <= 1'b0;
      slot_valid_slot <= 2'd0;
      ev_lock_lost    <= 1'b0;
    end else begin
      s0_valid       <= 1'b0;
      s0_framing     <= 1'b0;
      lock_pulse     <= 1'b0;
      frame_pulse    <= 1'b0;
      slot_valid_set <= 1'b0;
      ev_lock_lost   <= 1'b0;
      s0_word        <= pl_data;
      s0_pos         <= count[7:0];

      if (pl_valid) begin
        if (state == HUNT) begin
          // Any pattern match starts a pre-lock and is the first good word
          if (pattern_match) begin
            state      <= PRE;
            expect_mfi <= pl_data[2:0];
            good_count <= 2'd1;
            count      <= 9'd0;
            next_slot  <= next_slot + 2'd1;
            s0_valid   <= 1'b1;
            s0_framing <= 1'b1;
            s0_mfi     <= pl_data[2:0];
            s0_slot    <= next_slot;
          end
        end else if (framing_due) begin
          count <= 9'd0;
          if (state == PRE) begin
            if (good) begin
              expect_mfi <= mfi_next;
              good_count <= good_count + 2'd1;
              next_slot  <= next_slot + 2'd1;
              s0_valid   <= 1'b1;
              s0_framing <= 1'b1;
              s0_mfi     <= mfi_next;
              s0_slot    <= next_slot;
              // The two frames before it were processed in pre-lock and are written
              if (good_count == 2'd2) begin
                state      <= LOCK;
                bad_count  <= 2'd0;
                lock_pulse <= 1'b1;
                frame_slot <= next_slot;
                frame_mfi  <= mfi_next;
              end
            end else begin
              state <= HUNT;
            end
          end else begin
            // Lock and loss advance the MFI on every framing word, which ends
            // the frame before it: that frame's slot is now written in full
            expect_mfi      <= mfi_next;
            slot_valid_set  <= 1'b1;
            slot_valid_slot <= next_slot - 2'd1;
            if (state == LOSS && !good && bad_count == 2'd3) begin
              state        <= HUNT;
              ev_lock_lost <= 1'b1;
            end else begin
              if (good) begin
                state     <= LOCK;
                bad_count <= 2'd0;
              end else begin
                state     <= LOSS;
                bad_count <= bad_count + 2'd1;
              end
              next_slot   <= next_slot + 2'd1;
              s0_valid    <= 1'b1;
              s0_framing  <= 1'b1;
              s0_mfi      <= mfi_next;
              s0_slot     <= next_slot;
              frame_pulse <= 1'b1;
              frame_slot  <= next_slot;
              frame_mfi   <= mfi_next;
            end
          end
        end else begin
          count    <= count + 9'd1;
          s0_valid <= 1'b1;
        end
      end
    end
  end

endmodule
