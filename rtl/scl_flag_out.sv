// Four-word flag buffer; entry 0 drives the flag port
module scl_flag_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        row_valid,
  input  logic [63:0] row_data,
  input  logic [3:0]  row_index,
  input  logic        row_image,
  output logic        flag_valid,
  output logic [63:0] flag_data,
  output logic [3:0]  flag_row,
  output logic        flag_image,
  input  logic        flag_ready,
  output logic        stat_drop
);

  logic [68:0] entry [4];
  logic [2:0]  count;
  logic        take;
  logic        accept;
  logic [2:0]  write_index;

  // A word is taken when a place is free after this cycle's transfer, so only a word that
  // meets four buffered words and no transfer is dropped.
  assign take = flag_valid && flag_ready;
  assign accept = row_valid && (count != 3'd4 || take);
  assign write_index = count - 3'(take);

  assign {flag_image, flag_row, flag_data} = entry[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
      flag_valid <= 1'b0;
      stat_drop <= 1'b0;
    end else begin
      count <= count - 3'(take) + 3'(accept);
      flag_valid <= count - 3'(take) + 3'(accept) != 3'd0;
      stat_drop <= row_valid && !accept;
    end
  end

  // The row and image fields are reset, so the port never shows an unknown row while idle.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (rst) begin
        entry[index][68:64] <= 5'd0;
      end else if (accept && write_index == 3'(index)) begin
        entry[index] <= {row_image, row_index, row_data};
      end else if (take && index < 3) begin
        entry[index] <= entry[index + 1];
      end
    end
  end

endmodule
