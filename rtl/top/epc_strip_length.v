// Link message length

module epc_strip_length (
  input            eigen,
  input      [4:0] layers,
  output reg [7:0] beats
);

  wire [3:0] half_width = layers[4:1] + {3'd0, layers[0]};

  // Count the data beats after the header for L' = 2, 4 ... 16
  always @(*) begin
    case (half_width)
      4'd1:    beats = eigen ? 8'd3 : 8'd2;
      4'd2:    beats = eigen ? 8'd5 : 8'd8;
      4'd3:    beats = eigen ? 8'd14 : 8'd18;
      4'd4:    beats = eigen ? 8'd18 : 8'd32;
      4'd5:    beats = eigen ? 8'd33 : 8'd50;
      4'd6:    beats = eigen ? 8'd39 : 8'd72;
      4'd7:    beats = eigen ? 8'd60 : 8'd98;
      default: beats = eigen ? 8'd68 : 8'd128;
    endcase
  end

endmodule
