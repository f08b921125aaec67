// Line store cut for equivalence proofs

module line_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         write_enable,
    input  logic [7:0]   write_address,
    input  logic [119:0] write_data,
    input  logic         read_enable,
    input  logic [7:0]   read_address,
    input  logic         pixel_enable,
    input  logic [11:0]  slot_select,
    output logic [9:0]   pixel
);

    // Leave the pixel free. The miter ties the two copies of each store to one value,
    // which stands for a store that sees the same inputs in both copies.
    assign pixel = $anyseq;

endmodule
