// March C- memory BIST

module mbist #(
  parameter int TP_COUNT = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,

  // Port A of every macro
  output logic                          a_men,
  output logic                          a_wen,
  output logic                          a_ren,
  output logic [7:0]                    a_addr,
  output logic [31:0]                   a_din,

  // Port B of the two-port macros
  output logic                          b_men,
  output logic                          b_wen,
  output logic                          b_ren,
  output logic [7:0]                    b_addr,
  output logic [31:0]                   b_din,

  // Read data, registered at the macro pins
  input  logic [1:0][15:0]              sp_dout_q,
  input  logic [TP_COUNT-1:0][31:0]     tp_a_dout_q,
  input  logic [TP_COUNT-1:0][31:0]     tp_b_dout_q,

  // Results, single-port macros first
  output logic [TP_COUNT+1:0]           done,
  output logic [TP_COUNT+1:0]           fail
);

  localparam logic [2:0] ELEM_LAST_SP = 3'd5;
  localparam logic [2:0] ELEM_PORT_B = 3'd6;
  localparam logic [2:0] ELEM_END = 3'd7;

  logic [2:0]  element;
  logic        second_op;
  logic [7:0]  count;
  logic        running;
  logic        paired;
  logic        descending;
  logic        op_read;
  logic        op_last;
  logic        read_value;
  logic        write_value;
  logic [7:0]  op_addr;
  logic        write_bit;

  logic [2:0]  check_a;
  logic [2:0]  check_b;
  logic [2:0]  expect_bit;
  logic [2:0]  last_sp;
  logic [2:0]  last_tp;

  // Decode the March C- element
  // Elements 1 to 4 read then write each address, elements 0, 5 and 6 do one
  // operation. Element 6 reads the two-port macros through port B.
  assign paired = (element >= 3'd1) & (element <= 3'd4);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign op_read = (element != 3'd0) & ~(paired & second_op);
  assign op_last = (count == 8'd255) & (~paired | second_op);
  assign op_addr = descending ? ~count : count;

  // Step through the elements
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      second_op <= 1'b0;
      count <= '0;
      running <= 1'b0;
    end else if (!running) begin
      running <= start;
    end else if (element != ELEM_END) begin
      second_op <= paired & ~second_op;
      if (~paired | second_op) begin
        count <= count + 8'd1;
      end
      if (op_last) begin
        element <= element + 3'd1;
      end
    end
  end

  // Register the macro controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
      a_addr <= '0;
      b_men <= 1'b0;
      b_ren <= 1'b0;
      b_addr <= '0;
      write_bit <= 1'b0;
    end else begin
      a_men <= running & (element < ELEM_PORT_B);
      a_wen <= running & (element < ELEM_PORT_B) & ~op_read;
      a_ren <= running & (element < ELEM_PORT_B) & op_read;
      a_addr <= op_addr;
      b_men <= running & (element == ELEM_PORT_B);
      b_ren <= running & (element == ELEM_PORT_B);
      b_addr <= op_addr;
      write_bit <= write_value;
    end
  end

  assign a_din = {32{write_bit}};
  assign b_wen = 1'b0;
  assign b_din = '0;

  // Track each read to its compare
  // A read issued at one edge is sampled by the macro at the next, its DOUT is
  // registered at the edge after that and compared in the following cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a <= '0;
      check_b <= '0;
      expect_bit <= '0;
      last_sp <= '0;
      last_tp <= '0;
    end else begin
      check_a <= {check_a[1:0], running & (element < ELEM_PORT_B) & op_read};
      check_b <= {check_b[1:0], running & (element == ELEM_PORT_B)};
      expect_bit <= {expect_bit[1:0], read_value};
      last_sp <= {last_sp[1:0], running & (element == ELEM_LAST_SP) & op_last};
      last_tp <= {last_tp[1:0], running & (element == ELEM_PORT_B) & op_last};
    end
  end

  // Compare and record the results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= '0;
      fail <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (check_a[2] && (sp_dout_q[m] != {16{expect_bit[2]}})) begin
          fail[m] <= 1'b1;
        end
        if (last_sp[2]) begin
          done[m] <= 1'b1;
        end
      end
      for (int m = 0; m < TP_COUNT; m++) begin
        if (check_a[2] && (tp_a_dout_q[m] != {32{expect_bit[2]}})) begin
          fail[m + 2] <= 1'b1;
        end
        if (check_b[2] && (tp_b_dout_q[m] != {32{expect_bit[2]}})) begin
          fail[m + 2] <= 1'b1;
        end
        if (last_tp[2]) begin
          done[m + 2] <= 1'b1;
        end
      end
    end
  end

endmodule
