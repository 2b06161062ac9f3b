// Tile Gram and eigenvector columns

module epc_tile_column #(
    parameter MAC_UNITS = 2
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    scan_enable,

    input  wire [MAC_UNITS-1:0]    unit_write,
    input  wire [4*MAC_UNITS-1:0]  unit_entry,
    input  wire [64*MAC_UNITS-1:0] unit_data,

    input  wire [15:0]             gram_write,
    input  wire [255:0]            gram_data,

    input  wire [15:0]             vector_write,
    input  wire [15:0]             vector_one,
    input  wire [31:0]             vector_data,

    input  wire [3:0]              read_a_entry,
    output wire [95:0]             read_a_data,
    input  wire [3:0]              read_b_entry,
    output wire [63:0]             read_b_data,
    input  wire [4*MAC_UNITS-1:0]  base_entry,
    output wire [64*MAC_UNITS-1:0] base_data
);

    wire [63:0] gram [0:15];
    wire [31:0] vector [0:15];

    genvar i;
    genvar u;
    generate
        for (i = 0; i < 16; i = i + 1) begin : entry

            // Pick the MAC write port of this entry
            localparam integer UNIT = i % MAC_UNITS;
            wire unit_hit = unit_write[UNIT] & (unit_entry[4*UNIT +: 4] == i);
            wire gram_enable = reset | unit_hit | gram_write[i];
            wire vector_enable = reset | vector_write[i];
            wire clk_gram;
            wire clk_vector;

            epc_clock_gate gram_gate (
                .clk         (clk),
                .enable      (gram_enable),
                .test_enable (scan_enable),
                .gated_clk   (clk_gram)
            );

            epc_clock_gate vector_gate (
                .clk         (clk),
                .enable      (vector_enable),
                .test_enable (scan_enable),
                .gated_clk   (clk_vector)
            );

            reg [63:0] gram_q;
            reg [31:0] vector_q;

            always @(posedge clk_gram) begin
                gram_q <= unit_hit ? unit_data[64*UNIT +: 64] : gram_data[64*(i%4) +: 64];
            end

            // Writes of one set the entry to 1 - 2^-15 in Q1.15
            always @(posedge clk_vector) begin
                vector_q <= vector_one[i] ? 32'h00007fff : vector_data;
            end

            assign gram[i] = gram_q;
            assign vector[i] = vector_q;

        end
    endgenerate

    // Read ports
    assign read_a_data = {vector[read_a_entry], gram[read_a_entry]};
    assign read_b_data = gram[read_b_entry];

    // Each MAC unit reads only the entries it writes
    generate
        for (u = 0; u < MAC_UNITS; u = u + 1) begin : base_port
            if (MAC_UNITS == 2) begin : pair_of_units
                localparam [0:0] PARITY = (u % 2 == 1) ? 1'b1 : 1'b0;
                wire [3:0] own_entry = {base_entry[4*u+1 +: 3], PARITY};
                assign base_data[64*u +: 64] = gram[own_entry];
            end else begin : single_unit
                assign base_data[64*u +: 64] = gram[base_entry[4*u +: 4]];
            end
        end
    endgenerate

endmodule
